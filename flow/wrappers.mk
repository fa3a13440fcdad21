# Memory wrappers' checks

WRAPPERS := $(CHECKS)/wrappers
WRAPPER_TB := tests/wrappers/wrapper_tb.sv
WRAPPER_IHP := tests/wrappers/ihp.f
WRAPPER_SKY := tests/wrappers/sky130.f

# Fill in the simulator's command line with the file list $(1), the top $(2) and the arguments $(3)
simulate = $(subst {files},$(1),$(subst {top},$(2),$(subst {args},$(3),$(CHECK_SIM))))
wrapper_sim = $(call simulate,$(1),wrapper_tb,+case=$(2))

# Run the good case on the wrappers of the file list $(1), with the log good_$(2).log, for the kit $(3).
# The sky130 model's line for every access is left out of the display.
define wrapper_good
	@mkdir -p $(WRAPPERS)
	@echo "wrapper checks: good case on the $(3) wrappers"
	@start=$$(date +%s); \
	  $(call wrapper_sim,$(1),good) > $(WRAPPERS)/good_$(2).log 2>&1; status=$$?; \
	  grep -vE '^ *[0-9]+ (Reading|Writing) ' $(WRAPPERS)/good_$(2).log; \
	  if [ $$status -ne 0 ]; then echo "wrapper checks: the good case failed on the $(3) wrappers (exit $$status)"; exit 1; fi; \
	  echo "wrapper checks: the $(3) wrappers pass in $$(( $$(date +%s) - start )) s"
endef

wrapper-checks: $(WRAPPER_TB) $(WRAPPER_IHP) $(WRAPPER_SKY)
	$(call wrapper_good,$(WRAPPER_IHP),ihp,IHP)
	$(call wrapper_good,$(WRAPPER_SKY),sky130,sky130)

# Each of the first five bad cases breaks one rule at one wrapper between the power-up reset's release and
# 1 us. The next two never hold rst_n low at eight successive edges, so each wrapper must report at the end
# of the run that its checks never started. The last puts back the reset of the partition's BIST enable
# stages (review of the release 3.0 RTL, row R1) under the locked testbench's memory test.
WRAPPER_R1_RUN = $(call simulate,$(CHECKS)/wrappers_r1_bad/design.f,prd_tb,+test=mbist +period_ns=8.0)
wrapper-checks-bad: $(WRAPPER_TB) $(WRAPPER_IHP) $(WRAPPER_SKY)
	$(call expect_failure,wrappers_bist_2p_bad,$(call wrapper_sim,$(WRAPPER_IHP),bist_2p))
	$(call expect_failure,wrappers_bist_banked_bad,$(call wrapper_sim,$(WRAPPER_IHP),bist_banked))
	$(call expect_failure,wrappers_bist_1p_bad,$(call wrapper_sim,$(WRAPPER_IHP),bist_1p))
	$(call expect_failure,wrappers_bank_ihp_bad,$(call wrapper_sim,$(WRAPPER_IHP),bank))
	$(call expect_failure,wrappers_bank_sky130_bad,$(call wrapper_sim,$(WRAPPER_SKY),bank))
	$(call expect_failure,wrappers_unstarted_ihp_bad,$(call wrapper_sim,$(WRAPPER_IHP),unstarted))
	$(call expect_failure,wrappers_unstarted_sky130_bad,$(call wrapper_sim,$(WRAPPER_SKY),unstarted))
	$(call patched_rtl,wrappers_r1_bad)
	$(call expect_failure,wrappers_r1_bad,$(WRAPPER_R1_RUN))

.PHONY: wrapper-checks wrapper-checks-bad
