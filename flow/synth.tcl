yosys -import

set top $::env(DESIGN)
set stdcell_lib $::env(STDCELL_LIB)
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# LIBRARIES
read_liberty -lib $stdcell_lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}

# ELABORATION
# With KEEP_HIERARCHY = 1 the hierarchy is kept through mapping, so that
# every cell carries its unit's instance path and the floorplan can place
# whole units in their columns. It costs cross-boundary optimization: the
# partition grew from 17,323 to 18,444 cells and the top from 7,714 to 9,598,
# so only the partition, whose units are fenced, keeps it.
set keep_hierarchy [expr {[info exists ::env(KEEP_HIERARCHY)] && $::env(KEEP_HIERARCHY)}]
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
if {$keep_hierarchy} {
  lappend slang_args --keep-hierarchy
}
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -top $top {*}[expr {$keep_hierarchy ? {} : {-flatten}}] -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine:
renames -wire
opt -purge

# CLOCK GATES
# Registers sharing an enable get one gating cell. Its test enable is tied
# low here and joined to scan_en below, so that shift clocks every flop.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8
# Inferred gates are marked here, because the names that told them from the
# RTL's own gates ($-prefixed) are made public when the hierarchy is kept,
# and their test enables were then left tied low, so that shift stopped
# at every gated register (scan flush, run 017).
setattr -set bhs_inferred_gate 1 t:sg13g2_slgcp_1 {n:$*} %i

# MAPPING
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt
setundef -zero
abc -script $::env(FLOW_DIR)/abc.script -liberty $stdcell_lib {*}$dont_use_args \
  -D $::env(PERIOD_PS) -constr $::env(FLOW_DIR)/abc.constr

# FLATTENING
# Mapped cells get public names inside their module first, so that
# flattening prefixes them with the instance path (u_correlators._12_).
if {$keep_hierarchy} {
  renames -enumerate -pattern _%_
  flatten
}
splitnets
opt_clean -purge

# SCAN FLOPS
techmap -map $::env(FLOW_DIR)/scan_map.v
yosys cd $top
set scan_cells [tee -q -s result.string select -list t:sg13g2_sdfrbpq_*]
foreach path [split [string trim $scan_cells] "\n"] {
  connect -port [lindex [split $path /] end] SCE scan_en
}
# Only inferred gates: the RTL connects the root gate's test enable to scan_en itself.
set inferred_gates [tee -q -s result.string select -list t:sg13g2_slgcp_1 a:bhs_inferred_gate %i]
foreach path [split [string trim $inferred_gates] "\n"] {
  if {$path ne ""} {
    connect -port [lindex [split $path /] end] SCE scan_en
  }
}
yosys cd
opt_clean -purge

# PARTITION INSTANCES
# A netlist reader has no use for a hardened block's parameters, and OpenSTA
# cannot parse them, so they are dropped from its instances.
foreach module $::env(BLACKBOXES) {
  foreach name $::env(BLACKBOX_PARAMETERS) {
    setparam -unset $name t:$module
  }
}

# TIES AND BUFFERS
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# REPORTS AND NETLIST
tee -o $::env(REPORTS)/synth_check.rpt check -assert -mapped
tee -o $::env(REPORTS)/synth_stat.rpt stat -liberty $stdcell_lib {*}[concat {*}[lmap lib $::env(MACRO_LIBS) {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
