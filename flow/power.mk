# Block power at the typical and fast corners

# Each session reads a level's final layout with the kit's views of one corner, sign-off's parasitics
# of that corner and the activity of sign-off's workload run. The sessions run in OpenROAD, as sign-off's
# power check does, because the router's own power report gave the flops over a third less internal
# power on the same inputs.
POWER := $(BUILD)/power
POWER_SIGNOFF := $(BUILD)/signoff
POWER_CORNERS := typ fast

# Final layouts
POWER_RX_LAYOUT := $(RX)/final.def
POWER_TOP_LAYOUT := $(RELEASE)/final.def

power_role = $(shell echo $(1) | tr a-z A-Z)
power_spef = $(POWER_SIGNOFF)/$(1)/parasitics/$(IHP_$(call power_role,$(2))).spef
power_activity = $(POWER_SIGNOFF)/$(1)/activity/activity.tcl

# Inputs by content, listed rather than made prerequisites, so that this target never rebuilds a
# layout or reruns sign-off. A missing one stops it.
POWER_INPUTS := flow/power.mk scripts/power_corner.tcl scripts/power_table.py constraints/prd_rx.func.sdc \
  constraints/prd_top.func.sdc $(POWER_RX_LAYOUT) $(POWER_TOP_LAYOUT) $(sort $(RX_LEFS) $(TOP_LEFS)) \
  $(foreach corner,$(POWER_CORNERS),$(call rx_libs,$(call power_role,$(corner))) \
    $(call top_libs,$(call power_role,$(corner))) \
    $(call power_spef,prd_rx,$(corner)) $(call power_spef,prd_top,$(corner))) \
  $(call power_activity,prd_rx) $(call power_activity,prd_top) \
  $(POWER_SIGNOFF)/prd_rx/report.json $(POWER_SIGNOFF)/prd_top/report.json
$(POWER)/inputs.sum: FORCE
	@mkdir -p $(@D)
	@for file in $(sort $(POWER_INPUTS)); do \
	  [ -f $$file ] || { echo "power: $$file is missing; build both levels and run their sign-off first"; exit 1; }; \
	done
	@sha256sum $(sort $(POWER_INPUTS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "power: inputs changed"; fi

# Run one session: $(1) level, $(2) corner, $(3) LEFs, $(4) Liberty, $(5) layout, $(6) further settings
define power_session
	@echo "power: $(1) at $(IHP_$(call power_role,$(2)))"
	@POWER_LEVEL=$(1) POWER_CORNER=$(IHP_$(call power_role,$(2))) POWER_LEFS="$(3)" POWER_LIBS="$(4)" \
	  POWER_DEF=$(5) POWER_SDC=constraints/$(1).func.sdc POWER_SPEF=$(call power_spef,$(1),$(2)) \
	  POWER_ACTIVITY=$(call power_activity,$(1)) POWER_OUT=$@ $(6) $(VIEW_RUN) scripts/power_corner.tcl \
	  > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@grep -E "^power: .*(annotated|own)" $(basename $@).log
endef

$(POWER)/prd_rx_%.txt: $(POWER)/inputs.sum
	$(call power_session,prd_rx,$*,$(RX_LEFS),$(call rx_libs,$(call power_role,$*)),$(POWER_RX_LAYOUT))

$(POWER)/prd_top_%.txt: $(POWER)/inputs.sum
	$(call power_session,prd_top,$*,$(TOP_LEFS),$(call top_libs,$(call power_role,$*)),$(POWER_TOP_LAYOUT),POWER_BLOCK=prd_rx)

# Table of both levels and the block with the supply current of each corner, held to sign-off's figures
# at the corner that sign-off computed
POWER_VDD_typ := 1.20
POWER_VDD_fast := 1.32
POWER_TOLERANCE := 2.0
POWER_SESSIONS := $(foreach level,prd_rx prd_top,$(foreach corner,$(POWER_CORNERS),$(POWER)/$(level)_$(corner).txt))
$(POWER)/corners.txt: $(POWER_SESSIONS)
	@python3 scripts/power_table.py $(foreach session,$^,--session $(session)) \
	  --signoff prd_rx $(POWER_SIGNOFF)/prd_rx/report.json $(POWER_RX_LAYOUT) \
	  --signoff prd_top $(POWER_SIGNOFF)/prd_top/report.json $(POWER_TOP_LAYOUT) \
	  --partition prd_rx --top prd_top --tolerance $(POWER_TOLERANCE) \
	  $(foreach corner,$(POWER_CORNERS),--vdd $(IHP_$(call power_role,$(corner)))=$(POWER_VDD_$(corner))) --out $@

power-corners: $(POWER)/corners.txt

.PHONY: power-corners

# Power by unit and class at both levels, and the share of cycles that each clock gate passes, from
# sign-off's instance power and activity. Set POWER_UNITS_BEFORE to another sign-off output folder for
# the before and after columns.
POWER_UNITS := $(BUILD)/power_units
POWER_UNITS_SIGNOFF ?= $(BUILD)/signoff
POWER_UNITS_BEFORE ?=
POWER_UNITS_LIBERTY := $(call ihp_cells_lib,$(IHP_TYP))
POWER_UNITS_RUN = python3 scripts/power_units.py --liberty $(POWER_UNITS_LIBERTY)
power_units_files = $(foreach level,prd_rx prd_top,$(foreach file,power/instances.tsv activity/activity.tcl \
  report.json layout/final.v,$(1)/$(level)/$(file)))

# Inputs listed rather than made prerequisites, as for the corners above
POWER_UNITS_INPUTS := scripts/power_units.py doc/plan.rst $(POWER_UNITS_LIBERTY) \
  $(call power_units_files,$(POWER_UNITS_SIGNOFF)) \
  $(if $(POWER_UNITS_BEFORE),$(call power_units_files,$(POWER_UNITS_BEFORE)))
power-units:
	@for file in $(POWER_UNITS_INPUTS); do \
	  [ -f $$file ] || { echo "power-units: $$file is missing; run sign-off of both levels first"; exit 1; }; \
	done
	@mkdir -p $(POWER_UNITS)
	$(POWER_UNITS_RUN) --signoff $(POWER_UNITS_SIGNOFF) --partition prd_rx --top prd_top --plan doc/plan.rst \
	  $(if $(POWER_UNITS_BEFORE),--before $(POWER_UNITS_BEFORE)) --out $(POWER_UNITS)/units.rst \
	  | tee $(POWER_UNITS)/units.log; exit $${PIPESTATUS[0]}

# Each bad case is one small partition with its own plan
power_units_bad = $(POWER_UNITS_RUN) --signoff tests/cases/$(1) --partition prd_rx --plan tests/cases/$(1)/plan.rst
power-units-bad:
	$(call expect_failure,power_units_bad_gate,$(call power_units_bad,power_units_bad_gate))
	$(call expect_failure,power_units_bad_missing,$(call power_units_bad,power_units_bad_missing))
	$(call expect_failure,power_units_bad_line,$(call power_units_bad,power_units_bad_line))
	$(call expect_failure,power_units_bad_flops,$(call power_units_bad,power_units_bad_flops))

.PHONY: power-units power-units-bad
