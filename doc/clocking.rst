========
Clocking
========

The engine runs on one clock tree. Its root is a cell mux at the foot of
the corridor, which passes ``eng_clk`` in HIGH and LOW and ``scan_clk`` in
SHIFT. ``eng_clk`` comes from the rate mux, which gates ``pll_clk`` and
``pll_div2_clk`` and combines the two gated clocks. All flip-flops and
SRAMs of the engine hang on this tree, so the three modes share its
skew and its insertion delay, and only the path from the clock pins to the
root differs. The rate mux flip-flops and the reset synchronizers sit beside
the muxes at the south edge.

Rate mux
========

Each PLL clock passes a latch clock gate (``ifr_cell_gate``). The
gate's enable comes from two flip-flops on the same clock, the first on
the rising edge and the second on the falling edge. The enable therefore
changes while the clock is low, when the gate's latch is open, and takes
effect at the next rising edge without a glitch. The first flip-flop has
half a period to settle (3.6 ns on ``pll_clk``) before the second samples
it.

A side asks for its clock only while the other side's enable is low:

- fast request: ``rate_sel`` low and the slow enable low,
- slow request: ``rate_sel`` high and the fast enable low.

The running clock therefore stops, low, before the other one starts, and
``eng_clk`` stays low between the two. The gated clocks are inverted and
combined in a NAND2, which makes ``eng_clk`` the OR of the two.

Reset sets the fast enable and clears the slow one, so ``eng_clk`` runs
from ``pll_clk`` while the engine is still in reset. If ``rate_sel`` is high
at that time, the mux then switches to ``pll_div2_clk`` in the ordinary way,
while the engine is still in reset or initializing.

Switch sequence
---------------

The specification allows 8 cycles of ``pll_div2_clk`` (116.4 ns) from a
change of ``rate_sel`` until ``eng_clk`` runs from the new source. We count
the worst case with each synchronizing flip-flop missing its first edge,
so an asynchronous change takes up to two cycles to pass the first
flip-flop. One slow cycle is two fast cycles.

.. list-table:: HIGH to LOW (``rate_sel`` rises)
   :header-rows: 1

   * - step
     - worst case
     - slow cycles
   * - the fast side's first flip-flop sees its request fall
     - 2 fast cycles
     - 1.0
   * - the fast enable falls at the next falling edge, and the gated
       ``pll_clk`` stops
     - 0.5 fast cycle
     - 0.25
   * - the slow side's first flip-flop sees its request rise
     - 2 slow cycles
     - 2.0
   * - the slow enable rises at the next falling edge
     - 0.5 slow cycle
     - 0.5
   * - the first rising edge of ``eng_clk`` from ``pll_div2_clk``
     - 0.5 slow cycle
     - 0.5
   * - total
     -
     - 4.25

Going back, the slow side stops after at most 2.5 slow cycles, and the fast
side starts after at most 3 fast cycles (1.5 slow cycles), 4.0 slow cycles
in all. Both directions stay within the planned five slow cycles and leave
at least three of the eight allowed. The rate-switch check
(``make check-rate-switch``) measured 2.46 slow cycles to LOW and 2.38 back
on the RTL in a zero-delay simulation, which has no synchronizer settling
time. The run on the final netlist with SDF delays is still to be made.

Phase limit
-----------

No high or low phase of ``eng_clk`` may be shorter than 3.6 ns, measured
at the rate mux output. The low phase of ``pll_clk`` is 3.636 ns, so only
36 ps may be lost to the difference between the rising and falling delays
of the gate and the combining cells.

An OR2 would combine the gated clocks in one cell, but it delays its
falling edge about 70 ps more than its rising edge. With the latch gate in
front, the slow-corner estimate was 0.305 ns for the rising edge and
0.358 ns for the falling edge. The low phase starts at the delayed falling
edge and ends at the delayed rising edge, so it becomes
3.636 - 0.358 + 0.305 = 3.583 ns, under the limit, and 3.527 ns after the
test mux.

