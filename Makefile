# Callirrhoe-PRD build

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

BUILD    := build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# Export the kit and flow roots, since the sign-off command and the check scripts resolve file lists with them
export PDK_ROOT FLOW_HOME

# IHP SG13G2 kit: the flow platform's technology LEF, cells and Liberty, and every SRAM view from the kit's
# own SRAM library, as sign-off's configuration names them. The platform's copy of the log's Liberty gives
# A_DOUT a max capacitance of 6.4e-14 pF where the kit's gives 0.064 pF, a slip of units.
IHP           := $(FLOW_HOME)/platforms/ihp-sg13g2
IHP_SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IHP_TECH_LEF  := $(IHP)/lef/sg13g2_tech.lef
IHP_CELL_LEF  := $(IHP)/lef/sg13g2_stdcell.lef
# Release 3.0 places a two-port 512x16 for each half of the record buffer and a single-port 256x32 for
# each averager bank. IHP_RAM_2P keeps release 2.1's macro, whose name the frozen start of release 1.2
# is checked against.
IHP_RAM_2P    := RM_IHPSG13_2P_512x32_c2_bm_bist
IHP_RAM_REC   := RM_IHPSG13_2P_512x16_c2_bm_bist
IHP_RAM_BANK  := RM_IHPSG13_1P_256x32_c2_bm_bist
IHP_RAM_1P    := RM_IHPSG13_1P_256x64_c2_bm_bist
IHP_RC        := $(IHP)/setRC.tcl
ihp_cells_lib  = $(IHP)/lib/sg13g2_stdcell_$(1).lib
ihp_ram_lib    = $(IHP_SRAM)/lib/$(1)_$(2).lib
ihp_ram_lef    = $(IHP_SRAM)/lef/$(1).lef
ihp_ram_gds    = $(IHP_SRAM)/gds/$(1).gds

# Corners by role; the SRAMs are characterized at -55 C for the fast corner
IHP_SLOW      := slow_1p08V_125C
IHP_TYP       := typ_1p20V_25C
IHP_FAST      := fast_1p32V_m40C
IHP_RAM_SLOW  := slow_1p08V_125C
IHP_RAM_TYP   := typ_1p20V_25C
IHP_RAM_FAST  := fast_1p32V_m55C

# Cells that synthesis and repair must not choose: scan flops come from the scan swap, clock gates and
# delay cells only where they are placed on purpose, and cells meant for other tasks
IHP_DONT_USE  := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* \
                 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
# Layout may resize scan flops and add delay cells for hold, but swaps in no new flop kind or gate
IHP_LAYOUT_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 \
                 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# sky130 reference kit
SKY           := $(PDK_ROOT)/sky130A/libs.ref
SKY_TECH_LEF  := $(SKY)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SKY_CELLS_LIB := $(SKY)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SKY_RAM_LIBS  := $(SKY)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                 $(SKY)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SKY_DONT_USE  := sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__probe* \
                 sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*

