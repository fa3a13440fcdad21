# Project checks beside sign-off

CHECKS := $(BUILD)/checks

include tools/checks.mk

# IHP cell models, derived from the kit's Liberty, less the cells that the bench's own models define
CHECK_CELLS := $(CHECKS)/models/ihp_cells.v
CHECK_CELLS_LIB := $(call ihp_cells_lib,$(IHP_TYP))
CHECK_OWN_CELLS = $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' tb/kit_cells_ihp.sv)
$(CHECK_CELLS): $(CHECK_CELLS_LIB) tb/kit_cells_ihp.sv
	@mkdir -p $(@D)
	@echo "checks: IHP cell models from $(notdir $<)"
	@$(PIN) yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $<; delete $(CHECK_OWN_CELLS); write_verilog -noattr $@"

# File lists: the IHP models, then each kit's netlists with the models they need
CHECK_LISTS := $(CHECKS)/lists
$(CHECK_LISTS)/ihp_models.f: $(CHECK_CELLS) tb/kit_cells_ihp.sv tb/ihp.f
	@mkdir -p $(@D)
	@{ echo $(CHECK_CELLS); echo tb/kit_cells_ihp.sv; grep sg13g2_sram tb/ihp.f; } > $@

$(CHECK_LISTS)/ihp_netlist.f: $(CHECK_LISTS)/ihp_models.f $(SYNTH_RX)/prd_rx.v $(SYNTH_RELEASE)/prd_top.v
	@{ cat $<; echo $(SYNTH_RX)/prd_rx.v; echo $(SYNTH_RELEASE)/prd_top.v; } > $@

$(CHECK_LISTS)/sky130_netlist.f: $(SYNTH_SKY_RELEASE)/prd_top.v tb/sky130.f
	@mkdir -p $(@D)
	@{ echo +define+FUNCTIONAL; echo +define+UNIT_DELAY=; \
	  echo $(SKY)/sky130_fd_sc_hd/verilog/primitives.v; echo $(SKY)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v; \
	  grep sky130_sram_macros tb/sky130.f; echo $<; } > $@

# Run a check on its bad case in tests/cases/$(1), with the command $(2). It must fail, and print the
# line that the case expects.
define expect_failure
	@mkdir -p $(CHECKS)/$(1)
	@echo "$(1): the check must fail on this case"
	@test -s tests/cases/$(1)/expected.txt || { echo "$(1): tests/cases/$(1)/expected.txt is missing or empty"; exit 1; }
	@$(2) > $(CHECKS)/$(1)/result.txt 2>&1; status=$$?; cat $(CHECKS)/$(1)/result.txt; \
	  if [ $$status -ne 1 ]; then echo "$(1): the check did not fail (exit $$status)"; exit 1; fi; \
	  if ! grep -qF "$$(cat tests/cases/$(1)/expected.txt)" $(CHECKS)/$(1)/result.txt; then \
	    echo "$(1): the check failed otherwise than expected: $$(cat tests/cases/$(1)/expected.txt)"; exit 1; fi; \
	  echo "$(1): fails as expected"
endef

