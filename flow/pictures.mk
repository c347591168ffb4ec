# Pictures that mark cells: the 1.1 ECO's added cells, the 1.2 spare cells
# and the spares that the metal-only patches use
ifndef PICTURES_MK
PICTURES_MK := 1

OPENROAD        ?= openroad
PICTURE_SIZE    ?= 640
MARKED_DIR      := $(BUILD)/pictures
MARKED_SCRIPT   := flow/pictures/marked.tcl
MARKED_IMPLANTS := $(addprefix Implant/,LVTN LVTP RVTN RVTP SLVTN SLVTP)
MARKED_LAYERS   := $(MARKED_IMPLANTS) M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad

# $(call marked_run,DEF,BLOCKS,WIDTH,HIDE,SETTINGS,PICTURE,LOG)
marked_run = mkdir -p $(dir $(6)) $(dir $(7)) && \
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_BLOCKS="$(2)" PICTURE_WIDTH=$(3) PICTURE_HIDE="$(4)" \
	PICTURE_SIZE=$(PICTURE_SIZE) PICTURE_FILL_CELLS=0 PICTURE_FILE=$(6) $(5) \
	$(OPENROAD) -gui -threads 1 -no_init -no_splash -no_settings -exit $(MARKED_SCRIPT) > $(7) 2>&1

# $(call marked_picture,DEF,BLOCKS,WIDTH,HIDE,SETTINGS)
marked_picture = $(call marked_run,$(1),$(2),$(3),$(4),$(5),$(MARKED_DIR)/$(notdir $@),$(MARKED_DIR)/logs/$(notdir $(basename $@)).log) || \
	  { tail -n 8 $(MARKED_DIR)/logs/$(notdir $(basename $@)).log; exit 1; } && \
	grep '^picture: ' $(MARKED_DIR)/logs/$(notdir $(basename $@)).log && \
	magick $(MARKED_DIR)/$(notdir $@) -resize $(PICTURE_SIZE)x -colors 64 -define png:exclude-chunks=date,time $@

.PHONY: pictures-marked pictures-spares pictures-eco-1-3 pictures-eco-1-3-1 check-pictures-selftest

# Release 1.1: the ECO's added cells on the top, with cells and M1 only. The
# removed cells are gone from the database, so only the added ones are marked.
MARKED_CONE_DEF     ?= $(BUILD)/tme_top_1_1/6_final.def
MARKED_CONE_CHANGES ?= $(BUILD)/tme_top_1_1/reports/6_eco_changes.txt
MARKED_CONE_BLOCKS  ?= $(BUILD)/tme_matcher/views/tme_matcher.lef
MARKED_CONE_MARGIN  := 8

runs/tme_top_1_1_cone.png: $(MARKED_CONE_DEF) $(MARKED_CONE_CHANGES) $(MARKED_CONE_BLOCKS) $(MARKED_SCRIPT)
	$(call marked_picture,$(MARKED_CONE_DEF),$(MARKED_CONE_BLOCKS),3200,$(filter-out M1,$(MARKED_LAYERS)),PICTURE_MARK_LIST=$(MARKED_CONE_CHANGES) PICTURE_MARGIN=$(MARKED_CONE_MARGIN))

# Release 1.2: every spare cell of each level, a box and a name per cluster.
# The top's names are smaller, since most of its clusters share the south strip.
MARKED_MATCHER_DEF ?= $(BUILD)/tme_matcher_1_2/6_final.def
MARKED_TOP_DEF     ?= $(BUILD)/tme_top_1_2/6_final.def
MARKED_TOP_BLOCKS  ?= $(BUILD)/tme_matcher_1_2/views/tme_matcher.lef
MARKED_SPARES      := PICTURE_MARK='spare_*' PICTURE_CLUSTER='^spare_(c[0-9]+)_'

runs/tme_matcher_spares.png: $(MARKED_MATCHER_DEF) $(MARKED_SCRIPT)
	$(call marked_picture,$(MARKED_MATCHER_DEF),,2400,$(MARKED_LAYERS),$(MARKED_SPARES))

runs/tme_top_spares.png: $(MARKED_TOP_DEF) $(MARKED_TOP_BLOCKS) $(MARKED_SCRIPT)
	$(call marked_picture,$(MARKED_TOP_DEF),$(MARKED_TOP_BLOCKS),4800,$(MARKED_LAYERS),$(MARKED_SPARES) PICTURE_NAME_SIZE=11)

pictures-spares: runs/tme_matcher_spares.png runs/tme_top_spares.png
pictures-marked: runs/tme_top_1_1_cone.png pictures-spares

# Self-test: each fault is planted in a copy of a real input, and the run
# must fail with that fault's message and leave no picture
MARKED_SELFTEST := $(MARKED_DIR)/selftest

