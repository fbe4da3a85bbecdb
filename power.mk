# Logic power of each level: sign-off's figure broken down by what the cells do, leakage by threshold
# flavour, and the flow's own estimate at a stage from the workload's activity. The level eco is release
# 1.1's top, built by the ECO, and lp_slice and lp_top are release 1.4's levels.
POWER_LEVELS := slice top eco lp_slice lp_top

POWER_DESIGN_slice := cna_slice
POWER_DESIGN_top   := cna_top
POWER_DESIGN_eco   := cna_top
POWER_DESIGN_lp_slice := cna_slice
POWER_DESIGN_lp_top   := cna_top
POWER_DIR_slice    := $(BUILD_DIR)/cna_slice
POWER_DIR_top      := $(BUILD_DIR)/cna_top
POWER_DIR_eco      := $(ECO_TOP)
POWER_DIR_lp_slice := $(LP_BUILD)/cna_slice
POWER_DIR_lp_top   := $(LP_BUILD)/cna_top
POWER_SDC_slice    := $(CONSTRAINTS_slice)/func.sdc
POWER_SDC_top      := $(CONSTRAINTS_top)/func.sdc
POWER_SDC_eco      := $(CONSTRAINTS_DIR)/cna_top_eco/func.sdc
POWER_SDC_lp_slice := $(CONSTRAINTS_slice)/func.sdc
POWER_SDC_lp_top   := $(CONSTRAINTS_top)/func.sdc
POWER_LEFS_slice   := $(MACRO_LEFS_slice)
POWER_LEFS_top     := $(MACRO_LEFS_top)
POWER_LEFS_eco     := $(MACRO_LEFS_top)
POWER_LEFS_lp_slice := $(MACRO_LEFS_slice)
POWER_LEFS_lp_top   := $(REGFILE_LEF) $(LP_BUILD)/cna_slice/abstract/cna_slice.lef
POWER_SETTINGS_slice := $(FLOW_SETTINGS_slice)
POWER_SETTINGS_top   := $(FLOW_SETTINGS_top)
POWER_SETTINGS_eco   :=
POWER_SETTINGS_lp_slice := $(FLOW_DIR)/$(LP_SLICE).tcl
POWER_SETTINGS_lp_top   := $(FLOW_DIR)/$(LP_TOP).tcl

# Sign-off counts each regfile at its specified power and each slice at its own run's, so the estimate
# reads sign-off's regfile view and takes the macros out of its figure.
POWER_MACRO_LIBS_slice := $(REGFILE_SIGNOFF_VIEW)
POWER_MACRO_LIBS_top   := $(REGFILE_SIGNOFF_VIEW) $(SLICE_VIEWS)/cna_slice_tt.lib
POWER_MACRO_LIBS_eco   := $(POWER_MACRO_LIBS_top)
POWER_MACRO_LIBS_lp_slice := $(REGFILE_SIGNOFF_VIEW)
POWER_MACRO_LIBS_lp_top   := $(REGFILE_SIGNOFF_VIEW) $(LP_BUILD)/cna_slice/abstract/cna_slice_tt.lib
POWER_BLOCK_LIB_top    := $(SLICE_VIEWS)/cna_slice_tt.lib
POWER_BLOCK_LIB_eco    := $(SLICE_VIEWS)/cna_slice_tt.lib
POWER_BLOCK_LIB_lp_top := $(LP_BUILD)/cna_slice/abstract/cna_slice_tt.lib

# the workload's dump and the level's place in it; the slice is the one that sign-off's slice run takes
POWER_VCD_slice   := $(WORKLOAD_DIR)/rtl.vcd
POWER_VCD_top     := $(WORKLOAD_DIR)/rtl.vcd
POWER_VCD_eco     := $(WORKLOAD_DIR)/eco.vcd
POWER_VCD_lp_slice := $(WORKLOAD_DIR)/rtl.vcd
POWER_VCD_lp_top   := $(WORKLOAD_DIR)/eco.vcd
POWER_SCOPE_slice := cna_tb/dut/u_slice_0
POWER_SCOPE_top   := cna_tb/dut
POWER_SCOPE_eco   := cna_tb/dut
POWER_SCOPE_lp_slice := cna_tb/dut/u_slice_0
POWER_SCOPE_lp_top   := cna_tb/dut

