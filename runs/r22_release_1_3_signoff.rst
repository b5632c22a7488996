=====================================
r22 and r23: release 1.3 sign-off run
=====================================

Two legal link-service requests stopped the engine until reset, both in
the walk of ``ifr_rewrite``. A request with two extended headers has no
slot behind its end beat. When its template listed a word in the end beat
and the next word one or two beats past it, the walk issued the first
word, PA let the end beat go, and the next frame's first beat reloaded
``pa_index`` and ``end_taken``. The term that cuts a list past the end beat
compares the list's next beat with the end beat's index, so it never fired,
and the next frame's accept left the walk without an outcome. In the other
case the sum ``first_word + span`` was seven bits wide and wrapped for a last
word at frame word 128 (byte 512) or later, so such a template passed the
byte-95 test, started a walk at a beat that had already left PA and never
resolved.

Commit 9b0309b keeps the end beat at PA while the walk is in WALK and not
yet done, and widens the sum to eight bits. The extra bench
``rewrite_walk_tb`` (commit 37ccb79) sends both cases, with 0 to 6 idle
cycles before the frame behind and with 0, 8 and 16 header bytes, and
compares every frame and the counters with the reference model. On the
RTL before the repair it fails as the fault predicts::

    BENCH FAIL no egress beat for 400 cycles with 2 frames outstanding, the oldest 48-byte request, template 0x80220000, 0 idle cycles before the next frame (seed 1, cycle 1062)
    BENCH FAIL no egress beat for 400 cycles with 1 frames outstanding, the oldest 600-byte request with 16 header bytes, template 0x91f80000 (seed 1, cycle 1058)

.. list-table:: Extra bench on the RTL before and after the repair (seed 1, one case a run)
   :header-rows: 1

   * - case
     - before 9b0309b
     - 9b0309b
   * - past the end beat, 0 to 3 idle cycles behind
     - hang
     - pass
   * - past the end beat, 4 to 6 idle cycles behind
     - pass
     - pass
   * - last word at or past byte 512, 0, 8 and 16 header bytes
     - hang
     - pass

The 60- and 64-byte requests of the 3- to 5-word templates hang in the same
way on the old RTL when the 48-byte case is left out.

The repair was also read against the specification by working the holds
of the rewrite unit and the pipeline through every state. A stress bench
built from the extra bench (not kept in the repository) ran 7,000 seeds,
about 13.8 million frames, with every header arrangement, link-service and
name-server requests, 0 to 6 idle cycles before frames of four kinds,
egress stalls, gaps in ``in_valid`` and ECC errors. It compared every frame
and counter read with the model and held the rewrite unit to its order of
outcomes. All passed, and it failed on the RTL before the repair. It did not
cover LOW, test mode, netlists or resets in mid-traffic.

Layout and the antenna fault
============================

r22 is ``make signoff`` from a clean checkout of commit 54abb19, which
holds the repair, the extra bench and the document changes. The flow
stages ran as for release 1.2. The ECO rounds started from much the same
state as r16's::

    ECO eco1 extracted: setup -1.045 ns, TNS -32.877 ns, 137 endpoints; hold 0.015 ns; 19 slew and 5 capacitance pins over
    ECO eco1 repaired: setup 0.071 ns, TNS 0.000 ns, 0 endpoints; hold 0.031 ns; 0 slew and 0 capacitance pins over
    ECO eco2 extracted: setup 0.047 ns, TNS 0.000 ns, 0 endpoints; hold 0.029 ns; 0 slew and 0 capacitance pins over
    ECO: eco1 meets every target, written on as eco2

All 29 own checks and their negative runs passed, but sign-off failed on
one antenna fault::

    FAIL  antenna      0 of 1 items passed, 194 s
            fail nets: 1 nets break an antenna rule: net23392 on Metal3 at u_lookup.u_r2p2.u_write_gate.u_cell/GATE (ratio 202.96, at most 200.00)
    SIGNOFF FAIL ifr_engine (not signed off): 27 passed; failed: antenna; not applicable: lock, frozen, rebuilt, levels, faults, record

The first ECO round's own antenna reports show the cause. Its first
antenna round found 21 faulty nets and its second 3, and each round takes
all fill out and routes the whole block again. After the second round the
final check listed one net that neither round had seen, net23392, and the
loop ends after two rounds. eco2 and final judge timing, slew and load
alone, so they wrote eco1 on.

Commit bf1c1ab adds an antenna stage after the ECO rounds. It takes out
only the fill within 10 um of each faulty pin's cell, adds diodes with
``repair_antennas``, fills and routes again, and fails if a fault is left
after three rounds. The last round's database is kept as
``final_rounds.odb``, so none of the rounds is redone. On r22's database::

    ANTENNA round 1: 3 faulty pins, 59 fill cells taken out round them
    [INFO GRT-0015] Inserted 18 diodes.
    [INFO ANT-0002] Found 0 net violations.
    FLOW TIME antenna round 1            1055 s

