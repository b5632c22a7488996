=========
Floorplan
=========

``ifr_engine`` is laid out in horizontal bands that follow the data. The
stream pins line the north edge, and the 128-bit datapath sits right under
them, one bit slice per pin pair. Below it is the control band, and below
that the seven SRAM macros in three rows, with a narrow channel between the
two rows of R2P banks where their outputs meet. Clocks, reset and scan
enter at the south edge, in the gap between the west and east macros, and
the clock trunk runs north through that gap.

.. list-table:: Bands, south to north
   :header-rows: 1
   :widths: 18 14 68

   * - band
     - height
     - contents
   * - macro row 1
     - 118.78 um
     - R2P0 west, R2P1 east, mirrored so their pins face north
   * - channel A
     - about 100 um
     - R2P capture flip-flops, SEC-DED decoders, compare and merge
   * - macro row 2
     - 118.78 um
     - R2P2 west, R2P3 east, pins facing south into channel A
   * - gap
     - 20 um
     - the halos of rows 2 and 3
   * - macro row 3
     - 118.78 um
     - P2R0 west, P2R1 east, mirrored so their pins face north into the
       control band
   * - control band
     - about 420 um
     - parser, lookup control, contexts, configuration, rewrite, the
       template SRAM at the east end
   * - datapath band
     - about 250 um
     - 128 bit slices, LSB west, from the ingress port register to the
       egress port register, with the aligner and both CRC units

Outline
=======

We size the core for 52% utilization, counting both cells and macros, at
an aspect ratio of 1.5 to 1 with the long edge north. The first estimate is
31,000 cells of about 20 um\ :sup:`2` each, and the macros are fixed by the
PDK's SRAM abstracts.

.. list-table:: Macros
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - area (um\ :sup:`2`)
   * - R2P, 256 x 64
     - 4
     - 784.48 by 118.78
     - 372,722
   * - P2R, 256 x 48
     - 2
     - 596.48 by 118.78
     - 141,700
   * - templates, 256 x 32
     - 1
     - 416.64 by 118.78
     - 49,488
   * - total
     - 7
     -
     - 563,910

The cells take about 620,000 um\ :sup:`2`, so the core needs
(620,000 + 563,900) / 0.52, about 2,276,700 um\ :sup:`2` or 2.28
mm\ :sup:`2`. At 1.5 to 1 that is 1,848 um by 1,232 um. The macros cover
about a quarter of it, and the cells see a density of about 36% in the rest.

These figures rest on the cell estimate. The table below gives the values
of the synthesis and floorplan of run r03, from which the outline is now
sized. The design came out larger than planned, so the core is about 6%
larger than this estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - measured
   * - cell count
     - 31,000 (estimate)
     - 34,375 standard cells at 16 contexts (run r03); 31,415 by
       sign-off's count in release 1.3 (run r24)
   * - cell area
     - 620,000 um\ :sup:`2` (estimate)
     - 691,506 um\ :sup:`2` (run r03)
   * - core
     - 1,848 by 1,232 um
     - 1,905.12 by 1,270.08 um (run r03)
   * - utilization
     - 52%
     - 51.9% at the floorplan, 56.2% after placement (run r03)

The number of contexts moves the size most, about 240 cells a context.
At 32 contexts the first full synthesis (run r01) gave 38,525 standard
cells, so the design uses 16, the smallest accepted number and the nearest
to the plan. Run r03 counted 34,375 cells at 16 contexts, 11% above the
planned 31,000. Release 1.2 takes the gated registers' hold paths out
(clocking notes, section Clock gates), and sign-off counts 31,415 cells
in release 1.3's synthesized netlist (run r24), 1.3% above the plan, so
the planned size stands. Nothing was cut or added to reach a count. Each context costs the
flops of its fields and its share of the two compare ports and the select
trees.

Macro rows
==========

The macros' signal pins lie on Metal2 along one long edge, which is the
south edge in the R0 orientation. Rows 1 and 3 are therefore mirrored
about the x axis, and row 2 is placed as drawn. Each macro keeps a 10 um
halo on all four sides, and the west and east macros of each row sit 10 um
from the core's west and east edges.

