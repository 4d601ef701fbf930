SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:

export TMPDIR := /tmp
THREADS := 4
OPENROAD := openroad -no_init -threads $(THREADS) -exit
# Detailed routing and the ECO run on six threads. Thread counts are fixed,
# so that a stage repeats exactly.
ROUTE_THREADS := 6
OPENROAD_ROUTE := openroad -no_init -threads $(ROUTE_THREADS) -exit
YOSYS := yosys
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

LEVELS := bhs_channel bhs_top
RTL := $(sort $(wildcard rtl/*.v))

# LEVELS
bhs_channel_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
bhs_channel_BLACKBOXES :=
bhs_channel_BLACKBOX_PARAMETERS :=
bhs_channel_BLOCKS :=
bhs_channel_PERIOD_PS := 7273
bhs_channel_KEEP_HIERARCHY := 1

bhs_top_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
bhs_top_BLACKBOXES := bhs_channel
bhs_top_BLACKBOX_PARAMETERS := LAGS
bhs_top_BLOCKS := build/bhs_channel/bhs_channel.lef build/bhs_channel/bhs_channel_slow.lib build/bhs_channel/bhs_channel_typ.lib build/bhs_channel/bhs_channel_fast.lib
bhs_top_PERIOD_PS := 7273
bhs_top_KEEP_HIERARCHY := 0

SYNTH_SCRIPTS := flow/synth.tcl flow/scan_map.v flow/abc.script flow/abc.constr
LIBRARY := flow/lib/setup.tcl flow/lib/report.tcl flow/lib/checks.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl
LEVEL_SETUP = flow/$*/setup.tcl constraints/$*.func.sdc constraints/$*.shift.sdc $(LIBRARY)

# Each stage depends on a digest of its inputs, which is rewritten only when
# their contents change, so that a touched but unchanged file rebuilds nothing.
define digest
mkdir -p $(@D)/logs $(@D)/reports
sha256sum $(filter-out FORCE,$^) > $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# Both modes are checked and timed from their own constraints. The level is
# the pattern's stem unless a second argument names it.
define mode_checks
for mode in func shift; do \
  LEVEL=$(or $(2),$*) BUILD=build/$(or $(2),$*) STAGE=$(1) MODE=$$mode $(OPENROAD) flow/modes.tcl > build/$(or $(2),$*)/logs/$(1).$$mode.log \
    || { grep -A20 "CHECK" build/$(or $(2),$*)/logs/$(1).$$mode.log; exit 1; }; \
done
endef

# SYNTHESIS
build/%/synth.digest: $(RTL) $(SYNTH_SCRIPTS) FORCE
	@$(digest)

build/%/1_synth.v: build/%/synth.digest
	DESIGN=$* FLOW_DIR=flow REPORTS=build/$*/reports NETLIST=$@ \
	PERIOD_PS=$($*_PERIOD_PS) KEEP_HIERARCHY=$($*_KEEP_HIERARCHY) RTL_FILES="$(RTL)" BLACKBOXES="$($*_BLACKBOXES)" BLACKBOX_PARAMETERS="$($*_BLACKBOX_PARAMETERS)" \
	STDCELL_LIB=$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	MACRO_LIBS="$(foreach macro,$(sort $(foreach level,$(LEVELS),$($(level)_MACROS))),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)" \
	$(YOSYS) -c flow/synth.tcl > build/$*/logs/1_synth.log
	@grep "Chip area\| cells$$" build/$*/reports/synth_stat.rpt

# FLOORPLAN
build/%/floorplan.digest: build/%/1_synth.v flow/floorplan.tcl flow/$$*/floorplan.tcl $$(LEVEL_SETUP) $$($$*_BLOCKS) FORCE
	@$(digest)

build/%/2_floorplan.odb: build/%/floorplan.digest
	LEVEL=$* BUILD=build/$* $(OPENROAD) flow/floorplan.tcl > build/$*/logs/2_floorplan.log
	@grep "^FLOORPLAN\|CHECK" build/$*/logs/2_floorplan.log

# PLACEMENT
build/%/global_place.digest: build/%/2_floorplan.odb flow/global_place.tcl flow/modes.tcl $$(LEVEL_SETUP) FORCE
	@$(digest)

build/%/3_1_global_place.odb: build/%/global_place.digest
	LEVEL=$* BUILD=build/$* $(OPENROAD) flow/global_place.tcl > build/$*/logs/3_1_global_place.log \
	  || { grep "CHECK" build/$*/logs/3_1_global_place.log; exit 1; }
	$(call mode_checks,3_1_global_place)

build/%/place.digest: build/%/3_1_global_place.odb flow/place.tcl $$(wildcard flow/$$*/reset_tree.tcl) flow/modes.tcl $$(LEVEL_SETUP) FORCE
	@$(digest)

build/%/3_place.odb: build/%/place.digest
	LEVEL=$* BUILD=build/$* $(OPENROAD) flow/place.tcl > build/$*/logs/3_place.log \
	  || { grep "CHECK" build/$*/logs/3_place.log; exit 1; }
	$(call mode_checks,3_place)
	@cat build/$*/reports/3_place.summary

# ECO ROUNDS
# Each round reads a routed stage and the parasitics extracted from it in a
# session of its own, and routes again only what it changed.
define eco_round
LEVEL=$(1) BUILD=build/$(1) STAGE=$(2) NAME=$(3) $(OPENROAD) flow/extract.tcl > build/$(1)/logs/$(3)_timing.log \
  || { grep "CHECK\|ERROR" build/$(1)/logs/$(3)_timing.log; exit 1; }
LEVEL=$(1) BUILD=build/$(1) ECO_FROM=$(2) ECO_SPEF=$(3) ECO_TO=$(4) $(OPENROAD_ROUTE) flow/eco.tcl > build/$(1)/logs/$(4).log \
  || { grep "CHECK\|ERROR" build/$(1)/logs/$(4).log; exit 1; }
endef

# A round's repairs are timed without wires on the nets they make, so the
# last round can leave what only the next extraction shows: at the top one
# output 0.078 ns short and three drivers over their load limits (run 022),
# in the partition a sg13g2_buf_1 that the second round's fanout repair put
# on a 160 fF net, 0.098 ns short (run 024). Both levels take a third round,
# and the top a fourth: its third round left a sg13g2_buf_1 of repair_design
# on 306 fF against the 300 fF limit (run 024).
define eco_rounds
$(call eco_round,$(1),5_route,5_2_before_eco,5_2_eco_1)
$(call eco_round,$(1),5_2_eco_1,5_2_eco_1,5_2_eco_2)
$(call eco_round,$(1),5_2_eco_2,5_2_eco_2,5_2_eco)
LEVEL=$(1) BUILD=build/$(1) STAGE=5_2_eco NAME=5_2_eco $(OPENROAD) flow/extract.tcl > build/$(1)/logs/5_2_eco_timing.log \
  || { grep "CHECK\|ERROR" build/$(1)/logs/5_2_eco_timing.log; exit 1; }
@cat build/$(1)/reports/5_2_before_eco.summary build/$(1)/reports/5_2_eco_1.summary build/$(1)/reports/5_2_eco_2.summary build/$(1)/reports/5_2_eco.summary build/$(1)/reports/5_2_eco.route
endef

define eco_rounds_4
$(call eco_round,$(1),5_route,5_2_before_eco,5_2_eco_1)
$(call eco_round,$(1),5_2_eco_1,5_2_eco_1,5_2_eco_2)
$(call eco_round,$(1),5_2_eco_2,5_2_eco_2,5_2_eco_3)
$(call eco_round,$(1),5_2_eco_3,5_2_eco_3,5_2_eco)
LEVEL=$(1) BUILD=build/$(1) STAGE=5_2_eco NAME=5_2_eco $(OPENROAD) flow/extract.tcl > build/$(1)/logs/5_2_eco_timing.log \
  || { grep "CHECK\|ERROR" build/$(1)/logs/5_2_eco_timing.log; exit 1; }
@cat build/$(1)/reports/5_2_before_eco.summary build/$(1)/reports/5_2_eco_1.summary build/$(1)/reports/5_2_eco_2.summary build/$(1)/reports/5_2_eco_3.summary build/$(1)/reports/5_2_eco.summary build/$(1)/reports/5_2_eco.route
endef

# CHANNEL BACK END
# Each stage restarts from the database of the stage before it.
CHANNEL := build/bhs_channel
CHANNEL_SETUP := flow/bhs_channel/setup.tcl constraints/bhs_channel.func.sdc constraints/bhs_channel.shift.sdc $(LIBRARY)

$(CHANNEL)/cts.digest: $(CHANNEL)/3_place.odb flow/cts.tcl flow/bhs_channel/clock.tcl flow/lib/clock_balance.tcl flow/modes.tcl $(CHANNEL_SETUP) FORCE
	@$(digest)

$(CHANNEL)/4_cts.odb: $(CHANNEL)/cts.digest
	LEVEL=bhs_channel BUILD=$(CHANNEL) $(OPENROAD) flow/cts.tcl > $(CHANNEL)/logs/4_cts.log \
	  || { grep "CHECK\|ERROR" $(CHANNEL)/logs/4_cts.log; exit 1; }
	$(call mode_checks,4_cts,bhs_channel)
	@cat $(CHANNEL)/reports/4_cts.summary

$(CHANNEL)/global_route.digest: $(CHANNEL)/4_cts.odb flow/global_route.tcl flow/bhs_channel/routing.tcl $(CHANNEL_SETUP) FORCE
	@$(digest)

$(CHANNEL)/5_1_global_route.odb: $(CHANNEL)/global_route.digest
	LEVEL=bhs_channel BUILD=$(CHANNEL) $(OPENROAD) flow/global_route.tcl > $(CHANNEL)/logs/5_1_global_route.log \
	  || { grep "CHECK\|ERROR" $(CHANNEL)/logs/5_1_global_route.log; exit 1; }
	$(call mode_checks,5_1_global_route,bhs_channel)
	@cat $(CHANNEL)/reports/5_1_global_route.summary

$(CHANNEL)/route.digest: $(CHANNEL)/5_1_global_route.odb flow/route.tcl flow/lib/route_report.tcl flow/bhs_channel/routing.tcl $(CHANNEL_SETUP) FORCE
	@$(digest)

$(CHANNEL)/5_route.odb: $(CHANNEL)/route.digest
	LEVEL=bhs_channel BUILD=$(CHANNEL) $(OPENROAD_ROUTE) flow/route.tcl > $(CHANNEL)/logs/5_route.log \
	  || { grep "CHECK\|ERROR" $(CHANNEL)/logs/5_route.log; exit 1; }
	@cat $(CHANNEL)/reports/5_route.route

# The last repairs are an ECO on the routed database, timed from extracted
# parasitics; only the nets of changed cells are routed again.
$(CHANNEL)/eco.digest: $(CHANNEL)/5_route.odb flow/eco.tcl flow/extract.tcl flow/reset_trees.tcl flow/lib/route_report.tcl flow/lib/parasitics.tcl flow/lib/long_wires.tcl flow/lib/antennas.tcl flow/bhs_channel/routing.tcl flow/bhs_channel/eco.tcl $(CHANNEL_SETUP) FORCE
	@$(digest)

# Two rounds, each timed on parasitics extracted in a session of its own
# from the wires that the round before routed.
$(CHANNEL)/5_2_eco.odb: $(CHANNEL)/eco.digest
	$(call eco_rounds,bhs_channel)

$(CHANNEL)/finish.digest: $(CHANNEL)/5_2_eco.odb flow/finish.tcl flow/lib/parasitics.tcl $(CHANNEL_SETUP) FORCE
	@$(digest)

$(CHANNEL)/6_final.odb $(CHANNEL)/6_final.def $(CHANNEL)/6_final.spef &: $(CHANNEL)/finish.digest
	LEVEL=bhs_channel BUILD=$(CHANNEL) $(OPENROAD) flow/finish.tcl > $(CHANNEL)/logs/6_final.log \
	  || { grep "CHECK\|ERROR" $(CHANNEL)/logs/6_final.log; exit 1; }
	$(call mode_checks,6_final,bhs_channel)
	@cat $(CHANNEL)/reports/6_final.summary

# The kit's KLayout technology, with the LEFs named relative to the DEF's
# folder, since KLayout resolves them from there.
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
CHANNEL_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(bhs_channel_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
CHANNEL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(bhs_channel_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)

$(CHANNEL)/klayout.lyt: $(KLAYOUT_TECH)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CHANNEL_LEFS) --reference-dir $(CHANNEL) --map-files $(KLAYOUT_TECH)/sg13g2.map

# The SRAM layouts hold empty bit-cell placeholders, which the merge allows.
$(CHANNEL)/6_final.gds: $(CHANNEL)/6_final.def $(CHANNEL)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=bhs_channel -rd in_def=$(CHANNEL)/6_final.def -rd in_files="$(CHANNEL_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(CHANNEL)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(CHANNEL)/logs/6_gds.log \
	  || { grep "ERROR" $(CHANNEL)/logs/6_gds.log; exit 1; }

runs/bhs_channel.png: $(CHANNEL)/6_final.gds flow/layout_picture.py
	klayout -zz -rd gds=$< -rd lyp=$(KLAYOUT_TECH)/sg13g2.lyp -rd out=$@ -rd width=800 -r flow/layout_picture.py

cts-bhs_channel: $(CHANNEL)/4_cts.odb
global-route-bhs_channel: $(CHANNEL)/5_1_global_route.odb
route-bhs_channel: $(CHANNEL)/5_route.odb
eco-bhs_channel: $(CHANNEL)/5_2_eco.odb
final-bhs_channel: $(CHANNEL)/6_final.odb
gds-bhs_channel: $(CHANNEL)/6_final.gds
picture-bhs_channel: runs/bhs_channel.png

# TOP BACK END
# The top's own scan chains are stitched with its clock trees. The GDS waits
# for the partition's, which is merged into it.
TOP := build/bhs_top
TOP_SETUP := flow/bhs_top/setup.tcl flow/bhs_top/report.tcl constraints/bhs_top.func.sdc constraints/bhs_top.shift.sdc $(LIBRARY)

$(TOP)/cts.digest: $(TOP)/3_place.odb flow/bhs_top/clock.tcl flow/bhs_top/scan.tcl flow/bhs_top/skew.tcl flow/lib/clock_balance.tcl flow/modes.tcl $(TOP_SETUP) FORCE
	@$(digest)

$(TOP)/4_cts.odb: $(TOP)/cts.digest
	LEVEL=bhs_top BUILD=$(TOP) $(OPENROAD) flow/bhs_top/clock.tcl > $(TOP)/logs/4_cts.log \
	  || { grep "CHECK\|ERROR" $(TOP)/logs/4_cts.log; exit 1; }
	$(call mode_checks,4_cts,bhs_top)
	@cat $(TOP)/reports/4_cts.summary $(TOP)/reports/4_cts.clocks

$(TOP)/global_route.digest: $(TOP)/4_cts.odb flow/bhs_top/global_route.tcl flow/reset_trees.tcl $(TOP_SETUP) FORCE
	@$(digest)

$(TOP)/5_1_global_route.odb: $(TOP)/global_route.digest
	LEVEL=bhs_top BUILD=$(TOP) $(OPENROAD) flow/bhs_top/global_route.tcl > $(TOP)/logs/5_1_global_route.log \
	  || { grep "CHECK\|ERROR" $(TOP)/logs/5_1_global_route.log; exit 1; }
	$(call mode_checks,5_1_global_route,bhs_top)
	@grep -A10 "Final congestion" $(TOP)/logs/5_1_global_route.log | tail -10
	@cat $(TOP)/reports/5_1_global_route.summary

$(TOP)/route.digest: $(TOP)/5_1_global_route.odb flow/bhs_top/route.tcl flow/lib/route_report.tcl $(TOP_SETUP) FORCE
	@$(digest)

$(TOP)/5_route.odb: $(TOP)/route.digest
	LEVEL=bhs_top BUILD=$(TOP) $(OPENROAD_ROUTE) flow/bhs_top/route.tcl > $(TOP)/logs/5_route.log \
	  || { grep "CHECK\|ERROR" $(TOP)/logs/5_route.log; exit 1; }
	@cat $(TOP)/reports/5_route.route

# The last repairs are an ECO on the routed database, timed from extracted
# parasitics; only the nets of changed cells are routed again.
$(TOP)/eco.digest: $(TOP)/5_route.odb flow/eco.tcl flow/extract.tcl flow/reset_trees.tcl flow/lib/route_report.tcl flow/lib/parasitics.tcl flow/lib/long_wires.tcl flow/lib/antennas.tcl flow/bhs_top/routing.tcl flow/bhs_top/eco.tcl flow/bhs_top/skew.tcl flow/lib/clock_balance.tcl $(TOP_SETUP) FORCE
	@$(digest)

$(TOP)/5_2_eco.odb: $(TOP)/eco.digest
	$(call eco_rounds_4,bhs_top)

$(TOP)/finish.digest: $(TOP)/5_2_eco.odb flow/bhs_top/finish.tcl flow/lib/parasitics.tcl $(TOP_SETUP) FORCE
	@$(digest)

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v &: $(TOP)/finish.digest
	LEVEL=bhs_top BUILD=$(TOP) $(OPENROAD) flow/bhs_top/finish.tcl > $(TOP)/logs/6_final.log \
	  || { grep "CHECK\|ERROR" $(TOP)/logs/6_final.log; exit 1; }
	$(call mode_checks,6_final,bhs_top)
	@cat $(TOP)/reports/6_final.summary $(TOP)/reports/6_final.clocks

TOP_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef build/bhs_channel/bhs_channel.lef \
  $(foreach macro,$(bhs_top_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
TOP_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(bhs_top_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds) build/bhs_channel/6_final.gds

$(TOP)/klayout.lyt: $(KLAYOUT_TECH)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP) --map-files $(KLAYOUT_TECH)/sg13g2.map

# The partition's layout is read last and replaces the library cells that it
# also holds, which are the same kit cells, so that no shape is doubled.
$(TOP)/6_final.gds: $(TOP)/6_final.def $(TOP)/klayout.lyt $(TOP_GDS) flow/bhs_top/stream.py
	klayout -zz -rd design_name=bhs_top -rd in_def=$(TOP)/6_final.def -rd in_files="$(TOP_GDS)" \
	  -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt -r flow/bhs_top/stream.py > $(TOP)/logs/6_gds.log \
	  || { grep "ERROR" $(TOP)/logs/6_gds.log; exit 1; }

runs/bhs_top.png: $(TOP)/6_final.gds flow/layout_picture.py
	klayout -zz -rd gds=$< -rd lyp=$(KLAYOUT_TECH)/sg13g2.lyp -rd out=$@ -rd width=1200 -r flow/layout_picture.py

cts-bhs_top: $(TOP)/4_cts.odb
global-route-bhs_top: $(TOP)/5_1_global_route.odb
route-bhs_top: $(TOP)/5_route.odb
eco-bhs_top: $(TOP)/5_2_eco.odb
final-bhs_top: $(TOP)/6_final.odb
gds-bhs_top: $(TOP)/6_final.gds
picture-bhs_top: runs/bhs_top.png

# PARTITION VIEWS
# An abstract and a timing model of the partition with its own tree, from the
# routed database with extracted parasitics, or from the clock tree stage
# (CHANNEL_VIEW_STAGE=4_cts) to start the top early. Each corner is written
# in a session of its own, because a session with several gives every view
# the slow timing. A top laid out on the clock tree stage's abstract crossed
# the routed partition's edge obstructions (run 017).
CHANNEL_VIEW_STAGE ?= 6_final
CHANNEL_VIEW_INPUTS := $(CHANNEL)/$(CHANNEL_VIEW_STAGE).odb $(if $(filter 6_final,$(CHANNEL_VIEW_STAGE)),$(CHANNEL)/6_final.spef)

# FREEZE_CHANNEL_VIEWS=1 takes the views as they stand, so that the top can
# be built while the partition's own stages run in another make.
ifneq ($(FREEZE_CHANNEL_VIEWS),1)
build/bhs_channel/bhs_channel.lef: $(CHANNEL_VIEW_INPUTS) flow/abstract.tcl
	LEVEL=bhs_channel BUILD=build/bhs_channel STAGE=$(CHANNEL_VIEW_STAGE) CORNERS=slow VIEW=lef $(OPENROAD) flow/abstract.tcl \
	  > build/bhs_channel/logs/abstract.log

build/bhs_channel/bhs_channel_%.lib: $(CHANNEL_VIEW_INPUTS) flow/abstract.tcl
	LEVEL=bhs_channel BUILD=build/bhs_channel STAGE=$(CHANNEL_VIEW_STAGE) CORNERS=$* VIEW=lib $(OPENROAD) flow/abstract.tcl \
	  > build/bhs_channel/logs/model_$*.log
endif

# FLOORPLAN CHECK
build/%/floorplan_check.rpt: build/%/3_place.odb scripts/check_floorplan.tcl flow/$$*/setup.tcl
	LEVEL=$* BUILD=build/$* openroad -no_init -exit scripts/check_floorplan.tcl > $@

# TARGETS
$(foreach level,$(LEVELS),$(eval synth-$(level): build/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): build/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval global-place-$(level): build/$(level)/3_1_global_place.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): build/$(level)/3_place.odb))
$(foreach level,$(LEVELS),$(eval check-floorplan-$(level): build/$(level)/floorplan_check.rpt))

views-bhs_channel: $(bhs_top_BLOCKS) $(if $(filter 6_final,$(CHANNEL_VIEW_STAGE)),$(CHANNEL)/6_final.gds)

# CHECKS IN CI
# The partition through global placement, with the stage's own checks, then
# the floorplan check on that database. The floorplan check must also refuse
# a floorplan with a macro in the wrong orientation, kept as a small DEF.
ci-flow: global-place-bhs_channel

check-floorplan: build/bhs_channel/3_1_global_place.odb scripts/check_floorplan.tcl
	LEVEL=bhs_channel BUILD=build/bhs_channel STAGE=3_1_global_place openroad -no_init -exit scripts/check_floorplan.tcl \
	  > build/bhs_channel/reports/floorplan_check_global_place.rpt \
	  || { grep "FAIL\|Error" build/bhs_channel/reports/floorplan_check_global_place.rpt; exit 1; }
	@grep "PASS\|FAIL\|NOTE\|CHECK" build/bhs_channel/reports/floorplan_check_global_place.rpt

check-floorplan-bad-case:
	mkdir -p build/flow_scratch
	if LEVEL=bhs_channel DEF=tests/cases/bhs_channel_rotated_bank.def \
	   openroad -no_init -exit scripts/check_floorplan.tcl > build/flow_scratch/check_floorplan_bad.rpt; then \
	  echo "check_floorplan.tcl passed a floorplan with a rotated bank"; exit 1; \
	fi
	grep "FAIL macro order and orientation" build/flow_scratch/check_floorplan_bad.rpt

test:
	scripts/run_tests.sh

# BENCH AT THE LOWEST LAGS
# The short-dwell run with LAGS 8 in every partition. Icarus builds it,
# because Verilator takes no defparam below the bench's top. The kit's cell
# models print a 'sorry' for each ifnone path, which Icarus leaves out.
CELL_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_MODELS := $(foreach sram,$(sort $(foreach level,$(LEVELS),$($(level)_MACROS))) RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(SRAM_VIEWS)/verilog/$(sram).v) \
  $(CELL_VIEWS)/sg13g2_stdcell.v $(CELL_VIEWS)/sg13g2_udp.v

bench-lags8: $(RTL) model/bhs_model.v tb/bhs_tb.v
	mkdir -p build/bench_lags8
	iverilog -g2012 -DFUNCTIONAL -DBHS_LAGS=8 -s bhs_tb -o build/bench_lags8/bench.vvp $^ $(BENCH_MODELS) > build/bench_lags8/compile.log 2>&1 \
	  || { grep -v sorry build/bench_lags8/compile.log; exit 1; }
	vvp -n build/bench_lags8/bench.vvp +test=short_dwell > build/bench_lags8/short_dwell.log 2>&1
	grep -q "^BENCH PASS" build/bench_lags8/short_dwell.log || { grep "MISMATCH\|BENCH" build/bench_lags8/short_dwell.log | head -20; exit 1; }
	grep "^BENCH PASS" build/bench_lags8/short_dwell.log

# ENABLE PROOFS
# The clock-gate enables against the RTL of release 1.0, then the same with a
# broken enable in each module, which must fail. The prediction takes about
# 15 minutes, so this stays out of CI.
prove-enables:
	scripts/enable_equivalence.py
	scripts/enable_equivalence.py --bad

$(foreach level,$(LEVELS),$(eval clean-$(level): ; rm -rf build/$(level)/*))

.PHONY: FORCE ci-flow check-floorplan check-floorplan-bad-case test bench-lags8 prove-enables views-bhs_channel cts-bhs_channel global-route-bhs_channel route-bhs_channel eco-bhs_channel final-bhs_channel gds-bhs_channel picture-bhs_channel cts-bhs_top global-route-bhs_top route-bhs_top eco-bhs_top final-bhs_top gds-bhs_top picture-bhs_top $(foreach stage,synth floorplan global-place place check-floorplan clean,$(addprefix $(stage)-,$(LEVELS)))

include mk/checks.mk
include mk/release.mk
