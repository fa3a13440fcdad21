# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_CORNERS := slow typ fast
corner_name = $(IHP_$(shell echo $(1) | tr a-z A-Z))

# Sign-off's files serve only while its report names the level's layout as it is now
HANDOFF_REPORTS = --signoff $(HANDOFF_SIGNOFF)/prd_rx/report.json $(RX)/final.def \
  --signoff $(HANDOFF_SIGNOFF)/prd_top/report.json $(RELEASE)/final.def
HANDOFF_SIGNOFF_FILES = $(wildcard $(foreach level,prd_rx prd_top,$(HANDOFF_SIGNOFF)/$(level)/report.json \
  $(HANDOFF_SIGNOFF)/$(level)/parasitics/*.spef))

# Parasitics of a level and corner: sign-off's extraction, else the flow's. The views that are timed on them
# choose the same file as the hand-off folder gets.
signoff_spef = $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(call corner_name,$(2)).spef
handoff_spefs = $(call signoff_spef,$(1),$(2)) \
  $(if $(filter prd_rx,$(1)),$(RX_ABSTRACT)/prd_rx_$(2).spef,$(RELEASE)/final.spef)
choose_spef = $$(python3 scripts/handoff.py --choose $(HANDOFF_REPORTS) \
  --view $(1)/$(1)_$(2).spef $(call handoff_spefs,$(1),$(2)))

# Top level Liberty for each corner in a session of its own, and its LEF with the keep-out left free, from
# constraints without the driving cell, which would otherwise count into every arc
$(HANDOFF_WORK)/prd_top.sdc: constraints/prd_top.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
$(HANDOFF_WORK)/prd_top_%.lib: $(RELEASE)/final.odb $(HANDOFF_WORK)/prd_top.sdc scripts/top_views.tcl \
  scripts/keepout_lef.tcl $(TOP_SETTINGS) $(RELEASE)/final.spef $(HANDOFF_SIGNOFF_FILES)
	@spef=$(call choose_spef,prd_top,$*) && echo "prd_top: views, $* corner, parasitics from $$spef" && \
	  $(TOP_ENV) $(TOP_TREE_ENV) KIT_LIBS="$(call top_libs,$(shell echo $* | tr a-z A-Z))" \
	  SDC=$(HANDOFF_WORK)/prd_top.sdc STAGE_IN=$(RELEASE)/final.odb CORNER=$* VIEW_SPEF=$$spef \
	  VIEW_LIB=$@ $(if $(filter slow,$*),VIEW_LEF=$(HANDOFF_WORK)/prd_top.lef) $(PNR_RUN) scripts/top_views.tcl \
	  > $(HANDOFF_WORK)/prd_top_$*.log 2>&1 || { tail -40 $(HANDOFF_WORK)/prd_top_$*.log; exit 1; }
	@grep "^views: keep-out" $(HANDOFF_WORK)/prd_top_$*.log || true
$(HANDOFF_WORK)/prd_top.lef: $(HANDOFF_WORK)/prd_top_slow.lib

# Constraints of a level in one mode at one corner, each budget resolved to a number on the routed database:
# $(1) level, $(2) mode, $(3) corner, $(4) the level's prefix in the layout's variables, $(5) its Liberty by corner,
# $(6) the step that writes the flow's parasitics
define handoff_sdc
$(HANDOFF_WORK)/sdc/$(1).$(2).$(3).sdc: $$($(4))/final.odb constraints/$(1).$(2).sdc scripts/handoff_sdc.tcl \
  flow/open_stage.tcl $(6) $$(HANDOFF_SIGNOFF_FILES)
	@mkdir -p $$(@D)
	@spef=$$(call choose_spef,$(1),$(3)) && \
	  echo "$(1): hand-off constraints, $(2) mode, $(3) corner, parasitics from $$$$spef" && \
	  $$($(4)_ENV) KIT_LIBS="$$(call $(5),$(shell echo $(3) | tr a-z A-Z))" SDC=constraints/$(1).$(2).sdc \
	  STAGE_IN=$$($(4))/final.odb VIEW_SPEF=$$$$spef CORNER=$(3) CORNER_NAME=$$(call corner_name,$(3)) \
	  HANDOFF_SDC=$$@ $$(PNR_RUN) scripts/handoff_sdc.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -40 $$(basename $$@).log; exit 1; }
	@grep -h "^constraints: .* reaches" $$(basename $$@).log
endef
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc,prd_rx,$(mode),$(corner),RX,rx_libs,$(RX_ABSTRACT)/prd_rx_$(corner).lib)) \
  $(eval $(call handoff_sdc,prd_top,$(mode),$(corner),RELEASE,top_libs,$(RELEASE)/final.spef))))
HANDOFF_SDC = $(foreach level,prd_rx prd_top,$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_WORK)/sdc/$(level).$(mode).$(corner).sdc)))

# File lists of both wrapper sets, the package first, relative to the hand-off folder
$(HANDOFF_WORK)/ihp.f $(HANDOFF_WORK)/sky130.f: flow/handoff.mk
	@mkdir -p $(@D)
	@{ echo rtl/prd_pkg.sv; for file in $(RTL_$(if $(filter ihp.f,$(notdir $@)),IHP,SKY)) \
	  $(filter-out rtl/prd_pkg.sv,$(RTL_COMMON)); do echo $$file; done; } > $@

# Each view, then the files it is taken from, the preferred first
handoff_level = \
  --view $(1)/$(1).gds $(2)/final.gds \
  --view $(1)/$(1).def $(2)/final.def \
  --view $(1)/$(1).v $(2)/final.v \
  --view $(1)/$(1).lef $(3).lef \
  $(foreach corner,$(HANDOFF_CORNERS),--view $(1)/$(1)_$(corner).lib $(3)_$(corner).lib \
    --view $(1)/$(1)_$(corner).spef $(call handoff_spefs,$(1),$(corner))) \
  $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS), \
    --view $(1)/$(1).$(mode).$(corner).sdc $(HANDOFF_WORK)/sdc/$(1).$(mode).$(corner).sdc))
HANDOFF_VIEWS = \
  $(call handoff_level,prd_rx,$(RX),$(RX_ABSTRACT)/prd_rx) \
  $(call handoff_level,prd_top,$(RELEASE),$(HANDOFF_WORK)/prd_top) \
  --view sky130/prd_top.v $(SYNTH_SKY_RELEASE)/prd_top.v \
  $(foreach file,$(RTL_COMMON) $(RTL_IHP) $(RTL_SKY),--view $(file) $(file)) \
  $(foreach kit,ihp sky130,--view rtl/$(kit).f $(HANDOFF_WORK)/$(kit).f)

HANDOFF_RUN = python3 scripts/handoff.py $(HANDOFF_REPORTS)
handoff: $(RX)/final.gds $(RX)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(RX_ABSTRACT)/prd_rx_$(corner).lib) \
  $(RELEASE)/final.gds $(RELEASE)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/prd_top_$(corner).lib) \
  $(HANDOFF_WORK)/prd_top.lef $(HANDOFF_SDC) $(SYNTH_SKY_RELEASE)/prd_top.v $(HANDOFF_WORK)/ihp.f \
  $(HANDOFF_WORK)/sky130.f
	@rm -rf $(addprefix $(HANDOFF)/,prd_rx prd_top sky130 rtl)
	$(HANDOFF_RUN) --out $(HANDOFF) $(HANDOFF_VIEWS)

# The bad case names a view that has no source
handoff-bad:
	@mkdir -p $(HANDOFF_WORK)/bad
	@echo "handoff: the bad case must fail"
	@python3 scripts/handoff.py --out $(HANDOFF_WORK)/bad/views --view prd_rx/prd_rx.v tests/cases/handoff_bad/prd_rx.v \
	  --view prd_rx/prd_rx.gds tests/cases/handoff_bad/prd_rx.gds > $(HANDOFF_WORK)/bad/result.txt; \
	  status=$$?; cat $(HANDOFF_WORK)/bad/result.txt; \
	  if [ $$status -ne 1 ]; then echo "handoff: the bad case did not fail"; exit 1; fi; \
	  if ! grep -qF "$$(cat tests/cases/handoff_bad/expected.txt)" $(HANDOFF_WORK)/bad/result.txt; then \
	    echo "handoff: the bad case failed otherwise than expected"; exit 1; fi; \
	  echo "handoff: the bad case fails as expected"

# Timing of each level from the hand-off folder and the kit alone, a session for each mode at the slow and fast
# corners, against sign-off's worst slacks of the same layout; and the top's LEF and Liberty against its ports,
# its budgets and the keep-out
HANDOFF_CHECK_LEFS := $(IHP_TECH_LEF) $(IHP_CELL_LEF) $(foreach ram,$(RX_RAMS),$(call ihp_ram_lef,$(ram))) \
  $(call ihp_ram_lef,$(IHP_RAM_1P))
handoff_check_libs = $(call ihp_cells_lib,$(IHP_$(1))) $(foreach ram,$(RX_RAMS),$(call ihp_ram_lib,$(ram),$(IHP_RAM_$(1)))) \
  $(call ihp_ram_lib,$(IHP_RAM_1P),$(IHP_RAM_$(1)))
handoff_check = python3 scripts/check_handoff.py --timer '$(VIEW_RUN)' --tech-lef $(IHP_TECH_LEF) \
  $(foreach lef,$(HANDOFF_CHECK_LEFS),--lef $(lef)) \
  $(foreach corner,$(1),--corner $(shell echo $(corner) | tr A-Z a-z) $(IHP_$(corner)) \
    $(call handoff_check_libs,$(corner)))
handoff-check:
	$(call handoff_check,SLOW FAST) --views $(HANDOFF) --out $(CHECKS)/handoff \
	  --level prd_rx $(HANDOFF_SIGNOFF)/prd_rx/report.json --level prd_top $(HANDOFF_SIGNOFF)/prd_top/report.json \
	  --source prd_top $(RELEASE)/final.def \
	  --mode func --mode shift --partition prd_rx --abstract prd_top \
	  $(foreach corner,$(HANDOFF_CORNERS),--library-corner $(corner)) --settings $(TOP_SETTINGS)

# The bad case is the partition's functional constraints at the slow corner without their clock, beside the
# hand-off folder's other views of the partition
HANDOFF_CHECK_BAD := $(CHECKS)/handoff_check_bad/views/prd_rx
handoff-check-bad:
	@rm -rf $(HANDOFF_CHECK_BAD)
	@mkdir -p $(HANDOFF_CHECK_BAD)
	@for view in prd_rx.v prd_rx.def prd_rx_slow.spef; do \
	  ln -s $(abspath $(HANDOFF))/prd_rx/$$view $(HANDOFF_CHECK_BAD)/; done
	@sed -f tests/cases/handoff_check_bad/no_clock.sed $(HANDOFF)/prd_rx/prd_rx.func.slow.sdc \
	  > $(HANDOFF_CHECK_BAD)/prd_rx.func.slow.sdc
	$(call expect_failure,handoff_check_bad,$(call handoff_check,SLOW) --views $(dir $(HANDOFF_CHECK_BAD)) \
	  --out $(CHECKS)/handoff_check_bad/run --level prd_rx $(HANDOFF_SIGNOFF)/prd_rx/report.json --mode func)

.PHONY: handoff handoff-bad handoff-check handoff-check-bad
