# Rodrigues-IFR

Rodrigues-IFR (`ifr_engine`) is the inter-fabric routing and virtual-fabric
tagging engine of one four-port group of a 4GFC Fibre Channel router. It
takes frames from the buffer manager on a 128-bit stream, checks their CRC,
translates D_ID and S_ID between virtual fabrics through a hashed
real-to-proxy table and a direct-indexed proxy-to-real table (both SEC-DED
protected), rebuilds the VFT and IFR headers, replaces listed N_Port IDs in
link-service and name-server payloads, regenerates the CRC and returns the
frame on a matching egress stream. It is one flat block in IHP SG13G2 at
137.5 MHz, with seven single-port SRAMs, a LOW rate of 68.75 MHz and full
scan, all on one layout.

![routed layout](runs/images/final.png)

Release 1.3 is signed off. Run r24, `make signoff` from a clean checkout
of commit ae796e5, gave SIGNOFF PASS in all three modes on its one routed
database and passed every own check and each of its negative runs, the
rate switch and four-state runs on the netlist with slow and fast SDF
among them. `signoff run --release` on commit 16cbb28, whose
`runs/signoff.csv` is r24's record, with r24's build gave SIGNOFF PASS (30
checks passed, the lock and the record among them). Release 1.3 repairs
two hangs of the rewrite walk and lays the block out again from that RTL
(see Release 1.3). The table gives release 1.3's figures. Release 1.2 (run
r20, commit 186f4c4), 1.1 (run r16, commit 26940c7) and 1.0 (run r10,
commit 121d783) stay buildable from their commits. The picture is of run
r24, with its 78 spare groups boxed in red.

| target | specification | measured | run |
|---|---|---|---|
| setup slack, high mode, slow corner, 5% OCV, extracted | 0 | +0.220 ns; +0.209 ns in release 1.2 | r24, sign-off |
| setup slack, low and shift modes, slow corner | 0 | +2.833 ns | r24, sign-off |
| hold slack, every mode, slow and fast | 0 | +0.039 ns (fast corner) | r24, sign-off |
| slew, capacitance and fanout limits | none over | none over at any corner; worst slew 0.507 ns of 0.595, worst load 253 fF of 300, clock slew 60.1 ps of 150 (typical) | r24, sign-off |
| first-beat latency, IN to OUT register | at most 9 cycles | 8 cycles | r24, bench run workload |
| last-beat latency, with the new CRC | at most 11 cycles | 9 cycles | r24, bench run workload |
| sustained throughput, line bytes | at least 1,700 MB/s | 2,241 MB/s | r24, bench run workload |
| outline | 1.5:1 rectangle | core 1,905.12 by 1,270.08 um (1.500), die 1,924.32 by 1,285.20 um, fixed at RTL freeze | r06 to r24 |
| starting utilization | 52% | 52.08% at RTL freeze, which sized the outline (r06); 52.80% at the floorplan and 56.89% placed with release 1.3's RTL on that outline | r06, r24 |
| size | about 31,000 cells planned (62,000 ceiling) | 31,415 cells synthesized at `VF_CONTEXTS` = 16, by sign-off's count; 932,578 um2 of cells placed, spares among them | r24 |
| coverage of the RTL | 90% of lines and branches | 100% of lines and branches | r24, sign-off |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 (28 of 30 and 18 of 20 by the locked bench alone, which is what binds at a release) | r24, sign-off |
| clock insertion delay and skew, high and low | at most 2.7 ns and 0.6 ns | 2.131 to 2.635 ns (high), 2.135 to 2.638 ns (low), skew 0.504 ns, on the slow-corner SPEF with 12% more capacitance | r24, `make check-clock` |
| static IR drop | at most 3% per rail | 0.211% at worst, fed at the crossings of an assumed TopMetal2 grid, each supply every 200 um | r24, sign-off |
| rate switch, RTL and netlist | within 8 slow cycles, no phase under 3.6 ns, frames match the model | RTL: 2.46 and 2.38 cycles, 3.636 ns; final netlist with slow-corner SDF: 2.48 and 2.40 cycles, 3.619 ns; with fast-corner SDF: 2.46 and 2.38 cycles, 3.629 ns; 33 frames match the model in each | r24, `make check-rate-switch check-rate-switch-netlist check-rate-switch-netlist-fast` |
| no unknown control output after reset | none | none on the RTL and none on the final netlist with slow- and fast-corner SDF (`in_ready` after 260 cycles) | r24, `make check-four-state check-four-state-netlist check-four-state-netlist-fast` |
| scan | 16 chains within 10% | 16 chains of 425 or 426 flops (6,809), every chain shifts on the final netlist, `scan_out` gated by `scan_mode` | r24, `make check-scan check-floorplan` |
| DRC and LVS | clean | clean: the kit's main DRC rules and LVS (the SRAMs are black boxes, density was not checked) | r24, sign-off |
| power, HIGH workload, typical corner (release 1.1 goal) | at most 66.2 mW, 20% under release 1.0 (no target in the specification) | 58.6 mW; 82.8 mW in release 1.0 | r24, sign-off |
| power, HIGH idle, typical corner (release 1.1 goal) | at most 28.0 mW, half of release 1.0's 56.0 mW | 10.0 mW | r24, `make power` |

