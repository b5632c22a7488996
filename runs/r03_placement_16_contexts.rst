====================================
r03: placement at 16 contexts
====================================

The trial netlist's placement of record, on commit c62e178 (the RTL is the
same through d0a2ce1): synthesis with
``VF_CONTEXTS`` at 16, the outline sized from it at 52% and 1.5:1, the
planned macro rows, pins and grid, global and detailed placement, and
timing in all three modes at the slow corner with ideal clocks. Made by
``make place`` in about eight minutes.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - high
     - +0.025
     - 0
     - +0.018
   * - low
     - +2.876
     - 0
     - +0.018
   * - shift
     - +2.876
     - 0
     - +0.018

Size and floorplan::

    34,382 cells (34,375 standard cells, 7 macros), 6,057 scan flops, 28 clock gates
    691,506 um2 of standard cells
    core 1905.12 x 1270.08 um, ratio 1.500
    utilization 51.89% at the floorplan, 56.23% after placement
    corridor 238 um between the halos of rows 1 and 2

The global-route estimate ended with no overflow::

    Metal2   169170    81185   47.99%   0 / 0 / 0
    Metal3   295326   157067   53.18%   0 / 0 / 0
    Metal4   419286    58736   14.01%   0 / 0 / 0
    Metal5   500527    96437   19.27%   0 / 0 / 0

The worst high-mode path is the configuration commit: the held write's
valid bit selects the table, the data passes the SEC-DED encoder and
reaches an R2P macro's data pins (``u_config.write_valid[2]_reg`` to
``u_lookup.u_r2p1.u_macro/A_DIN[63]``, 7.79 ns against 7.82 with the
macro's negative data setup). It meets with 25 ps to spare, which the
clock tree and extraction will likely take. Registering the encoded word one
cycle before the macro, which the commit can afford, would remove it.

A placement of the same netlist less the last change of the frame
decision (made while this run's commit was being prepared) missed by
0.068 ns (TNS -0.306 ns) on the same path, with hold at +0.069 ns. Those
figures are not from a committed RTL and are given only as a measure of
how the run varies.

The placed picture is ``images/placed.png``. The floorplan check passed,
and its negative test failed as it should on a turned R2P macro. The early
sign-off on the placed database passed its constraint checks in every mode.

Not done in this run: scan stitching, clock tree, hold repair, routing.
