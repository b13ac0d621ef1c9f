include = "signoff/incheon_qtr_sky130.limits.toml"
design = "designs/incheon_qtr_sky130.json"

[files]
synth = "build/sky130/synth/incheon_qtr_sky130.v"

[[mode]]
name = "func"
sdc = ["constraints/sky130/func.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