## Status

The whole design is built at full size, with all seven SRAMs, from RTL to
GDS: synthesis with scan flops and 88 register clock gates whose test
enable is `scan_en`, the floorplan and power grid, placement with the SRAM
capture flops in front of their pins, 16 scan chains stitched in placement
order with `scan_out` gated by `scan_mode`, 78 fixed spare groups, one
clock tree behind the rate mux and the test mux for all three modes, with
each gate copied beside its flops, global and detailed routing on Metal2
to Metal5, antenna repair, fill with decap cells, ECO rounds on wires
extracted as sign-off extracts them, and an antenna stage that mends what
the rounds leave (run r24).
`signoff/pending` holds one row of the project's own, the hold delay cells
(see Release 1.3).

Points for the user of the block:

- `scan_en` is built as a tree from its south pin, with a buffer of its
  own for the clock gates' test enables. Against its stream budget in HIGH
  at the slow corner it reads +0.541 ns of setup on the netlist with the hand-off SDC and on the HIGH slow model, and +0.587 ns with the rate mux credit, since its tree also reaches the 584 gate copies. In the
  functional modes `scan_en` is held low.
- The clock at the 436 stream port registers is spread wider than in
  release 1.0: midway arrivals of 2.193 to 2.459 ns in HIGH at the slow
  corner, against 2.230 to 2.290 ns, since those registers sit behind
  several gate copies. Sign-off's port skew reads 0.212 ns of its 0.5 ns
  limit, and the integration notes give the arrivals the top needs.
- DRC ran the kit's main rules. The extra rules are left out, as sign-off
  does at a release of more than 10,000 cells; they ran with no marker on
  r07.
- The bench's twelve runs and both seeds of each extra bench pass on the
  RTL, coverage is 100% of lines and branches, and 29 of 30 and 20 of 20 mutants are caught (28 of 30 and 18 of 20 by the locked bench alone). The survivor
  `u_decide.parse_empty` in `mt_release` is unreachable by reading: a first
  beat at MT always has its parse record queued. A simulation assertion in
  the RTL states this, and `make check-decide-assertion` shows it holding
  in all twelve bench runs and firing on a damaged copy. Mutant 101 of the
  control draw (`u_decide.accept` stuck at 1 as the load condition of
  `u_parser.ingress_vf_held`) is set aside by sign-off's rule in an
  unloaded run, as a change of a RAM's idle pins or unused reads only, and
  was left a survivor in the CI run of 54abb19 on a loaded machine. No
  test was written for it, since the rule found no output that it
  changes.
- The flow reads revision 0.1.4 of the kit's cell library, and sign-off
  reads revision 0.1.3 from the OpenROAD flow's platform folder. On the
  same database the flow's worst setup slack is about 0.11 to 0.17 ns below
  sign-off's, so the flow errs on the safe side.
- Sign-off feeds the supplies at the crossings of an assumed TopMetal2
  grid, each supply every 200 um (154 and 156 points), and reads 0.211%
  of static drop on release 1.3 (run r24). The integration notes state the
  assumption. The SPEF views carry the corner's capacitance scale on the
  kit's one, nominal, set of extraction rules.
- `VF_CONTEXTS` is 16, the accepted value nearest the planned size, since
  32 gave 38,525 cells (run r01) and each context costs about 240 cells.
  At 16 sign-off counts 31,415 cells in release 1.3's synthesized netlist,
  1.3% above the planned 31,000 (37,014 in release 1.1, whose gated
  registers still had hold paths of their own).
