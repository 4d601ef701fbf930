include = "signoff/bhs_channel.limits.toml"
design = "designs/bhs_channel.json"

[files]
synth = "build/bhs_channel/1_synth.v"
odb = "build/bhs_channel/6_final.odb"
gds = "build/bhs_channel/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bhs_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bhs_channel.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The top's memories, needed to build the bench that tests this partition in place
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# PORTS
# The partition's budgets follow from the top's: each adds the top's port
# buffer and south-strip route to the top's own budget, on the same clock.
[[timing.port]]
name = ["axis_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["clk_en", "hold", "stop", "idle"]
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["msg_*", "sf_mark"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and clock-gate test enables are mapped in synthesis, and the chains are stitched after global placement, so the final netlist's shift paths differ from the synthesized one's"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["msg_in_req", "msg_out_ack", "sf_mark"]
reason = "command request, report acknowledge and superframe mark come from fab_clk registers in the top and each enters through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["msg_in_type", "msg_in_data"]
reason = "the sender holds type and payload from the request's rise to the acknowledge's rise, and the receiver captures them only on its synchronized request"

# POWER AND AREA: release 1.1 against run 023 (22.60 mW, 413,781 um2 of cells)
[[goal]]
figure = "power_mw"
max = 19.2

[[goal]]
figure = "cell_area_um2"
max = 413781

[[goal]]
figure = "logic_utilisation_pct"
value = "100 * cell_area_um2 / (core_area_um2 - macro_area_um2)"
min = 50
max = 54
