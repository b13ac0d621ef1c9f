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
