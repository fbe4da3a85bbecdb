# Release 1.1 as an ECO on the routed top of release 1.0. The RTL, bench and model changes stand as
# patches in eco/, applied to copies under ECO_SOURCES; rtl/, tb/ and model/ stay those of release 1.0.
# ECO_SOURCES is release 1.1 as released, whose RTL the 1.333 GHz grade implements. Release 1.1.1 adds the
# TAP's reset mend (tap_reset/) over it under MENDED_SOURCES, and the ECO, release 1.3.1 and release 1.4
# are made from that copy.
ECO_DIR      := eco
ECO_BUILD    := $(BUILD_DIR)/eco
ECO_SOURCES  := $(ECO_BUILD)/src
ECO_PATCHES  := $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch
ECO_DESIGN   := $(ECO_BUILD)/design.json
MEND_DIR     := tap_reset
MEND_PATCHES := $(MEND_DIR)/rtl.patch $(MEND_DIR)/tb.patch
MENDED_SOURCES := $(ECO_BUILD)/mended/src
MENDED_DESIGN  := $(ECO_BUILD)/mended/design.json

.PHONY: eco-sources
eco-sources: $(ECO_DESIGN) $(MENDED_DESIGN)

# the copies, patched, and a design file that names them
$(ECO_DESIGN): $(ECO_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.sv)
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  d = json.load(open("design.json")); \
	  prefix = lambda p: sys.argv[1] + "/" + p if p.split("/")[0] in ("rtl", "tb", "model") else p; \
	  d["files"] = [prefix(p) for p in d["files"]]; \
	  d["bench"]["files"] = [prefix(p) for p in d["bench"]["files"]]; \
	  d["model"] = prefix(d["model"]); \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_SOURCES) $@

# release 1.1.1: the mend over release 1.1's copy
$(MENDED_DESIGN): $(ECO_DESIGN) $(MEND_PATCHES)
	@rm -rf $(MENDED_SOURCES) && mkdir -p $(MENDED_SOURCES)
	cp -r $(ECO_SOURCES)/. $(MENDED_SOURCES)/
	for patch in $(MEND_PATCHES); do patch -d $(MENDED_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  old, new = sys.argv[1] + "/", sys.argv[2] + "/"; \
	  moved = lambda p: new + p[len(old):] if p.startswith(old) else p; \
	  d = json.load(open(sys.argv[3])); \
	  d["files"] = [moved(p) for p in d["files"]]; \
	  d["bench"]["files"] = [moved(p) for p in d["bench"]["files"]]; \
	  d["model"] = moved(d["model"]); \
	  json.dump(d, open(sys.argv[4], "w"), indent=2)' $(ECO_SOURCES) $(MENDED_SOURCES) $(ECO_DESIGN) $@

# Syntheses with the flow's own script and constraints: of release 1.1's RTL, from which the ECO takes its new
# cells as release 1.1's did, and of the mended RTL, with which equivalence compares the ECO's netlist. The
# TAP's six registers are rectified by hand in the ECO script, so the rest of the change stays release 1.1's.
ECO_TOP    := $(ECO_BUILD)/cna_top
ECO_RTL     = $(call design_files,$(MENDED_DESIGN))
ECO_DELTA_SYNTH := $(ECO_BUILD)/release/synth.v
.PHONY: eco-synth
eco-synth: $(ECO_TOP)/synth.v $(ECO_DELTA_SYNTH)
$(ECO_TOP)/synth.v: $(MENDED_DESIGN) $(SDC_DEPS_top) $(TOOLS_DIR)/synth.tcl
	@mkdir -p $(@D)
	DESIGN=cna_top OUT_DIR=$(@D) RTL_FILES="$(ECO_RTL)" SDC=$(SDC_top) \
	  BLACKBOXES="$(BLACKBOXES_top)" MACRO_LIBS="$(REGFILE_LIB)" \
	  $(call synthesize,$(@D)) || { tail -20 $(@D)/synth.log; exit 1; }
	@grep "FLOW-040" $(@D)/synth.log
$(ECO_DELTA_SYNTH): $(ECO_DESIGN) $(SDC_DEPS_top) $(TOOLS_DIR)/synth.tcl
	@mkdir -p $(@D)
	DESIGN=cna_top OUT_DIR=$(@D) RTL_FILES="$(call design_files,$(ECO_DESIGN))" SDC=$(SDC_top) \
	  BLACKBOXES="$(BLACKBOXES_top)" MACRO_LIBS="$(REGFILE_LIB)" \
	  $(call synthesize,$(@D)) || { tail -20 $(@D)/synth.log; exit 1; }
	@grep "FLOW-040" $(@D)/synth.log

# the netlist delta between release 1.0's synthesis and release 1.1's, for the ECO script
ECO_CELL_LIBS := $(foreach lib,$(LIBS_ss),$(if $(findstring _RVT_,$(lib)),$(if $(findstring _SEQ_,$(lib)),,--liberty $(lib))))
$(ECO_TOP)/delta.tcl: $(ECO_DELTA_SYNTH) $(BUILD_DIR)/cna_top/synth.v $(BUILD_DIR)/cna_top/final.odb scripts/eco_delta.py
	@mkdir -p $(@D)
	python3 scripts/eco_delta.py --old $(BUILD_DIR)/cna_top/synth.v --new $(ECO_DELTA_SYNTH) \
	  --routed $(BUILD_DIR)/cna_top/final.v --top cna_top \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS_top)) $(ECO_CELL_LIBS) --out $@ > $(@D)/delta.log 2>&1 \
	  || { tail -5 $(@D)/delta.log; exit 1; }
	@head -1 $(@D)/delta.log

