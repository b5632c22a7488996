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

![placed layout](runs/images/placed.png)

The design is **not signed off**. Each figure below names its run. The
placement figures come from commit c62e178 and the bench, coverage and
mutant figures from commit ea6ed02, which has the same RTL.

| target | specification | measured | run |
|---|---|---|---|
| setup slack, high mode, slow corner, placed with ideal clocks | at least -0.36 ns before the clock tree, 0 at sign-off | +0.025 ns (TNS 0) | r03 |
| setup slack, low and shift modes, placed | 0 at sign-off | +2.876 ns | r03 |
| hold slack, placed, all modes | 0 at sign-off | +0.018 ns (not yet repaired) | r03 |
| first-beat latency, IN to OUT register | at most 9 cycles | 8 cycles | bench run workload, CI |
| last-beat latency, with the new CRC | at most 11 cycles | 9 cycles | bench run workload, CI |
| sustained throughput, line bytes | at least 1,700 MB/s | 2,241 MB/s | bench run workload, CI |
| outline | 1.5:1 rectangle | 1,905.12 by 1,270.08 um core, 1.500 | r03 |
| starting utilization | 52% | 51.9% at the floorplan, 56.2% placed | r03 |
| size | about 31,000 cells planned (62,000 ceiling) | 34,375 cells at `VF_CONTEXTS` = 16 | r01, r03 |
| coverage of the RTL | 90% of lines and branches | 100% (919 lines, 443 branches) | sign-off coverage, CI |
| mutants | 26 of 30 and 14 of 20 | 49 of 51 caught | sign-off mutants, CI |
| clock insertion delay and skew, high and low | at most 2.7 ns and 0.6 ns | 2.538 and 2.547 ns, skew 0.425 ns, with placement parasitics after the tree (the routed database is open) | r04, `make check-clock` |
| static IR drop | at most 3% per rail | not measured (no routed database yet) | |
| rate switch, RTL | within 8 slow cycles, no phase under 3.6 ns | 2.46 cycles to LOW, 2.38 to HIGH, shortest phase 3.636 ns (zero-delay simulation; the netlist run with SDF delays is open) | `make check-rate-switch`, CI |
| no unknown control output after reset, RTL | none | none in 338 samples; `in_ready` rises 259 cycles after reset | `make check-four-state`, CI |
| scan | 16 chains within 10% | 16 chains of 378 or 379 flops (the shift simulation is open) | r04 |

## Status

The RTL, the reference model, the self-checking bench and the flow through
detailed placement are complete for the whole design at full size, with all
seven SRAMs. The bench's twelve runs pass on the RTL, cover every line and
branch, and catch 49 of 51 mutants. The one survivor that is not proved
equivalent by the sign-off tool (`u_decide.parse_empty` in `mt_release`)
is, by reading, unreachable: a first beat at MT always has its parse record
queued. It is listed here rather than hidden. The placed design meets the
setup target in all three modes with 25 ps to spare in high and passes the early sign-off of its
constraints.

The first run past placement (r04) stitched the 16 chains, built the clock
tree within its insertion and skew targets, and routed globally with no
overflow, but high-mode setup at global route was -1.962 ns and hold
-0.331 ns, because routes detour round the macro rows. Repair with
global-route parasitics (r05) brought them to -1.392 ns and -0.226 ns, and
the repair's own session saw -0.328 ns, a gap not yet explained.

Open, in `signoff/pending`: timing at global route, detailed routing, GDS
and the full sign-off run, the clock check on the routed database, the scan
shift simulation, and the rate-switch and four-state checks on the final
netlist (both pass on the RTL).

`VF_CONTEXTS` is 16, the accepted value nearest the planned size, since 32
gave 38,525 cells (run r01). At 16 the design is still 11% above the planned
31,000 cells, and the documents give the corrected size.

The bench counts counter reads made right behind exception frames as
including them, which is stricter than the interface description allows.
A link-service or name-server request whose command code falls in its CRC
word or in the unused words of its end beat takes the template those bytes
select. The integration notes ask the buffer manager never to send such
frames.

## Building

The project needs these installed tools: `signoff` (the sign-off command,
which judges every result), Yosys with its built-in `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout and GNU make, with the IHP SG13G2 kit
in `$PDK_ROOT/ihp-sg13g2`. Build products go to `build/`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the design description and the bench, the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make synth` | synthesis with scan flops, `build/ifr_engine/synth.v` |
| `make floorplan` | outline, macros, pins and power grid, `build/ifr_engine/floorplan.odb` |
| `make place` | global and detailed placement with timing in all three modes, `build/ifr_engine/placed.odb` |
| `make check-floorplan` | the floorplan and settings check of the placed design |
| `make check-rate-switch` | switch time and shortest `eng_clk` phase of the rate mux, in simulation |
| `make check-four-state` | a four-state Icarus simulation in which no control output may be unknown after reset |
| `make scan cts grt` | chain stitching, clock tree with repair at both corners, global route (not in CI) |
| `make check-clock` | insertion delay and skew to every flop and SRAM clock pin, high and low modes |

A stage is redone only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of `ifr_engine`, one module per file |
| `model/` | the frame-level reference model used by the bench |
| `tb/` | the self-checking top-level bench and frame builders |
| `constraints/` | SDC for the modes high, low and shift |
| `flow/` | the Tcl flow library and the block's setup, floorplan, clock and ECO files |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, microarchitecture, interface, integration, floorplan, clocking and design review |
| `runs/` | the table of runs, run records and layout pictures |
