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
# The views that chip integration takes: GDS, the block's and the partition's
# abstracts and timing models (one corner a session), the final netlists and parasitics that sign-off extracted,
# and the constraints by mode.
HANDOFF := build/handoff

handoff: signoff
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc
	cp build/bhs_top/6_final.gds $(HANDOFF)/gds/bhs_top.gds
	cp build/bhs_channel/6_final.gds $(HANDOFF)/gds/bhs_channel.gds
	cp build/bhs_channel/bhs_channel.lef $(HANDOFF)/lef/
	cp build/bhs_channel/bhs_channel_slow.lib build/bhs_channel/bhs_channel_typ.lib build/bhs_channel/bhs_channel_fast.lib $(HANDOFF)/lib/
	for level in bhs_channel bhs_top; do \
	  cp $(SIGNOFF_OUT)/$$level/layout/final.v $(HANDOFF)/netlist/$$level.v; \
	  for spef in $(SIGNOFF_OUT)/$$level/parasitics/*.spef; do \
	    cp $$spef $(HANDOFF)/spef/$$level.$$(basename $$spef); \
	  done; \
	done
	LEVEL=bhs_top BUILD=build/bhs_top VIEW=lef OUT=$(HANDOFF)/lef/bhs_top.lef CORNERS=slow \
	  $(OPENROAD) flow/handoff_views.tcl > $(HANDOFF)/bhs_top_lef.log
	for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	  LEVEL=bhs_top BUILD=build/bhs_top VIEW=lib CORNERS=$${corner%%:*} OUT=$(HANDOFF)/lib/bhs_top_$${corner%%:*}.lib \
	    SPEF=$(SIGNOFF_OUT)/bhs_top/parasitics/$${corner#*:}.spef \
	    $(OPENROAD) flow/handoff_views.tcl > $(HANDOFF)/bhs_top_$${corner%%:*}_lib.log; \
	done
	cp constraints/*.sdc $(HANDOFF)/sdc/
	ls -R $(HANDOFF)

.PHONY: pictures signoff signoff-bhs_channel signoff-bhs_top handoff
