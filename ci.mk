# continuous integration, called by .ci/run
CI_OUT := $(BUILD_DIR)/ci
SIGNOFF_JOBS := 6

# CI runs in lanes of one make: the flow, then the top's layout run; the slice's function run, early
# run, checks and layout run; the top's function run, early run and checks; release 1.1's ECO, its
# function run and early run, then its checks and layout run side by side; the proofs and the slice bench
# behind the mutants that sign-off's mutant check leaves alive, with their bad inputs beside them, since
# the proof of top mutant 90 is the longest step of CI; and the 1.333 GHz grade's flow at both levels, then its top's
# layout run, its early runs and slice layout run, and its checks; and release 1.3's metal-only change on the
# grade's routed top, with its router, slack and frozen checks, then its table and release checks; and release
# 1.4's flow at both levels, then its top's layout run, its early runs and slice layout run, its checks and
# proofs, and its bench on the patched sources. Each lane holds one job, so the flow is never kept waiting, and each step
# waits for its level's files besides the step before it. The two top layout runs of release 1.0 and 1.1
# come last and end CI, so they have six and four cores, the other sign-off runs three or four, and the
# flow and the project's checks four.
CI_JOBS := 10
CI_FUNCTION_JOBS := 4
CI_SIGNOFF_JOBS := 3
CI_TOP_LAYOUT_JOBS := 6
CI_ECO_LAYOUT_JOBS := 4
CI_STATUS := $(CI_OUT)/status

# A lane's step keeps its exit status for the end and lets the lane go on. A project check exits non-zero
# on any failing item, listed or not, so its status is left out and its items are judged against
# signoff/pending instead; a check that leaves no items fails there.
CI_RECORDED := ci-slice-function ci-top-function ci-eco-function ci-slice-early ci-top-early ci-eco-early \
  ci-slice-layout ci-top-layout ci-eco-layout ci-cases ci-mutant-cases \
  ci-grade-slice-early ci-grade-top-early ci-grade-slice-layout ci-grade-top-layout ci-eco13-layout \
  ci-eco13-checks ci-lp-slice-early ci-lp-top-early ci-lp-slice-layout ci-lp-top-layout ci-lp-checks ci-lp-function
ci_status = echo $$? > $(CI_STATUS)/$@
.PHONY: ci ci-run ci-flow ci-slice-checks ci-top-checks ci-eco-checks ci-mutants $(CI_RECORDED)
ci: tools-check
	signoff lock
	@rm -rf $(CI_STATUS) && mkdir -p $(CI_STATUS)
	$(MAKE) -k -j $(CI_JOBS) ci-run; status=$$?; \
	  for step in $(CI_RECORDED); do \
	    result=$$(cat $(CI_STATUS)/$$step 2>/dev/null || echo "none, it did not run"); \
	    echo "$$step: exit $$result"; test "$$result" = 0 || status=1; \
	  done; \
	  python3 scripts/pending_items.py $(PROJECT_ITEMS) $(ECO_ITEMS) $(GRADE_ITEMS) \
	    $(ITEMS_DIR)/scan_wiring.$(ECO13_LEVEL).items \
	    $(ITEMS_DIR)/metal_spacing.$(ECO13_LEVEL).items $(LP_ITEMS) --complete \
	    --not-run flat_timing/cna_top --not-run flat_timing/cna_top_eco --not-run flat_timing/$(GRADE_TOP) \
	    --not-run flat_timing/$(LP_TOP) --not-run flat_timing/$(ECO13_LEVEL) --not-run clock_slew/$(LP_SLICE) \
	    --not-run clock_slew/$(LP_TOP) \
	    || status=1; \
	  exit $$status
ci-run: ci-flow ci-top-layout ci-lp-top-layout ci-cases ci-top-checks ci-eco-checks ci-eco-layout ci-mutants \
  ci-mutant-cases ci-grade-top-layout ci-grade-slice-layout ci-grade-checks ci-eco13-checks \
  ci-lp-slice-layout ci-lp-checks ci-lp-function