# Copy the RTL, apply the patch of the bad case $(1) and list the copy as tb/ihp.f lists the RTL
define patched_rtl
	@rm -rf $(CHECKS)/$(1)/rtl
	@mkdir -p $(CHECKS)/$(1)
	@cp -r rtl $(CHECKS)/$(1)/rtl
	@patch -s -p1 -d $(CHECKS)/$(1) < $(wildcard tests/cases/$(1)/*.patch) \
	  || { echo "$(1): the patch no longer applies to the RTL"; exit 1; }
	@sed 's#^rtl/#$(CHECKS)/$(1)/rtl/#' tb/ihp.f > $(CHECKS)/$(1)/design.f
endef

# Four-state reset: the RTL, the IHP netlists and the flat sky130 netlist
RESET_CHECK = python3 scripts/check_reset.py --simulator '$(CHECK_SIM)'
reset-check: $(CHECK_LISTS)/ihp_netlist.f $(CHECK_LISTS)/sky130_netlist.f tb/ihp.f
	$(RESET_CHECK) --out $(CHECKS)/reset --design rtl:tb/ihp.f --design ihp:$(CHECK_LISTS)/ihp_netlist.f \
	  --design sky130:$(CHECK_LISTS)/sky130_netlist.f --flat sky130

reset-check-bad:
	$(call patched_rtl,reset_bad)
	$(call expect_failure,reset_bad,$(RESET_CHECK) --out $(CHECKS)/reset_bad/run --design rtl:$(CHECKS)/reset_bad/design.f)

# Delay loop in register stages, on the RTL
DELAY_LOOP_CHECK = python3 scripts/check_delay_loop.py --simulator '$(CHECK_SIM)'
delay-loop-check: tb/ihp.f
	$(DELAY_LOOP_CHECK) --design tb/ihp.f --out $(CHECKS)/delay_loop

delay-loop-check-bad:
	$(call patched_rtl,delay_loop_bad)
	$(call expect_failure,delay_loop_bad,$(DELAY_LOOP_CHECK) --design $(CHECKS)/delay_loop_bad/design.f \
	  --out $(CHECKS)/delay_loop_bad/run)

# Memory test abort around the end of a run, and a single correlator tap at every index, on the RTL
ABORT_CHECK = python3 scripts/check_abort.py --simulator '$(CHECK_SIM)'
abort-check: tb/ihp.f
	$(ABORT_CHECK) --design tb/ihp.f --out $(CHECKS)/abort

abort-check-bad:
	$(call patched_rtl,abort_bad)
	$(call expect_failure,abort_bad,$(ABORT_CHECK) --design $(CHECKS)/abort_bad/design.f \
	  --out $(CHECKS)/abort_bad/run)

TAPS_CHECK = python3 scripts/check_taps.py --simulator '$(CHECK_SIM)'
taps-check: tb/ihp.f
	$(TAPS_CHECK) --design tb/ihp.f --out $(CHECKS)/taps

taps-check-bad:
	$(call patched_rtl,taps_bad)
	$(call expect_failure,taps_bad,$(TAPS_CHECK) --design $(CHECKS)/taps_bad/design.f \
	  --out $(CHECKS)/taps_bad/run)

# The top-level testbench on both kits' RTL and netlists, compared beat by beat with the IHP RTL
KITS_CHECK = python3 scripts/check_kits.py
kits-check: $(CHECK_LISTS)/ihp_netlist.f $(CHECK_LISTS)/sky130_netlist.f tb/ihp.f tb/sky130.f
	$(KITS_CHECK) --simulator '$(CHECK_SIM)' --out $(CHECKS)/kits --bench tb/prd_tb.sv \
	  --design rtl-ihp:tb/ihp.f \
	  --design rtl-sky130:tb/sky130.f --design ihp:$(CHECK_LISTS)/ihp_netlist.f \
	  --design sky130:$(CHECK_LISTS)/sky130_netlist.f

kits-check-bad:
	$(call expect_failure,kits_bad,$(KITS_CHECK) --compare tests/cases/kits_bad/reference.txt \
	  tests/cases/kits_bad/candidate.txt)

# The bench at every speed grade's clk period and at two phases of reg_clk against clk, on both kits' RTL, with
# the kits' records compared at each setting
PERIODS_CHECK = python3 scripts/check_periods.py --simulator '$(CHECK_SIM)' --jobs $(THREADS)
BENCH_PERIODS := 7.5 8.0 8.51
BENCH_PHASES := 3.3 7.3
periods-check:
	$(PERIODS_CHECK) --out $(CHECKS)/periods --design rtl-ihp:tb/ihp.f --design rtl-sky130:tb/sky130.f \
	  $(foreach period,$(BENCH_PERIODS),--period $(period)) $(foreach phase,$(BENCH_PHASES),--phase $(phase))

# The bad case is release 1.2's bench and vectors at 8.0 ns, where the ARM sweep's trials, placed by the ratio
# of the clocks, all land on one side of the capture's end. That bench stands unchanged beside the folded
# sources in commit $(BENCH_1_2_COMMIT), from which it is taken, so a checkout needs its history.
BENCH_1_2_COMMIT := f75e9c2
BENCH_1_2_SRC := $(CHECKS)/bench_1.2/src
$(BENCH_1_2_SRC)/commit.txt: FORCE
	@mkdir -p $(@D)
	@echo $(BENCH_1_2_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(BENCH_1_2_SRC)/extracted: $(BENCH_1_2_SRC)/commit.txt
	@echo "release 1.2's bench: RTL, model and bench of commit $(BENCH_1_2_COMMIT)"
	@git cat-file -e $(BENCH_1_2_COMMIT)^{commit} 2> /dev/null \
	  || { echo "release 1.2's bench: commit $(BENCH_1_2_COMMIT) is not in this checkout's history"; exit 1; }
	@rm -rf $(@D)/rtl $(@D)/tb $(@D)/model
	@git archive $(BENCH_1_2_COMMIT) rtl tb model | tar -x -C $(@D)
	@cd $(@D) && python3 model/gen_cases.py > gen_cases.log 2>&1 || { tail -20 gen_cases.log; exit 1; }
	@touch $@

periods-check-bad: $(BENCH_1_2_SRC)/extracted
	$(call expect_failure,periods_bad,$(PERIODS_CHECK) --out $(CHECKS)/periods_bad/run --root $(BENCH_1_2_SRC) \
	  --bench $(BENCH_1_2_SRC)/tb/prd_tb.sv --design rtl-ihp:$(BENCH_1_2_SRC)/tb/ihp.f --run +test=profile \
	  --period 8.0 --phase 3.3)

# Scan shift through every chain of the placed netlists; the partition's netlist stands in for each copy
CHECK_SCAN := $(CHECKS)/scan
$(CHECK_SCAN)/prd_rx.v: $(RX)/7_detail.odb flow/netlist.tcl
	@mkdir -p $(@D)
	@echo "checks: netlist of the placed partition"
	@$(RX_ENV) STAGE_IN=$< NETLIST_OUT=$(basename $@) NETLIST_DROP="" $(PNR_RUN) flow/netlist.tcl \
	  > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

$(CHECK_SCAN)/prd_top.v: $(RELEASE)/final.odb flow/netlist.tcl
	@mkdir -p $(@D)
	@echo "checks: netlist of the routed top"
	@$(TOP_ENV) STAGE_IN=$< NETLIST_OUT=$(basename $@) NETLIST_DROP="" $(PNR_RUN) flow/netlist.tcl \
	  > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

SCAN_CHECK = python3 scripts/check_scan.py --simulator '$(CHECK_SIM)' --models $(CHECK_LISTS)/ihp_models.f \
  --liberty $(CHECK_CELLS_LIB) --clock clk --high rst_n --high test_mode --high scan_en
scan-check: $(CHECK_SCAN)/prd_rx.v $(CHECK_SCAN)/prd_top.v $(CHECK_LISTS)/ihp_models.f
	$(SCAN_CHECK) --top prd_rx --netlist $(CHECK_SCAN)/prd_rx.v --spare spare_ --out $(CHECK_SCAN)/prd_rx
	$(SCAN_CHECK) --top prd_top --netlist $(CHECK_SCAN)/prd_rx.v --netlist $(CHECK_SCAN)/prd_top.v \
	  --clock reg_clk --high reg_rst_n --spare spare_ --out $(CHECK_SCAN)/prd_top

scan-check-bad: $(CHECK_LISTS)/ihp_models.f
	$(call expect_failure,scan_bad,$(SCAN_CHECK) --top scan_bad --netlist tests/cases/scan_bad/netlist.v \
	  --out $(CHECKS)/scan_bad/run)
	$(call expect_failure,scan_spare_bad,$(SCAN_CHECK) --top scan_spare_bad --spare spare_ \
	  --netlist tests/cases/scan_spare_bad/netlist.v --out $(CHECKS)/scan_spare_bad/run)

# Flat timing of the top over four copies of the partition, at both corners in both modes, one session each.
# The partition's parasitics are sign-off's per corner. So are the top's once its sign-off has run, and until
# then the flow's one extraction stands in, which the checks never pass.
FLAT := $(CHECKS)/flat
SIGNOFF_OUT := $(BUILD)/signoff
FLAT_LEFS := $(IHP_TECH_LEF) $(IHP_CELL_LEF) $(foreach ram,$(RX_RAMS),$(call ihp_ram_lef,$(ram))) $(call ihp_ram_lef,$(IHP_RAM_1P))
flat_libs = $(call ihp_cells_lib,$(IHP_$(1))) $(foreach ram,$(RX_RAMS),$(call ihp_ram_lib,$(ram),$(IHP_RAM_$(1)))) \
  $(call ihp_ram_lib,$(IHP_RAM_1P),$(IHP_RAM_$(1)))
FLAT_CORNERS := SLOW FAST
flat_spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(IHP_$(2)).spef
FLAT_SIGNOFF := $(wildcard $(foreach level,prd_rx prd_top,$(SIGNOFF_OUT)/$(level)/report.json \
  $(foreach corner,$(FLAT_CORNERS),$(call flat_spef,$(level),$(corner)))))
FLAT_RUN = python3 scripts/check_flat_timing.py run --router '$(PNR_RUN)' \
  $(foreach lef,$(FLAT_LEFS),--lef $(lef)) \
  $(foreach corner,$(FLAT_CORNERS),--corner $(shell echo $(corner) | tr A-Z a-z) $(call flat_libs,$(corner)))
$(FLAT)/sessions.json: $(RX)/final.odb $(RELEASE)/final.odb scripts/flat_timing.tcl scripts/check_flat_timing.py \
  constraints/prd_top.func.sdc constraints/prd_top.shift.sdc $(FLAT_SIGNOFF)
	@mkdir -p $(@D)
	@$(FLAT_RUN) --out $(@D) --top prd_top --netlist $(RX)/final.v --netlist $(RELEASE)/final.v \
	  $(foreach index,0 1 2 3,--instance u_rx$(index)) \
	  $(foreach mode,func shift,--mode $(mode) constraints/prd_top.$(mode).sdc) \
	  $(foreach corner,$(FLAT_CORNERS),--block-spef $(shell echo $(corner) | tr A-Z a-z) $(call flat_spef,prd_rx,$(corner))) \
	  --block-report $(SIGNOFF_OUT)/prd_rx/report.json --block-layout $(RX)/final.def \
	  $(foreach corner,$(FLAT_CORNERS),--top-spef $(shell echo $(corner) | tr A-Z a-z) $(call flat_spef,prd_top,$(corner))) \
	  --top-report $(SIGNOFF_OUT)/prd_top/report.json --top-layout $(RELEASE)/final.def --top-flow-spef $(RELEASE)/final.spef

flat-timing-check: $(FLAT)/sessions.json
	python3 scripts/check_flat_timing.py slack $<

# The bad case times two flops of a tiny hierarchy at a period far below their path
FLAT_BAD := tests/cases/flat_timing_bad
flat-timing-check-bad:
	$(call expect_failure,flat_timing_bad,{ $(FLAT_RUN) --out $(CHECKS)/flat_timing_bad/run --top tiny_top \
	  --netlist $(FLAT_BAD)/block.v --netlist $(FLAT_BAD)/top.v --instance u_rx0 --instance u_rx1 \
	  --mode func $(FLAT_BAD)/top.sdc --block-spef slow $(FLAT_BAD)/block.spef --block-spef fast $(FLAT_BAD)/block.spef \
	  --top-spef slow $(FLAT_BAD)/top.spef --top-spef fast $(FLAT_BAD)/top.spef \
	  && python3 scripts/check_flat_timing.py slack $(CHECKS)/flat_timing_bad/run/sessions.json; })

# Clock insertion delay and skew from the clk port to every register and macro clock pin, measured in the
# flat sessions, against the specification's limits
CLOCK_LIMITS := --latency-limit 5.1 --skew-limit 0.6
# The specification's clock plan within that skew: every flop in a window of 0.3 ns, and the partitions' macros
# up to 0.3 ns ahead of its opening. The log's macro lies inside the window.
CLOCK_PLAN := --window-limit 0.3 --lead-limit 0.3 $(foreach ram,$(RX_RAMS),--lead-macro '$(ram)')
CLOCK_MACROS := $(foreach ram,$(RX_RAMS),--macro '$(ram)') --macro '$(IHP_RAM_1P)'
clock-tree-check: $(FLAT)/sessions.json
	python3 scripts/check_flat_timing.py clock $< $(CLOCK_LIMITS) $(CLOCK_PLAN) $(CLOCK_MACROS)

# The bad case clocks one of its two copies through two delay cells. Its window case times the same flops
# against the window alone, and the lead case holds the design's own arrivals to a lead of 0.05 ns.
CLOCK_BAD := tests/cases/clock_tree_bad
clock-tree-check-bad: $(FLAT)/sessions.json
	$(call expect_failure,clock_tree_bad,{ $(FLAT_RUN) --out $(CHECKS)/clock_tree_bad/run --top tiny_top \
	  --netlist $(CLOCK_BAD)/block.v --netlist $(CLOCK_BAD)/top.v --instance u_rx0 --instance u_rx1 \
	  --mode func $(CLOCK_BAD)/top.sdc --block-spef slow $(CLOCK_BAD)/block.spef --block-spef fast $(CLOCK_BAD)/block.spef \
	  --top-spef slow $(CLOCK_BAD)/top.spef --top-spef fast $(CLOCK_BAD)/top.spef \
	  && python3 scripts/check_flat_timing.py clock $(CHECKS)/clock_tree_bad/run/sessions.json $(CLOCK_LIMITS); })
	$(call expect_failure,clock_window_bad,python3 scripts/check_flat_timing.py clock \
	  $(CHECKS)/clock_tree_bad/run/sessions.json --latency-limit 5.1 --skew-limit 2.0 --window-limit 0.3)
	$(call expect_failure,clock_lead_bad,python3 scripts/check_flat_timing.py clock $(FLAT)/sessions.json \
	  $(CLOCK_LIMITS) --window-limit 0.3 --lead-limit 0.05 $(foreach ram,$(RX_RAMS),--lead-macro '$(ram)') $(CLOCK_MACROS))

# Utilization of each level by stage, judged where the outline was sized: the partition at its floorplan, from
# the cells as synthesized, and the top after the scan swap, because its floorplan counts each flop at the
# size of its scan twin. The top's strip may be set by the log and its pin band instead. Placed and final
# figures are reported. The floorplan check's readers of DEF, LEF and settings serve here too.
# The partition's outline was set at the RTL freeze of release 3.0 for 625,945 um2 of cells and macros, and
# later netlists keep it
RX_FROZEN_AREA := 625945
UTILIZATION_CHECK = python3 scripts/check_utilization.py --filler 'sg13g2_fill_*' --filler 'sg13g2_decap_*'
utilization-check: $(RX)/1_floorplan.odb $(RX)/7_detail.odb $(RX)/final.odb $(TOP)/2_scan.odb $(TOP)/7_detail.odb \
  $(RELEASE)/final.odb
	@failed=0; \
	$(UTILIZATION_CHECK) --level rx $(foreach lef,$(filter-out $(IHP_TECH_LEF),$(RX_LEFS)),--lef $(lef)) \
	  --frozen-area $(RX_FROZEN_AREA) --scan-master 'sg13g2_sdf*' \
	  --stage floorplan $(RX)/1_floorplan.def --stage placed $(RX)/7_detail.def --stage final $(RX)/final.def \
	  || failed=1; \
	$(UTILIZATION_CHECK) --level top $(foreach lef,$(filter-out $(IHP_TECH_LEF),$(TOP_LEFS)),--lef $(lef)) \
	  --settings $(TOP_SETTINGS) \
	  --stage scan $(TOP)/2_scan.def --stage placed $(TOP)/7_detail.def --stage final $(RELEASE)/final.def \
	  || failed=1; \
	exit $$failed

# The second bad case has an outline four rows taller than its frozen area needs, the third a netlist that
# fills its frozen outline to 62.75%, and the fourth is judged on a stage whose cells all count as scan flops
utilization-check-bad:
	$(call expect_failure,utilization_bad,$(UTILIZATION_CHECK) --level rx --lef tests/cases/utilization_bad/cells.lef \
	  --stage floorplan tests/cases/utilization_bad/floorplan.def)
	$(call expect_failure,utilization_frozen_bad,$(UTILIZATION_CHECK) --level rx \
	  --lef tests/cases/utilization_bad/cells.lef --stage floorplan tests/cases/utilization_bad/floorplan.def --frozen-area 300)
	$(call expect_failure,utilization_growth_bad,$(UTILIZATION_CHECK) --level rx \
	  --lef tests/cases/utilization_bad/cells.lef --stage floorplan tests/cases/utilization_bad/floorplan.def --frozen-area 600)
	$(call expect_failure,utilization_scan_bad,$(UTILIZATION_CHECK) --level rx \
	  --lef tests/cases/utilization_bad/cells.lef --stage floorplan tests/cases/utilization_bad/floorplan.def --frozen-area 626 \
	  --scan-master 'tiny_*')

# Static IR drop of each level from its sign-off report, against the specification's share of each level and
# the limit of their sum. Each report must have judged the layout as it is now.
IR_CHECK = python3 scripts/check_ir_shares.py --share 1.5 --total 3.0
ir-check:
	$(IR_CHECK) --level prd_rx $(SIGNOFF_OUT)/prd_rx/report.json $(RX)/final.def \
	  --level prd_top $(SIGNOFF_OUT)/prd_top/report.json $(RELEASE)/final.def

ir-check-bad:
	$(call expect_failure,ir_bad,$(IR_CHECK) --level prd_rx tests/cases/ir_bad/prd_rx.json \
	  --level prd_top tests/cases/ir_bad/prd_top.json)

# DC electromigration: every supply segment and via of sign-off's current files against the technology LEF's
# limits, with widths and cut counts from each level's own supply shapes
EM_CHECK = python3 scripts/check_em.py --router '$(PNR_RUN)' --tech-lef $(IHP_TECH_LEF)
em-check: $(RX)/final.odb $(RELEASE)/final.odb
	$(EM_CHECK) --out $(CHECKS)/em $(foreach lef,$(filter-out $(IHP_TECH_LEF),$(sort $(RX_LEFS) $(TOP_LEFS))),--lef $(lef)) \
	  --level prd_rx $(SIGNOFF_OUT)/prd_rx/ir $(RX)/final.def $(SIGNOFF_OUT)/prd_rx/report.json \
	  --level prd_top $(SIGNOFF_OUT)/prd_top/ir $(RELEASE)/final.def $(SIGNOFF_OUT)/prd_top/report.json

# The bad case is one rail that carries 0.6 mA on 0.44 um of Metal1
em-check-bad:
	$(call expect_failure,em_bad,$(EM_CHECK) --out $(CHECKS)/em_bad/run \
	  --level tiny tests/cases/em_bad/ir tests/cases/em_bad/layout.def)

# Slew at every pin of every clock network of each level's final layout, in both modes at every corner, on
# sign-off's parasitics, against the mode's set_max_transition -clock_path. The top sees each partition as its
# abstract at the corner.
CLOCK_SLEW_CHECK = python3 scripts/check_clock_slew.py --router '$(PNR_RUN)'
CLOCK_SLEW_CORNERS := SLOW TYP FAST
clock_slew_level = --level $(1) $(2)/final.v --signoff $(1) $(SIGNOFF_OUT)/$(1)/report.json $(2)/final.def \
  $(foreach lef,$(3),--lef $(1) $(lef)) $(foreach mode,func shift,--mode $(1) $(mode) constraints/$(1).$(mode).sdc) \
  $(foreach corner,$(CLOCK_SLEW_CORNERS),--corner $(1) $(shell echo $(corner) | tr A-Z a-z) \
    $(SIGNOFF_OUT)/$(1)/parasitics/$(IHP_$(corner)).spef $(call $(4),$(corner)))
clock-slew-check: $(RX)/final.odb $(RELEASE)/final.odb
	$(CLOCK_SLEW_CHECK) --out $(CHECKS)/clock_slew $(call clock_slew_level,prd_rx,$(RX),$(RX_LEFS),rx_libs) \
	  $(call clock_slew_level,prd_top,$(RELEASE),$(TOP_LEFS),top_libs)

# The bad case is a tiny block in which one clock buffer drives 0.4 pF of wire
CLOCK_SLEW_BAD := tests/cases/clock_slew_bad
clock-slew-check-bad:
	$(call expect_failure,clock_slew_bad,$(CLOCK_SLEW_CHECK) --out $(CHECKS)/clock_slew_bad/run \
	  --level tiny $(CLOCK_SLEW_BAD)/tiny.v --lef tiny $(IHP_TECH_LEF) --lef tiny $(IHP_CELL_LEF) \
	  --corner tiny slow $(CLOCK_SLEW_BAD)/tiny.spef $(call ihp_cells_lib,$(IHP_SLOW)) \
	  --mode tiny func $(CLOCK_SLEW_BAD)/tiny.sdc)

.PHONY: clock-slew-check clock-slew-check-bad

# Partition budgets against what the routed top gives and needs at every pin of every copy, in both modes, late
# at the slow corner and early at the fast corner. The partition's own sessions resolve its SDC and measure the
# mean clock arrival from which its budgets count, and the top's sessions see it as its abstract.
BUDGET_OUT ?= $(CHECKS)/budgets
BUDGET_CHECK = python3 scripts/check_budgets.py --router '$(PNR_RUN)' --partition prd_rx --top prd_top \
  --setup-corner slow --hold-corner fast
BUDGET_LEVELS = $(call clock_slew_level,prd_rx,$(RX),$(RX_LEFS),rx_libs) \
  $(call clock_slew_level,prd_top,$(RELEASE),$(TOP_LEFS),top_libs)
budget-check: $(RX)/final.odb $(RELEASE)/final.odb
	$(BUDGET_CHECK) --out $(BUDGET_OUT)/run $(BUDGET_LEVELS)

# The bad case times the partition's functional SDC of the first 2.0 draft, with every output at 3.5 ns and the
# scan inputs at 4.0 ns, in place of the current one. The later --mode of a name replaces the earlier.
budget-check-bad: $(RX)/final.odb $(RELEASE)/final.odb
	$(call expect_failure,budget_bad,$(BUDGET_CHECK) --out $(BUDGET_OUT)/budget_bad $(BUDGET_LEVELS) \
	  --mode prd_rx func tests/cases/budget_bad/prd_rx.func.sdc)

# Every check and every bad case, each run even when one before it failed. The steps name this file
# too while the Makefile does not include it.
CHECK_MAKE = $(MAKE) --no-print-directory $(if $(shell grep -l '^include flow/checks.mk' Makefile),,-f Makefile -f flow/checks.mk)
CHECK_STEPS := reset-check reset-check-bad delay-loop-check delay-loop-check-bad \
  abort-check abort-check-bad taps-check taps-check-bad \
  kits-check kits-check-bad periods-check periods-check-bad \
  scan-check scan-check-bad flat-timing-check flat-timing-check-bad clock-tree-check clock-tree-check-bad \
  utilization-check utilization-check-bad ir-check ir-check-bad \
  em-check em-check-bad clock-slew-check clock-slew-check-bad budget-check budget-check-bad \
  power-units power-units-bad path-classes path-classes-7.0 path-classes-bad \
  antenna-strict antenna-strict-bad antenna-check antenna-check-bad wrapper-checks wrapper-checks-bad
checks:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/steps.txt
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  if $(CHECK_MAKE) $$step; then \
	    result=pass; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-22s %-5s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CHECKS)/steps.txt; \
	done; \
	echo "== checks"; \
	cat $(CHECKS)/steps.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: reset-check reset-check-bad delay-loop-check delay-loop-check-bad \
  abort-check abort-check-bad taps-check taps-check-bad \
  kits-check kits-check-bad periods-check periods-check-bad \
  scan-check scan-check-bad flat-timing-check flat-timing-check-bad clock-tree-check clock-tree-check-bad \
  utilization-check utilization-check-bad ir-check ir-check-bad \
  em-check em-check-bad budget-check budget-check-bad antenna-strict antenna-strict-bad checks

# Worst paths of each class over the flat design, for the run records: setup at the slow corner and hold at the
# fast corner in the functional mode, read as the flat sessions read it. The report fails when it cannot be
# made, never on slack. path-classes-PERIOD (path-classes-7.0) times a copy of the SDC in which only the clk
# period differs, PERIOD in ns.
PATH_CLASSES := $(CHECKS)/path_classes
PATH_CLASSES_RUN = python3 scripts/path_classes.py --router '$(PNR_RUN)' \
  $(foreach lef,$(FLAT_LEFS),--lef $(lef)) \
  $(foreach corner,$(FLAT_CORNERS),--corner $(shell echo $(corner) | tr A-Z a-z) $(call flat_libs,$(corner))) \
  --setup-corner slow --hold-corner fast $(foreach ram,$(RX_RAMS),--macro '$(ram)') --macro '$(IHP_RAM_1P)' --gate 'sg13g2_*lgcp_*'
PATH_CLASSES_FLAT = --top prd_top --netlist $(RX)/final.v --netlist $(RELEASE)/final.v \
  $(foreach index,0 1 2 3,--instance u_rx$(index)) --mode func constraints/prd_top.func.sdc \
  $(foreach corner,$(FLAT_CORNERS),--block-spef $(shell echo $(corner) | tr A-Z a-z) $(call flat_spef,prd_rx,$(corner))) \
  --block-report $(SIGNOFF_OUT)/prd_rx/report.json --block-layout $(RX)/final.def \
  $(foreach corner,$(FLAT_CORNERS),--top-spef $(shell echo $(corner) | tr A-Z a-z) $(call flat_spef,prd_top,$(corner))) \
  --top-report $(SIGNOFF_OUT)/prd_top/report.json --top-layout $(RELEASE)/final.def --top-flow-spef $(RELEASE)/final.spef
path-classes: $(RX)/final.odb $(RELEASE)/final.odb
	$(PATH_CLASSES_RUN) --out $(PATH_CLASSES)/func $(PATH_CLASSES_FLAT)

path-classes-%: $(RX)/final.odb $(RELEASE)/final.odb
	$(PATH_CLASSES_RUN) --out $(PATH_CLASSES)/func_$* $(PATH_CLASSES_FLAT) --period '$*'

# The bad case holds the clk period in a variable, which a copy of the SDC cannot change. Its second run
# gives the period with its unit, as a mistyped target would.
PATH_CLASSES_BAD := tests/cases/path_classes_bad
path-classes-bad:
	$(call expect_failure,path_classes_bad,$(PATH_CLASSES_RUN) --out $(CHECKS)/path_classes_bad/run --top tiny_top \
	  --netlist $(PATH_CLASSES_BAD)/block.v --netlist $(PATH_CLASSES_BAD)/top.v --instance u_rx0 --instance u_rx1 \
	  --mode func $(PATH_CLASSES_BAD)/top.sdc --block-spef slow $(PATH_CLASSES_BAD)/block.spef \
	  --block-spef fast $(PATH_CLASSES_BAD)/block.spef --top-spef slow $(PATH_CLASSES_BAD)/top.spef \
	  --top-spef fast $(PATH_CLASSES_BAD)/top.spef --period 7.5)
	$(call expect_failure,path_classes_bad/period,$(PATH_CLASSES_RUN) --out $(CHECKS)/path_classes_bad/period/run \
	  --top tiny_top --netlist $(PATH_CLASSES_BAD)/block.v --netlist $(PATH_CLASSES_BAD)/top.v --instance u_rx0 \
	  --mode func $(PATH_CLASSES_BAD)/top.sdc --block-spef slow $(PATH_CLASSES_BAD)/block.spef \
	  --block-spef fast $(PATH_CLASSES_BAD)/block.spef --period 7.5ns)

.PHONY: path-classes path-classes-bad
