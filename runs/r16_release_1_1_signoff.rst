=================================================
r16: release run of release 1.1, ``make signoff``
=================================================

r16 is the one ``make signoff`` of release 1.1. It ran on commit 26940c7
from a fresh clone with no build folder, and rebuilt synthesis, the
floorplan, placement, scan, the clock tree, global and detailed routing,
the ECO rounds, GDS and the hand-off views, then ran ``signoff run
signoff/ifr_engine.toml --record`` beside the 24 own checks. Against r15
it adds channel A's clock branch balanced 0.1 ns ahead of the rest of the
tree (commit 26940c7).

Verdict::

    SIGNOFF PASS ifr_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff: sign-off run and 24 own checks passed

The clone lies outside the project's folder, where sign-off finds no
locked files, so its lock check was not applicable there. ``signoff lock``
passes on the commit that records this run, and the release run below
checks the lock too.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - finished
   * - synthesis, floorplan, placement, scan, clock tree
     - 37,014 cells, 16 chains of 425 or 426 flops; channel A's delay chain
       one buf_8 shorter than r15's (mean 2.435 against a goal of 2.468 ns)
     - 01:11
   * - global route with repair
     - no overflow
     - 01:17
   * - detailed route
     - 0 violations, no antenna left
     - 01:40
   * - ECO round eco1
     - 117 slow stages buffered, 380 nets routed again, no routing violation
     - 02:00
   * - ECO rounds eco2 and final
     - input meets every target, written on unchanged
     - 02:02
   * - GDS and views
     -
     - 02:09
   * - sign-off run and own checks
     - pass
     - 02:34

The tree on the routed database, before the ECO rounds, already read
2.070 to 2.627 ns in HIGH and 2.085 to 2.641 ns in LOW (r15: 2.709 and
2.724 ns at the latest). Each ECO round's own reading, kit library, high
mode::

    ECO eco1 extracted: setup -1.068 ns, TNS -26.058 ns, 128 endpoints; hold -0.019 ns; 7 slew and 5 capacitance pins over
    ECO eco1 repaired: setup 0.014 ns, TNS 0.000 ns, 0 endpoints; hold 0.031 ns; 0 slew and 0 capacitance pins over
    ECO: 54331 unchanged cells locked for legalization
    ECO: 380 nets routed again
    ECO eco2 extracted: setup 0.006 ns, TNS 0.000 ns, 0 endpoints; hold 0.035 ns; 0 slew and 0 capacitance pins over
    ECO: eco1 meets every target, written on as eco2
    ECO: eco2 meets every target, written on as final