# a SPEF to read in place of the stage's own parasitics, such as sign-off's (SIGNOFF_RUN/parasitics/TT.spef)
POWER_SPEF ?=

# The estimate at a stage, from the stage's database. The layout's files are no prerequisites, not even
# order-only ones, because make would still remake a database or a slice view that it finds out of date;
# the recipe checks that they are there, and a new layout wants the log removed.
POWER_STAGES := place cts grt route final
define power_rules
$(POWER_DIR_$(1))/power_%.log: $(FLOW_DIR)/power.tcl $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/$(POWER_DESIGN_$(1)).tcl \
                               $(POWER_SDC_$(1)) $(POWER_VCD_$(1)) $(REGFILE_SIGNOFF_VIEW)
	@for file in $(POWER_DIR_$(1))/$$*.odb $(POWER_MACRO_LIBS_$(1)); do \
	  test -f $$$$file || { echo "no $$$$file"; exit 1; }; done
	DESIGN=$(POWER_DESIGN_$(1)) OUT_DIR=$$(@D) STAGE=$$* SDC=$(POWER_SDC_$(1)) IN_DB=$(POWER_DIR_$(1))/$$*.odb \
	  FLOW_SETTINGS="$(POWER_SETTINGS_$(1))" CELL_LIBS="$(LIBS_tt)" \
	  MACRO_LIBS="$(POWER_MACRO_LIBS_$(1))" MACRO_LEFS="$(POWER_LEFS_$(1))" \
	  $$(if $$(filter-out place,$$*),CLOCK_TREE_BUILT=1) \
	  VCD=$(POWER_VCD_$(1)) VCD_SCOPE=$(POWER_SCOPE_$(1)) SPEF="$(POWER_SPEF)" PARASITICS_HOOK=$(POWER_PARASITICS_HOOK) \
	  $$(call layout,$(FLOW_DIR)/power.tcl,$$@.part) || { tail -30 $$@.part; exit 1; }
	@mv $$@.part $$@
	@grep -E "^(parasitics|activity|unannotated|group|Clock|Sequential|Combinational|Macro|Total|logic)" $$@

power-$(1): $(foreach stage,$(POWER_STAGES),$(if $(wildcard $(POWER_DIR_$(1))/$(stage).odb),$(POWER_DIR_$(1))/power_$(stage).log))
endef
$(foreach level,$(POWER_LEVELS),$(eval $(call power_rules,$(level))))
.PHONY: $(foreach level,$(POWER_LEVELS),power-$(level))

# sign-off's figure of one level by group: make power-breakdown SIGNOFF_RUN=FOLDER LEVEL=slice|top|eco|lp_slice|lp_top
POWER_OUT := $(BUILD_DIR)/power
.PHONY: power-breakdown
power-breakdown:
	@test -n "$(SIGNOFF_RUN)" && test -n "$(POWER_DESIGN_$(LEVEL))" || \
	  { echo "power-breakdown: give SIGNOFF_RUN=FOLDER and LEVEL=slice, top, eco, lp_slice or lp_top"; exit 2; }
	@mkdir -p $(POWER_OUT)
	python3 scripts/power_breakdown.py $(SIGNOFF_RUN) $(POWER_DIR_$(LEVEL))/final.v --top $(POWER_DESIGN_$(LEVEL)) \
	  $(addprefix --lef ,$(CELL_LEFS) $(POWER_LEFS_$(LEVEL))) \
	  $(addprefix --liberty ,$(REGFILE_LIB) $(POWER_BLOCK_LIB_$(LEVEL))) \
	  --rst $(POWER_OUT)/$(notdir $(abspath $(SIGNOFF_RUN))).rst --tsv $(POWER_OUT)/$(notdir $(abspath $(SIGNOFF_RUN))).tsv

