# The 1.333 GHz speed grade of release 1.1. Its RTL is the ECO's patched copy, implemented again at both levels
# by the flow's own scripts with each level's constraints from a folder of its own and settings read over
# the level's. It builds under build/g1333 and is checked under the names cna_slice_1333 and cna_top_1333.
GRADE         := 1333
GRADE_PERIOD  := 0.75
GRADE_BUILD   := $(BUILD_DIR)/g$(GRADE)
GRADE_SLICE   := cna_slice_$(GRADE)
GRADE_TOP     := cna_top_$(GRADE)
GRADE_DESIGN_slice := $(GRADE_BUILD)/$(GRADE_SLICE).json
GRADE_DESIGN_top   := $(GRADE_BUILD)/$(GRADE_TOP).json

# design files of the grade: the release's sources and bench as patched by the ECO, at the grade's period
$(GRADE_DESIGN_slice): designs/cna_slice.json $(ECO_DESIGN) scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py designs/cna_slice.json --period-ns $(GRADE_PERIOD) --prefix $(ECO_SOURCES) \
	  --sdc $(CONSTRAINTS_DIR)/$(GRADE_SLICE)/flow.sdc --config $(FLOW_DIR)/$(GRADE_SLICE).tcl -o $@
$(GRADE_DESIGN_top): design.json $(ECO_DESIGN) scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py design.json --period-ns $(GRADE_PERIOD) --prefix $(ECO_SOURCES) \
	  --sdc $(CONSTRAINTS_DIR)/$(GRADE_TOP)/flow.sdc -o $@
GRADE_DESIGNS := $(GRADE_DESIGN_slice) $(GRADE_DESIGN_top)

# each level's layout settings over the release's
GRADE_SETTINGS_slice ?= $(FLOW_DIR)/$(GRADE_SLICE).tcl
GRADE_SETTINGS_top   ?= $(FLOW_DIR)/$(GRADE_TOP).tcl

# spare cells join after the power grid, ahead of the scan swap; the route mend finds no net of the grade's
# top too close to its slices' metal beyond their outlines, and writes the routed database as it reads it
GRADE_SPARES := spares
GRADE_STAGES := floorplan pdn $(GRADE_SPARES) scan_swap place_global scan_stitch place cts grt route route_mend \
  final

GRADE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_BUILD) GRADE_BUILD=$(GRADE_BUILD) ITEMS_DIR=$(ITEMS_DIR) \
  ITEM_slice=$(GRADE_SLICE) ITEM_top=$(GRADE_TOP) \
  RTL_FILES_slice="$(call design_files,$(GRADE_DESIGN_slice))" RTL_FILES_top="$(call design_files,$(GRADE_DESIGN_top))" \
  CONSTRAINTS_slice=$(CONSTRAINTS_DIR)/$(GRADE_SLICE) CONSTRAINTS_top=$(CONSTRAINTS_DIR)/$(GRADE_TOP) \
  FLOW_SETTINGS_slice=$(GRADE_SETTINGS_slice) FLOW_SETTINGS_top=$(GRADE_SETTINGS_top) \
  STAGES="$(GRADE_STAGES)" PREVIOUS_spares=pdn PREVIOUS_scan_swap=$(lastword pdn $(GRADE_SPARES)) \
  SIGNOFF_OUT_slice=build/signoff/$(GRADE_SLICE) SIGNOFF_OUT_top=build/signoff/$(GRADE_TOP) \
  FLAT_DIR=$(GRADE_BUILD)/flat BIST_DESIGN=$(GRADE_DESIGN_top)

# the grade through GDS at both levels, with its pictures, layer checks and the top's early drop
.PHONY: grade grade-slice grade-top
grade: $(GRADE_DESIGNS)
	$(GRADE_MAKE) all
grade-slice: $(GRADE_DESIGNS)
	$(GRADE_MAKE) slice-gds slice-abstract slice-layers
grade-top: $(GRADE_DESIGNS)
	$(GRADE_MAKE) top-gds top-layers

# any target of the flow or of a check on the grade, as make grade-TARGET
grade-%: $(GRADE_DESIGNS)
	$(GRADE_CHECK_MAKE) $*

# the project's checks on both levels of the grade, under its names; the spare cells' own check follows
GRADE_SPARE_PATTERN := spare_*
GRADE_CHECK_MAKE = $(GRADE_MAKE) CHAIN_SPARES="--spare '$(GRADE_SPARE_PATTERN)'" \
  EQUIV_SPARES="--instance '$(GRADE_SPARE_PATTERN)'"
GRADE_CHECKS = $(call LEVEL_CHECKS,slice) $(call LEVEL_CHECKS,top) chain-description-check bist-gatesim-check
.PHONY: grade-checks grade-flat-timing grade-chain-description grade-spare-cells grade-spare-cells-cases
grade-checks: $(GRADE_DESIGNS)
	-$(GRADE_CHECK_MAKE) -k -j 1 $(GRADE_CHECKS)
	-$(GRADE_MAKE) -k grade-spare-cells
