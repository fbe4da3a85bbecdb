# Release 1.3 is a metal-only ECO on the routed top of the 1.333 GHz grade: TICK_DIV resets to 132 and an
# ID read returns 0x434E_0103. Release 1.3.1 adds the TAP's reset mend in the same change. Its patches apply
# in this order over release 1.1.1's copy, and the slice is the grade's own.
ECO13_DIR     := eco/1.3
ECO13_BUILD   := $(BUILD_DIR)/eco13
ECO13_SOURCES := $(ECO13_BUILD)/src
ECO13_PATCHES := $(ECO13_DIR)/rtl.patch $(ECO13_DIR)/model.patch $(ECO13_DIR)/tb.patch
ECO13_DESIGN  := $(ECO13_BUILD)/design.json
ECO13_LEVEL   := $(GRADE_TOP)_eco
ECO13_GRADE_DESIGN := $(ECO13_BUILD)/$(ECO13_LEVEL).json

.PHONY: eco13-sources
eco13-sources: $(ECO13_DESIGN) $(ECO13_GRADE_DESIGN)

# the copies, patched, and a design file that names them
$(ECO13_DESIGN): $(MENDED_DESIGN) $(ECO13_PATCHES)
	@rm -rf $(ECO13_SOURCES) && mkdir -p $(ECO13_SOURCES)
	cp -r $(MENDED_SOURCES)/. $(ECO13_SOURCES)/
	for patch in $(ECO13_PATCHES); do patch -d $(ECO13_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  old, new = sys.argv[1] + "/", sys.argv[2] + "/"; \
	  moved = lambda p: new + p[len(old):] if p.startswith(old) else p; \
	  d = json.load(open(sys.argv[3])); \
	  d["files"] = [moved(p) for p in d["files"]]; \
	  d["bench"]["files"] = [moved(p) for p in d["bench"]["files"]]; \
	  d["model"] = moved(d["model"]); \
	  json.dump(d, open(sys.argv[4], "w"), indent=2)' $(MENDED_SOURCES) $(ECO13_SOURCES) $(MENDED_DESIGN) $@

# the ECO's top at the grade's period, with the grade top's constraints
ECO13_CONSTRAINTS := $(CONSTRAINTS_DIR)/$(GRADE_TOP)
ECO13_SDC         := $(ECO13_CONSTRAINTS)/flow.sdc
ECO13_SDC_DEPS    := $(sort $(wildcard $(ECO13_CONSTRAINTS)/*.sdc $(CONSTRAINTS_DIR)/cna_top/*.sdc))
$(ECO13_GRADE_DESIGN): design.json $(ECO13_DESIGN) scripts/grade_design.py
	python3 scripts/grade_design.py design.json --period-ns $(GRADE_PERIOD) --prefix $(ECO13_SOURCES) \
	  --sdc $(ECO13_SDC) -o $@

# synthesis of the patched RTL as the grade's top was synthesized, the slice a black box
ECO13_TOP := $(ECO13_BUILD)/cna_top
.PHONY: eco13-synth
eco13-synth: $(ECO13_TOP)/synth.v
$(ECO13_TOP)/synth.v: $(ECO13_GRADE_DESIGN) $(ECO13_SDC_DEPS) $(TOOLS_DIR)/synth.tcl
	@mkdir -p $(@D)
	DESIGN=cna_top OUT_DIR=$(@D) RTL_FILES="$(call design_files,$(ECO13_GRADE_DESIGN))" SDC=$(ECO13_SDC) \
	  BLACKBOXES="$(BLACKBOXES_top)" MACRO_LIBS="$(REGFILE_LIB)" \
	  $(call synthesize,$(@D)) || { tail -20 $(@D)/synth.log; exit 1; }

# The change is a table of instances and the nets their pins take on the grade's routed top: release 1.3's
# table, then release 1.3.1's rows for the TAP's reset mend, applied together. The check applies it in memory
# and compares every register in its fan-out with the synthesis above; the targets must differ from it
# before the change.
ECO13_TABLES  := $(ECO13_DIR)/gates.tsv eco/1.3.1/gates.tsv
ECO13_GATES   := $(ECO13_BUILD)/gates.tsv
ECO13_ROUTED  := $(GRADE_BUILD)/cna_top
ECO13_TARGETS := u_axi_regs.rdata_q[1]$$_DFFE_PP_ \
  $(foreach bit,3 4 5 6 7,u_axi_regs.tick_div_q[$(bit)]$$_DFFE_PP_ u_axi_regs.core_tick_div[$(bit)]$$_DFF_P_) \
  u_tap.ir_q[0]$$_DFFE_PN1P_ $(foreach bit,1 2 3 4,u_tap.ir_q[$(bit)]$$_DFFE_PN0P_) u_tap.request_q$$_DFFE_PN0P_
ECO13_LEFS     = $(CELL_LEFS) $(REGFILE_LEF) $(GRADE_BUILD)/cna_slice/abstract/cna_slice.lef
ECO13_GATES_CHECK = python3 scripts/eco_gates.py $(1) --routed $(ECO13_ROUTED)/final.v --reference $(ECO13_TOP)/synth.v \
  --top cna_top $(addprefix --lef ,$(ECO13_LEFS)) $(ECO_CELL_LIBS) --spare '$(GRADE_SPARE_PATTERN)' \
  $(foreach target,$(ECO13_TARGETS),--target '$(target)')

$(ECO13_GATES): $(ECO13_TABLES)
	@mkdir -p $(@D)
	{ cat $(firstword $^); for table in $(wordlist 2,$(words $^),$^); do tail -n +2 $$table; done; } > $@

.PHONY: eco13-gates-check eco13-gates-cases
eco13-gates-check: $(ECO13_TOP)/synth.v $(ECO13_GATES)
	$(call ECO13_GATES_CHECK,$(ECO13_GATES)) | tee $(ECO13_BUILD)/gates_check.log; exit $${PIPESTATUS[0]}

# the check on changed copies of the table, each with its exit status: bit 4's reset term left on the reset,
# a spare that is already taken, and a row for an instance that the top does not have
ECO13_GATES_CASES := reset_kept:1 spare_taken:2 unknown_instance:2
eco13-gates-cases: $(ECO13_TOP)/synth.v $(ECO13_GATES)
	@mkdir -p $(ECO13_BUILD)/gates-cases
	@sed 's/^\(_16981_.*\)C=spare_12_tie_low/\1C=net4513/' $(ECO13_GATES) > $(ECO13_BUILD)/gates-cases/reset_kept.tsv
	@sed 's/^spare_13_mux2\t/spare_12_mux2\t/' $(ECO13_GATES) > $(ECO13_BUILD)/gates-cases/spare_taken.tsv
	@sed 's/^_16990_\t/_16990_x\t/' $(ECO13_GATES) > $(ECO13_BUILD)/gates-cases/unknown_instance.tsv
	@for entry in $(ECO13_GATES_CASES); do \
	  $(call ECO13_GATES_CHECK,$(ECO13_BUILD)/gates-cases/$${entry%:*}.tsv) > $(ECO13_BUILD)/gates-cases/$${entry%:*}.log 2>&1; \
	  status=$$?; echo "$${entry%:*}: exit $$status, expected $${entry#*:}: $$(grep -m1 -E '^(FAIL|ERROR)' $(ECO13_BUILD)/gates-cases/$${entry%:*}.log)"; \
	  test $$status -eq $${entry#*:} || exit 1; \
	done

# slack through every pin and net that the change names and through the targets' inputs, on the grade's routed
# top with extracted wires, at both corners of each mode
ECO13_SLACK_MODES := func capture
.PHONY: eco13-slack
eco13-slack: $(foreach mode,$(ECO13_SLACK_MODES),$(ECO13_BUILD)/slack_$(mode).tsv)
$(ECO13_BUILD)/slack_%.tsv: $(ECO13_ROUTED)/final.odb $(ECO13_GATES) scripts/eco13_slack.tcl $(ECO13_SDC_DEPS)
	@mkdir -p $(@D)
	DESIGN=cna_top OUT_DIR=$(@D) STAGE=eco13_slack MODE=$* SDC=$(ECO13_CONSTRAINTS)/$*.sdc IN_DB=$< \
	  FLOW_SETTINGS="$(GRADE_SETTINGS_top)" CLOCK_TREE_BUILT=1 \
	  MACRO_LIBS="$(REGFILE_LIB) $(GRADE_BUILD)/cna_slice/abstract/cna_slice_ss.lib" \
	  FAST_LIBS="$(LIBS_ff)" MACRO_LIBS_FAST="$(REGFILE_LIB) $(GRADE_BUILD)/cna_slice/abstract/cna_slice_ff.lib" \
	  ECO_GATES=$(ECO13_GATES) ECO_SLACK=$@ ECO_PINS='$(addsuffix /D,$(ECO13_TARGETS))' \
	  $(call layout,scripts/eco13_slack.tcl,$(@D)/slack_$*.log) || { tail -30 $(@D)/slack_$*.log; exit 1; }

# spare cells within reach of the targets on the grade's routed top, and the distances of those the table uses
ECO13_RADII := 60 120
.PHONY: eco13-reach
eco13-reach: $(ECO13_GATES)
	@mkdir -p $(ECO13_BUILD)
	python3 scripts/spare_reach.py $(ECO13_ROUTED)/final.def $(addprefix --lef ,$(ECO13_LEFS)) \
	  --spare '$(GRADE_SPARE_PATTERN)' $(addprefix --radius ,$(ECO13_RADII)) --gates $(ECO13_GATES) \
	  $(foreach target,$(ECO13_TARGETS),--target '$(target)') --out $(ECO13_BUILD)/reach.tsv \
	  | tee $(ECO13_BUILD)/reach.log; exit $${PIPESTATUS[0]}

# The metal-only change on the grade's routed top: the table's edits with every touched net's start wires
# removed, a route of those nets alone with every other wire held, the DEF with their new wires joined, and
# the final database, netlist and timing. The stages run in the grade's build, as its own top's do.
ECO13_START     = $(GRADE_BUILD)/cna_top/final.odb
ECO13_SETTINGS := $(FLOW_DIR)/$(ECO13_LEVEL).tcl
ECO13_LAYOUT_ENV = DESIGN=cna_top SDC=$(SDC_top) FLOW_SETTINGS="$(FLOW_SETTINGS_top) $(ECO13_SETTINGS)" \
  MACRO_LIBS="$(MACRO_LIBS_top)" MACRO_LEFS="$(MACRO_LEFS_top)" FAST_LIBS="$(LIBS_ff)" \
  MACRO_LIBS_FAST="$(MACRO_LIBS_FAST_top)" CLOCK_TREE_BUILT=1 OUT_DIR=$(ECO13_TOP)
ECO13_LAYOUT_DEPS = $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/cna_top.tcl $(FLOW_SETTINGS_top) $(ECO13_SETTINGS) $(SDC_DEPS_top)
.PHONY: eco13-layout eco13
eco13-layout: $(ECO13_TOP)/final.odb

$(ECO13_TOP)/eco_metal.def $(ECO13_TOP)/eco_nets.txt $(ECO13_TOP)/eco_start_slacks.txt: $(ECO13_TOP)/eco_metal.odb ;
$(ECO13_TOP)/eco_metal.odb: $(ECO13_START) $(ECO13_GATES) $(FLOW_DIR)/eco_metal.tcl $(ECO13_LAYOUT_DEPS)
	@mkdir -p $(@D)
	$(ECO13_LAYOUT_ENV) STAGE=eco_metal IN_DB=$< ECO_GATES=$(ECO13_GATES) \
	  $(call layout,$(FLOW_DIR)/eco_metal.tcl,$(@D)/eco_metal.log) || { tail -30 $(@D)/eco_metal.log; exit 1; }
	@grep -E "^(changes|nets to route)" $(@D)/eco_metal.log

$(ECO13_TOP)/eco_metal_route.def: $(ECO13_TOP)/eco_metal.odb $(ECO13_TOP)/eco_nets.txt $(FLOW_DIR)/eco_metal_route.tcl
	$(ECO13_LAYOUT_ENV) STAGE=eco_metal_route IN_DB=$< ECO_NETS=$(@D)/eco_nets.txt \
	  $(call layout,$(FLOW_DIR)/eco_metal_route.tcl,$(@D)/eco_metal_route.log) || { tail -30 $(@D)/eco_metal_route.log; exit 1; }
	@grep -E "^(nets held|route round)" $(@D)/eco_metal_route.log

$(ECO13_TOP)/eco_metal_join.def: $(ECO13_TOP)/eco_metal.def $(ECO13_TOP)/eco_metal_route.def scripts/def_splice.py
	python3 scripts/def_splice.py $(@D)/eco_metal.def $(@D)/eco_metal_route.def $(@D)/eco_nets.txt $@

$(ECO13_TOP)/eco_metal_join.odb: $(ECO13_TOP)/eco_metal_join.def $(FLOW_DIR)/eco_metal_join.tcl
	$(ECO13_LAYOUT_ENV) STAGE=eco_metal_join IN_DEF=$< \
	  $(call layout,$(FLOW_DIR)/eco_metal_join.tcl,$(@D)/eco_metal_join.log) || { tail -30 $(@D)/eco_metal_join.log; exit 1; }

$(ECO13_TOP)/final.def $(ECO13_TOP)/final.v: $(ECO13_TOP)/final.odb ;
$(ECO13_TOP)/final.odb: $(ECO13_TOP)/eco_metal_join.odb $(FLOW_DIR)/eco_metal_final.tcl
	$(ECO13_LAYOUT_ENV) STAGE=final IN_DB=$< START_SLACKS=$(@D)/eco_start_slacks.txt \
	  $(call layout,$(FLOW_DIR)/eco_metal_final.tcl,$(@D)/final.log) || { tail -30 $(@D)/final.log; exit 1; }
	@grep -E "^(endpoints whose|worst|tns)" $(@D)/final.log

# GDS of the changed top, merged with the grade's slice
$(ECO13_TOP)/final.gds: $(ECO13_TOP)/final.odb $(ECO13_TOP)/final.def $(FLOW_DIR)/gds.py $(GRADE_BUILD)/cna_slice/final.gds
	@mkdir -p $(@D)/klayout
	cp $(KLAYOUT_DIR)/asap7.lyt $(KLAYOUT_DIR)/asap7.lyp $(@D)/klayout/
	klayout -zz -r $(FLOW_DIR)/gds.py -rd tech=$(@D)/klayout/asap7.lyt \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_top))" -rd def_file=$(@D)/final.def \
	  -rd top=cna_top -rd gds_files="$(GDS_top)" -rd allow_empty="$(ALLOW_EMPTY)" -rd out=$@ \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# from the top: the grade's top, then the change in the grade's build
eco13: $(GRADE_DESIGNS)
	$(GRADE_MAKE) ECO13_BUILD=$(ECO13_BUILD) $(ECO13_TOP)/final.gds

# The project's checks on the ECO's top run under the name cna_top_1333_eco, as release 1.1's do under
# cna_top_eco, on a build folder that holds the ECO's top and links the grade's slice files, whose items of
# these runs are named cna_slice_1333_eco. Layouts, netlists and sources are taken as built: nothing here
# depends on the layout's rules, so a revised change table never starts a layout from this make.
ECO13_CHECK_BUILD = $(ECO13_BUILD)
ECO13_CHECK_TOP   = $(ECO13_CHECK_BUILD)/cna_top
ECO13_LINK        = $(ECO13_CHECK_BUILD)/cna_slice
ECO13_INPUTS      = $(addprefix $(ECO13_CHECK_TOP)/,synth.v final.odb final.def final.v final.gds) $(ECO13_GRADE_DESIGN)
.PHONY: eco13-inputs eco13-placed eco13-checks eco13-flat-timing eco13-chain-description-check \
        eco13-chain-description-cases eco13-spare-cells eco13-spare-cells-cases eco13-drop-cases eco13-equiv-unkept
eco13-inputs:
	@for file in $(ECO13_INPUTS); do \
	  test -f $$file || { echo "no $$file: make eco13 and eco13-sources first"; exit 1; }; \
	done
$(ECO13_LINK):
	@mkdir -p $@
	for file in $(ECO_SLICE_FILES); do ln -sfn $(abspath $(GRADE_BUILD))/cna_slice/$$file $@/$$file; done

# the floorplan check and the drop analysis read the top without fill, as they read the other tops' placed
# layout; a metal-only change moves no cell
eco13-placed: eco13-inputs
	@test $(ECO13_CHECK_TOP)/place.def -nt $(ECO13_CHECK_TOP)/final.odb || { \
	  printf '%s\n' 'read_db $(ECO13_CHECK_TOP)/final.odb' remove_fillers 'write_db $(ECO13_CHECK_TOP)/place.odb' \
	    'write_def $(ECO13_CHECK_TOP)/place.def' > $(ECO13_CHECK_TOP)/place.tcl && \
	  $(call layout,$(ECO13_CHECK_TOP)/place.tcl,$(ECO13_CHECK_TOP)/place.log) || \
	    { tail -20 $(ECO13_CHECK_TOP)/place.log; exit 1; }; }

# Spares that the change takes: the table's instances named spare_*, and the ties whose nets its inputs name.
# A group's ties are spare_NN_tielo and spare_NN_tiehi on the nets spare_NN_tie_low and spare_NN_tie_high
# (flow/spares.tcl).
ECO13_USED := $(ECO13_BUILD)/used_spares.txt
$(ECO13_USED): $(ECO13_GATES)
	@mkdir -p $(@D)
	awk -F'\t' 'NR > 1 {print $$1; count = split($$3, pins, " "); \
	  for (pin = 1; pin <= count; pin++) print substr(pins[pin], index(pins[pin], "=") + 1)}' $< \
	  | sed -n 's/_tie_low$$/_tielo/; s/_tie_high$$/_tiehi/; /^spare_/p' | sort -u > $@
	@test -s $@ || { echo "$<: no spare cell used"; rm -f $@; exit 1; }
	@echo "used spares: $$(tr '\n' ' ' < $@)"

# Equivalence keeps both ties of every group with a used spare as well, because the pins that the change
# leaves alone stay on them, and a tie left out would leave its net without a driver.
ECO13_KEPT := $(ECO13_BUILD)/kept_spares.txt
$(ECO13_KEPT): $(ECO13_USED)
	sed -n 's/^\(spare_[0-9]*_\).*/\1tielo\n\1tiehi/p' $< | sort -u - $< > $@

ECO13_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO13_CHECK_BUILD) GRADE_BUILD=$(GRADE_BUILD) \
  ITEMS_DIR=$(ITEMS_DIR) ITEM_top=$(ECO13_LEVEL) ITEM_slice=$(GRADE_SLICE)_eco \
  RTL_FILES_slice="$(call design_files,$(GRADE_DESIGN_slice))" \
  RTL_FILES_top="$(call design_files,$(ECO13_GRADE_DESIGN))" \
  CONSTRAINTS_slice=$(CONSTRAINTS_DIR)/$(GRADE_SLICE) CONSTRAINTS_top=$(ECO13_CONSTRAINTS) \
  FLOW_SETTINGS_slice=$(GRADE_SETTINGS_slice) FLOW_SETTINGS_top="$(GRADE_SETTINGS_top) $(ECO13_SETTINGS)" \
  SIGNOFF_OUT_slice=build/signoff/$(GRADE_SLICE) SIGNOFF_OUT_top=build/signoff/$(ECO13_LEVEL) \
  FLAT_DIR=$(ECO13_CHECK_BUILD)/flat FLAT_CONSTRAINTS=$(ECO13_CONSTRAINTS) BIST_DESIGN=$(ECO13_GRADE_DESIGN) \
  CHAIN_SPARES="--spare '$(GRADE_SPARE_PATTERN)'" \
  EQUIV_SPARES="--instance '$(GRADE_SPARE_PATTERN)' --keep-file $(ECO13_KEPT)" \
  $(foreach file,synth.v final.odb final.def final.v final.gds place.odb place.def,-o $(ECO13_CHECK_TOP)/$(file)) \
  $(foreach file,synth.v final.odb final.def final.v final.gds,-o $(ECO13_LINK)/$(file)) \
  $(foreach corner,$(CORNERS),-o $(ECO13_LINK)/abstract/cna_slice_$(corner).lib) -o $(ECO13_LINK)/abstract/cna_slice.lef

# The top's checks, then the chain comparison and the spare check, which reads the chains traced here. The
# drop log is removed first, since its placed layout is one that the sub-make must not remake.
ECO13_CHECKS := top-check top-scan-wiring top-metal-spacing top-slvt-share top-aspect-ratio top-slice-channels \
  top-chains top-shift top-xcheck top-xdata top-equiv top-drop bist-gatesim-check
eco13-checks: eco13-placed $(ECO13_LINK) $(ECO13_USED) $(ECO13_KEPT)
	@rm -f $(ECO13_CHECK_TOP)/power_drop.log
	-$(ECO13_MAKE) -k -j 1 $(ECO13_CHECKS)
	-$(MAKE) --no-print-directory -k eco13-chain-description-check eco13-spare-cells
eco13-flat-timing: eco13-inputs $(ECO13_LINK)
	$(ECO13_MAKE) flat-timing

# the scan wiring share and the metal spacing alone, for CI, which lists them with the other tops'
.PHONY: eco13-scan-wiring eco13-metal-spacing
eco13-scan-wiring: eco13-inputs $(ECO13_LINK)
	-$(ECO13_MAKE) top-scan-wiring
eco13-metal-spacing: eco13-inputs $(ECO13_LINK)
	-$(ECO13_MAKE) top-metal-spacing

# the change leaves the scan wiring alone, so the ECO's chains must be those described for the grade's top
ECO13_CHAIN_REFERENCE := $(CHAIN_DOCS)/$(GRADE_TOP)
ECO13_CHAIN_COMPARE = python3 scripts/chain_description.py compare $(ECO13_CHECK_TOP)/chain_description.json \
  --block-chains $(ECO13_LINK)/chain_description.json --def $(ECO13_CHECK_TOP)/final.def \
  --scandef $(1).scandef --table $(1).rst
eco13-chain-description-check: eco13-inputs $(ECO13_LINK)
	-$(ECO13_MAKE) top-chain-trace
	@mkdir -p $(ITEMS_DIR)
	$(call ECO13_CHAIN_COMPARE,$(ECO13_CHAIN_REFERENCE)) --key chain_description/$(ECO13_LEVEL) \
	  --items $(ITEMS_DIR)/chain_description.$(ECO13_LEVEL).items

# the bad input: release 1.1's description, whose chains differ, must fail
eco13-chain-description-cases:
	@test -f $(ECO13_CHECK_TOP)/chain_description.json || \
	  { echo "no chain trace: make eco13-chain-description-check first"; exit 1; }
	@result=$$($(call ECO13_CHAIN_COMPARE,$(CHAIN_DOCS)/cna_top_eco)); status=$$?; \
	  echo "cna_top_eco: exit $$status, expected 1: $${result##*$$'\n'}"; test $$status -eq 1

# spare cells of the ECO's top, the used ones held to being wired instead of to the tie-offs
eco13-spare-cells: $(ECO13_USED)
	@mkdir -p $(ITEMS_DIR)
	python3 scripts/spare_cells.py $(ECO13_CHECK_TOP)/final.def $(addprefix --lef ,$(SPARE_LEFS_top)) $(SPARE_MIX) \
	  --spare '$(GRADE_SPARE_PATTERN)' --chains $(ECO13_CHECK_TOP)/scan_chains.json \
	  --max-distance $(SPARE_DISTANCE_top) --used-file $(ECO13_USED) --key spare_cells/$(ECO13_LEVEL) \
	  --items $(ITEMS_DIR)/spare_cells.$(ECO13_LEVEL).items

# Small cases, each with its exit status. A spare listed as used but still on its ties, or a tie listed but
# driving only spares, fails: the list comes from the change table, so the layout does not hold the change.
eco13-spare-cells-cases:
	@cd tests/cases/spare_used && grep -v '^#' cases.txt | while read name def used expected; do \
	  result=$$(python3 ../../../scripts/spare_cells.py $$def.def --lef ../spare_cells/cells.lef $(SPARE_CASE_MIX) \
	    --max-distance 22 --chains ../spare_cells/chains_good.json \
	    $$(for spare in $${used//,/ }; do test $$spare = - || echo --used $$spare; done) 2>&1); status=$$?; \
	  echo "$$name: exit $$status, expected $$expected: $$(grep -m1 '^FAIL' <<< "$$result" || tail -1 <<< "$$result")"; \
	  test $$status -eq $$expected || exit 1; \
	done

# the netlist that equivalence reads, with a used spare kept or not, and lists that name no matched instance
ECO13_DROP_CASES := $(ECO13_BUILD)/drop-cases
eco13-drop-cases:
	@mkdir -p $(ECO13_DROP_CASES)
	@grep -v '^#' tests/cases/drop_ports/cases.txt | while read name keep expected kept; do \
	  rm -f $(ECO13_DROP_CASES)/$$name.v; echo "$${keep#-}" > $(ECO13_DROP_CASES)/$$name.keep; \
	  result=$$(python3 scripts/drop_ports.py tests/cases/drop_ports/mini.v --top mini --port scan_out \
	    --instance 'spare_*' --keep-file $(ECO13_DROP_CASES)/$$name.keep -o $(ECO13_DROP_CASES)/$$name.v 2>&1); \
	  status=$$?; found=$$(grep -q 'spare_0_nand2 (' $(ECO13_DROP_CASES)/$$name.v 2> /dev/null && echo yes || echo no); \
	  echo "$$name: exit $$status, expected $$expected, spare_0_nand2 kept $$found: $$(tail -1 <<< "$$result")"; \
	  test $$status -eq $$expected && { test $$kept = - || test $$found = $$kept; } || exit 1; \
	done

# The bad input at full size: with the used spares left out like the others, the netlist that equivalence
# reads has nets without a driver, and the item must fail, under its key or as a run that was refused.
ECO13_UNKEPT := $(ECO13_CHECK_TOP)/checks/unkept
eco13-equiv-unkept: eco13-inputs $(ECO13_LINK)
	! $(ECO13_MAKE) top-equiv EQUIV_SPARES="--instance '$(GRADE_SPARE_PATTERN)'" CHECKS_top=$(ECO13_UNKEPT) \
	  ITEMS_DIR=$(ECO13_UNKEPT)/items
	@awk -F'\t' '$$1 == "FAIL" && $$2 ~ "^equivalence/$(ECO13_LEVEL)(/run)?$$" {found = 1; print} END {exit !found}' \
	  $(ECO13_UNKEPT)/items/equivalence.$(ECO13_LEVEL).items
	@tail -n 2 $(ECO13_UNKEPT)/equiv/run.log | head -n 1

# every item of the ECO's checks but flat timing, for the pending check
ECO13_ITEM_CHECKS = check_floorplan scan_wiring metal_spacing $(LAYOUT_TARGETS_top) scan_chains scan_shift \
  xcheck_control xcheck_data equivalence chain_description bist_gatesim spare_cells
ECO13_ITEMS = $(foreach check,$(ECO13_ITEM_CHECKS),$(ITEMS_DIR)/$(check).$(ECO13_LEVEL).items)

# Hand-off of release 1.3.1: the grade's slice and the changed top, each mode's constraints from the grade's
# own, and the manifest naming the release, under build/eco13/handoff
.PHONY: handoff-1.3.1
handoff-1.3.1: eco13-inputs $(ECO13_LINK)
	$(ECO13_MAKE) release-handoff RELEASE=1.3.1

# the change's own wires over the placed cells of the channel between slices 6 and 7, every other net's
# wires left out, as the plan shows them
ECO13_PICTURE_AREA := 0 428 110 458
ECO13_PICTURE := doc/img/$(ECO13_LEVEL)_change.png
.PHONY: eco13-picture
eco13-picture: $(ECO13_PICTURE)
$(ECO13_PICTURE): $(ECO13_TOP)/final.def $(ECO13_TOP)/eco_nets.txt scripts/def_keep_wires.py $(FLOW_DIR)/picture_eco.tcl
	python3 scripts/def_keep_wires.py $< $(ECO13_TOP)/eco_nets.txt $(ECO13_TOP)/change_wires.def
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS_top)" DEF=$(ECO13_TOP)/change_wires.def \
	  AREA="$(ECO13_PICTURE_AREA)" WIDTH=2000 PNG=$@ \
	  $(OPENROAD) $(FLOW_DIR)/picture_eco.tcl > $(ECO13_TOP)/picture_change.log 2>&1 || \
	  { tail -20 $(ECO13_TOP)/picture_change.log; exit 1; }
