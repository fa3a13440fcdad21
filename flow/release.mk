# Releases from their own commits

# Record the full commit $(2) of release $(1), rewritten only when it changes
define release_commit
	@mkdir -p $(@D)
	@git rev-parse --verify -q $(2)^{commit} > $@.new 2> /dev/null \
	  || { rm -f $@.new; echo "release $(1): commit $(2) is not in this checkout's history"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Extract the commit's files once, since new dates in the tree would rerun its date-driven rules
define release_extract
	@echo "release $(1): files of commit $(2) into $(@D)/tree"
	@rm -rf $(@D)/tree
	@mkdir -p $(@D)/tree
	@git archive $(2) | tar -x -C $(@D)/tree
	@touch $@
endef

# Name the level of a routed DEF from its build folder
def_level = $(notdir $(patsubst %/,%,$(dir $(1))))

# Run the commit's own Makefile in $(2)/tree for the DEFs $(3) and $(4). The tree is no git checkout, so that
# path must call no git. The whole make is pinned, since release 1.2's flow runs its Python steps unpinned.
# BUILD=build is given again because a BUILD on this make's command line reaches the inner make through
# MAKEFLAGS and would move its outputs away from the targets asked for.
define release_build
	@echo "release $(1): layout of $(call def_level,$(3)) and $(call def_level,$(4)) in $(2)/tree on CPUs $(CPUS), $(THREADS) threads"
	@+start=$$(date +%s); \
	$(PIN) $(MAKE) --no-print-directory -C $(2)/tree $(3) $(4) BUILD=build THREADS=$(THREADS) CPUS=$(CPUS) 2>&1 \
	  | tee $(2)/build.log; \
	status=$${PIPESTATUS[0]}; \
	echo "release $(1): layout ended with exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

# Print each DEF of release $(1), its sha256 and the verdict, from pairs FILE=SHA256 in $(2). Exit 1 on a
# missing or different file.
same_as_release = ( failed=0; \
  for pair in $(2); do \
    file=$${pair%%=*}; expected=$${pair\#*=}; \
    if [ ! -f $$file ]; then echo "release $(1): $$file MISSING"; failed=1; continue; fi; \
    actual=$$(sha256sum $$file | cut -d ' ' -f 1); \
    if [ "$$actual" = "$$expected" ]; then echo "release $(1): $$file sha256 $$actual identical"; \
    else echo "release $(1): $$file sha256 $$actual DIFFERS from release $(1), which has $$expected"; failed=1; fi; \
  done; \
  if [ $$failed -eq 0 ]; then echo "release $(1): pass"; else echo "release $(1): FAIL"; fi; \
  exit $$failed )

# Write the DEF $(2) to $(3) with the x of its first placed component moved by one unit
define release_moved_def
	@mkdir -p $(dir $(3))
	@awk '!moved && / PLACED \( / { $$(NF - 4) += 1; moved = 1; print "release $(1) bad case: " $$2 " moved by one unit in x" > "/dev/stderr" } \
	  { print }' $(2) > $(3)
endef

# Rules of release $(1) from commit $(2): the partition's DEF $(3) and the top's DEF $(5), as paths in the
# commit's tree, must have the sha256 $(4) and $(6). The bad case is the built partition DEF with one
# component moved.
define release_rules
$(BUILD)/release_$(1)/commit.txt: FORCE
	$$(call release_commit,$(1),$(2))

$(BUILD)/release_$(1)/tree.sum: $(BUILD)/release_$(1)/commit.txt FORCE
	$$(stamp)

$(BUILD)/release_$(1)/extracted: $(BUILD)/release_$(1)/tree.sum
	$$(call release_extract,$(1),$(2))

release-$(1)-build: $(BUILD)/release_$(1)/extracted
	$$(call release_build,$(1),$(BUILD)/release_$(1),$(3),$(5))

release-$(1): release-$(1)-build
	@$$(call same_as_release,$(1),$(BUILD)/release_$(1)/tree/$(3)=$(4) $(BUILD)/release_$(1)/tree/$(5)=$(6))

release-$(1)-bad: release-$(1)-build
	$$(call release_moved_def,$(1),$(BUILD)/release_$(1)/tree/$(3),$(CHECKS)/release_$(1)_bad/final.def)
	$$(call expect_failure,release_$(1)_bad,$$(call same_as_release,$(1),$(CHECKS)/release_$(1)_bad/final.def=$(4)))

.PHONY: release-$(1)-build release-$(1) release-$(1)-bad
endef

# Release 1.2
RELEASE_1_2 := 0689e59
RELEASE_1_2_TREE := $(BUILD)/release_1.2/tree
RELEASE_1_2_RX_DEF := $(RELEASE_1_2_TREE)/build/prd_rx/final.def
RELEASE_1_2_BUILT_TOP_DEF := $(RELEASE_1_2_TREE)/build/prd_top_metal/final.def
$(eval $(call release_rules,1.2,$(RELEASE_1_2),build/prd_rx/final.def,9c4c1e349324cfb694dbdfe0b2aba6e36ff7a000298edda97632f48aaafcf14d,build/prd_top_metal/final.def,29100e0701396c3cf97672e91596ad99e612f60072f8de87ce285697e09b0228))

# Release 2.0, whose records came one commit later and changed documents only. The top's DEF also builds the
# partition's abstract, which the top's synthesis and layout read.
RELEASE_2_0 := ba9f9e2
$(eval $(call release_rules,2.0,$(RELEASE_2_0),build/prd_rx/final.def,15ff2cc2625146ced655585ef4c86740bd5af43e882fcdd1860364ebe488fb8c,build/prd_top/final.def,ffce52b0aebf770905d538f12c6a892aa27fd2ebbc28a94287710ec2a70a89ae))

# Release 2.1, whose records came one commit later and changed documents only
RELEASE_2_1 := 21845f0
# It was laid out on 12 threads, and synthesis and layout repeat exactly only at that count
release-2.1-build: THREADS = 12
$(eval $(call release_rules,2.1,$(RELEASE_2_1),build/prd_rx/final.def,093837025600ea8a5c801e1879842b12204f172524cfed9a597e2ad4dd14f6ce,build/prd_top/final.def,9dee7e8cdcc7e272afd3f801d75c6ad6800b046dc3283aabac694805d89f968a))

# Release 3.0, the single-port derivative. It was laid out on 8 threads, and its DEFs repeat only at that count.
RELEASE_3_0 := 4c84abf
release-3.0-build: THREADS = 8
$(eval $(call release_rules,3.0,$(RELEASE_3_0),build/prd_rx/final.def,40e876080340b749fe017bb3716e3217cad4bbfdb8e029ed3cfab6aa54b2d7f7,build/prd_top/final.def,a28f26e5b3c9fcbde03743e04f06ac67d109cef1f59648ee73e187b8762e78f9))

# Release 3.1, the 133 MHz grade, laid out on 8 threads
RELEASE_3_1 := aff99fe
release-3.1-build: THREADS = 8
$(eval $(call release_rules,3.1,$(RELEASE_3_1),build/prd_rx/final.def,51d1d413b44d4156369c5fa0ef096d245131fc9e0f77cb40eff65572be52963e,build/prd_top/final.def,0f7dbfa9a65d289a8eadf47edb951c1f985df3ee9b66af34631c86ba1ebae0d4))

# Starts of the 2.0 layouts for sign-off's frozen tables: outline, rows, pins and the macros or partitions of
# release 1.2's routed DEFs. The flow also places every port from them.
RELEASE_1_2_TOP_DEF ?= $(RELEASE_1_2_BUILT_TOP_DEF)
RELEASE_1_2_PARTITION_DEF ?= $(RELEASE_1_2_RX_DEF)
FROZEN_TOP_CUT := signoff/prd_top_1.2_cut.def
FROZEN_RX_CUT := signoff/prd_rx_1.2_cut.def
FROZEN_START := $(BUILD)/frozen_start

# Cut the DEF $(2) of release $(1), keeping the instances of the masters $(3), into $(4) and compare that with
# the committed cut $(5)
frozen_start_check = ( test -f $(2) || { echo "frozen start: $(2) is missing, so run make release-$(1) or give its path"; exit 1; }; \
  python3 scripts/cut_def.py --release $(1) $(foreach master,$(3),--master $(master)) --out $(4) $(2) || exit 1; \
  if cmp -s $(4) $(5); then echo "frozen start: $(5) is the cut of $(2)"; exit 0; fi; \
  diff $(5) $(4) | head -20; \
  echo "frozen start: FAIL, $(5) differs from the cut of $(2)"; exit 1 )

frozen-start:
	@mkdir -p $(FROZEN_START)
	@$(call frozen_start_check,1.2,$(RELEASE_1_2_TOP_DEF),prd_rx,$(FROZEN_START)/$(notdir $(FROZEN_TOP_CUT)),$(FROZEN_TOP_CUT))
	@$(call frozen_start_check,1.2,$(RELEASE_1_2_PARTITION_DEF),$(IHP_RAM_2P),$(FROZEN_START)/$(notdir $(FROZEN_RX_CUT)),$(FROZEN_RX_CUT))

# The bad case is the source with the west pin cfg_ack moved one Metal3 track (0.42 um) north
frozen-start-bad:
	@test -f $(RELEASE_1_2_TOP_DEF) || { echo "frozen start: $(RELEASE_1_2_TOP_DEF) is missing"; exit 1; }
	@mkdir -p $(CHECKS)/frozen_start_bad
	@awk '/^    - cfg_ack / { pin = 1 } pin && / PLACED \( / { $$(NF - 3) += 420; pin = 0 } { print }' \
	  $(RELEASE_1_2_TOP_DEF) > $(CHECKS)/frozen_start_bad/moved_pin.def
	$(call expect_failure,frozen_start_bad,$(call frozen_start_check,1.2,$(CHECKS)/frozen_start_bad/moved_pin.def,prd_rx,$(CHECKS)/frozen_start_bad/cut.def,$(FROZEN_TOP_CUT)))

# Starts of the 3.1 layouts for sign-off's frozen tables: outline, rows and pins of release 3.0's routed DEFs,
# as make release-3.0 builds them, with the partitions and the log macro of the top and the six macros of the
# partition
RELEASE_3_0_TOP_DEF ?= $(BUILD)/release_3.0/tree/build/prd_top/final.def
RELEASE_3_0_PARTITION_DEF ?= $(BUILD)/release_3.0/tree/build/prd_rx/final.def
FROZEN_3_0_TOP_CUT := signoff/prd_top_3.0_cut.def
FROZEN_3_0_RX_CUT := signoff/prd_rx_3.0_cut.def
FROZEN_3_0_TOP_MASTERS := prd_rx $(IHP_RAM_1P)
FROZEN_3_0_RX_MASTERS := $(IHP_RAM_REC) $(IHP_RAM_BANK)

frozen-start-3.0:
	@mkdir -p $(FROZEN_START)
	@$(call frozen_start_check,3.0,$(RELEASE_3_0_TOP_DEF),$(FROZEN_3_0_TOP_MASTERS),$(FROZEN_START)/$(notdir $(FROZEN_3_0_TOP_CUT)),$(FROZEN_3_0_TOP_CUT))
	@$(call frozen_start_check,3.0,$(RELEASE_3_0_PARTITION_DEF),$(FROZEN_3_0_RX_MASTERS),$(FROZEN_START)/$(notdir $(FROZEN_3_0_RX_CUT)),$(FROZEN_3_0_RX_CUT))

# The bad case is the source with the west pin cfg_ack moved one Metal3 track (0.42 um) north. Release 3.0
# writes its pins as FIXED.
frozen-start-3.0-bad:
	@test -f $(RELEASE_3_0_TOP_DEF) || { echo "frozen start: $(RELEASE_3_0_TOP_DEF) is missing"; exit 1; }
	@mkdir -p $(CHECKS)/frozen_start_3.0_bad
	@awk '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } pins && /^    - cfg_ack / { pin = 1 } \
	  pin && / (PLACED|FIXED) \( / { $$(NF - 3) += 420; pin = 0 } { print }' \
	  $(RELEASE_3_0_TOP_DEF) > $(CHECKS)/frozen_start_3.0_bad/moved_pin.def
	$(call expect_failure,frozen_start_3.0_bad,$(call frozen_start_check,3.0,$(CHECKS)/frozen_start_3.0_bad/moved_pin.def,$(FROZEN_3_0_TOP_MASTERS),$(CHECKS)/frozen_start_3.0_bad/cut.def,$(FROZEN_3_0_TOP_CUT)))

# Supply pins and special wiring on TopMetal1 and Metal5 of the layouts built here must be release 3.0's, because
# the chip's TopMetal2 straps land on the top's TopMetal1 stripes and the partition's stripes are its supply
# pins. Sign-off's frozen check compares signal pins only and no special wiring, so this check holds them.
FROZEN_SUPPLY_LAYERS := TopMetal1 Metal5
FROZEN_SUPPLY := $(BUILD)/frozen_supply
FROZEN_SUPPLY_TOP_DEF ?= $(BUILD)/prd_top/final.def
FROZEN_SUPPLY_PARTITION_DEF ?= $(BUILD)/prd_rx/final.def

# List the supply shapes of level $(1) in the DEF $(2) and in release 3.0's DEF $(3) into $(4), and compare the
# lists below their first lines, which name the source
frozen_supply_check = ( for def in $(2) $(3); do \
    test -f $$def || { echo "frozen supply: $(1): $$def is missing"; echo "frozen supply: FAIL, $(1) not compared"; exit 1; }; \
  done; \
  python3 scripts/cut_def.py --release 3.1 $(foreach layer,$(FROZEN_SUPPLY_LAYERS),--supply-layer $(layer)) \
    --out $(4)/$(1).txt $(2) || exit 1; \
  python3 scripts/cut_def.py --release 3.0 $(foreach layer,$(FROZEN_SUPPLY_LAYERS),--supply-layer $(layer)) \
    --out $(4)/$(1)_3.0.txt $(3) || exit 1; \
  if diff <(tail -n +2 $(4)/$(1)_3.0.txt) <(tail -n +2 $(4)/$(1).txt) > $(4)/$(1).diff; then \
    echo "frozen supply: $(1): $$(( $$(wc -l < $(4)/$(1).txt) - 1 )) shapes on $(FROZEN_SUPPLY_LAYERS) identical to release 3.0's"; exit 0; fi; \
  head -20 $(4)/$(1).diff; \
  echo "frozen supply: FAIL, $(1) has $$(grep -c '^[<>]' $(4)/$(1).diff) supply shapes on $(FROZEN_SUPPLY_LAYERS) that differ from release 3.0's"; \
  exit 1 )

frozen-supply-3.0: $(FROZEN_SUPPLY_TOP_DEF) $(FROZEN_SUPPLY_PARTITION_DEF)
	@mkdir -p $(FROZEN_SUPPLY)
	@failed=0; \
	$(call frozen_supply_check,prd_top,$(FROZEN_SUPPLY_TOP_DEF),$(RELEASE_3_0_TOP_DEF),$(FROZEN_SUPPLY)) || failed=1; \
	$(call frozen_supply_check,prd_rx,$(FROZEN_SUPPLY_PARTITION_DEF),$(RELEASE_3_0_PARTITION_DEF),$(FROZEN_SUPPLY)) || failed=1; \
	if [ $$failed -eq 0 ]; then echo "frozen supply: pass"; fi; \
	exit $$failed

# The bad cases are release 3.0's DEFs with the top's first VDD stripe on TopMetal1 and the first shape of the
# partition's VDD pin each moved one TopMetal1 pitch (3.28 um) east
frozen-supply-3.0-bad:
	@for def in $(RELEASE_3_0_TOP_DEF) $(RELEASE_3_0_PARTITION_DEF); do \
	  test -f $$def || { echo "frozen supply: $$def is missing"; exit 1; }; done
	@mkdir -p $(CHECKS)/frozen_supply_3.0_stripe_bad $(CHECKS)/frozen_supply_3.0_pin_bad
	@awk '/^SPECIALNETS / { special = 1 } /^END SPECIALNETS/ { special = 0 } /^    - / { net = $$2 } \
	  special && !moved && net == "VDD" && /(ROUTED|NEW) TopMetal1 [1-9][0-9]* \+ SHAPE STRIPE \(/ { \
	  $$(NF - 6) += 3280; $$(NF - 2) += 3280; moved = 1 } { print }' \
	  $(RELEASE_3_0_TOP_DEF) > $(CHECKS)/frozen_supply_3.0_stripe_bad/moved_stripe.def
	$(call expect_failure,frozen_supply_3.0_stripe_bad,$(call frozen_supply_check,prd_top,$(CHECKS)/frozen_supply_3.0_stripe_bad/moved_stripe.def,$(RELEASE_3_0_TOP_DEF),$(CHECKS)/frozen_supply_3.0_stripe_bad))
	@awk '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } /^    - / { pin = $$2 } \
	  pins && !moved && pin == "VDD" && /\+ LAYER TopMetal1 \(/ { $$(NF - 6) += 3280; $$(NF - 2) += 3280; moved = 1 } { print }' \
	  $(RELEASE_3_0_PARTITION_DEF) > $(CHECKS)/frozen_supply_3.0_pin_bad/moved_pin.def
	$(call expect_failure,frozen_supply_3.0_pin_bad,$(call frozen_supply_check,prd_rx,$(CHECKS)/frozen_supply_3.0_pin_bad/moved_pin.def,$(RELEASE_3_0_PARTITION_DEF),$(CHECKS)/frozen_supply_3.0_pin_bad))

.PHONY: frozen-start frozen-start-bad frozen-start-3.0 frozen-start-3.0-bad frozen-supply-3.0 frozen-supply-3.0-bad