- A link-service or name-server request whose command code is not before
  its CRC word goes to the control processor unchanged, and a counter read
  returns the counts of every frame ahead of its configuration frame. The
  interface description gives both, and the bench checks them exactly.
  Read data above a field's width is zero in every table
  (`make check-read-zero`).

## Release 1.3

Release 1.3 is a new layout of repaired RTL, with sign-off again in all
three modes. It keeps the pin order, outline, floorplan, clock structure
and spare groups of release 1.2. What changed:

- The rewrite walk (commit 9b0309b). The end beat of a rewrite request now
  stays at PA until its list is walked. Before, a request with two extended
  headers, whose end beat has no slot behind it, and a listed word one or
  two beats past that end beat hung the engine when the next frame followed
  within three idle cycles. The sum that gives the last listed word is now
  eight bits wide. Seven bits wrapped for a last word at frame byte 512 or
  later, and such a template hung the engine instead of taking the
  control-processor action. Both cases go to the control processor
  unchanged, as the specification's section Payload rewrite says.
- The extra bench `tests/rewrite_walk/rewrite_walk_tb.sv`, which sign-off's
  coverage and mutant checks run beside the top bench (commit 37ccb79). It
  sends both cases with 0 to 6 idle cycles behind and with 0, 8 and 16
  header bytes, and compares every frame and the counters with the
  reference model. On the RTL before the repair it stops with no egress
  beat for 400 cycles in every case that hung.
- The specification, interface description and integration notes settle
  eight rules that the ports show: which table entries a listed-ID lookup
  reads, the lookups of a refused template, the R_CTL of a name-server
  response, two extended headers of one kind, the EOF of a configuration
  reply, commands after the fourth, how long `rate_sel` holds after a
  change, and the order of counter writes and increments (commit 54abb19).
  The reference model is the locked one, which looks up the listed words
  ahead of a cut list.
- An antenna stage after the ECO rounds (commit bf1c1ab,
  `flow/ifr_engine/antenna.tcl`). The ECO rounds take all fill out for
  their antenna repair and route the whole block again, which can leave
  a new antenna fault. The stage takes out only the fill round each
  faulty pin, adds diodes, routes and fails if a fault remains.

