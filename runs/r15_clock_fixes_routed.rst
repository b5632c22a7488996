==============================================
r15: r14's clock fixes, read on the routed database
==============================================

r15 is ``make signoff`` on commit 4800b71 from a fresh clone, which adds
r14's two clock fixes: a buf_8 of its own for an SRAM more than 200 um
from its clock net (commit 93d49e8), and the free flops balanced in groups
within 100 um, with the SRAM lead buffers beside the SRAM's pin (commit
4800b71). The run was stopped in its first ECO round, once the routed
database had been read, because the own clock check failed there already
and the ECO rounds do not touch the tree.

On the routed database, with the slow SPEF of its extraction::

    CLOCK high: 6818 sinks (7 SRAM) from pll_clk, insertion 2.144 to 2.709 ns, skew 0.565 ns
    CLOCK low: 6818 sinks (7 SRAM) from pll_div2_clk, insertion 2.159 to 2.724 ns, skew 0.565 ns

P2R bank 1's write registers, the latest sinks of r14 at 2.716 ns in LOW,
came down below 2.64 ns, and the latest sinks are now R2P bank 2's decode
registers in channel A. By group, in HIGH:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - mean (ns)
     - latest (ns)
   * - every register and SRAM
     - 6,818
     - 2.507
     - 2.709
   * - R2P decode, bank 0 to bank 3
     - 121 each
     - 2.539, 2.557, 2.625, 2.586
     - 2.566, 2.586, 2.709, 2.652
   * - ``ec_r2p``
     - 184
     - 2.508
     - 2.668

The clock stage balances channel A's branch to the mean of the rest on
estimated wires, 2.536 against 2.568 ns here, yet once routed its decode
registers are 30 to 120 ps later than the mean. Commit 26940c7 balances the
branch 0.1 ns ahead instead (``cts_channel_lead``), which in this run
stops the corridor's delay chain one buf_8 shorter.

Sign-off's clock check, run alone on this routed database (``signoff run
--only clocks`` with a copy of the configuration that names
``routed.odb``), shows the free-flop fix working::

    pass slew/high/typ_1p20V_25C 62.786 ps (at most 150), u_lookup.u_actions.actions[253]_reg/CLK; 0 of 6819 pins over
    pass port_skew/high/slow_1p08V_125C/eng_clk 0.20411 ns (at most 0.5)

Its tree items fail on this database only because the PLL ports' buffers
for the rate mux flops are added in the first ECO round::

    fail tree/high: pll_clk, pll_div2_clk: drives 3 registers with no tree between

The first ECO round read -1.399 ns on extracted wires and +0.018 ns after
its repair, and routed 420 nets again before it was stopped. Nothing after
it ran.
