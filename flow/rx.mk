# Receiver partition layout, IHP

RX := $(BUILD)/prd_rx

RX_RAMS := $(IHP_RAM_REC) $(IHP_RAM_BANK)
RX_LEFS := $(IHP_TECH_LEF) $(IHP_CELL_LEF) $(foreach ram,$(RX_RAMS),$(call ihp_ram_lef,$(ram)))
rx_libs  = $(call ihp_cells_lib,$(IHP_$(1))) $(foreach ram,$(RX_RAMS),$(call ihp_ram_lib,$(ram),$(IHP_RAM_$(1))))

RX_SETTINGS ?= flow/rx_settings.tcl
RX_RCX := $(IHP)/IHP_rcx_patterns.rules
RX_ENV = FLOW_DIR=flow SETTINGS=$(RX_SETTINGS) KIT_RC=$(IHP_RC) KIT_RCX=$(RX_RCX) KIT_DONT_USE="$(IHP_LAYOUT_DONT_USE)" \
  KIT_LEFS="$(RX_LEFS)" KIT_LIBS="$(call rx_libs,SLOW)" \
  NETLIST=$(SYNTH_RX)/prd_rx.v SDC=constraints/prd_rx.func.sdc

# Behind the clock tree the budgets follow it, and from hold repair on both corners are timed
RX_TREE_ENV = CLOCK_TREE_BUILT=1
RX_CORNERS_ENV = CLOCK_TREE_BUILT=1 FAST_LIBS="$(call rx_libs,FAST)" SHIFT_SDC=constraints/prd_rx.shift.sdc

# Inputs of every stage besides its own script and the stage before, the stage environment among them
RX_COMMON := $(RX_SETTINGS) flow/open_stage.tcl flow/via_rc.tcl flow/save_stage.tcl constraints/prd_rx.func.sdc tools/tools.mk \
  $(RX_LEFS) $(call rx_libs,SLOW) $(IHP_RC) $(RX_RCX) $(RX)/environment.txt
RX_LATE := $(RX_COMMON) flow/report_slack.tcl $(call rx_libs,FAST) constraints/prd_rx.shift.sdc

$(RX)/environment.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(RX_ENV) $(RX_CORNERS_ENV)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run a stage script: $(1) script, $(2) database of the stage before, $(3) further settings
define rx_run
	@echo "prd_rx: $(notdir $(basename $@))"
	@start=$$(date +%s); $(RX_ENV) $(3) STAGE_IN=$(2) STAGE_OUT=$(basename $@) $(PNR_RUN) $(1) > $(basename $@).log 2>&1 \
	  || { tail -40 $(basename $@).log; exit 1; }; echo "time: $$(( $$(date +%s) - start )) s" >> $(basename $@).log
	@grep -h -E "^(floorplan|scan|pins|clock|hold|antenna|route|timing|eco|time|saved)" $(basename $@).log || true
endef

# Floorplan: outline, tracks, macros
$(RX)/1_floorplan.sum: flow/rx_floorplan.tcl $(SYNTH_RX)/prd_rx.v $(RX_COMMON) FORCE
	$(stamp)
$(RX)/1_floorplan.odb: $(RX)/1_floorplan.sum
	$(call rx_run,flow/rx_floorplan.tcl,)

# Scan flops, before the grid
$(RX)/2_scan.sum: flow/scan_swap.tcl $(RX)/1_floorplan.odb $(RX_COMMON) FORCE
	$(stamp)
$(RX)/2_scan.odb: $(RX)/2_scan.sum
	$(call rx_run,flow/scan_swap.tcl,$(RX)/1_floorplan.odb)

# Pins
$(RX)/3_pins.sum: flow/rx_pins.tcl flow/frozen_pins.tcl signoff/prd_rx_1.2_cut.def $(RX)/2_scan.odb $(RX_COMMON) FORCE
	$(stamp)
$(RX)/3_pins.odb: $(RX)/3_pins.sum
	$(call rx_run,flow/rx_pins.tcl,$(RX)/2_scan.odb)

# Power grid
$(RX)/4_grid.sum: flow/rx_grid.tcl $(RX)/3_pins.odb $(RX_COMMON) FORCE
	$(stamp)
$(RX)/4_grid.odb: $(RX)/4_grid.sum
	$(call rx_run,flow/rx_grid.tcl,$(RX)/3_pins.odb)

# Global placement
$(RX)/5_place.sum: flow/rx_place.tcl $(RX)/4_grid.odb $(RX_COMMON) FORCE
	$(stamp)