# bench, coverage and mutants on the RTL; the slice is tested where it stands, in the top's bench
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
ci-slice-function ci-top-function: ci-%-function:
	signoff run signoff/$(DESIGN_$*).toml -j $(CI_FUNCTION_JOBS) --only $(FUNCTION_CHECKS) \
	  --out $(CI_OUT)/$(DESIGN_$*).function; $(ci_status)

# the ECO's bench on its patched sources; its mutants and coverage are left to the whole sign-off run
ci-eco-function: $(MENDED_DESIGN)
	signoff run signoff/cna_top_eco.toml -j $(CI_FUNCTION_JOBS) --only lock,design,bench \
	  --out $(CI_OUT)/cna_top_eco.function; $(ci_status)

# the flow at full size through detailed routing and GDS, with the pictures and the top's early drop
ci-flow: all

# constraints and taps on each placed level
ci-slice-early: $(BUILD_DIR)/cna_slice/place.odb ci-slice-function
	signoff run signoff/cna_slice.toml -j $(CI_SIGNOFF_JOBS) --early $(BUILD_DIR)/cna_slice/place.def \
	  --out $(CI_OUT)/cna_slice.early; $(ci_status)
ci-top-early: $(BUILD_DIR)/cna_top/place.odb ci-top-function
	signoff run signoff/cna_top.toml -j $(CI_SIGNOFF_JOBS) --early $(BUILD_DIR)/cna_top/place.def \
	  --out $(CI_OUT)/cna_top.early; $(ci_status)
ci-eco-early: $(ECO_TOP)/final.gds ci-eco-function
	signoff run signoff/cna_top_eco.toml -j $(CI_SIGNOFF_JOBS) --early $(ECO_TOP)/place.def \
	  --out $(CI_OUT)/cna_top_eco.early; $(ci_status)

# The project's own checks of each level, one after the other in a make of their own: the floorplan
# check, scan wiring, metal spacing and layout targets, then chains, shift, reset and equivalence on the last
# netlist. The top's chain check traces the slice's chains again, so it waits for the slice's checks.
LEVEL_CHECKS = $(1)-check $(1)-scan-wiring $(1)-metal-spacing \
  $(addprefix $(1)-,$(subst _,-,$(LAYOUT_TARGETS_$(1)))) $(1)-chains $(1)-shift $(1)-xcheck $(1)-xdata $(1)-equiv
ci-slice-checks: $(BUILD_DIR)/cna_slice/final.gds ci-slice-early
	-$(MAKE) -k -j 1 $(call LEVEL_CHECKS,slice)
ci-top-checks: $(BUILD_DIR)/cna_top/final.gds ci-top-early ci-slice-checks
	-$(MAKE) -k -j 1 $(call LEVEL_CHECKS,top) chain-description-check scan-select-proof bist-gatesim-check

# illegal macros, unconnected supplies, unrouted nets, router violations, unconstrained endpoints, exceptions
# that match nothing and negative slack on each routed level, failing unless signoff/pending lists it
LAYOUT_CHECKS := placement,macros,grid,routing,parasitics,slack,constrained,exceptions
ci-slice-layout: $(BUILD_DIR)/cna_slice/final.gds ci-slice-checks
	signoff run signoff/cna_slice.toml -j $(CI_SIGNOFF_JOBS) --only $(LAYOUT_CHECKS) \
	  --out $(CI_OUT)/cna_slice.layout; $(ci_status)
ci-top-layout: $(BUILD_DIR)/cna_top/final.gds slice-abstract
	signoff run signoff/cna_top.toml -j $(CI_TOP_LAYOUT_JOBS) --only $(LAYOUT_CHECKS) \
	  --out $(CI_OUT)/cna_top.layout; $(ci_status)
ci-eco-layout: $(ECO_TOP)/final.gds ci-eco-early
	signoff run signoff/cna_top_eco.toml -j $(CI_ECO_LAYOUT_JOBS) --only $(LAYOUT_CHECKS) \
	  --out $(CI_OUT)/cna_top_eco.layout; $(ci_status)

