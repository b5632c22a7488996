================================================
r13: test enable tree, and the first ECO round's congestion
================================================

r13 rebuilds r12's design with the clock stage of commit 2cf788a: a buffer
tree from the ``scan_mode`` port for the test enable pins of the gates and
their copies, and gate groups halved until 8 leaves serve them. It ran from
synthesis (the same netlist as r12) to the first ECO round, which stopped
in its incremental global route. It was also the placement on which the
SRAM clock lead of commit e39f067 was judged at the tree step.

.. list-table::
   :header-rows: 1

   * - stage
     - r12
     - r13
   * - gate copies, test enable buffers
     - 538, none (543 pins on the port net)
     - 540, 164
   * - tree step, own clock check on estimated wires (HIGH)
     - 2.452 to 2.862 ns, skew 0.410 ns
     - 2.393 to 2.803 ns, skew 0.410 ns
   * - tree step, setup and hold on estimated wires
     - -0.305 and -0.011 ns
     - -0.313 and -0.009 ns
   * - global route
     - no overflow
     - no overflow; no slew, load or fanout miss on estimated wires
   * - detailed route
     - 0 violations
     - 0 violations
   * - eco1 on extracted wires
     - setup -1.803 ns, 144 endpoints; 551 slew, 8 load pins over
     - setup -1.530 ns, 254 endpoints; 10 slew, 7 load pins over
   * - eco1, its own reading after repair
     - setup +0.061 ns, hold +0.030 ns, 544 slew pins over
     - setup +0.059 ns, hold +0.030 ns, none over
   * - eco1 routing
     - 6,246 nets routed again
     - 2,760 nets routed again; the incremental global route stopped

The test enable tree took the electrical misses from 551 to 10 pins at the
first ECO round. The round then stopped in its incremental global route::

    ECO: 2760 nets routed again
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_channel_a
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The full global route of the same design had no overflow, and r12's rounds
routed more nets with the same script, so the cause lies in where this
round's 152 slow-stage buffers and repairs went. The warning names the
channel A branch, and run r09 saw channel A overflow before. The round was
repeated on a copy of its script that lets the global route finish with
its congestion and writes the map (``eco1_congestion.rpt``); its reading
is below.

With congestion allowed, the round's global route finished, and a full
global route of that database reads 3,027 overflows in 1,930 gcells::

    y (um)      0-50  50-100  100-150  150-200  200-250  250-300  300-350
    gcells       144     298      304      255      249      399      279

    x 400-800 um, y 0-400 um: 2,276 of the 3,027 overflows

Four fifths of them lie at the west half of channel A and the two R2P rows
beside it, many in gcells of capacity 0 over the macros. The nets named
are R2P bank 2's capture and decode registers (``g_r2p_decode[2]``) and the
round's own stage buffers. The tree step put gate copies, their buffers
and leaves beside those registers, and the round added its buffers on top,
in a channel that overflowed once before (run r09). Spreading the channel's
clock cells, or holding the round's buffers out of the channel, is the
next work; neither was tried here.

SRAM clock lead
===============

On r13's placement the tree step was run again with the SRAM clock pins
balanced to their own write registers (commit e39f067), at three leads.
The figure is the hold delay cells at the SRAM data pins after the tree
step's repair::

    lead                       R2P  P2R  template  total   own clock check, HIGH
    balanced to the tree mean  609  192   50        851    2.393 to 2.803 ns, skew 0.410 ns
    0.05 ns                    564  192   50        806
    0.30 ns                    444  184   33        661    2.191 to 2.727 ns, skew 0.536 ns

Setup at the tree step stayed at -0.311 ns in all three. The lead of 0.3 ns
is committed. It has not been through routing.

Not run: a finished ECO round, sign-off of any kind, the power check and
the own checks on this database.
