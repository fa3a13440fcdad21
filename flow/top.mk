# Top level layout, IHP

TOP := $(BUILD)/prd_top

# The partition enters as its abstract: LEF, and Liberty for each corner
TOP_LEFS := $(IHP_TECH_LEF) $(IHP_CELL_LEF) $(call ihp_ram_lef,$(IHP_RAM_1P)) $(RX_ABSTRACT)/prd_rx.lef
top_libs  = $(call ihp_cells_lib,$(IHP_$(1))) $(call ihp_ram_lib,$(IHP_RAM_1P),$(IHP_RAM_$(1))) \
  $(RX_ABSTRACT)/prd_rx_$(shell echo $(1) | tr A-Z a-z).lib

TOP_SETTINGS ?= flow/top_settings.tcl
TOP_RCX := $(IHP)/IHP_rcx_patterns.rules
TOP_ENV = FLOW_DIR=flow SETTINGS=$(TOP_SETTINGS) KIT_RC=$(IHP_RC) KIT_RCX=$(TOP_RCX) KIT_DONT_USE="$(IHP_LAYOUT_DONT_USE)" \
  KIT_LEFS="$(TOP_LEFS)" KIT_LIBS="$(call top_libs,SLOW)" \
  NETLIST=$(SYNTH_TOP)/prd_top.v SDC=constraints/prd_top.func.sdc

# Behind the clock tree the budgets follow it, and from hold repair on both corners are timed
TOP_TREE_ENV = CLOCK_TREE_BUILT=1
TOP_CORNERS_ENV = CLOCK_TREE_BUILT=1 FAST_LIBS="$(call top_libs,FAST)" SHIFT_SDC=constraints/prd_top.shift.sdc

# Inputs of every stage besides its own script and the stage before, the stage environment among them
TOP_COMMON := $(TOP_SETTINGS) flow/open_stage.tcl flow/via_rc.tcl flow/save_stage.tcl constraints/prd_top.func.sdc tools/tools.mk \
  $(TOP_LEFS) $(call top_libs,SLOW) $(IHP_RC) $(TOP)/environment.txt
TOP_LATE := $(TOP_COMMON) flow/report_slack.tcl $(TOP_RCX) $(call top_libs,FAST) constraints/prd_top.shift.sdc

$(TOP)/environment.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(TOP_ENV) $(TOP_CORNERS_ENV)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run a stage script: $(1) script, $(2) database of the stage before, $(3) further settings
define top_run
	@echo "prd_top: $(notdir $(basename $@))"
	@start=$$(date +%s); $(TOP_ENV) $(3) STAGE_IN=$(2) STAGE_OUT=$(basename $@) $(PNR_RUN) $(1) > $(basename $@).log 2>&1 \
	  || { tail -40 $(basename $@).log; exit 1; }; echo "time: $$(( $$(date +%s) - start )) s" >> $(basename $@).log
	@grep -h -E "^(floorplan|scan|pins|grid|detail|antenna|clock|hold|route|timing|eco|time|saved)" $(basename $@).log || true
endef

# Floorplan: outline from the partition and the strip, partitions, log, rows and keep-out
$(TOP)/1_floorplan.sum: flow/top_floorplan.tcl $(SYNTH_TOP)/prd_top.v $(TOP_COMMON) FORCE
	$(stamp)
$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.sum
	$(call top_run,flow/top_floorplan.tcl,)

# Scan flops, before the grid
$(TOP)/2_scan.sum: flow/scan_swap.tcl $(TOP)/1_floorplan.odb $(TOP_COMMON) FORCE
	$(stamp)
$(TOP)/2_scan.odb: $(TOP)/2_scan.sum
	$(call top_run,flow/scan_swap.tcl,$(TOP)/1_floorplan.odb)

# Pins
$(TOP)/3_pins.sum: flow/top_pins.tcl flow/frozen_pins.tcl signoff/prd_top_1.2_cut.def $(TOP)/2_scan.odb $(TOP_COMMON) FORCE
	$(stamp)