# Sources of the release, which synthesis, the bench, the checks and the hand-off views read
RTL_COMMON := $(sort $(wildcard rtl/prd_*.sv))
RTL_IHP    := $(sort $(wildcard rtl/ihp/*.sv))
RTL_SKY    := $(sort $(wildcard rtl/sky130/*.sv))

# Refresh a checksum stamp only when the content of its inputs changes, so that a stage
# reruns on new content and not on new dates
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

FORCE:
.PHONY: FORCE

include tools/tools.mk

# Synthesis settings shared by every level, recorded so that a change of them reruns synthesis
SYNTH_ENV = SYNTH_THREADS=$(THREADS) SYNTH_SDC_DIR=/opt/signoff
SYNTH_SETTINGS := $(BUILD)/synth/settings.txt
$(SYNTH_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo '$(SYNTH_ENV) $(IHP_DONT_USE) $(SKY_DONT_USE)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Receiver partition, IHP
SYNTH_RX := $(BUILD)/synth/prd_rx
SYNTH_RX_LIBS := $(call ihp_cells_lib,$(IHP_SLOW)) \
  $(foreach ram,$(IHP_RAM_REC) $(IHP_RAM_BANK),$(call ihp_ram_lib,$(ram),$(IHP_RAM_SLOW)))
$(SYNTH_RX)/inputs.sum: $(RTL_COMMON) $(RTL_IHP) constraints/prd_rx.func.sdc $(SYNTH_RX_LIBS) $(IHP_TECH_LEF) \
  $(SYNTH_SETTINGS) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(SYNTH_RX)/prd_rx.v: $(SYNTH_RX)/inputs.sum
	@echo "synthesis of prd_rx for IHP"
	$(SYNTH_ENV) SYNTH_TOP=prd_rx SYNTH_OUT=$(@D) \
	  SYNTH_LIBS="$(SYNTH_RX_LIBS)" \
	  SYNTH_TECH_LEF=$(IHP_TECH_LEF) SYNTH_DONT_USE="$(IHP_DONT_USE)" SYNTH_CLOCK_GATE=sg13g2_slgcp_1 \
	  SYNTH_SDC=constraints/prd_rx.func.sdc SYNTH_SOURCES="$(RTL_IHP) $(RTL_COMMON)" \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@tail -12 $(@D)/synth.log

# Layout of the partition
include flow/rx.mk

# Top level, IHP, with the hardened partition as a black box timed by its abstract
SYNTH_TOP := $(BUILD)/synth/prd_top
SYNTH_TOP_LIBS := $(call ihp_cells_lib,$(IHP_SLOW)) \
  $(foreach ram,$(IHP_RAM_1P) $(IHP_RAM_REC) $(IHP_RAM_BANK),$(call ihp_ram_lib,$(ram),$(IHP_RAM_SLOW)))
$(SYNTH_TOP)/inputs.sum: $(RTL_COMMON) $(RTL_IHP) constraints/prd_top.func.sdc $(RX_ABSTRACT)/prd_rx_slow.lib \
  $(SYNTH_TOP_LIBS) $(IHP_TECH_LEF) $(SYNTH_SETTINGS) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(SYNTH_TOP)/prd_top.v: $(SYNTH_TOP)/inputs.sum
	@echo "synthesis of prd_top for IHP"
	$(SYNTH_ENV) SYNTH_TOP=prd_top SYNTH_OUT=$(@D) SYNTH_BLACKBOX=prd_rx SYNTH_BOX_LIBS=$(RX_ABSTRACT)/prd_rx_slow.lib \
	  SYNTH_LIBS="$(SYNTH_TOP_LIBS)" \
	  SYNTH_TECH_LEF=$(IHP_TECH_LEF) SYNTH_DONT_USE="$(IHP_DONT_USE)" SYNTH_CLOCK_GATE=sg13g2_slgcp_1 \
	  SYNTH_SDC=constraints/prd_top.func.sdc SYNTH_SOURCES="$(RTL_IHP) $(RTL_COMMON)" \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@tail -12 $(@D)/synth.log

# Whole design of the release for the sky130 reference at 90 MHz; its SRAMs have typical views only
SYNTH_SKY := $(BUILD)/synth/sky130
$(SYNTH_SKY)/inputs.sum: $(RTL_COMMON) $(RTL_SKY) constraints/prd_top.sky130.sdc $(SKY_CELLS_LIB) $(SKY_RAM_LIBS) \
  $(SKY_TECH_LEF) $(SYNTH_SETTINGS) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(SYNTH_SKY)/prd_top.v: $(SYNTH_SKY)/inputs.sum
	@echo "synthesis of prd_top for the sky130 reference"
	$(SYNTH_ENV) SYNTH_TOP=prd_top SYNTH_OUT=$(@D) \
	  SYNTH_LIBS="$(SKY_CELLS_LIB) $(SKY_RAM_LIBS)" \
	  SYNTH_TECH_LEF=$(SKY_TECH_LEF) SYNTH_DONT_USE="$(SKY_DONT_USE)" SYNTH_CLOCK_GATE=sky130_fd_sc_hd__sdlclkp_1 \
	  SYNTH_SDC=constraints/prd_top.sky130.sdc SYNTH_SOURCES="$(RTL_SKY) $(RTL_COMMON)" \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@tail -12 $(@D)/synth.log

# Bench vectors written again by the model, which sign-off holds equal to the committed ones
CASES := $(BUILD)/cases
$(CASES)/inputs.sum: model/gen_cases.py model/prd_model.py FORCE
	$(stamp)
$(CASES)/written: $(CASES)/inputs.sum
	@echo "cases: the model writes the bench vectors into $(@D)"
	@python3 model/gen_cases.py --out $(@D) > $(@D)/gen_cases.log 2>&1 || { tail -20 $(@D)/gen_cases.log; exit 1; }
	@touch $@

cases: $(CASES)/written

.PHONY: cases

synth-rx: $(SYNTH_RX)/prd_rx.v
synth-top: $(SYNTH_TOP)/prd_top.v
synth-sky130: $(SYNTH_SKY)/prd_top.v
synth: synth-rx synth-top synth-sky130

.PHONY: synth synth-rx synth-top synth-sky130

# Layout of the top
include flow/top.mk

# The project's own checks and the hand-off views
include flow/checks.mk
include flow/wrappers.mk
include flow/antenna.mk
include flow/handoff.mk
include flow/docs.mk
include flow/release.mk

# Block power at the typical and fast corners
include flow/power.mk

all: synth rx top top-gds cases

# Commands and Python modules that the build calls, each with the package that gives it. The sign-off command
# and the four tools of tools/ come installed with the machine and have no package.
NEEDS := make:make python3:python3 klayout:klayout openroad:openroad yosys:yosys verilator:verilator \
  patch:patch taskset:util-linux sha256sum:coreutils git:git z3:z3 tar:tar
NEEDS_INSTALLED := signoff $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)
NEEDS_PYTHON := numpy:python3-numpy klayout:klayout docutils:python3-docutils
needs:
	@missing=0; \
	for entry in $(NEEDS); do \
	  command -v $${entry%%:*} > /dev/null || { echo "needs: $${entry%%:*} (package $${entry#*:})"; missing=1; }; \
	done; \
	for command in $(NEEDS_INSTALLED); do \
	  command -v $$command > /dev/null || { echo "needs: $$command (installed tool)"; missing=1; }; \
	done; \
	for entry in $(NEEDS_PYTHON); do \
	  python3 -c "import $${entry%%:*}" 2> /dev/null || { echo "needs: Python module $${entry%%:*} (package $${entry#*:})"; missing=1; }; \
	done; \
	if [ $$missing -eq 0 ]; then echo "needs: every command and module is present"; fi; \
	exit $$missing

.PHONY: needs

# Full sign-off from a clean checkout: both levels to GDS, the sign-off command on each level in turn, then the
# project's own checks and the hand-off views. Every step runs, and the run fails if one did. The top's run
# needs the partition's, since it judges the partition's sign-off on the same GDS.
SIGNOFF_JOBS ?= $(THREADS)
signoff: needs
	@failed=0; \
	$(MAKE) --no-print-directory rx-final rx-abstract top-final top-gds synth-sky130 cases || failed=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "sign-off of $$level"; \
	  $(PIN) signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) || failed=1; \
	done; \
	$(MAKE) --no-print-directory power-corners || failed=1; \
	$(MAKE) --no-print-directory checks || failed=1; \
	$(MAKE) --no-print-directory handoff handoff-check handoff-check-bad || failed=1; \
	echo "make signoff: $$( [ $$failed -eq 0 ] && echo pass || echo FAIL )"; \
	exit $$failed

.PHONY: all signoff

# Continuous integration
# Each step runs even when one before it failed, so one run shows every failure, and ci fails if any did.
# The partition's flow runs through global placement and the scan stitching that follows it.
CI := $(BUILD)/ci
CI_STEPS := ci-signoff abort-check abort-check-bad taps-check taps-check-bad \
  periods-check periods-check-bad rx-global equiv-rx early ci-floorplan docs-check docs-check-bad
ci:
	@mkdir -p $(CI)
	@rm -f $(CI)/steps.txt
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=pass; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-18s %-5s %5d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CI)/steps.txt; \
	  echo "== $$step: $$result"; \
	done; \
	echo "== steps"; \
	cat $(CI)/steps.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off checks of the sources at every level, mutants included since every bench run passes, and
# coverage since RTL freeze
CI_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_LEVELS := prd_rx prd_top
ci-signoff: cases
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "sign-off $(CI_CHECKS) of $$level"; \
	  $(PIN) signoff run signoff/$$level.toml --only $(CI_CHECKS) || failed=1; \
	done; \
	exit $$failed

# Partition through global placement, then a check that fails on an unconstrained endpoint, a constraint
# that matches nothing, a supply pin on no net, a supply grid in pieces or an illegal macro
RX_GLOBAL := $(RX)/6_stitch
rx-global: $(RX_GLOBAL).odb
	@mkdir -p $(CI)
	@echo "prd_rx: check at global placement"
	@$(RX_ENV) STAGE_IN=$(RX_GLOBAL).odb $(PNR_RUN) flow/check_place.tcl > $(CI)/prd_rx_check.log 2>&1; \
	  status=$$?; grep -E '^check:' $(CI)/prd_rx_check.log; \
	  if [ $$status -ne 0 ]; then grep -E '^(Error|\[ERROR)' $(CI)/prd_rx_check.log; exit 1; fi

# Equivalence of the netlist at global placement with the RTL, scan held off and its outputs left out
EQUIV_RX := $(CI)/equiv_rx
$(EQUIV_RX)/prd_rx.v: $(RX_GLOBAL).odb flow/netlist.tcl
	@mkdir -p $(@D)
	@echo "prd_rx: netlist of the global placement"
	@$(RX_ENV) STAGE_IN=$(RX_GLOBAL).odb NETLIST_OUT=$(basename $@) NETLIST_DROP="scan_out*" $(PNR_RUN) \
	  flow/netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
equiv-rx: $(EQUIV_RX)/prd_rx.v $(SYNTH_RX)/prd_rx.v
	@EQUIV_DIR=$(EQUIV_RX)/check EQUIV_TOP=prd_rx EQUIV_CANDIDATE=$(EQUIV_RX)/prd_rx.rtl_ports.v \
	  EQUIV_SOURCES="$(RTL_IHP) $(RTL_COMMON)" EQUIV_LIBS="$(SYNTH_RX_LIBS)" EQUIV_CLOCKS=clk \
	  EQUIV_CONSTANTS="scan_en:0" EQUIV_REMOVE=scan_out EQUIV_HINTS=$(SYNTH_RX)/stages THREADS=$(THREADS) \
	  $(EQUIV_RUN)

# Sign-off's early checks of the constraints: the partition at global placement, the top placed and repaired
EARLY_RX := $(RX_GLOBAL).def
EARLY_TOP := $(TOP)/7_detail.def
# The top's configuration names the partition's abstract at every corner
EARLY_TOP_NEEDS := $(TOP)/7_detail.odb \
  $(foreach corner,slow typ fast,$(RX_ABSTRACT)/prd_rx_$(corner).lib)
early: $(RX_GLOBAL).odb $(EARLY_TOP_NEEDS)
	@failed=0; \
	echo "sign-off early checks of prd_rx on $(EARLY_RX)"; \
	$(PIN) signoff run signoff/prd_rx.toml --early $(EARLY_RX) || failed=1; \
	echo "sign-off early checks of prd_top on $(EARLY_TOP)"; \
	$(PIN) signoff run signoff/prd_top.toml --early $(EARLY_TOP) || failed=1; \
	exit $$failed

# Floorplan check of both placed levels, and of its bad case, where the top's flow provides them
ci-floorplan:
	@if [ -f scripts/check_floorplan.py ] && [ -n "$(TOP)" ]; then \
	  $(MAKE) --no-print-directory floorplan-check floorplan-check-bad; \
	else \
	  echo "floorplan check: scripts/check_floorplan.py or the top's flow is missing"; exit 1; \
	fi

.PHONY: ci ci-signoff rx-global equiv-rx early ci-floorplan
