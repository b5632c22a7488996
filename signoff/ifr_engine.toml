# Sign-off of the flat block ifr_engine
# The supplies are fed where the chip's TopMetal2 straps cross the block's
# TopMetal1 straps, as the integration notes assume (make feed-points).
include = ["signoff/ifr_engine.limits.toml", "signoff/ifr_engine.feeds.toml"]
design = "$design"
# pll_div2_clk is pll_clk divided in the chip PLL and edge-aligned with it.
related_clocks = [["pll_clk", "pll_div2_clk"]]

[files]
synth = "build/ifr_engine/synth.v"
odb = "build/ifr_engine/final.odb"
gds = "build/ifr_engine/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "high"
sdc = ["constraints/high.sdc"]

[[mode]]
name = "low"
sdc = ["constraints/low.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis maps every engine flop to a scan flop with its scan input tied, and the chains are stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
to = ["u_clocking.fast_select_sync_reg", "u_clocking.slow_select_sync_reg"]
gated_by = ["u_clocking.fast_enable_reg", "u_clocking.slow_enable_reg"]
reason = "rate_sel is asynchronous; each side of the rate mux takes it through two flip-flops, gated by the other side's enable so that one gate closes before the other opens"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["high", "low"]
reason = "rst_n is asserted asynchronously and released through a two-stage synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in SHIFT the reset synchronizers are held clear and bypassed, so rst_n resets every flip-flop directly; the test controller keeps it released while scan_clk runs"

# Reads of every table, the fourth command of a frame above all, made to wait at MT by a stalled egress
[[extra_bench]]
top = "config_stall_tb"
files = ["model/ifr_model.sv", "tb/ifr_frames.sv", "tests/config_stall/config_stall_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Rewrite requests whose lists end past the end beat, with a frame right behind, or
# past frame byte 512
[[extra_bench]]
top = "rewrite_walk_tb"
files = ["model/ifr_model.sv", "tb/ifr_frames.sv", "tests/rewrite_walk/rewrite_walk_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# The power check measures other modes, corners and loads by -D (make
# power-signoff), and the main run takes the defaults.
[vars]
design = "design.json"
power_mode = "high"
power_corner = "typ_1p20V_25C"
power_workload = "test=workload"

# Release 1.1's own goal: 20% under release 1.0's 82.8 mW (run r10)
[[goal]]
figure = "power_mw"
max = 66.2

[power]
mode = "$power_mode"
corner = "$power_corner"
workload = "$power_workload"

# The kit's extra rules are left out, as at a release of a block of over
# 10,000 cells; they ran with no marker on run r07.
[decks]
extra_rules = false
