include = "signoff/nalanda_cpl.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/nalanda_cpl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nalanda_cpl.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"
