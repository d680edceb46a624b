include = "signoff/dinard_mps.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/dinard_mps.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Test-mode port budgets of the specification: the scan ports take 40% of
# their chain's clock period, and the functional ports, which the tester
# holds or ignores in the test modes, take the shorter of their own budgets
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# The extra rules run on one core and take over an hour on this die; a
# release run leaves them out too
[decks]
extra_rules = false
