include = "signoff/incheon_qtr_four_lane_130.limits.toml"
design = "designs/incheon_qtr_four_lane_130.json"
name = "incheon_qtr_four_lane_130_extra_rules"

# The LU.c group took 3.6 hours on one core on the release's smaller die, past the default time-out of 180 minutes
patience = 6

# The kit's extra DRC rules, which the main configuration leaves out because they run on one core for hours. Only
# drc is run from this file, on the speed grade's final layout.
[files]
synth = "build/ihp_four_lane_130/synth/incheon_qtr.v"
def = "build/ihp_four_lane_130/final/incheon_qtr.def"
gds = "build/ihp_four_lane_130/final/incheon_qtr.gds"

[[mode]]
name = "func"
sdc = ["constraints/ihp_four_lane_130/func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[decks]
extra_rules = true