Sign-off figures
================

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (release 1.0)
     - r16 (release 1.1)
   * - setup, high, slow
     - +0.112 ns, ``scan_en``
     - +0.170 ns, ``u_lookup.rd_vf[4]_reg`` to ``cp_proxy_reg``
   * - setup, low and shift, slow
     - +2.836 ns
     - +2.743 ns
   * - hold, fast, every mode
     - +0.049 ns
     - +0.044 ns, R2P bank 0's write register to ``A_DIN[30]``
   * - slew, capacitance and fanout, slow
     - none over; 0.545 ns of 0.595, 294 fF of 300
     - none over; 0.566 ns of 0.595 (``A_MEN`` of the template SRAM),
       282 fF of 300
   * - clock slew, typical; port skew, high slow
     - pass; 0.158 ns of 0.5
     - 61.9 ps of 150; 0.186 ns of 0.5, mean arrival 2.331 ns
   * - static IR drop
     - 0.114% and 0.116%, fed over every TopMetal1 pin
     - 0.215% (VDD, 2.58 mV) and 0.139% (VSS), fed at the 154 and 156
       points of the assumed TopMetal2 grid
   * - power, workload, typical corner
     - 82.8 mW
     - 57.4 mW (clock 16.7, sequential 28.0, combinational 12.6, SRAMs
       0.13)
   * - DRC, LVS
     - pass
     - pass, the kit's main deck; 0 opens, 0 shorts
   * - coverage, mutants
     - 100%; 29 of 30 and 20 of 20
     - 100% of 986 lines and 466 branches; 29 of 30 and 20 of 20 (28 of
       30 and 19 of 20 by the locked bench alone)
   * - cells (sign-off's count), cell area
     - 35,515, 918,099 um2
     - 37,014 synthesized, 956,084 um2 placed

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-clock``
     - pass: 2.053 to 2.613 ns (high), 2.074 to 2.634 ns (low), skew
       0.560 ns, on the slow SPEF with 12% more capacitance; the negative
       run fails
   * - ``make check-scan``
     - pass: 16 chains of 425 or 426 flops, 6,809 flops, ``in_ready`` 261
       cycles after leaving SHIFT; the negative run fails (6,808 flops on
       the chains)
   * - ``make check-floorplan``
     - pass: 54.73% at the floorplan and 58.85% placed; its three negative
       runs fail
   * - ``make check-rate-switch``, ``-netlist``, ``-netlist-fast``
     - pass: RTL 2.46 and 2.38 slow cycles, 3.636 ns; final netlist with
       slow-corner SDF 2.48 and 2.39 cycles, shortest phase 3.619 ns; with
       fast-corner SDF 2.46 and 2.38 cycles, 3.629 ns; 33 frames match the
       model in each; the three negative runs fail
   * - ``make check-four-state``, ``-netlist``, ``-netlist-fast``
     - pass: no control output unknown after reset, ``in_ready`` after 260
       cycles in each; the three negative runs fail
   * - ``make check-decide-assertion``
     - pass: the assertion holds in the twelve bench runs; in the negative
       run all twelve stop on it
   * - ``make check-read-zero``
     - pass: every table reads zero above its field; the negative run fails
       on R2P and P2R plain reads
   * - ``make check-views``
     - pass; ``scan_en`` reads +1.689 ns of setup on the netlist with the
       hand-off SDC and +1.690 ns on the HIGH slow model (r10: -0.012 and
       -0.046 ns); the three negative runs fail

Power
=====

``make power`` on this database, sign-off's power check for each mode,
corner and load (10 runs of about 2.5 to 3.5 minutes each, three at a
time)::

    high_typ_workload    clock 16.710 sequential 27.976 combinational 12.630 macro 0.126 leakage 0.014 total 57.442 mW
    high_slow_workload   clock 13.408 sequential 22.754 combinational 10.490 macro 0.120 leakage 0.065 total 46.771 mW
    low_typ_low          clock 8.265 sequential 13.464 combinational 6.041 macro 0.121 leakage 0.014 total 27.891 mW
    low_slow_low         clock 6.635 sequential 10.965 combinational 5.028 macro 0.113 leakage 0.065 total 22.741 mW
    high_typ_idle        clock 8.746 sequential 0.973 combinational 0.008 macro 0.001 leakage 0.014 total 9.728 mW
    high_slow_idle       clock 7.006 sequential 0.794 combinational 0.027 macro 0.008 leakage 0.063 total 7.835 mW
    low_typ_idle         clock 4.381 sequential 0.517 combinational 0.009 macro 0.001 leakage 0.014 total 4.908 mW
    low_slow_idle        clock 3.513 sequential 0.433 combinational 0.027 macro 0.008 leakage 0.063 total 3.981 mW
    low_typ_load         clock 7.538 sequential 11.167 combinational 4.988 macro 0.038 leakage 0.014 total 23.731 mW
    low_slow_load        clock 6.050 sequential 9.110 combinational 4.156 macro 0.041 leakage 0.065 total 19.357 mW

The HIGH workload at the typical corner, by class
(``scripts/power_breakdown.py``)::

    class                                             cells  internal switching   leakage  total mW  share
    registers behind a clock gate                      6657    24.633     2.381     0.005    27.019  47.0%
    clock buffers                                      2795     8.448     6.433     0.001    14.882  25.9%
    combinational logic                               37265     3.858     8.514     0.005    12.377  21.5%
    clock gates                                         542     1.497     0.322     0.000     1.820   3.2%
    registers on the free tree                          162     0.944     0.013     0.000     0.957   1.7%
    hold delay cells                                   1055     0.207     0.043     0.000     0.251   0.4%

Under the saturated workload the pipeline stages load on every beat, and
14 of them, about 140 flops each (ingress, skid buffers, PA to OUT, CRC),
take 1.5 to 1.9 mW apiece, 24 mW in all. Their gates are open whenever a
beat is valid, so gating saves nothing there. The four skid buffers of the
two stream ports take 6.4 mW of it. That is where a next power step would
look. Idle, 89% of the 9.7 mW is the clock tree above the gates and the
gates themselves.

The tree has 2,790 clock buffers: 597 are always clocked (264 buf_8, 331
buf_4 and 2 buf_16), against 1,540 in release 1.0, and 2,193 lie behind
the 540 gate copies. The delay cells number 1,055 (r10: 793): 803 at the
SRAM data pins (R2P 575, P2R 196, template 32), 160 ahead of output ports
and 92 ahead of flops and gates.

Release run
===========

``signoff run signoff/ifr_engine.toml --release`` on commit 87804a7, which
holds this run's ``runs/signoff.csv``, with r16's build and the project's
folder, so that the lock applies::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ifr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC left the kit's extra rules out, as at every release of over 10,000
cells, and did not check density. The SRAMs are black boxes in DRC and
LVS.
