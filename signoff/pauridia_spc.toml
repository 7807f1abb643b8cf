# Pauridia-SPC sign-off configuration, one file for both variants
include = ["signoff/pauridia_spc.limits.toml", "signoff/$variant.toml"]
name = "pauridia_spc-$variant"
design = "design.json"
patience = 3

[vars]
variant = "base"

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

# Scan chains and their enable are stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after the floorplan"

[power]
workload = "test=workload"
mode = "func"