# the ECO's own checks: the top's checks on its layout, its start, and its proofs
ECO_OWN_CHECKS := eco-start-check scan-input-proof eco-stall-proof
ci-eco-checks: $(ECO_TOP)/final.gds ci-eco-early
	-$(MAKE) -k -j 1 eco-checks $(ECO_OWN_CHECKS)

# the mutants' proofs and the slice bench on the RTL alone, and their bad inputs beside them
ci-mutants:
	-$(MAKE) -k -j 1 mutant-proofs slice-bench-check
ci-mutant-cases:
	$(MAKE) mutant-proofs-cases slice-bench-cases; $(ci_status)

# each project check seen to fail on its bad inputs, at the end of the slice's lane
ci-cases: ci-slice-layout ci-top-checks
	$(MAKE) scan-wiring-cases metal-spacing-cases layout-target-cases pending-items-cases chain-description-cases \
	  scan-select-cases handoff-cases eco-start-cases scan-input-cases eco-stall-proof-cases grade-spare-cells-cases \
	  bench-cases slice-shift-early-strobe top-shift-early-strobe; $(ci_status)

# The comparison on small cases: a listed failure passes; an unlisted one fails, and so do a row for an
# item that passes or is never printed, a row for a check that cannot run, and a check that left its
# items missing, empty or garbled.
PENDING_CASES := listed:0 unlisted:1 passing:1 unknown:1 run_row:1 missing:1 empty:1 garbled:1
.PHONY: pending-items-cases
pending-items-cases:
	@cd tests/cases/pending_items && for entry in $(PENDING_CASES); do \
	  case=$${entry%:*}; result=$$(python3 ../../../scripts/pending_items.py $$(sed "s#^#$$case/#" $$case/checks) \
	    --pending $$case/pending --complete); status=$$?; \
	  echo "$$case: exit $$status, expected $${entry#*:}: $$(grep -m1 '^FAIL' <<< "$$result" || tail -1 <<< "$$result")"; \
	  test $$status -eq $${entry#*:} || exit 1; \
	done

# every project check and its items, as CI and the whole sign-off run them
PROJECT_ITEM_CHECKS = check_floorplan scan_wiring metal_spacing $(LAYOUT_TARGETS_$(1)) scan_chains scan_shift \
  xcheck_control xcheck_data equivalence chain_description $(PROOFS_$(1))
PROJECT_ITEMS = $(foreach l,$(LEVELS),$(foreach check,$(call PROJECT_ITEM_CHECKS,$(l)),\
  $(ITEMS_DIR)/$(check).$(ITEM_$(l)).items))
# the ECO's top under its own name, and its own checks
ECO_ITEM_CHECKS = check_floorplan scan_wiring metal_spacing $(LAYOUT_TARGETS_top) scan_chains scan_shift \
  xcheck_control xcheck_data equivalence chain_description eco_start scan_input_proof stall_counter_proof \
  mutant_proofs
ECO_ITEMS = $(foreach check,$(ECO_ITEM_CHECKS),$(ITEMS_DIR)/$(check).cna_top_eco.items)
.PHONY: project-checks
PROOFS_slice := mutant_proofs slice_bench
PROOFS_top := scan_select_proof bist_gatesim mutant_proofs mutant_bench
project-checks: $(foreach l,$(LEVELS),$(call LEVEL_CHECKS,$(l))) chain-description-check scan-select-proof \
  bist-gatesim-check

# flat timing across the hierarchy, from each level's whole sign-off run (routed netlist and parasitics)
FLAT_MODES := func bist shift capture
FLAT_CORNERS := SS FF
FLAT_DIR := $(BUILD_DIR)/flat
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
LIBS_SS := $(LIBS_ss) $(REGFILE_LIB)
LIBS_FF := $(LIBS_ff) $(REGFILE_LIB)
FLAT_CONSTRAINTS := $(CONSTRAINTS_top)
FLAT_INPUTS = scripts/flat_timing.tcl $(wildcard $(FLAT_CONSTRAINTS)/*.sdc) \
  $(foreach level,top slice,$(SIGNOFF_OUT_$(level))/layout/final.v \
    $(foreach corner,$(FLAT_CORNERS),$(SIGNOFF_OUT_$(level))/parasitics/$(corner).spef))
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

# Every run starts afresh and is made with -k, so that a miss leaves every other run's report, and
# the summary is written before the status is returned. A run without a summary line did not finish.
# Each run gives the item flat_timing/NAME/MODE_CORNER, which passes where its .met was made.
FLAT_ITEMS = $(ITEMS_DIR)/flat_timing.$(ITEM_top).items
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR) $(ITEMS_DIR)
	@rm -f $(FLAT_DIR)/*.met $(FLAT_DIR)/*.sum $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*.log $(FLAT_ITEMS)
	@for input in $(FLAT_INPUTS); do test -f $$input || echo "flat timing: no $$input"; done
	@$(MAKE) -k -j 4 $(FLAT_RUNS:%=$(FLAT_DIR)/%.met); status=$$?; \
	  { echo "mode corner setup_wns_ps setup_tns_ps setup_fails hold_wns_ps hold_tns_ps hold_fails"; \
	  for run in $(FLAT_RUNS); do \
	    cat $(FLAT_DIR)/$$run.sum 2>/dev/null || echo "$${run%_*} $${run#*_} unfinished"; \
	  done; } > $(FLAT_DIR)/summary.txt; \
	  cat $(FLAT_DIR)/summary.txt; \
	  for run in $(FLAT_RUNS); do \
	    if ! read mode corner setup setup_tns setup_fails hold hold_tns hold_fails < $(FLAT_DIR)/$$run.sum; then \
	      printf 'FAIL\tflat_timing/$(ITEM_top)/%s/run\tno summary, the run did not finish\n' $$run; \
	    else \
	      printf '%s\tflat_timing/$(ITEM_top)/%s\tsetup WNS %s ps (%s failing), hold WNS %s ps (%s failing)\n' \
	        $$(test -f $(FLAT_DIR)/$$run.met && echo PASS || echo FAIL) $$run $$setup $$setup_fails $$hold $$hold_fails; \
	    fi; \
	  done 2>/dev/null > $(FLAT_ITEMS); exit $$status

$(FLAT_DIR)/%.met: $(FLAT_INPUTS)
	@echo "flat timing $*"
	@MODE=$(call flat_mode,$*) CORNER=$(call flat_corner,$*) LIBS="$(LIBS_$(call flat_corner,$*))" \
	  CONSTRAINTS=$(FLAT_CONSTRAINTS) \
	  TOP_NETLIST=$(SIGNOFF_OUT_top)/layout/final.v SLICE_NETLIST=$(SIGNOFF_OUT_slice)/layout/final.v \
	  TOP_SPEF=$(SIGNOFF_OUT_top)/parasitics/$(call flat_corner,$*).spef \
	  SLICE_SPEF=$(SIGNOFF_OUT_slice)/parasitics/$(call flat_corner,$*).spef \
	  REPORT=$(FLAT_DIR)/$*.rpt SUMMARY=$(FLAT_DIR)/$*.sum \
	  sta -threads 4 -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 || { tail -3 $(FLAT_DIR)/$*.log; exit 1; }
	@touch $@

# The whole sign-off: both levels of release 1.0 rebuilt and the ECO made on its top, beside both levels of
# the 1.333 GHz grade and release 1.3's change on the grade's top, and both levels of release 1.4; the command
# on the two slices first, whose whole runs the tops' level checks ask for, then on three tops side by side,
# each with its log; then the
# command on release 1.3's top beside the project's own checks of the other levels and of release 1.3 and the
# bench's reset runs of releases 1.1 and 1.3, and flat timing of release 1.3's top once its run has written
# its netlist and parasitics; then release 1.4's slice beside its project checks, and its top, with its flat
# timing and clock slew; all judged against signoff/pending. Four tops side by side would need more
# memory than the machine has (three took 33 to 37 GB of 47), so release 1.4's pair runs after the other six.
# The mutants' proofs need only the RTL, so they run beside the sign-off runs. Each failure is the next work.
# SIGNOFF_FLAGS=--release applies the release bars to every run.
SIGNOFF_SLICE_JOBS := 6
SIGNOFF_TOP_JOBS := 5
SIGNOFF_TOPS = cna_top cna_top_eco $(GRADE_TOP)
.PHONY: signoff
signoff: $(GRADE_DESIGNS) $(MENDED_DESIGN) $(LP_DESIGNS)
	@mkdir -p $(BUILD_DIR)/logs
	status=0; \
	  { $(MAKE) grade && $(MAKE) eco13 eco13-sources eco13-synth; } > $(BUILD_DIR)/logs/build_grade.log 2>&1 & grade=$$!; \
	  $(MAKE) lp > $(BUILD_DIR)/logs/build_lp.log 2>&1 & low_power=$$!; \
	  $(MAKE) all eco || status=1; \
	  wait $$grade || { status=1; tail -30 $(BUILD_DIR)/logs/build_grade.log; }; \
	  wait $$low_power || { status=1; tail -30 $(BUILD_DIR)/logs/build_lp.log; }; \
	  test $$status -eq 0 || exit 1
	status=0; \
	  $(MAKE) -k mutant-proofs slice-bench-check > $(BUILD_DIR)/logs/mutants.log 2>&1 & mutants=$$!; \
	  signoff run signoff/$(GRADE_SLICE).toml -j $(SIGNOFF_SLICE_JOBS) $(SIGNOFF_FLAGS) \
	    > $(BUILD_DIR)/logs/signoff_$(GRADE_SLICE).log 2>&1 & grade_slice=$$!; \
	  signoff run signoff/cna_slice.toml -j $(SIGNOFF_SLICE_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	  wait $$grade_slice || status=1; \
	  tops=""; \
	  for run in $(SIGNOFF_TOPS); do \
	    signoff run signoff/$$run.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) > $(BUILD_DIR)/logs/signoff_$$run.log 2>&1 & \
	    tops="$$tops $$!"; \
	  done; \
	  for top in $$tops; do wait $$top || status=1; done; wait $$mutants; \
	  signoff run signoff/$(ECO13_LEVEL).toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) \
	    > $(BUILD_DIR)/logs/signoff_$(ECO13_LEVEL).log 2>&1 & eco13=$$!; \
	  $(MAKE) -k project-checks flat-timing eco-checks eco-flat-timing $(ECO_OWN_CHECKS) grade-checks grade-flat-timing \
	    eco13-checks; \
	  $(MAKE) release-bench || status=1; \
	  wait $$eco13 || status=1; \
	  for run in $(GRADE_SLICE) $(SIGNOFF_TOPS) $(ECO13_LEVEL); do \
	    grep -E "^(PASS|FAIL|ERROR|N/A|OPEN|SIGNOFF)" $(BUILD_DIR)/logs/signoff_$$run.log; \
	  done; \
	  grep -E "^(PASS|FAIL)" $(BUILD_DIR)/logs/mutants.log; \
	  $(MAKE) -k eco13-flat-timing; \
	  signoff run signoff/$(LP_SLICE).toml -j $(SIGNOFF_SLICE_JOBS) $(SIGNOFF_FLAGS) \
	    > $(BUILD_DIR)/logs/signoff_$(LP_SLICE).log 2>&1 & low_power=$$!; \
	  $(MAKE) -k lp-checks > $(BUILD_DIR)/logs/lp_checks.log 2>&1; \
	  wait $$low_power || status=1; \
	  signoff run signoff/$(LP_TOP).toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) \
	    > $(BUILD_DIR)/logs/signoff_$(LP_TOP).log 2>&1 || status=1; \
	  for run in $(LP_SLICE) $(LP_TOP); do \
	    grep -E "^(PASS|FAIL|ERROR|N/A|OPEN|SIGNOFF)" $(BUILD_DIR)/logs/signoff_$$run.log; \
	  done; \
	  $(MAKE) -k lp-flat-timing lp-clock-slew; \
	  python3 scripts/pending_items.py $(PROJECT_ITEMS) $(ITEMS_DIR)/flat_timing.cna_top.items \
	    $(ECO_ITEMS) $(ITEMS_DIR)/flat_timing.cna_top_eco.items \
	    $(GRADE_ITEMS) $(ITEMS_DIR)/flat_timing.$(GRADE_TOP).items \
	    $(ECO13_ITEMS) $(ITEMS_DIR)/flat_timing.$(ECO13_LEVEL).items \
	    $(LP_ITEMS) $(ITEMS_DIR)/flat_timing.$(LP_TOP).items $(LP_SLEW_ITEMS) --complete || status=1; \
	  exit $$status

# the 1.333 GHz grade in three lanes once its flow has built both levels through GDS: the top's layout run;
# the early runs on the placed levels, then the slice's layout run; and the project's checks
.PHONY: ci-grade-flow ci-grade-checks
ci-grade-flow: $(GRADE_DESIGNS)
	$(MAKE) grade
ci-grade-top-layout: ci-grade-flow
	signoff run signoff/$(GRADE_TOP).toml -j $(CI_ECO_LAYOUT_JOBS) --only $(LAYOUT_CHECKS) \
	  --out $(CI_OUT)/$(GRADE_TOP).layout; $(ci_status)
ci-grade-slice-early: ci-grade-flow
	signoff run signoff/$(GRADE_SLICE).toml -j $(CI_SIGNOFF_JOBS) --early $(GRADE_BUILD)/cna_slice/place.def \
	  --out $(CI_OUT)/$(GRADE_SLICE).early; $(ci_status)
ci-grade-top-early: ci-grade-slice-early
	signoff run signoff/$(GRADE_TOP).toml -j $(CI_SIGNOFF_JOBS) --early $(GRADE_BUILD)/cna_top/place.def \
	  --out $(CI_OUT)/$(GRADE_TOP).early; $(ci_status)
ci-grade-slice-layout: ci-grade-top-early
	signoff run signoff/$(GRADE_SLICE).toml -j $(CI_SIGNOFF_JOBS) --only $(LAYOUT_CHECKS) \
	  --out $(CI_OUT)/$(GRADE_SLICE).layout; $(ci_status)
ci-grade-checks: ci-grade-flow
	-$(MAKE) grade-checks

# Release 1.3 once the grade's top is built: the change on its routed top and the router's, slack and frozen
# checks of the result; then the change table against the patched RTL's synthesis, the released sources and
# DEFs against their sums, the bench's reset runs of releases 1.1 and 1.3, and the bad inputs of those
# checks and of the used-spare lists; then the top's scan wiring share, which signoff/pending lists, and its
# metal spacing
ECO13_CI_CHECKS := $(LAYOUT_CHECKS),frozen
.PHONY: ci-eco13-layout ci-eco13-checks
ci-eco13-layout: ci-grade-flow $(MENDED_DESIGN)
	$(MAKE) eco13 eco13-sources eco13-synth && \
	  signoff run signoff/$(ECO13_LEVEL).toml -j $(CI_ECO_LAYOUT_JOBS) --only $(ECO13_CI_CHECKS) \
	    --out $(CI_OUT)/$(ECO13_LEVEL).layout; $(ci_status)
ci-eco13-checks: ci-eco13-layout $(BUILD_DIR)/cna_top/final.gds $(ECO_TOP)/final.gds
	$(MAKE) eco13-gates-check eco13-gates-cases release-unchanged-check release-unchanged-cases \
	  release-bench release-bench-cases eco13-spare-cells-cases eco13-drop-cases; $(ci_status)
	$(MAKE) eco13-scan-wiring eco13-metal-spacing