# the ECO on release 1.0's final top: edits, placement of the new cells and routing of their nets
ECO_SDC := $(CONSTRAINTS_DIR)/cna_top_eco/flow.sdc
ECO_ENV = DESIGN=cna_top SDC=$(ECO_SDC) MACRO_LIBS="$(MACRO_LIBS_top)" MACRO_LEFS="$(MACRO_LEFS_top)" \
  FAST_LIBS="$(LIBS_ff)" MACRO_LIBS_FAST="$(MACRO_LIBS_FAST_top)" CLOCK_TREE_BUILT=1
.PHONY: eco-route
eco-route: $(ECO_TOP)/eco_route.odb
$(ECO_TOP)/eco_route.odb: $(BUILD_DIR)/cna_top/final.odb $(ECO_TOP)/delta.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/setup.tcl \
                          $(FLOW_DIR)/cna_top.tcl $(SDC_DEPS_top) $(ECO_SDC)
	$(ECO_ENV) OUT_DIR=$(@D) STAGE=eco IN_DB=$< ECO_DELTA=$(ECO_TOP)/delta.tcl \
	  $(call layout,$(FLOW_DIR)/eco.tcl,$(@D)/eco.log) || { tail -30 $(@D)/eco.log; exit 1; }

# timing against the start, repair where the ECO left a miss, fill, and the final database
.PHONY: eco-final
eco-final: $(ECO_TOP)/final.odb
$(ECO_TOP)/final.def $(ECO_TOP)/final.v: $(ECO_TOP)/final.odb ;
$(ECO_TOP)/final.odb: $(ECO_TOP)/eco_route.odb $(FLOW_DIR)/eco_final.tcl $(SDC_DEPS_top) $(ECO_SDC)
	$(ECO_ENV) OUT_DIR=$(@D) STAGE=eco_final IN_DB=$< \
	  $(call layout,$(FLOW_DIR)/eco_final.tcl,$(@D)/eco_final.log) || { tail -30 $(@D)/eco_final.log; exit 1; }

# GDS of the ECO's top, merged with the release's slice as the top's own is
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(FLOW_DIR)/gds.py $(BUILD_DIR)/cna_slice/final.gds
	@mkdir -p $(@D)/klayout
	cp $(KLAYOUT_DIR)/asap7.lyt $(KLAYOUT_DIR)/asap7.lyp $(@D)/klayout/
	klayout -zz -r $(FLOW_DIR)/gds.py -rd tech=$(@D)/klayout/asap7.lyt \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_top))" -rd def_file=$(@D)/final.def \
	  -rd top=cna_top -rd gds_files="$(GDS_top)" -rd allow_empty="$(ALLOW_EMPTY)" -rd out=$@ \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@tail -1 $(@D)/gds.log

