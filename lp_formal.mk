# Release 1.4's register enables, proved on release 1.1's RTL: in every cycle where a new enable is low, its
# registers keep their value. Each harness instantiates release 1.1's module and computes the enables from
# its inputs and registers; the slice's harness leaves the slice's units as boxes. Each patched module is
# then proved equivalent to release 1.1's, with registers and ports paired by name. The units of the slice
# and of the top are boxes there too, since the ones that changed are proved on their own. The ID differs by
# design, so the register file, which holds it, is not compared.
LP_FORMAL           = $(LP_BUILD)/formal
LP_FORMAL_DIR      := tests/formal/lp
LP_ENABLE_CASE_DIR := tests/cases/lp_enables
LP_KIT_BOXES       := tests/formal/mutants/boxes.v
LP_PROOF_WALL      := 1800
LP_PROOF_LEVELS    := slice top
LP_PROOF_ITEM_slice = $(LP_SLICE)
LP_PROOF_ITEM_top   = $(LP_TOP)

LP_ENABLE_TASKS_slice  := valid_flags slice op_control column
LP_ENABLE_TASKS_top    := config_pipe feed
LP_EQUIV_MODULES_slice := cna_valid_flags cna_slice cna_op_control cna_column
LP_EQUIV_MODULES_top   := cna_config_pipe cna_feed cna_top

# each level's items
LP_ENABLE_ITEMS_slice = $(ITEMS_DIR)/enable_proof.$(LP_SLICE).items
LP_ENABLE_ITEMS_top   = $(ITEMS_DIR)/enable_proof.$(LP_TOP).items
LP_EQUIV_ITEMS_slice  = $(ITEMS_DIR)/rtl_equivalence.$(LP_SLICE).items
LP_EQUIV_ITEMS_top    = $(ITEMS_DIR)/rtl_equivalence.$(LP_TOP).items
LP_PROOF_ITEMS        = $(foreach level,$(LP_PROOF_LEVELS),$(LP_ENABLE_ITEMS_$(level)) $(LP_EQUIV_ITEMS_$(level)))

LP_UNITS_cna_slice := $(LP_FORMAL_DIR)/slice_units.f
LP_UNITS_cna_top   := $(LP_FORMAL_DIR)/top_units.f
LP_BOXES_cna_top   := $(LP_FORMAL_DIR)/top_cells.v
LP_BOXES_cna_feed  := $(LP_FORMAL_DIR)/top_cells.v
# the column's reset, which release 1.1's column does not have, and its pins in the slice
LP_NEW_PORTS_cna_column := reset
LP_NEW_PORTS_cna_slice  := $(foreach column,0 1 2 3,g_column[$(column)].u_column.reset)
# the delay line's reset and its pin at the top
LP_NEW_PORTS_cna_config_pipe := reset
LP_NEW_PORTS_cna_top         := u_config_pipe.reset
# The delay line is proved at the depth that the top gives it (CONFIG_DELAY - 2), which the config_pipe
# harness also sets.
LP_PARAMETERS_cna_config_pipe := STAGES=5

LP_ENABLE_TEXT_valid_flags := each group of 16 valid flags keeps its flags while its enable is low
LP_ENABLE_TEXT_slice       := decay_shift, interval, mark_weight and trim_weight hold while equal to their source
LP_ENABLE_TEXT_op_control  := shift_amount, epoch_mask and rd_epoch_mask hold while equal to their source
LP_ENABLE_TEXT_column      := prep_mark_weight and prep_trim_weight hold while equal to their source
LP_ENABLE_TEXT_config_pipe := each stage of the configuration delay line holds while equal to its source
LP_ENABLE_TEXT_feed        := each slice's copies of decay_shift, interval, mark_weight and trim_weight hold while equal to their source

# $(call LP_ENABLE_PROOF,TASK,HARNESS_DIR,OUT): the sby task on release 1.1's RTL, in OUT with its log beside it
LP_ENABLE_PROOF = RELEASE_RTL=$(ECO_SOURCES)/rtl ENABLE_HARNESSES=$(2) TMPDIR=/tmp \
  timeout $(LP_PROOF_WALL) sby -f -d $(3) $(LP_FORMAL_DIR)/enables.sby $(1) > $(3).log 2>&1
# $(call LP_EQUIVALENCE,MODULE,RTL_DIR,LOG): MODULE of RTL_DIR against release 1.1's
LP_EQUIVALENCE = rm -f $(3) && MODULE=$(1) UNITS="$(LP_UNITS_$(1))" NEW_PORTS="$(LP_NEW_PORTS_$(1))" \
  PARAMETERS="$(LP_PARAMETERS_$(1))" KIT_BOXES="$(LP_KIT_BOXES) $(LP_BOXES_$(1))" \
  GOLD_RTL=$(ECO_SOURCES)/rtl GATE_RTL=$(2) TMPDIR=/tmp \
  timeout $(LP_PROOF_WALL) yosys -c $(LP_FORMAL_DIR)/equivalence.tcl -l $(3) > /dev/null 2>&1

