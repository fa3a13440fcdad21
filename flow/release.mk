# Release 1.2 from its own commit

RELEASE_1_2 := 0689e59
RELEASE_1_2_DIR := $(BUILD)/release_1.2
RELEASE_1_2_TREE := $(RELEASE_1_2_DIR)/tree
RELEASE_1_2_RX_DEF := $(RELEASE_1_2_TREE)/build/prd_rx/final.def
RELEASE_1_2_BUILT_TOP_DEF := $(RELEASE_1_2_TREE)/build/prd_top_metal/final.def

# Routed DEFs of the signed-off release
RELEASE_1_2_RX_SHA256 := 9c4c1e349324cfb694dbdfe0b2aba6e36ff7a000298edda97632f48aaafcf14d
RELEASE_1_2_TOP_SHA256 := 29100e0701396c3cf97672e91596ad99e612f60072f8de87ce285697e09b0228

# Record the full commit, rewritten only when it changes
$(RELEASE_1_2_DIR)/commit.txt: FORCE
	@mkdir -p $(@D)
	@git rev-parse --verify -q $(RELEASE_1_2)^{commit} > $@.new 2> /dev/null \
	  || { rm -f $@.new; echo "release 1.2: commit $(RELEASE_1_2) is not in this checkout's history"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASE_1_2_DIR)/tree.sum: $(RELEASE_1_2_DIR)/commit.txt FORCE
	$(stamp)

# Extract the commit's files once, since new dates in the tree would rerun its date-driven rules
$(RELEASE_1_2_DIR)/extracted: $(RELEASE_1_2_DIR)/tree.sum
	@echo "release 1.2: files of commit $(RELEASE_1_2) into $(RELEASE_1_2_TREE)"
	@rm -rf $(RELEASE_1_2_TREE)
	@mkdir -p $(RELEASE_1_2_TREE)
	@git archive $(RELEASE_1_2) | tar -x -C $(RELEASE_1_2_TREE)
	@touch $@

# Run the commit's own Makefile for the two routed DEFs. That path calls no git, which the tree lacks. The
# whole make is pinned, since the old flow runs its Python steps unpinned.
release-1.2-build: $(RELEASE_1_2_DIR)/extracted
	@echo "release 1.2: layout of prd_rx and prd_top_metal in $(RELEASE_1_2_TREE) on CPUs $(CPUS), $(THREADS) threads"
	@start=$$(date +%s); \
	$(PIN) $(MAKE) --no-print-directory -C $(RELEASE_1_2_TREE) build/prd_rx/final.def build/prd_top_metal/final.def \
	  THREADS=$(THREADS) CPUS=$(CPUS) 2>&1 | tee $(RELEASE_1_2_DIR)/build.log; \
	status=$${PIPESTATUS[0]}; \
	echo "release 1.2: layout ended with exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Print each DEF, its sha256 and the verdict, from pairs FILE=SHA256. Exit 1 on a missing or different file.
same_as_release = ( failed=0; \
  for pair in $(1); do \
    file=$${pair%%=*}; expected=$${pair\#*=}; \
    if [ ! -f $$file ]; then echo "release 1.2: $$file MISSING"; failed=1; continue; fi; \
    actual=$$(sha256sum $$file | cut -d ' ' -f 1); \
    if [ "$$actual" = "$$expected" ]; then echo "release 1.2: $$file sha256 $$actual identical"; \
    else echo "release 1.2: $$file sha256 $$actual DIFFERS from release 1.2, which has $$expected"; failed=1; fi; \
  done; \
  if [ $$failed -eq 0 ]; then echo "release 1.2: pass"; else echo "release 1.2: FAIL"; fi; \
  exit $$failed )

release-1.2: release-1.2-build
	@$(call same_as_release,$(RELEASE_1_2_RX_DEF)=$(RELEASE_1_2_RX_SHA256) \
	  $(RELEASE_1_2_BUILT_TOP_DEF)=$(RELEASE_1_2_TOP_SHA256))

# The bad case is the built partition DEF with the x of its first placed component moved by one unit
RELEASE_1_2_BAD := $(CHECKS)/release_1.2_bad
release-1.2-bad: release-1.2-build
	@mkdir -p $(RELEASE_1_2_BAD)
	@awk '!moved && / PLACED \( / { $$(NF - 4) += 1; moved = 1; print "release 1.2 bad case: " $$2 " moved by one unit in x" > "/dev/stderr" } \
	  { print }' $(RELEASE_1_2_RX_DEF) > $(RELEASE_1_2_BAD)/final.def
	$(call expect_failure,release_1.2_bad,$(call same_as_release,$(RELEASE_1_2_BAD)/final.def=$(RELEASE_1_2_RX_SHA256)))

.PHONY: release-1.2-build release-1.2 release-1.2-bad

# Starts of the 2.0 layouts for sign-off's frozen tables: outline, rows, pins and the macros or partitions of
# release 1.2's routed DEFs. The flow also places every port from them.
RELEASE_1_2_TOP_DEF ?= $(RELEASE_1_2_BUILT_TOP_DEF)
RELEASE_1_2_PARTITION_DEF ?= $(RELEASE_1_2_RX_DEF)
FROZEN_TOP_CUT := signoff/prd_top_1.2_cut.def
FROZEN_RX_CUT := signoff/prd_rx_1.2_cut.def
FROZEN_START := $(BUILD)/frozen_start

# Cut the DEF $(1), keeping the instances of master $(2), into $(3) and compare that with the committed cut $(4)
frozen_start_check = ( test -f $(1) || { echo "frozen start: $(1) is missing, so run make release-1.2 or give its path"; exit 1; }; \
  python3 scripts/cut_def.py --release 1.2 --master $(2) --out $(3) $(1) || exit 1; \
  if cmp -s $(3) $(4); then echo "frozen start: $(4) is the cut of $(1)"; exit 0; fi; \
  diff $(4) $(3) | head -20; \
  echo "frozen start: FAIL, $(4) differs from the cut of $(1)"; exit 1 )

frozen-start:
	@mkdir -p $(FROZEN_START)
	@$(call frozen_start_check,$(RELEASE_1_2_TOP_DEF),prd_rx,$(FROZEN_START)/$(notdir $(FROZEN_TOP_CUT)),$(FROZEN_TOP_CUT))
	@$(call frozen_start_check,$(RELEASE_1_2_PARTITION_DEF),$(IHP_RAM_2P),$(FROZEN_START)/$(notdir $(FROZEN_RX_CUT)),$(FROZEN_RX_CUT))

# The bad case is the source with the west pin cfg_ack moved one Metal3 track (0.42 um) north
frozen-start-bad:
	@test -f $(RELEASE_1_2_TOP_DEF) || { echo "frozen start: $(RELEASE_1_2_TOP_DEF) is missing"; exit 1; }
	@mkdir -p $(CHECKS)/frozen_start_bad
	@awk '/^    - cfg_ack / { pin = 1 } pin && / PLACED \( / { $$(NF - 3) += 420; pin = 0 } { print }' \
	  $(RELEASE_1_2_TOP_DEF) > $(CHECKS)/frozen_start_bad/moved_pin.def
	$(call expect_failure,frozen_start_bad,$(call frozen_start_check,$(CHECKS)/frozen_start_bad/moved_pin.def,prd_rx,$(CHECKS)/frozen_start_bad/cut.def,$(FROZEN_TOP_CUT)))

.PHONY: frozen-start frozen-start-bad