Three things fix where the macros go.

First, the slow-corner clock-to-output of these macros is 5.1 to 5.45 ns of
the 7.27 ns period, so each output bit goes straight to a capture
flip-flop at its pin, with no logic in between (the budget is worked out
in the clocking description, section SRAM timing). Rows 1 and 2 face each
other across channel A, so all four R2P banks deliver their 256 output
bits into one strip. The capture flops, the decoders and the compare sit
there, and only the merged lookup result and the 64-bit read data have to
travel north. The P2R banks face north, so their capture flip-flops and
decoders sit in the control band next to the merge.

Second, the macros block Metal1 to Metal4, and Metal5 runs east to west. No
north-south wire can therefore cross a macro row, except through the
corridor between the west and east macro of the row.

Third, the datapath needs the full width with nothing below it. The
aligner's 8-byte shift moves bit i to bit i plus or minus 64, which is
64 slices of 14.4 um, about 900 um. The CRC trees combine all 128 bits and
so span the whole 1,848 um. These wires run east to west inside the
datapath band on Metal3 and Metal5, which no macro reaches there.

Vertical budget
---------------

From the south edge, the three rows take 10 + 118.78 + 100 + 118.78 + 20 +
118.78 + 10 = 496.3 um, counting channel A from macro edge to macro edge,
with a halo below row 1 and one above row 3. Channel A keeps 80 um
between its halos, which is 21 cell rows of 3.78 um. With the control band at 420 um and the datapath
band at 250 um, about 66 um of the 1,232 um core height is still free. It
goes to whichever band the first synthesis shows to be fuller.

Corridor
--------

The corridor is the core width less two R2P macros and their halos:
1,848 - 2 x (784.48 + 2 x 10) = 239 um. It is narrowest in rows 1 and 2 and
wider in row 3, where the P2R macros are shorter. The corridor carries:

- the 39 south-edge pins and their nets,
- the rate mux, the test mux and the clock trunk,
- the R2P address, enable and write data nets from the control band,
- the lookup result and read data from channel A to the control band.

Metal2 and Metal4 are the vertical signal layers, at a 0.48 um pitch, so
the corridor offers about 500 tracks on each, about 1,000 in all before
the power grid takes its share. The first placed run shows how many of
them the design uses.

Pins
====

The north edge holds the 288 stream pins, ``in_data[0]``, ``out_data[0]``,
``in_data[1]``, ``out_data[1]`` and so on to bit 127 from the west, followed
by the sideband pairs. The full order is in the integration notes, section
Pins. At an even spread the pins are about 6.4 um apart, so pin pair i
lies about 12.8 i um from the west end, while bit slice i of the datapath
band starts at 14.4 i um. The 32 sideband pins take the last 205 um at the
east end. A pin pair is thus at most about 200 um west of its slice, a
short wire within the 4.364 ns port budget, and a beat enters and leaves
its slice without crossing the block. Only the aligner shift and the CRC
trees run across.

The south edge holds the clocks in the middle of the corridor, then
``rate_sel``, ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``. The clock pins sit next to the rate mux and the test
mux, so the tree root is at the foot of the trunk.

Power grid
==========

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - use
   * - Metal1
     - east to west
     - standard cell rails
   * - Metal5
     - east to west
     - straps over the macros, on the macros' Metal4 supply stripes
   * - TopMetal1
     - north to south
     - straps over the whole core, which are the block's supply pins
   * - TopMetal2
     - east to west
     - the chip's, not used by the block

The macros bring ``VDD``, ``VDDARRAY`` and ``VSS`` up as Metal4 stripes
across their full height. The Metal5 straps cross them, and both ``VDD``
and ``VDDARRAY`` are fed from the block's ``VDD``. Outside the macros, Metal5
is left to signals.

The static IR drop is held to 3% per rail, measured from the TopMetal1
pins. The top feeds those pins from its TopMetal2 crossings, and the pitch
of those feed points is still to be agreed with the top (see the
integration notes, section Power).
Strap widths and pitches are set in the power grid script, and sign-off's
IR-drop check on the routed block measures the result at the feed points
that the integration notes assume.

Spare cells
===========

