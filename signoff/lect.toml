include = ["signoff/lect.limits.toml", "signoff/lect.feed.toml"]
design = "design.json"

[files]
synth = "build/lect/1_synth.v"
odb = "build/lect/6_final.odb"
gds = "build/lect/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lect_func.sdc"]
vars = { CORE_PERIOD = "7.518" }

[[mode]]
name = "shift"
sdc = ["constraints/lect_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with the outputs tied low, and the chains are stitched by location after global placement"
