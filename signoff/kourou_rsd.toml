# Kourou-RSD sign-off configuration
include = "signoff/kourou_rsd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/kourou_rsd.v"
odb = "build/flow/final/kourou_rsd.odb"
gds = "build/flow/final/kourou_rsd.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# kit macros
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after placement"

[power]
workload = "test=workload"
