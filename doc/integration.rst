=================
Integration notes
=================

The chip carries four instances of the hard block ``ifr_engine``, one for
each four-port group of the router. The streams of an instance leave its
north edge toward the group's buffer manager, and its clocks, reset, rate
select and scan pins enter at the middle of its south edge. Each instance
has a separate ``rate_sel``, which it shares with its group's buffer
manager, and separate reset and scan connections. What the ports carry is
in the interface description. This note gives what the top needs to place,
feed, clock and time the block, with the figures of the release 1.3
database (run r24).

Pins
====

The north edge holds the 288 stream pins in the buffer manager's order,
with ingress and egress bit i next to each other and the LSB at the west
end. Byte 0 of a beat, and so the frame header, sits at the west end. The
positions below count pins from the west.

.. list-table:: North edge, west to east
   :header-rows: 1

   * - positions
     - pins
   * - 0 to 255
     - ``in_data[i]`` at 2i and ``out_data[i]`` at 2i + 1, for i from 0 to
       127
   * - 256, 257
     - ``in_valid``, ``out_valid``
   * - 258, 259
     - ``in_ready``, ``out_ready``
   * - 260, 261
     - ``in_start``, ``out_start``
   * - 262, 263
     - ``in_end``, ``out_end``
   * - 264 to 267
     - ``in_empty[i]``, ``out_empty[i]``, for i from 0 to 1
   * - 268 to 275
     - ``in_sof[i]``, ``out_sof[i]``, for i from 0 to 3
   * - 276 to 281
     - ``in_eof[i]``, ``out_eof[i]``, for i from 0 to 2
   * - 282 to 285
     - ``in_port[i]``, ``out_port[i]``, for i from 0 to 1
   * - 286, 287
     - ``in_cp``, ``out_cp``

The south edge holds 39 pins inside the corridor between the west and east
macros (see the floorplan, section Corridor). From west to east they are
``scan_in[0]`` to ``scan_in[15]``, ``scan_en``, ``scan_mode``, the three
clocks ``pll_clk``, ``pll_div2_clk`` and ``scan_clk``, ``rate_sel``,
``rst_n``, and ``scan_out[0]`` to ``scan_out[15]``.

Every signal pin is a Metal2 rectangle 0.24 um wide that reaches 0.96 um
into the block from the die edge. The pins sit on the 0.48 um Metal2 track
grid, so their spacing on the north edge alternates between 6.24 and
6.72 um.

.. list-table:: Pin positions on the r24 database (centres, die origin at the south-west corner)
   :header-rows: 1

   * - edge
     - pins
     - first and last x (um)
     - pitch (um)
     - y (um)
   * - north
     - 288
     - 12.96 to 1,911.36
     - 6.24 or 6.72, 6.61 on average
     - 1,284.72
   * - south
     - 39
     - 870.72 to 1,053.12
     - 4.80
     - 0.48

The pin order file of the hand-off views lists every pin with its edge,
order, layer and centre, and the LEF carries the same shapes.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
   * - ``pll_clk``
     - 137.5 MHz
     - chip PLL
   * - ``pll_div2_clk``
     - 68.75 MHz
     - the same PLL divided by two, edge-aligned with ``pll_clk``
   * - ``scan_clk``
     - 25 MHz
     - chip test controller, asynchronous to the PLL clocks

The block builds ``eng_clk`` in its rate mux from ``pll_clk`` (HIGH,
``rate_sel`` low) or ``pll_div2_clk`` (LOW, ``rate_sel`` high). The rate mux
synchronizes each side on that side's clock, so the block does not rely on
the two PLL clocks being aligned. In SHIFT the test mux puts ``scan_clk`` on
the same tree.

The stream ports are timed to ``eng_clk``, which is not a pin. The top must
therefore give the buffer manager a clock whose edges at its stream
registers match those of ``eng_clk`` at the engine's port registers, in
both modes. The buffer manager switches its clock on the same ``rate_sel``
as the engine.

