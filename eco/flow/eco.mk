# Release 1.1: functional ECO of the routed 1.0 top

# The frozen 1.0 RTL and bench stay as committed. The change stands as a patch, applied to a copy, whose
# model then writes every bench vector again. Sign-off holds the committed vectors in tests/cases, the new
# runs' among them, equal to these.
ECO_PATCH := eco/readout_mask.patch
ECO_SRC := $(BUILD)/eco/src
ECO_TREES := rtl tb model tests/cases
ECO_SOURCES := $(RTL_COMMON) $(RTL_IHP) $(RTL_SKY) $(wildcard tb/*) $(wildcard model/*.py) $(wildcard tests/cases/*.hex)

# Copy the sources into $(@D), apply the patches named after the stamp, in order, and write the vectors again
define patch_sources
	@echo "eco: applying $(filter %.patch,$^) to a copy of the sources in $(@D)"
	@rm -rf $(@D)/rtl $(@D)/tb $(@D)/model $(@D)/tests
	@mkdir -p $(@D)/tests
	@cp -r rtl tb model $(@D)/
	@cp -r tests/cases $(@D)/tests/
	@for patch in $(filter %.patch,$^); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	@cd $(@D) && python3 model/gen_cases.py > gen_cases.log 2>&1 || { tail -20 gen_cases.log; exit 1; }
	@touch $@
endef

$(ECO_SRC)/inputs.sum: $(ECO_PATCH) $(ECO_SOURCES) FORCE
	$(stamp)
$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sum $(ECO_PATCH)
	$(patch_sources)

ECO_RTL_COMMON := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_COMMON))
ECO_RTL_IHP := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_IHP))
ECO_RTL_SKY := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_SKY))
$(ECO_RTL_COMMON) $(ECO_RTL_IHP) $(ECO_RTL_SKY): $(ECO_SRC)/patched

# The bench's file lists for each kit, naming the patched copy
ECO_IHP_F := $(ECO_SRC)/ihp.f
ECO_SKY_F := $(ECO_SRC)/sky130.f
$(ECO_IHP_F) $(ECO_SKY_F): $(ECO_SRC)/patched
	@sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' -e 's#^tb/#$(ECO_SRC)/tb/#' $(ECO_SRC)/tb/$(notdir $@) > $@

eco-src: $(ECO_SRC)/patched $(ECO_IHP_F) $(ECO_SKY_F)

# Top level synthesis of changed RTL, with the settings of 1.0, into the target's folder
define synth_changed_ihp
	@echo "synthesis of the changed prd_top for IHP"
	$(SYNTH_ENV) SYNTH_TOP=prd_top SYNTH_OUT=$(@D) SYNTH_BLACKBOX=prd_rx SYNTH_BOX_LIBS=$(RX_ABSTRACT)/prd_rx_slow.lib \
	  SYNTH_LIBS="$(SYNTH_TOP_LIBS)" \
	  SYNTH_TECH_LEF=$(IHP_TECH_LEF) SYNTH_DONT_USE="$(IHP_DONT_USE)" SYNTH_CLOCK_GATE=sg13g2_slgcp_1 \
	  SYNTH_SDC=constraints/prd_top.func.sdc SYNTH_SOURCES="$(1)" \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@tail -12 $(@D)/synth.log
endef

define synth_changed_sky130
	@echo "synthesis of the changed prd_top for the sky130 reference"
	$(SYNTH_ENV) SYNTH_TOP=prd_top SYNTH_OUT=$(@D) \
	  SYNTH_LIBS="$(SKY_CELLS_LIB) $(SKY_RAM_LIBS)" \
	  SYNTH_TECH_LEF=$(SKY_TECH_LEF) SYNTH_DONT_USE="$(SKY_DONT_USE)" SYNTH_CLOCK_GATE=sky130_fd_sc_hd__sdlclkp_1 \
	  SYNTH_SDC=constraints/prd_top.sky130.sdc SYNTH_SOURCES="$(1)" \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@tail -12 $(@D)/synth.log
endef

# Release 1.1's netlist
SYNTH_ECO := $(BUILD)/synth/prd_top_eco
$(SYNTH_ECO)/inputs.sum: $(ECO_SRC)/patched $(ECO_RTL_COMMON) $(ECO_RTL_IHP) constraints/prd_top.func.sdc \
  $(RX_ABSTRACT)/prd_rx_slow.lib $(SYNTH_TOP_LIBS) $(IHP_TECH_LEF) $(SYNTH_SETTINGS) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(SYNTH_ECO)/prd_top.v: $(SYNTH_ECO)/inputs.sum
	$(call synth_changed_ihp,$(ECO_RTL_IHP) $(ECO_RTL_COMMON))

# The sky130 reference, synthesized again from the changed RTL
SYNTH_SKY_ECO := $(BUILD)/synth/sky130_eco
$(SYNTH_SKY_ECO)/inputs.sum: $(ECO_SRC)/patched $(ECO_RTL_COMMON) $(ECO_RTL_SKY) constraints/prd_top.sky130.sdc \
  $(SKY_CELLS_LIB) $(SKY_RAM_LIBS) $(SKY_TECH_LEF) $(SYNTH_SETTINGS) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(SYNTH_SKY_ECO)/prd_top.v: $(SYNTH_SKY_ECO)/inputs.sum
	$(call synth_changed_sky130,$(ECO_RTL_SKY) $(ECO_RTL_COMMON))

synth-eco: $(SYNTH_ECO)/prd_top.v
synth-sky130-eco: $(SYNTH_SKY_ECO)/prd_top.v

# Edits that take the routed 1.0 top to the changed netlist
ECO := $(BUILD)/prd_top_eco
ECO_SETTINGS := flow/eco_settings.tcl
ECO_SCAN_MASTERS := sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
ECO_STAGE_ENV = ECO_SETTINGS=$(ECO_SETTINGS)
# The release's own checks and hand-off views time the ECO's database as the top's own
ECO_ENV = $(TOP_ENV)
ECO_COMMON := $(TOP_LATE) $(ECO_SETTINGS)

$(ECO)/edits.sum: scripts/eco_patch.py $(call ihp_cells_lib,$(IHP_SLOW)) $(SYNTH_TOP)/prd_top.v $(SYNTH_ECO)/prd_top.v $(TOP)/final.odb $(TOP_LEFS) FORCE
	$(stamp)
$(ECO)/edits.tcl: $(ECO)/edits.sum
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --old $(SYNTH_TOP)/prd_top.v --new $(SYNTH_ECO)/prd_top.v --routed $(TOP)/final.v \
	  $(foreach lef,$(filter-out $(IHP_TECH_LEF),$(TOP_LEFS)),--lef $(lef)) --liberty $(call ihp_cells_lib,$(IHP_SLOW)) --scan-masters "$(ECO_SCAN_MASTERS)" \
	  --out $@ --summary $(ECO)/edits.txt

# Patch the netlist, place the new cells and the spares, and route the changed nets globally
$(ECO)/1_patch.sum: flow/eco_patch.tcl $(ECO)/edits.tcl $(TOP)/final.odb $(ECO_COMMON) FORCE
	$(stamp)
$(ECO)/1_patch.odb: $(ECO)/1_patch.sum
	$(call top_run,flow/eco_patch.tcl,$(TOP)/final.odb,$(TOP_CORNERS_ENV) $(ECO_STAGE_ENV) ECO_EDITS=$(ECO)/edits.tcl)

# Repair setup, hold and design rules on the changed logic, and the antennas of its routes
$(ECO)/2_repair.sum: flow/eco_repair.tcl $(ECO)/1_patch.odb $(ECO_COMMON) FORCE
	$(stamp)
$(ECO)/2_repair.odb: $(ECO)/2_repair.sum
	$(call top_run,flow/eco_repair.tcl,$(ECO)/1_patch.odb,$(TOP_CORNERS_ENV) $(ECO_STAGE_ENV) ECO_CELLS=$(ECO)/1_patch.cells.txt ECO_NETS=$(ECO)/1_patch.nets.txt)

# Detailed route around the wires that stay, fill and the final database, as at 1.0
$(ECO)/3_route.sum: flow/top_route.tcl $(ECO)/2_repair.odb $(ECO_COMMON) FORCE
	$(stamp)
$(ECO)/3_route.odb: $(ECO)/3_route.sum
	$(call top_run,flow/top_route.tcl,$(ECO)/2_repair.odb,$(TOP_CORNERS_ENV))

$(ECO)/4_fill.sum: flow/top_fill.tcl $(ECO)/3_route.odb $(ECO_COMMON) FORCE
	$(stamp)
$(ECO)/4_fill.odb: $(ECO)/4_fill.sum
	$(call top_run,flow/top_fill.tcl,$(ECO)/3_route.odb,$(TOP_CORNERS_ENV))

$(ECO)/final.sum: flow/top_final.tcl $(ECO)/4_fill.odb $(ECO_COMMON) FORCE
	$(stamp)
$(ECO)/final.odb: $(ECO)/final.sum
	$(call top_run,flow/top_final.tcl,$(ECO)/4_fill.odb,$(TOP_CORNERS_ENV))
$(ECO)/final.def $(ECO)/final.spef $(ECO)/final.v: $(ECO)/final.odb

# GDS, as at 1.0
$(ECO)/final.gds: $(ECO)/final.def $(ECO)/final.odb flow/top_gds.py $(TOP_CELL_GDS)
	@echo "prd_top eco: GDS"
	@QT_QPA_PLATFORM=offscreen $(PIN) klayout -zz -rd def=$< -rd out=$@ -rd top=prd_top -rd lefs="$(TOP_LEFS)" \
	  -rd gds="$(TOP_CELL_GDS)" -rd map=$(IHP)/sg13g2.map -r flow/top_gds.py > $(ECO)/gds.log 2>&1 \
	  || { grep -v '^Warning' $(ECO)/gds.log | tail -20; exit 1; }
	@grep "^gds:" $(ECO)/gds.log

# Cells by class, spares apart, and timing in each mode
$(ECO)/reports/cells.txt: $(ECO)/final.odb flow/report_cells.tcl
	@mkdir -p $(@D)
	@STAGE_IN=$< CLOCK_PORTS="clk reg_clk" TEST_PORTS="scan_en test_mode" REPORT=$@ $(PNR_RUN) flow/report_cells.tcl \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep "^cells:" $@.log

$(ECO)/reports/final_%.txt: $(ECO)/final.odb flow/top_timing.tcl constraints/prd_top.%.sdc
	@mkdir -p $(@D)
	@echo "prd_top eco: final timing, $* mode"
	@$(TOP_ENV) $(TOP_CORNERS_ENV) SDC=constraints/prd_top.$*.sdc STAGE_IN=$(ECO)/final.odb SPEF=$(ECO)/final.spef \
	  $(PNR_RUN) flow/top_timing.tcl > $@.log 2>&1 || { tail -40 $@.log; exit 1; }
	@mv $@.log $@
	@grep -E "^timing" $@

# Exceptions of the frozen check, from the patch step's cell list
$(ECO)/frozen.toml: $(ECO)/1_patch.odb scripts/frozen_except.py
	@python3 scripts/frozen_except.py --cells $(ECO)/1_patch.cells.txt --flops '^sg13g2_s?df' \
	  --clock-cells '^eco_clock_leaf_' --spares spare_ --out $@

# Picture of the routed top after the ECO, as at 1.0
$(ECO)/prd_top_routed.png: $(ECO)/final.gds flow/top_gds_picture.py
	@QT_QPA_PLATFORM=offscreen $(PIN) klayout -zz -rd gds=$< -rd lyp=$(IHP)/sg13g2.lyp -rd out=$@ -rd width=1000 \
	  -r flow/top_gds_picture.py > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Picture of the top after the ECO, new cells in red and spares in blue
$(ECO)/prd_top_eco.png: $(ECO)/final.gds $(ECO)/final.def flow/eco_picture.py
	@QT_QPA_PLATFORM=offscreen $(PIN) klayout -zz -rd gds=$< -rd lyp=$(IHP)/sg13g2.lyp -rd layout_def=$(ECO)/final.def \
	  -rd cells=$(ECO)/1_patch.cells.txt -rd spares=spare_ -rd out=$@ -rd width=1600 -r flow/eco_picture.py \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep "^picture" $@.log

eco-frozen: $(ECO)/frozen.toml
eco-edits: $(ECO)/edits.tcl
eco-patch: $(ECO)/1_patch.odb
eco-final: $(ECO)/final.def $(ECO)/frozen.toml $(ECO)/reports/final_func.txt $(ECO)/reports/final_shift.txt $(ECO)/reports/cells.txt
eco-gds: $(ECO)/final.gds $(ECO)/prd_top_eco.png $(ECO)/prd_top_routed.png
eco: eco-final eco-gds

.PHONY: eco-frozen eco-src synth-eco synth-sky130-eco eco-edits eco-patch eco-final eco-gds eco

# The partition and the ECO's start, against release 1.0 built from its own commit in a folder of its own
RELEASE_1_0 := 86d4f49
RELEASE_1_0_DIR := $(BUILD)/release_1.0
$(RELEASE_1_0_DIR)/built:
	@echo "release 1.0: building the partition and the top from commit $(RELEASE_1_0)"
	@rm -rf $(RELEASE_1_0_DIR)
	@mkdir -p $(RELEASE_1_0_DIR)
	@git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_DIR)
	@$(MAKE) --no-print-directory -C $(RELEASE_1_0_DIR) rx-final top-final top-gds THREADS=$(THREADS) CPUS=$(CPUS) \
	  > $(RELEASE_1_0_DIR)/build.log 2>&1 || { tail -20 $(RELEASE_1_0_DIR)/build.log; exit 1; }
	@touch $@

COMPARE = python3 scripts/compare_layouts.py
release-1.0-check: $(RELEASE_1_0_DIR)/built $(RX)/final.gds $(RX)/final.v $(TOP)/final.def $(TOP)/final.v
	@failed=0; \
	$(COMPARE) --name prd_rx --text $(RX)/final.def $(RELEASE_1_0_DIR)/build/prd_rx/final.def \
	  --text $(RX)/final.v $(RELEASE_1_0_DIR)/build/prd_rx/final.v \
	  --gds $(RX)/final.gds $(RELEASE_1_0_DIR)/build/prd_rx/final.gds --top prd_rx || failed=1; \
	$(COMPARE) --name "prd_top start" --text $(TOP)/final.def $(RELEASE_1_0_DIR)/build/prd_top/final.def \
	  --text $(TOP)/final.v $(RELEASE_1_0_DIR)/build/prd_top/final.v || failed=1; \
	exit $$failed

# The bad case is the partition's GDS against a copy with one shape moved by 5 nm
release-1.0-check-bad: $(RX)/final.gds
	@mkdir -p $(CHECKS)/compare_bad
	@python3 tests/cases/compare_bad/shift.py $< $(CHECKS)/compare_bad/shifted.gds
	$(call expect_failure,compare_bad,$(COMPARE) --name prd_rx --gds $(RX)/final.gds $(CHECKS)/compare_bad/shifted.gds \
	  --top prd_rx)

.PHONY: release-1.0-check release-1.0-check-bad
