===========================================
r02: first placements, decision-path repair
===========================================

The first placements of the complete design on the planned floorplan, at
32 contexts, with the slow-corner Liberty of cells and macros, 5% derates,
the mode's uncertainty and ideal clocks. Three RTL snapshots were placed
while the control units were finished.

The first placement missed the high mode by 0.397 ns. The worst path ran
from the ingress skid buffer's count through the PA to MT advance chain
into the frame decision, 45 cells deep::

    Startpoint: u_ingress.skid_count[0]_reg
    Endpoint: outcome_cp_reg (rising edge-triggered flip-flop clocked by eng_clk)
    ...
                                     7.079   data arrival time
                                     6.681   data required time
                                    -0.397   slack (VIOLATED)

The endpoint is the rewrite outcome register that feeds the frame
decision, and the path starts at the ingress skid buffer's occupancy, which
steers the PA advance. The control units were still being finished, and
their next versions no longer had this path. The next snapshot missed by
0.039 ns on ``in_data`` to the ``in_ready`` register (ten levels after the
2.909 ns input delay), and the one after that met with 0.014 ns of slack.
This record keeps the figures and worst paths of each snapshot, not a
diagnosis of the change between them.

.. list-table::
   :header-rows: 1

   * - snapshot
     - high WNS (ns)
     - high TNS (ns)
     - worst path
   * - first
     - -0.397
     - -4.975
     - skid count to frame decision
   * - second
     - -0.039
     - -0.039
     - in_data to in_ready register
   * - third
     - +0.014
     - 0
     - parse FIFO pointer to configuration reply

The low and shift modes met with 2.88 ns of slack in each snapshot, their
worst paths being inside the rate mux. Global routing was estimated with
zero overflow after extra iterations (Metal2 50%, Metal3 56%, Metal4 15%,
Metal5 23% used). Hold was not repaired, since the clock tree is not built.
These snapshots' RTL was not committed apart from the last, so only their
figures are recorded.