The neighbouring block's budget takes the engine's insertion delay, from
its clock pins to every flip-flop and SRAM, as at most 2.7 ns in HIGH and
LOW. On the routed r24 database the clock check (``make check-clock``, on
the slow-corner SPEF with 12% more capacitance) measured 2.131 to 2.635 ns
in HIGH and 2.135 to 2.638 ns in LOW, with 0.504 ns of skew. Sign-off's
clock check on the same database reported a mean arrival of 2.367 ns and
0.212 ns of skew at the registers in HIGH at the slow corner. The figure
that matters for the buffer manager is the arrival at the 436 registers
behind the stream ports, which the table gives with the mean over all 6,811
engine registers. Each register counts midway between its early and late
arrival, with the 5% derates, from a ``pll_clk`` or ``pll_div2_clk`` edge
at the block's pin.

.. list-table:: Arrival of the clock at the engine registers (r24, ``make views``, extracted SPEF)
   :header-rows: 1

   * - mode
     - corner
     - mean of all registers (ns)
     - stream port registers, midway (ns)
     - stream port registers, earliest early and latest late (ns)
   * - HIGH
     - slow
     - 2.366
     - 2.193 to 2.459
     - 2.055 and 2.619
   * - HIGH
     - fast
     - 1.006
     - 0.948 to 1.043
     - 0.884 and 1.116
   * - LOW
     - slow
     - 2.371
     - 2.197 to 2.463
     - 2.060 and 2.623
   * - LOW
     - fast
     - 1.008
     - 0.950 to 1.045
     - 0.887 and 1.118
   * - SHIFT
     - slow
     - 2.202
     - 2.028 to 2.295
     - 1.908 and 2.437
   * - SHIFT
     - fast
     - 0.935
     - 0.876 to 0.971
     - 0.821 and 1.037

Port budgets
============

Every stream port and every scan data port has a budget against the clock
of its mode. An input may arrive up to 40% of the period after the clock
edge, and an output must be settled 40% of the period before the next one.
For hold, an input changes no earlier than 0.3 ns after the edge, and an
output stays unchanged for 0.3 ns after it. The edge is that of the mode's
clock at the reference register below, which is the engine register whose
arrival lies nearest the mean of all registers at both corners.

.. list-table:: Port budgets (``in_*``, ``out_*``, ``scan_in``, ``scan_out``, ``scan_en``)
   :header-rows: 1

   * - mode
     - clock
     - period (ns)
     - input delay max, min (ns)
     - output delay max, min (ns)
   * - HIGH
     - ``eng_clk`` from ``pll_clk``
     - 7.273
     - 2.909, 0.3
     - 2.909, -0.3
   * - LOW
     - ``eng_clk`` from ``pll_div2_clk``
     - 14.545
     - 5.818, 0.3
     - 5.818, -0.3
   * - SHIFT
     - ``scan_clk``
     - 40.0
     - 16.0, 0.3
     - 16.0, -0.3

On r24 the reference register is ``u_lookup.u_context.contexts[80]_reg``,
a bit of the context table, in all three modes. OpenSTA takes its late arrival for the
maximum delays and its early arrival for the minimum ones.

.. list-table:: Arrival at the reference register (r24)
   :header-rows: 1

   * - mode
     - slow corner, early and late (ns)
     - fast corner, early and late (ns)
   * - HIGH
     - 2.210 and 2.522
     - 0.935 and 1.077
   * - LOW
     - 2.215 and 2.525
     - 0.937 and 1.079
   * - SHIFT
     - 2.064 and 2.339
     - 0.871 and 0.998

For example, on r24 in HIGH at the slow corner an input launched by the
buffer manager must reach the engine's pin no later than
2.522 + 2.909 = 5.431 ns after the ``pll_clk`` edge at the block's pin, and
no earlier than 2.210 + 0.3 = 2.510 ns after it.

