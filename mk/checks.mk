# OWN CHECKS
# The checks that sign-off does not make, on the final layout by default.
# CHECK_STAGE names a flow stage (for example 3_place) to run them on an
# earlier netlist, which has no parasitics and no clock tree.
CHECKS := build/checks
CHECK_STAGE ?= final
CHECK_PYTHON := $(or $(PYTHON_EXE),python3)
CHECK_STA := sta -no_splash -threads $(THREADS) -exit
CHECK_SIGNOFF ?= build/signoff

ifeq ($(CHECK_STAGE),final)
CHECK_CHANNEL_NETLIST ?= $(CHECK_SIGNOFF)/bhs_channel/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_SIGNOFF)/bhs_top/layout/final.v
CHECK_CHANNEL_SPEF ?= $(CHECK_SIGNOFF)/bhs_channel/parasitics/$$corner_name.spef
CHECK_TOP_SPEF ?= $(CHECK_SIGNOFF)/bhs_top/parasitics/$$corner_name.spef
CHECK_LAYOUT_STAGE ?= 6_final
else
CHECK_CHANNEL_NETLIST ?= build/bhs_channel/$(CHECK_STAGE).v
CHECK_TOP_NETLIST ?= build/bhs_top/$(CHECK_STAGE).v
CHECK_CHANNEL_SPEF ?=
CHECK_TOP_SPEF ?=
CHECK_LAYOUT_STAGE ?= $(CHECK_STAGE)
endif
CHECK_GDS ?= build/bhs_top/6_final.gds

# Slow with maximum RC and fast with minimum, as sign-off extracts them.
CORNER_NAMES := slow:slow_1p08V_125C fast:fast_1p32V_m40C
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast

# SCAN FLUSH
scan-flush: scan-flush-bhs_channel scan-flush-bhs_top

scan-flush-bhs_channel:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON) scripts/scan_flush.py --level bhs_channel --netlist $(CHECK_CHANNEL_NETLIST) \
	  --work $(CHECKS)/scan_flush/bhs_channel | tee $(CHECKS)/scan_flush_bhs_channel.log

scan-flush-bhs_top:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON) scripts/scan_flush.py --level bhs_top --netlist $(CHECK_TOP_NETLIST) --channel-netlist $(CHECK_CHANNEL_NETLIST) \
	  --work $(CHECKS)/scan_flush/bhs_top | tee $(CHECKS)/scan_flush_bhs_top.log

# A chain behind a clock gate whose test enable is tied low must not flush.
scan-flush-bad-case:
	@mkdir -p $(CHECKS)
	if $(CHECK_PYTHON) scripts/scan_flush.py --level bhs_channel --netlist tests/cases/bhs_channel_gated_chain.v \
	   --work $(CHECKS)/scan_flush/bad_case > $(CHECKS)/scan_flush_bad_case.log; then \
	  echo "scan_flush.py passed a chain behind a closed clock gate"; exit 1; \
	fi
	grep "^MISMATCH chain 1" $(CHECKS)/scan_flush_bad_case.log | head -1
	grep "^FAIL scan flush" $(CHECKS)/scan_flush_bad_case.log

# RESET X-CHECK
reset-xcheck: reset-xcheck-rtl reset-xcheck-synth-bhs_channel reset-xcheck-synth-bhs_top \
  reset-xcheck-netlist-bhs_channel reset-xcheck-netlist-bhs_top

reset-xcheck-rtl:
	@mkdir -p $(CHECKS)
	scripts/reset_xcheck.sh bhs_top rtl $(CHECKS)/reset_xcheck/bhs_top_rtl | tee $(CHECKS)/reset_xcheck_rtl.log

# The synthesized netlists, and the final ones with their scan chains.
reset-xcheck-synth-bhs_channel:
	@mkdir -p $(CHECKS)
	scripts/reset_xcheck.sh bhs_channel build/bhs_channel/1_synth.v $(CHECKS)/reset_xcheck/bhs_channel_synth \
	  | tee $(CHECKS)/reset_xcheck_synth_bhs_channel.log