# $(call marked_fault,NAME,DEF,BLOCKS,SETTINGS,MESSAGES)
marked_fault = rm -f $(MARKED_SELFTEST)/$(1).png && \
	if $(call marked_run,$(2),$(3),640,$(MARKED_LAYERS),$(4),$(MARKED_SELFTEST)/$(1).png,$(MARKED_SELFTEST)/$(1).log); then \
	  echo "pictures self-test: $(1) drew a picture"; exit 1; fi && \
	for message in $(5); do \
	  awk -v message="$$message" 'index($$0, "picture: ") && index($$0, message) { found = 1 } END { exit !found }' \
	    $(MARKED_SELFTEST)/$(1).log || \
	    { tail -n 8 $(MARKED_SELFTEST)/$(1).log; echo "pictures self-test: $(1) failed for another reason"; exit 1; }; \
	done && \
	[ ! -e $(MARKED_SELFTEST)/$(1).png ] && \
	echo "pictures self-test: $(1) was caught"

check-pictures-selftest: $(MARKED_CONE_DEF) $(MARKED_CONE_CHANGES) $(MARKED_CONE_BLOCKS) $(MARKED_MATCHER_DEF) $(MARKED_SCRIPT)
	rm -rf $(MARKED_SELFTEST)
	mkdir -p $(MARKED_SELFTEST)
# settings: no cells named
	$(call marked_fault,unnamed,$(MARKED_CONE_DEF),$(MARKED_CONE_BLOCKS),,'set PICTURE_MARK_LIST or PICTURE_MARK')
# change report: a line of another form, and no added cell
	{ cat $(MARKED_CONE_CHANGES); echo "moved INVxp67_ASAP7_75t_SL eco_1_1_cell_1"; } > $(MARKED_SELFTEST)/unparsed.txt
	$(call marked_fault,unparsed,$(MARKED_CONE_DEF),$(MARKED_CONE_BLOCKS),PICTURE_MARK_LIST=$(MARKED_SELFTEST)/unparsed.txt,'unparsed line')
	sed '/^added /d' $(MARKED_CONE_CHANGES) > $(MARKED_SELFTEST)/no_added.txt
	$(call marked_fault,no_added,$(MARKED_CONE_DEF),$(MARKED_CONE_BLOCKS),PICTURE_MARK_LIST=$(MARKED_SELFTEST)/no_added.txt,'no added cell')
# change report: the first added cell renamed, the second given another master
	awk '/^added / && ++added == 1 { $$3 = $$3 "_renamed" } /^added / && added == 2 { $$2 = $$2 "_other" } { print }' \
	  $(MARKED_CONE_CHANGES) > $(MARKED_SELFTEST)/wrong_cells.txt
	[ "$$(diff $(MARKED_CONE_CHANGES) $(MARKED_SELFTEST)/wrong_cells.txt | grep -c '^>')" = 2 ]
	$(call marked_fault,wrong_cells,$(MARKED_CONE_DEF),$(MARKED_CONE_BLOCKS),PICTURE_MARK_LIST=$(MARKED_SELFTEST)/wrong_cells.txt,'is not in' 'in the DEF')
# spare cells: none left, and one outside every cluster
	sed 's/\bspare_/extra_/g' $(MARKED_MATCHER_DEF) > $(MARKED_SELFTEST)/no_spares.def
	! grep -q '\bspare_' $(MARKED_SELFTEST)/no_spares.def
	$(call marked_fault,no_spares,$(MARKED_SELFTEST)/no_spares.def,,$(MARKED_SPARES),'no cell matches')
	rm $(MARKED_SELFTEST)/no_spares.def
	name=$$(awk '/^COMPONENTS / { inside = 1 } inside && $$2 ~ /^spare_c[0-9]+_/ { print $$2; exit }' $(MARKED_MATCHER_DEF)) && \
	  sed "s/\b$$name\b/spare_$${name#spare_*_}/g" $(MARKED_MATCHER_DEF) > $(MARKED_SELFTEST)/no_cluster.def && \
	  grep -q "^ *- spare_$${name#spare_*_} " $(MARKED_SELFTEST)/no_cluster.def
	$(call marked_fault,no_cluster,$(MARKED_SELFTEST)/no_cluster.def,,$(MARKED_SPARES),'names no cluster')
	rm $(MARKED_SELFTEST)/no_cluster.def
# net list: a net that the DEF lacks
	echo eco_1_3_planted_net > $(MARKED_SELFTEST)/nets.txt
	$(call marked_fault,missing_net,$(MARKED_MATCHER_DEF),,$(MARKED_SPARES) PICTURE_NETS=$(MARKED_SELFTEST)/nets.txt,'net eco_1_3_planted_net')
# picture: a folder that does not exist
	$(call marked_fault,unwritten,$(MARKED_MATCHER_DEF),,$(MARKED_SPARES) PICTURE_FILE=$(MARKED_SELFTEST)/missing/unwritten.png,'was not written')
	@echo "pictures self-test: every planted fault was caught"