grade-flat-timing: $(GRADE_DESIGNS)
	$(GRADE_MAKE) flat-timing
grade-chain-description: $(GRADE_DESIGNS)
	$(GRADE_CHECK_MAKE) chain-description

# count, mix, spread, tie-offs and chains of the spare cells on each routed level of the grade: every group
# holds the mix of flow/cna_*_1333.tcl and its two ties, each function cell has a group within the distance
SPARE_MIX := $(foreach cell,INVx1=2 NAND2x1=1 NOR2x1=1 AOI22x1=1 AO22x1=1 BUFx2=1 SDFHx1=1 TIELOx1=1 TIEHIx1=1,\
  --mix $(word 1,$(subst =, ,$(cell)))_ASAP7_75t_R=$(word 2,$(subst =, ,$(cell))))
SPARE_DISTANCE_slice := 25
SPARE_DISTANCE_top   := 60
SPARE_LEFS_slice = $(CELL_LEFS) $(REGFILE_LEF)
SPARE_LEFS_top   = $(CELL_LEFS) $(REGFILE_LEF) $(GRADE_BUILD)/cna_slice/abstract/cna_slice.lef
.PHONY: $(foreach l,$(LEVELS),grade-$(l)-spare-cells)
grade-spare-cells: $(foreach l,$(LEVELS),grade-$(l)-spare-cells)
$(foreach l,$(LEVELS),grade-$(l)-spare-cells): grade-%-spare-cells:
	@mkdir -p $(ITEMS_DIR) && rm -f $(ITEMS_DIR)/spare_cells.cna_$*_$(GRADE).items
	python3 scripts/spare_cells.py $(GRADE_BUILD)/cna_$*/final.def $(addprefix --lef ,$(SPARE_LEFS_$*)) $(SPARE_MIX) \
	  --spare '$(GRADE_SPARE_PATTERN)' --chains $(GRADE_BUILD)/cna_$*/scan_chains.json \
	  --max-distance $(SPARE_DISTANCE_$*) --key spare_cells/cna_$*_$(GRADE) \
	  --items $(ITEMS_DIR)/spare_cells.cna_$*_$(GRADE).items

# the spare check on small cases, each with its exit status, and the chain trace with a spare flop left out of
# the chains, and with one in a chain
SPARE_CASE_MIX := $(foreach cell,INVx1 NAND2x1 SDFHx1 TIELOx1 TIEHIx1,--mix $(cell)_ASAP7_75t_R=1)
SPARE_CHAIN_CASES := mini_spare:--spare:0 mini_spare::1 mini_spare_chained:--spare:1
grade-spare-cells-cases:
	@cd tests/cases/spare_cells && grep -v '^#' cases.txt | while read name def chains expected; do \
	  result=$$(python3 ../../../scripts/spare_cells.py $$def.def --lef cells.lef $(SPARE_CASE_MIX) \
	    --max-distance 22 --chains $$chains.json 2>&1); status=$$?; \
	  echo "$$name: exit $$status, expected $$expected: $$(grep -m1 '^FAIL' <<< "$$result" || tail -1 <<< "$$result")"; \
	  test $$status -eq $$expected || exit 1; \
	done
	@mkdir -p $(BUILD_DIR)/spare-chain-cases
	@for entry in $(SPARE_CHAIN_CASES); do \
	  IFS=: read netlist option expected <<< "$$entry"; \
	  python3 scripts/scan_chains.py tests/cases/spare_cells/$$netlist.v --top mini --chains 2 --end-lockup \
	    --lef $(word 2,$(CELL_LEFS)) $${option:+$$option 'spare_*'} --json $(BUILD_DIR)/spare-chain-cases/$$netlist.json \
	    --text $(BUILD_DIR)/spare-chain-cases/$$netlist.txt > $(BUILD_DIR)/spare-chain-cases/$$netlist.log 2>&1; \
	  status=$$?; echo "$$netlist $$option: exit $$status, expected $$expected: $$(tail -1 $(BUILD_DIR)/spare-chain-cases/$$netlist.log)"; \
	  test $$status -eq $$expected || exit 1; \
	done

# the grade's views for integration, with their manifest, under build/g1333/handoff
.PHONY: handoff-$(GRADE)
handoff-$(GRADE): $(GRADE_DESIGNS)
	$(GRADE_MAKE) release-handoff RELEASE=1.2

# every item of the grade's checks
GRADE_ITEM_CHECKS = check_floorplan scan_wiring metal_spacing $(LAYOUT_TARGETS_$(1)) scan_chains scan_shift \
  xcheck_control xcheck_data equivalence chain_description spare_cells
GRADE_ITEMS = $(foreach l,$(LEVELS),$(foreach check,$(call GRADE_ITEM_CHECKS,$(l)),\
  $(ITEMS_DIR)/$(check).cna_$(l)_$(GRADE).items)) $(ITEMS_DIR)/bist_gatesim.$(GRADE_TOP).items
