# Release 1.2: metal-only ECO of the routed 1.1 top

# Sources of 1.2
# The polarity patch applies after the readout mask patch, to a copy of the frozen sources of 1.0
METAL_PATCHES := $(ECO_PATCH) eco/trigger_polarity.patch
METAL_SRC := $(BUILD)/metal/src
$(METAL_SRC)/inputs.sum: $(METAL_PATCHES) $(ECO_SOURCES) FORCE
	$(stamp)
$(METAL_SRC)/patched: $(METAL_SRC)/inputs.sum $(METAL_PATCHES)
	$(patch_sources)

METAL_RTL_COMMON := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_COMMON))
METAL_RTL_IHP := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_IHP))
METAL_RTL_SKY := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_SKY))
$(METAL_RTL_COMMON) $(METAL_RTL_IHP) $(METAL_RTL_SKY): $(METAL_SRC)/patched

METAL_IHP_F := $(METAL_SRC)/ihp.f
METAL_SKY_F := $(METAL_SRC)/sky130.f
$(METAL_IHP_F) $(METAL_SKY_F): $(METAL_SRC)/patched
	@sed -e 's#^rtl/#$(METAL_SRC)/rtl/#' -e 's#^tb/#$(METAL_SRC)/tb/#' $(METAL_SRC)/tb/$(notdir $@) > $@

metal-src: $(METAL_SRC)/patched $(METAL_IHP_F) $(METAL_SKY_F)

# Netlists of 1.2 for both kits, which sign-off compares the layout with
SYNTH_METAL := $(BUILD)/synth/prd_top_metal
$(SYNTH_METAL)/inputs.sum: $(METAL_SRC)/patched $(METAL_RTL_COMMON) $(METAL_RTL_IHP) constraints/prd_top.func.sdc \
  $(RX_ABSTRACT)/prd_rx_slow.lib $(SYNTH_TOP_LIBS) $(IHP_TECH_LEF) $(SYNTH_SETTINGS) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(SYNTH_METAL)/prd_top.v: $(SYNTH_METAL)/inputs.sum
	$(call synth_changed_ihp,$(METAL_RTL_IHP) $(METAL_RTL_COMMON))

SYNTH_SKY_METAL := $(BUILD)/synth/sky130_metal
$(SYNTH_SKY_METAL)/inputs.sum: $(METAL_SRC)/patched $(METAL_RTL_COMMON) $(METAL_RTL_SKY) constraints/prd_top.sky130.sdc \
  $(SKY_CELLS_LIB) $(SKY_RAM_LIBS) $(SKY_TECH_LEF) $(SYNTH_SETTINGS) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(SYNTH_SKY_METAL)/prd_top.v: $(SYNTH_SKY_METAL)/inputs.sum
	$(call synth_changed_sky130,$(METAL_RTL_SKY) $(METAL_RTL_COMMON))

synth-metal: $(SYNTH_METAL)/prd_top.v
synth-sky130-metal: $(SYNTH_SKY_METAL)/prd_top.v

.PHONY: metal-src synth-metal synth-sky130-metal

# Spares that take the change on the routed 1.1 top, and the proof that the patched netlist is 1.2's
METAL := $(BUILD)/prd_top_metal
METAL_SETTINGS := flow/metal_settings.tcl
METAL_LEFS := $(foreach lef,$(filter-out $(IHP_TECH_LEF),$(TOP_LEFS)),--lef $(lef))
$(METAL)/edits.sum: scripts/eco_spares.py scripts/eco_patch.py flow/metal_patch.txt $(call ihp_cells_lib,$(IHP_SLOW)) \
  $(ECO)/final.v $(ECO)/final.def $(SYNTH_METAL)/prd_top.v $(TOP_LEFS) FORCE
	$(stamp)
$(METAL)/edits.tcl: $(METAL)/edits.sum
	@mkdir -p $(@D)
	python3 scripts/eco_spares.py --routed $(ECO)/final.v --def $(ECO)/final.def --new $(SYNTH_METAL)/prd_top.v \
	  --patch flow/metal_patch.txt $(METAL_LEFS) --liberty $(call ihp_cells_lib,$(IHP_SLOW)) \
	  --out $@ --mapping $(METAL)/mapping.txt --rerouted $(METAL)/rerouted.txt
$(METAL)/mapping.txt $(METAL)/rerouted.txt: $(METAL)/edits.tcl

METAL_COMMON := $(TOP_LATE) $(METAL_SETTINGS)
METAL_ENV = METAL_SETTINGS=$(METAL_SETTINGS) METAL_EDITS=$(METAL)/edits.tcl

# Join the spares to the change on the 1.1 database
$(METAL)/1_patch.sum: flow/metal_patch.tcl $(METAL)/edits.tcl $(ECO)/final.odb $(METAL_COMMON) FORCE
	$(stamp)
$(METAL)/1_patch.odb: $(METAL)/1_patch.sum
	$(call top_run,flow/metal_patch.tcl,$(ECO)/final.odb,$(METAL_ENV))
