include = "signoff/incheon_qtr.limits.toml"
design = "designs/incheon_qtr.json"
name = "incheon_qtr_metal_eco_extra_rules"

# The LU.c group took 3.6 hours on one core on the release layout, which has the same die, past the default time-out
# of 180 minutes
patience = 4

# The kit's extra DRC rules on the metal-only ECO layout (make metal-eco), which the ECO's own configuration leaves
# out because they run on one core for hours. Only drc is run from this file.
[files]
synth = "build/ihp/synth/incheon_qtr.v"
def = "build/ihp/metal_eco/incheon_qtr.def"
gds = "build/ihp/metal_eco/incheon_qtr.gds"

[[mode]]
name = "func"
sdc = ["constraints/ihp/func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[decks]
extra_rules = true
