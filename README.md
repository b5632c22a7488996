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

Release 1.0 is **signed off**: run r10, one `make signoff` from a clean
checkout of commit 121d783, gave SIGNOFF PASS with every one of the
project's own checks passing (see Release 1.0 below). The main branch now
carries the release 1.1 work, which cuts the block's power with register
clock gating and a clock tree planned for it. That design is built to
routing and measured for power (runs r12 and r13), but it has not yet been
through `make signoff`, so release 1.1 is **not signed off** (see Release
1.1 below). Each figure below names its run, and the pictures are of
release 1.0.

| target | specification | measured | run |
|---|---|---|---|
| setup slack, high mode, slow corner, 5% OCV, extracted | 0 | +0.112 ns (`scan_en` to a scan enable pin); -0.316 ns in r07 and -0.236 ns in r08 | r10, sign-off |
| setup slack, low and shift modes, slow corner | 0 | +2.836 ns | r10, sign-off |
| hold slack, every mode, slow and fast | 0 | +0.049 ns (fast corner) | r10, sign-off |
| slew, capacitance and fanout limits | none over | none over at any corner; worst slew 0.545 ns of 0.595, worst load 294 fF of 300 | r10, sign-off |
| first-beat latency, IN to OUT register | at most 9 cycles | 8 cycles | r10, bench run workload |
| last-beat latency, with the new CRC | at most 11 cycles | 9 cycles | r10, bench run workload |
| sustained throughput, line bytes | at least 1,700 MB/s | 2,241 MB/s | r10, bench run workload |
| outline | 1.5:1 rectangle | core 1,905.12 by 1,270.08 um (1.500), die 1,924.32 by 1,285.20 um, fixed at RTL freeze | r06 to r10 |
| starting utilization | 52% | 52.08% at RTL freeze, which sized the outline (r06); 54.11% at the floorplan and 58.52% placed with the closure RTL on that outline | r06, r10 |
| size | about 31,000 cells planned (62,000 ceiling) | 35,515 cells synthesized at `VF_CONTEXTS` = 16, by sign-off's count; 918,099 um2 of cells placed | r10 |
| coverage of the RTL | 90% of lines and branches | 100% of lines and branches | r10, sign-off |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | r10, sign-off |
| clock insertion delay and skew, high and low | at most 2.7 ns and 0.6 ns | 1.999 to 2.521 ns (high), 1.995 to 2.517 ns (low), skew 0.522 ns, on the slow-corner SPEF with 12% more capacitance | r10, `make check-clock` |
| static IR drop | at most 3% per rail | 0.114% (VDD), 0.116% (VSS), fed over every TopMetal1 pin | r10, sign-off |
| rate switch, RTL and netlist | within 8 slow cycles, no phase under 3.6 ns, frames match the model | RTL: 2.46 and 2.38 cycles, 3.636 ns; final netlist with slow-corner SDF: 2.48 and 2.40 cycles, 3.617 ns; 33 frames match the model in both | r10, `make check-rate-switch check-rate-switch-netlist` |
| no unknown control output after reset | none | none on the RTL and none on the final netlist with slow-corner SDF (`in_ready` after 260 cycles, `scan_out` at 0 with `scan_mode` low) | r10, `make check-four-state check-four-state-netlist` |
| scan | 16 chains within 10% | 16 chains of 425 or 426 flops (6,802), every chain shifts on the final netlist, `scan_out` gated by `scan_mode` | r10, `make check-scan check-floorplan` |
| DRC and LVS | clean | clean: the kit's main DRC rules and LVS (the SRAMs are black boxes, density was not checked) | r10, sign-off |
| power | no target | 82.8 mW from the workload, typical corner | r10, sign-off |
| power, release 1.1 goal: HIGH workload, typical corner | at most 66.2 mW (20% under 1.0) | 56.6 mW on r12's first ECO round, not signed off | r12, sign-off's power check |
| power, release 1.1 goal: HIGH idle, typical corner | at most 28.0 mW (half of 1.0's 56.0 mW) | 8.8 mW on r12's first ECO round, not signed off | r12, sign-off's power check |
| static IR drop at the assumed TopMetal2 feed pitch (200 um per supply) | at most 3% per rail | 0.193% on release 1.0's database | r11, sign-off |

## Status

The status below is that of release 1.0. Release 1.1 keeps all of it and
changes what its own section says.

The whole design is built at full size, with all seven SRAMs, from RTL to
GDS: synthesis with scan flops, the floorplan and power grid, placement
with the SRAM capture flops in front of their pins, 16 scan chains stitched
in placement order with `scan_out` gated by `scan_mode`, one clock tree
behind the rate mux and the test mux for all three modes, global and
detailed routing on Metal2 to Metal5, antenna repair, fill without decap,
and ECO rounds on wires extracted as sign-off extracts them (run r10).
`signoff/pending` is empty.

The setup miss of r07 and r08 sat on the R2P correction paths, whose wires
detour round the macro rows. The ECO rounds time the nets they change on
Steiner trees, which do not follow the detour, so they left weak cells on
those nets. Each round now buffers every cell on a failing path whose own
delay on the extracted wires is over 0.5 ns before it repairs (run record
r09, which also records two attempts that did not work).

Points for the user of the block:

- `scan_en` now has the least setup slack of any path, +0.112 ns at
  sign-off in the high mode. Timed with the hand-off SDC and the views'
  SPEF it reads -0.012 ns on the netlist and -0.046 ns on the high, slow
  model, both without the rate mux credit. In the functional modes
  `scan_en` is held low. The integration notes say how the top can time it.
- DRC ran the kit's main rules. The extra rules are left out, as sign-off
  does at a release of more than 10,000 cells; they ran with no marker on
  r07.
- The bench's twelve runs pass on the RTL, coverage is 100% of lines and
  branches, and 29 of 30 and 20 of 20 mutants are caught. The one survivor
  that is not proved equivalent by the sign-off tool
  (`u_decide.parse_empty` in `mt_release`) is, by reading, unreachable: a
  first beat at MT always has its parse record queued. It is listed here
  rather than hidden.
- The flow reads revision 0.1.4 of the kit's cell library, and sign-off
  reads revision 0.1.3 from the OpenROAD flow's platform folder. On the
  same database the flow's worst setup slack is about 0.11 ns below
  sign-off's, so the flow errs on the safe side.
- Release 1.0's static IR drop was judged with both supplies fed over all
  of their TopMetal1 pin shapes. Sign-off now feeds them at the crossings
  of an assumed TopMetal2 grid, each supply every 200 um, and reads 0.193%
  on release 1.0's database (run r11); the integration notes state the
  assumption. The SPEF views carry the corner's capacitance scale on the
  kit's one, nominal, set of extraction rules.
- `VF_CONTEXTS` is 16, the accepted value nearest the planned size, since
  32 gave 38,525 cells (run r01). At 16 the design is 15% above the planned
  31,000 cells, and the documents give the corrected size.
- A link-service or name-server request whose command code is not before
  its CRC word goes to the control processor unchanged, and a counter read
  returns the counts of every frame ahead of its configuration frame. The
  interface description gives both, and the bench checks them exactly.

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

## Release 1.1 (in progress, not signed off)

Release 1.1 cuts the block's power without changing its function, latency,
pin order or outline. Run r11 measured release 1.0 with sign-off's own
power check in HIGH and LOW, at the typical and slow corners, for the
workload, a load at the 2GFC group's rate and idle: 82.8 mW for the HIGH
workload and 56.0 mW idle at the typical corner, 95% of idle in register
clocks and the tree. What changed:

- Register clock gating (commit f6f6e20): 88 gates (`ifr_clock_gate`, the
  kit's `sg13g2_slgcp_1`) in front of every bank that does not load every
  cycle, 6,657 of the 6,809 flops. The test enable is `scan_mode`, so shift
  and capture clock every flop, and every gated register keeps its own
  load condition, since the engine runs frames in test mode. The change
  was read against the specification by a reviewer with no part in it
  (design review rows P1 to P6), and the locked bench passes all twelve
  runs with unchanged throughput and latency.
- A clock tree planned for the gates (commits 53b29db, 2cf788a and
  e39f067): each
  gate is copied for every group of up to 64 of its flops, with a buf_8
  beside the copy and a buf_4 leaf for every 8 flops, so the tree builder
  sees about 540 copies instead of 6,800 flops and builds about 170
  buffers above them. The free flops and SRAMs are balanced to the gated
  flops, each SRAM is clocked 0.3 ns ahead of its own write registers, and
  the gates' test enable gets a tree of its own.
- The four findings of the release 1.0 review (rows Q1 to Q4): the
  `scan_en` tree is built from its south pin, the rate switch and the
  four-state check also run on the netlist with the fast SDF, the decision
  unit's unreachable mutant has a simulation assertion that every bench
  run reaches, and sign-off feeds the supplies at the crossings of an
  assumed TopMetal2 grid.
- `make power` runs sign-off's power check for every mode, corner and
  load, and `scripts/power_breakdown.py` sorts its instance table by clock
  role, bank and unit.

| figure | release 1.0 | release 1.1 work | run |
|---|---|---|---|
| power, HIGH workload, typical (goal at most 66.2 mW) | 82.8 mW | 56.6 mW | r11, r12 |
| power, HIGH idle, typical (goal at most 28.0 mW) | 56.0 mW | 8.8 mW | r11, r12 |
| power, HIGH workload and idle, slow corner | 67.1 and 44.8 mW | 46.1 and 7.1 mW | r11, r12 |
| power, LOW mixed traffic, 2GFC rate and idle, typical | 40.6, 38.1 and 28.1 mW | 27.5, 23.3 and 4.5 mW | r11, r12 |
| power, LOW mixed traffic, 2GFC rate and idle, slow | 32.9, 30.8 and 22.4 mW | 22.4, 19.0 and 3.6 mW | r11, r12 |
| clock tree buffers always switching | 1,540 | about 170, and 540 gate copies | r11, r12 |
| hold delay cells | 793 | 1,218 (more, see below) | r11, r12 |
| bench, coverage, mutants | 12 of 12, 100%, 29 of 30 and 20 of 20 | 12 of 12, 100%, 29 of 30 and 20 of 20 with the extra bench `config_stall` (28 of 30 and 19 of 20 without it) | r10, sign-off `--only` on the RTL |
| static IR drop at the assumed TopMetal2 pitch | 0.193% | not measured | r11 |

Open:

- `make signoff` has not been run on the release 1.1 design, so SIGNOFF
  PASS in high, low and shift, the latency and throughput on the
  netlist, insertion and skew on the final database, the rate switch, the
  scan chains, four-state, IR drop, DRC, LVS and the views are all still
  to be shown for it. The release run (`signoff run --release`), the
  rebuilt views and the integration notes' release 1.1 figures follow that
  run.
- r12's power figures come from a database whose first ECO round still
  had 551 slew misses at the gates' test enable pins, fixed in the flow
  afterwards; they carry no switching power, since `scan_mode` is
  constant.
- The database of r13, with the test enable tree, stopped in its first
  ECO round: the incremental global route found the congestion too high
  (GRT-0232) after 152 slow-stage buffers and repairs, where the full
  global route had no overflow. Its diagnosis and fix are the next work,
  ahead of the release run (run record r13).
- Hold delay cells rose from 793 to 1,218 in r12, nearly all at the R2P
  data pins, because the R2P macros were balanced to the tree's mean while
  their write registers sit earlier. The clock stage now clocks each SRAM
  0.3 ns ahead of its own write registers, which took the SRAM data pins
  from 851 to 661 delay cells at the tree step of r13 (not yet routed).
  The tree item's aim of fewer delay cells than 1.0 is not met yet.
- At a release, extra benches do not count, so the mutant figure there is
  the locked bench's 28 of 30 and 19 of 20, above the bars of 26 and 14.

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
| `make ci` | the test command: sign-off of the design description, bench, coverage and mutants, the own rate-switch and four-state checks on the RTL, the flow through placement, the early sign-off on the placed database and the floorplan and scan check |
| `make signoff` | everything below from a clean checkout, the full sign-off run with `--record` and every own check (2 h 48 min for r10) |
| `make synth floorplan place` | synthesis with scan flops, outline, macros, pins and power grid, placement with timing in all three modes |
| `make scan cts grt` | chain stitching, clock tree with repair at both corners, global route with repair |
| `make route eco gds` | detailed route with antenna repair and fill, the ECO rounds of `flow/ifr_engine/eco_settings.tcl` on wires extracted as sign-off extracts them, GDS |
| `make views` | netlist, LEF, Liberty per functional mode and corner, SPEF and SDF per corner, the three stand-alone SDC files and the pin order, in `build/ifr_engine/views/` |
| `make check-views` | the views read back as the top-level owner reads them, with port slacks from each Liberty model against the routed netlist's |
| `make check-floorplan` | floorplan, settings and scan chain check of the placed and stitched design |
| `make check-clock` | insertion delay and skew to every flop and SRAM clock pin on the final database, high and low modes |
| `make check-scan` | shift simulation through every chain of the final netlist |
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
| `tests/` | benches of the own checks (rate switch, four-state, scan shift) |
| `constraints/` | SDC for the modes high, low and shift |
| `flow/` | the Tcl flow library and the block's setup, floorplan, clock and ECO files |
| `mk/` | make rules of the later stages and the own checks |
| `scripts/` | the project's own checks and the netlist copier for their simulations |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, microarchitecture, interface, integration, floorplan, clocking and design review |
| `runs/` | the table of runs, run records, sign-off records and layout pictures |