$(METAL)/1_patch.def: $(METAL)/1_patch.odb

# Route the changed nets in a session of their own, every other wire held
$(METAL)/2_route.sum: flow/metal_route.tcl $(METAL)/1_patch.def $(METAL)/edits.tcl $(METAL_COMMON) FORCE
	$(stamp)
# A held net in the way of a changed one, over a spare's pin say, is routed again in the next round
METAL_ROUNDS := 1 2 3
$(METAL)/2_route.def: $(METAL)/2_route.sum
	@rm -f $(METAL)/released.txt $(METAL)/2_route.conflicts
	@touch $(METAL)/released.txt
	@for round in $(METAL_ROUNDS); do \
	  echo "prd_top: 2_route, round $$round"; \
	  $(TOP_ENV) $(METAL_ENV) METAL_RELEASED=$(METAL)/released.txt STAGE_IN=$(METAL)/1_patch.def STAGE_OUT=$(basename $@) \
	    $(PNR_RUN) flow/metal_route.tcl > $(basename $@).log 2>&1 || { tail -40 $(basename $@).log; exit 1; }; \
	  grep -h -E "^(metal|route)" $(basename $@).log; \
	  if ! grep -q . $(basename $@).conflicts; then exit 0; fi; \
	  cat $(basename $@).conflicts >> $(METAL)/released.txt; \
	done; \
	echo "metal: held nets still in the way after $(words $(METAL_ROUNDS)) rounds"; exit 1
$(METAL)/released.txt: $(METAL)/2_route.def

# Take the changed nets' wires into the patched layout, and open it as a database
$(METAL)/3_splice.def: $(METAL)/2_route.def $(METAL)/1_patch.def scripts/splice_nets.py
	@cat $(METAL)/rerouted.txt $(METAL)/released.txt > $(METAL)/spliced.txt
	@python3 scripts/splice_nets.py --base $(METAL)/1_patch.def --routed $(METAL)/2_route.def \
	  --nets $(METAL)/spliced.txt --out $@

$(METAL)/4_open.sum: flow/metal_open.tcl $(METAL)/3_splice.def $(METAL_COMMON) FORCE
	$(stamp)
$(METAL)/4_open.odb: $(METAL)/4_open.sum
	$(call top_run,flow/metal_open.tcl,$(METAL)/3_splice.def)

# Final database, parasitics and netlist, as at 1.0
$(METAL)/final.sum: flow/top_final.tcl $(METAL)/4_open.odb $(METAL_COMMON) FORCE
	$(stamp)
$(METAL)/final.odb: $(METAL)/final.sum
	$(call top_run,flow/top_final.tcl,$(METAL)/4_open.odb,$(TOP_CORNERS_ENV))
$(METAL)/final.def $(METAL)/final.spef $(METAL)/final.v: $(METAL)/final.odb

metal-edits: $(METAL)/edits.tcl
metal-final: $(METAL)/final.def

.PHONY: metal-edits metal-final

# The released top and its sources, which the checks, the hand-off views and the power figures read
RELEASE := $(METAL)
RELEASE_ENV = $(TOP_ENV)
RELEASE_SRC := $(METAL_SRC)
RELEASE_IHP_F := $(METAL_IHP_F)
RELEASE_SKY_F := $(METAL_SKY_F)
SYNTH_RELEASE := $(SYNTH_METAL)
SYNTH_SKY_RELEASE := $(SYNTH_SKY_METAL)

# GDS, as at 1.0
$(METAL)/final.gds: $(METAL)/final.def $(METAL)/final.odb flow/top_gds.py $(TOP_CELL_GDS)
	@echo "prd_top metal: GDS"
	@QT_QPA_PLATFORM=offscreen $(PIN) klayout -zz -rd def=$< -rd out=$@ -rd top=prd_top -rd lefs="$(TOP_LEFS)" \
	  -rd gds="$(TOP_CELL_GDS)" -rd map=$(IHP)/sg13g2.map -r flow/top_gds.py > $(METAL)/gds.log 2>&1 \
	  || { grep -v '^Warning' $(METAL)/gds.log | tail -20; exit 1; }
	@grep "^gds:" $(METAL)/gds.log

# Masks that the change touches, layer by layer against release 1.1; the cells and the held layers must not move
MASK_CHECK = python3 scripts/mask_changes.py --layers $(IHP)/sg13g2.lyp
METAL_HELD_MASKS := Via4 Metal5 TopVia1 TopMetal1
$(METAL)/masks.txt: $(METAL)/final.gds $(ECO)/final.gds scripts/mask_changes.py
	@$(MASK_CHECK) --old $(ECO)/final.gds --new $(METAL)/final.gds --held "$(METAL_HELD_MASKS)" --out $@ \
	  > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
	@tail -2 $@.log

