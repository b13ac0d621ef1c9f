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
reason = "scan mode bypasses the reset synchronizers; the tester releases each reset no earlier than a rising edge of its own clock, which the removal checks at every clear pin time"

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
# The chip's TopMetal2 straps are assumed horizontal and 150 um apart (y = 75 to 1575 um), each feeding every
# TopMetal1 strap of its own net where they cross. The source lists are written by scripts/power_sources.py from the
# layout's TopMetal1 straps. The idle-power check runs the same analysis with -D power_test=idle,
# and each run's window is its steady part, between the figures that the bench prints.
[vars]
power_test = "workload"

[power]
workload = "+test=$power_test"
from_ns = "${power_test}_start_ns"
to_ns = "${power_test}_end_ns"
sources.VDD = [["TopMetal1", 45.36, 75.0], ["TopMetal1", 120.96, 75.0], ["TopMetal1", 196.56, 75.0], ["TopMetal1", 272.16, 75.0], ["TopMetal1", 347.76, 75.0], ["TopMetal1", 423.36, 75.0], ["TopMetal1", 498.96, 75.0], ["TopMetal1", 574.56, 75.0], ["TopMetal1", 650.16, 75.0], ["TopMetal1", 725.76, 75.0], ["TopMetal1", 801.36, 75.0], ["TopMetal1", 876.96, 75.0], ["TopMetal1", 952.56, 75.0], ["TopMetal1", 1028.16, 75.0], ["TopMetal1", 1103.76, 75.0], ["TopMetal1", 1179.36, 75.0], ["TopMetal1", 1254.96, 75.0], ["TopMetal1", 1330.56, 75.0], ["TopMetal1", 1406.16, 75.0], ["TopMetal1", 1481.76, 75.0], ["TopMetal1", 1557.36, 75.0], ["TopMetal1", 1632.96, 75.0], ["TopMetal1", 1708.56, 75.0], ["TopMetal1", 1784.16, 75.0], ["TopMetal1", 1859.76, 75.0], ["TopMetal1", 1935.36, 75.0], ["TopMetal1", 2010.96, 75.0], ["TopMetal1", 2086.56, 75.0], ["TopMetal1", 2162.16, 75.0], ["TopMetal1", 2237.76, 75.0], ["TopMetal1", 2313.36, 75.0], ["TopMetal1", 2388.96, 75.0], ["TopMetal1", 2464.56, 75.0], ["TopMetal1", 45.36, 225.0], ["TopMetal1", 120.96, 225.0], ["TopMetal1", 196.56, 225.0], ["TopMetal1", 272.16, 225.0], ["TopMetal1", 347.76, 225.0], ["TopMetal1", 423.36, 225.0], ["TopMetal1", 498.96, 225.0], ["TopMetal1", 574.56, 225.0], ["TopMetal1", 650.16, 225.0], ["TopMetal1", 725.76, 225.0], ["TopMetal1", 801.36, 225.0], ["TopMetal1", 876.96, 225.0], ["TopMetal1", 952.56, 225.0], ["TopMetal1", 1028.16, 225.0], ["TopMetal1", 1103.76, 225.0], ["TopMetal1", 1179.36, 225.0], ["TopMetal1", 1254.96, 225.0], ["TopMetal1", 1330.56, 225.0], ["TopMetal1", 1406.16, 225.0], ["TopMetal1", 1481.76, 225.0], ["TopMetal1", 1557.36, 225.0], ["TopMetal1", 1632.96, 225.0], ["TopMetal1", 1708.56, 225.0], ["TopMetal1", 1784.16, 225.0], ["TopMetal1", 1859.76, 225.0], ["TopMetal1", 1935.36, 225.0], ["TopMetal1", 2010.96, 225.0], ["TopMetal1", 2086.56, 225.0], ["TopMetal1", 2162.16, 225.0], ["TopMetal1", 2237.76, 225.0], ["TopMetal1", 2313.36, 225.0], ["TopMetal1", 2388.96, 225.0], ["TopMetal1", 2464.56, 225.0], ["TopMetal1", 45.36, 375.0], ["TopMetal1", 120.96, 375.0], ["TopMetal1", 196.56, 375.0], ["TopMetal1", 272.16, 375.0], ["TopMetal1", 347.76, 375.0], ["TopMetal1", 423.36, 375.0], ["TopMetal1", 498.96, 375.0], ["TopMetal1", 574.56, 375.0], ["TopMetal1", 650.16, 375.0], ["TopMetal1", 725.76, 375.0], ["TopMetal1", 801.36, 375.0], ["TopMetal1", 876.96, 375.0], ["TopMetal1", 952.56, 375.0], ["TopMetal1", 1028.16, 375.0], ["TopMetal1", 1103.76, 375.0], ["TopMetal1", 1179.36, 375.0], ["TopMetal1", 1254.96, 375.0], ["TopMetal1", 1330.56, 375.0], ["TopMetal1", 1406.16, 375.0], ["TopMetal1", 1481.76, 375.0], ["TopMetal1", 1557.36, 375.0], ["TopMetal1", 1632.96, 375.0], ["TopMetal1", 1708.56, 375.0], ["TopMetal1", 1784.16, 375.0], ["TopMetal1", 1859.76, 375.0], ["TopMetal1", 1935.36, 375.0], ["TopMetal1", 2010.96, 375.0], ["TopMetal1", 2086.56, 375.0], ["TopMetal1", 2162.16, 375.0], ["TopMetal1", 2237.76, 375.0], ["TopMetal1", 2313.36, 375.0], ["TopMetal1", 2388.96, 375.0], ["TopMetal1", 2464.56, 375.0], ["TopMetal1", 45.36, 525.0], ["TopMetal1", 120.96, 525.0], ["TopMetal1", 196.56, 525.0], ["TopMetal1", 272.16, 525.0], ["TopMetal1", 347.76, 525.0], ["TopMetal1", 423.36, 525.0], ["TopMetal1", 498.96, 525.0], ["TopMetal1", 574.56, 525.0], ["TopMetal1", 650.16, 525.0], ["TopMetal1", 725.76, 525.0], ["TopMetal1", 801.36, 525.0], ["TopMetal1", 876.96, 525.0], ["TopMetal1", 952.56, 525.0], ["TopMetal1", 1028.16, 525.0], ["TopMetal1", 1103.76, 525.0], ["TopMetal1", 1179.36, 525.0], ["TopMetal1", 1254.96, 525.0], ["TopMetal1", 1330.56, 525.0], ["TopMetal1", 1406.16, 525.0], ["TopMetal1", 1481.76, 525.0], ["TopMetal1", 1557.36, 525.0], ["TopMetal1", 1632.96, 525.0], ["TopMetal1", 1708.56, 525.0], ["TopMetal1", 1784.16, 525.0], ["TopMetal1", 1859.76, 525.0], ["TopMetal1", 1935.36, 525.0], ["TopMetal1", 2010.96, 525.0], ["TopMetal1", 2086.56, 525.0], ["TopMetal1", 2162.16, 525.0], ["TopMetal1", 2237.76, 525.0], ["TopMetal1", 2313.36, 525.0], ["TopMetal1", 2388.96, 525.0], ["TopMetal1", 2464.56, 525.0], ["TopMetal1", 45.36, 675.0], ["TopMetal1", 120.96, 675.0], ["TopMetal1", 196.56, 675.0], ["TopMetal1", 272.16, 675.0], ["TopMetal1", 347.76, 675.0], ["TopMetal1", 423.36, 675.0], ["TopMetal1", 498.96, 675.0], ["TopMetal1", 574.56, 675.0], ["TopMetal1", 650.16, 675.0], ["TopMetal1", 725.76, 675.0], ["TopMetal1", 801.36, 675.0], ["TopMetal1", 876.96, 675.0], ["TopMetal1", 952.56, 675.0], ["TopMetal1", 1028.16, 675.0], ["TopMetal1", 1103.76, 675.0], ["TopMetal1", 1179.36, 675.0], ["TopMetal1", 1254.96, 675.0], ["TopMetal1", 1330.56, 675.0], ["TopMetal1", 1406.16, 675.0], ["TopMetal1", 1481.76, 675.0], ["TopMetal1", 1557.36, 675.0], ["TopMetal1", 1632.96, 675.0], ["TopMetal1", 1708.56, 675.0], ["TopMetal1", 1784.16, 675.0], ["TopMetal1", 1859.76, 675.0], ["TopMetal1", 1935.36, 675.0], ["TopMetal1", 2010.96, 675.0], ["TopMetal1", 2086.56, 675.0], ["TopMetal1", 2162.16, 675.0], ["TopMetal1", 2237.76, 675.0], ["TopMetal1", 2313.36, 675.0], ["TopMetal1", 2388.96, 675.0], ["TopMetal1", 2464.56, 675.0], ["TopMetal1", 45.36, 825.0], ["TopMetal1", 120.96, 825.0], ["TopMetal1", 196.56, 825.0], ["TopMetal1", 272.16, 825.0], ["TopMetal1", 347.76, 825.0], ["TopMetal1", 423.36, 825.0], ["TopMetal1", 498.96, 825.0], ["TopMetal1", 574.56, 825.0], ["TopMetal1", 650.16, 825.0], ["TopMetal1", 725.76, 825.0], ["TopMetal1", 801.36, 825.0], ["TopMetal1", 876.96, 825.0], ["TopMetal1", 952.56, 825.0], ["TopMetal1", 1028.16, 825.0], ["TopMetal1", 1103.76, 825.0], ["TopMetal1", 1179.36, 825.0], ["TopMetal1", 1254.96, 825.0], ["TopMetal1", 1330.56, 825.0], ["TopMetal1", 1406.16, 825.0], ["TopMetal1", 1481.76, 825.0], ["TopMetal1", 1557.36, 825.0], ["TopMetal1", 1632.96, 825.0], ["TopMetal1", 1708.56, 825.0], ["TopMetal1", 1784.16, 825.0], ["TopMetal1", 1859.76, 825.0], ["TopMetal1", 1935.36, 825.0], ["TopMetal1", 2010.96, 825.0], ["TopMetal1", 2086.56, 825.0], ["TopMetal1", 2162.16, 825.0], ["TopMetal1", 2237.76, 825.0], ["TopMetal1", 2313.36, 825.0], ["TopMetal1", 2388.96, 825.0], ["TopMetal1", 2464.56, 825.0], ["TopMetal1", 45.36, 975.0], ["TopMetal1", 120.96, 975.0], ["TopMetal1", 196.56, 975.0], ["TopMetal1", 272.16, 975.0], ["TopMetal1", 347.76, 975.0], ["TopMetal1", 423.36, 975.0], ["TopMetal1", 498.96, 975.0], ["TopMetal1", 574.56, 975.0], ["TopMetal1", 650.16, 975.0], ["TopMetal1", 725.76, 975.0], ["TopMetal1", 801.36, 975.0], ["TopMetal1", 876.96, 975.0], ["TopMetal1", 952.56, 975.0], ["TopMetal1", 1028.16, 975.0], ["TopMetal1", 1103.76, 975.0], ["TopMetal1", 1179.36, 975.0], ["TopMetal1", 1254.96, 975.0], ["TopMetal1", 1330.56, 975.0], ["TopMetal1", 1406.16, 975.0], ["TopMetal1", 1481.76, 975.0], ["TopMetal1", 1557.36, 975.0], ["TopMetal1", 1632.96, 975.0], ["TopMetal1", 1708.56, 975.0], ["TopMetal1", 1784.16, 975.0], ["TopMetal1", 1859.76, 975.0], ["TopMetal1", 1935.36, 975.0], ["TopMetal1", 2010.96, 975.0], ["TopMetal1", 2086.56, 975.0], ["TopMetal1", 2162.16, 975.0], ["TopMetal1", 2237.76, 975.0], ["TopMetal1", 2313.36, 975.0], ["TopMetal1", 2388.96, 975.0], ["TopMetal1", 2464.56, 975.0], ["TopMetal1", 45.36, 1125.0], ["TopMetal1", 120.96, 1125.0], ["TopMetal1", 196.56, 1125.0], ["TopMetal1", 272.16, 1125.0], ["TopMetal1", 347.76, 1125.0], ["TopMetal1", 423.36, 1125.0], ["TopMetal1", 498.96, 1125.0], ["TopMetal1", 574.56, 1125.0], ["TopMetal1", 650.16, 1125.0], ["TopMetal1", 725.76, 1125.0], ["TopMetal1", 801.36, 1125.0], ["TopMetal1", 876.96, 1125.0], ["TopMetal1", 952.56, 1125.0], ["TopMetal1", 1028.16, 1125.0], ["TopMetal1", 1103.76, 1125.0], ["TopMetal1", 1179.36, 1125.0], ["TopMetal1", 1254.96, 1125.0], ["TopMetal1", 1330.56, 1125.0], ["TopMetal1", 1406.16, 1125.0], ["TopMetal1", 1481.76, 1125.0], ["TopMetal1", 1557.36, 1125.0], ["TopMetal1", 1632.96, 1125.0], ["TopMetal1", 1708.56, 1125.0], ["TopMetal1", 1784.16, 1125.0], ["TopMetal1", 1859.76, 1125.0], ["TopMetal1", 1935.36, 1125.0], ["TopMetal1", 2010.96, 1125.0], ["TopMetal1", 2086.56, 1125.0], ["TopMetal1", 2162.16, 1125.0], ["TopMetal1", 2237.76, 1125.0], ["TopMetal1", 2313.36, 1125.0], ["TopMetal1", 2388.96, 1125.0], ["TopMetal1", 2464.56, 1125.0], ["TopMetal1", 45.36, 1275.0], ["TopMetal1", 120.96, 1275.0], ["TopMetal1", 196.56, 1275.0], ["TopMetal1", 272.16, 1275.0], ["TopMetal1", 347.76, 1275.0], ["TopMetal1", 423.36, 1275.0], ["TopMetal1", 498.96, 1275.0], ["TopMetal1", 574.56, 1275.0], ["TopMetal1", 650.16, 1275.0], ["TopMetal1", 725.76, 1275.0], ["TopMetal1", 801.36, 1275.0], ["TopMetal1", 876.96, 1275.0], ["TopMetal1", 952.56, 1275.0], ["TopMetal1", 1028.16, 1275.0], ["TopMetal1", 1103.76, 1275.0], ["TopMetal1", 1179.36, 1275.0], ["TopMetal1", 1254.96, 1275.0], ["TopMetal1", 1330.56, 1275.0], ["TopMetal1", 1406.16, 1275.0], ["TopMetal1", 1481.76, 1275.0], ["TopMetal1", 1557.36, 1275.0], ["TopMetal1", 1632.96, 1275.0], ["TopMetal1", 1708.56, 1275.0], ["TopMetal1", 1784.16, 1275.0], ["TopMetal1", 1859.76, 1275.0], ["TopMetal1", 1935.36, 1275.0], ["TopMetal1", 2010.96, 1275.0], ["TopMetal1", 2086.56, 1275.0], ["TopMetal1", 2162.16, 1275.0], ["TopMetal1", 2237.76, 1275.0], ["TopMetal1", 2313.36, 1275.0], ["TopMetal1", 2388.96, 1275.0], ["TopMetal1", 2464.56, 1275.0], ["TopMetal1", 45.36, 1425.0], ["TopMetal1", 120.96, 1425.0], ["TopMetal1", 196.56, 1425.0], ["TopMetal1", 272.16, 1425.0], ["TopMetal1", 347.76, 1425.0], ["TopMetal1", 423.36, 1425.0], ["TopMetal1", 498.96, 1425.0], ["TopMetal1", 574.56, 1425.0], ["TopMetal1", 650.16, 1425.0], ["TopMetal1", 725.76, 1425.0], ["TopMetal1", 801.36, 1425.0], ["TopMetal1", 876.96, 1425.0], ["TopMetal1", 952.56, 1425.0], ["TopMetal1", 1028.16, 1425.0], ["TopMetal1", 1103.76, 1425.0], ["TopMetal1", 1179.36, 1425.0], ["TopMetal1", 1254.96, 1425.0], ["TopMetal1", 1330.56, 1425.0], ["TopMetal1", 1406.16, 1425.0], ["TopMetal1", 1481.76, 1425.0], ["TopMetal1", 1557.36, 1425.0], ["TopMetal1", 1632.96, 1425.0], ["TopMetal1", 1708.56, 1425.0], ["TopMetal1", 1784.16, 1425.0], ["TopMetal1", 1859.76, 1425.0], ["TopMetal1", 1935.36, 1425.0], ["TopMetal1", 2010.96, 1425.0], ["TopMetal1", 2086.56, 1425.0], ["TopMetal1", 2162.16, 1425.0], ["TopMetal1", 2237.76, 1425.0], ["TopMetal1", 2313.36, 1425.0], ["TopMetal1", 2388.96, 1425.0], ["TopMetal1", 2464.56, 1425.0], ["TopMetal1", 45.36, 1575.0], ["TopMetal1", 120.96, 1575.0], ["TopMetal1", 196.56, 1575.0], ["TopMetal1", 272.16, 1575.0], ["TopMetal1", 347.76, 1575.0], ["TopMetal1", 423.36, 1575.0], ["TopMetal1", 498.96, 1575.0], ["TopMetal1", 574.56, 1575.0], ["TopMetal1", 650.16, 1575.0], ["TopMetal1", 725.76, 1575.0], ["TopMetal1", 801.36, 1575.0], ["TopMetal1", 876.96, 1575.0], ["TopMetal1", 952.56, 1575.0], ["TopMetal1", 1028.16, 1575.0], ["TopMetal1", 1103.76, 1575.0], ["TopMetal1", 1179.36, 1575.0], ["TopMetal1", 1254.96, 1575.0], ["TopMetal1", 1330.56, 1575.0], ["TopMetal1", 1406.16, 1575.0], ["TopMetal1", 1481.76, 1575.0], ["TopMetal1", 1557.36, 1575.0], ["TopMetal1", 1632.96, 1575.0], ["TopMetal1", 1708.56, 1575.0], ["TopMetal1", 1784.16, 1575.0], ["TopMetal1", 1859.76, 1575.0], ["TopMetal1", 1935.36, 1575.0], ["TopMetal1", 2010.96, 1575.0], ["TopMetal1", 2086.56, 1575.0], ["TopMetal1", 2162.16, 1575.0], ["TopMetal1", 2237.76, 1575.0], ["TopMetal1", 2313.36, 1575.0], ["TopMetal1", 2388.96, 1575.0], ["TopMetal1", 2464.56, 1575.0]]
sources.VSS = [["TopMetal1", 35.36, 75.0], ["TopMetal1", 110.96, 75.0], ["TopMetal1", 186.56, 75.0], ["TopMetal1", 262.16, 75.0], ["TopMetal1", 337.76, 75.0], ["TopMetal1", 413.36, 75.0], ["TopMetal1", 488.96, 75.0], ["TopMetal1", 564.56, 75.0], ["TopMetal1", 640.16, 75.0], ["TopMetal1", 715.76, 75.0], ["TopMetal1", 791.36, 75.0], ["TopMetal1", 866.96, 75.0], ["TopMetal1", 942.56, 75.0], ["TopMetal1", 1018.16, 75.0], ["TopMetal1", 1093.76, 75.0], ["TopMetal1", 1169.36, 75.0], ["TopMetal1", 1244.96, 75.0], ["TopMetal1", 1320.56, 75.0], ["TopMetal1", 1396.16, 75.0], ["TopMetal1", 1471.76, 75.0], ["TopMetal1", 1547.36, 75.0], ["TopMetal1", 1622.96, 75.0], ["TopMetal1", 1698.56, 75.0], ["TopMetal1", 1774.16, 75.0], ["TopMetal1", 1849.76, 75.0], ["TopMetal1", 1925.36, 75.0], ["TopMetal1", 2000.96, 75.0], ["TopMetal1", 2076.56, 75.0], ["TopMetal1", 2152.16, 75.0], ["TopMetal1", 2227.76, 75.0], ["TopMetal1", 2303.36, 75.0], ["TopMetal1", 2378.96, 75.0], ["TopMetal1", 2454.56, 75.0], ["TopMetal1", 35.36, 225.0], ["TopMetal1", 110.96, 225.0], ["TopMetal1", 186.56, 225.0], ["TopMetal1", 262.16, 225.0], ["TopMetal1", 337.76, 225.0], ["TopMetal1", 413.36, 225.0], ["TopMetal1", 488.96, 225.0], ["TopMetal1", 564.56, 225.0], ["TopMetal1", 640.16, 225.0], ["TopMetal1", 715.76, 225.0], ["TopMetal1", 791.36, 225.0], ["TopMetal1", 866.96, 225.0], ["TopMetal1", 942.56, 225.0], ["TopMetal1", 1018.16, 225.0], ["TopMetal1", 1093.76, 225.0], ["TopMetal1", 1169.36, 225.0], ["TopMetal1", 1244.96, 225.0], ["TopMetal1", 1320.56, 225.0], ["TopMetal1", 1396.16, 225.0], ["TopMetal1", 1471.76, 225.0], ["TopMetal1", 1547.36, 225.0], ["TopMetal1", 1622.96, 225.0], ["TopMetal1", 1698.56, 225.0], ["TopMetal1", 1774.16, 225.0], ["TopMetal1", 1849.76, 225.0], ["TopMetal1", 1925.36, 225.0], ["TopMetal1", 2000.96, 225.0], ["TopMetal1", 2076.56, 225.0], ["TopMetal1", 2152.16, 225.0], ["TopMetal1", 2227.76, 225.0], ["TopMetal1", 2303.36, 225.0], ["TopMetal1", 2378.96, 225.0], ["TopMetal1", 2454.56, 225.0], ["TopMetal1", 35.36, 375.0], ["TopMetal1", 110.96, 375.0], ["TopMetal1", 186.56, 375.0], ["TopMetal1", 262.16, 375.0], ["TopMetal1", 337.76, 375.0], ["TopMetal1", 413.36, 375.0], ["TopMetal1", 488.96, 375.0], ["TopMetal1", 564.56, 375.0], ["TopMetal1", 640.16, 375.0], ["TopMetal1", 715.76, 375.0], ["TopMetal1", 791.36, 375.0], ["TopMetal1", 866.96, 375.0], ["TopMetal1", 942.56, 375.0], ["TopMetal1", 1018.16, 375.0], ["TopMetal1", 1093.76, 375.0], ["TopMetal1", 1169.36, 375.0], ["TopMetal1", 1244.96, 375.0], ["TopMetal1", 1320.56, 375.0], ["TopMetal1", 1396.16, 375.0], ["TopMetal1", 1471.76, 375.0], ["TopMetal1", 1547.36, 375.0], ["TopMetal1", 1622.96, 375.0], ["TopMetal1", 1698.56, 375.0], ["TopMetal1", 1774.16, 375.0], ["TopMetal1", 1849.76, 375.0], ["TopMetal1", 1925.36, 375.0], ["TopMetal1", 2000.96, 375.0], ["TopMetal1", 2076.56, 375.0], ["TopMetal1", 2152.16, 375.0], ["TopMetal1", 2227.76, 375.0], ["TopMetal1", 2303.36, 375.0], ["TopMetal1", 2378.96, 375.0], ["TopMetal1", 2454.56, 375.0], ["TopMetal1", 35.36, 525.0], ["TopMetal1", 110.96, 525.0], ["TopMetal1", 186.56, 525.0], ["TopMetal1", 262.16, 525.0], ["TopMetal1", 337.76, 525.0], ["TopMetal1", 413.36, 525.0], ["TopMetal1", 488.96, 525.0], ["TopMetal1", 564.56, 525.0], ["TopMetal1", 640.16, 525.0], ["TopMetal1", 715.76, 525.0], ["TopMetal1", 791.36, 525.0], ["TopMetal1", 866.96, 525.0], ["TopMetal1", 942.56, 525.0], ["TopMetal1", 1018.16, 525.0], ["TopMetal1", 1093.76, 525.0], ["TopMetal1", 1169.36, 525.0], ["TopMetal1", 1244.96, 525.0], ["TopMetal1", 1320.56, 525.0], ["TopMetal1", 1396.16, 525.0], ["TopMetal1", 1471.76, 525.0], ["TopMetal1", 1547.36, 525.0], ["TopMetal1", 1622.96, 525.0], ["TopMetal1", 1698.56, 525.0], ["TopMetal1", 1774.16, 525.0], ["TopMetal1", 1849.76, 525.0], ["TopMetal1", 1925.36, 525.0], ["TopMetal1", 2000.96, 525.0], ["TopMetal1", 2076.56, 525.0], ["TopMetal1", 2152.16, 525.0], ["TopMetal1", 2227.76, 525.0], ["TopMetal1", 2303.36, 525.0], ["TopMetal1", 2378.96, 525.0], ["TopMetal1", 2454.56, 525.0], ["TopMetal1", 35.36, 675.0], ["TopMetal1", 110.96, 675.0], ["TopMetal1", 186.56, 675.0], ["TopMetal1", 262.16, 675.0], ["TopMetal1", 337.76, 675.0], ["TopMetal1", 413.36, 675.0], ["TopMetal1", 488.96, 675.0], ["TopMetal1", 564.56, 675.0], ["TopMetal1", 640.16, 675.0], ["TopMetal1", 715.76, 675.0], ["TopMetal1", 791.36, 675.0], ["TopMetal1", 866.96, 675.0], ["TopMetal1", 942.56, 675.0], ["TopMetal1", 1018.16, 675.0], ["TopMetal1", 1093.76, 675.0], ["TopMetal1", 1169.36, 675.0], ["TopMetal1", 1244.96, 675.0], ["TopMetal1", 1320.56, 675.0], ["TopMetal1", 1396.16, 675.0], ["TopMetal1", 1471.76, 675.0], ["TopMetal1", 1547.36, 675.0], ["TopMetal1", 1622.96, 675.0], ["TopMetal1", 1698.56, 675.0], ["TopMetal1", 1774.16, 675.0], ["TopMetal1", 1849.76, 675.0], ["TopMetal1", 1925.36, 675.0], ["TopMetal1", 2000.96, 675.0], ["TopMetal1", 2076.56, 675.0], ["TopMetal1", 2152.16, 675.0], ["TopMetal1", 2227.76, 675.0], ["TopMetal1", 2303.36, 675.0], ["TopMetal1", 2378.96, 675.0], ["TopMetal1", 2454.56, 675.0], ["TopMetal1", 35.36, 825.0], ["TopMetal1", 110.96, 825.0], ["TopMetal1", 186.56, 825.0], ["TopMetal1", 262.16, 825.0], ["TopMetal1", 337.76, 825.0], ["TopMetal1", 413.36, 825.0], ["TopMetal1", 488.96, 825.0], ["TopMetal1", 564.56, 825.0], ["TopMetal1", 640.16, 825.0], ["TopMetal1", 715.76, 825.0], ["TopMetal1", 791.36, 825.0], ["TopMetal1", 866.96, 825.0], ["TopMetal1", 942.56, 825.0], ["TopMetal1", 1018.16, 825.0], ["TopMetal1", 1093.76, 825.0], ["TopMetal1", 1169.36, 825.0], ["TopMetal1", 1244.96, 825.0], ["TopMetal1", 1320.56, 825.0], ["TopMetal1", 1396.16, 825.0], ["TopMetal1", 1471.76, 825.0], ["TopMetal1", 1547.36, 825.0], ["TopMetal1", 1622.96, 825.0], ["TopMetal1", 1698.56, 825.0], ["TopMetal1", 1774.16, 825.0], ["TopMetal1", 1849.76, 825.0], ["TopMetal1", 1925.36, 825.0], ["TopMetal1", 2000.96, 825.0], ["TopMetal1", 2076.56, 825.0], ["TopMetal1", 2152.16, 825.0], ["TopMetal1", 2227.76, 825.0], ["TopMetal1", 2303.36, 825.0], ["TopMetal1", 2378.96, 825.0], ["TopMetal1", 2454.56, 825.0], ["TopMetal1", 35.36, 975.0], ["TopMetal1", 110.96, 975.0], ["TopMetal1", 186.56, 975.0], ["TopMetal1", 262.16, 975.0], ["TopMetal1", 337.76, 975.0], ["TopMetal1", 413.36, 975.0], ["TopMetal1", 488.96, 975.0], ["TopMetal1", 564.56, 975.0], ["TopMetal1", 640.16, 975.0], ["TopMetal1", 715.76, 975.0], ["TopMetal1", 791.36, 975.0], ["TopMetal1", 866.96, 975.0], ["TopMetal1", 942.56, 975.0], ["TopMetal1", 1018.16, 975.0], ["TopMetal1", 1093.76, 975.0], ["TopMetal1", 1169.36, 975.0], ["TopMetal1", 1244.96, 975.0], ["TopMetal1", 1320.56, 975.0], ["TopMetal1", 1396.16, 975.0], ["TopMetal1", 1471.76, 975.0], ["TopMetal1", 1547.36, 975.0], ["TopMetal1", 1622.96, 975.0], ["TopMetal1", 1698.56, 975.0], ["TopMetal1", 1774.16, 975.0], ["TopMetal1", 1849.76, 975.0], ["TopMetal1", 1925.36, 975.0], ["TopMetal1", 2000.96, 975.0], ["TopMetal1", 2076.56, 975.0], ["TopMetal1", 2152.16, 975.0], ["TopMetal1", 2227.76, 975.0], ["TopMetal1", 2303.36, 975.0], ["TopMetal1", 2378.96, 975.0], ["TopMetal1", 2454.56, 975.0], ["TopMetal1", 35.36, 1125.0], ["TopMetal1", 110.96, 1125.0], ["TopMetal1", 186.56, 1125.0], ["TopMetal1", 262.16, 1125.0], ["TopMetal1", 337.76, 1125.0], ["TopMetal1", 413.36, 1125.0], ["TopMetal1", 488.96, 1125.0], ["TopMetal1", 564.56, 1125.0], ["TopMetal1", 640.16, 1125.0], ["TopMetal1", 715.76, 1125.0], ["TopMetal1", 791.36, 1125.0], ["TopMetal1", 866.96, 1125.0], ["TopMetal1", 942.56, 1125.0], ["TopMetal1", 1018.16, 1125.0], ["TopMetal1", 1093.76, 1125.0], ["TopMetal1", 1169.36, 1125.0], ["TopMetal1", 1244.96, 1125.0], ["TopMetal1", 1320.56, 1125.0], ["TopMetal1", 1396.16, 1125.0], ["TopMetal1", 1471.76, 1125.0], ["TopMetal1", 1547.36, 1125.0], ["TopMetal1", 1622.96, 1125.0], ["TopMetal1", 1698.56, 1125.0], ["TopMetal1", 1774.16, 1125.0], ["TopMetal1", 1849.76, 1125.0], ["TopMetal1", 1925.36, 1125.0], ["TopMetal1", 2000.96, 1125.0], ["TopMetal1", 2076.56, 1125.0], ["TopMetal1", 2152.16, 1125.0], ["TopMetal1", 2227.76, 1125.0], ["TopMetal1", 2303.36, 1125.0], ["TopMetal1", 2378.96, 1125.0], ["TopMetal1", 2454.56, 1125.0], ["TopMetal1", 35.36, 1275.0], ["TopMetal1", 110.96, 1275.0], ["TopMetal1", 186.56, 1275.0], ["TopMetal1", 262.16, 1275.0], ["TopMetal1", 337.76, 1275.0], ["TopMetal1", 413.36, 1275.0], ["TopMetal1", 488.96, 1275.0], ["TopMetal1", 564.56, 1275.0], ["TopMetal1", 640.16, 1275.0], ["TopMetal1", 715.76, 1275.0], ["TopMetal1", 791.36, 1275.0], ["TopMetal1", 866.96, 1275.0], ["TopMetal1", 942.56, 1275.0], ["TopMetal1", 1018.16, 1275.0], ["TopMetal1", 1093.76, 1275.0], ["TopMetal1", 1169.36, 1275.0], ["TopMetal1", 1244.96, 1275.0], ["TopMetal1", 1320.56, 1275.0], ["TopMetal1", 1396.16, 1275.0], ["TopMetal1", 1471.76, 1275.0], ["TopMetal1", 1547.36, 1275.0], ["TopMetal1", 1622.96, 1275.0], ["TopMetal1", 1698.56, 1275.0], ["TopMetal1", 1774.16, 1275.0], ["TopMetal1", 1849.76, 1275.0], ["TopMetal1", 1925.36, 1275.0], ["TopMetal1", 2000.96, 1275.0], ["TopMetal1", 2076.56, 1275.0], ["TopMetal1", 2152.16, 1275.0], ["TopMetal1", 2227.76, 1275.0], ["TopMetal1", 2303.36, 1275.0], ["TopMetal1", 2378.96, 1275.0], ["TopMetal1", 2454.56, 1275.0], ["TopMetal1", 35.36, 1425.0], ["TopMetal1", 110.96, 1425.0], ["TopMetal1", 186.56, 1425.0], ["TopMetal1", 262.16, 1425.0], ["TopMetal1", 337.76, 1425.0], ["TopMetal1", 413.36, 1425.0], ["TopMetal1", 488.96, 1425.0], ["TopMetal1", 564.56, 1425.0], ["TopMetal1", 640.16, 1425.0], ["TopMetal1", 715.76, 1425.0], ["TopMetal1", 791.36, 1425.0], ["TopMetal1", 866.96, 1425.0], ["TopMetal1", 942.56, 1425.0], ["TopMetal1", 1018.16, 1425.0], ["TopMetal1", 1093.76, 1425.0], ["TopMetal1", 1169.36, 1425.0], ["TopMetal1", 1244.96, 1425.0], ["TopMetal1", 1320.56, 1425.0], ["TopMetal1", 1396.16, 1425.0], ["TopMetal1", 1471.76, 1425.0], ["TopMetal1", 1547.36, 1425.0], ["TopMetal1", 1622.96, 1425.0], ["TopMetal1", 1698.56, 1425.0], ["TopMetal1", 1774.16, 1425.0], ["TopMetal1", 1849.76, 1425.0], ["TopMetal1", 1925.36, 1425.0], ["TopMetal1", 2000.96, 1425.0], ["TopMetal1", 2076.56, 1425.0], ["TopMetal1", 2152.16, 1425.0], ["TopMetal1", 2227.76, 1425.0], ["TopMetal1", 2303.36, 1425.0], ["TopMetal1", 2378.96, 1425.0], ["TopMetal1", 2454.56, 1425.0], ["TopMetal1", 35.36, 1575.0], ["TopMetal1", 110.96, 1575.0], ["TopMetal1", 186.56, 1575.0], ["TopMetal1", 262.16, 1575.0], ["TopMetal1", 337.76, 1575.0], ["TopMetal1", 413.36, 1575.0], ["TopMetal1", 488.96, 1575.0], ["TopMetal1", 564.56, 1575.0], ["TopMetal1", 640.16, 1575.0], ["TopMetal1", 715.76, 1575.0], ["TopMetal1", 791.36, 1575.0], ["TopMetal1", 866.96, 1575.0], ["TopMetal1", 942.56, 1575.0], ["TopMetal1", 1018.16, 1575.0], ["TopMetal1", 1093.76, 1575.0], ["TopMetal1", 1169.36, 1575.0], ["TopMetal1", 1244.96, 1575.0], ["TopMetal1", 1320.56, 1575.0], ["TopMetal1", 1396.16, 1575.0], ["TopMetal1", 1471.76, 1575.0], ["TopMetal1", 1547.36, 1575.0], ["TopMetal1", 1622.96, 1575.0], ["TopMetal1", 1698.56, 1575.0], ["TopMetal1", 1774.16, 1575.0], ["TopMetal1", 1849.76, 1575.0], ["TopMetal1", 1925.36, 1575.0], ["TopMetal1", 2000.96, 1575.0], ["TopMetal1", 2076.56, 1575.0], ["TopMetal1", 2152.16, 1575.0], ["TopMetal1", 2227.76, 1575.0], ["TopMetal1", 2303.36, 1575.0], ["TopMetal1", 2378.96, 1575.0], ["TopMetal1", 2454.56, 1575.0]]