$(TOP)/3_pins.odb: $(TOP)/3_pins.sum
	$(call top_run,flow/top_pins.tcl,$(TOP)/2_scan.odb)

# Power grid
$(TOP)/4_grid.sum: flow/top_grid.tcl $(TOP)/3_pins.odb $(TOP_COMMON) FORCE
	$(stamp)
$(TOP)/4_grid.odb: $(TOP)/4_grid.sum
	$(call top_run,flow/top_grid.tcl,$(TOP)/3_pins.odb)

# Global placement
$(TOP)/5_place.sum: flow/top_place.tcl $(TOP)/4_grid.odb $(TOP_COMMON) FORCE
	$(stamp)
$(TOP)/5_place.odb: $(TOP)/5_place.sum
	$(call top_run,flow/top_place.tcl,$(TOP)/4_grid.odb)

# Scan chains by location
$(TOP)/6_stitch.sum: flow/scan_stitch.tcl $(TOP)/5_place.odb $(TOP_COMMON) FORCE
	$(stamp)
$(TOP)/6_stitch.odb: $(TOP)/6_stitch.sum
	$(call top_run,flow/scan_stitch.tcl,$(TOP)/5_place.odb)

# Port buffers, repair and detailed placement
$(TOP)/7_detail.sum: flow/top_detail.tcl flow/share_ties.tcl flow/spares.tcl $(TOP)/6_stitch.odb $(TOP_COMMON) FORCE
	$(stamp)
$(TOP)/7_detail.odb: $(TOP)/7_detail.sum
	$(call top_run,flow/top_detail.tcl,$(TOP)/6_stitch.odb)

# Diodes at the partitions' pins, where the partition's own wires reach past the top's repair
$(TOP)/8_antenna.sum: flow/top_antenna.tcl $(TOP)/7_detail.odb $(TOP_COMMON) FORCE
	$(stamp)
$(TOP)/8_antenna.odb: $(TOP)/8_antenna.sum
	$(call top_run,flow/top_antenna.tcl,$(TOP)/7_detail.odb)

# Clock trunk and trees
$(TOP)/9_cts.sum: flow/top_cts.tcl flow/gated_trees.tcl $(TOP)/8_antenna.odb $(TOP_COMMON) flow/report_slack.tcl FORCE
	$(stamp)
$(TOP)/9_cts.odb: $(TOP)/9_cts.sum
	$(call top_run,flow/top_cts.tcl,$(TOP)/8_antenna.odb)

# Setup and design rules behind the tree
$(TOP)/10_resize.sum: flow/top_resize.tcl $(TOP)/9_cts.odb $(TOP_COMMON) flow/report_slack.tcl FORCE
	$(stamp)
$(TOP)/10_resize.odb: $(TOP)/10_resize.sum
	$(call top_run,flow/top_resize.tcl,$(TOP)/9_cts.odb,$(TOP_TREE_ENV))

# Hold at both corners
$(TOP)/11_hold.sum: flow/top_hold.tcl $(TOP)/10_resize.odb $(TOP_LATE) FORCE
	$(stamp)
$(TOP)/11_hold.odb: $(TOP)/11_hold.sum
	$(call top_run,flow/top_hold.tcl,$(TOP)/10_resize.odb,$(TOP_CORNERS_ENV))

# Global route and antenna repair
$(TOP)/12_groute.sum: flow/top_groute.tcl $(TOP)/11_hold.odb $(TOP_LATE) FORCE
	$(stamp)
$(TOP)/12_groute.odb: $(TOP)/12_groute.sum
	$(call top_run,flow/top_groute.tcl,$(TOP)/11_hold.odb,$(TOP_CORNERS_ENV))

# Detailed route
$(TOP)/13_route.sum: flow/top_route.tcl $(TOP)/12_groute.odb $(TOP_LATE) FORCE
	$(stamp)
$(TOP)/13_route.odb: $(TOP)/13_route.sum
	$(call top_run,flow/top_route.tcl,$(TOP)/12_groute.odb,$(TOP_CORNERS_ENV))

# Hold on the routed database
$(TOP)/14_eco.sum: flow/route_eco.tcl $(TOP)/13_route.odb $(TOP_LATE) FORCE
	$(stamp)
