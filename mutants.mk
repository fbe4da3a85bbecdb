# Proofs behind the mutants that sign-off's mutant check left alive, each at the ports of the slice that it
# lies in. The unchanged slice's two proofs come first, because the mutant proofs rest on them. Top 90 differs
# at the slice's ports in ntf_data while ntf_valid is low, and three facts of the top (merge, reset, paths)
# carry its slice proof to the top's ports; release 1.1's top is checked for the two that read the top's RTL.
# Each entry is NUMBER:CASE:OPTIONS, where CASE is a patch in MUTANT_DIR or one of the method's own proofs
# and OPTIONS are the proof's, joined by commas; its item is mutant_proofs/LEVEL/NUMBER. An undecided proof
# fails its item.
MUTANT_DIR := tests/formal/mutants
MUTANT_OUT  = $(BUILD_DIR)/formal/mutants
MUTANT_PROOFS_cna_slice := identity:identity:--timeout=3000 invariants:invariants: 15:slice_15.patch: \
  102:slice_102.patch:--reset-flush,--timeout=3000
MUTANT_PROOFS_cna_top := 90:top_90.patch:--reset-held,--ntf-data-with-valid,--timeout=3000 97:top_97.patch: \
  102:top_102.patch: 90-merge:merge: 90-reset:reset: 90-paths:paths:
MUTANT_PROOFS_cna_top_eco := 90-reset:reset:--both=eco/rtl.patch 90-paths:paths:--both=eco/rtl.patch

# One proof a target, so that they can run side by side, each writing its item into MUTANT_OUT; the level's
# items are then gathered into one file.
mutant_entry = $(word $(2),$(subst :, ,$(filter $(1):%,$(MUTANT_PROOFS_$(3)))))
mutant_target = $(if $(filter %.patch,$(1)),$(MUTANT_DIR)/$(1),$(1))

define mutant_rules
mutant-proof-$(1)-$(2):
	@mkdir -p $$(MUTANT_OUT) && rm -f $$(MUTANT_OUT)/$(1)_$(2).item
	@verdict=$$$$(TMPDIR=/tmp python3 $$(MUTANT_DIR)/prove.py $$(call mutant_target,$$(call mutant_entry,$(2),2,$(1))) \
	  --out $$(MUTANT_OUT) $$(subst $$(comma), ,$$(call mutant_entry,$(2),3,$(1)))); result=$$$$?; \
	  test $$$$result -eq 0 && word=PASS || word=FAIL; \
	  text="$$$${verdict#* }"; test -n "$$$$verdict" || text="exit $$$$result with no verdict"; \
	  printf '%s\tmutant_proofs/$(1)/$(2)\t%s\n' $$$$word "$$$$text" \
	    | tee $$(MUTANT_OUT)/$(1)_$(2).item; exit $$$$result
.PHONY: mutant-proof-$(1)-$(2)
endef
comma := ,
$(foreach level,cna_slice cna_top cna_top_eco,$(foreach entry,$(MUTANT_PROOFS_$(level)),\
  $(eval $(call mutant_rules,$(level),$(firstword $(subst :, ,$(entry)))))))

MUTANT_LEVELS := cna_slice cna_top cna_top_eco
mutant_numbers = $(foreach entry,$(MUTANT_PROOFS_$(1)),$(firstword $(subst :, ,$(entry))))
MUTANT_TARGETS := $(foreach level,$(MUTANT_LEVELS),$(foreach number,$(call mutant_numbers,$(level)),\
  mutant-proof-$(level)-$(number)))

# every proof of the three levels in one pool, the longest first, then each level's items in one file
MUTANT_JOBS := 4
.PHONY: mutant-proofs mutant-proofs-cases
mutant-proofs:
	@mkdir -p $(ITEMS_DIR) && rm -f $(foreach level,$(MUTANT_LEVELS),$(ITEMS_DIR)/mutant_proofs.$(level).items)
	@status=0; $(SUBMAKE) -k -j $(MUTANT_JOBS) $(MUTANT_TARGETS) || status=1; \
	  $(foreach level,$(MUTANT_LEVELS),for number in $(call mutant_numbers,$(level)); do \
	    cat $(MUTANT_OUT)/$(level)_$$number.item 2>/dev/null \
	      || printf 'FAIL\tmutant_proofs/$(level)/%s/run\tthe proof left no item\n' $$number; \
	  done > $(ITEMS_DIR)/mutant_proofs.$(level).items;) exit $$status

# Each of the method's checks on an input that must break it: two mutants that the bench catches, a slice
# whose scan_out shows a word the regfile model may leave unknown (identity proof), an engine that compares
# in an element without reads (invariant proof), slice 102 with its reset flush marked as a header (reset
# flush proof), top 90 with ntf_data compared in every cycle and with one-cycle resets, a merge that takes
# data that is not valid, a synchronizer that releases after one edge, and three changes that each break one
# of the path checks.
MUTANT_PATH_CASES := ntf_data_to_scan_out merge_reset_from_taken ntf_valid_from_ready
prove_fails = TMPDIR=/tmp python3 $(MUTANT_DIR)/prove.py $(1) --out $(MUTANT_OUT)/cases$(2); test $$? -eq 1
mutant-proofs-cases:
	@mkdir -p $(MUTANT_OUT)/cases
	@$(call prove_fails,$(MUTANT_DIR)/caught_slice_98.patch)
	@$(call prove_fails,$(MUTANT_DIR)/caught_slice_10.patch)
	@$(call prove_fails,identity --both $(MUTANT_DIR)/unknown_on_scan_out.patch --depth 3)
	@$(call prove_fails,invariants --both $(MUTANT_DIR)/compare_without_read.patch)
	@$(call prove_fails,$(MUTANT_DIR)/flush_as_header.patch --reset-flush)
	@$(call prove_fails,$(MUTANT_DIR)/top_90.patch --reset-held)
	@$(call prove_fails,$(MUTANT_DIR)/top_90.patch --ntf-data-with-valid,/short_reset)
	@$(call prove_fails,merge --both $(MUTANT_DIR)/merge_takes_invalid.patch)
	@$(call prove_fails,reset --both $(MUTANT_DIR)/reset_one_edge.patch)
	@for patch in $(MUTANT_PATH_CASES); do \
	  $(call prove_fails,paths --both $(MUTANT_DIR)/$$patch.patch) || exit 1; done
