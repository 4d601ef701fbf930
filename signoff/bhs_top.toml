include = "signoff/bhs_top.limits.toml"
design = "designs/bhs_top.json"

[files]
synth = "build/bhs_top/1_synth.v"
odb = "build/bhs_top/6_final.odb"
gds = "build/bhs_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bhs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bhs_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "bhs_channel"
lef = "build/bhs_channel/bhs_channel.lef"
gds = "build/bhs_channel/6_final.gds"
lib = { slow = "build/bhs_channel/bhs_channel_slow.lib", typical = "build/bhs_channel/bhs_channel_typ.lib", fast = "build/bhs_channel/bhs_channel_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and clock-gate test enables are mapped in synthesis, and the chains, with the stop controllers at the tail of each channel's chain 0, are stitched after placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are served alike, and IDLE and BUSY alike, so only HTRANS[1] is read"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_channel*.msg_in_ack", "u_channel*.msg_out_req", "u_stop_control*.running_reg"]
reason = "request and acknowledge of the four-phase message crossings, and the channels' run state, each through a two-stage bhs_sync into fab_clk"

[[crossing]]
scheme = "qualified"
from = ["u_channel*.msg_out_type", "u_channel*.msg_out_data"]
to = ["u_report_receiver*.u_recv.type_reg", "u_report_receiver*.u_recv.data_reg"]
reason = "the channel holds type and payload from its request's rise to the acknowledge's rise, and the receiver takes them on the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_command_sender*.u_send.req_reg", "u_command_sender*.u_send.type_hold", "u_command_sender*.u_send.data_hold", "u_report_receiver*.u_recv.ack_reg", "u_superframe.mark_reg"]
to = ["u_channel*.msg_in_req", "u_channel*.msg_in_type", "u_channel*.msg_in_data", "u_channel*.msg_out_ack", "u_channel*.sf_mark"]
reason = "received inside bhs_channel, by a two-stage synchronizer on the request, the acknowledge and the superframe mark, and as held payload qualified by the synchronized request; the partition's own run judges that structure"

# POWER: release 1.1 against run 023 (98.75 mW, the partitions included)
[[goal]]
figure = "power_mw"
max = 84.0

[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
