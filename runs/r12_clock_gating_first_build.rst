==========================================
r12: first build with the register clock gates
==========================================

r12 is the first run of the flow on the gated RTL (commit f6f6e20 and the
clock stage of commit 53b29db, with the scan_en tree of commit ca4f6b0),
from synthesis to the first ECO round. It decided the shape of the gated
clock tree, and it showed one electrical fault of that tree, which the
clock stage of commit 2cf788a fixes. Its first ECO round was measured by
sign-off's power check, and its second round was stopped.

Clock tree
==========

Built as the RTL draws it, with one tree below each of the 88 gates, the
tree step put the gated banks 1.97 to 3.67 ns after the root, with 6,813 of
6,816 register pins over 2.7 ns on estimated wires, and the channel A
branch found 8 flops instead of 810 (the gates sit outside the channel).
Three shapes were then tried at the tree step on the same placement, each
judged with the own clock check on estimated wires:

.. list-table::
   :header-rows: 1

   * - tree
     - gate cells
     - insertion (ns)
     - finding
   * - one tree below each RTL gate
     - 88
     - 1.97 to 3.67 (the clock stage before the copies)
     - banks of up to 403 flops across a band are deep and late
   * - a gate copy for every 8 flops within 60 um, as a leaf
     - 2,348
     - gated flops 0.87 ns after the free ones, channel 1 ns late
     - the builder takes gates for macro sinks and hangs the channel
       buffer at a leaf; 2,348 always-clocked gates
   * - a gate copy for every 64 flops within 250 um, a buf_8 beside it, a
       buf_4 leaf for every 8 flops
     - 538
     - 2.452 to 2.862, skew 0.410 (after balancing the free flops and
       SRAMs, and the channel branch moved to the root)
     - kept

Release 1.0's tree database reads 2.817 ns at most on the same estimate and
2.521 ns on extracted wires.

Run
===

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 37,021 cells, 88 clock gates, 6,809 flops of which 6,657 gated
   * - tree and repair
     - 538 gate copies, 1,653 leaves below them, about 170 tree buffers;
       setup -0.305 ns, hold -0.011 ns on estimated wires
   * - global route
     - no overflow; HIGH setup +0.051 ns, hold +0.027 ns; SHIFT output
       hold at ``scan_out`` -0.194 ns (fast corner), which the ECO rounds'
       delay cells serve
   * - detailed route
     - 0 violations, antennas repaired
   * - ECO round eco1
     - see below
   * - ECO round eco2
     - stopped while routing

The first ECO round read, on extracted wires::

    ECO eco1 extracted: setup -1.803 ns, TNS -45.206 ns, 144 endpoints; hold -0.038 ns; 551 slew and 8 capacitance pins over
    ECO eco1 repaired: setup 0.061 ns, TNS 0.000 ns, 0 endpoints; hold 0.030 ns; 544 slew and 0 capacitance pins over
    ECO eco2 extracted: setup -2.894 ns, TNS -73.711 ns, 98 endpoints; hold -0.103 ns; 562 slew and 31 capacitance pins over

The 551 slew misses are the test enable pins of the gates and their copies
(``SCE``), 11.4 ns and up. ``scan_mode`` is under case analysis in every
mode, placement's repair gives it no buffer, and the copies share their
gate's pin net, so the port drove 543 pins. The round's repair buffered
each pin but could not reach the port net, and rerouted 6,246 nets, so the
second round was stopped as not converging. The clock stage now builds a
tree of buf_4s from the port for those pins (commit 2cf788a), and it also
halves a gate group whose flops need more than 8 leaves, since two drivers
had 9. Rebuilt, the global route database has no slew, load or fanout miss
(run r13).

Power
=====

The database of round eco1, whose own reading met setup and hold, was
measured by sign-off's power check (``make power``, from a worktree of
commit 2cf788a with that database as ``final.odb``). The test enable
misses carry no switching power, since ``scan_mode`` is constant.

.. list-table:: Power in mW, release 1.0 (r11) and this database
   :header-rows: 1

   * - mode
     - corner
     - load
     - 1.0
     - r12
     - change
     - clock
     - sequential
     - logic
   * - HIGH
     - typical
     - workload
     - 82.8
     - 56.6
     - -32%
     - 15.8
     - 28.0
     - 12.7
   * - HIGH
     - slow
     - workload
     - 67.1
     - 46.1
     - -31%
     - 12.7
     - 22.8
     - 10.6
   * - HIGH
     - typical
     - idle
     - 56.0
     - 8.8
     - -84%
     - 7.9
     - 1.0
     - 0.0
   * - HIGH
     - slow
     - idle
     - 44.8
     - 7.1
     - -84%
     - 6.3
     - 0.8
     - 0.0
   * - LOW
     - typical
     - mixed traffic
     - 40.6
     - 27.5
     - -32%
     - 7.8
     - 13.5
     - 6.1
   * - LOW
     - slow
     - mixed traffic
     - 32.9
     - 22.4
     - -32%
     - 6.3
     - 11.0
     - 5.1
   * - LOW
     - typical
     - 2GFC rate
     - 38.1
     - 23.3
     - -39%
     - 7.1
     - 11.2
     - 5.0
   * - LOW
     - slow
     - 2GFC rate
     - 30.8
     - 19.0
     - -38%
     - 5.7
     - 9.1
     - 4.2
   * - LOW
     - typical
     - idle
     - 28.1
     - 4.5
     - -84%
     - 3.9
     - 0.5
     - 0.0
   * - LOW
     - slow
     - idle
     - 22.4
     - 3.6
     - -84%
     - 3.2
     - 0.4
     - 0.0

SRAMs draw 0.1 mW and leakage under 0.1 mW in every case. The workload
goal of the release is 66.2 mW and the idle goal 28.0 mW (half of
56.0 mW), HIGH at the typical corner.

The gated registers draw 27.0 mW in the workload against 46.1 mW for the
free ones in 1.0, and nothing in idle, where the tree (6.7 mW), the 540
gates' clock pins (1.1 mW) and the 162 free flops (1.0 mW) are all that is
left. The tree has 2,638 buffers in all, but the 1,653 leaves and 538
drivers below the gates switch only when their gate is open.

Hold delay cells rose from 793 to 1,218, 691 of them at the R2P ``A_DIN``
pins against 277. The free-flop balance gives the R2P clock pins up to five
more buffers, up to 2.86 ns on estimated wires, while their write
registers, now behind a gate, are clocked from 2.46 ns. They cost 0.26 mW
in the workload. Balancing the SRAM clock pins to their write registers
rather than to the mean is the next step for them; it was not tried.

Not run on this database: sign-off's timing, electrical, layout and deck
checks, and the own checks. The power figures are for a database with 551
electrical misses that were fixed afterwards in the flow.
