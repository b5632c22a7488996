====================================
r03: placement at 16 contexts
====================================

The trial netlist's placement of record, on commit c62e178: synthesis with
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
     - -0.068
     - -0.306
     - +0.069
   * - low
     - +2.884
     - 0
     - +0.069
   * - shift
     - +2.884
     - 0
     - +0.069

Size and floorplan::

    34,499 cells (34,492 standard cells, 7 macros), 6,057 scan flops, 28 clock gates
    core 1905.12 x 1270.08 um, ratio 1.500
    utilization 51.89% at the floorplan, 56.23% after placement
    corridor 238 um between the halos of rows 1 and 2

The global-route estimate ended with no overflow::

    Metal2   169170    80225   47.42%   0 / 0 / 0
    Metal3   295326   156202   52.89%   0 / 0 / 0
    Metal4   419286    57191   13.64%   0 / 0 / 0
    Metal5   500527    96211   19.22%   0 / 0 / 0

The worst high-mode path is the configuration commit: the held write's
valid bit selects the table, the data passes the SEC-DED encoder and
reaches an R2P macro's data pins (``u_config.write_valid[2]_reg`` to
``u_lookup.u_r2p1.u_macro/A_DIN[63]``, 7.83 ns against 7.76). It is
within the 0.36 ns allowed before the clock tree, and the fix is to
register the encoded word one cycle before the macro, which the commit
can afford.

The placed picture is ``images/placed.png``. The floorplan check passed,
and its negative test failed as it should on a turned R2P macro. The early
sign-off on the placed database passed its constraint checks in every mode.

Not done in this run: scan stitching, clock tree, hold repair, routing.
