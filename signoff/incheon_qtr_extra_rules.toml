include = "signoff/incheon_qtr.limits.toml"
design = "designs/incheon_qtr.json"
name = "incheon_qtr_extra_rules"

# The LU.c group takes 3.6 hours on one core on this die, past the default time-out of 180 minutes
patience = 4

# The kit's extra DRC rules, which the main configuration leaves out because they run on one core for over an hour
# on this die. Only drc is run from this file, on the same layout.
[files]
synth = "build/ihp/synth/incheon_qtr.v"
def = "build/ihp/final/incheon_qtr.def"
gds = "build/ihp/final/incheon_qtr.gds"

[[mode]]
name = "func"
sdc = ["constraints/ihp/func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[decks]
extra_rules = true
