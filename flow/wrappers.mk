# Memory wrappers' checks

WRAPPERS := $(CHECKS)/wrappers
WRAPPER_TB := tests/wrappers/wrapper_tb.sv
WRAPPER_IHP := tests/wrappers/ihp.f
WRAPPER_SKY := tests/wrappers/sky130.f

# Fill in the simulator's command line with the file list $(1), the top $(2) and the arguments $(3)
simulate = $(subst {files},$(1),$(subst {top},$(2),$(subst {args},$(3),$(CHECK_SIM))))
wrapper_sim = $(call simulate,$(1),wrapper_tb,+case=$(2))

# Run the passing case $(4) on the wrappers of the file list $(1), with the log $(4)_$(2).log, for the kit $(3).
# The sky130 model's line for every access is left out of the display.
define wrapper_good
	@mkdir -p $(WRAPPERS)
	@echo "wrapper checks: case $(4) on the $(3) wrappers"
	@start=$$(date +%s); \
	  $(call wrapper_sim,$(1),$(4)) > $(WRAPPERS)/$(4)_$(2).log 2>&1; status=$$?; \
	  grep -vE '^ *[0-9]+ (Reading|Writing) ' $(WRAPPERS)/$(4)_$(2).log; \
	  if [ $$status -ne 0 ]; then echo "wrapper checks: case $(4) failed on the $(3) wrappers (exit $$status)"; exit 1; fi; \
	  echo "wrapper checks: case $(4) passes on the $(3) wrappers in $$(( $$(date +%s) - start )) s"
endef

# The case eighth_edge breaks a rule at the eighth low edge of an eight-cycle reset, where no check runs yet
wrapper-checks: $(WRAPPER_TB) $(WRAPPER_IHP) $(WRAPPER_SKY)
	$(call wrapper_good,$(WRAPPER_IHP),ihp,IHP,good)
	$(call wrapper_good,$(WRAPPER_SKY),sky130,sky130,good)
	$(call wrapper_good,$(WRAPPER_IHP),ihp,IHP,eighth_edge)
	$(call wrapper_good,$(WRAPPER_SKY),sky130,sky130,eighth_edge)

# Each of the first five bad cases breaks one rule at one wrapper between the power-up reset's release and
# 1 us. The first_edge cases break a rule at the first edge after an eight-cycle reset, which every wrapper
# must report. The unstarted cases never hold rst_n low at eight successive edges, so each wrapper must
# report at the end of the run that its checks never started. One run serves a case of each wrapper, since a case matches one
# line. The last puts back the reset of the partition's BIST enable stages (review of the release 3.0 RTL,
# row R1) under the locked testbench's memory test.
WRAPPER_R1_RUN = $(call simulate,$(CHECKS)/wrappers_r1_bad/design.f,prd_tb,+test=mbist +period_ns=8.0)
wrapper-checks-bad: $(WRAPPER_TB) $(WRAPPER_IHP) $(WRAPPER_SKY)
	$(call expect_failure,wrappers_bist_2p_bad,$(call wrapper_sim,$(WRAPPER_IHP),bist_2p))
	$(call expect_failure,wrappers_bist_banked_bad,$(call wrapper_sim,$(WRAPPER_IHP),bist_banked))
	$(call expect_failure,wrappers_bist_1p_bad,$(call wrapper_sim,$(WRAPPER_IHP),bist_1p))
	$(call expect_failure,wrappers_bank_ihp_bad,$(call wrapper_sim,$(WRAPPER_IHP),bank))
	$(call expect_failure,wrappers_bank_sky130_bad,$(call wrapper_sim,$(WRAPPER_SKY),bank))
	$(call expect_failure,wrappers_first_edge_2p_bad,$(call wrapper_sim,$(WRAPPER_IHP),first_edge))
	$(call expect_failure,wrappers_first_edge_1p_bad,$(call wrapper_sim,$(WRAPPER_IHP),first_edge))
	$(call expect_failure,wrappers_first_edge_banked_bad,$(call wrapper_sim,$(WRAPPER_IHP),first_edge))
	$(call expect_failure,wrappers_first_edge_sky130_bad,$(call wrapper_sim,$(WRAPPER_SKY),first_edge))
	$(call expect_failure,wrappers_unstarted_2p_bad,$(call wrapper_sim,$(WRAPPER_IHP),unstarted))
	$(call expect_failure,wrappers_unstarted_1p_bad,$(call wrapper_sim,$(WRAPPER_IHP),unstarted))
	$(call expect_failure,wrappers_unstarted_banked_bad,$(call wrapper_sim,$(WRAPPER_IHP),unstarted))
	$(call expect_failure,wrappers_unstarted_sky130_bad,$(call wrapper_sim,$(WRAPPER_SKY),unstarted))
	$(call patched_rtl,wrappers_r1_bad)
	$(call expect_failure,wrappers_r1_bad,$(WRAPPER_R1_RUN))

.PHONY: wrapper-checks wrapper-checks-bad
