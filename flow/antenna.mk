# Stricter antenna deck on the GDS of each level

# The kit's deck lets any diffusion on a net protect its gates, even one that only a higher metal joins, so it
# passes nets across the partitions' edges that the router could not judge. The stricter copy takes a diode
# into account only on the layers that already join it, and judges every net against the limit without
# protection. A ratio up to 220 against the limit of 200 may stand, and each such gate is listed.
ANTENNA := $(BUILD)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_ALLOW := 220
ANTENNA_THREADS ?= 4
ANTENNA_REPORT = python3 scripts/antenna_report.py report --allow $(ANTENNA_ALLOW)

$(ANTENNA)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	@if cmp -s $< $@; then echo "antenna: the deck's text has changed and the stricter copy equals it"; exit 1; fi

# Run the deck on a GDS: $(1) GDS, $(2) top cell
define antenna_deck
	@echo "antenna: stricter deck on $(1)"
	@$(PIN) klayout -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
	  -rd report=$(abspath $@) -rd threads=$(ANTENNA_THREADS) > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
endef

$(ANTENNA)/prd_rx.lyrdb: $(RX)/final.gds $(ANTENNA)/strict.drc
	$(call antenna_deck,$<,prd_rx)
$(ANTENNA)/prd_top.lyrdb: $(RELEASE)/final.gds $(ANTENNA)/strict.drc
	$(call antenna_deck,$<,prd_top)

antenna-strict: $(ANTENNA)/prd_rx.lyrdb $(ANTENNA)/prd_top.lyrdb
	@failed=0; \
	$(ANTENNA_REPORT) $(ANTENNA)/prd_rx.lyrdb --name prd_rx || failed=1; \
	$(ANTENNA_REPORT) $(ANTENNA)/prd_top.lyrdb --name prd_top --layout $(RELEASE)/final.gds || failed=1; \
	exit $$failed

# The bad case is the top's GDS without its diodes. The deck must show gates over the limit, and the nets
# behind them tell which diodes still protect a net that the deck shows.
$(ANTENNA)/no_diodes.gds: $(RELEASE)/final.gds scripts/antenna_report.py
	@mkdir -p $(@D)
	@python3 scripts/antenna_report.py strip $< $@
$(ANTENNA)/no_diodes.lyrdb: $(ANTENNA)/no_diodes.gds $(ANTENNA)/strict.drc
	$(call antenna_deck,$<,prd_top)

antenna-strict-bad: $(ANTENNA)/no_diodes.lyrdb
	$(call expect_failure,antenna_bad,$(ANTENNA_REPORT) $< --name prd_top --layout $(RELEASE)/final.gds)
	@sed -n 's/^antenna: gate at (\([0-9.-]*\), \([0-9.-]*\)).*/\1 \2/p' $(CHECKS)/antenna_bad/result.txt \
	  > $(CHECKS)/antenna_bad/markers.txt
	@STAGE_IN=$(RELEASE)/final.odb MARKERS=$(CHECKS)/antenna_bad/markers.txt DIODE_MASTER=sg13g2_antennanp \
	  $(PNR_RUN) scripts/antenna_nets.tcl > $(CHECKS)/antenna_bad/nets.log 2>&1 \
	  || { tail -20 $(CHECKS)/antenna_bad/nets.log; exit 1; }
	@grep "^antenna nets:" $(CHECKS)/antenna_bad/nets.log

.PHONY: antenna-strict antenna-strict-bad

# The router's antenna check of both routed levels, the top with the partition's abstract
ANTENNA_CHECK = $(PIN) $(PNR_TOOL) -exit -no_splash -threads 1 scripts/antenna_check.tcl
antenna_check = LEFS="$(2)" DEF=$(3) REPORT=$(ANTENNA)/check/$(1).rpt $(ANTENNA_CHECK) > $(ANTENNA)/check/$(1).log 2>&1; \
  status=$$?; grep "^antenna check:" $(ANTENNA)/check/$(1).log || tail -5 $(ANTENNA)/check/$(1).log; exit $$status
antenna-check: $(RX)/final.def $(RELEASE)/final.def $(RX_ABSTRACT)/prd_rx.lef
	@mkdir -p $(ANTENNA)/check
	@failed=0; \
	( $(call antenna_check,prd_rx,$(RX_LEFS),$(RX)/final.def) ) || failed=1; \
	( $(call antenna_check,prd_top,$(TOP_LEFS),$(RELEASE)/final.def) ) || failed=1; \
	exit $$failed

# The bad case holds the two nets of the top's first routed layout of release 3.0 that went into u_rx3/scan_in[0]
# and u_rx2/scan_in[0] on Metal4 and reached their drivers only through Metal5
antenna-check-bad: $(RX_ABSTRACT)/prd_rx.lef
	@mkdir -p $(ANTENNA)/check
	$(call expect_failure,antenna_pins_bad,bash -c '$(call antenna_check,pins_bad,$(TOP_LEFS),tests/cases/antenna_pins_bad/nets.def)')

.PHONY: antenna-check antenna-check-bad
