# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SIGNOFF := $(BUILD)/signoff
HANDOFF_CORNERS := slow typ fast
corner_name = $(IHP_$(shell echo $(1) | tr a-z A-Z))

# Parasitics of a level and corner: sign-off's extraction, else the flow's
signoff_spef = $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(call corner_name,$(2)).spef
TOP_VIEW_SPEF = $(firstword $(wildcard $(call signoff_spef,prd_top,$(1))) $(TOP)/final.spef)

# Top level Liberty for each corner in a session of its own, and its LEF, from constraints without the
# driving cell, which would otherwise count into every arc
$(HANDOFF_WORK)/prd_top.sdc: constraints/prd_top.func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
$(HANDOFF_WORK)/prd_top_%.lib: $(TOP)/final.odb $(HANDOFF_WORK)/prd_top.sdc scripts/top_views.tcl
	@echo "prd_top: views, $* corner, parasitics from $(call TOP_VIEW_SPEF,$*)"
	@$(TOP_ENV) $(TOP_TREE_ENV) KIT_LIBS="$(call top_libs,$(shell echo $* | tr a-z A-Z))" \
	  SDC=$(HANDOFF_WORK)/prd_top.sdc STAGE_IN=$(TOP)/final.odb CORNER=$* VIEW_SPEF=$(call TOP_VIEW_SPEF,$*) \
	  VIEW_LIB=$@ $(if $(filter slow,$*),VIEW_LEF=$(HANDOFF_WORK)/prd_top.lef) $(PNR_RUN) scripts/top_views.tcl \
	  > $(HANDOFF_WORK)/prd_top_$*.log 2>&1 || { tail -40 $(HANDOFF_WORK)/prd_top_$*.log; exit 1; }
$(HANDOFF_WORK)/prd_top.lef: $(HANDOFF_WORK)/prd_top_slow.lib

# File lists of both wrapper sets, the package first, relative to the hand-off folder
$(HANDOFF_WORK)/%.f: $(RTL_COMMON) $(RTL_IHP) $(RTL_SKY)
	@mkdir -p $(@D)
	@{ echo rtl/prd_pkg.sv; for file in $(RTL_$(if $(filter ihp,$*),IHP,SKY)) $(filter-out rtl/prd_pkg.sv,$(RTL_COMMON)); do \
	  echo $$file; done; } > $@

# Each view, then the files it is taken from, the preferred first
handoff_level = \
  --view $(1)/$(1).gds $(2)/final.gds \
  --view $(1)/$(1).def $(2)/final.def \
  --view $(1)/$(1).v $(2)/final.v \
  --view $(1)/$(1).lef $(3).lef \
  $(foreach corner,$(HANDOFF_CORNERS),--view $(1)/$(1)_$(corner).lib $(3)_$(corner).lib) \
  $(foreach mode,func shift,--view $(1)/$(1).$(mode).sdc constraints/$(1).$(mode).sdc)
HANDOFF_VIEWS = \
  $(call handoff_level,prd_rx,$(RX),$(RX_ABSTRACT)/prd_rx) \
  $(foreach corner,$(HANDOFF_CORNERS),--view prd_rx/prd_rx_$(corner).spef $(call signoff_spef,prd_rx,$(corner)) \
    $(RX_ABSTRACT)/prd_rx_$(corner).spef) \
  $(call handoff_level,prd_top,$(TOP),$(HANDOFF_WORK)/prd_top) \
  $(foreach corner,$(HANDOFF_CORNERS),--view prd_top/prd_top_$(corner).spef $(call signoff_spef,prd_top,$(corner)) \
    $(TOP)/final.spef) \
  --view sky130/prd_top.v $(SYNTH_SKY)/prd_top.v \
  $(foreach file,$(RTL_COMMON) $(RTL_IHP) $(RTL_SKY),--view $(file) $(file)) \
  $(foreach kit,ihp sky130,--view rtl/$(kit).f $(HANDOFF_WORK)/$(kit).f)

HANDOFF_RUN = python3 scripts/handoff.py --signoff $(HANDOFF_SIGNOFF)/prd_rx/report.json $(RX)/final.def \
  --signoff $(HANDOFF_SIGNOFF)/prd_top/report.json $(TOP)/final.def
handoff: $(RX)/final.gds $(RX)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(RX_ABSTRACT)/prd_rx_$(corner).lib) \
  $(TOP)/final.gds $(TOP)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/prd_top_$(corner).lib) \
  $(HANDOFF_WORK)/prd_top.lef $(SYNTH_SKY)/prd_top.v $(HANDOFF_WORK)/ihp.f $(HANDOFF_WORK)/sky130.f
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

.PHONY: handoff handoff-bad