$(TOP)/14_eco.odb: $(TOP)/14_eco.sum
	$(call top_run,flow/route_eco.tcl,$(TOP)/13_route.odb,$(TOP_CORNERS_ENV))

# Fill
$(TOP)/15_fill.sum: flow/top_fill.tcl $(TOP)/14_eco.odb $(TOP_LATE) FORCE
	$(stamp)
$(TOP)/15_fill.odb: $(TOP)/15_fill.sum
	$(call top_run,flow/top_fill.tcl,$(TOP)/14_eco.odb,$(TOP_CORNERS_ENV))

# Final database, netlist and timing on extracted wires
$(TOP)/final.sum: flow/top_final.tcl $(TOP)/15_fill.odb $(TOP_LATE) FORCE
	$(stamp)
$(TOP)/final.odb: $(TOP)/final.sum
	$(call top_run,flow/top_final.tcl,$(TOP)/15_fill.odb,$(TOP_CORNERS_ENV))
$(TOP)/final.def $(TOP)/final.spef: $(TOP)/final.odb

# Congestion map of the strip from the global routes
$(TOP)/prd_top_congestion.png: $(TOP)/12_groute.odb flow/top_congestion.py
	@echo "prd_top: congestion map"
	@python3 flow/top_congestion.py --def $(TOP)/12_groute.def --segments $(TOP)/12_groute.segments \
	  --log $(TOP)/12_groute.log --partition $(notdir $(basename $(RX_ABSTRACT)/prd_rx.lef)) \
	  $(foreach lef,$(filter-out $(IHP_TECH_LEF),$(TOP_LEFS)),--lef $(lef)) --out $@

# Cells of the routed top by class
$(TOP)/reports/cells.txt: $(TOP)/final.odb flow/report_cells.tcl
	@mkdir -p $(@D)
	@STAGE_IN=$< CLOCK_PORTS="clk reg_clk" TEST_PORTS="scan_en test_mode" REPORT=$@ $(PNR_RUN) flow/report_cells.tcl \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep "^cells:" $@.log

# Timing of the final database in each mode, at both corners
$(TOP)/reports/final_%.txt: $(TOP)/final.odb flow/top_timing.tcl constraints/prd_top.%.sdc
	@mkdir -p $(@D)
	@echo "prd_top: final timing, $* mode"
	@$(TOP_ENV) $(TOP_CORNERS_ENV) SDC=constraints/prd_top.$*.sdc STAGE_IN=$(TOP)/final.odb SPEF=$(TOP)/final.spef \
	  $(PNR_RUN) flow/top_timing.tcl > $@.log 2>&1 || { tail -40 $@.log; exit 1; }
	@mv $@.log $@
	@grep -E "^timing" $@

# GDS: the routed DEF with the kit's drawn cells and log, and the partition's own GDS for its four copies
TOP_CELL_GDS := $(IHP)/gds/sg13g2_stdcell.gds $(RX)/final.gds $(call ihp_ram_gds,$(IHP_RAM_1P))
$(TOP)/final.gds: $(TOP)/final.def $(TOP)/final.odb flow/top_gds.py $(TOP_CELL_GDS)
	@echo "prd_top: GDS"
	@QT_QPA_PLATFORM=offscreen $(PIN) klayout -zz -rd def=$< -rd out=$@ -rd top=prd_top -rd lefs="$(TOP_LEFS)" \
	  -rd gds="$(TOP_CELL_GDS)" -rd map=$(IHP)/sg13g2.map -r flow/top_gds.py > $(TOP)/gds.log 2>&1 \
	  || { grep -v '^Warning' $(TOP)/gds.log | tail -20; exit 1; }
	@grep "^gds:" $(TOP)/gds.log

# Picture of the routed top with its partitions, from the GDS
$(TOP)/prd_top_routed.png: $(TOP)/final.gds flow/top_gds_picture.py
	@echo "prd_top: picture of the routed top"
	@QT_QPA_PLATFORM=offscreen $(PIN) klayout -zz -rd gds=$< -rd lyp=$(IHP)/sg13g2.lyp -rd out=$@ -rd width=1000 \
	  -r flow/top_gds_picture.py > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Timing and size at placement, slow corner, partitions by their Liberty
