=====================================
r18: release 1.2 build from a clone
=====================================

r18 was ``make signoff`` from a clean clone of commit c59e54e, with the
spare grid points moved off the macros. The clone was moved to commit
1452df5 before the ECO rounds. The commits between change the ECO rounds
(a buf_16 for the gates' test enable tree at the ``scan_en`` pin), the view
check, the spare-clock script and the spare check's negative run, so every
stage up to detailed routing was built from unchanged inputs. No single
commit rebuilds r18's database, so it is a build run and not the release
(design review row V3). Its logs and database are not kept.

Results
=======

Sign-off gave SIGNOFF PASS with 28 checks passed, and its ``--record``
wrote ``runs/signoff.csv`` until the release run replaced it.

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r16 (release 1.1)
   * - setup, hold (sign-off, every mode and corner)
     - +0.209, +0.032 ns
     - +0.170, +0.044 ns
   * - power, HIGH workload, typical
     - 57.378 mW
     - 57.44 mW
   * - cells (sign-off's count), cell area
     - 31,507, 924,038 um2
     - 37,014, 956,084 um2
   * - clock, own check (HIGH, LOW), skew
     - 2.217 to 2.627 ns, 2.220 to 2.630 ns, 0.410 ns
     - 2.053 to 2.613 ns, 2.074 to 2.634 ns, 0.560 ns
   * - spares, farthest logic cell from a spare inverter
     - 78 groups, 1,326 cells; 135.9 um
     -
   * - decap
     - 61,406 cells, 742,750 um2, 93.0% of the fill
     -
   * - utilization, with decap
     - 61.48%, 92.17%
     -

``make check-views`` passed, with ``scan_en`` at the gates at +0.453 ns of
setup (HIGH, slow) and +1.003 ns of hold (HIGH, fast) at worst. The scan
capture check saw 74 of the 88 gates of the RTL with their enable low and
36 high, with 7,325 flops held and 4,045 loaded.

Netlist simulations
===================

The rate switch and four-state checks on the netlist, with the slow and
with the fast SDF, and their four negative runs, all stopped in the
annotation::

    SDF ERROR: ...: Unable to match ModPath B -> Y in ...spare_...nand2_...
    CHECK FAIL rate_switch: SDF annotation incomplete, see build/checks/netlist/rate_switch/run.log

Icarus names each path of a cell after the net on its input pin. A spare
NAND2 or XOR2 has both inputs on one tie net, so both its paths carry the
name of that net and the SDF's IOPATH from B matches neither. A two-cell
netlist showed the same with an ordinary net on both inputs, and no error
with the inputs apart. The fix, tried in run r19, leaves out of the simulation
copy every cell whose inputs are all tied and whose outputs have no load
(design review row V1).

The fail lines of the scan checks
=================================

The log showed a ``CHECK FAIL`` line for the scan shift check and one for
the scan capture check, beside their passes. Both came from the negative
targets ``check-scan-negative`` and ``check-scan-capture-negative``. At
commit 1452df5 a negative target printed every CHECK line of the damaged
run, the bench's own fail line among them, before its own
``CHECK PASS ..._negative``. The positive targets each printed one pass
line. The make rules now quote the damaged run's fail line without its
CHECK prefix (design review row V2).

Not run on r18
==============

``signoff run --release``, ``make power`` beyond the HIGH workload at the
typical corner (which sign-off measures), ``make spare-clock`` and a count
of the hold delay cells were not run on r18.
