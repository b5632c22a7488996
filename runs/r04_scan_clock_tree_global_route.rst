=============================================
r04: scan chains, clock tree and global route
=============================================

The first run past placement, on the placed database of r03 (commit
c62e178), with ``make scan cts grt check-clock``. It stitches the chains,
builds the one clock tree, repairs setup and hold at the slow and fast
corners, and routes globally. Nothing is repaired after global routing yet.

Scan
====

6,057 scan flops on 16 chains of 378 or 379 flops, stitched in placement
order: the flops are split into a 4 by 4 grid of equal-count groups, and
each chain runs up the west half of its group and back down the east half
in bands two rows high, so both ends lie at the south edge. No flop of the
rate mux or of a reset synchronizer is on a chain. Eight chains cross from
the root into clock-gated branches of the same tree, so no lockup latch is
needed. The chain wiring totals about 170 mm, with a median link of 21 um
and the longest 1,638 um. Some links cross a macro row.

Clock tree
==========

The first tree had 3.116 ns of insertion delay. The builder had moved the
test mux to the middle of the die, so the rate mux's NAND drove the whole
way there, and it had buffered the ``pll_clk`` and ``pll_div2_clk`` nets to
the rate mux. The cells of ``u_clocking`` are now fixed in place during the
build, the builder's buffers on the two PLL nets are removed, and one
``sg13g2_buf_16`` beside the test mux drives the trunk. The SRAM clock pins
are taken off before the build and hung on the nearest register-tree leaf
with room under the fanout limit of 8.

``scripts/check_clock.tcl`` on ``cts.odb``, slow corner, placement
parasitics::

    high  insertion 2.113 to 2.538 ns  skew 0.425 ns  6,066 sinks, 7 of them SRAM clock pins
    low   insertion 2.122 to 2.547 ns  skew 0.425 ns

The 0.425 ns comes from the 28 clock gates, which the builder balances as
a tree of their own with six delay buffers. The eight flops of the rate mux
and its synchronizers are clocked straight from the PLL ports and are
counted outside the tree. The check's negative run, with six delay cells
in front of one R2P macro's clock pin, fails as it should::

    CLOCK MISS high: insertion delay 6.009 ns at u_lookup.u_r2p0.u_macro/A_CLK, limit 2.7

Repair after the tree took setup from -1.188 to -0.093 ns and hold, with a
0.04 ns margin, from -0.169 to +0.042 ns, for 1,578 cells and 44,703 um2
(3.3%) in all, of which about 1,364 are tree buffers.

Global route
============

No overflow on any layer (Metal2 49.9%, Metal3 55.4%, Metal4 15.8%,
Metal5 21.6%), with layer adjustments of 0.65, 0.5, 0.15 and 0.15.

.. list-table:: WNS / TNS (ns)
   :header-rows: 1

   * - mode, corner
     - setup after tree
     - hold after tree
     - setup after global route
     - hold after global route
   * - high slow
     - -0.056 / -0.097
     - +0.168
     - -1.962 / -90.060
     - -0.283 / -3.440
   * - high fast
     - +2.263
     - +0.035
     - +2.121
     - -0.331 / -11.938
   * - low slow
     - +2.879
     - +0.168
     - +2.881
     - -0.283 / -3.440
   * - low fast
     - +3.197
     - +0.035
     - +3.197
     - -0.331 / -11.938
   * - shift slow
     - +2.879
     - +0.168
     - +2.871
     - -0.283 / -3.440
   * - shift fast
     - +3.191
     - +0.035
     - +3.186
     - -0.331 / -11.943

The worst path at global route starts at an R2P decoder register in channel
A whose output net carries 0.341 pF with a 2.16 ns slew::

    u_lookup.g_r2p_decode[2].u_decode.code[37]_reg/Q (sg13g2_sdfrbp_1)  0.341 pF  2.155 ns slew  1.636 ns
    ...
    u_lookup.ec_read_data[49]_reg/D                                              11.088   data arrival time
                                                                                 -1.962   slack (VIOLATED)

The routes detour round the stacked macro rows, so nets that the placer
estimated as short are long. One clock leaf net spans both sides of a macro
(0.347 pF), and 83 slew violations remain at the slow corner, most on
``A_DIN`` nets shared by two stacked R2P macros. A trial repair at global
route outside the flow (no legalization, no incremental reroute) took setup
to +0.002 ns and hold to -0.013 ns with 80 buffers, which suggests the next
step: electrical and timing repair with global-route parasitics, then an
incremental global route, before detailed routing. The clock check must
then be repeated on the routed database, since one leaf buffer's delay at
global route is already 0.624 ns at the fast corner.

Not done: repair at global route, detailed routing, the scan shift
simulation, and the clock check on extracted parasitics.
