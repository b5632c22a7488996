====
Runs
====

Each row is one run of the flow on the full design, with the figures of
its last stage. The RTL was frozen at commit 9627f63, with a die of
1,924.32 by 1,285.20 um (2,473,136 um2) at 52% utilization, and r08 to
r10 run the closure change set of commit 9237142 on the same die, r12
to r16 the gated RTL of release 1.1 on it, and r22 to r24 the repaired RTL
of release 1.3. Slack is at the slow corner in the high mode unless the
record says otherwise. Cell area is of the standard cells, placed (r03,
r04) or synthesized (r01, r02). A record of each run that decided something is
beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - r01
     - (not committed)
     - synthesis
     -
     -
     -
     -
     -
     - 763,313
     - ``r01_first_synthesis.rst``
   * - r02
     - (not committed)
     - detailed placement
     - -0.397, then +0.014
     - -4.975, then 0
     - not repaired
     - 0 (estimate)
     -
     - 763,313
     - ``r02_first_placement.rst``
   * - r03
     - c62e178
     - detailed placement
     - +0.025
     - 0
     - +0.018
     - 0 (estimate)
     -
     - 796,546
     - ``r03_placement_16_contexts.rst``
   * - r04
     - c62e178 and the scripts of this run's commit
     - global route
     - -1.962 (-0.056 after the tree)
     - -90.060
     - -0.331 (fast)
     - 0
     -
     - 841,249
     - ``r04_scan_clock_tree_global_route.rst``
   * - r05
     - 9305e22
     - global route, repaired
     - -0.962 (first reported as -1.392 from a stale SPEF)
     - -6.111
     - +0.025 (fast)
     - 0
     -
     -
     - ``r05_repair_at_global_route.rst``
   * - r06
     - 9627f63 (RTL), 79d7688 (flow)
     - detailed route
     - +0.137 at global route, -1.068 extracted
     - 0, then -3.395
     - +0.015, then -0.014 (fast)
     - 0
     - 0
     - 844,440 (routed, 49,165 cells without fill)
     - ``r06_channel_branch_detailed_route.rst``
   * - r07
     - e088b23
     - ECO rounds, GDS, full sign-off
     - -0.316 (sign-off, maximum RC)
     - -1.46
     - met (sign-off, both corners)
     - 0
     - 0 (DRC and the router's check)
     - 844,747 (49,192 cells without fill)
     - ``r07_eco_and_first_signoff.rst``
   * - r08
     - 9237142 (RTL), d8b82ce (flow)
     - three ECO rounds; sign-off of slack, electrical and clocks
     - -0.236 (sign-off, maximum RC)
     - -0.585
     - +0.050 (sign-off, every mode and corner)
     - 0
     - 0 (the router's check; DRC not run)
     - 915,811 (51,285 cells without fill)
     - ``r08_closure_rtl_and_eco_flow.rst``
   * - r09
     - 96eed40, c9f2a7b (trials)
     - EC registers in channel A to global route; one ECO round with the
       slow-stage step on a copy of r08's ``eco2``
     - +0.093 (sign-off on the trial round)
     - 0
     - met (sign-off)
     - 5 gcells (EC registers in channel A, reverted)
     - 0 (the router's check)
     -
     - ``r09_ec_placement_and_slow_stages.rst``
   * - r10
     - 121d783
     - ``make signoff`` from a clean checkout: GDS, views, full sign-off,
       every own check (SIGNOFF PASS)
     - +0.112 (sign-off, maximum RC)
     - 0
     - +0.049 (sign-off, every mode and corner)
     - 0
     - 0 (DRC, the kit's main rules)
     - 918,099
     - ``r10_release_signoff.rst``
   * - r11
     - 50f148b
     - r10's database rebuilt by ``make eco``; sign-off's power check in
       HIGH and LOW, typical and slow, workload, 2GFC rate and idle
     - +0.035 (the last ECO round's own reading, as in r10)
     - 0
     - +0.032 (the last ECO round's own reading)
     - 0
     -
     - 918,099
     - ``r11_power_of_release_1_0.rst``
   * - r12
     - f6f6e20 (RTL), ca4f6b0 (flow)
     - gated RTL to the first ECO round; sign-off's power check on it
     - +0.061 (the round's own reading), -1.803 extracted before it
     - 0
     - +0.030 (the round's own reading)
     - 0
     - 0 (the router's check)
     -
     - ``r12_clock_gating_first_build.rst``
   * - r13
     - 2cf788a
     - r12 with the test enable tree; the first ECO round stopped in its
       incremental global route (GRT-0232)
     - +0.059 (the round's own reading), -1.530 extracted before it
     - 0
     - +0.030 (the round's own reading)
     - 0 at global route; the round's own route stopped
     - 0 (the router's check, before the round)
     -
     - ``r13_test_enable_tree.rst``
   * - r14
     - 093aed1
     - ``make signoff`` from a clean clone; SIGNOFF FAIL on the typical
       corner's clock slew (5 pins), own clock check 16 ps over in LOW
     - +0.244 (sign-off)
     - 0
     - +0.027 (sign-off, fast)
     - 0
     - 0 (sign-off DRC)
     - 953,821
     - ``r14_first_release_run.rst``
   * - r15
     - 4800b71
     - ``make signoff`` stopped in the first ECO round; own clock check
       on the routed database 2.709 ns (HIGH), 2.724 ns (LOW)
     - +0.018 (the first round's own reading), -1.399 extracted before it
     - 0
     - +0.033 (the round's own reading)
     - 0
     - 0 (the router's check)
     -
     - ``r15_clock_fixes_routed.rst``
   * - r16
     - 26940c7
     - release 1.1: ``make signoff`` from a clean clone, SIGNOFF PASS and
       24 own checks; ``make power``
     - +0.170 (sign-off, every mode and corner)
     - 0
     - +0.044 (sign-off, every mode and corner)
     - 0
     - 0 (DRC, the kit's main rules)
     - 956,084
     - ``r16_release_1_1_signoff.rst``

   * - r17
     - b14fbc3 to 813b9e5
     - first build of release 1.2; full sign-off run without record passed
       all but the record; spare check 160.1 um, view check 58 ps off
     - +0.185 (sign-off)
     - 0
     - +0.032 (sign-off)
     - 0
     - 0 (DRC, the kit's main rules)
     - 922,830
     - ``r17_spares_decap_first_build.rst``
   * - r18
     - c59e54e, then 1452df5 from the ECO rounds on
     - ``make signoff`` from a clean clone: SIGNOFF PASS; netlist rate
       switch and four-state checks stop on spare cell SDF
     - +0.209 (sign-off, every mode and corner)
     - 0
     - +0.032 (sign-off, every mode and corner)
     - 0
     - 0 (DRC, the kit's main rules)
     - 924,038
     - ``r18_release_1_2_build.rst``
   * - r19
     - 58cb890, copier of b79612c
     - trial build to detailed routing; netlist rate switch and four-state
       runs with the new simulation copy pass on its routed database
     - (not judged)
     -
     -
     - 0
     - 0 (detailed router)
     -
     - ``r19_netsim_copy_trial.rst``
   * - r20
     - 186f4c4
     - ``make signoff`` from a clean checkout: SIGNOFF PASS and all 29 own checks with
       their negative runs; release 1.2
     - +0.209 (sign-off, every mode and corner)
     - 0
     - +0.032 (sign-off, every mode and corner)
     - 0
     - 0 (DRC, the kit's main rules)
     - 924,038
     - ``r20_release_1_2_signoff.rst``
   * - r22
     - 54abb19
     - ``make signoff`` from a clean checkout of the repaired RTL: all 29 own
       checks pass, sign-off fails on one antenna fault
     - +0.216 (sign-off, every mode and corner)
     - 0
     - +0.039 (sign-off, every mode and corner)
     - 0
     - 0 (DRC, the kit's main rules)
     - 932,480
     - ``r22_release_1_3_signoff.rst``
   * - r23
     - bf1c1ab (r22's clone moved)
     - the antenna stage and ``make signoff`` again: SIGNOFF PASS and all 29 own checks with their negative runs
     - +0.220 (sign-off, every mode and corner)
     - 0
     - +0.039 (sign-off, every mode and corner)
     - 0
     - 0 (DRC, the kit's main rules)
     - 932,578
     - ``r22_release_1_3_signoff.rst``
   * - r24
     - ae796e5
     - ``make signoff`` from a clean checkout: SIGNOFF PASS and all 29 own
       checks with their negative runs, the same final DEF as r23; release 1.3
     - +0.220 (sign-off, every mode and corner)
     - 0
     - +0.039 (sign-off, every mode and corner)
     - 0
     - 0 (DRC, the kit's main rules)
     - 932,578
     - ``r24_release_1_3_clean_signoff.rst``

The pictures in ``images/`` are written by ``flow/lib/image.tcl``
(``make place`` for ``placed.png``, ``make image`` for ``final.png``).