.PHONY: lp-enable-proofs lp-enable-proof-cases
lp-enable-proofs: $(ECO_DESIGN) $(LP_DESIGN)
	@mkdir -p $(ITEMS_DIR) $(LP_FORMAL)
	@rm -f $(LP_PROOF_ITEMS)
	@failed=0; \
	$(foreach level,$(LP_PROOF_LEVELS),$(foreach task,$(LP_ENABLE_TASKS_$(level)),\
	  $(call LP_ENABLE_PROOF,$(task),$(LP_FORMAL_DIR),$(LP_FORMAL)/enable_$(task)); status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "DONE (PASS, rc=0)" $(LP_FORMAL)/enable_$(task).log; then result=PASS; \
	  else result=FAIL; failed=1; fi; \
	  printf '%s\tenable_proof/$(LP_PROOF_ITEM_$(level))/$(task)\t%s (sby exit %s)\n' \
	    $$result "$(LP_ENABLE_TEXT_$(task))" $$status | tee -a $(LP_ENABLE_ITEMS_$(level));)) \
	$(foreach level,$(LP_PROOF_LEVELS),$(foreach module,$(LP_EQUIV_MODULES_$(level)),\
	  $(call LP_EQUIVALENCE,$(module),$(LP_SOURCES)/rtl,$(LP_FORMAL)/equivalence_$(module).log); status=$$?; \
	  proven=$$(sed -n 's/^ *Of those cells \([0-9]*\) are proven and 0 are unproven\.$$/\1/p' \
	    $(LP_FORMAL)/equivalence_$(module).log); \
	  if [ $$status -eq 0 ] && [ -n "$$proven" ]; then result=PASS; else result=FAIL; failed=1; fi; \
	  printf '%s\trtl_equivalence/$(LP_PROOF_ITEM_$(level))/$(module)\t%s against release 1.1'"'"'s, %s points proved (exit %s)\n' \
	    $$result $(module) "$${proven:-no}" $$status | tee -a $(LP_EQUIV_ITEMS_$(level));)) \
	test $$failed -eq 0

# Each proof on a wrong enable, which must fail: the flags' group decode off by one, and a compare that misses
# one bit of interval, epoch_mask, prep_mark_weight or a delay line stage (flush_enable in the first stage,
# the last bit of trim_weight in the later ones) or a slice's copy (the top bit of mark_weight in the proof,
# of decay_shift in the RTL). The proof_ cases change a copy of the harnesses, the rtl_ cases a copy of the
# patched RTL. The top's case drops the delay line's flush_enable input beside the new reset pin.
LP_ENABLE_CASES := valid_flags:proof_flags_decode slice:proof_interval_bit op_control:proof_epoch_mask_bit \
  column:proof_mark_weight_bit config_pipe:proof_stage_flush_bit feed:proof_feed_mark_bit
LP_EQUIV_CASES  := cna_valid_flags:rtl_flags_decode cna_slice:rtl_interval_bit cna_op_control:rtl_epoch_mask_bit \
  cna_column:rtl_mark_weight_bit cna_config_pipe:rtl_stage_trim_bit cna_feed:rtl_feed_decay_bit \
  cna_top:rtl_top_flush_unconnected
lp_proof = $(word 1,$(subst :, ,$(1)))
lp_case  = $(word 2,$(subst :, ,$(1)))

# $(call lp_enable_case,TASK,CASE,COPY) and $(call lp_equivalence_case,MODULE,CASE,COPY)
lp_enable_case = { mkdir -p $(3)/$(LP_FORMAL_DIR) && cp $(LP_FORMAL_DIR)/*.sv $(3)/$(LP_FORMAL_DIR)/ && \
  patch -s -d $(3) -p1 < $(LP_ENABLE_CASE_DIR)/$(2).patch && \
  { $(call LP_ENABLE_PROOF,$(1),$(3)/$(LP_FORMAL_DIR),$(3)/proof); status=$$?; \
  if [ $$status -eq 2 ] && grep -q "DONE (FAIL, rc=2)" $(3)/proof.log; then echo "$(2): the $(1) proof fails (exit 2)"; \
  else echo "$(2): exit $$status, expected a counterexample to the $(1) proof (exit 2)"; false; fi; }; }
lp_equivalence_case = { mkdir -p $(3) && cp -r $(LP_SOURCES)/rtl $(3)/ && \
  patch -s -d $(3) -p1 < $(LP_ENABLE_CASE_DIR)/$(2).patch && \
  { $(call LP_EQUIVALENCE,$(1),$(3)/rtl,$(3)/equivalence.log); status=$$?; \
  unproven=$$(sed -n 's/^ERROR: Found \([0-9]*\) unproven .*/\1/p' $(3)/equivalence.log); \
  if [ $$status -ne 0 ] && [ -n "$$unproven" ]; then echo "$(2): $(1) differs, unproven points: $$unproven"; \
  else echo "$(2): exit $$status, expected unproven points of $(1)"; false; fi; }; }

lp-enable-proof-cases: $(ECO_DESIGN) $(LP_DESIGN)
	@rm -rf $(LP_FORMAL)/cases && mkdir -p $(LP_FORMAL)/cases
	@$(foreach entry,$(LP_ENABLE_CASES),\
	  $(call lp_enable_case,$(call lp_proof,$(entry)),$(call lp_case,$(entry)),$(LP_FORMAL)/cases/$(call lp_case,$(entry))) &&) \
	  true
	@$(foreach entry,$(LP_EQUIV_CASES),\
	  $(call lp_equivalence_case,$(call lp_proof,$(entry)),$(call lp_case,$(entry)),$(LP_FORMAL)/cases/$(call lp_case,$(entry))) &&) \
	  true