$(TOP)/reports/place.sum: flow/top_report.tcl $(TOP)/7_detail.odb $(TOP_COMMON) FORCE
	$(stamp)
$(TOP)/reports/place.txt: $(TOP)/reports/place.sum
	@echo "prd_top: report at placement"
	@$(TOP_ENV) STAGE_IN=$(TOP)/7_detail.odb $(PNR_RUN) flow/top_report.tcl > $@.log 2>&1 || { tail -40 $@.log; exit 1; }
	@mv $@.log $@
	@grep -E "^(placed|strip utilization|worst slack|tns)" $@

# Picture of the placed top, small enough for the README
$(TOP)/prd_top_placed.png: $(TOP)/7_detail.odb flow/top_picture.tcl
	@echo "prd_top: picture"
	@KIT_LEFS="$(TOP_LEFS)" STAGE_IN=$(TOP)/7_detail.def PICTURE=$@ PICTURE_WIDTH=1000 $(VIEW_RUN) \
	  flow/top_picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Floorplan and scan check of both placed levels
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py
floorplan-check: $(RX)/7_detail.odb $(TOP)/7_detail.odb
	$(FLOORPLAN_CHECK) --level rx --def $(RX)/7_detail.def --settings $(RX_SETTINGS) \
	  $(foreach lef,$(filter-out $(IHP_TECH_LEF),$(RX_LEFS)),--lef $(lef))
	$(FLOORPLAN_CHECK) --level top --def $(TOP)/7_detail.def --settings $(TOP_SETTINGS) \
	  $(foreach lef,$(filter-out $(IHP_TECH_LEF),$(TOP_LEFS)),--lef $(lef))

# The check must fail on the bad case, on exactly the targets that the case breaks
FLOORPLAN_BAD := tests/cases/floorplan_bad
floorplan-check-bad:
	@mkdir -p $(TOP)
	@echo "floorplan check of the bad case, which must fail"
	@$(FLOORPLAN_CHECK) --level top --def $(FLOORPLAN_BAD)/placed.def --settings $(FLOORPLAN_BAD)/settings.tcl \
	  --lef $(FLOORPLAN_BAD)/views.lef > $(TOP)/floorplan_bad.txt; status=$$?; cat $(TOP)/floorplan_bad.txt; \
	  if [ $$status -ne 1 ]; then echo "the bad case passed"; exit 1; fi; \
	  if ! tail -1 $(TOP)/floorplan_bad.txt | grep -qxF "$$(cat $(FLOORPLAN_BAD)/expected.txt)"; then \
	    echo "the bad case failed otherwise than expected: $$(cat $(FLOORPLAN_BAD)/expected.txt)"; exit 1; fi; \
	  echo "the bad case fails as expected"

# The released top and its netlists, which the checks, the hand-off views and the power figures read
RELEASE := $(TOP)
RELEASE_ENV = $(TOP_ENV)
SYNTH_RELEASE := $(SYNTH_TOP)
SYNTH_SKY_RELEASE := $(SYNTH_SKY)

top-floorplan: $(TOP)/1_floorplan.odb
top-grid: $(TOP)/4_grid.odb
top-place: $(TOP)/7_detail.odb $(TOP)/reports/place.txt
top-picture: $(TOP)/prd_top_placed.png
top-cts: $(TOP)/11_hold.odb
top-route: $(TOP)/13_route.odb
top-final: $(TOP)/final.def $(TOP)/reports/final_func.txt $(TOP)/reports/final_shift.txt $(TOP)/prd_top_congestion.png \
  $(TOP)/reports/cells.txt
top-gds: $(TOP)/final.gds $(TOP)/prd_top_routed.png
top: top-place top-picture top-final

.PHONY: top top-floorplan top-grid top-place top-picture top-cts top-route top-final top-gds floorplan-check \
  floorplan-check-bad
