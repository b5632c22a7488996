=====================================
r11: power of the release 1.0 database
=====================================

r11 measures the power of release 1.0 before any power work. The database
was rebuilt by ``make eco`` from a clean checkout of commit 50f148b, which
holds r10's RTL and scripts. The ECO rounds read the same figures as in
r10, so this is r10's database. Every figure comes from sign-off's own
power check (``signoff run ... --only power``) on the final netlist with
extracted parasitics, in the variants that ``make power`` runs (commit of
this record):

- HIGH and LOW, at the typical corner (1.2 V, 25 C) and at the slow corner
  (1.08 V, 125 C), which a conduction-cooled part reaches.
- The workload: the bench's ``workload`` run in HIGH and its ``low`` run
  (mixed traffic) in LOW, each over the whole run, as the main sign-off
  figure is counted.
- Idle and a load at the 2GFC group's rate, from the power bench
  (``tests/power/power_tb.sv``), which sign-off runs as the bench of a copy
  of ``design.json``. Idle is 3,000 engine cycles after the initialization
  with no frame. The paced load offers LOW frames at 850 MB/s of line bytes
  (four 2GFC links), and 831.7 MB/s completed inside the 3,000-cycle
  window. Power is counted over the window that the bench prints.

Every run annotated 100% of 165,223 pins.

.. list-table:: Power in mW
   :header-rows: 1

   * - mode
     - corner
     - load
     - total
     - clock
     - sequential
     - logic
     - SRAMs
     - leakage
   * - HIGH
     - typical
     - workload
     - 82.839
     - 22.523
     - 46.074
     - 14.115
     - 0.126
     - 0.014
   * - HIGH
     - slow
     - workload
     - 67.051
     - 18.036
     - 37.175
     - 11.721
     - 0.120
     - 0.062
   * - HIGH
     - typical
     - idle
     - 56.042
     - 22.521
     - 33.513
     - 0.007
     - 0.001
     - 0.013
   * - HIGH
     - slow
     - idle
     - 44.753
     - 18.034
     - 26.687
     - 0.025
     - 0.008
     - 0.060
   * - LOW
     - typical
     - mixed traffic
     - 40.570
     - 11.278
     - 22.440
     - 6.731
     - 0.121
     - 0.014
   * - LOW
     - slow
     - mixed traffic
     - 32.859
     - 9.034
     - 18.113
     - 5.599
     - 0.113
     - 0.062
   * - LOW
     - typical
     - 2GFC rate
     - 38.066
     - 11.269
     - 21.202
     - 5.556
     - 0.038
     - 0.014
   * - LOW
     - slow
     - 2GFC rate
     - 30.780
     - 9.027
     - 17.087
     - 4.625
     - 0.041
     - 0.062
   * - LOW
     - typical
     - idle
     - 28.065
     - 11.268
     - 16.787
     - 0.008
     - 0.001
     - 0.013
   * - LOW
     - slow
     - idle
     - 22.439
     - 9.026
     - 13.379
     - 0.025
     - 0.008
     - 0.060

Leakage is also contained in the other columns. The slow corner reads
lower than the typical one because the supply is 1.08 V instead of 1.2 V,
and leakage, the only part that grows with temperature, is under 0.1 mW.

Breakdown
=========

``scripts/power_breakdown.py`` sorts sign-off's instance table by the role
each cell has in the clock network (``scripts/power_cells.tcl`` traces it
from the clock ports). HIGH, typical corner::

    workload (82.839 mW)                      cells  total mW  share
    registers on the free tree                 5644    46.059  55.6%
    clock buffers                              1540    22.451  27.1%
    combinational logic                       36127    13.888  16.8%
    hold delay cells                            793     0.226   0.3%
    SRAMs                                         7     0.126   0.2%
    clock gates                                  30     0.065   0.1%
    registers behind a clock gate              1168     0.015   0.0%

    idle (56.042 mW)
    registers on the free tree                 5644    33.512  59.8%
    clock buffers                              1540    22.449  40.1%
    clock gates and muxes                        32     0.074   0.1%
    combinational logic                       36127     0.005   0.0%

    free-tree banks, idle                     cells  total mW
    u_config.reply_held                         288     1.711
    u_config.write_data                         256     1.520
    u_lookup.g_r2p_decode.u_decode.code         256     1.515
    listed                                      240     1.425
    u_lookup.g_r2p_decode.u_decode.stored_data  228     1.349

Every flop on the free tree draws about 5.9 uW at its clock pin whether it
loads or not, and the configuration banks draw as much in the workload as
in idle, since they never load there. The 1,168 flops behind the 30 gates
of 1.0 draw 15 uW in all. Idle is 68% of the workload power, and 95% of it
is register clocks and the tree. The tree has 1,540 buffers, 1,101 buf_8 and 432 buf_16 among
them, for 6,812 sinks.

What follows
============

The two causes are the ungated register clocks and a tree that reaches
every one of them. Release 1.1 gates every bank that does not load every
cycle and plans the tree for the gates (run r12). The hold delay cells
spend 0.2 mW and logic glitches are not counted by the check, so neither
is a first target.

Not measured here: the rate switch, SHIFT, and the workload at any other
traffic mix. The LOW mixed-traffic figure includes reset, initialization
and configuration, like the HIGH workload figure.
