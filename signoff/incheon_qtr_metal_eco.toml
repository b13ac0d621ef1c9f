include = "signoff/incheon_qtr.limits.toml"
design = "designs/incheon_qtr.json"
name = "incheon_qtr_metal_eco"

# The metal-only ECO of the release layout (make metal-eco), judged against that layout
[files]
synth = "build/ihp/synth/incheon_qtr.v"
def = "build/ihp/metal_eco/incheon_qtr.def"
gds = "build/ihp/metal_eco/incheon_qtr.gds"

# Spare cells and new wires alone: every cell of the release layout keeps its place, and the grid's top layers
# stay as they are
[frozen]
start = "build/ihp/final/incheon_qtr.def"
keep = ["ports", "logic", "clock_tree", "placement", "base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1"]

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "apb_presetn"]
reason = "scan mode bypasses the reset synchronizers and the tester holds both resets inactive while it shifts"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ang_data[63]"]
reason = "bit 63 of the angle word is reserved and reads 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers and windows are word-aligned, so the byte address bits are ignored"

[decks]
extra_rules = false