The block carries spare cells, so that a later change to its function can
be made on the metal and via layers alone. They sit in groups on a regular
grid over the standard-cell area, fixed before the clock tree and left
alone by every later stage, repair and ECO round. The grid's points are the
centres of 10 by 10 equal parts of the core, 190.5 um apart east to west
and 127.0 um apart south to north. A point whose group would touch a macro
or its halo moves to the nearest place in its own part of the grid where
the group fits, and is dropped where there is none. Two points move, 49 um
each, from the R2P2 and R2P3 rows into the strips beside the P2R macros,
and 22 are dropped, which leaves 78 groups. The grid falls well on this
floorplan: its second row runs through channel A, two of its columns run
up the corridor, and its fourth row reaches the strips beside the P2R
macros. The farthest a cell can lie from the centre of its part is 114.5
um, and where a point was dropped, the groups around it still reach every
cell within 150 um. The spare check measures this on every build. With
every point dropped instead of moved, a buffer of the test enable tree
placed at the east end of the strip west of P2R0 was 160 um from the
nearest spare inverter.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 20 22 8 50

   * - kind
     - cell
     - count
     - use
   * - inverter
     - ``sg13g2_inv_2``
     - 2
     - the commonest fix, a polarity or a missing term
   * - NAND2
     - ``sg13g2_nand2_2``
     - 2
     - a decode or enable term; two make an AND-OR
   * - NOR2
     - ``sg13g2_nor2_2``
     - 1
     - the same for active-low terms
   * - AND-OR
     - ``sg13g2_a21oi_1``
     - 1
     - a term added to an enable or a select, as synthesis builds them here
   * - OR-AND
     - ``sg13g2_o21ai_1``
     - 1
     - a term masked from an enable
   * - XOR2
     - ``sg13g2_xor2_1``
     - 1
     - a compare bit or an inverted condition
   * - MUX2
     - ``sg13g2_mux2_1``
     - 1
     - a select between two values, or a hold path in front of a flop
   * - buffer
     - ``sg13g2_buf_4``
     - 1
     - a long new net or a larger load
   * - flop with reset
     - ``sg13g2_dfrbp_1``
     - 1
     - a state bit or a delayed enable
   * - clock gate
     - ``sg13g2_slgcp_1``
     - 1
     - a new gated bank, with its test enable on ``scan_en`` like the
       design's own
   * - tie-low
     - ``sg13g2_tielo``
     - 4
     - holds the group's inputs, at most 7 pins each
   * - tie-high
     - ``sg13g2_tiehi``
     - 1
     - left open, for a change that needs a constant one

A group is two rows of cells, 38 um wide, with the flop, the gate, the mux,
the XOR and the buffer in one and the small gates in the other, each row
with its own tie cells. Every input is held by a tie-low cell of the group,
the flop's clock, data and reset included, so the flop stays in reset.
Outputs are left open. The flop is a plain one and on no scan chain. The
spares take 1,326 cells and 18,115 um\ :sup:`2`, and the spare stage lists
each group with its place in
``build/ifr_engine/reports/spares.txt``. The layout picture in the README
boxes each group in red.

To use a spare, a change cuts the wire from the tie cell to the input it
needs, routes its own nets to the cell's pins on Metal2 and above, and
leaves the rest of the group tied. The spare check stops counting a cell
once its output drives anything. How a spare flop is clocked is described
in the clocking notes, section Spare flops.

Fill
====

Fill goes in before detailed routing, so that the router keeps its Metal1
clear of it. Every gap of seven sites or more takes ``sg13g2_decap_8``
cells, a gap of four to six a ``sg13g2_decap_4``, and what is left
``sg13g2_fill_2`` and ``sg13g2_fill_1``. The decap cells give the rails
their own charge where the 88 clock gates open thousands of flops in the
same cycle, for instance when traffic starts after idle. The ECO rounds
take the fill out while they legalize and put it back before they route.

Checks
======

The floorplan check in CI holds the placed design to this plan:
utilization, halos, macro overlaps, macro orientation, pin sides, routing
layers and the scan chains. The spare check holds the spare groups to the
section above, on the spare stage's database in CI and on the final one in
``make signoff``.
