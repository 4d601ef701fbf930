# PICTURES
# Placement pictures of each level from its latest database, for runs/.
PICTURE_STAGE ?= 4_cts

build/pictures/%.boxes: build/%/$(PICTURE_STAGE).odb flow/placement_boxes.tcl
	@mkdir -p $(@D)
	ODB=$< OUT=$@ openroad -no_init -exit flow/placement_boxes.tcl > $@.log

build/pictures/bhs_channel.png: build/pictures/bhs_channel.boxes flow/placement_picture.py
	klayout -zz -rd boxes=$< -rd out=$@ -rd width=420 -r flow/placement_picture.py

build/pictures/bhs_top.png: build/pictures/bhs_top.boxes flow/placement_picture.py
	klayout -zz -rd boxes=$< -rd out=$@ -rd width=1000 -r flow/placement_picture.py

pictures: build/pictures/bhs_channel.png build/pictures/bhs_top.png

# SIGN-OFF
# Every level from a clean checkout to GDS, the partition first because the
# top reads its views, then the command at each level and the own checks.
SIGNOFF_OUT := build/signoff

signoff-bhs_channel: gds-bhs_channel views-bhs_channel
	signoff run signoff/bhs_channel.toml --out $(SIGNOFF_OUT)/bhs_channel

signoff-bhs_top: signoff-bhs_channel gds-bhs_top
	signoff run signoff/bhs_top.toml --out $(SIGNOFF_OUT)/bhs_top

signoff: signoff-bhs_top
	$(MAKE) own-checks

# HAND-OFF
# The views that chip integration takes, from the final databases and the
# parasitics that sign-off extracted. A release builds them after sign-off.
# handoff-views builds them from the databases as they stand and runs no
# flow stage, so it has no prerequisite on a stage's files.
HANDOFF := build/handoff
HANDOFF_STA := sta -no_splash -threads $(THREADS) -exit
HANDOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

handoff: signoff
	$(MAKE) --no-print-directory handoff-views

handoff-views: handoff-read-back

