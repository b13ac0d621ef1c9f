include = "signoff/incheon_qtr_sky130_four_lane.limits.toml"
design = "designs/incheon_qtr_sky130_four_lane.json"

[files]
synth = "build/sky130_four_lane/synth/incheon_qtr_sky130_four_lane.v"

[[mode]]
name = "func"
sdc = ["constraints/sky130/func.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge", "u_apb_bridge.request"]
reason = "four-phase handshake of the APB bridge; each level passes a two-flop synchronizer on the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write", "u_apb_bridge.held_addr", "u_apb_bridge.held_wdata"]
reason = "the APB half holds the transfer from before the request rises until the acknowledge returns; the core half copies it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_err", "u_apb_bridge.response_rdata"]
reason = "the core half holds the response from before the acknowledge rises until the request falls; the APB half loads PRDATA and PSLVERR only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
reason = "outside reset, sampled by the core reset synchronizer, whose assertion is synchronous too"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_presetn"]
reason = "outside reset, asserted asynchronously and released through the APB reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_apb_reset.u_stage2", "u_core_reset.g_third_stage.u_stage3"]
reason = "each domain's synchronized reset reaches the other domain only through a two-flop level synchronizer on that domain's clock"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ang_data[63]"]
reason = "bit 63 of the angle word is reserved and reads 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers and windows are word-aligned, so the byte address bits are ignored"