r23 is r22's clone moved to bf1c1ab with ``make signoff`` run again. By
the content of their inputs it redid only the final ECO round (which wrote
eco2 on again), the antenna stage, the GDS, the views and every check.

Sign-off and own checks
=======================

The last lines of r23::

    PASS  antenna      1 of 1 items passed, 132 s
    SIGNOFF PASS ifr_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff: sign-off run and 29 own checks passed

The lock was not applicable in the clone, which has no locked files beside
it. The log holds 27 ``CHECK PASS`` lines and no ``CHECK FAIL`` line, as
r22's did. Its ``--record`` wrote ``runs/signoff.csv``. The views, and so
the hand-off SDC, changed by a few picoseconds with the antenna stage's
routing, and the reference register of the port budgets moved from
``u_ingress.skid_head[110]_reg`` (r22) to
``u_lookup.u_context.contexts[80]_reg``. The integration notes give r23's
figures.

.. list-table::
   :header-rows: 1

   * - figure
     - r23 (release 1.3)
     - r22, before the antenna stage
     - r20 (release 1.2)
   * - setup (HIGH slow), hold (fast)
     - +0.220, +0.039 ns
     - +0.216, +0.039 ns
     - +0.209, +0.032 ns
   * - cells (sign-off's count), cell area, wire length
     - 31,415, 932,578 um2, 3.22 m
     - 31,415, 932,480 um2, 3.22 m
     - 31,507, 924,038 um2, 3.13 m
   * - clock, own check (HIGH, LOW), skew
     - 2.131 to 2.635 ns, 2.135 to 2.638 ns, 0.504 ns
     - 2.131 to 2.635 ns, 2.135 to 2.639 ns, 0.504 ns
     - 2.217 to 2.627 ns, 2.220 to 2.630 ns, 0.410 ns
   * - power, HIGH workload, typical
     - 58.612 mW
     - 58.613 mW
     - 57.378 mW
   * - antenna faults at sign-off
     - 0
     - 1
     - 0

Fill and utilization, from the antenna stage's report::

    sg13g2_fill_1      10866      19715 um2
    sg13g2_fill_2      10025      36379 um2
    sg13g2_decap_4      6778      49192 um2
    sg13g2_decap_8     53851     683951 um2
    cells 932578 um2, macros 563910 um2, core 2419655 um2
    utilization 61.85%, 92.15% with the decap cells

Power, spare clock and hold cells
=================================

``make power`` on r23's database::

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

The HIGH workload at the typical corner, by class::

    registers behind a clock gate                      6657    25.872     2.651     0.005    28.528  48.7%
    clock buffers                                      2952     8.510     6.449     0.001    14.960  25.5%
    combinational logic                               31299     3.908     7.945     0.005    11.859  20.2%
    hold delay cells                                   1031     0.195     0.048     0.000     0.244   0.4%
    tie, antenna and fill cells                       88008    -0.000     0.000     0.046     0.046   0.1%
    spare cells, inputs tied                            936     0.000     0.000     0.000     0.000   0.0%

The decap cells' leakage is 53,851 x 791.2 pW + 6,778 x 395.6 pW =
0.045 mW in the kit's typical Liberty. The hold delay cells rose from 926
to 1,031 with the new layout, on the same clock tree settings. The power
figures are about 2% above r20's, with 140 more clock buffers (2,952
against 2,812).

``make spare-clock``::

    SPARE CLOCK high, nearest leaf of flops: 78 spare flops, leaf up to 596 um away, largest cost at a leaf 4 ps, insertion at most 2.635 ns, skew at most 0.504 ns
    SPARE CLOCK high, nearest leaf of gates: 78 spare flops, leaf up to 458 um away, largest cost at a leaf 2 ps, insertion at most 2.637 ns, skew at most 0.793 ns

``make power`` and ``make spare-clock`` first ran on r22's database, and
gave the same figures within 0.002 mW and 1 ps. The layout picture
``images/final.png`` is r23's, written by ``make image`` with its 78 spare
groups marked.

Release run
===========

``signoff run signoff/ifr_engine.toml --release`` on commit a76bc79,
whose ``runs/signoff.csv`` is r23's record, with r23's build and the
project's folder so that the lock applies (24 min)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 88 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ifr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

``.ci/run`` on a clean clone of a76bc79 with an empty HOME ended with
"ci: 13 passed, 0 failed".

What was not done
=================

- No clean ``make signoff`` ran at bf1c1ab. r23 redid the stages whose
  input content differs between 54abb19 and bf1c1ab. The stages before
  them have the same inputs at both commits.
- The stress bench of the review is not in the repository, and its seeds
  ran on the RTL alone.