# LAYOUT, NETLISTS AND PARASITICS
# The parasitics must be sign-off's extraction of the database that the other
# views come from, and the GDS and the partition's abstract (the one that the
# top was built on) must be no older than it.
handoff-layout:
	for level in $(LEVELS); do \
	  cmp -s build/$$level/6_final.odb $(SIGNOFF_OUT)/$$level/layout/final.odb \
	    || { echo "FAIL sign-off's layout of $$level is not build/$$level/6_final.odb"; exit 1; }; \
	  [ build/$$level/6_final.gds -nt build/$$level/6_final.odb ] \
	    || { echo "FAIL build/$$level/6_final.gds is older than its database"; exit 1; }; \
	done
	[ build/bhs_channel/bhs_channel.lef -nt build/bhs_channel/6_final.odb ] \
	  || { echo "FAIL build/bhs_channel/bhs_channel.lef is older than the partition's database"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/logs
	cp build/bhs_top/6_final.gds $(HANDOFF)/gds/bhs_top.gds
	cp build/bhs_channel/6_final.gds $(HANDOFF)/gds/bhs_channel.gds
	cp build/bhs_channel/bhs_channel.lef $(HANDOFF)/lef/bhs_channel.lef
	for level in $(LEVELS); do \
	  LEVEL=$$level BUILD=build/$$level VIEW=netlist CORNERS=slow OUT=$(HANDOFF)/netlist \
	    $(OPENROAD) flow/handoff_views.tcl > $(HANDOFF)/logs/$${level}_netlist.log \
	    || { grep "ERROR\|Error" $(HANDOFF)/logs/$${level}_netlist.log; exit 1; }; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(SIGNOFF_OUT)/$$level/parasitics/$${corner#*:}.spef $(HANDOFF)/spef/$${level}_$${corner%%:*}.spef; \
	  done; \
	done

# ABSTRACT AND TIMING MODELS
# One corner a session, the partition's models first, since the top's are
# written against them.
handoff-models: handoff-layout
	LEVEL=bhs_top BUILD=build/bhs_top VIEW=lef CORNERS=slow OUT=$(HANDOFF)/lef/bhs_top.lef \
	  $(OPENROAD) flow/handoff_views.tcl > $(HANDOFF)/logs/bhs_top_lef.log \
	  || { grep "ERROR\|Error" $(HANDOFF)/logs/bhs_top_lef.log; exit 1; }
	for level in $(LEVELS); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    LEVEL=$$level BUILD=build/$$level VIEW=lib CORNERS=$${corner%%:*} SPEF=$(HANDOFF)/spef/$${level}_$${corner%%:*}.spef \
	      PARTITION_VIEWS=$(HANDOFF)/lib OUT=$(HANDOFF)/lib/$${level}_$${corner%%:*}.lib \
	      $(OPENROAD) flow/handoff_views.tcl > $(HANDOFF)/logs/$${level}_$${corner%%:*}_lib.log \
	      || { grep "ERROR\|Error" $(HANDOFF)/logs/$${level}_$${corner%%:*}_lib.log; exit 1; }; \
	  done; \
	done

# CONSTRAINTS
# The committed constraints source the sign-off installation's helpers, so
# they are written out resolved. A file that still sources anything or names
# an absolute path would not read on another machine, and fails here.
handoff-constraints: handoff-models
	for level in $(LEVELS); do \
	  for mode in func shift; do \
	    LEVEL=$$level MODE=$$mode HANDOFF=$(HANDOFF) $(HANDOFF_STA) flow/handoff_sdc.tcl > $(HANDOFF)/logs/$$level.$${mode}_sdc.log \
	    || { grep "Error" $(HANDOFF)/logs/$$level.$${mode}_sdc.log; exit 1; }; \
	  done; \
	done
	if grep -nwE 'source|at_mean_arrival' $(HANDOFF)/sdc/*.sdc; then \
	  echo "FAIL hand-off constraints still call Tcl of this machine"; exit 1; \
	fi
	if grep -nE '(^|[[:space:]"{])/[[:alnum:]_.-]+/' $(HANDOFF)/sdc/*.sdc; then \
	  echo "FAIL hand-off constraints name an absolute path"; exit 1; \
	fi

# READ-BACK
# Every view is read in the tool that uses it. All reads run, and the target
# fails at the end if any of them failed.
handoff-read-back: handoff-constraints
	@failed=""; \
	HANDOFF=$(HANDOFF) $(OPENROAD) scripts/read_handoff_views.tcl > $(HANDOFF)/logs/read_views.log || failed="$$failed views"; \
	grep "^PASS\|^FAIL\|ERROR\|WARNING" $(HANDOFF)/logs/read_views.log || failed="$$failed views"; \
	for layout in bhs_channel: bhs_top:bhs_channel; do \
	  level=$${layout%%:*}; \
	  klayout -zz -rd gds=$(HANDOFF)/gds/$$level.gds -rd top=$$level -rd partition=$${layout#*:} \
	    -r scripts/read_handoff_gds.py > $(HANDOFF)/logs/read_gds_$$level.log 2>&1 || failed="$$failed gds-$$level"; \
	  grep "PASS\|FAIL\|ERROR" $(HANDOFF)/logs/read_gds_$$level.log || failed="$$failed gds-$$level"; \
	  for netlist in $$level $$level.physical; do \
	    for mode in func shift; do \
	      LEVEL=$$level MODE=$$mode HANDOFF=$(HANDOFF) NETLIST=$(HANDOFF)/netlist/$$netlist.v \
	      PHYSICAL_NETLIST=$(HANDOFF)/netlist/$$level.physical.v \
	        $(HANDOFF_STA) scripts/read_handoff_timing.tcl > $(HANDOFF)/logs/read_$$netlist.$$mode.log || failed="$$failed $$netlist.$$mode"; \
	      grep "^PASS\|^FAIL\|^Error" $(HANDOFF)/logs/read_$$netlist.$$mode.log | cut -c1-200 || failed="$$failed $$netlist.$$mode"; \
	    done; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "HAND-OFF READ-BACK FAILED:$$failed"; exit 1; fi; \
	echo "HAND-OFF READ-BACK PASSED"; \
	ls -l $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc

.PHONY: pictures signoff signoff-bhs_channel signoff-bhs_top handoff handoff-views handoff-layout handoff-models handoff-constraints handoff-read-back
