# Release 1.4 implements release 1.1's function again at both levels for less power, as a drop-in for
# release 1.1: the same ports, pins, outline, macro places, power grid and constraints. It builds under
# build/lp and is checked under the names cna_slice_lp and cna_top_lp.
LP_DIR      := lp
LP_BUILD    := $(BUILD_DIR)/lp
LP_SOURCES  := $(LP_BUILD)/src
LP_PATCHES  := $(wildcard $(addprefix $(LP_DIR)/,rtl.patch model.patch tb.patch))
LP_SLICE    := cna_slice_lp
LP_TOP      := cna_top_lp
LP_DESIGN   := $(LP_BUILD)/design.json
LP_DESIGN_slice := $(LP_BUILD)/$(LP_SLICE).json
LP_DESIGN_top   := $(LP_BUILD)/$(LP_TOP).json
LP_DESIGNS  := $(LP_DESIGN_slice) $(LP_DESIGN_top)

.PHONY: lp-sources
lp-sources: $(LP_DESIGNS)

# release 1.1.1's copy, with this release's patches over it
$(LP_DESIGN): $(MENDED_DESIGN) $(LP_PATCHES)
	@rm -rf $(LP_SOURCES) && mkdir -p $(LP_SOURCES)
	cp -r $(MENDED_SOURCES)/. $(LP_SOURCES)/
	for patch in $(LP_PATCHES); do patch -d $(LP_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  old, new = sys.argv[1] + "/", sys.argv[2] + "/"; \
	  moved = lambda p: new + p[len(old):] if p.startswith(old) else p; \
	  d = json.load(open(sys.argv[3])); \
	  d["files"] = [moved(p) for p in d["files"]]; \
	  d["bench"]["files"] = [moved(p) for p in d["bench"]["files"]]; \
	  d["model"] = moved(d["model"]); \
	  json.dump(d, open(sys.argv[4], "w"), indent=2)' $(MENDED_SOURCES) $(LP_SOURCES) $(MENDED_DESIGN) $@

# each level's design file with release 1.1's clock, bench runs and flow constraints
$(LP_DESIGN_slice): designs/cna_slice.json $(LP_DESIGN) scripts/grade_design.py
	python3 scripts/grade_design.py designs/cna_slice.json --prefix $(LP_SOURCES) \
	  --sdc $(CONSTRAINTS_DIR)/cna_slice/flow.sdc --config $(FLOW_DIR)/$(LP_SLICE).tcl -o $@
$(LP_DESIGN_top): design.json $(LP_DESIGN) scripts/grade_design.py
	python3 scripts/grade_design.py design.json --prefix $(LP_SOURCES) \
	  --sdc $(LP_SDC_top) -o $@

# Synthesis gates the clock of register sets of four bits or more that have an enable, with up to 16 bits
# behind one gate, in the units whose enables are low for most of the workload: in the slice the
# notification FIFO's slots and the input's time counters (1.2 % and 9 % of the cycles), and the valid flags'
# groups and the configuration copies, whose enables the RTL patch gives (3.6 % and under 3 %); at the top
# the counters (26 %), the TAP, the configuration delay line and the configuration copies at each slice's
# north edge (RTL patch, in reset only). Elsewhere the enables are high for 85 % to 100 % of the cycles, and
# a gate would cost more than it saves. The AXI read value (50 %) stays ungated, because its registers take
# the core clock behind the AXI clock's, and a gate's later clock left that crossing 11 ps short.
LP_CLOCK_GATE := ICGx1_ASAP7_75t_R
LP_GATE_BITS  := 4:16
LP_GATED_slice := u_ntf_fifo u_input u_flags u_control g_column* decay_shift interval mark_weight trim_weight
LP_GATED_top   := u_counters u_tap u_config_pipe g_feed*
LP_SETTINGS_top := $(FLOW_DIR)/$(LP_TOP).tcl

# The top's flow times the slices' scan outputs as the tester strobes them, so that repair closes them.
LP_SDC_top := $(CONSTRAINTS_DIR)/$(LP_TOP)/flow.sdc

# A route that leaves violations is repaired on its database, where the nets that they name are routed again.
LP_STAGES     := floorplan pdn scan_swap gate_test place_global scan_stitch place cts grt route route_repair final

LP_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(LP_BUILD) ITEMS_DIR=$(ITEMS_DIR) \
  ITEM_slice=$(LP_SLICE) ITEM_top=$(LP_TOP) \
  RTL_FILES_slice="$(call design_files,$(LP_DESIGN_slice))" RTL_FILES_top="$(call design_files,$(LP_DESIGN_top))" \
  FLOW_SETTINGS_slice=$(FLOW_DIR)/$(LP_SLICE).tcl FLOW_SETTINGS_top="$(LP_SETTINGS_top)" SDC_top=$(LP_SDC_top) \
  LAYOUT_HOOK_top=$(LP_LAYOUT_HOOK_top) \
  CLOCK_GATE_CELL=$(LP_CLOCK_GATE) CLOCK_GATE_BITS=$(LP_GATE_BITS) \
  CLOCK_GATE_REGISTERS_slice="$(LP_GATED_slice)" CLOCK_GATE_REGISTERS_top="$(LP_GATED_top)" \
  STAGES="$(LP_STAGES)" PREVIOUS_gate_test=scan_swap PREVIOUS_place_global=gate_test \
  PREVIOUS_route_repair=route PREVIOUS_final=route_repair \
  TWO_CORNER_STAGES="cts grt route route_repair final" TREE_STAGES="grt route route_repair final" \
  SIGNOFF_OUT_slice=build/signoff/$(LP_SLICE) SIGNOFF_OUT_top=build/signoff/$(LP_TOP) \
  FLAT_DIR=$(LP_BUILD)/flat BIST_DESIGN=$(LP_DESIGN_top)

# both levels through GDS, with their pictures, layer checks and the top's early drop
.PHONY: lp lp-slice lp-top
lp: $(LP_DESIGNS)
	$(LP_MAKE) all
lp-slice: $(LP_DESIGNS)
	$(LP_MAKE) slice-gds slice-abstract slice-layers
lp-top: $(LP_DESIGNS)
	$(LP_MAKE) top-gds top-layers

# any target of the flow or of a check on this release, as make lp-TARGET
lp-%: $(LP_DESIGNS)
	$(LP_MAKE) $*

# The pins of release 1.1's routed levels, which the floorplan places as they stand. The tables are
# committed, so that this release builds beside release 1.1 rather than after it.
LP_PIN_TABLES := $(LP_DIR)/cna_slice.pins $(LP_DIR)/cna_top.pins
.PHONY: lp-pin-tables
lp-pin-tables: $(BUILD_DIR)/cna_slice/final.def $(ECO_TOP)/final.def
	python3 scripts/pin_table.py $(BUILD_DIR)/cna_slice/final.def --source "release 1.1's routed slice" \
	  -o $(LP_DIR)/cna_slice.pins
	python3 scripts/pin_table.py $(ECO_TOP)/final.def --source "release 1.1's routed top" -o $(LP_DIR)/cna_top.pins

# inside the flow's own make, the stages that read this file's settings follow it
ifneq ($(CLOCK_GATE_CELL),)
$(BUILD_DIR)/cna_slice/synth.v $(BUILD_DIR)/cna_top/synth.v: lp.mk
$(BUILD_DIR)/cna_slice/floorplan.odb $(BUILD_DIR)/cna_top/floorplan.odb: $(LP_PIN_TABLES)
endif

# Each level against release 1.1's routed DEF: outline, pins and their order, macro places and the grid
LP_RELEASE_DEF_slice := $(BUILD_DIR)/cna_slice/final.def
LP_RELEASE_DEF_top   := $(ECO_TOP)/final.def
LP_MACROS_slice      := fakeregfile_128x64
LP_MACROS_top        := cna_slice
.PHONY: lp-dropin lp-dropin-cases $(foreach l,$(LEVELS),lp-$(l)-dropin)
lp-dropin: $(foreach l,$(LEVELS),lp-$(l)-dropin)
$(foreach l,$(LEVELS),lp-$(l)-dropin): lp-%-dropin:
	@mkdir -p $(ITEMS_DIR) && rm -f $(ITEMS_DIR)/dropin.cna_$*_lp.items
	python3 scripts/dropin_check.py $(LP_BUILD)/cna_$*/final.def --reference $(LP_RELEASE_DEF_$*) \
	  --macro $(LP_MACROS_$*) --key dropin/cna_$*_lp --items $(ITEMS_DIR)/dropin.cna_$*_lp.items

# the comparison on small cases, each against the reference with its exit status
lp-dropin-cases:
	@cd tests/cases/dropin && count=0 && while read -r name def expected; do \
	  result=$$(python3 ../../../scripts/dropin_check.py $$def --reference reference.def --macro 'fakeregfile_*' 2>&1 </dev/null); \
	  status=$$?; count=$$((count + 1)); echo "$$name: exit $$status, expected $$expected: $${result##*$$'\n'}"; \
	  test $$status -eq $$expected || exit 1; \
	done < cases.txt && test $$count -gt 0

# The project's checks on both levels under this release's names, then the drop-in check and the enable
# proofs. Flat timing and the clock slew check read the levels' whole sign-off runs.
LP_CHECKS = $(call LEVEL_CHECKS,slice) $(call LEVEL_CHECKS,top) chain-description-check bist-gatesim-check
.PHONY: lp-checks lp-flat-timing lp-chain-description lp-clock-slew
lp-checks: $(LP_DESIGNS)
	-$(LP_MAKE) -k -j 1 $(LP_CHECKS)
	-$(MAKE) -k lp-dropin lp-enable-proofs
lp-flat-timing: $(LP_DESIGNS)
	$(LP_MAKE) flat-timing
lp-chain-description: $(LP_DESIGNS)
	$(LP_MAKE) chain-description
lp-clock-slew: $(LP_DESIGNS)
	$(LP_MAKE) clock-slew

LP_SLEW_ITEMS = $(foreach l,$(LEVELS),$(ITEMS_DIR)/clock_slew.cna_$(l)_lp.items)

# every item of this release's checks
LP_ITEM_CHECKS = check_floorplan scan_wiring metal_spacing $(LAYOUT_TARGETS_$(1)) scan_chains scan_shift \
  xcheck_control xcheck_data equivalence chain_description dropin
LP_ITEMS = $(foreach l,$(LEVELS),$(foreach check,$(call LP_ITEM_CHECKS,$(l)),\
  $(ITEMS_DIR)/$(check).cna_$(l)_lp.items)) $(ITEMS_DIR)/bist_gatesim.$(LP_TOP).items \
  $(LP_PROOF_ITEMS)

# CI builds both levels through GDS in one lane and then runs, as the grade's lanes do, the top's layout run;
# the early runs and the slice's layout run; and the project's checks. The bench runs on the patched sources
# after release 1.1's bench, and the top's layout run after release 1.0's, because with five function runs
# or five top layout runs side by side the machine ran out of memory. No power is estimated in CI.
.PHONY: ci-lp-flow ci-lp-checks ci-lp-top-layout ci-lp-slice-early ci-lp-top-early ci-lp-slice-layout ci-lp-function
ci-lp-flow: $(LP_DESIGNS)
	$(MAKE) lp
ci-lp-function: $(LP_DESIGNS) ci-eco-function
	signoff run signoff/$(LP_TOP).toml -j $(CI_FUNCTION_JOBS) --only lock,design,bench \
	  --out $(CI_OUT)/$(LP_TOP).function; $(ci_status)
ci-lp-top-layout: ci-lp-flow ci-top-layout
	signoff run signoff/$(LP_TOP).toml -j $(CI_ECO_LAYOUT_JOBS) --only $(LAYOUT_CHECKS) \
	  --out $(CI_OUT)/$(LP_TOP).layout; $(ci_status)
ci-lp-slice-early: ci-lp-flow
	signoff run signoff/$(LP_SLICE).toml -j $(CI_SIGNOFF_JOBS) --early $(LP_BUILD)/cna_slice/place.def \
	  --out $(CI_OUT)/$(LP_SLICE).early; $(ci_status)
ci-lp-top-early: ci-lp-slice-early
	signoff run signoff/$(LP_TOP).toml -j $(CI_SIGNOFF_JOBS) --early $(LP_BUILD)/cna_top/place.def \
	  --out $(CI_OUT)/$(LP_TOP).early; $(ci_status)
ci-lp-slice-layout: ci-lp-top-early
	signoff run signoff/$(LP_SLICE).toml -j $(CI_SIGNOFF_JOBS) --only $(LAYOUT_CHECKS) \
	  --out $(CI_OUT)/$(LP_SLICE).layout; $(ci_status)
ci-lp-checks: ci-lp-flow $(BUILD_DIR)/cna_slice/final.gds $(ECO_TOP)/final.gds
	-$(MAKE) lp-checks
	$(MAKE) lp-dropin-cases lp-enable-proof-cases; $(ci_status)

# Releases 1.0 and 1.2 stay as released, and so does release 1.1's patched copy, which the grade implements:
# those sources, their design files and the four routed DEFs are checked against committed sums written from
# release 1.3's release run, but release 1.0's top, whose route mend routes two nets again, from run r33.
# Releases 1.1.1 and 1.3.1 replace releases 1.1 and 1.3, whose layouts are made at the commit that the README
# names. Each case writes sums of a copy and checks the copy: as it is, with
# one source changed, with one source added and with one DEF missing.
RELEASE_SUMS     := $(LP_DIR)/released.sha256
RELEASE_SUMS_RUN := run r19, the release run of release 1.3, but release 1.0's top's DEF from run r33, after its route mend
RELEASED_TREES   := $(ECO_SOURCES)
RELEASED_DESIGNS := $(ECO_DESIGN) $(GRADE_DESIGNS)
RELEASED_DEFS    := $(BUILD_DIR)/cna_slice/final.def $(BUILD_DIR)/cna_top/final.def \
  $(GRADE_BUILD)/cna_slice/final.def $(GRADE_BUILD)/cna_top/final.def
RELEASE_CASES    := copy:0 changed:1 added:1 missing:1
RELEASE_CASE_DIR := $(LP_BUILD)/unchanged-cases
.PHONY: release-unchanged-sums release-unchanged-check release-unchanged-cases
release-unchanged-sums: $(ECO_DESIGN) $(GRADE_DESIGNS)
	python3 scripts/release_sums.py write $(RELEASE_SUMS) $(addprefix --tree ,$(RELEASED_TREES)) \
	  $(addprefix --design ,$(RELEASED_DESIGNS)) $(addprefix --file ,$(RELEASED_DEFS)) \
	  --releases "releases 1.0 and 1.2 and release 1.1's sources" --run "$(RELEASE_SUMS_RUN)"
release-unchanged-check: $(ECO_DESIGN) $(GRADE_DESIGNS)
	python3 scripts/release_sums.py check $(RELEASE_SUMS) $(addprefix --tree ,$(RELEASED_TREES))
release-unchanged-cases: $(ECO_DESIGN) $(GRADE_DESIGNS)
	@for entry in $(RELEASE_CASES); do \
	  name=$${entry%:*}; root=$(RELEASE_CASE_DIR)/$$name; rm -rf $$root; \
	  for tree in $(RELEASED_TREES); do mkdir -p $$root/$$tree && cp -r $$tree/. $$root/$$tree/ || exit 1; done; \
	  for file in $(RELEASED_DESIGNS); do mkdir -p $$root/$$(dirname $$file) && cp $$file $$root/$$file || exit 1; done; \
	  for file in $(RELEASED_DEFS); do mkdir -p $$root/$$(dirname $$file) && ln -s $(CURDIR)/$$file $$root/$$file || exit 1; done; \
	  python3 scripts/release_sums.py write $$root.sha256 --root $$root $(addprefix --tree ,$(RELEASED_TREES)) \
	    $(addprefix --design ,$(RELEASED_DESIGNS)) $(addprefix --file ,$(RELEASED_DEFS)) > /dev/null || exit 1; \
	  case $$name in \
	    changed) echo "// changed" >> $$root/$(ECO_SOURCES)/rtl/cna_axi_regs.sv;; \
	    added) touch $$root/$(ECO_SOURCES)/rtl/cna_extra.sv;; \
	    missing) rm $$root/$(GRADE_BUILD)/cna_top/final.def;; \
	  esac; \
	  python3 scripts/release_sums.py check $$root.sha256 --root $$root $(addprefix --tree ,$(RELEASED_TREES)) \
	    > $$root.log 2>&1; status=$$?; \
	  echo "$$name: exit $$status, expected $${entry#*:}: $$(tail -1 $$root.log)"; \
	  test $$status -eq $${entry#*:} || exit 1; \
	done

# release 1.4's views for integration, with their manifest, under build/lp/handoff
.PHONY: handoff-1.4
handoff-1.4: $(LP_DESIGNS)
	$(LP_MAKE) release-handoff RELEASE=1.4