reset-xcheck-synth-bhs_top:
	@mkdir -p $(CHECKS)
	scripts/reset_xcheck.sh bhs_top build/bhs_top/1_synth.v $(CHECKS)/reset_xcheck/bhs_top_synth build/bhs_channel/1_synth.v \
	  | tee $(CHECKS)/reset_xcheck_synth_bhs_top.log

reset-xcheck-netlist-bhs_channel:
	@mkdir -p $(CHECKS)
	scripts/reset_xcheck.sh bhs_channel $(CHECK_CHANNEL_NETLIST) $(CHECKS)/reset_xcheck/bhs_channel_netlist \
	  | tee $(CHECKS)/reset_xcheck_netlist_bhs_channel.log

reset-xcheck-netlist-bhs_top:
	@mkdir -p $(CHECKS)
	scripts/reset_xcheck.sh bhs_top $(CHECK_TOP_NETLIST) $(CHECKS)/reset_xcheck/bhs_top_netlist $(CHECK_CHANNEL_NETLIST) \
	  | tee $(CHECKS)/reset_xcheck_netlist_bhs_top.log

# A channel whose idle flop has no reset must show idle unknown.
reset-xcheck-bad-case:
	@mkdir -p $(CHECKS)
	if scripts/reset_xcheck.sh bhs_channel tests/cases/bhs_channel_unreset_idle.v $(CHECKS)/reset_xcheck/bad_case \
	   > $(CHECKS)/reset_xcheck_bad_case.log; then \
	  echo "reset_xcheck.sh passed a channel whose idle has no reset"; exit 1; \
	fi
	grep "^UNKNOWN idle" $(CHECKS)/reset_xcheck_bad_case.log
	grep "^FAIL reset X-check" $(CHECKS)/reset_xcheck_bad_case.log

# FLAT TIMING AND CLOCK TREE
# One sta session for each mode and corner.
define flat_session
mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
for pair in $(CORNER_NAMES); do [ "$${pair%%:*}" = "$$corner" ] && corner_name=$${pair#*:}; done; \
status=0; \
MODE=$$mode CORNER=$$corner TOP_NETLIST=$(CHECK_TOP_NETLIST) CHANNEL_NETLIST=$(CHECK_CHANNEL_NETLIST) \
TOP_SPEF=$(CHECK_TOP_SPEF) CHANNEL_SPEF=$(CHECK_CHANNEL_SPEF) EXTRA_SDC=$(EXTRA_SDC) \
SKEW_LIMIT=$(SKEW_LIMIT) INSERTION_LIMIT=$(INSERTION_LIMIT) \
$(CHECK_STA) scripts/$(1).tcl > $(CHECKS)/$(1)_$*.log || status=$$?; \
grep "^PASS\|^FAIL\|^NOTE\|^FLAT\|^CLOCK" $(CHECKS)/$(1)_$*.log || true; \
exit $$status
endef

flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))
clock-tree-check: $(addprefix clock-tree-check-,$(FLAT_SESSIONS))

$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%:
	@mkdir -p $(CHECKS)
	@$(call flat_session,flat_timing)

$(addprefix clock-tree-check-,$(FLAT_SESSIONS)): clock-tree-check-%:
	@mkdir -p $(CHECKS)
	@$(call flat_session,clock_tree_check)

# A clock uncertainty above the period must fail setup everywhere.
flat-timing-bad-case:
	@mkdir -p $(CHECKS)
	if $(MAKE) --no-print-directory flat-timing-func_slow EXTRA_SDC=tests/cases/excess_uncertainty.sdc \
	   > $(CHECKS)/flat_timing_bad_case.log; then \
	  echo "flat_timing.tcl passed a clock uncertainty above the period"; exit 1; \
	fi
	grep "^FAIL setup func slow" $(CHECKS)/flat_timing_bad_case.log