# The bad case holds Metal3 too, which the change draws
metal-masks-bad: $(METAL)/final.gds $(ECO)/final.gds
	@mkdir -p $(CHECKS)/metal_masks_bad
	$(call expect_failure,metal_masks_bad,$(MASK_CHECK) --old $(ECO)/final.gds --new $(METAL)/final.gds \
	  --held "Metal3 $(METAL_HELD_MASKS)" --out $(CHECKS)/metal_masks_bad/masks.txt)

# Cells by class, spares apart, and timing in each mode
$(METAL)/reports/cells.txt: $(METAL)/final.odb flow/report_cells.tcl
	@mkdir -p $(@D)
	@STAGE_IN=$< CLOCK_PORTS="clk reg_clk" TEST_PORTS="scan_en test_mode" REPORT=$@ $(PNR_RUN) flow/report_cells.tcl \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep "^cells:" $@.log

$(METAL)/reports/final_%.txt: $(METAL)/final.odb flow/top_timing.tcl constraints/prd_top.%.sdc
	@mkdir -p $(@D)
	@echo "prd_top metal: final timing, $* mode"
	@$(TOP_ENV) $(TOP_CORNERS_ENV) SDC=constraints/prd_top.$*.sdc STAGE_IN=$(METAL)/final.odb SPEF=$(METAL)/final.spef \
	  $(PNR_RUN) flow/top_timing.tcl > $@.log 2>&1 || { tail -40 $@.log; exit 1; }
	@mv $@.log $@
	@grep -E "^timing" $@

# Pictures: the routed top, and the change's corner of the strip with its spares and new wires marked
$(METAL)/prd_top_routed.png: $(METAL)/final.gds flow/top_gds_picture.py
	@QT_QPA_PLATFORM=offscreen $(PIN) klayout -zz -rd gds=$< -rd lyp=$(IHP)/sg13g2.lyp -rd out=$@ -rd width=1000 \
	  -r flow/top_gds_picture.py > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(METAL)/prd_top_metal.png: $(METAL)/final.gds $(ECO)/final.gds $(METAL)/final.def $(METAL)/mapping.txt flow/metal_picture.py
	@QT_QPA_PLATFORM=offscreen $(PIN) klayout -zz -rd gds=$< -rd old_gds=$(ECO)/final.gds -rd lyp=$(IHP)/sg13g2.lyp \
	  -rd layout_def=$(METAL)/final.def -rd mapping=$(METAL)/mapping.txt -rd out=$@ -rd width=1600 \
	  -r flow/metal_picture.py > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep "^picture" $@.log

metal-gds: $(METAL)/final.gds $(METAL)/masks.txt $(METAL)/prd_top_metal.png $(METAL)/prd_top_routed.png
metal: metal-final metal-gds $(METAL)/reports/final_func.txt $(METAL)/reports/final_shift.txt $(METAL)/reports/cells.txt

.PHONY: metal-gds metal metal-masks-bad

# The layout check of the change, for the project's checks
metal-masks: $(METAL)/masks.txt
	@tail -2 $(METAL)/masks.txt

# The ECO's start against release 1.1 built from its own commit in a folder of its own
RELEASE_1_1 := 2203749
RELEASE_1_1_DIR := $(BUILD)/release_1.1
$(RELEASE_1_1_DIR)/built:
	@echo "release 1.1: building the partition, the top and its ECO from commit $(RELEASE_1_1)"
	@rm -rf $(RELEASE_1_1_DIR)
	@mkdir -p $(RELEASE_1_1_DIR)
	@git archive $(RELEASE_1_1) | tar -x -C $(RELEASE_1_1_DIR)
	@$(MAKE) --no-print-directory -C $(RELEASE_1_1_DIR) eco THREADS=$(THREADS) CPUS=$(CPUS) \
	  > $(RELEASE_1_1_DIR)/build.log 2>&1 || { tail -20 $(RELEASE_1_1_DIR)/build.log; exit 1; }
	@touch $@

release-1.1-check: $(RELEASE_1_1_DIR)/built $(ECO)/final.def $(ECO)/final.v $(ECO)/final.gds
	$(COMPARE) --name "prd_top start" --text $(ECO)/final.def $(RELEASE_1_1_DIR)/build/prd_top_eco/final.def \
	  --text $(ECO)/final.v $(RELEASE_1_1_DIR)/build/prd_top_eco/final.v \
	  --gds $(ECO)/final.gds $(RELEASE_1_1_DIR)/build/prd_top_eco/final.gds --top prd_top

# The bad case is the start's GDS against a copy with one of the top's own shapes moved by 5 nm
release-1.1-check-bad: $(ECO)/final.gds
	@mkdir -p $(CHECKS)/compare_top_bad
	@python3 tests/cases/compare_bad/shift.py $< $(CHECKS)/compare_top_bad/shifted.gds prd_top
	$(call expect_failure,compare_top_bad,$(COMPARE) --name "prd_top start" --gds $(ECO)/final.gds \
	  $(CHECKS)/compare_top_bad/shifted.gds --top prd_top)

.PHONY: metal-masks release-1.1-check release-1.1-check-bad
