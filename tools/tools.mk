# Tool names and flags

SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# Every heavy job runs on THREADS threads, pinned to CPUS.
THREADS ?= 8
CPUS    ?= 0-7
PIN     := taskset -c $(CPUS)

# Synthesis: tools/synth.tcl reads its settings from SYNTH_* variables
SYNTH_RUN = $(PIN) $(SYNTH_TOOL) tools/synth.tcl

# Layout: one OpenROAD-command script per stage, log beside the database
PNR_RUN = $(PIN) $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# Pictures and sessions that need OpenROAD itself, which reads DEF but not the router's .odb
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit -no_splash -threads $(THREADS)

# Equivalence: tools/equiv.sh writes the reference and the job from EQUIV_* variables and runs the check
EQUIV_RUN = $(PIN) bash tools/equiv.sh

# Version line of each tool, for the run records
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version
	@$(SIM_TOOL) --version 2>/dev/null || true
	@$(EQUIV_TOOL) --version 2>/dev/null || true

.PHONY: tool-versions