Inputs are driven by an ``sg13g2_buf_4`` and outputs drive 10 fF.
``rate_sel`` and ``rst_n`` have no port budget. They are asynchronous and
are bounded by a maximum delay from the pin to their synchronizers, equal
to the input budget of the mode (2.909, 5.818 and 16.0 ns), with no hold
check. ``scan_mode`` is a constant in each mode.

Reset
=====

``rst_n`` is asserted asynchronously everywhere and released through a
two-stage synchronizer in each clock domain. The rate mux leaves reset
first, with ``eng_clk`` running from ``pll_clk``, so the top must keep the
PLL clocks running while ``rst_n`` is low and after it rises. Until the
initialization has written all 256 addresses of each table macro,
``in_ready`` and ``out_valid`` are low. ``in_ready`` is first seen high after
the 260th rising edge of ``eng_clk`` that follows the rise of ``rst_n``
(interface description, section Reset, initialization and test mode). On
the r24 final netlist the four-state check saw ``in_ready`` rise 260 cycles
after the release of reset. The scan shift check counted 261 ``pll_clk``
cycles on leaving SHIFT, which passes through the same reset. It counts
from the fall of ``scan_mode``, one cycle before the rise of ``rst_n``, and
so gives one cycle more. Beats offered before then do not move.

Rate switch
===========

``rate_sel`` selects HIGH when low and LOW when high. It is asynchronous,
and the engine and the buffer manager each take it on their own. The
engine keeps its state across a switch, but its stream clock changes
under the buffer manager, so the two switch together only with both
streams idle:

#. The buffer manager stops offering ingress beats and waits until every
   frame it has handed to the engine has come back whole on egress. The
   engine returns each frame it takes as one egress frame, in order, so a
   count of frames in and out tells when it is drained.
#. It changes ``rate_sel`` and switches its own stream clock on the same
   select. ``rate_sel`` then holds for at least 8 cycles of
   ``pll_div2_clk``.
#. It waits 8 cycles of ``pll_div2_clk`` (116.4 ns), the specification's
   bound for the switch, before it offers beats again.

The rate mux stops the running clock, low, before it starts the other, so
``eng_clk`` never has a phase under 3.6 ns. On the r24 final netlist with
slow-corner SDF delays the switch took 2.48 slow cycles to LOW and 2.40
back, and the shortest phase was 3.619 ns (``make
check-rate-switch-netlist``).

Buffer manager
==============

The buffer manager must:

- run its side of both streams on a clock that matches ``eng_clk``, as
  described under Clocks and Port budgets,
- switch rates only as described under Rate switch,
- drop an egress frame that a reset has left open, that is a frame whose
  ``out_end`` never came,
- set ``in_cp`` only on frames from the control processor, because
  ``in_cp`` is what lets a frame write the tables,
- send only whole frames of whole words, each with at least the frame
  header and the CRC word after any extended headers, and so at least two
  beats long, with ``in_start`` and ``in_end`` never on the same beat,
- hold ``in_sof``, ``in_port`` and ``in_cp`` valid on the start beat and
  ``in_eof`` and ``in_empty`` on the end beat.

It must also accept gaps inside egress frames, and expect ``in_ready`` to
drop for one cycle after the end beat of most frames. For frames without
backpressure or payload rewrite, its credits can rely on the latency
limits of the specification, section Latency and throughput.

A link-service or name-server request whose command code does not lie
wholly before its CRC word needs no care from the buffer manager. The
engine sends it to the control processor unchanged, as an exception, like
a reply (specification, section Payload rewrite).

Scan
====

There are 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, each of 425
or 426 flip-flops on r24 (6,809 in all). The rate mux and the reset
synchronizers are not on the chains.

.. list-table::
   :header-rows: 1

   * - pin
     - in HIGH and LOW
     - in SHIFT
   * - ``scan_mode``
     - held low
     - held high, changed only while ``scan_clk`` is low
   * - ``scan_en``
     - held low, timed as a stream input
     - shift enable of the flops and test enable of the clock gates, timed
       as data against ``scan_clk``, so both shift and capture are timed
   * - ``scan_in``
     - ignored, timed as a stream input
     - chain inputs, against ``scan_clk``
   * - ``scan_out``
     - 0
     - chain outputs, against ``scan_clk``
   * - ``rst_n``
     - reset through the synchronizers
     - resets the engine directly and must stay high while patterns are
       shifted and captured

