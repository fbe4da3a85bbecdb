# The locked bench's workload run on a design file's RTL, dumped for the flow's power estimate. Arrays are
# dumped too, because the RTL keeps register banks in them. The clock is given, so that the dump stays at
# release 1.1's 0.8 ns, the clock of sign-off's workload figure, whatever the bench's default.
WORKLOAD_RUN    := +test=workload +seed=1
WORKLOAD_PERIOD ?= 0.8
WORKLOAD_DIR     = $(BUILD_DIR)/workload
WORKLOAD_MODELS  = $(SIM_CELL_FILES) $(STDCELL_SIM)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# one dump a design file: the RTL, and release 1.1's patched copy
WORKLOAD_NAMES       := rtl eco
WORKLOAD_DESIGN_rtl  := design.json
WORKLOAD_DESIGN_eco  := $(ECO_DESIGN)
bench_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
                $(1) 2>/dev/null)

# The design file is order-only, so that a dump never remakes release 1.1's sources; its sources and
# bench are ordinary prerequisites.
define workload_rules
$(WORKLOAD_DIR)/$(1).vcd: $(call design_files,$(WORKLOAD_DESIGN_$(1))) $(call bench_files,$(WORKLOAD_DESIGN_$(1))) \
                          | $(WORKLOAD_DESIGN_$(1))
	@mkdir -p $$(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join(d["files"] + d["bench"]["files"] + ["--top", d["bench"]["top"]]))' \
	  $(WORKLOAD_DESIGN_$(1)) > $$(@D)/$(1).f
	for file in $$(WORKLOAD_MODELS); do echo $$$$file; done >> $$(@D)/$(1).f
	$$(SIMULATOR) -f $$(@D)/$(1).f $(WORKLOAD_RUN) +period_ns=$(WORKLOAD_PERIOD) +vcd_arrays -vcd $$@.part \
	  > $$(@D)/$(1).log 2>&1 || { tail -20 $$(@D)/$(1).log; rm -f $$@.part; exit 1; }
	@grep -q "^BENCH PASS" $$(@D)/$(1).log || { echo "$(1): the workload run does not pass"; rm -f $$@.part; exit 1; }
	mv $$@.part $$@
endef
$(foreach name,$(WORKLOAD_NAMES),$(eval $(call workload_rules,$(name))))

.PHONY: workload-activity
workload-activity: $(foreach name,$(WORKLOAD_NAMES),$(WORKLOAD_DIR)/$(name).vcd)
