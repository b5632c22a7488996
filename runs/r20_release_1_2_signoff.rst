=============================
r20: release 1.2 sign-off run
=============================

r20 is ``make signoff`` from a clean checkout of commit 186f4c4, with no
commit moved in during the run. It took 4 h 15 min, most of it in the
detailed router: the first ECO round's two antenna rounds took 2,782 and
4,054 s, on a machine that also ran trial r19 and CI at the time, since
each round takes all fill out and puts it back and the router then checks
the whole block. Its ``--record`` wrote ``runs/signoff.csv``, which is the
same byte for byte as r18's. It is the database of release 1.2.

Sign-off and own checks
=======================

The last lines of the run::

    SIGNOFF PASS ifr_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff: sign-off run and 29 own checks passed

The lock was not applicable in the clean checkout, which has no locked
files beside it. The log holds 27 ``CHECK PASS`` lines and no ``CHECK
FAIL`` line. Each negative run quotes its damaged copy's fail line, for
example::

    scan_shift_negative: the damaged design fails as it should: 6808 flops on the chains but 6809 scan flops in the netlist (1 misses)
    CHECK PASS scan_shift_negative
    rate_switch_netlist_fast_negative: the damaged design fails as it should: no regular fast clock after the change at 5127.737 ns (9 misses)
    CHECK PASS rate_switch_netlist_fast_negative

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r16 (release 1.1)
   * - setup (HIGH slow), LOW and SHIFT slow, hold (fast)
     - +0.209, +2.746, +0.032 ns
     - +0.170, +2.743, +0.044 ns
   * - power, HIGH workload, typical
     - 57.378 mW
     - 57.44 mW
   * - cells (sign-off's count), cell area, wire length
     - 31,507, 924,038 um2, 3.13 m
     - 37,014, 956,084 um2
   * - clock, own check (HIGH, LOW), skew
     - 2.217 to 2.627 ns, 2.220 to 2.630 ns, 0.410 ns
     - 2.053 to 2.613 ns, 2.074 to 2.634 ns, 0.560 ns
   * - static IR drop, port skew, clock slew
     - 0.227%, 0.213 ns, 62.0 ps
     - 0.215%, 0.186 ns, 61.9 ps
   * - rate switch: RTL, slow and fast SDF
     - 2.46 and 2.38 cycles, 3.636 ns; 2.48 and 2.40, 3.617 ns; 2.46 and
       2.38, 3.628 ns
     - 3.636, 3.619 and 3.629 ns
   * - scan capture: RTL gates low and high, flops held and loaded
     - 74 and 36, 7,317 and 4,025
     -
   * - spare reach, farthest logic cell
     - 135.9 um (inverter)
     -

Fill and utilization, from the last ECO round's report::

    sg13g2_fill_1      10776      19552 um2
    sg13g2_fill_2       9915      35980 um2
    sg13g2_decap_8     54542     692727 um2
    sg13g2_decap_4      6823      49519 um2
    decap 742246 um2 of 797777 um2 of fill, 93.0%
    cells 924038 um2 (spares 18115), macros 563910 um2, core 2419655 um2
    utilization 61.49%, 92.17% with the decap cells

Power, spare clock and hold cells
=================================

``make power`` on r20's database, with the cell list script of commit
f419e48: the script of 186f4c4 stopped on the first spare flop ("POWER
MISS: register spare_g07_flop_0 is on no clock from a clock port"), and it
now counts the 936 tied spares apart::

    high_typ_workload    clock 16.295 sequential 29.068 combinational 11.889 macro 0.126 leakage 0.060 total 57.378 mW
    high_slow_workload   clock 13.058 sequential 23.797 combinational 9.824 macro 0.120 leakage 0.075 total 46.798 mW
    low_typ_low          clock 8.057 sequential 13.987 combinational 5.712 macro 0.121 leakage 0.060 total 27.877 mW
    low_slow_low         clock 6.460 sequential 11.465 combinational 4.717 macro 0.113 leakage 0.075 total 22.754 mW
    high_typ_idle        clock 8.511 sequential 0.973 combinational 0.053 macro 0.001 leakage 0.059 total 9.538 mW
    high_slow_idle       clock 6.811 sequential 0.795 combinational 0.036 macro 0.008 leakage 0.072 total 7.649 mW
    low_typ_idle         clock 4.263 sequential 0.518 combinational 0.054 macro 0.001 leakage 0.059 total 4.836 mW
    low_slow_idle        clock 3.415 sequential 0.433 combinational 0.037 macro 0.008 leakage 0.072 total 3.893 mW
    low_typ_load         clock 7.349 sequential 11.597 combinational 4.689 macro 0.038 leakage 0.060 total 23.674 mW
    low_slow_load        clock 5.891 sequential 9.521 combinational 3.871 macro 0.041 leakage 0.074 total 19.324 mW

The HIGH workload at the typical corner, by class::

    registers behind a clock gate                      6657    25.669     2.449     0.005    28.123  49.0%
    clock buffers                                      2812     8.290     6.203     0.001    14.494  25.3%
    combinational logic                               31094     3.825     7.778     0.005    11.608  20.2%
    hold delay cells                                    926     0.185     0.048     0.000     0.233   0.4%
    tie, antenna and fill cells                       88576    -0.000     0.000     0.046     0.046   0.1%
    spare cells, inputs tied                            936     0.000     0.000     0.000     0.000   0.0%

The fill's 0.046 mW of leakage is the decap cells: 54,542 decap_8 at
791.2 pW and 6,823 decap_4 at 395.6 pW in the kit's typical Liberty give
0.0459 mW. The hold delay cells fell from 1,055 to 926, still above
release 1.0's 793.

``make spare-clock``::

    SPARE CLOCK high, nearest leaf of flops: 78 spare flops, leaf up to 608 um away, largest cost at a leaf 4 ps, insertion at most 2.627 ns, skew at most 0.410 ns
    SPARE CLOCK high, nearest leaf of gates: 78 spare flops, leaf up to 404 um away, largest cost at a leaf 2 ps, insertion at most 2.629 ns, skew at most 0.802 ns

The layout picture ``images/final.png`` is r20's, written by ``make
image`` with its 78 spare groups marked.

Release run
===========

``signoff run signoff/ifr_engine.toml --release`` on commit f419e48,
whose ``runs/signoff.csv`` is r20's record, with r20's build and the
project's folder so that the lock applies (23 min)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ifr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