With an inverter in front of a NAND2, each edge of ``eng_clk`` passes one
rising and one falling transition. A rising output edge is an inverter fall
followed by a NAND2 rise, and a falling output edge is an inverter rise
followed by a NAND2 fall, so the differences largely cancel. On the final
netlist with slow-corner SDF delays (run r07) the NAND2 rises in 0.038 ns
and falls in 0.054 ns, and the shortest phase at its output is 3.618 ns. The test mux and the tree shorten the phase further, but
the limit is defined at the rate mux output, and the cells behind it need
far less (the SRAM's minimum clock pulse at the slow corner is 0.4 ns).

Test mux and clock tree
=======================

A cell mux (``ifr_cell_mux2``) driven by ``scan_mode`` picks ``eng_clk`` or
``scan_clk`` and drives the root of the tree.

The insertion delay, from the clock pins to every flip-flop and SRAM, must
stay at most 2.7 ns in HIGH and in LOW, because the neighbouring block's
budget assumes it. The skew target is 0.6 ns.

Clock gates
-----------

Almost every register bank loads only some cycles, and a flop on a free
clock draws about 5.9 uW at its clock pin whether it loads or not (run
r11). So every bank that does not load every cycle sits behind a clock gate
(``ifr_clock_gate``, the kit's latch gate ``sg13g2_slgcp_1``): the
configuration reply and write slots, the lookup's RD, CP, EC and result
stages, the SRAM wrappers' write and output registers, the counters, the
contexts, port VF_IDs and template actions, the ingress and egress
registers and skid buffers, the positions PA to MT, the parser's fields,
the rewrite list, the decision FIFO entries, the aligner and the CRC
stages. A position's gate opens while the entry behind it is valid, and a
table's gate with its write. 88 gates in the RTL cover 6,657 of the 6,809
flops. The rest are valid bits, pointers, state machines, the
initialization counter and the flops of the clocking unit.

The gate's test enable is ``scan_en``. While the chains shift every gate is
open, so each flop takes its neighbour's bit. In a capture cycle each gate
follows its enable as it does in function, so the scan patterns reach the
enable logic and the gate's latch. A bank whose enable is stuck low then
fails to load in capture, where it would load with the gate held open.
Because the gate follows its enable in every mode but shift, a register
whose load condition is the gate's enable loads whenever it is clocked,
with no hold path of its own. Release 1.1 took the test enable from
``scan_mode``, held every gate open in test mode, and kept that hold path
in front of every such register (about 5,500 cells of the 37,003 it
synthesized).

The scan stage leaves the gates' test enables on the ``scan_en`` pin, and
the clock stage, once it has copied the gates, gives all 540 copies a
buffer tree of their own from that pin, at most 8 pins to a buffer.
``make check-views`` reports the slack of ``scan_en`` at the gates in every
mode at both corners.

Tree
----

A gate in the RTL covers a whole bank, up to 403 flops spread over a band.
Built as one tree below each gate, such banks were clocked 1.97 to 3.67 ns
after the root at the tree step, far outside both limits. The clock stage
therefore copies each gate for every group of up to 64 of its flops within
250 um, places the copy in the middle of the group, and puts a buf_8 beside
it and a buf_4 leaf for every 8 flops within 100 um below that. Every gated
flop then sits the same three cells below the tree, and the tree builder
sees about 540 gate copies and the few free flops instead of 6,800 sinks. It
builds about 170 buffers above them, buf_4 leaves and buf_8 branches. The
free flops and the SRAMs hang on its own leaves, three cells above the
gated flops, so the stage puts buf_4s in front of them until their mean
arrival matches the gated flops'. The builder can give one leaf free flops
that lie 500 um apart, so each leaf's free flops are split into groups
within 100 um, and each group gets its own chain of buffers ending at its
centre. A single chain for such a leaf drove 262 fF at 261 ps of clock
slew at the typical corner, against the specification's 150 ps (run r14).

Channel A, between the two R2P rows, can only be reached through the
corridor. A tree built without that knowledge feeds the channel's flops
from the control band, and once routed those wires go round the macro
rows (up to 3.18 ns of insertion in run r05). The channel's gate copies
therefore get a branch of their own, from a ``sg13g2_buf_16`` in the
corridor at channel height. The builder hangs that buffer at one of its
leaves, so the stage moves it to the root and delays it with buffers in
the corridor until the channel's mean arrival matches the rest of the
tree. Each SRAM clock pin hangs on the nearest net of its tree with room
under the fanout limit of 8, a leaf where one lies within 100 um. The R2P
pins often find none nearer than 330 to 350 um, and such a wire on a leaf,
with its antenna diodes, slowed the leaf's gate copies until P2R bank 1's
write registers were clocked at 2.716 ns in LOW (run r14). An SRAM more
than 200 um from its net therefore gets a buf_8 of its own beside the
net's driver. Each SRAM is then clocked about 0.3 ns ahead of its own write
registers, with buf_4s beside its pin where it comes too early, so that
the hold time of its data pins (0.41 ns at the fast corner) takes fewer
delay cells.

At the tree step, on estimated wires, the project's clock check reads
2.104 to 2.728 ns in HIGH with 0.624 ns of skew (run r16). Once routed and
extracted, the same tree reads 2.053 to 2.613 ns in HIGH and 2.074 to
2.634 ns in LOW with 0.560 ns of skew, within both limits. The estimate is
late at most sinks and early in channel A, which is why the channel is
balanced 0.1 ns ahead. The flops of the rate mux and its synchronizers are
clocked from the PLL ports through one buffer each.

Release 1.2 builds the same tree, with the gates' test enable on
``scan_en``. Routed and extracted, it reads 2.217 to 2.627 ns in HIGH and
2.220 to 2.630 ns in LOW with 0.410 ns of skew (run r20). Release 1.3
builds it again on the repaired RTL, and it reads 2.131 to 2.635 ns in
HIGH and 2.135 to 2.638 ns in LOW with 0.504 ns of skew (run r24).

Spare flops
-----------

Each spare group holds a ``sg13g2_dfrbp_1`` whose clock pin sits on the
group's tie cell, so the tree does not see it. A change that uses one must
hang its clock pin on a net of the tree, and the choice of net decides
what the flop costs the tree. ``make spare-clock`` tries every spare flop
on the nearest leaf that clocks flops and on the nearest leaf of gate
copies, one at a time on the routed database, and reports the spare's own
arrival, the delay the extra load adds to the leaf's other sinks and the
tree's insertion delay and skew with the spare on it.

.. list-table:: Cost of one spare flop (run r24, HIGH, slow corner)
   :header-rows: 1

   * - leaf
     - distance
     - spare clocked at
     - largest delay added at the leaf
     - insertion, skew of the tree
   * - nearest leaf that clocks flops
     - 14 to 596 um, under 150 um for 45 of 78
     - 2.135 to 2.500 ns
     - 4 ps
     - 2.635 ns, 0.504 ns (unchanged)
   * - nearest leaf of gate copies
     - 9 to 458 um
     - 1.842 to 2.087 ns
     - 2 ps
     - 2.637 ns, up to 0.793 ns

A spare flop must therefore go on a leaf that already clocks flops. A
leaf of gate copies sits two buffers above the gated flops, and a spare
there is clocked early enough to break the skew limit. The leaves have
room under the fanout limit of 8 for one more pin. The figures are for
the spare's own wire on estimated parasitics; a leaf several hundred um
away adds a long wire, which the change must time after it is routed.

Resets
======

``rst_n`` is asserted asynchronously everywhere and released through a
two-stage synchronizer in each clock domain.

.. list-table::
   :header-rows: 1

   * - synchronizer clock
     - resets
   * - ``pll_clk``
     - the fast side of the rate mux
   * - ``pll_div2_clk``
     - the slow side of the rate mux
   * - tree root (``eng_clk`` in HIGH and LOW)
     - the engine

The rate mux leaves reset first, with the fast gate on, so ``eng_clk`` runs
while the engine's synchronizer is still clearing. The engine then leaves
reset and starts the initialization, which writes all 256 addresses of
every macro.

With ``scan_mode`` high, the engine's reset is ``rst_n`` itself, and both
stages of each synchronizer are held cleared. The synchronizers and the
rate mux flip-flops stay off the scan chains. When ``scan_mode`` falls the
synchronizers still hold reset, so leaving test mode always passes through
reset and reruns the initialization, about 260 cycles (an estimate). The
test controller changes ``scan_mode`` only while ``scan_clk`` is low, so
that the test mux never cuts a ``scan_clk`` pulse short.

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clock at the root
     - period (ns)
     - setup uncertainty (ns)
     - port budgets against
   * - ``high``
     - ``scan_mode`` 0, fast gate on, slow gate off
     - ``eng_clk`` from ``pll_clk``
     - 7.273
     - 0.22
     - ``eng_clk``, 2.909 ns
   * - ``low``
     - ``scan_mode`` 0, fast gate off, slow gate on
     - ``eng_clk`` from ``pll_div2_clk``
     - 14.545
     - 0.44
     - ``eng_clk``, 5.818 ns
   * - ``shift``
     - ``scan_mode`` 1, ``scan_en`` free
     - ``scan_clk``
     - 40.0
     - 1.2
     - ``scan_clk``, 16 ns

Setup uncertainty is 3% of the period. Each mode also has 50 ps of hold
uncertainty, a 5% derate for on-chip variation, and 0.3 ns of hold either
way at the ports. ``rate_sel`` and ``rst_n`` are bounded by a maximum delay
with no hold check. Timing is signed off at the slow corner (1.08 V,
125 C), with hold also at the fast corner.

SRAM timing
===========

The tightest paths of the block are at the SRAMs, and their figures come
from the macros' slow-corner library. They are estimates until the first
placed run times them.

The clock-to-output of the macros is 5.1 to 5.45 ns at realistic slew. With
the 5% derate, 5.45 ns becomes 5.72 ns. The 0.22 ns of setup uncertainty
and about 0.23 ns of setup in the capture flip-flop bring the path to
6.17 ns, which leaves about 1.1 ns of the 7.27 ns period for the wire from
the pin and for the skew between the macro and its capture flip-flop. That
is why each output bit is captured at its pin with no logic in between.

On the input side, the address and data pins have negative setup, but at
the slow corner they need about 0.85 ns (address) and 1.05 ns (data) of
hold, which hold repair must provide. The memory and write enables need 0.3
to 1.0 ns of setup. The address path runs combinationally from the parse
register through the hash to the R2P pins, about 2.2 mm, and was estimated
at about 5 ns. The enables cover the same distance with less logic.

Latency and throughput
======================

A beat passes nine registers, from the ingress port register (IN) to
the egress port register (OUT), eight edges apart.

.. list-table:: Latency without backpressure or payload rewrite
   :header-rows: 1

   * - beat
     - cycles from IN
     - limit
   * - first beat
     - 8
     - 9
   * - last beat, frame keeps its length
     - 8
     - 11
   * - last beat, frame grows by a beat
     - 9
     - 11
   * - last beat, frame shrinks by a beat
     - 7
     - 11

The extra beat of a growing frame travels in the slot behind it, one cycle
after the end beat. A shrinking frame emits its last beat when the ingress
beat before the end beat reaches the aligner, one cycle early.

At 137.5 MHz a 16-byte beat a cycle is 2.2 GB/s. The group's 1.7 GB/s is
the line rate of four 4GFC links (425 MB/s each), and each frame carries
32 more bytes on the link than on the stream (SOF, EOF and six idle
words). The shortest frame, 28 bytes, is thus 60 line bytes, and four links
deliver at most 1.7 GB/s / 60 B = 28.3 million frames a second. The engine
takes a two-beat frame in three cycles (two beats and a slot), which is
137.5 MHz / 3 = 45.8 million frames a second.

In general, with nothing stalling, a frame of n beats takes at most n + 1
cycles and is at least 16 (n - 1) + 4 + 32 = 16n + 20 line bytes long, so
the engine moves more than 16 line bytes a cycle, over 2.2 GB/s, at any
frame length. In LOW the
same count gives 1.1 GB/s against 850 MB/s for four 2GFC links. Frames
with a rewrite template and configuration frames can stall the ingress,
and the latency limits do not cover the frames behind them. The workload
bench run measures the sustained rate, 2,241 MB/s of line bytes at HIGH on
the RTL, with first and last beats 8 and 9 cycles from the ingress port
register to the egress port register.