| figure | release 1.2 (r20) | release 1.3 (r24) | how measured |
|---|---|---|---|
| setup, hold at sign-off, every mode and corner | +0.209, +0.032 ns | +0.220, +0.039 ns | sign-off |
| power, HIGH workload, typical and slow | 57.4, 46.8 mW | 58.6, 47.8 mW | `make power` |
| power, HIGH idle, typical and slow | 9.5, 7.6 mW | 10.0, 8.0 mW | `make power` |
| power, LOW mixed traffic, 2GFC rate and idle, typical | 27.9, 23.7, 4.8 mW | 28.5, 24.2, 5.1 mW | `make power` |
| power, LOW mixed traffic, 2GFC rate and idle, slow | 22.8, 19.3, 3.9 mW | 23.3, 19.8, 4.1 mW | `make power` |
| leakage, HIGH workload, typical | 0.060 mW, 0.046 mW of it in the decap cells | 0.059 mW, 0.045 mW of it in the decap cells (53,851 decap_8 at 791 pW and 6,778 decap_4 at 396 pW in the kit's typical Liberty) | `make power` |
| clock insertion, HIGH and LOW, skew | 2.217 to 2.627, 2.220 to 2.630 ns, 0.410 ns | 2.131 to 2.635, 2.135 to 2.638 ns, 0.504 ns | `make check-clock` |
| cells (sign-off's count), cell area | 31,507, 924,038 um2 | 31,415, 932,578 um2 | sign-off |
| utilization by cells and macros, with decap | 61.49%, 92.17% | 61.85%, 92.15% | fill report of the antenna stage |
| decap cells | 61,365, 742,246 um2, 93.0% of the fill | 60,629, 733,143 um2, 92.9% of the fill | fill report of the antenna stage |
| farthest logic cell from an unused spare | 135.9 um (inverter) | 124.6 um (inverter) to 114.9 um (clock gate), limit 150 um | `make check-spares` |
| spare flop on the nearest leaf of flops, of gate copies | 2.627 ns and 0.410 ns; 2.629 ns and 0.802 ns | 2.635 ns and 0.504 ns (unchanged); 2.637 ns and 0.793 ns | `make spare-clock` |
| scan capture: RTL gates seen with enable low and high, flops held and loaded | 74 and 36 of 88, 7,317 and 4,025 | 77 and 42 of 88, 6,647 and 4,553 | `make check-scan-capture` |
| hold delay cells | 926 | 1,031 | `make power` breakdown |
| `scan_en` setup and hold at the gates, worst | +0.453 ns (HIGH slow) and +1.003 ns (HIGH fast) | +0.541 ns (HIGH slow) and +0.813 ns (HIGH fast) | `make check-views` |
| rate switch, RTL, slow and fast SDF: cycles and shortest phase | 2.46 and 2.38, 3.636 ns; 2.48 and 2.40, 3.617 ns; 2.46 and 2.38, 3.628 ns | 2.46 and 2.38, 3.636 ns; 2.48 and 2.40, 3.619 ns; 2.46 and 2.38, 3.629 ns | `make check-rate-switch`, `-netlist`, `-netlist-fast` |
| latency, throughput | 8 and 9 cycles, 2,241 MB/s | 8 and 9 cycles, 2,241 MB/s | bench run workload |

All power figures come from sign-off's power check on the routed netlist
with extracted wires and the bench's activity, with the kit's typical and
slow SRAM models. `make power`, `make spare-clock` and the fill report ran
on r24's final database.

Open:

- Hold delay cells: 1,031 against release 1.0's 793 (`signoff/pending`).
  The new layout needed more than release 1.2's 926 with the same clock
  tree settings.
- Each ECO round takes all fill out and puts it back, so its antenna
  rounds route the whole block again, and this can leave a new antenna
  fault. The antenna stage mends such a fault round its pins,
  but the rounds still take about 20 minutes each.
- Using a spare of channel A takes that kind out of 150 um reach of part
  of the channel, since the channel has one row of groups.
- The scan capture check runs with zero delay.

Release 1.3 rebuilds from its commit: check out ae796e5 and run `make
signoff`. Its final database, `build/ifr_engine/final.odb`, replaces
release 1.2's as the start of the next change on the metal and via layers
alone. The tree holds no script or patch of an earlier metal-only change,
since none was made on release 1.2's database.

## Release 1.2

Release 1.2 is the database of run r20: `make signoff` on commit 186f4c4
from a clean checkout, SIGNOFF PASS with all 29 own checks and their
negative runs, and `runs/signoff.csv` from its `--record`. Release 1.2
prepares the base layers for a later change on the metal and
via layers alone, and keeps the function, latency, pin order and outline
of release 1.1. What changed:

- The register clock gates take `scan_en` as their test enable (commit
  b6a279a): open in shift, following their enables in capture, so scan
  patterns test the enable logic. The hold paths of registers whose load
  condition is their gate's enable became redundant and went (17 places,
  31,507 cells against 37,014 by sign-off's count). Bench, coverage (100%
  of lines and branches) and mutants (29 of 30 and 20 of 20, 28 and 19 by
  the locked bench alone) are as in release 1.1. `make
  check-scan-capture` passes on r20's netlist (74 gates of the RTL seen
  with their enable low and 36 high, 7,317 flops held and 4,025 loaded)
  and its negative run, with the test enable on `scan_mode`, fails.
- 78 spare groups on a 10 by 10 grid (floorplan notes, section Spare
  cells), 1,326 cells and 18,115 um2, about 2% of the cell area, fixed
  before the clock tree and never touched after. `make check-spares`
  passes on r20 (farthest logic cell 135.9 um from a spare inverter, limit
  150 um) and its negative runs fail.
- Decap cells in the fill, placed before detailed routing: on r20 61,365
  decap cells take 742,246 um2, 93.0% of the fill, and the kit's main DRC
  rules found no marker. Utilization is 61.49% by cells (spares among
  them) and macros, 92.17% with the decap cells.
- The gates' test enable tree has a buffer of its own at the `scan_en`
  pin (commit a3894ef), after r17's models read `scan_en` 58 ps off the
  netlist. `make check-views` passes on r20, with `scan_en` at the gates
  +0.453 ns setup and +1.003 ns hold at worst (HIGH slow and fast).