# Release 1.3: close-ups of the two regions of the patch, the send engine's
# and the ring node's, with the used spares marked and the patch's nets
# highlighted over the cells, every layer's own drawing hidden. The used spares come from the patch, each with its master
# from the DEF, in the form of a change report.
MARKED_ECO13_DEF    ?= $(BUILD)/tme_top_1_3/6_final.def
MARKED_ECO13_NETS   ?= $(BUILD)/tme_top_1_3/reports/patch_nets.txt
MARKED_ECO13_PATCH  := flow/tme_top/patch_1_3.tcl
MARKED_ECO13_MARGIN := 16
MARKED_ECO13_RING_MARGIN := 30
MARKED_ECO13_SEND   := c06 c13 c17 c18
MARKED_ECO13_RING   := c47

# $(call patch_used,PATCH,DEF,CLUSTERS,LIST) writes the spares of CLUSTERS
# that PATCH uses as 'added MASTER NAME' lines, each master from DEF
patch_used = mkdir -p $(dir $(4)) && \
	awk '$$1 == "patch_connect" && $$2 ~ /^spare_($(subst $(space),|,$(strip $(3))))_/ { print $$2 }' $(1) | sort -u | \
	while read -r name; do \
	  master=$$(awk -v name="$$name" '$$1 == "-" && $$2 == name { print $$3; exit }' $(2)); \
	  [ -n "$$master" ] || { echo "pictures: $$name is not in $(2)" >&2; exit 1; }; \
	  echo "added $$master $$name"; \
	done > $(4)
# $(call eco13_used,CLUSTERS,LIST) does so for the 1.3 patch
eco13_used = $(call patch_used,$(MARKED_ECO13_PATCH),$(MARKED_ECO13_DEF),$(1),$(2))
space := $(subst ,, )

runs/tme_top_1_3_send.png: $(MARKED_ECO13_DEF) $(MARKED_ECO13_NETS) $(MARKED_ECO13_PATCH) $(MARKED_TOP_BLOCKS) $(MARKED_SCRIPT)
	$(call eco13_used,$(MARKED_ECO13_SEND),$(MARKED_DIR)/eco13_send.txt)
	$(call marked_picture,$(MARKED_ECO13_DEF),$(MARKED_TOP_BLOCKS),3200,$(MARKED_LAYERS),\
	  PICTURE_MARK_LIST=$(MARKED_DIR)/eco13_send.txt PICTURE_NETS=$(MARKED_ECO13_NETS) PICTURE_MARGIN=$(MARKED_ECO13_MARGIN))

runs/tme_top_1_3_ring.png: $(MARKED_ECO13_DEF) $(MARKED_ECO13_NETS) $(MARKED_ECO13_PATCH) $(MARKED_TOP_BLOCKS) $(MARKED_SCRIPT)
	$(call eco13_used,$(MARKED_ECO13_RING),$(MARKED_DIR)/eco13_ring.txt)
	$(call marked_picture,$(MARKED_ECO13_DEF),$(MARKED_TOP_BLOCKS),2400,$(MARKED_LAYERS),\
	  PICTURE_MARK_LIST=$(MARKED_DIR)/eco13_ring.txt PICTURE_NETS=$(MARKED_ECO13_NETS) PICTURE_MARGIN=$(MARKED_ECO13_RING_MARGIN))

pictures-eco-1-3: runs/tme_top_1_3_send.png runs/tme_top_1_3_ring.png

# Release 1.3.1: a close-up of the ring node's region, with the spares of
# c47 that the 1.3.1 patch uses marked and its nets highlighted. The margin
# is 1.3's, which takes in the flops and buffer that the new wires reach.
MARKED_ECO131_DEF    ?= $(BUILD)/tme_top_1_3_1/6_final.def
MARKED_ECO131_NETS   ?= $(BUILD)/tme_top_1_3_1/reports/patch_nets.txt
MARKED_ECO131_PATCH  := flow/tme_top/patch_1_3_1.tcl
MARKED_ECO131_RING   := c47

runs/tme_top_1_3_1_ring.png: $(MARKED_ECO131_DEF) $(MARKED_ECO131_NETS) $(MARKED_ECO131_PATCH) $(MARKED_TOP_BLOCKS) $(MARKED_SCRIPT)
	$(call patch_used,$(MARKED_ECO131_PATCH),$(MARKED_ECO131_DEF),$(MARKED_ECO131_RING),$(MARKED_DIR)/eco131_ring.txt)
	$(call marked_picture,$(MARKED_ECO131_DEF),$(MARKED_TOP_BLOCKS),2400,$(MARKED_LAYERS),\
	  PICTURE_MARK_LIST=$(MARKED_DIR)/eco131_ring.txt PICTURE_NETS=$(MARKED_ECO131_NETS) PICTURE_MARGIN=$(MARKED_ECO13_RING_MARGIN))

pictures-eco-1-3-1: runs/tme_top_1_3_1_ring.png

endif
