==========================================
r24: release 1.3 from a clean checkout
==========================================

r23, the run that first passed sign-off with release 1.3's flow, was the
build tree of r22 moved on to commit bf1c1ab, so make redid only the stages
whose inputs had changed. r24 is ``make signoff`` from a fresh clone of
commit ae796e5, with an empty build folder and no stage taken from another
run. ae796e5 differs from bf1c1ab only in the README, the run records,
``runs/signoff.csv`` and the documents, so it holds release 1.3's RTL,
constraints and flow. The run took 3 h 21 min.

Every stage gave the same results as in r22 and r23. The logs of synthesis,
floorplan, placement, scan, spares, clock tree, global route, detailed
route, routed extraction and the first ECO round match r22's line for line
once times and paths are left out. The ECO rounds and the antenna stage
wrote::

    ECO eco1 extracted: setup -1.045 ns, TNS -32.877 ns, 137 endpoints; hold 0.015 ns; 19 slew and 5 capacitance pins over
    ECO eco2 extracted: setup 0.047 ns, TNS 0.000 ns, 0 endpoints; hold 0.029 ns; 0 slew and 0 capacitance pins over
    ECO: eco1 meets every target, written on as eco2
    ECO final extracted: setup 0.047 ns, TNS 0.000 ns, 0 endpoints; hold 0.029 ns; 0 slew and 0 capacitance pins over
    ECO: eco2 meets every target, written on as final
    ANTENNA round 1: 3 faulty pins, 59 fill cells taken out round them
    [INFO GRT-0015] Inserted 18 diodes.
    [INFO ANT-0002] Found 0 net violations.

The final DEF is byte for byte the one of r23. The views, the reports of
every stage and the fill report are the same files but for the date lines
of the SPEF, and the order of the equal-cost rows in the spare clock report.

Sign-off and own checks
=======================

The last lines of the run::

    PASS  antenna      1 of 1 items passed, 78 s
    SIGNOFF PASS ifr_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff: sign-off run and 29 own checks passed

The log holds 27 ``CHECK PASS`` lines and no ``CHECK FAIL`` line. Among
the own checks are the rate switch and four-state runs on the final netlist
with slow and fast SDF and their negative runs. The lock was not
applicable in the clone, which has no locked files beside it. Its
``--record`` wrote the same ``runs/signoff.csv`` as r23::

    figures: bench_throughput_mbps=2241 bench_first_beat_cycles=8 bench_last_beat_cycles=9 synth_cells=31415 die_area_um2=2.4731e+06 core_area_um2=2.4197e+06 cell_area_um2=9.3258e+05 wire_length_um=3.2161e+06 power_mw=58.612 period_ns=7.2727 setup_slack_ns=0.22015 hold_slack_ns=0.038876 timed_endpoints=73037 exceptions=25 excepted_endpoints=4304 max_delays_ns=28.363

.. list-table::
   :header-rows: 1

   * - figure
     - r24
     - r23
   * - setup (HIGH slow), hold (fast)
     - +0.220, +0.039 ns
     - +0.220, +0.039 ns
   * - cells (sign-off's count), cell area, wire length
     - 31,415, 932,578 um2, 3.22 m
     - 31,415, 932,578 um2, 3.22 m
   * - clock, own check (HIGH, LOW), skew
     - 2.131 to 2.635 ns, 2.135 to 2.638 ns, 0.504 ns
     - 2.131 to 2.635 ns, 2.135 to 2.638 ns, 0.504 ns
   * - utilization, with decap
     - 61.85%, 92.15%
     - 61.85%, 92.15%
   * - scan chains
     - 16 of 425 or 426 flops
     - 16 of 425 or 426 flops

Power, spare clock and picture
==============================

``make power`` on r24's database::

    high_typ_workload    clock 16.860 sequential 29.476 combinational 12.150 macro 0.126 leakage 0.059 total 58.612 mW
    high_slow_workload   clock 13.514 sequential 24.166 combinational 10.049 macro 0.120 leakage 0.076 total 47.849 mW
    low_typ_low          clock 8.340 sequential 14.181 combinational 5.836 macro 0.121 leakage 0.059 total 28.477 mW
    low_slow_low         clock 6.688 sequential 11.640 combinational 4.824 macro 0.113 leakage 0.076 total 23.265 mW
    high_typ_idle        clock 8.945 sequential 0.973 combinational 0.052 macro 0.001 leakage 0.059 total 9.972 mW
    high_slow_idle       clock 7.160 sequential 0.795 combinational 0.037 macro 0.008 leakage 0.073 total 7.999 mW
    low_typ_idle         clock 4.480 sequential 0.518 combinational 0.054 macro 0.001 leakage 0.059 total 5.053 mW
    low_slow_idle        clock 3.590 sequential 0.434 combinational 0.037 macro 0.008 leakage 0.073 total 4.068 mW
    low_typ_load         clock 7.619 sequential 11.756 combinational 4.792 macro 0.038 leakage 0.059 total 24.206 mW
    low_slow_load        clock 6.109 sequential 9.665 combinational 3.960 macro 0.041 leakage 0.075 total 19.775 mW

The same as on r23 to the last digit, with 1,031 hold delay cells.

``make spare-clock``::

    SPARE CLOCK high, nearest leaf of flops: 78 spare flops, leaf up to 596 um away, largest cost at a leaf 4 ps, insertion at most 2.635 ns, skew at most 0.504 ns
    SPARE CLOCK high, nearest leaf of gates: 78 spare flops, leaf up to 458 um away, largest cost at a leaf 2 ps, insertion at most 2.637 ns, skew at most 0.793 ns

The layout picture ``images/final.png`` is r24's, written by ``make
image`` with its 78 spare groups marked.

Release run
===========

``signoff run signoff/ifr_engine.toml --release`` on commit 16cbb28,
whose ``runs/signoff.csv`` is r24's record, with r24's build and the
project's folder so that the lock applies (22 min)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 107 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ifr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

``.ci/run`` on a clean clone of 20b97dd with an empty HOME ended with
"ci: 13 passed, 0 failed" in 17 min.

What was not done
=================

- The hold delay cells stay at 1,031 against release 1.0's 793, as on r23.