# Every start cell of the release's top stands in the ECO's top unchanged, but fill under new cells:
# sign-off's frozen check counts no fill, so this check of the project's own covers it.
.PHONY: eco-start-check eco-start-cases
eco-start-check: $(ECO_TOP)/final.odb
	@mkdir -p $(ITEMS_DIR) && rm -f $(ITEMS_DIR)/eco_start.cna_top_eco.items
	python3 scripts/eco_start_check.py $(BUILD_DIR)/cna_top/final.def $(ECO_TOP)/final.def \
	  $(addprefix --lef ,$(CELL_LEFS)) --fill 'FILLER*' --key eco_start/cna_top_eco \
	  --items $(ITEMS_DIR)/eco_start.cna_top_eco.items
ECO_START_CASES := good:0 moved:1 resized:1 removed:1 fill_open:1
eco-start-cases:
	@cd tests/cases/eco_start && for entry in $(ECO_START_CASES); do \
	  result=$$(python3 ../../../scripts/eco_start_check.py start.def $${entry%:*}.def --lef cells.lef \
	    --fill 'FILLER*' 2>&1); status=$$?; \
	  echo "$${entry%:*}: exit $$status, expected $${entry#*:}: $${result##*$$'\n'}"; \
	  test $$status -eq $${entry#*:} || exit 1; \
	done

# the ECO's top through GDS, and the synthesis of the mended RTL that sign-off's equivalence and gate-level
# simulation read; the final stage also writes the placed layout before fill, for the floorplan check
.PHONY: eco
eco: $(ECO_TOP)/final.gds $(ECO_TOP)/synth.v

# The project's checks on the ECO's top are the top's own rules, run on the ECO's build folder under the name
# cna_top_eco. That folder links the release's slice files, so that the slice's traces and items of these
# runs, named cna_slice_eco, stand apart from the release's. Layouts and netlists are taken as built.
ECO_LINK := $(ECO_BUILD)/cna_slice
ECO_SLICE_FILES := synth.v final.odb final.def final.v final.gds abstract
$(ECO_LINK):
	@rm -f $@ && mkdir -p $@
	for file in $(ECO_SLICE_FILES); do ln -sfn ../../cna_slice/$$file $@/$$file; done
ECO_PLACED := $(ECO_TOP)/place.odb $(ECO_TOP)/place.def
$(ECO_PLACED): $(ECO_TOP)/final.odb ;
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_BUILD) ITEMS_DIR=$(ITEMS_DIR) ITEM_top=cna_top_eco \
  ITEM_slice=cna_slice_eco \
  RTL_FILES_top="$(ECO_RTL)" SIGNOFF_OUT_slice=$(BUILD_DIR)/signoff/cna_slice \
  SIGNOFF_OUT_top=$(BUILD_DIR)/signoff/cna_top_eco FLAT_DIR=$(ECO_BUILD)/flat \
  FLAT_CONSTRAINTS=$(CONSTRAINTS_DIR)/cna_top_eco \
  $(foreach file,synth.v final.odb final.def final.v final.gds place.odb place.def,-o $(ECO_TOP)/$(file)) \
  $(foreach file,synth.v final.odb final.def final.v final.gds,-o $(ECO_LINK)/$(file)) \
  $(foreach corner,$(CORNERS),-o $(ECO_LINK)/abstract/cna_slice_$(corner).lib) -o $(ECO_LINK)/abstract/cna_slice.lef
ECO_CHECKS := top-check top-scan-wiring top-metal-spacing top-slvt-share top-aspect-ratio top-slice-channels \
  top-chains top-shift top-xcheck top-xdata top-equiv top-chain-description-check
.PHONY: eco-checks eco-flat-timing eco-chain-description
eco-checks: $(ECO_TOP)/final.gds $(ECO_LINK) $(ECO_PLACED) $(MENDED_DESIGN)
	-$(ECO_MAKE) -k -j 1 $(ECO_CHECKS)
eco-flat-timing: $(ECO_LINK)
	$(ECO_MAKE) flat-timing
eco-chain-description: $(ECO_TOP)/final.gds $(ECO_LINK)
	$(ECO_MAKE) top-chain-description

