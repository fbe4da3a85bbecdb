# continuous integration, called by .ci/run
CI_OUT := $(BUILD_DIR)/ci
SIGNOFF_JOBS := 8

.PHONY: ci ci-function ci-flow ci-early
ci: tools-check ci-function ci-flow ci-early

# bench, coverage and mutants on the RTL; the slice is tested where it stands, in the top's bench
ci-function:
	signoff lock
	signoff run signoff/cna_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(CI_OUT)/cna_top.function
	signoff run signoff/cna_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(CI_OUT)/cna_slice.function

# the flow at full size, as far as it goes, and the floorplan and scan targets
ci-flow:
	$(MAKE) all
	$(MAKE) check

# constraints and taps on each placed level
ci-early: ci-flow
	signoff run signoff/cna_slice.toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/cna_slice/place.def --out $(CI_OUT)/cna_slice.early
	signoff run signoff/cna_top.toml -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/cna_top/place.def --out $(CI_OUT)/cna_top.early