# Limits of zero, and a clock-pin slew limit of 1 ps, must all fail.
clock-tree-check-bad-case:
	@mkdir -p $(CHECKS)
	if $(MAKE) --no-print-directory clock-tree-check-func_slow SKEW_LIMIT=0.0 INSERTION_LIMIT=0.0 \
	   EXTRA_SDC=tests/cases/clock_slew_limit.sdc > $(CHECKS)/clock_tree_check_bad_case.log; then \
	  echo "clock_tree_check.tcl passed limits of zero"; exit 1; \
	fi
	grep "^FAIL insertion ch_clk0" $(CHECKS)/clock_tree_check_bad_case.log
	grep "^FAIL skew ch_clk0" $(CHECKS)/clock_tree_check_bad_case.log
	grep "^FAIL clock slew" $(CHECKS)/clock_tree_check_bad_case.log

# UTILIZATION AND PARTITION GAPS
# The floorplan check, with utilization judged on the partition (FINAL=1)
# and the gaps on the top.
utilization: utilization-bhs_channel utilization-bhs_top

utilization-bhs_channel utilization-bhs_top: utilization-%:
	@mkdir -p $(CHECKS)
	@status=0; \
	LEVEL=$* BUILD=build/$* STAGE=$(CHECK_LAYOUT_STAGE) FINAL=$(if $(filter bhs_channel,$*),1,0) \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(CHECKS)/utilization_$*.log || status=$$?; \
	grep "^PASS\|^FAIL\|^NOTE\|CHECK\|Error" $(CHECKS)/utilization_$*.log || true; \
	exit $$status

utilization-bad-case:
	@mkdir -p $(CHECKS)
	if LEVEL=bhs_channel FINAL=1 DEF=tests/cases/bhs_channel_empty_rows.def \
	   openroad -no_init -exit scripts/check_floorplan.tcl > $(CHECKS)/utilization_bad_case.log; then \
	  echo "check_floorplan.tcl passed a partition without cells"; exit 1; \
	fi
	grep "^FAIL utilization" $(CHECKS)/utilization_bad_case.log
	if LEVEL=bhs_top DEF=tests/cases/bhs_top_wide_gap.def \
	   openroad -no_init -exit scripts/check_floorplan.tcl > $(CHECKS)/partition_gap_bad_case.log; then \
	  echo "check_floorplan.tcl passed a 40 um partition gap"; exit 1; \
	fi
	grep "^FAIL gap between u_channel0 and u_channel1" $(CHECKS)/partition_gap_bad_case.log

# TOPMETAL2 SPACING
tm2-spacing:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON) scripts/tm2_spacing.py $(CHECK_GDS) | tee $(CHECKS)/tm2_spacing.log

tm2-spacing-bad-case:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON) tests/cases/tm2_close_lines.py $(CHECKS)/tm2_close_lines.gds
	if $(CHECK_PYTHON) scripts/tm2_spacing.py $(CHECKS)/tm2_close_lines.gds > $(CHECKS)/tm2_spacing_bad_case.log; then \
	  echo "tm2_spacing.py passed two wide lines 3 um apart"; exit 1; \
	fi
	grep "^FAIL TopMetal2" $(CHECKS)/tm2_spacing_bad_case.log

# CLOCK GATE GLITCH
# Every channel stopped and restarted on the final netlists, with the cell
# delays of an SDF that the flat session writes from sign-off's parasitics.
CLOCK_GATE_WORK := $(CHECKS)/clock_gate_glitch