The chain stitching gates each ``scan_out`` bit with ``scan_mode``, so
with ``scan_mode`` low all 16 bits are 0, from reset on and whatever the
chains hold. The register clock gates are open while ``scan_en`` is high
and follow their enables in a capture cycle, so the test patterns cover
the gates' enables. Leaving test mode always passes through reset and reruns the
initialization, so ``in_ready`` rises again 260 cycles later.

Spare cells
===========

The block holds 78 groups of spare cells for a later change on the metal
and via layers alone (the floorplan notes give their grid and mix). The
netlist views list all 1,326 of them as ``spare_<group>_<kind>_<n>``, each
input on a tie cell of its group and each output open, and the LEF's
obstructions cover them with the rest of the block. A chip-level netlist
tool must keep them, although nothing reads their outputs. The spare flops
hold their clock pin on a tie cell, so a timer at the top lists them as
registers without a clock, which is expected. Icarus Verilog cannot place
the SDF delays of a spare with two inputs on one tie net ("Unable to match
ModPath"), because it names both paths after that net. The block's own
netlist simulations leave out every cell whose inputs are all tied and
whose outputs have no load (``scripts/netsim_copy.py``), and a chip-level
simulation in Icarus needs the same.

Power
=====

The block's supply pins are its TopMetal1 straps, 2.2 um wide and running
north to south over the core. Each supply has a strap every 75.6 um, and
the two supplies alternate 37.8 um apart. The block uses no TopMetal2, and
its LEF leaves TopMetal1 free between the straps.

.. list-table:: Supply straps (r24)
   :header-rows: 1

   * - supply
     - straps
     - first and last centre x (um)
     - y (um)
   * - ``VDD``
     - 25, and four short pieces near the west and east edges
     - 61.0 to 1,875.4
     - 7.34 to 1,277.86
   * - ``VSS``
     - 26
     - 23.2 to 1,913.2
     - 6.93 to 1,278.27

The specification allows a static IR drop of 3% per rail, and the block
takes all of it for its grid, from its TopMetal1 pins to the cells and
macros. In a hierarchy the drops of the levels add, so the drop from the
chip's supply to the block's pins is the top's share.

We assume that the chip's TopMetal2 straps run east to west over the
block, ``VDD`` and ``VSS`` alternating 100 um apart, so that each supply
has a strap every 200 um, the first ``VDD`` strap 100 um above the die's
lower edge and the first ``VSS`` strap 200 um above it. Each such strap
connects to every TopMetal1 strap of its supply that it crosses. That gives
154 feed points on ``VDD`` and 156 on ``VSS``, which sign-off takes as the
supply sources (``signoff/ifr_engine.feeds.toml``, written by ``make
feed-points``). On the release 1.3 database (run r24), at its workload
power of 58.6 mW, sign-off measured 0.211% (2.53 mV) of static drop on
``VDD`` and 0.149% (1.78 mV) on ``VSS`` at that pitch. With every strap fed
over its whole length, the release 1.0 database gave 0.114% (run r10). A
coarser pitch must be measured again, and the top must hold its own drop
to the chip's supply within what the block leaves of the 3%.

The block's power for the top's budget, from sign-off's power check on the
routed netlist with extracted wires (run r11, release 1.0):

.. list-table:: Power of release 1.0 in mW
   :header-rows: 1

   * - load
     - HIGH, typical
     - HIGH, slow
     - LOW, typical
     - LOW, slow
   * - saturated workload (LOW: the bench's mixed traffic)
     - 82.8
     - 67.1
     - 40.6
     - 32.9
   * - 2GFC group rate (850 MB/s of line bytes)
     -
     -
     - 38.1
     - 30.8
   * - idle, clocks running, no frame
     - 56.0
     - 44.8
     - 28.1
     - 22.4

The typical corner is 1.2 V and 25 C, the slow corner 1.08 V and 125 C.
Leakage is under 0.1 mW at either corner, so the slow corner reads lower
with its lower supply.

Release 1.3, with the register clock gates of release 1.1, gave by the
same check (run r24, the released database):

.. list-table:: Power of release 1.3 in mW (r24)
   :header-rows: 1

   * - load
     - HIGH, typical
     - HIGH, slow
     - LOW, typical
     - LOW, slow
   * - saturated workload (LOW: the bench's mixed traffic)
     - 58.6
     - 47.8
     - 28.5
     - 23.3
   * - 2GFC group rate (850 MB/s of line bytes)
     -
     -
     - 24.2
     - 19.8
   * - idle, clocks running, no frame
     - 10.0
     - 8.0
     - 5.1
     - 4.1

Idle power is now almost all in the clock tree above the gates and in the
gates themselves, so it scales with the clock frequency: LOW idles at half
of HIGH. Under load the registers that take a beat every cycle dominate.
The top should budget with the release 1.3 figures. The slow corner, where
a conduction-cooled part runs hot, reads lower than the typical one
because of its lower supply, so the typical figures are the safer budget.

Hand-off views
==============

``make views`` writes the views from the final database to
``build/ifr_engine/views/``, and ``make gds`` writes the GDS.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``final.gds``
     - the routed block
   * - LEF
     - ``ifr_engine.lef``
     - outline, signal pins on Metal2 with their antenna gate or
       diffusion areas, supply pins on TopMetal1, and obstructions over the
       whole outline on Metal1 to Metal5, less each pin and one track pitch
       around it, so that a router reaches the pins from the die edge
   * - netlist
     - ``ifr_engine.v``, ``ifr_engine_pwr.v``
     - the final netlist, without and with fill and supply connections
   * - Liberty
     - ``ifr_engine_MODE_CORNER.lib``
     - one model for HIGH and LOW at the slow and the fast corner, with
       arcs from ``pll_clk`` (HIGH) or ``pll_div2_clk`` (LOW), both declared
       clock pins, and setup and hold at every budgeted input
   * - SPEF
     - ``ifr_engine_CORNER.spef``
     - parasitics of the routed block for each corner
   * - SDF
     - ``ifr_engine_CORNER.sdf``
     - delays of the routed block in HIGH for each corner
   * - SDC
     - ``ifr_engine_MODE.sdc``
     - one file for HIGH, LOW and SHIFT, with its case analysis, clocks,
       exceptions and port budgets, which stands alone
   * - pin order
     - ``ifr_engine.pins``
     - edge, order, layer and centre of every signal pin

The project's own constraints take the reference register of the port
budgets from the sign-off tool's procedures at run time. The hand-off SDC
names it as a plain ``-reference_pin`` instead, so it needs no procedures.
We measure the clock's early and late arrival at every register on the
routed database with the extracted SPEF, one corner a session, and pick
the register whose midway arrival lies nearest the mean at the worse of
the two corners. A comment in the file gives the mean and the reference
register's arrival at each corner. Each session also checks that its own
mean and nearest register agree with those of the procedures. The clocks
are propagated at the end of the file.

The models give the block's delay arcs without derates, so the top times
them with the chip's 5% cell derates like any other cell. A cell derate
does not scale a setup or hold value, so the values at the inputs are
timed again with the block's derates and replace those of the model
writer. Each input is timed with the transition that the budget's driver
gives it on the routed block, but without the driver's delay, because the
top adds the delay of its own driver at the model's pin capacitance. The
clock ports are characterized with the driver's transition in the same
way. ``scan_clk`` has no arcs in
HIGH and LOW, nor has any port that the mode's case analysis holds
constant.

Read-back
---------

``make check-views`` reads the views as the top would, and any warning,
error or miss fails it:

- OpenROAD reads the LEF with the kit's technology LEF, and the check
  compares every pin with the netlist and the pin order, and checks the
  antenna figures, the supply layers and the obstructions.
- OpenSTA reads the final netlist with the kit's and the SRAMs' models,
  each mode's SDC and each corner's SPEF. No object query may miss, every
  driver with a net must have parasitics, and ``check_setup`` with
  ``-unconstrained_endpoints``, ``-no_clock``, ``-loops`` and
  ``-generated_clocks`` must report nothing. We use ``check_setup`` rather
  than ``report_checks -unconstrained`` because it lists every unclocked
  register and every endpoint without a check, not only the worst path.
- OpenROAD reads each model with the block's LEF, and the check compares
  its pins, clock pins, supply pins and area with the netlist and the LEF.
  The model then sits as one cell in a wrapper, under the mode's clocks,
  derates, drivers and loads. Its port delays are the budgets plus the
  reference register's arrival at that corner, counted from the PLL clock
  at the block's pin. Every budgeted port must have the same setup and
  hold paths as on the netlist, and its slack must agree.

On the netlist, OpenSTA credits an input path with the rate mux path that
the reference register shares with the capture register, 46 ps in HIGH
at the slow corner on r24. The buffer manager's clock shares none of it,
and the model cannot credit it, so the inputs are compared with that credit
off. The model's setup and its hold at the inputs must lie within 50 ps of the
netlist's. That leaves room for the one input transition at which each
setup and hold value is characterized and for the interpolation in the
delay tables, and it is small against the 0.3 ns hold budget. At the
outputs one delay table serves both checks, and it follows the late
transitions of the clock tree. The early transitions are shorter at every
stage, so the netlist's early arrival at an output is earlier than the
model's, and the model's hold slack there may exceed the netlist's by up
to 120 ps. The top must keep that margin on hold at the engine's outputs,
or time their hold with the netlist and the SPEF.

Each entry below gives the netlist's slack, the model's, and in brackets
the model's less the netlist's.

.. list-table:: Worst port slack in ns (r24, ``make check-views``)
   :header-rows: 1

   * - mode
     - corner
     - port to register, setup
     - register to port, setup
     - port to register, hold
     - register to port, hold
   * - HIGH
     - slow
     - 0.092 and 0.095 (+0.003)
     - 2.631 and 2.631 (0.000)
     - 0.163 and 0.163 (0.000)
     - 0.595 and 0.657 (+0.062)
   * - HIGH
     - fast
     - 2.641 and 2.643 (+0.002)
     - 3.547 and 3.547 (0.000)
     - 0.202 and 0.202 (0.000)
     - 0.048 and 0.084 (+0.036)
   * - LOW
     - slow
     - 4.237 and 4.240 (+0.003)
     - 6.775 and 6.774 (-0.001)
     - 0.165 and 0.164 (0.000)
     - 0.595 and 0.656 (+0.061)
   * - LOW
     - fast
     - 6.786 and 6.788 (+0.002)
     - 7.691 and 7.690 (-0.001)
     - 0.203 and 0.203 (0.000)
     - 0.048 and 0.083 (+0.035)

The differences are taken before rounding, so they may differ by 1 ps from
the rounded slacks. The worst ports on r24 are ``in_data[1]`` for setup and
``in_data[27]`` for hold on the input side, in every mode and at both
corners. On the output side ``out_port[0]`` is the worst for setup and
``out_valid`` for hold, at both corners. The ``scan_out`` bits are held
at 0 in HIGH and LOW and have no paths, so each model has 610 port checks.
Over all of them, setup and the hold at the inputs agree within 7 ps, and
the largest differences are in the hold of ``scan_en``. The hold at the
outputs is 61 to 79 ps larger on the model at the slow corner and 35 to
44 ps at the fast corner. The input figures of the netlist are without the
rate mux credit. The check gives the slack with the credit, as OpenSTA
times the hand-off SDC, for ``scan_en`` alone (see below).

Note that ``scan_en`` reaches all 6,809 scan flip-flops through a buffer
tree of six levels, so it can have the least setup slack of any input, and
the check requires its setup and hold slack to be at least zero in every
view. On r24 it is clear of that. Against its stream budget in HIGH at
the slow corner, and without the rate mux credit, its setup slack is
0.541 ns on the netlist and on the model, and 0.587 ns on the netlist with
the credit. Its hold slack there is 0.754 and 0.761 ns. The worst of it is
at the test enables of the clock gates, which its own buffer drives.
``scan_en`` is held low in HIGH and LOW, so the top can also time it as a
constant there.

``make check-views-negative`` must fail three times: on a copy of the views
in which the ``out_valid`` delay arc of the HIGH, slow model is 10% longer,
on one whose LEF has lost ``in_valid``, and on one whose HIGH SDC gives
``scan_en`` 10 ns of input delay, which must show at the netlist and at the
model.

What was not checked
====================

- Both SPEF views, and the models and SDF taken from them, come from the
  kit's one set of extraction rules, which are nominal. The kit has no
  rules for the corners themselves, so each view is the nominal extraction
  with the capacitance scale that sign-off uses for its corner, 12% more at
  the slow corner and 12% less at the fast corner. The hand-off SDC has one
  reference register for both corners, while sign-off picks its own at each
  corner on its scaled wires. On r24 sign-off put the slow-corner mean in
  HIGH at 2.367 ns against 2.366 ns here.
- DRC and LVS treat the SRAMs as black boxes.
- Metal density was not checked. The block has filler cells in its rows
  but no metal fill, so density fill is left to the chip.
- The models hold no early delays of their own, so hold at the outputs is
  only bounded, as said under Read-back.
- No router has yet reached the LEF's pins in a chip-level run.
- The SDF views were not read back, and there is no model for SHIFT.
- The IR drop at a TopMetal2 feed pitch other than the assumed 200 um.

Figures for the top's budgets
=============================

.. list-table::
   :header-rows: 1

   * - figure
     - planned value
     - measured
   * - core outline
     - 1,848 by 1,232 um (estimate)
     - 1,905.12 by 1,270.08 um, die 1,924.32 by 1,285.20 um (r24)
   * - pin pitch on the north edge
     - about 6.4 um
     - 6.24 or 6.72 um, 6.61 um on average (r24)
   * - clock insertion delay, HIGH and LOW
     - at most 2.7 ns (estimate 2.4 to 2.5 ns)
     - 2.131 to 2.635 ns in HIGH, 2.135 to 2.638 ns in LOW, slow corner,
       extracted wires with 12% more capacitance (r24)
   * - clock arrival at the stream port registers, midway
     - matched by the buffer manager's clock
     - 2.193 to 2.459 ns in HIGH, 2.197 to 2.463 ns in LOW, slow corner
       (r24)
   * - clock skew
     - at most 0.6 ns
     - 0.504 ns in the clock check and 0.212 ns in sign-off's clock check
       in HIGH, both at the slow corner (r24)
   * - static IR drop
     - at most 3% per rail, from the TopMetal1 pins
     - 0.211% on VDD and 0.149% on VSS fed at the assumed TopMetal2
       crossings (r24); 0.114% on VDD and 0.116% on VSS fed over every
       TopMetal1 pin shape (r10)
   * - TopMetal2 feed pitch
     - to be agreed with the top
     - assumed: each supply every 200 um, east to west
   * - power, HIGH workload and idle, typical corner
     - no target in the specification
     - 58.6 mW at the workload and 10.0 mW idle (r24); release 1.0: 82.8
       and 56.0 mW (r11)
   * - time from reset release to ``in_ready``
     - 260 ``eng_clk`` cycles
     - 260 cycles after reset release in the four-state check, and 261
       ``pll_clk`` cycles from the fall of ``scan_mode`` on leaving SHIFT,
       in the final netlist (r24)
   * - scan chain lengths
     - 16 chains within 10%
     - 16 chains of 425 or 426 flip-flops (r24)