# The proof behind the ECO's exception on the chains' first flops in func and bist: with SE low, two scan
# flops of the kit's Liberty function that start alike stay alike whatever their scan inputs. The bad case
# leaves SE free.
SCAN_INPUT_LIB := $(filter %_SEQ_RVT_SS_nldm_220123.lib,$(LIBS_ss))
SCAN_INPUT_PROOF = yosys -q -p "read_liberty -ignore_miss_func $(SCAN_INPUT_LIB); read_verilog -sv -formal $(1); \
  prep -top scan_input_proof; flatten; async2sync; chformal -lower; dffunmap; \
  sat -tempinduct -prove-asserts -set-assumes -verify -seq 1"
.PHONY: scan-input-proof scan-input-cases
scan-input-proof:
	@mkdir -p $(ITEMS_DIR) $(BUILD_DIR)/formal
	@TMPDIR=/tmp $(call SCAN_INPUT_PROOF,tests/formal/scan_input_proof.sv) > $(BUILD_DIR)/formal/scan_input.log 2>&1; \
	  status=$$?; if [ $$status -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	  printf '%s\tscan_input_proof/cna_top_eco\ta scan flop ignores its scan input while SE is low (exit %s)\n' \
	    $$result $$status | tee $(ITEMS_DIR)/scan_input_proof.cna_top_eco.items; exit $$status
scan-input-cases:
	@! TMPDIR=/tmp $(call SCAN_INPUT_PROOF,tests/cases/scan_input/free_enable.sv) > /dev/null 2>&1 && \
	  echo "scan enable free: the proof fails"

# The stall count's wrap at 2^32 is beyond the bench, so it is proved on the patched counters. The proof
# starts from any count with the low half's carry flag tied to it, and the cover task shows that the wrap
# and the carry into the upper half are reached. The bad case holds the count at 0xFFFF_FFFF and must
# fail with a counterexample.
STALL_PROOF_DIR = $(ECO_BUILD)/formal
STALL_PROOF = TMPDIR=/tmp sby -f -d $(STALL_PROOF_DIR)/$(1) tests/formal/stall_counter.sby $(1) \
  > $(STALL_PROOF_DIR)/$(1).log 2>&1
.PHONY: eco-stall-proof eco-stall-proof-cases
eco-stall-proof: $(ECO_DESIGN)
	@mkdir -p $(ITEMS_DIR) $(STALL_PROOF_DIR)
	@$(call STALL_PROOF,prove); prove=$$?; $(call STALL_PROOF,cover); cover=$$?; \
	  if [ $$prove -eq 0 ] && [ $$cover -eq 0 ]; then result=PASS; else result=FAIL; fi; \
	  printf '%s\tstall_counter_proof/cna_top_eco\tNTF_STALL_COUNT counts each stalled edge once and wraps, clear and reset first (prove exit %s, cover exit %s)\n' \
	    $$result $$prove $$cover | tee $(ITEMS_DIR)/stall_counter_proof.cna_top_eco.items; test $$result = PASS
eco-stall-proof-cases: $(ECO_DESIGN)
	@mkdir -p $(STALL_PROOF_DIR)
	@$(call STALL_PROOF,saturating); status=$$?; \
	  if [ $$status -eq 2 ] && grep -q "failed assertion" $(STALL_PROOF_DIR)/saturating.log; then \
	    echo "saturating stall count: the proof fails (exit 2)"; \
	  else \
	    echo "saturating stall count: exit $$status, expected a counterexample (exit 2)"; exit 1; \
	  fi

# Hand-off of release 1.1.1: the ECO's top with release 1.0's slice, each mode's constraints from the ECO's
# own, and the manifest naming the release. make handoff-1.0 writes release 1.0's into build/handoff/.
.PHONY: handoff handoff-1.0
handoff: $(ECO_TOP)/final.gds $(ECO_LINK)
	$(ECO_MAKE) release-handoff RELEASE=1.1.1 SDC_top=$(ECO_SDC) MODE_SDC_DIR_top=$(CONSTRAINTS_DIR)/cna_top_eco
handoff-1.0:
	$(MAKE) release-handoff RELEASE=1.0
