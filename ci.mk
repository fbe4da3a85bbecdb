# continuous integration, called by .ci/run
CI_OUT := $(BUILD_DIR)/ci
SIGNOFF_JOBS := 6

.PHONY: ci ci-function ci-flow ci-early ci-layout ci-checks
ci: tools-check
	signoff lock
	$(MAKE) -j 2 ci-function ci-layout

# bench, coverage and mutants on the RTL; the slice is tested where it stands, in the top's bench
ci-function:
	signoff run signoff/cna_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/cna_top.function
	signoff run signoff/cna_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/cna_slice.function

# the flow at full size through detailed routing and GDS, and the floorplan and scan targets
ci-flow:
	$(MAKE) all
	$(MAKE) check || grep -q '^check_floorplan ' signoff/pending

# constraints and taps on each placed level
ci-early: ci-flow
	signoff run signoff/cna_slice.toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/cna_slice/place.def --out $(CI_OUT)/cna_slice.early
	signoff run signoff/cna_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/cna_top/place.def --out $(CI_OUT)/cna_top.early

# illegal macros, unconnected supplies, unrouted nets, router violations, unconstrained endpoints, exceptions
# that match nothing and negative slack on each routed level, failing unless signoff/pending lists it; then the
# project's chain, shift, reset, equivalence and scan wiring checks on each level's last netlist
LAYOUT_CHECKS := placement,macros,grid,routing,parasitics,slack,constrained,exceptions
ci-layout: ci-early
	signoff run signoff/cna_slice.toml -j $(SIGNOFF_JOBS) --only $(LAYOUT_CHECKS) --out $(CI_OUT)/cna_slice.layout
	signoff run signoff/cna_top.toml -j $(SIGNOFF_JOBS) --only $(LAYOUT_CHECKS) --out $(CI_OUT)/cna_top.layout
	$(MAKE) slice-chains slice-shift slice-xcheck slice-equiv
	$(MAKE) top-chains top-shift top-xcheck top-equiv
	$(MAKE) scan-wiring-cases
	$(MAKE) slice-scan-wiring || grep -q '^scan_wiring ' signoff/pending
	$(MAKE) top-scan-wiring || grep -q '^scan_wiring ' signoff/pending

# flat timing across the hierarchy, from each level's whole sign-off run (routed netlist and parasitics)
FLAT_MODES := func bist shift capture
FLAT_CORNERS := SS FF
FLAT_DIR := $(BUILD_DIR)/flat
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
SIGNOFF_OUT_slice := $(BUILD_DIR)/signoff/cna_slice
SIGNOFF_OUT_top := $(BUILD_DIR)/signoff/cna_top
LIBS_SS := $(LIBS_ss) $(REGFILE_LIB)
LIBS_FF := $(LIBS_ff) $(REGFILE_LIB)
FLAT_INPUTS := scripts/flat_timing.tcl $(wildcard $(CONSTRAINTS_DIR)/cna_top/*.sdc) \
  $(foreach level,top slice,$(SIGNOFF_OUT_$(level))/layout/final.v \
    $(foreach corner,$(FLAT_CORNERS),$(SIGNOFF_OUT_$(level))/parasitics/$(corner).spef))
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

# Every run starts afresh and is made with -k, so that a miss leaves every other run's report, and
# the summary is written before the status is returned. A run without a summary line did not finish.
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*.met $(FLAT_DIR)/*.sum $(FLAT_DIR)/*.rpt $(FLAT_DIR)/*.log
	@for input in $(FLAT_INPUTS); do test -f $$input || echo "flat timing: no $$input"; done
	@$(MAKE) -k -j 4 $(FLAT_RUNS:%=$(FLAT_DIR)/%.met); status=$$?; \
	  { echo "mode corner setup_wns_ps setup_tns_ps setup_fails hold_wns_ps hold_tns_ps hold_fails"; \
	  for run in $(FLAT_RUNS); do \
	    cat $(FLAT_DIR)/$$run.sum 2>/dev/null || echo "$${run%_*} $${run#*_} unfinished"; \
	  done; } > $(FLAT_DIR)/summary.txt; \
	  cat $(FLAT_DIR)/summary.txt; exit $$status

$(FLAT_DIR)/%.met: $(FLAT_INPUTS)
	@echo "flat timing $*"
	@MODE=$(call flat_mode,$*) CORNER=$(call flat_corner,$*) LIBS="$(LIBS_$(call flat_corner,$*))" \
	  TOP_NETLIST=$(SIGNOFF_OUT_top)/layout/final.v SLICE_NETLIST=$(SIGNOFF_OUT_slice)/layout/final.v \
	  TOP_SPEF=$(SIGNOFF_OUT_top)/parasitics/$(call flat_corner,$*).spef \
	  SLICE_SPEF=$(SIGNOFF_OUT_slice)/parasitics/$(call flat_corner,$*).spef \
	  REPORT=$(FLAT_DIR)/$*.rpt SUMMARY=$(FLAT_DIR)/$*.sum \
	  sta -threads 4 -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 || { tail -3 $(FLAT_DIR)/$*.log; exit 1; }
	@touch $@

# the whole sign-off: both levels rebuilt, the command at each level (the slice first), then the project's
# own checks; each failure is the next work
.PHONY: signoff
signoff:
	$(MAKE) all
	signoff run signoff/cna_slice.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/cna_top.toml -j $(SIGNOFF_JOBS)
	$(MAKE) checks flat-timing
