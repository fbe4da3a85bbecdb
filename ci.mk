# continuous integration, called by .ci/run
CI_OUT := $(BUILD_DIR)/ci
SIGNOFF_JOBS := 6

.PHONY: ci ci-function ci-flow ci-early ci-layout ci-checks
ci: tools-check
	signoff lock
	$(MAKE) -j 2 ci-function ci-layout

# bench and mutants on the RTL; the slice is tested where it stands, in the top's bench
ci-function:
	signoff run signoff/cna_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(CI_OUT)/cna_top.function
	signoff run signoff/cna_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(CI_OUT)/cna_slice.function

# the flow at full size through detailed routing and GDS, and the floorplan and scan targets
ci-flow:
	$(MAKE) all
	$(MAKE) check || grep -q '^check_floorplan ' signoff/pending

# constraints and taps on each placed level
ci-early: ci-flow
	signoff run signoff/cna_slice.toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/cna_slice/place.def --out $(CI_OUT)/cna_slice.early
	signoff run signoff/cna_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/cna_top/place.def --out $(CI_OUT)/cna_top.early

# illegal macros, unconnected supplies, unrouted nets, router violations and negative slack on the routed
# slice, failing unless signoff/pending lists it; then the project's chain, shift, reset and equivalence
# checks on its last netlist. The routed top is not held here yet.
ci-layout: ci-early
	signoff run signoff/cna_slice.toml -j $(SIGNOFF_JOBS) --only placement,macros,grid,routing,parasitics,slack --out $(CI_OUT)/cna_slice.layout
	$(MAKE) slice-chains slice-shift slice-xcheck slice-equiv

# flat timing across the hierarchy, from each level's whole sign-off run (parasitics) and routed netlist
FLAT_MODES := func bist shift capture
FLAT_CORNERS := SS FF
SIGNOFF_OUT_slice := $(BUILD_DIR)/signoff/cna_slice
SIGNOFF_OUT_top := $(BUILD_DIR)/signoff/cna_top
LIBS_SS := $(LIBS_ss) $(REGFILE_LIB)
LIBS_FF := $(LIBS_ff) $(REGFILE_LIB)
.PHONY: flat-timing
flat-timing: $(foreach m,$(FLAT_MODES),$(foreach c,$(FLAT_CORNERS),$(BUILD_DIR)/flat/$(m)_$(c).rpt))
$(BUILD_DIR)/flat/%.rpt:
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) LIBS="$(LIBS_$(word 2,$(subst _, ,$*)))" \
	  TOP_NETLIST=$(BUILD_DIR)/cna_top/final.v SLICE_NETLIST=$(BUILD_DIR)/cna_slice/final.v \
	  TOP_SPEF=$(SIGNOFF_OUT_top)/parasitics/$(word 2,$(subst _, ,$*)).spef \
	  SLICE_SPEF=$(SIGNOFF_OUT_slice)/parasitics/$(word 2,$(subst _, ,$*)).spef REPORT=$@ \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(BUILD_DIR)/flat/$*.log 2>&1 || { tail -5 $(BUILD_DIR)/flat/$*.log; rm -f $@; exit 1; }

# the whole sign-off: both levels rebuilt, the command at each level (the slice first), then the project's
# own checks; each failure is the next work
.PHONY: signoff
signoff:
	$(MAKE) all
	signoff run signoff/cna_slice.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/cna_top.toml -j $(SIGNOFF_JOBS)
	$(MAKE) checks flat-timing
