=============================================
r14: first release run of the gated design
=============================================

r14 is ``make signoff`` on commit 093aed1 from a fresh clone with no build
folder. Against r13 it adds the ECO rounds' new legalization (commit
093aed1): every cell that a round leaves unchanged is locked while the new
and resized cells are legalized, the incremental global route is allowed
its congestion, and a round stops if the detailed router leaves any
violation. It also carries the SRAM clock lead of 0.3 ns (commit e39f067),
which had not been routed before.

The design was built to GDS and views, and every own check ran. Two
things failed, both in the clock tree::

    CLOCK MISS low: insertion delay 2.716 ns at u_lookup.u_p2r1.held_data[39]_reg/CLK, limit 2.7
    FAIL  clocks       12 of 15 items passed
            fail slew/high/typ_1p20V_25C: 261.05 ps (at most 150), u_lookup.u_p2r0.read_held_reg/CLK; 5 of 6819 pins over
    SIGNOFF FAIL ifr_engine (not signed off): 27 passed; failed: clocks
    signoff: failed: check-clock signoff

ECO rounds
==========

With the unchanged cells locked, the first round routed 445 nets again
instead of r13's 2,760, its incremental global route found no congestion
(no congestion report was written), and the detailed router ended with no
violation in each of its three passes (route and two antenna rounds)::

    ECO eco1 extracted: setup -1.251 ns, TNS -40.134 ns, 110 endpoints; hold -0.042 ns; 10 slew and 7 capacitance pins over
    ECO: 150 slow stages buffered
    ECO eco1 repaired: setup 0.058 ns, TNS 0.000 ns, 0 endpoints; hold 0.032 ns; 0 slew and 0 capacitance pins over
    ECO: 54128 unchanged cells locked for legalization
    ECO: 445 nets routed again
    ECO eco2 extracted: setup -0.057 ns, TNS -0.105 ns, 2 endpoints; hold 0.019 ns; 0 slew and 0 capacitance pins over
    ECO: 33 nets routed again
    ECO final extracted: setup 0.057 ns, TNS 0.000 ns, 0 endpoints; hold 0.019 ns; 0 slew and 0 capacitance pins over
    ECO: eco2 meets every target, written on as final

The run took 1 h 14 min from the clone to the final database (detailed
route 25 minutes, each ECO round about 18).

Clock misses and their fixes
============================

Insertion. The 24 latest sinks in LOW, 2.685 to 2.716 ns on the slow
SPEF, were all P2R bank 1's write registers behind one gate copy. That
copy hangs on ``clknet_leaf_107_clk``, the leaf that the clock stage also
gave R2P bank 3's clock pin, 340.6 um away because no closer net had room.
The leaf carried that wire and ten antenna diodes on it, 0.249 pF in all,
so its slew reached 0.204 ns and the gate copies below it were 0.29 ns
slow. R2P banks 1 and 2 hung the same way, 348.8 and 328.3 um from their
leaves. Commit 93d49e8 gives an SRAM that lies more than 200 um from its
net a buf_8 beside the net's driver, which takes the long wire off the
leaf.

Clock slew. The five pins over the limit share one leaf of free flops
(R2P banks 0 and 2's write flags, P2R bank 0's read flag and the engine
reset synchronizer), which the tree builder clustered across 500 um. The
clock stage then delays free flops to the gated ones' mean with a chain
of buf_4 cells, and the last of them drove that whole leaf, 0.262 pF at
0.425 ns of slew at the slow corner. Commit 4800b71 splits each leaf's
free flops into groups within the cluster diameter of 100 um, each with
its own chain ending at the group's centre, and places the SRAM lead
buffers beside the SRAM's clock pin. On the tree step's estimated wires
(typical corner) the five pins went from 0.21 to 0.25 ns to under
0.15 ns, at the cost of 319 free-flop buffers instead of 157.

Figures of this run
===================

.. list-table::
   :header-rows: 1

   * - figure
     - r14
   * - sign-off setup, HIGH slow / LOW and SHIFT slow
     - +0.244 ns / +2.743 ns
   * - sign-off hold, fast
     - +0.027 ns
   * - own clock check, slow SPEF
     - HIGH 2.118 to 2.695 ns, LOW 2.139 to 2.716 ns, skew 0.577 ns
   * - sign-off port skew, HIGH slow
     - 0.191 ns of 0.5
   * - power, HIGH workload, typical (sign-off)
     - 56.49 mW (clock 15.72, sequential 27.97, combinational 12.67)
   * - power, HIGH idle, typical (``make power``, one run)
     - 8.74 mW, 89% of it in the clock tree, buffers and gates
   * - static IR drop, TopMetal2 feed points
     - 0.215% (2.58 mV)
   * - hold delay cells
     - 1,001: 749 at SRAM data pins (R2P 526, P2R 191, template 32), 160
       before output ports, 92 before flops and gates
   * - clock buffers
     - 2,627, of which 434 always clocked and 2,193 behind a gate
   * - DRC, LVS, antennas
     - pass
   * - mutants (extra bench included)
     - 29 of 30, 20 of 20 (28 of 30 and 19 of 20 by the locked bench)

Every other own check passed, with its negative run: floorplan, scan, rate
switch on the RTL and on the netlist with slow and fast SDF, four-state on
the RTL and on the netlist with slow and fast SDF, the decision unit's
assertion and the views.

Not run: the read-zero check (commit d6b326a came after this run's
commit), and the power check's other nine cases.
