include = "signoff/incheon_qtr_four_lane.limits.toml"
design = "designs/incheon_qtr_four_lane.json"

[files]
synth = "build/ihp_four_lane/synth/incheon_qtr.v"
def = "build/ihp_four_lane/final/incheon_qtr.def"
gds = "build/ihp_four_lane/final/incheon_qtr.gds"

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

# The extra rules run on one core for hours on this die, and a release of over 10,000 cells leaves them out too; they
# run once on the final layout in a run of their own (signoff/incheon_qtr_four_lane_extra_rules.toml).
[decks]
extra_rules = false

# POWER
# The chip's TopMetal2 straps are assumed horizontal and 150 um apart (y = 75 to 1425 um), each feeding every
# TopMetal1 strap of its own net where they cross. The idle-power check runs the same analysis with -D power_test=idle,
# and each run's window is its steady part, between the figures that the bench prints.
[vars]
power_test = "workload"

[power]
workload = "+test=$power_test"
from_ns = "${power_test}_start_ns"
to_ns = "${power_test}_end_ns"