$(RX)/5_place.odb: $(RX)/5_place.sum
	$(call rx_run,flow/rx_place.tcl,$(RX)/4_grid.odb)

# Scan chains by location
$(RX)/6_stitch.sum: flow/scan_stitch.tcl $(RX)/5_place.odb $(RX_COMMON) FORCE
	$(stamp)
$(RX)/6_stitch.odb: $(RX)/6_stitch.sum
	$(call rx_run,flow/scan_stitch.tcl,$(RX)/5_place.odb)

# Repair and detailed placement
$(RX)/7_detail.sum: flow/rx_detail.tcl flow/share_ties.tcl flow/spares.tcl $(RX)/6_stitch.odb $(RX_COMMON) FORCE
	$(stamp)
$(RX)/7_detail.odb: $(RX)/7_detail.sum
	$(call rx_run,flow/rx_detail.tcl,$(RX)/6_stitch.odb)

# Clock tree
$(RX)/8_cts.sum: flow/rx_cts.tcl flow/gated_trees.tcl $(RX)/7_detail.odb $(RX_COMMON) flow/report_slack.tcl FORCE
	$(stamp)
$(RX)/8_cts.odb: $(RX)/8_cts.sum
	$(call rx_run,flow/rx_cts.tcl,$(RX)/7_detail.odb)

# Setup and design rules behind the tree
$(RX)/9_resize.sum: flow/rx_resize.tcl $(RX)/8_cts.odb $(RX_COMMON) flow/report_slack.tcl FORCE
	$(stamp)
$(RX)/9_resize.odb: $(RX)/9_resize.sum
	$(call rx_run,flow/rx_resize.tcl,$(RX)/8_cts.odb,$(RX_TREE_ENV))

# Hold at both corners
$(RX)/10_hold.sum: flow/rx_hold.tcl $(RX)/9_resize.odb $(RX_LATE) FORCE
	$(stamp)
$(RX)/10_hold.odb: $(RX)/10_hold.sum
	$(call rx_run,flow/rx_hold.tcl,$(RX)/9_resize.odb,$(RX_CORNERS_ENV))

# Global route and antenna diodes
$(RX)/11_groute.sum: flow/rx_groute.tcl $(RX)/10_hold.odb $(RX_LATE) FORCE
	$(stamp)
$(RX)/11_groute.odb: $(RX)/11_groute.sum
	$(call rx_run,flow/rx_groute.tcl,$(RX)/10_hold.odb,$(RX_CORNERS_ENV))

# Detailed route
$(RX)/12_route.sum: flow/rx_route.tcl $(RX)/11_groute.odb $(RX_LATE) FORCE
	$(stamp)
$(RX)/12_route.odb: $(RX)/12_route.sum
	$(call rx_run,flow/rx_route.tcl,$(RX)/11_groute.odb,$(RX_CORNERS_ENV))

# Hold on the routed database
$(RX)/13_eco.sum: flow/route_eco.tcl $(RX)/12_route.odb $(RX_LATE) FORCE
	$(stamp)
$(RX)/13_eco.odb: $(RX)/13_eco.sum
	$(call rx_run,flow/route_eco.tcl,$(RX)/12_route.odb,$(RX_CORNERS_ENV))

# Fill
$(RX)/14_fill.sum: flow/rx_fill.tcl $(RX)/13_eco.odb $(RX_LATE) FORCE
	$(stamp)
$(RX)/14_fill.odb: $(RX)/14_fill.sum
	$(call rx_run,flow/rx_fill.tcl,$(RX)/13_eco.odb,$(RX_CORNERS_ENV))

# Final database, netlist and timing on extracted wires
$(RX)/final.sum: flow/rx_final.tcl $(RX)/14_fill.odb $(RX_LATE) FORCE
	$(stamp)
$(RX)/final.odb: $(RX)/final.sum
	$(call rx_run,flow/rx_final.tcl,$(RX)/14_fill.odb,$(RX_CORNERS_ENV))
# The final stage writes the DEF beside the database; the empty recipe makes make read its new date,
# so the GDS and picture follow every new database
$(RX)/final.def: $(RX)/final.odb ;

# GDS: the routed DEF with the kit's drawn cells and SRAM
RX_CELL_GDS := $(IHP)/gds/sg13g2_stdcell.gds \
  $(foreach ram,$(RX_RAMS),$(firstword $(wildcard $(IHP)/gds/$(ram).gds $(IHP_SRAM)/gds/$(ram).gds)))
