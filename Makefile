# Callirrhoe-PRD build

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

BUILD    := build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

# IHP SG13G2 kit, in the views that sign-off reads: the flow platform's technology LEF, cells and
# Liberty, and each SRAM from the platform where it has one, else from the PDK
IHP           := $(FLOW_HOME)/platforms/ihp-sg13g2
IHP_SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IHP_TECH_LEF  := $(IHP)/lef/sg13g2_tech.lef
IHP_CELL_LEF  := $(IHP)/lef/sg13g2_stdcell.lef
IHP_RAM_2P    := RM_IHPSG13_2P_512x32_c2_bm_bist
IHP_RAM_1P    := RM_IHPSG13_1P_256x64_c2_bm_bist
IHP_RC        := $(IHP)/setRC.tcl
ihp_cells_lib  = $(IHP)/lib/sg13g2_stdcell_$(1).lib
ihp_ram_lib    = $(firstword $(wildcard $(IHP)/lib/$(1)_$(2).lib $(IHP_SRAM)/lib/$(1)_$(2).lib))
ihp_ram_lef    = $(firstword $(wildcard $(IHP)/lef/$(1).lef $(IHP_SRAM)/lef/$(1).lef))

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

# Sources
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
SYNTH_RX_LIBS := $(call ihp_cells_lib,$(IHP_SLOW)) $(call ihp_ram_lib,$(IHP_RAM_2P),$(IHP_RAM_SLOW))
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
SYNTH_TOP_LIBS := $(call ihp_cells_lib,$(IHP_SLOW)) $(foreach ram,$(IHP_RAM_1P) $(IHP_RAM_2P),$(call ihp_ram_lib,$(ram),$(IHP_RAM_SLOW)))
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

# Whole design for the sky130 reference at 90 MHz; its SRAMs have typical views only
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

synth-rx: $(SYNTH_RX)/prd_rx.v
synth-top: $(SYNTH_TOP)/prd_top.v
synth-sky130: $(SYNTH_SKY)/prd_top.v
synth: synth-rx synth-top synth-sky130

.PHONY: synth synth-rx synth-top synth-sky130

# Layout of the top
-include flow/top.mk

all: synth rx

.PHONY: all