define clock_gate_glitch
corner=$(1); for pair in $(CORNER_NAMES); do [ "$${pair%%:*}" = "$$corner" ] && corner_name=$${pair#*:}; done; \
sdf=$(CLOCK_GATE_WORK)/$${corner}$(2).sdf; rm -f $$sdf; status=0; \
MODE=func CORNER=$$corner TOP_NETLIST=$(CHECK_TOP_NETLIST) CHANNEL_NETLIST=$(CHECK_CHANNEL_NETLIST) \
TOP_SPEF=$(CHECK_TOP_SPEF) CHANNEL_SPEF=$(CHECK_CHANNEL_SPEF) SDF=$$sdf \
$(CHECK_STA) scripts/clock_gate_sdf.tcl > $(CLOCK_GATE_WORK)/sdf_$${corner}$(2).log || status=$$?; \
grep "^FAIL" $(CLOCK_GATE_WORK)/sdf_$${corner}$(2).log || true; \
if [ $$status -ne 0 ]; then echo "FAIL clock gate glitch $$corner: no SDF, see $(CLOCK_GATE_WORK)/sdf_$${corner}$(2).log"; exit 1; fi; \
scripts/clock_gate_glitch.sh $$corner $$sdf $(CHECK_TOP_NETLIST) $(CHECK_CHANNEL_NETLIST) $(CLOCK_GATE_WORK)/$${corner}$(2) $(3)
endef

clock-gate-glitch: clock-gate-glitch-slow clock-gate-glitch-fast

clock-gate-glitch-slow clock-gate-glitch-fast: clock-gate-glitch-%:
	@mkdir -p $(CLOCK_GATE_WORK)
	@$(call clock_gate_glitch,$*) | tee $(CHECKS)/clock_gate_glitch_$*.log

# Channel 0's gate without its latch, and an enable fault in a high phase,
# must give a short pulse.
clock-gate-glitch-bad-case:
	@mkdir -p $(CLOCK_GATE_WORK)
	if $(call clock_gate_glitch,slow,_bad_case,UNLATCHED_ENABLE) > $(CHECKS)/clock_gate_glitch_bad_case.log; then \
	  echo "clock_gate_glitch.sh passed a gate without its latch"; exit 1; \
	fi
	grep "^SHORT channel 0 high pulse" $(CHECKS)/clock_gate_glitch_bad_case.log | head -1
	grep "^FAIL clock gate glitch slow" $(CHECKS)/clock_gate_glitch_bad_case.log

# ALL
# Every check runs, and the target fails at the end if any of them failed.
OWN_CHECKS := scan-flush-bhs_channel scan-flush-bhs_top reset-xcheck-rtl reset-xcheck-synth-bhs_channel reset-xcheck-synth-bhs_top \
  reset-xcheck-netlist-bhs_channel reset-xcheck-netlist-bhs_top \
  $(addprefix flat-timing-,$(FLAT_SESSIONS)) $(addprefix clock-tree-check-,$(FLAT_SESSIONS)) \
  utilization-bhs_channel utilization-bhs_top tm2-spacing clock-gate-glitch
OWN_BAD_CASES := scan-flush-bad-case reset-xcheck-bad-case flat-timing-bad-case clock-tree-check-bad-case \
  utilization-bad-case tm2-spacing-bad-case clock-gate-glitch-bad-case

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASSED"

own-checks-bad-cases:
	@failed=""; \
	for check in $(OWN_BAD_CASES); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "BAD CASES NOT REFUSED:$$failed"; exit 1; fi; \
	echo "BAD CASES REFUSED"

.PHONY: own-checks own-checks-bad-cases scan-flush scan-flush-bhs_channel scan-flush-bhs_top scan-flush-bad-case \
  reset-xcheck reset-xcheck-rtl reset-xcheck-synth-bhs_channel reset-xcheck-synth-bhs_top \
  reset-xcheck-netlist-bhs_channel reset-xcheck-netlist-bhs_top reset-xcheck-bad-case \
  flat-timing clock-tree-check flat-timing-bad-case clock-tree-check-bad-case \
  $(addprefix flat-timing-,$(FLAT_SESSIONS)) $(addprefix clock-tree-check-,$(FLAT_SESSIONS)) \
  utilization utilization-bhs_channel utilization-bhs_top utilization-bad-case tm2-spacing tm2-spacing-bad-case \
  clock-gate-glitch clock-gate-glitch-slow clock-gate-glitch-fast clock-gate-glitch-bad-case
