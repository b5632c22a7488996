=======================================================
r17: first build with spare cells, decap fill and gates
=======================================================

r17 is the first full build of release 1.2's changes: the clock gates'
test enable on ``scan_en`` with the redundant hold paths gone (commit
b6a279a), the spare stage, decap cells in the fill and the gates' own test
enable tree (b14fbc3 onwards). It ran in a clone of the project, which was
moved forward twice when the clock stage stopped, and once more before the
ECO rounds (to 813b9e5, which adds only the fill and utilization report).
Its final database then went through the full sign-off run (no
``--record``) and the new own checks, with the scripts of main at the time.

Stops at the clock stage
========================

The flow's constraint guard stopped the clock stage on the spare flops::

    Warning: There are 76 unclocked register/latch pins.
      spare_g00_flop_0/CLK
    FLOW FAIL: high: check_setup found unconstrained or badly clocked logic

The spare flops hold their clock pin on a tie cell, as intended. Sign-off's
own ``constrained`` check, run early on the spare stage's database, counts
none of them ("0 register clock pins have no clock"), so the guard now
lets a spare flop whose clock is on its group's tie net through, and still
fails on one whose clock pin is open (tried by hand on the spare
database). The next start stopped when the first gate copy took its test
enable from the ``scan_en`` net, which the scan stage marks do-not-touch::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net scan_en

The clock stage now opens that net while it copies the gates and builds
their test enable tree, and marks it again after (commit 385e50f).

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - r17
     - r16
   * - synthesis
     - 31,507 cells (sign-off's count)
     - 37,014
   * - spare stage
     - 76 groups, 1,292 cells, 17,650 um2, 41 s
     -
   * - clock tree, flow estimate
     - setup -0.477 ns, 539 gate copies
     - -0.312 ns, 540
   * - global route with repair, flow estimate
     - setup -0.061 ns, hold +0.038 ns, no overflow
     - -0.295 ns
   * - detailed route
     - 0 violations after 1,447 s, then two antenna rounds of 1,057 and
       724 s; 3,333 s in all
     - 994 s, one antenna round of 354 s; 1,401 s
   * - ECO round eco1
     - 131 endpoints repaired, 454 nets routed again; 773 s to route,
       2,239 s with two antenna rounds
     - 1,176 s
   * - ECO rounds eco2 and final
     - meet every target, written on unchanged
     - the same

The detailed router takes longer with decap cells in the fill. Their
Metal1 fills most of the free sites, and each antenna round and ECO round
takes all fill out and puts it back, so the router checks the whole block
again. It routed clean every time.

Fill and utilization, from the last ECO round's report::

    sg13g2_fill_1      10757      19518 um2
    sg13g2_fill_2       9899      35921 um2
    sg13g2_decap_8     54650     694099 um2
    sg13g2_decap_4      6813      49446 um2
    decap 743545 um2 of 798984 um2 of fill, 93.1%
    cells 922831 um2 (spares 17650), macros 563910 um2, core 2419655 um2
    utilization 61.44%, 92.17% with the decap cells

Sign-off on the final database
==============================

Every check passed but ``record``, which compares the figures with r16's
record and fails on the smaller design (31,507 cells against 37,014, and
the wire length and cell area with it). DRC with the kit's main rules
found no marker, so the decap cells placed ahead of detailed routing
break no Metal1 rule. Figures against r16:

.. list-table::
   :header-rows: 1

   * - figure
     - r17
     - r16
   * - setup, hold (every mode and corner)
     - +0.185, +0.032 ns
     - +0.170, +0.044 ns
   * - power, HIGH workload, typical
     - 57.33 mW
     - 57.44 mW
   * - cell area (sign-off's count)
     - 922,830 um2
     - 956,084 um2
   * - clock, own check (HIGH, LOW), skew
     - 2.192 to 2.618 ns, 2.198 to 2.623 ns, 0.426 ns
     - 2.053 to 2.613 ns, 2.074 to 2.634 ns, 0.560 ns

The view check's routed netlist steps stopped on the same 76 spare flops
as the flow's guard, since they run ``check_setup`` of their own. They now
let the spare flops through in the same way (commit a6c5474).

Spare reach
===========

The spare check passed on the spare stage's database (farthest cell 142.5
um from a spare buffer) but failed on the final one::

    SPARES MISS: inverter: test_enable_buf_1_1 at (225.12, 372.33) um is 160.1 um from the nearest unused spare, limit 150

The gates' test enable tree put a buffer at the east end of the strip
west of P2R0, between the R2P2 row and the P2R0 macro, and the nearest
group of that corner sits at the strip's west end. Every other check of
the spares passed on the final database: none moved, changed or lost a
tie through the clock tree, routing and the ECO rounds. The grid points
that fall on a macro are now moved to the nearest free place in their own
part of the grid instead of being dropped (commit c59e54e). Two move, from
the R2P2 and R2P3 rows into the strips beside the P2R macros, which brings
that buffer to about 120 um of a group and the stage's worst cell to 124.6
um.

Capture and the spare flops' clock
==================================

``make check-scan-capture`` on r17's netlist passed: 74 of the 88 gates of
the RTL were seen with their enable low and 36 with it high, with 7,317
flops held and 4,025 loaded over the four patterns. Its negative run, with
every gate's test enable on ``scan_mode``, failed as it must::

    MISS 17379.989 ns: pattern 1: bank u_aligner.u_al_gate.u_cell with enable low loaded al_beat[101]_reg (Q 0 to 1)

``make spare-clock`` hung each spare flop in turn on its nearest leaf. On
the nearest leaf that already clocks flops (34 to 608 um away, under 150
um for about half the spares), the spare is clocked at 2.196 to 2.579 ns,
the leaf's own flops move by at most 4 ps, and the tree stays at 2.618 ns
and 0.426 ns in HIGH. On the nearest leaf of gate copies it is clocked as
early as 1.794 ns, and the skew reaches 0.823 ns, over the 0.6 ns limit.

Not checked on r17
==================

The four-state, rate switch and scan shift checks on the netlist and
``make power`` for the other modes were not run on r17.