# Leakage of the routed cells by threshold flavour at a corner, from the final DEF with the corner's
# Liberty and the macros' own; make power-leakage gives the slow corner, 100 C, of each level in
# POWER_LEAKAGE_LEVELS.
POWER_LEAKAGE_LEVELS ?= slice eco
LEAKAGE_MACRO_LIBS_slice = $(REGFILE_LIB)
LEAKAGE_MACRO_LIBS_top   = $(REGFILE_LIB) $(SLICE_VIEWS)/cna_slice_$(1).lib
LEAKAGE_MACRO_LIBS_eco   = $(LEAKAGE_MACRO_LIBS_top)
LEAKAGE_MACRO_LIBS_lp_slice = $(REGFILE_LIB)
LEAKAGE_MACRO_LIBS_lp_top   = $(REGFILE_LIB) $(LP_BUILD)/cna_slice/abstract/cna_slice_$(1).lib
define leakage_rules
$(POWER_DIR_$(1))/leakage_%.log: $(FLOW_DIR)/leakage.tcl
	@for file in $(POWER_DIR_$(1))/final.def $$(call LEAKAGE_MACRO_LIBS_$(1),$$*); do \
	  test -f $$$$file || { echo "no $$$$file"; exit 1; }; done
	DESIGN=$(POWER_DESIGN_$(1)) OUT_DIR=$$(@D) CORNER=$$* DEF=$(POWER_DIR_$(1))/final.def CELL_LIBS="$$(LIBS_$$*)" \
	  MACRO_LIBS="$$(call LEAKAGE_MACRO_LIBS_$(1),$$*)" MACRO_LEFS="$(POWER_LEFS_$(1))" \
	  $$(call layout,$(FLOW_DIR)/leakage.tcl,$$@.part) || { tail -30 $$@.part; exit 1; }
	@mv $$@.part $$@
	@sed -n '/^leakage of/,$$$$p' $$@
endef
$(foreach level,$(POWER_LEVELS),$(eval $(call leakage_rules,$(level))))
.PHONY: power-leakage
power-leakage: $(foreach level,$(POWER_LEAKAGE_LEVELS),$(POWER_DIR_$(level))/leakage_ss.log)

# The breakdown must fail on a run whose figure its power table does not add up to, on a power table that
# misses an instance and on a run without its report, each built from SIGNOFF_RUN.
POWER_CASES := figure:1 short:2 no_report:2
.PHONY: power-breakdown-cases
power-breakdown-cases:
	@test -n "$(SIGNOFF_RUN)" && test -n "$(POWER_DESIGN_$(LEVEL))" || \
	  { echo "power-breakdown-cases: give SIGNOFF_RUN=FOLDER and LEVEL=slice, top, eco, lp_slice or lp_top"; exit 2; }
	@rm -rf $(POWER_OUT)/cases && for case in $(POWER_CASES); do mkdir -p $(POWER_OUT)/cases/$${case%:*}/power; done
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] += 0.01; \
	  json.dump(report, open(sys.argv[2], "w"))' $(SIGNOFF_RUN)/report.json $(POWER_OUT)/cases/figure/report.json
	@cp $(SIGNOFF_RUN)/power/instances.tsv $(POWER_OUT)/cases/figure/power/
	@cp $(SIGNOFF_RUN)/report.json $(POWER_OUT)/cases/short/
	@awk -F'\t' 'NR == 1 || $$6 + 0 < 1e-5 || dropped++' $(SIGNOFF_RUN)/power/instances.tsv \
	  > $(POWER_OUT)/cases/short/power/instances.tsv
	@cp $(SIGNOFF_RUN)/power/instances.tsv $(POWER_OUT)/cases/no_report/power/
	@for entry in $(POWER_CASES); do \
	  python3 scripts/power_breakdown.py $(POWER_OUT)/cases/$${entry%:*} $(POWER_DIR_$(LEVEL))/final.v \
	    --top $(POWER_DESIGN_$(LEVEL)) $(addprefix --lef ,$(CELL_LEFS) $(POWER_LEFS_$(LEVEL))) \
	    $(addprefix --liberty ,$(REGFILE_LIB) $(POWER_BLOCK_LIB_$(LEVEL))) \
	    > $(POWER_OUT)/cases/$${entry%:*}.log 2>&1; status=$$?; \
	  echo "$${entry%:*}: exit $$status, expected $${entry#*:}: $$(tail -1 $(POWER_OUT)/cases/$${entry%:*}.log)"; \
	  test $$status -eq $${entry#*:} || exit 1; \
	done
