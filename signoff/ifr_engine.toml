# Sign-off of the flat block ifr_engine
include = "signoff/ifr_engine.limits.toml"
design = "design.json"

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
stage = "synthesis"
reason = "the flow maps every engine flop to a scan flop and stitches the chains after placement"

[power]
workload = "test=workload"
