# Top level layout, IHP

TOP := $(BUILD)/prd_top

# The partition enters as its abstract: LEF, and Liberty for each corner
TOP_LEFS := $(IHP_TECH_LEF) $(IHP_CELL_LEF) $(call ihp_ram_lef,$(IHP_RAM_1P)) $(RX_ABSTRACT)/prd_rx.lef
top_libs  = $(call ihp_cells_lib,$(IHP_$(1))) $(call ihp_ram_lib,$(IHP_RAM_1P),$(IHP_RAM_$(1))) \
  $(RX_ABSTRACT)/prd_rx_$(shell echo $(1) | tr A-Z a-z).lib

TOP_SETTINGS ?= flow/top_settings.tcl
TOP_ENV = FLOW_DIR=flow SETTINGS=$(TOP_SETTINGS) KIT_RC=$(IHP_RC) KIT_DONT_USE="$(IHP_LAYOUT_DONT_USE)" \
  KIT_LEFS="$(TOP_LEFS)" KIT_LIBS="$(call top_libs,SLOW)" \
  NETLIST=$(SYNTH_TOP)/prd_top.v SDC=constraints/prd_top.func.sdc

# Inputs of every stage besides its own script and the stage before, the stage environment among them
TOP_COMMON := $(TOP_SETTINGS) flow/open_stage.tcl flow/save_stage.tcl constraints/prd_top.func.sdc tools/tools.mk \
  $(TOP_LEFS) $(call top_libs,SLOW) $(IHP_RC) $(TOP)/environment.txt

$(TOP)/environment.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(TOP_ENV)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run a stage script: $(1) script, $(2) database of the stage before
define top_run
	@echo "prd_top: $(notdir $(basename $@))"
	@$(TOP_ENV) STAGE_IN=$(2) STAGE_OUT=$(basename $@) $(PNR_RUN) $(1) > $(basename $@).log 2>&1 \
	  || { tail -40 $(basename $@).log; exit 1; }
	@grep -h -E "^(floorplan|scan|pins|grid|detail|saved)" $(basename $@).log || true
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
$(TOP)/3_pins.sum: flow/top_pins.tcl $(TOP)/2_scan.odb $(TOP_COMMON) FORCE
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
$(TOP)/7_detail.sum: flow/top_detail.tcl $(TOP)/6_stitch.odb $(TOP_COMMON) FORCE
	$(stamp)
$(TOP)/7_detail.odb: $(TOP)/7_detail.sum
	$(call top_run,flow/top_detail.tcl,$(TOP)/6_stitch.odb)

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

top-floorplan: $(TOP)/1_floorplan.odb
top-grid: $(TOP)/4_grid.odb
top-place: $(TOP)/7_detail.odb $(TOP)/reports/place.txt
top-picture: $(TOP)/prd_top_placed.png
top: top-place top-picture

.PHONY: top top-floorplan top-grid top-place top-picture floorplan-check floorplan-check-bad