- The netlist simulations leave out every cell whose inputs are all on
  tie nets and whose outputs have no load (the 936 tied spares), since
  Icarus names a cell's paths after the nets on its inputs and cannot
  place the SDF delays of a spare with two inputs on one tie net (design
  review row V1, commit b79612c). The copier stops on such a cell that
  drives a load (`make check-netsim-copy-negative`). On the routed
  database of trial run r19, before its ECO rounds, all eight netlist runs
  (rate switch and four-state, slow and fast SDF, each with its negative
  run) passed with it, and so they did on r20.
- Each own check's positive run ends on one pass line, and each negative
  run names the damaged copy's miss lines and ends on its own pass line,
  so a passing log holds no bare fail line (row V2, commits b79612c and
  acd7539). r18's two stray fail lines came from the scan negative runs.

| figure | release 1.1 (r16) | release 1.2 (r20) | how measured |
|---|---|---|---|
| setup, hold at sign-off, every mode and corner | +0.170, +0.044 ns | +0.209, +0.032 ns | sign-off |
| power, HIGH workload, typical and slow | 57.4, 46.8 mW | 57.4, 46.8 mW | `make power` |
| power, HIGH idle, typical and slow | 9.7, 7.8 mW | 9.5, 7.6 mW | `make power` |
| power, LOW mixed traffic, 2GFC rate and idle, typical | 27.9, 23.7, 4.9 mW | 27.9, 23.7, 4.8 mW | `make power` |
| power, LOW mixed traffic, 2GFC rate and idle, slow | 22.7, 19.4, 4.0 mW | 22.8, 19.3, 3.9 mW | `make power` |
| leakage, HIGH workload, typical | 0.014 mW | 0.060 mW, of which 0.046 mW in the decap cells (54,542 decap_8 at 791 pW and 6,823 decap_4 at 396 pW in the kit's typical Liberty) | `make power` |
| clock insertion, HIGH and LOW, skew | 2.053 to 2.613, 2.074 to 2.634 ns, 0.560 ns | 2.217 to 2.627, 2.220 to 2.630 ns, 0.410 ns | `make check-clock` |
| cells (sign-off's count), cell area | 37,014, 956,084 um2 | 31,507, 924,038 um2 | sign-off |
| utilization by cells and macros, with decap | no fill report | 61.49%, 92.17% | last ECO round's fill report |
| spares, decap | none | 78 groups, 1,326 cells, 18,115 um2; 61,365 decap cells, 742,246 um2, 93.0% of the fill | spare stage, fill report |
| farthest logic cell from an unused spare | none | 135.9 um (inverter) to 120.7 um (clock gate), limit 150 um | `make check-spares` |
| spare flop on the nearest leaf of flops, of gate copies | none | 2.627 ns and 0.410 ns (unchanged); 2.629 ns and 0.802 ns | `make spare-clock` |
| scan capture: RTL gates seen with enable low and high, flops held and loaded | not run | 74 and 36 of 88, 7,317 and 4,025 | `make check-scan-capture` |
| hold delay cells | 1,055 | 926 | `make power` breakdown |
| `scan_en` setup and hold at the gates, worst | not timed | +0.453 ns (HIGH slow) and +1.003 ns (HIGH fast) | `make check-views` |
| rate switch, RTL, slow and fast SDF: cycles and shortest phase | 2.46 and 2.38, 3.636 ns; 2.48 and 2.39, 3.619 ns; 2.46 and 2.38, 3.629 ns | 2.46 and 2.38, 3.636 ns; 2.48 and 2.40, 3.617 ns; 2.46 and 2.38, 3.628 ns | `make check-rate-switch`, `-netlist`, `-netlist-fast` |
| latency, throughput | 8 and 9 cycles, 2,241 MB/s | 8 and 9 cycles, 2,241 MB/s | bench run workload |

All power figures come from sign-off's power check on the routed netlist
with extracted wires and the bench's activity, with the kit's typical and
slow SRAM models. The make power runs used the cell list script of commit
f419e48, which counts the tied spares apart (the script of 186f4c4 stopped
on the unclocked spare flops). r20's sign-off figures are the same as
r18's to the last digit, so the ECO rounds of r18's moved clone built the
same database.

Closed in release 1.2, on commit 186f4c4: design review rows U1 to U3 of
the release 1.1 review and V1 to V6 of the release 1.2 review. Run r18 stays a build run.

Open:

- Hold delay cells: 926 against release 1.0's 793 (`signoff/pending`).
- Each ECO round takes all fill out and puts it back, so its antenna
  rounds route the whole block again (46 and 67 minutes in r20's first
  round, on a loaded machine).
- Using a spare of channel A takes that kind out of 150 um reach of part
  of the channel, since the channel has one row of groups.
- The scan capture check runs with zero delay.

Release 1.2 rebuilds from its commit: check out 186f4c4 and run `make
signoff`. The flow runs at a fixed thread count, and r18 and r20 built it
with the same figures, but a byte-level comparison of two builds was not
made.

## Release 1.1

Release 1.1 is the database of run r16: `make signoff` on commit 26940c7
from a clean checkout, SIGNOFF PASS with all 24 own checks and their
negative runs, and `runs/signoff.csv` from its `--record`. The hand-off
is what that run's `make gds views` built from its database, and `make
check-views` read it back and passed. `signoff run
signoff/ifr_engine.toml --release` on commit 87804a7, which records r16,
with r16's build gave SIGNOFF PASS (30 checks passed, the lock among them,
and every recorded figure within 2% of `runs/signoff.csv`). It cuts the
block's power without changing its function, latency, pin order or
outline. Run r11 first measured release 1.0 with sign-off's own power
check in HIGH and LOW, at the typical and slow corners, for the workload, a
load at the 2GFC group's rate and idle: 82.8 mW for the HIGH workload and
56.0 mW idle at the typical corner, 95% of idle in register clocks and the
tree. What changed:

- Register clock gating (commit f6f6e20): 88 gates (`ifr_clock_gate`, the
  kit's `sg13g2_slgcp_1`) in front of every bank that does not load every
  cycle, 6,657 of the 6,809 flops. The test enable is `scan_mode`, so shift
  and capture clock every flop, and every gated register keeps its own
  load condition, since the engine runs frames in test mode. The change
  was read against the specification by a reviewer with no part in it
  (design review rows P1 to P6), and the locked bench passes all twelve
  runs with unchanged throughput and latency.
- A clock tree planned for the gates (commits 53b29db, 2cf788a, e39f067,
  93d49e8, 4800b71 and 26940c7): each gate is copied for every group of up
  to 64 of its flops, with a buf_8 beside the copy and a buf_4 leaf for
  every 8 flops, so the tree builder sees 540 copies instead of 6,800
  flops. The free flops are balanced to the gated ones in groups within
  100 um, each SRAM is clocked about 0.3 ns ahead of its own write
  registers and gets a buffer of its own when its clock net is far away,
  channel A is balanced 0.1 ns ahead of the rest, and the gates' test
  enable has a tree of its own (runs r12 to r16).
- The ECO rounds lock every cell they leave unchanged while they legalize
  the new ones, so far fewer nets lose their wires (445 instead of 2,760
  in the first round), and stop on any detailed routing violation
  (commit 093aed1, runs r13 and r14).
- The four findings of the release 1.0 review (rows Q1 to Q4): the
  `scan_en` tree is built from its south pin, the rate switch and the
  four-state check also run on the netlist with the fast SDF, the decision
  unit's unreachable mutant has a simulation assertion that every bench
  run reaches, and sign-off feeds the supplies at the crossings of an
  assumed TopMetal2 grid. Review row P6 is closed too: the interface notes
  now say, as the specification does, that read data above a field is
  zero, and `make check-read-zero` checks it.
- `make power` runs sign-off's power check for every mode, corner and
  load, and `scripts/power_breakdown.py` sorts its instance table by clock
  role, bank and unit.

| figure | release 1.0 | release 1.1 | runs |
|---|---|---|---|
| power, HIGH workload, typical (goal at most 66.2 mW) | 82.8 mW | 57.4 mW | r11, r16 |
| power, HIGH idle, typical (goal at most 28.0 mW) | 56.0 mW | 9.7 mW | r11, r16 |
| power, HIGH workload and idle, slow corner | 67.1 and 44.8 mW | 46.8 and 7.8 mW | r11, r16 |
| power, LOW mixed traffic, 2GFC rate and idle, typical | 40.6, 38.1 and 28.1 mW | 27.9, 23.7 and 4.9 mW | r11, r16 |
| power, LOW mixed traffic, 2GFC rate and idle, slow | 32.9, 30.8 and 22.4 mW | 22.7, 19.4 and 4.0 mW | r11, r16 |
| clock buffers always clocked | 1,540 | 597, with 540 gate copies and 2,193 buffers behind them | r11, r16 |
| hold delay cells | 793 | 1,055 (open, see below) | r11, r16 |
| clock insertion and skew, slow SPEF | 1.999 to 2.521 ns (high), 0.522 ns | 2.053 to 2.613 ns (high), 2.074 to 2.634 ns (low), 0.560 ns | r10, r16 |
| setup and hold at sign-off | +0.112 and +0.049 ns | +0.170 and +0.044 ns | r10, r16 |
| `scan_en` setup, netlist and HIGH slow model | -0.012 and -0.046 ns | +1.689 and +1.690 ns | r10, r16 |
| rate switch on the netlist, shortest phase, slow and fast SDF | 3.617 ns (slow SDF only) | 3.619 and 3.629 ns | r10, r16 |
| static IR drop at the assumed TopMetal2 pitch | 0.193% | 0.215% | r11, r16 |
| cells synthesized, cell area placed | 35,515, 918,099 um2 | 37,014, 956,084 um2 | r10, r16 |
| bench, coverage, mutants | 12 of 12, 100%, 29 of 30 and 20 of 20 | 12 of 12, 100%, 29 of 30 and 20 of 20 (28 and 19 by the locked bench alone) | r10, r16 |

All power figures come from sign-off's power check on the routed netlist
with extracted wires and the bench's activity, with the kit's typical and
slow SRAM models. The LOW figures and the supply pitch are in the
integration notes for the top's budget.

The saturated workload's largest share is now the pipeline stages that
load on every beat: 14 banks of about 140 flops take 24 of the 57.4 mW,
and their gates are open whenever a beat is valid (run record r16). A
further power step would start there, with the four skid buffers of the
stream ports (6.4 mW); none was tried in this release.

Open:

- Hold delay cells: 1,055 against release 1.0's 793, an aim of the clock
  tree item that is not met (`signoff/pending`). Three trees were tried:
  SRAMs balanced to the tree's mean (r12: 1,218), each SRAM clocked 0.3 ns
  ahead of its write registers (r14: 1,001), and far SRAMs on a buffer of
  their own (r16: 1,055). 803 of them sit at the SRAM data pins, whose
  hold time is 0.41 ns at the fast corner. Clocking the SRAMs earlier
  still would take more of them away, but the five earliest sinks are
  already SRAMs (from 2.053 ns in HIGH), and the skew of 0.560 ns is close
  to the limit of 0.6 ns.
- At a release, extra benches do not count, so the mutant figure there is
  the locked bench's 28 of 30 and 19 of 20, above the bars of 26 and 14.

Release 1.1 rebuilds from its commit: check out 26940c7 (or 87804a7,
which records it) and run `make signoff`.

## Release 1.0

Release 1.0 is the database of run r10: `make signoff` on commit 121d783
from a clean checkout, SIGNOFF PASS with all 16 own checks and their
negative runs, and `runs/signoff.csv` from its `--record`. The hand-off is
what `make gds views` builds from that database: GDS, the abstract LEF,
the netlist with and without supplies, Liberty for HIGH and LOW at the slow
and fast corners, SPEF and SDF per corner, the three stand-alone mode SDC
files and the pin order. `make check-views` read them back and passed
(the integration notes give the figures the top needs). On commit e343c5a,
which records r10, `make views` rebuilt nothing, since the database and
every script that writes the views are unchanged since r10, and `signoff
run signoff/ifr_engine.toml --release` on that commit and r10's build gave
SIGNOFF PASS (30 checks passed, every recorded figure within 2% of
`runs/signoff.csv`). The commits up to 50f148b change only documents.

Release 1.0 stays buildable from its commit: check out 50f148b (or 121d783)
and run `make signoff`. Run r11 did this up to the ECO rounds with `make
eco` from a clean checkout of 50f148b, and every round read exactly r10's
figures.

## RTL freeze

The RTL was frozen at commit 9627f63, and the die outline that 52%
utilization gave then is 1,924.32 by 1,285.20 um, 2,473,136 um2 (core
1,905.12 by 1,270.08 um, 2,419,655 um2), a goal of the limits since. The
closure change set of commit 9237142 changes the lookup unit for timing and
slew, each change with the report line that asked for it (run record r08):
write registers beside each SRAM, raw reads kept per bank, flop-table reads
at RD. It adds 49,293 um2 of cells, and the outline stays, so the floorplan
now starts at 54.1% (the flow holds the core to the frozen outline, and
`check-floorplan` fails any other). An RTL change needs a reason from a
report, a review or a failing test.

## Building

The project needs these installed tools: `signoff` (the sign-off command,
which judges every result), Yosys with its built-in `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout with its Python module (named by
`PYTHON_EXE`) and GNU make, with the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`. Build products go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the design description, bench, coverage and mutants, the own rate-switch, four-state and read-zero checks on the RTL, the flow through placement, the early sign-off on the placed database, the floorplan and scan check, and the spare check on the spare stage's database |
| `make signoff` | everything below from a clean checkout, the full sign-off run with `--record` and every own check (2 h 48 min for r10, 1 h 34 min for r16, 3 h 21 min for r24, most of it in the detailed router) |
| `make synth floorplan place` | synthesis with scan flops, outline, macros, pins and power grid, placement with timing in all three modes |
| `make scan spares cts grt` | chain stitching, the spare groups, clock tree with repair at both corners, global route with repair |
| `make route eco gds` | detailed route with antenna repair and fill (decap cells among it), the ECO rounds of `flow/ifr_engine/eco_settings.tcl` on wires extracted as sign-off extracts them, the antenna stage that mends what the rounds leave round the faulty pins alone, GDS |
| `make views` | netlist, LEF, Liberty per functional mode and corner, SPEF and SDF per corner, the three stand-alone SDC files and the pin order, in `build/ifr_engine/views/` |
| `make check-views` | the views read back as the top-level owner reads them, with port slacks from each Liberty model against the routed netlist's |
| `make check-floorplan` | floorplan, settings and scan chain check of the placed and stitched design |
| `make check-clock` | insertion delay and skew to every flop and SRAM clock pin on the final database, high and low modes |
| `make check-scan` | shift simulation through every chain of the final netlist |
| `make check-scan-capture` | capture simulation of the final netlist: with `scan_en` low, a bank holds when its gate's enable is low and loads when it is high; the negative run takes the gates' test enable from `scan_mode` |
| `make check-spares` | every spare group with its cells, each kind's reach to the farthest logic cell (at most 150 um), ties, and the spares unchanged since the spare stage |
| `make spare-clock` | what clocking each spare flop from its nearest free leaf of the tree would cost in insertion delay and skew |
| `make check-rate-switch`, `check-rate-switch-netlist` | switch time, shortest `eng_clk` phase and frames against the model, on the RTL and on the final netlist with SDF delays |
| `make check-four-state`, `check-four-state-netlist` | four-state simulation in which no control output may be unknown after reset |
| `make check-rate-switch-netlist-fast`, `check-four-state-netlist-fast` | the same netlist runs with the fast-corner SDF |
| `make check-read-zero` | a configuration bench that writes every table with all data bits set and checks that reads return zero above each field; its negative run clears no bits |
| `make check-decide-assertion` | the bench's runs with the decision unit's parse record assertion; its negative run bypasses the parse queue |
| `make power` | sign-off's power check in HIGH and LOW, typical and slow corner, for the workload, the 2GFC rate and idle, with a breakdown by clock role, bank and unit |
| `make feed-points` | the supply feed points of the assumed TopMetal2 grid for sign-off's IR drop check (`signoff/ifr_engine.feeds.toml`) |

Each own check has a `-negative` target that must fail on a damaged input.
A stage is redone only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of `ifr_engine`, one module per file |
| `model/` | the frame-level reference model used by the bench |
| `tb/` | the self-checking top-level bench and frame builders |
| `tests/` | benches of the own checks (rate switch, four-state, scan shift and capture, read-zero, power) and the extra configuration and rewrite-walk benches |
| `constraints/` | SDC for the modes high, low and shift |
| `flow/` | the Tcl flow library and the block's setup, floorplan, clock and ECO files |
| `mk/` | make rules of the later stages and the own checks |
| `scripts/` | the project's own checks and the netlist copier for their simulations |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, microarchitecture, interface, integration, floorplan, clocking and design review |
| `runs/` | the table of runs, run records, sign-off records and layout pictures |
