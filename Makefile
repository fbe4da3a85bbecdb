.DEFAULT_GOAL := all

SHELL         := /bin/bash
THREADS       := 4
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR     := build
FLOW_DIR      := flow
TOOLS_DIR     := tools
SDC_HELPERS   := /opt/signoff

include $(TOOLS_DIR)/tools.mk

# levels
LEVELS           := slice top
DESIGN_slice     := cna_slice
DESIGN_top       := cna_top
BLACKBOXES_slice :=
BLACKBOXES_top   := cna_slice
# the name in each check's key; a top built by an ECO is checked under a name of its own
ITEM_slice       := cna_slice
ITEM_top         := cna_top
# where each level's whole sign-off run writes
SIGNOFF_OUT_slice ?= build/signoff/$(ITEM_slice)
SIGNOFF_OUT_top   ?= build/signoff/$(ITEM_top)

# sources as listed in each level's design file, unless given on the command line
design_files     = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
RTL_FILES_slice ?= $(call design_files,designs/cna_slice.json)
RTL_FILES_top   ?= $(call design_files,design.json)
# each level's constraint folder, whose modes are flow, func, bist, shift and capture; a speed grade's folder
# may source the release's files, so both count
CONSTRAINTS_DIR ?= constraints
CONSTRAINTS_slice ?= $(CONSTRAINTS_DIR)/cna_slice
CONSTRAINTS_top   ?= $(CONSTRAINTS_DIR)/cna_top
SDC_slice       ?= $(CONSTRAINTS_slice)/flow.sdc
SDC_top         ?= $(CONSTRAINTS_top)/flow.sdc
SDC_DEPS_slice  := $(sort $(wildcard $(dir $(SDC_slice))*.sdc $(CONSTRAINTS_DIR)/cna_slice/*.sdc))
SDC_DEPS_top    := $(sort $(wildcard $(dir $(SDC_top))*.sdc $(CONSTRAINTS_DIR)/cna_top/*.sdc))

# a level that gates clocks in synthesis names the gate cell, the fewest and most bits behind one gate, and
# the instances whose registers get gates (all where empty)
CLOCK_GATE_CELL ?=
CLOCK_GATE_BITS ?=
CLOCK_GATE_REGISTERS_slice ?=
CLOCK_GATE_REGISTERS_top   ?=

# a speed grade's layout settings, read after the level's own (flow/DESIGN.tcl)
FLOW_SETTINGS_slice ?=
FLOW_SETTINGS_top   ?=

# standard cells at each corner, three thresholds; layout and synthesis work at the slow one
LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,LVT RVT SLVT,\
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_ss    := $(call corner_libs,SS)
LIBS_tt    := $(call corner_libs,TT)
LIBS_ff    := $(call corner_libs,FF)
TECH_LEF   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# macros
REGFILE_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
REGFILE_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SLICE_VIEWS := $(BUILD_DIR)/cna_slice/abstract
MACRO_LIBS_slice := $(REGFILE_LIB)
MACRO_LEFS_slice := $(REGFILE_LEF)
MACRO_LIBS_top   := $(REGFILE_LIB) $(SLICE_VIEWS)/cna_slice_ss.lib
MACRO_LEFS_top   := $(REGFILE_LEF) $(SLICE_VIEWS)/cna_slice.lef
MACRO_LIBS_FAST_slice := $(REGFILE_LIB)
MACRO_LIBS_FAST_top   := $(REGFILE_LIB) $(SLICE_VIEWS)/cna_slice_ff.lib
# The slice's rails and the via stacks on them lie half outside its outline, where its abstract has no
# obstruction: the top's route mend reads the metal that the slice's GDS holds beyond the outline.
BLOCK_OVERHANG_slice :=
BLOCK_OVERHANG_top   := $(SLICE_VIEWS)/cna_slice_overhang.tcl

# Sign-off counts each regfile at the specification's 2.0 mW, so it reads a run-time copy of the kit's
# view whose power groups are removed; timing and pins are the kit's. The flow uses the kit's view.
REGFILE_SIGNOFF_VIEW := $(BUILD_DIR)/views/fakeregfile_128x64.lib
regfile-view: $(REGFILE_SIGNOFF_VIEW)
$(REGFILE_SIGNOFF_VIEW): $(REGFILE_LIB) scripts/regfile_view.py
	@mkdir -p $(@D)
	python3 scripts/regfile_view.py $(REGFILE_LIB) $@
ci signoff: $(REGFILE_SIGNOFF_VIEW)

# flops without a scan twin (set and reset flops only for synchronizers), the platform's
# crowded cells, and the scan stage's own cells
DONT_USE        := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFLQN* SDF* ICG* DHL* DLL*
# layout may size scan flops, clock gates and lockup latches, but adds none
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFLQN* SDFL* ICG* DHL* DLL*

export PLATFORM_DIR THREADS TECH_LEF CELL_LEFS DONT_USE LAYOUT_DONT_USE SDC_HELPERS
export CELL_LIBS := $(LIBS_ss)

# stages, each from the checkpoint of the one before; from the tree on, hold is repaired at the
# fast corner too, and the stages after it read the constraints of a built tree; the route mend reroutes
# the nets that come too close to a hardened block's metal beyond its outline (flow/route_mend.tcl)
STAGES            := floorplan pdn scan_swap place_global scan_stitch place cts grt route route_mend final
PREVIOUS_pdn          := floorplan
PREVIOUS_scan_swap    := pdn
PREVIOUS_place_global := scan_swap
PREVIOUS_scan_stitch  := place_global
PREVIOUS_place        := scan_stitch
PREVIOUS_cts          := place
PREVIOUS_grt          := cts
PREVIOUS_route        := grt
PREVIOUS_route_mend   := route
PREVIOUS_final        := route_mend
TWO_CORNER_STAGES := cts grt route route_mend final
TREE_STAGES       := grt route route_mend final

.PHONY: all clean images check slice-abstract top-drop slice-layers top-layers regfile-view \
        $(foreach l,$(LEVELS),$(l)-synth $(l)-floorplan $(l)-place $(l)-cts $(l)-grt $(l)-route $(l)-gds \
                              $(l)-timing $(l)-check $(l)-clean)
all: slice-gds slice-abstract slice-layers top-gds top-layers top-drop images

define level_rules
$(1)-synth: $(BUILD_DIR)/$(DESIGN_$(1))/synth.v
$(1)-floorplan: $(BUILD_DIR)/$(DESIGN_$(1))/pdn.odb
$(1)-place: $(BUILD_DIR)/$(DESIGN_$(1))/place.odb
$(1)-cts: $(BUILD_DIR)/$(DESIGN_$(1))/cts.odb
$(1)-grt: $(BUILD_DIR)/$(DESIGN_$(1))/grt.odb
$(1)-route: $(BUILD_DIR)/$(DESIGN_$(1))/final.odb
$(1)-gds: $(BUILD_DIR)/$(DESIGN_$(1))/final.gds
$(1)-clean:
	rm -rf $(BUILD_DIR)/$(DESIGN_$(1))

$(BUILD_DIR)/$(DESIGN_$(1))/synth.v: $(RTL_FILES_$(1)) $(SDC_DEPS_$(1)) $(TOOLS_DIR)/synth.tcl
	@test -n "$(RTL_FILES_$(1))" || { echo "no RTL files for $(DESIGN_$(1))"; exit 1; }
	@mkdir -p $$(@D)
	DESIGN=$(DESIGN_$(1)) OUT_DIR=$$(@D) RTL_FILES="$(RTL_FILES_$(1))" SDC=$(SDC_$(1)) \
	  BLACKBOXES="$(BLACKBOXES_$(1))" MACRO_LIBS="$(REGFILE_LIB)" \
	  CLOCK_GATE_CELL="$(CLOCK_GATE_CELL)" CLOCK_GATE_BITS="$(CLOCK_GATE_BITS)" \
	  CLOCK_GATE_REGISTERS="$(CLOCK_GATE_REGISTERS_$(1))" \
	  $$(call synthesize,$$(@D)) || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep "FLOW-040" $$(@D)/synth.log

$(BUILD_DIR)/$(DESIGN_$(1))/floorplan.odb: $(BUILD_DIR)/$(DESIGN_$(1))/synth.v
$(foreach s,$(filter-out floorplan,$(STAGES)),$(BUILD_DIR)/$(DESIGN_$(1))/$(s).odb: $(BUILD_DIR)/$(DESIGN_$(1))/$(PREVIOUS_$(s)).odb
)
$(BUILD_DIR)/$(DESIGN_$(1))/cts.odb: $(FLOW_DIR)/clock_trunk.tcl
$(BUILD_DIR)/$(DESIGN_$(1))/route_mend.odb: $(BLOCK_OVERHANG_$(1))
$(BUILD_DIR)/$(DESIGN_$(1))/%.odb: $(FLOW_DIR)/%.tcl $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/$(DESIGN_$(1)).tcl $(SDC_DEPS_$(1)) \
                                   $(FLOW_SETTINGS_$(1)) $(LAYOUT_HOOK_$(1))
	DESIGN=$(DESIGN_$(1)) OUT_DIR=$$(@D) STAGE=$$* SDC=$(SDC_$(1)) FLOW_SETTINGS="$(FLOW_SETTINGS_$(1))" \
	  LAYOUT_HOOK="$(LAYOUT_HOOK_$(1))" BLOCK_OVERHANG="$(BLOCK_OVERHANG_$(1))" \
	  IN_DB=$$(if $$(PREVIOUS_$$*),$$(@D)/$$(PREVIOUS_$$*).odb) \
	  MACRO_LIBS="$(MACRO_LIBS_$(1))" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	  $$(if $$(filter $$*,$(TWO_CORNER_STAGES)),FAST_LIBS="$(LIBS_ff)" MACRO_LIBS_FAST="$(MACRO_LIBS_FAST_$(1))") \
	  $$(if $$(filter $$*,$(TREE_STAGES)),CLOCK_TREE_BUILT=1) \
	  $$(call layout,$(FLOW_DIR)/$$*.tcl,$$(@D)/$$*.log) || { tail -30 $$(@D)/$$*.log; exit 1; }
endef
$(foreach l,$(LEVELS),$(eval $(call level_rules,$(l))))

# placed timing in each of the level's modes
MODES := func bist shift capture
define timing_rules
$(1)-timing: $(foreach m,$(MODES),$(BUILD_DIR)/$(DESIGN_$(1))/timing_$(m).log)
$(BUILD_DIR)/$(DESIGN_$(1))/timing_%.log: $(BUILD_DIR)/$(DESIGN_$(1))/place.odb $(FLOW_DIR)/timing.tcl
	DESIGN=$(DESIGN_$(1)) OUT_DIR=$$(@D) STAGE=timing MODE=$$* SDC=$(CONSTRAINTS_$(1))/$$*.sdc IN_DB=$$< \
	  FLOW_SETTINGS="$(FLOW_SETTINGS_$(1))" \
	  MACRO_LIBS="$(MACRO_LIBS_$(1))" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	  $$(call layout,$(FLOW_DIR)/timing.tcl,$$@) || { tail -30 $$@; exit 1; }
	@grep -E "^(mode|worst|tns)" $$@
endef
$(foreach l,$(LEVELS),$(eval $(call timing_rules,$(l))))

# the slice's views for the top: its abstract, and a timing view from one session a corner
CORNERS := ss tt ff
slice-abstract: $(foreach c,$(CORNERS),$(SLICE_VIEWS)/cna_slice_$(c).lib)
$(SLICE_VIEWS)/cna_slice_%.lib: $(BUILD_DIR)/cna_slice/final.odb $(BUILD_DIR)/cna_slice/final.gds \
                                $(FLOW_DIR)/abstract.tcl $(SDC_DEPS_slice)
	@mkdir -p $(@D)
	DESIGN=cna_slice OUT_DIR=$(BUILD_DIR)/cna_slice STAGE=abstract SDC=$(SDC_slice) CORNER=$* CELL_LIBS="$(LIBS_$*)" \
	  FLOW_SETTINGS="$(FLOW_SETTINGS_slice)" \
	  CLOCK_TREE_BUILT=1 \
	  IN_DB=$< MACRO_LIBS="$(MACRO_LIBS_slice)" MACRO_LEFS="$(MACRO_LEFS_slice)" \
	  $(call layout,$(FLOW_DIR)/abstract.tcl,$(BUILD_DIR)/cna_slice/abstract_$*.log) || { tail -30 $(BUILD_DIR)/cna_slice/abstract_$*.log; exit 1; }
$(SLICE_VIEWS)/cna_slice.lef: $(SLICE_VIEWS)/cna_slice_ss.lib

# the metal of the slice's GDS beyond its outline, for the top's route mend
$(SLICE_VIEWS)/cna_slice_overhang.tcl: $(BUILD_DIR)/cna_slice/final.gds $(SLICE_VIEWS)/cna_slice.lef \
                                       scripts/block_overhang.py
	python3 scripts/block_overhang.py $(BUILD_DIR)/cna_slice/final.gds --lef $(SLICE_VIEWS)/cna_slice.lef \
	  --cell cna_slice --out $@
$(BUILD_DIR)/cna_top/floorplan.odb: $(SLICE_VIEWS)/cna_slice.lef
$(BUILD_DIR)/cna_top/cts.odb: $(SLICE_VIEWS)/cna_slice_ff.lib

# no signal wire above a level's signal layers in its final DEF
HIGH_LAYERS_slice := M7|M8|M9
HIGH_LAYERS_top   := M8|M9
define layer_rules
$(1)-layers: $(BUILD_DIR)/$(DESIGN_$(1))/final.odb
	@awk '/^NETS /,/^END NETS/' $(BUILD_DIR)/$(DESIGN_$(1))/final.def | grep -E " ($(HIGH_LAYERS_$(1))) " \
	  > $(BUILD_DIR)/$(DESIGN_$(1))/high_wires.txt; \
	  count=$$$$(wc -l < $(BUILD_DIR)/$(DESIGN_$(1))/high_wires.txt); \
	  echo "$(DESIGN_$(1)): $$$$count signal wires on $(HIGH_LAYERS_$(1))"; test $$$$count -eq 0
endef
$(foreach l,$(LEVELS),$(eval $(call layer_rules,$(l))))

# Each project check prints its items, PASS or FAIL under a key CHECK/NAME/..., and writes them to
# ITEMS_DIR/CHECK.DESIGN.items, which scripts/pending_items.py compares with signoff/pending.
ITEMS_DIR := $(BUILD_DIR)/items

# scan wiring: the routed length of the wire that carries scan data, against each level's routed wire
SCAN_WIRING_LIMIT := 4
define scan_wiring_rules
$(1)-scan-wiring: $(BUILD_DIR)/$(DESIGN_$(1))/final.odb scripts/scan_wiring.py
	@mkdir -p $(ITEMS_DIR) && rm -f $(ITEMS_DIR)/scan_wiring.$(ITEM_$(1)).items
	python3 scripts/scan_wiring.py $(BUILD_DIR)/$(DESIGN_$(1))/final.def \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$(1))) \
	  --limit $(SCAN_WIRING_LIMIT) --json $(BUILD_DIR)/$(DESIGN_$(1))/scan_wiring.json \
	  --key scan_wiring/$(ITEM_$(1)) --items $(ITEMS_DIR)/scan_wiring.$(ITEM_$(1)).items \
	  | tee $(BUILD_DIR)/$(DESIGN_$(1))/scan_wiring.log; exit $$$${PIPESTATUS[0]}
endef
$(foreach l,$(LEVELS),$(eval $(call scan_wiring_rules,$(l))))
scan-wiring: $(foreach l,$(LEVELS),$(l)-scan-wiring)

# The measurement on small cases, each with its exit status: under the limit with a long scan-enable
# tree or a long functional wire that carries scan data, over it in a chain's stitching or a block's
# feeds, and broken inputs.
SCAN_WIRING_CASES := under:0 long_enable:0 merged:0 over:1 feeds:1 \
                     truncated:2 unknown_master:2 unknown_pin:2 no_nets:2 unrouted:2
scan-wiring-cases:
	@cd tests/cases/scan_wiring && for entry in $(SCAN_WIRING_CASES); do \
	  result=$$(python3 ../../../scripts/scan_wiring.py $${entry%:*}.def --lef tech.lef --lef cells.lef --limit 4 2>&1); \
	  status=$$?; echo "$${entry%:*}: exit $$status, expected $${entry#*:}: $${result##*$$'\n'}"; \
	  test $$status -eq $${entry#*:} || exit 1; \
	done
.PHONY: scan-wiring slice-scan-wiring top-scan-wiring scan-wiring-cases

# Gaps under 18 nm on M2 and M3, the router's lower layers, on each level's whole GDS: the kit's deck drops a
# marker there that touches an edge of 36 nm or less, such as a wire's end or a via's landing, and sign-off
# reads only some windows of a large die (the README, section Checks that stand in for sign-off).
METAL_SPACING_LAYERS := M2 M3
define metal_spacing_rules
$(1)-metal-spacing: $(BUILD_DIR)/$(DESIGN_$(1))/final.gds scripts/metal_spacing.py
	@mkdir -p $(ITEMS_DIR) && rm -f $(ITEMS_DIR)/metal_spacing.$(ITEM_$(1)).items
	python3 scripts/metal_spacing.py $(BUILD_DIR)/$(DESIGN_$(1))/final.gds --top $(DESIGN_$(1)) \
	  $(addprefix --layer ,$(METAL_SPACING_LAYERS)) --threads $(THREADS) --key metal_spacing/$(ITEM_$(1)) \
	  --items $(ITEMS_DIR)/metal_spacing.$(ITEM_$(1)).items | tee $(BUILD_DIR)/$(DESIGN_$(1))/metal_spacing.log; \
	  exit $$$${PIPESTATUS[0]}
endef
$(foreach l,$(LEVELS),$(eval $(call metal_spacing_rules,$(l))))
metal-spacing: $(foreach l,$(LEVELS),$(l)-metal-spacing)

# The measurement on small layouts that tests/cases/metal_spacing/make_cases.py writes, each with its exit
# status: gaps at 18 nm and more, a wire's end 12 nm from another's side, two sides 14 nm apart (the kit's
# deck reports neither, since each marker touches a wire's 18 nm end), two corners 12 nm apart, and inputs
# that it cannot read.
METAL_SPACING_CASES := good:0 short_edge:1 long_edge:1 corner:1 no_layer:2 truncated:2 missing:2
METAL_SPACING_CASE_DIR := $(BUILD_DIR)/metal-spacing-cases
metal-spacing-cases:
	@rm -rf $(METAL_SPACING_CASE_DIR) && mkdir -p $(METAL_SPACING_CASE_DIR)
	python3 tests/cases/metal_spacing/make_cases.py $(METAL_SPACING_CASE_DIR)
	@for entry in $(METAL_SPACING_CASES); do \
	  result=$$(python3 scripts/metal_spacing.py $(METAL_SPACING_CASE_DIR)/$${entry%:*}.gds --layer M2 --layer M3 \
	    2>&1); status=$$?; echo "$${entry%:*}: exit $$status, expected $${entry#*:}: $${result##*$$'\n'}"; \
	  test $$status -eq $${entry#*:} || exit 1; \
	done
.PHONY: metal-spacing metal-spacing-cases slice-metal-spacing top-metal-spacing

# targets that sign-off does not measure, on each routed level
LAYOUT_TARGETS_slice := slvt_share
LAYOUT_TARGETS_top   := slvt_share aspect_ratio slice_channels
TARGET_LIMITS_slvt_share     := --max 35
TARGET_LIMITS_aspect_ratio   := --min 3.5 --max 4.5
TARGET_LIMITS_slice_channels := --block cna_slice --max 10
define layout_target_rules
$(1)-$(subst _,-,$(2)): $(BUILD_DIR)/$(DESIGN_$(1))/final.odb scripts/layout_targets.py
	@mkdir -p $(ITEMS_DIR) && rm -f $(ITEMS_DIR)/$(2).$(ITEM_$(1)).items
	python3 scripts/layout_targets.py $(2) $(BUILD_DIR)/$(DESIGN_$(1))/final.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS_$(1))) $(TARGET_LIMITS_$(2)) \
	  --key $(2)/$(ITEM_$(1)) --items $(ITEMS_DIR)/$(2).$(ITEM_$(1)).items
endef
$(foreach l,$(LEVELS),$(foreach t,$(LAYOUT_TARGETS_$(l)),$(eval $(call layout_target_rules,$(l),$(t)))))
LAYOUT_TARGET_CHECKS := $(foreach l,$(LEVELS),$(addprefix $(l)-,$(subst _,-,$(LAYOUT_TARGETS_$(l)))))
layout-targets: $(LAYOUT_TARGET_CHECKS)

# each on small cases, with its exit status: within the target, beyond it, and an input it cannot measure
TARGET_CASES_slvt_share     := under:0 over:1 unknown_master:2
TARGET_CASES_aspect_ratio   := tall:0 wide:1 no_die:2
TARGET_CASES_slice_channels := pitch:0 wide_gap:1 single:2
layout-target-cases:
	@cd tests/cases && $(foreach check,slvt_share aspect_ratio slice_channels,for entry in $(TARGET_CASES_$(check)); do \
	  result=$$(python3 ../../scripts/layout_targets.py $(check) $(check)/$${entry%:*}.def --lef $(check)/cells.lef \
	    $(TARGET_LIMITS_$(check)) 2>&1); status=$$?; \
	  echo "$(check)/$${entry%:*}: exit $$status, expected $${entry#*:}: $$result"; \
	  test $$status -eq $${entry#*:} || exit 1; \
	done;)
.PHONY: layout-targets layout-target-cases $(LAYOUT_TARGET_CHECKS)

# early drop analysis of the top's grid
top-drop: $(BUILD_DIR)/cna_top/power_drop.log
$(BUILD_DIR)/cna_top/power_drop.log: $(BUILD_DIR)/cna_top/place.odb $(FLOW_DIR)/power_drop.tcl
	DESIGN=cna_top OUT_DIR=$(@D) STAGE=power_drop SDC=$(SDC_top) IN_DB=$< FLOW_SETTINGS="$(FLOW_SETTINGS_top)" \
	  MACRO_LIBS="$(MACRO_LIBS_top)" MACRO_LEFS="$(MACRO_LEFS_top)" \
	  $(call layout,$(FLOW_DIR)/power_drop.tcl,$@) || { tail -30 $@; exit 1; }
	@grep -E "bumps|Worst|Average|drop" $@

# GDS: the kit's cells merged into the final DEF by KLayout, from a run-time copy of the
# platform's technology that is given the LEF files by their full paths, because it reads relative
# ones from the DEF's folder; the regfile has no layout
KLAYOUT_DIR := $(PLATFORM_DIR)/KLayout
CELL_GDS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_slice   := $(CELL_GDS)
GDS_top     := $(BUILD_DIR)/cna_slice/final.gds $(CELL_GDS)
ALLOW_EMPTY := fakeregfile_.*

# The GDS is streamed from the DEF that the final stage writes beside its database, and again
# after every new database. The slice's route target and its views take the GDS along, so a
# slice rebuilt for the top never leaves an older GDS behind.
define gds_rules
$(BUILD_DIR)/$(DESIGN_$(1))/final.def: $(BUILD_DIR)/$(DESIGN_$(1))/final.odb ;
$(BUILD_DIR)/$(DESIGN_$(1))/final.gds: $(BUILD_DIR)/$(DESIGN_$(1))/final.odb $(BUILD_DIR)/$(DESIGN_$(1))/final.def \
                                       $(FLOW_DIR)/gds.py $(filter %final.gds,$(GDS_$(1)))
	@mkdir -p $$(@D)/klayout
	cp $(KLAYOUT_DIR)/asap7.lyt $(KLAYOUT_DIR)/asap7.lyp $$(@D)/klayout/
	klayout -zz -r $(FLOW_DIR)/gds.py -rd tech=$$(@D)/klayout/asap7.lyt \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$(1)))" -rd def_file=$$(@D)/final.def \
	  -rd top=$(DESIGN_$(1)) -rd gds_files="$(GDS_$(1))" -rd allow_empty="$(ALLOW_EMPTY)" -rd out=$$@ \
	  > $$(@D)/gds.log 2>&1 || { tail -20 $$(@D)/gds.log; exit 1; }
	@tail -1 $$(@D)/gds.log
endef
$(foreach l,$(LEVELS),$(eval $(call gds_rules,$(l))))
slice-route: $(BUILD_DIR)/cna_slice/final.gds

# pictures and the floorplan check, with the open tools on the DEF
OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -threads $(THREADS) -exit
UTILIZATION_MAX := 0.63

images: $(foreach l,$(LEVELS),doc/img/$(ITEM_$(l))_placed.png doc/img/$(ITEM_$(l))_routed.png)
check: $(foreach l,$(LEVELS),$(l)-check)

define view_rules
doc/img/$(ITEM_$(1))_placed.png: $(BUILD_DIR)/$(DESIGN_$(1))/place.odb $(FLOW_DIR)/picture.tcl
	DEF=$(BUILD_DIR)/$(DESIGN_$(1))/place.def PNG=$$@ WIDTH=$(PICTURE_WIDTH_$(1)) MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	  $(OPENROAD) $(FLOW_DIR)/picture.tcl > $(BUILD_DIR)/$(DESIGN_$(1))/picture.log 2>&1

doc/img/$(ITEM_$(1))_routed.png: $(BUILD_DIR)/$(DESIGN_$(1))/final.odb $(FLOW_DIR)/picture.tcl
	DEF=$(BUILD_DIR)/$(DESIGN_$(1))/final.def PNG=$$@ WIDTH=$(PICTURE_WIDTH_$(1)) MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	  $(OPENROAD) $(FLOW_DIR)/picture.tcl > $(BUILD_DIR)/$(DESIGN_$(1))/picture_routed.log 2>&1

$(1)-check: $(BUILD_DIR)/$(DESIGN_$(1))/place.odb
	@mkdir -p $(ITEMS_DIR) && rm -f $(ITEMS_DIR)/check_floorplan.$(ITEM_$(1)).items
	DEF=$(BUILD_DIR)/$(DESIGN_$(1))/place.def SETTINGS="$(FLOW_DIR)/$(DESIGN_$(1)).tcl $(FLOW_SETTINGS_$(1))" \
	  MACRO_LEFS="$(MACRO_LEFS_$(1))" UTILIZATION_MAX=$(UTILIZATION_MAX) \
	  ITEMS=$(ITEMS_DIR)/check_floorplan.$(ITEM_$(1)).items ITEM_NAME=$(ITEM_$(1)) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/$(DESIGN_$(1))/check.log | grep -v "^\[INFO"; \
	  exit $$$${PIPESTATUS[0]}
endef
PICTURE_WIDTH_slice := 640
PICTURE_WIDTH_top   := 400
$(foreach l,$(LEVELS),$(eval $(call view_rules,$(l))))

# scan-chain descriptions of the routed levels, kept in doc/chains: chain-description writes them and
# chain-description-check fails where a routed level's chains differ from them
CHAIN_DOCS        := doc/chains
chain_trace        = $(BUILD_DIR)/$(DESIGN_$(1))/chain_description
CHAIN_TRACE_slice := --end-lockup
CHAIN_TRACE_top    = --hold test_mode=1 --block $(BUILD_DIR)/cna_slice/final.v --block-chains $(call chain_trace,slice).json
CHAIN_BLOCKS_top   = --block-chains $(call chain_trace,slice).json
chain_description  = python3 scripts/chain_description.py $(1) $(call chain_trace,$(2)).json $(CHAIN_BLOCKS_$(2)) \
  --def $(BUILD_DIR)/$(DESIGN_$(2))/final.def --scandef $(CHAIN_DOCS)/$(ITEM_$(2)).scandef \
  --table $(CHAIN_DOCS)/$(ITEM_$(2)).rst

# a trace that fails leaves no description, which the next step reports
.PHONY: chain-description chain-description-check chain-description-cases top-chain-description \
        top-chain-description-check $(foreach l,$(LEVELS),$(l)-chain-trace)
$(foreach l,$(LEVELS),$(l)-chain-trace): %-chain-trace:
	@rm -f $(call chain_trace,$*).json
	@python3 scripts/scan_chains.py $(BUILD_DIR)/$(DESIGN_$*)/final.v --top $(DESIGN_$*) $(CHAIN_VIEWS) \
	  $(CHAIN_FUNCTIONS) $(CHAIN_TRACE_$*) $(CHAIN_SPARES) --json $(call chain_trace,$*).json --text $(call chain_trace,$*).txt \
	  > $(call chain_trace,$*).log 2>&1; tail -1 $(call chain_trace,$*).log
top-chain-trace: slice-chain-trace

chain-description: top-chain-trace
	@mkdir -p $(CHAIN_DOCS)
	$(call chain_description,write,slice)
	$(call chain_description,write,top)

# the top's alone, for a top built by an ECO on the same slice
top-chain-description: top-chain-trace
	@mkdir -p $(CHAIN_DOCS)
	$(call chain_description,write,top)
top-chain-description-check: top-chain-trace
	@mkdir -p $(ITEMS_DIR) && rm -f $(ITEMS_DIR)/chain_description.$(ITEM_top).items
	$(call chain_description,compare,top) --key chain_description/$(ITEM_top) \
	  --items $(ITEMS_DIR)/chain_description.$(ITEM_top).items

chain-description-check: top-chain-trace
	@mkdir -p $(ITEMS_DIR); status=0; \
	  rm -f $(ITEMS_DIR)/chain_description.$(ITEM_slice).items $(ITEMS_DIR)/chain_description.$(ITEM_top).items; \
	  $(call chain_description,compare,slice) --key chain_description/$(ITEM_slice) --items $(ITEMS_DIR)/chain_description.$(ITEM_slice).items || status=1; \
	  $(call chain_description,compare,top) --key chain_description/$(ITEM_top) --items $(ITEMS_DIR)/chain_description.$(ITEM_top).items || status=1; \
	  exit $$status

# the comparison on two small netlists, each case with its exit status: the good descriptions, one with two
# cells swapped and one with a chain cut short
CHAIN_CASES      := tests/cases/chain_description
CHAIN_CASE_DIR    = $(BUILD_DIR)/chain-description-cases
CHAIN_CASE_LIST  := mini:mini:0 mini_top:mini_top:0 mini:mini_swapped:1 mini:mini_cut:1
chain-description-cases:
	@mkdir -p $(CHAIN_CASE_DIR)
	@python3 scripts/scan_chains.py tests/cases/mini_good.v --top mini --chains 2 --end-lockup \
	  --lef $(word 2,$(CELL_LEFS)) $(CHAIN_FUNCTIONS) --hold test_mode=1 \
	  --json $(CHAIN_CASE_DIR)/mini.json --text $(CHAIN_CASE_DIR)/mini.txt > $(CHAIN_CASE_DIR)/mini.log
	@python3 scripts/scan_chains.py $(CHAIN_CASES)/mini_top.v --top mini_top --chains 1 \
	  --lef $(word 2,$(CELL_LEFS)) $(CHAIN_FUNCTIONS) --hold test_mode=1 \
	  --block tests/cases/mini_good.v --block-chains $(CHAIN_CASE_DIR)/mini.json \
	  --json $(CHAIN_CASE_DIR)/mini_top.json --text $(CHAIN_CASE_DIR)/mini_top.txt > $(CHAIN_CASE_DIR)/mini_top.log
	@for entry in $(CHAIN_CASE_LIST); do \
	  IFS=: read trace file expected <<< "$$entry"; \
	  result=$$(python3 scripts/chain_description.py compare $(CHAIN_CASE_DIR)/$$trace.json \
	    --block-chains $(CHAIN_CASE_DIR)/mini.json --scandef $(CHAIN_CASES)/$$file.scandef \
	    --table $(CHAIN_CASES)/$$trace.rst); status=$$?; \
	  echo "$$file: exit $$status, expected $$expected: $${result##*$$'\n'}"; \
	  test $$status -eq $$expected || exit 1; \
	done

# The proof behind the false path from the fail registers to the slice chains' scan_out ports: whatever
# those registers hold, each port carries its slice's scan data or zero. The bad case swaps the select.
SCAN_SELECT_PROOF = yosys -q -p "read_verilog -sv -formal rtl/cna_feed.sv $(1) tests/formal/cells.v \
  tests/formal/scan_select_proof.sv; prep -top scan_select_proof; flatten; chformal -lower; \
  sat -prove-asserts -verify -seq 1"
.PHONY: scan-select-proof scan-select-cases
scan-select-proof:
	@mkdir -p $(ITEMS_DIR) $(BUILD_DIR)/formal
	@$(call SCAN_SELECT_PROOF,rtl/cna_scan_select.sv) > $(BUILD_DIR)/formal/scan_select.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	  printf '%s\tscan_select_proof/cna_top\tthe fail registers never reach scan_out 8 to 71 (exit %s)\n' \
	    $$result $$status | tee $(ITEMS_DIR)/scan_select_proof.cna_top.items; exit $$status
scan-select-cases:
	@! $(call SCAN_SELECT_PROOF,tests/cases/scan_select/swapped.sv) > /dev/null 2>&1 && \
	  echo "swapped select: the proof fails"

# drop maps from each level's sign-off run, red at the level's share of the drop target
DROP_LIMIT_slice := 0.4
DROP_LIMIT_top   := 2.0
DROP_BIN_slice   := 1
DROP_BIN_top     := 2
drop-maps: $(foreach l,$(LEVELS),doc/img/$(ITEM_$(l))_drop.png)
define drop_rules
doc/img/$(ITEM_$(1))_drop.png: $(SIGNOFF_OUT_$(1))/ir/VDD.voltage.csv $(SIGNOFF_OUT_$(1))/ir/VSS.voltage.csv \
                             scripts/drop_map.py
	python3 scripts/drop_map.py --power $$(word 1,$$^) --ground $$(word 2,$$^) --volts 0.7 \
	  --def $(BUILD_DIR)/$(DESIGN_$(1))/final.def --limit $(DROP_LIMIT_$(1)) --bin $(DROP_BIN_$(1)) --out $$@
endef
$(foreach l,$(LEVELS),$(eval $(call drop_rules,$(l))))
.PHONY: drop-maps

clean: $(foreach l,$(LEVELS),$(l)-clean)
include eco.mk
include grade.mk
include eco13.mk
include lp.mk
include lp_formal.mk
include $(TOOLS_DIR)/workload_activity.mk
include power.mk
include clock_slew.mk
include mutants.mk
include ci.mk
include $(TOOLS_DIR)/checks.mk
include handoff.mk
include $(TOOLS_DIR)/gatesim.mk
include $(TOOLS_DIR)/slice_bench.mk
include $(TOOLS_DIR)/bench_cases.mk
include $(TOOLS_DIR)/release_bench.mk
