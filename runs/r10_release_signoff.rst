=====================================================
r10: release run, ``make signoff`` from a clean checkout
=====================================================

r10 is the one ``make signoff`` of release 1.0. It ran on commit 121d783
from a fresh clone with no build folder, and rebuilt synthesis, the
floorplan, placement, scan, the clock tree, global and detailed routing,
the ECO rounds, GDS and the hand-off views, then ran ``signoff run
signoff/ifr_engine.toml --record`` beside the 16 own checks. Against r08 it
adds the slow-stage step of the ECO rounds (run r09, commit c9f2a7b), the
input timing of the Liberty models (commit 7617ea4) and sign-off DRC with
the kit's main rules only (commit 93b78df). Everything ahead of the ECO
rounds is r08's: synthesis gave the same netlist byte for byte, and the
global route the same wire length.

Verdict::

    SIGNOFF PASS ifr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: sign-off run and 16 own checks passed

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - finished
   * - synthesis, floorplan, placement, scan, clock tree
     - 35,515 cells, 16 chains of 425 or 426 flops
     - 09:55
   * - global route with repair
     - no overflow, 4,148,510 um
     - 10:02
   * - detailed route
     - 0 violations, no antenna left
     - 10:39
   * - ECO round eco1
     - 121 slow stages buffered, 1,714 nets routed again
     - 11:22
   * - ECO round eco2
     - 17 slow stages buffered, 213 nets routed again
     - 11:50
   * - ECO round final
     - input meets every target, written on unchanged
     - 11:51
   * - GDS and views
     -
     - 12:01
   * - sign-off run and own checks
     - pass
     - 12:26

Each round's own reading, kit library, high mode (setup and electrical at
the slow corner, hold at the fast one)::

    ECO eco1 extracted: setup -1.088 ns, TNS -62.781 ns, 180 endpoints; hold 0.036 ns; 4 slew and 3 capacitance pins over
    ECO eco1 repaired: setup 0.052 ns, TNS 0.000 ns, 0 endpoints; hold 0.036 ns; 0 slew and 0 capacitance pins over
    ECO eco2 extracted: setup -0.308 ns, TNS -2.479 ns, 28 endpoints; hold 0.032 ns; 1 slew and 2 capacitance pins over
    ECO eco2 repaired: setup 0.059 ns, TNS 0.000 ns, 0 endpoints; hold 0.032 ns; 0 slew and 0 capacitance pins over
    ECO final extracted: setup 0.035 ns, TNS 0.000 ns, 0 endpoints; hold 0.032 ns; 0 slew and 0 capacitance pins over
    ECO: eco2 meets every target, written on as final

Sign-off figures
================

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (``--only``)
     - r10
   * - setup, high, slow
     - -0.236 ns, 5 endpoints
     - +0.112 ns, ``scan_en`` to a capture flop's ``SCE``
   * - setup, low and shift, slow
     - met
     - +2.836 ns
   * - hold, fast, every mode
     - +0.050 ns
     - +0.049 ns, a template write register to ``A_DIN[18]``
   * - slew and capacitance, slow
     - none over
     - none over; worst 0.545 ns of 0.595 (``A_ADDR[3]``), 294 fF of 300
   * - port skew at the registers, high, slow
     - pass
     - 0.158 ns of 0.5, mean arrival 2.255 ns
   * - static IR drop
     - not run (r07: 0.11% and 0.13%)
     - 0.114% on VDD, 0.116% on VSS
   * - power, workload, typical corner
     - not run (r07: 74.0 mW)
     - 82.8 mW
   * - DRC, LVS
     - not run
     - pass, 590 rules of the kit's main deck; 0 opens, 0 shorts
   * - cells (sign-off's count), cell area
     - 35,515
     - 35,515 synthesized, 918,099 um2 placed

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-clock``
     - pass: 1.999 to 2.521 ns (high), 1.995 to 2.517 ns (low), skew
       0.522 ns, on the slow SPEF with 12% more capacitance; the negative
       run fails
   * - ``make check-scan``
     - pass: 16 chains, 6,802 flops, ``in_ready`` 261 cycles after leaving
       SHIFT; the negative run fails (6,801 flops on the chains)
   * - ``make check-floorplan``
     - pass, and its three negative runs fail
   * - ``make check-rate-switch``, ``-netlist``
     - pass: RTL 2.46 and 2.38 slow cycles, 3.636 ns; final netlist with
       slow-corner SDF 2.48 and 2.40 slow cycles, shortest phase 3.617 ns,
       33 frames match the model; both negative runs fail
   * - ``make check-four-state``, ``-netlist``
     - pass: no control output unknown after reset, ``in_ready`` after 260
       cycles; both negative runs fail
   * - ``make check-views``
     - pass; both negative runs fail

Notes
=====

The worst setup path at sign-off is now ``scan_en``, the input that reaches
all 6,802 scan flops through a buffer tree: +0.112 ns against the
stream budget. With the hand-off SDC and the views' SPEF, OpenSTA gives it
-0.012 ns without the rate mux credit and the HIGH slow model -0.046 ns
(``make check-views``, which compares the two and passes). In HIGH and LOW
``scan_en`` is held low, and the integration notes say how the top can time
it.

DRC ran the kit's main rules. The extra rules were left out, as sign-off
does at a release of more than 10,000 cells (they ran with no marker on
r07). The SRAMs are black boxes in DRC and LVS, and density was not
checked. ``signoff run --release`` was run after this record was committed
(see the README).
