SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:

export TMPDIR := /tmp
THREADS := 4
OPENROAD := openroad -no_init -threads $(THREADS) -exit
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

bhs_top_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
bhs_top_BLACKBOXES := bhs_channel
bhs_top_BLACKBOX_PARAMETERS := LAGS
bhs_top_BLOCKS := build/bhs_channel/bhs_channel.lef build/bhs_channel/bhs_channel_slow.lib build/bhs_channel/bhs_channel_typ.lib build/bhs_channel/bhs_channel_fast.lib
bhs_top_PERIOD_PS := 7273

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

# Both modes are checked and timed from their own constraints.
define mode_checks
for mode in func shift; do \
  LEVEL=$* BUILD=build/$* STAGE=$(1) MODE=$$mode $(OPENROAD) flow/modes.tcl > build/$*/logs/$(1).$$mode.log \
    || { grep -A20 "CHECK" build/$*/logs/$(1).$$mode.log; exit 1; }; \
done
endef

# SYNTHESIS
build/%/synth.digest: $(RTL) $(SYNTH_SCRIPTS) FORCE
	@$(digest)

build/%/1_synth.v: build/%/synth.digest
	DESIGN=$* FLOW_DIR=flow REPORTS=build/$*/reports NETLIST=$@ \
	PERIOD_PS=$($*_PERIOD_PS) RTL_FILES="$(RTL)" BLACKBOXES="$($*_BLACKBOXES)" BLACKBOX_PARAMETERS="$($*_BLACKBOX_PARAMETERS)" \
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

build/%/place.digest: build/%/3_1_global_place.odb flow/place.tcl flow/modes.tcl $$(LEVEL_SETUP) FORCE
	@$(digest)

build/%/3_place.odb: build/%/place.digest
	LEVEL=$* BUILD=build/$* $(OPENROAD) flow/place.tcl > build/$*/logs/3_place.log \
	  || { grep "CHECK" build/$*/logs/3_place.log; exit 1; }
	$(call mode_checks,3_place)
	@cat build/$*/reports/3_place.summary

# PARTITION VIEWS
# An abstract and a timing model of the placed partition, with ideal clocks,
# for the top's floorplan and first timing. Each corner is written in a session
# of its own, because a session with both gives every view the slow timing.
build/bhs_channel/bhs_channel.lef: build/bhs_channel/3_place.odb flow/abstract.tcl
	LEVEL=bhs_channel BUILD=build/bhs_channel CORNERS=slow VIEW=lef $(OPENROAD) flow/abstract.tcl \
	  > build/bhs_channel/logs/abstract.log

build/bhs_channel/bhs_channel_%.lib: build/bhs_channel/3_place.odb flow/abstract.tcl
	LEVEL=bhs_channel BUILD=build/bhs_channel CORNERS=$* VIEW=lib $(OPENROAD) flow/abstract.tcl \
	  > build/bhs_channel/logs/model_$*.log

# FLOORPLAN CHECK
build/%/floorplan_check.rpt: build/%/3_place.odb scripts/check_floorplan.tcl flow/$$*/setup.tcl
	LEVEL=$* BUILD=build/$* openroad -no_init -exit scripts/check_floorplan.tcl > $@

# TARGETS
$(foreach level,$(LEVELS),$(eval synth-$(level): build/$(level)/1_synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): build/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval global-place-$(level): build/$(level)/3_1_global_place.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): build/$(level)/3_place.odb))
$(foreach level,$(LEVELS),$(eval check-floorplan-$(level): build/$(level)/floorplan_check.rpt))

views-bhs_channel: $(bhs_top_BLOCKS)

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

$(foreach level,$(LEVELS),$(eval clean-$(level): ; rm -rf build/$(level)/*))

.PHONY: FORCE ci-flow check-floorplan check-floorplan-bad-case test views-bhs_channel $(foreach stage,synth floorplan global-place place check-floorplan clean,$(addprefix $(stage)-,$(LEVELS)))