$(RX)/final.gds: $(RX)/final.def flow/merge_gds.py $(RX_CELL_GDS)
	@echo "prd_rx: GDS"
	@QT_QPA_PLATFORM=offscreen $(PIN) klayout -zz -rd def=$< -rd out=$@ -rd top=prd_rx -rd lefs="$(RX_LEFS)" \
	  -rd gds="$(RX_CELL_GDS)" -rd map=$(IHP)/sg13g2.map -r flow/merge_gds.py > $(RX)/gds.log 2>&1 \
	  || { grep -v '^Warning' $(RX)/gds.log | tail -20; exit 1; }
	@grep "^gds:" $(RX)/gds.log

# Timing and size at placement
$(RX)/reports/place.sum: flow/rx_report.tcl $(RX)/7_detail.odb $(RX_COMMON) FORCE
	$(stamp)
$(RX)/reports/place.txt: $(RX)/reports/place.sum
	@echo "prd_rx: report at placement"
	@$(RX_ENV) STAGE_IN=$(RX)/7_detail.odb $(PNR_RUN) flow/rx_report.tcl > $@.log 2>&1 || { tail -40 $@.log; exit 1; }
	@mv $@.log $@
	@grep -E "^(placed|cell area|outline|utilization|worst slack|tns)" $@

# Cells of the routed partition by class
$(RX)/reports/cells.txt: $(RX)/final.odb flow/report_cells.tcl
	@mkdir -p $(@D)
	@STAGE_IN=$< CLOCK_PORTS=clk TEST_PORTS="scan_en test_mode" REPORT=$@ $(PNR_RUN) flow/report_cells.tcl \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep "^cells:" $@.log

# Pictures of the placed and the routed partition
$(RX)/prd_rx_placed.png: $(RX)/7_detail.odb flow/picture.tcl
	@echo "prd_rx: picture"
	@KIT_LEFS="$(RX_LEFS)" LAYOUT_DEF=$(RX)/7_detail.def PICTURE=$@ $(VIEW_RUN) flow/picture.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
$(RX)/prd_rx_routed.png: $(RX)/final.def flow/picture.tcl
	@echo "prd_rx: picture of the routed partition"
	@KIT_LEFS="$(RX_LEFS)" LAYOUT_DEF=$(RX)/final.def PICTURE=$@ PICTURE_WIDTH=1000 $(VIEW_RUN) flow/picture.tcl \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Abstract for the top: LEF, and Liberty for each corner in a session of its own
RX_ABSTRACT := $(RX)/abstract
RX_ABSTRACT_FROM := $(RX)/final.odb
$(RX_ABSTRACT)/prd_rx.sdc: constraints/prd_rx.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
$(RX_ABSTRACT)/prd_rx_%.lib: $(RX_ABSTRACT_FROM) $(RX_ABSTRACT)/prd_rx.sdc flow/rx_abstract.tcl
	@echo "prd_rx: abstract, $* corner"
	@$(RX_ENV) $(RX_TREE_ENV) KIT_LIBS="$(call rx_libs,$(shell echo $* | tr a-z A-Z))" SDC=$(RX_ABSTRACT)/prd_rx.sdc \
	  STAGE_IN=$(RX_ABSTRACT_FROM) CORNER=$* ABSTRACT=$(RX_ABSTRACT) $(PNR_RUN) flow/rx_abstract.tcl \
	  > $(RX_ABSTRACT)/$*.log 2>&1 || { tail -40 $(RX_ABSTRACT)/$*.log; exit 1; }
$(RX_ABSTRACT)/prd_rx.lef: $(RX_ABSTRACT)/prd_rx_slow.lib

rx-floorplan: $(RX)/1_floorplan.odb
rx-grid: $(RX)/4_grid.odb
rx-place: $(RX)/7_detail.odb $(RX)/reports/place.txt
rx-picture: $(RX)/prd_rx_placed.png
rx-abstract: $(RX_ABSTRACT)/prd_rx.lef $(foreach corner,slow typ fast,$(RX_ABSTRACT)/prd_rx_$(corner).lib)
rx-cts: $(RX)/10_hold.odb
rx-route: $(RX)/12_route.odb
rx-final: $(RX)/final.def $(RX)/final.gds $(RX)/prd_rx_routed.png $(RX)/reports/cells.txt
rx: rx-place rx-picture rx-final

.PHONY: rx rx-floorplan rx-grid rx-place rx-picture rx-abstract rx-cts rx-route rx-final
