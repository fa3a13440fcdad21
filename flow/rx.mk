# Receiver partition layout, IHP

RX := $(BUILD)/prd_rx

RX_LEFS := $(IHP_TECH_LEF) $(IHP_CELL_LEF) $(call ihp_ram_lef,$(IHP_RAM_2P))
rx_libs  = $(call ihp_cells_lib,$(IHP_$(1))) $(call ihp_ram_lib,$(IHP_RAM_2P),$(IHP_RAM_$(1)))

RX_SETTINGS ?= flow/rx_settings.tcl
RX_ENV = FLOW_DIR=flow SETTINGS=$(RX_SETTINGS) KIT_RC=$(IHP_RC) KIT_DONT_USE="$(IHP_LAYOUT_DONT_USE)" \
  KIT_LEFS="$(RX_LEFS)" KIT_LIBS="$(call rx_libs,SLOW)" \
  NETLIST=$(SYNTH_RX)/prd_rx.v SDC=constraints/prd_rx.func.sdc

# Inputs of every stage besides its own script and the stage before, the stage environment among them
RX_COMMON := $(RX_SETTINGS) flow/open_stage.tcl flow/save_stage.tcl constraints/prd_rx.func.sdc tools/tools.mk \
  $(RX_LEFS) $(call rx_libs,SLOW) $(IHP_RC) $(RX)/environment.txt

$(RX)/environment.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(RX_ENV)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run a stage script: $(1) script, $(2) database of the stage before
define rx_run
	@echo "prd_rx: $(notdir $(basename $@))"
	@$(RX_ENV) STAGE_IN=$(2) STAGE_OUT=$(basename $@) $(PNR_RUN) $(1) > $(basename $@).log 2>&1 \
	  || { tail -40 $(basename $@).log; exit 1; }
	@grep -h -E "^(floorplan|scan|pins|saved)" $(basename $@).log || true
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
$(RX)/3_pins.sum: flow/rx_pins.tcl $(RX)/2_scan.odb $(RX_COMMON) FORCE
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
$(RX)/7_detail.sum: flow/rx_detail.tcl $(RX)/6_stitch.odb $(RX_COMMON) FORCE
	$(stamp)
$(RX)/7_detail.odb: $(RX)/7_detail.sum
	$(call rx_run,flow/rx_detail.tcl,$(RX)/6_stitch.odb)

# Timing and size at placement
$(RX)/reports/place.sum: flow/rx_report.tcl $(RX)/7_detail.odb $(RX_COMMON) FORCE
	$(stamp)
$(RX)/reports/place.txt: $(RX)/reports/place.sum
	@echo "prd_rx: report at placement"
	@$(RX_ENV) STAGE_IN=$(RX)/7_detail.odb $(PNR_RUN) flow/rx_report.tcl > $@.log 2>&1 || { tail -40 $@.log; exit 1; }
	@mv $@.log $@
	@grep -E "^(placed|cell area|outline|utilization|worst slack|tns)" $@

# Picture of the placed partition
$(RX)/prd_rx_placed.png: $(RX)/7_detail.odb flow/picture.tcl
	@echo "prd_rx: picture"
	@KIT_LEFS="$(RX_LEFS)" LAYOUT_DEF=$(RX)/7_detail.def PICTURE=$@ $(VIEW_RUN) flow/picture.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# Abstract for the top: LEF, and Liberty for each corner in a session of its own
RX_ABSTRACT := $(RX)/abstract
RX_ABSTRACT_FROM := $(RX)/7_detail.odb
$(RX_ABSTRACT)/prd_rx.sdc: constraints/prd_rx.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
$(RX_ABSTRACT)/prd_rx_%.lib: $(RX_ABSTRACT_FROM) $(RX_ABSTRACT)/prd_rx.sdc flow/rx_abstract.tcl
	@echo "prd_rx: abstract, $* corner"
	@$(RX_ENV) KIT_LIBS="$(call rx_libs,$(shell echo $* | tr a-z A-Z))" SDC=$(RX_ABSTRACT)/prd_rx.sdc \
	  STAGE_IN=$(RX_ABSTRACT_FROM) CORNER=$* ABSTRACT=$(RX_ABSTRACT) $(PNR_RUN) flow/rx_abstract.tcl \
	  > $(RX_ABSTRACT)/$*.log 2>&1 || { tail -40 $(RX_ABSTRACT)/$*.log; exit 1; }
$(RX_ABSTRACT)/prd_rx.lef: $(RX_ABSTRACT)/prd_rx_slow.lib

rx-floorplan: $(RX)/1_floorplan.odb
rx-grid: $(RX)/4_grid.odb
rx-place: $(RX)/7_detail.odb $(RX)/reports/place.txt
rx-picture: $(RX)/prd_rx_placed.png
rx-abstract: $(RX_ABSTRACT)/prd_rx.lef $(foreach corner,slow typ fast,$(RX_ABSTRACT)/prd_rx_$(corner).lib)
rx: rx-place rx-picture

.PHONY: rx rx-floorplan rx-grid rx-place rx-picture rx-abstract
