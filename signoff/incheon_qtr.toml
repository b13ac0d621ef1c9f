include = "signoff/incheon_qtr.limits.toml"
design = "designs/incheon_qtr.json"

[files]
synth = "build/ihp/synth/incheon_qtr.v"
def = "build/ihp/final/incheon_qtr.def"
gds = "build/ihp/final/incheon_qtr.gds"

[[mode]]
name = "func"
sdc = ["constraints/ihp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ihp/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The scan ports carry nothing in functional mode, but they stay timed there with a half-period budget.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into eight chains after the first global placement"
