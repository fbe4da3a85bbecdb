# The netlist of a level is its final.v once the flow writes it, else its place.v; NETLIST_slice and
# NETLIST_top choose another. Each check writes into a folder of its own under build/<design>/checks/, and
# its keyed item into ITEMS_DIR.

SIMULATOR   := poppy sim -nospecify --threads $(THREADS)
EQUIV_WALL  ?= 3600
STDCELL_SIM := $(PLATFORM_DIR)/verilog/stdcell
SIM_CELL_FILES := $(foreach f,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020,\
                    $(STDCELL_SIM)/asap7sc7p5t_$(f).v)

netlist_of     = $(firstword $(wildcard $(BUILD_DIR)/$(1)/final.v) $(BUILD_DIR)/$(1)/place.v)
NETLIST_slice ?= $(call netlist_of,cna_slice)
NETLIST_top   ?= $(call netlist_of,cna_top)
CHECKS_slice  ?= $(BUILD_DIR)/cna_slice/checks
CHECKS_top    ?= $(BUILD_DIR)/cna_top/checks
CHAINS_slice  ?= $(BUILD_DIR)/cna_slice/scan_chains
CHAINS_top    ?= $(BUILD_DIR)/cna_top/scan_chains

# synthesis folders of inner stages for the equivalence proofs; left empty, the proof reruns synthesis
# to write them
EQUIV_STAGES_slice ?=
EQUIV_STAGES_top   ?=

SUBMAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# $(call log_item,CHECK,LEVEL,STATUS,LOG,PASS,FAIL): the item CHECK/DESIGN from the exit status and the
# log's verdict, which also gives the recipe's status; each check first removes its last item
item_file = $(ITEMS_DIR)/$(1).$(ITEM_$(2)).items
log_item = python3 scripts/log_item.py --key $(1)/$(ITEM_$(2)) --status $(3) --log $(strip $(4)) \
  --pass '$(strip $(5))' --fail '$(strip $(6))' --items $(call item_file,$(1),$(2))

CHECKS_ALL := $(foreach l,$(LEVELS),$(l)-chains $(l)-shift $(l)-xcheck $(l)-xdata $(l)-equiv)
CHECKS_BAD := $(foreach l,$(LEVELS),$(l)-shift-cut $(l)-shift-early-strobe $(l)-xcheck-bad $(l)-equiv-bad) chains-cases
.PHONY: checks checks-bad $(CHECKS_ALL) $(CHECKS_BAD) $(foreach l,$(LEVELS),$(l)-shift-run)
checks: $(CHECKS_ALL)
checks-bad: $(CHECKS_BAD)

# scan chains; a level with spare cells names them, so that its spare flops count apart from the chains
CHAIN_VIEWS := $(foreach lef,$(CELL_LEFS) $(REGFILE_LEF),--lef $(lef))
CHAIN_SPARES ?=
# cell functions, so that the wiring between the ports and the chains may pass any logic open in shift
CHAIN_FUNCTIONS := $(foreach lib,$(LIBS_ss),$(if $(findstring _RVT_,$(lib)),--liberty $(lib)))

slice-chains:
	@mkdir -p $(CHECKS_slice)/chains && rm -f $(call item_file,scan_chains,slice)
	python3 scripts/scan_chains.py $(NETLIST_slice) --top cna_slice $(CHAIN_VIEWS) $(CHAIN_FUNCTIONS) --end-lockup \
	  $(CHAIN_SPARES) --json $(CHAINS_slice).json --text $(CHAINS_slice).txt | tee $(CHECKS_slice)/chains/chains.log; \
	  $(call log_item,scan_chains,slice,$${PIPESTATUS[0]},$(CHECKS_slice)/chains/chains.log,\
	    ^SCAN CHAINS PASS,^SCAN CHAINS FAIL)

top-chains: slice-chains
	@mkdir -p $(CHECKS_top)/chains && rm -f $(call item_file,scan_chains,top)
	python3 scripts/scan_chains.py $(NETLIST_top) --top cna_top $(CHAIN_VIEWS) $(CHAIN_FUNCTIONS) --hold test_mode=1 \
	  $(CHAIN_SPARES) --block $(NETLIST_slice) --block-chains $(CHAINS_slice).json \
	  --json $(CHAINS_top).json --text $(CHAINS_top).txt | tee $(CHECKS_top)/chains/chains.log; \
	  $(call log_item,scan_chains,top,$${PIPESTATUS[0]},$(CHECKS_top)/chains/chains.log,\
	    ^SCAN CHAINS PASS,^SCAN CHAINS FAIL)

# the chain check's own cases: the good one passes, each bad one fails
CHAIN_CASES_BAD := cut unbalanced no_lockup no_end_lockup
chains-cases:
	@mkdir -p $(BUILD_DIR)/chains-cases
	@run() { python3 scripts/scan_chains.py tests/cases/mini_$$1.v --top mini --chains 2 --end-lockup \
	    --lef $(word 2,$(CELL_LEFS)) --json $(BUILD_DIR)/chains-cases/$$1.json \
	    --text $(BUILD_DIR)/chains-cases/$$1.txt > $(BUILD_DIR)/chains-cases/$$1.log; }; \
	  run good || { echo "mini_good: the chain check fails"; cat $(BUILD_DIR)/chains-cases/good.log; exit 1; }; \
	  echo "mini_good: passes"; \
	  for case in $(CHAIN_CASES_BAD); do \
	    if run $$case; then echo "mini_$$case: the chain check passes a bad netlist"; exit 1; fi; \
	    echo "mini_$$case: fails: $$(grep -m1 '^error' $(BUILD_DIR)/chains-cases/$$case.log)"; \
	  done

# scan shift through every chain, with the kit's combinational models for all three thresholds and the
# project's sequential models
define shift_models
	@rm -rf $(1)/cells && mkdir -p $(1)/cells
	@for vt in R L SL; do \
	  for file in $(SIM_CELL_FILES) tests/scan/cells_seq.v $(STDCELL_SIM)/empty.v; do \
	    sed "s/_ASAP7_75t_R\([^A-Za-z0-9_]\)/_ASAP7_75t_$${vt}\1/g" $$file > $(1)/cells/$${vt}_$$(basename $$file); \
	  done; \
	done
endef

SHIFT_NETLISTS_slice = $(NETLIST_slice)
SHIFT_NETLISTS_top   = $(NETLIST_slice) $(NETLIST_top)
SHIFT_HOLD_top       := --hold "test_mode=1'b1"

$(foreach l,$(LEVELS),$(l)-shift): %-shift: %-chains
	$(SUBMAKE) $*-shift-run

# a netlist rewritten after its chains were traced would be checked against another's description
SHIFT_FRESH := yes
$(foreach l,$(LEVELS),$(l)-shift-run): %-shift-run:
	@rm -f $(call item_file,scan_shift,$*)
	@test -z "$(SHIFT_FRESH)" || for pair in $(sort $(foreach l,slice $*,$(NETLIST_$(l)):$(CHAINS_$(l)).json)); do \
	  test $${pair#*:} -nt $${pair%%:*} || { echo "$${pair%%:*} is newer than $${pair#*:}"; exit 1; }; \
	done
	$(call shift_models,$(CHECKS_$*)/shift)
	python3 scripts/scan_bench.py $(CHAINS_$*).json --netlist $(NETLIST_$*) $(SHIFT_HOLD_$*) --out-dir $(CHECKS_$*)/shift
	@for file in $(CHECKS_$*)/shift/cells/*.v tests/scan/fakeregfile_128x64.v $(SHIFT_NETLISTS_$*) \
	    tests/scan/scan_shift_tb.sv; do echo $$file; done > $(CHECKS_$*)/shift/files.f
	@start=$$(date +%s); \
	$(SIMULATOR) -I $(CHECKS_$*)/shift -f $(CHECKS_$*)/shift/files.f --top scan_shift_tb $(SHIFT_ARGS) \
	  > $(CHECKS_$*)/shift/shift.log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" | tee -a $(CHECKS_$*)/shift/shift.log; \
	grep -E "^(scan|SCAN|ERROR)" $(CHECKS_$*)/shift/shift.log; \
	$(call log_item,scan_shift,$*,$$status,$(CHECKS_$*)/shift/shift.log,^SCAN SHIFT PASS,SCAN SHIFT FAIL)

# the failing case: one SI pin of the slice left open; the chain check and both shift runs must fail
CUT_CHAIN    := 3
CUT_POSITION := 200
CUT_DIR      := $(CHECKS_slice)/cut
$(foreach l,$(LEVELS),$(l)-shift-cut): %-shift-cut: top-chains
	@mkdir -p $(CUT_DIR)
	python3 tests/cases/cut_scan.py $(NETLIST_slice) $(CHAINS_slice).json --chain $(CUT_CHAIN) \
	  --position $(CUT_POSITION) -o $(CUT_DIR)/cut.v
	! $(SUBMAKE) slice-chains NETLIST_slice=$(CUT_DIR)/cut.v CHAINS_slice=$(CUT_DIR)/scan_chains \
	  CHECKS_slice=$(CUT_DIR) ITEMS_DIR=$(CUT_DIR)/items
	! $(SUBMAKE) $*-shift-run NETLIST_slice=$(CUT_DIR)/cut.v \
	  CHECKS_$*=$(CHECKS_$*)/cut SHIFT_FRESH="" ITEMS_DIR=$(CHECKS_$*)/cut/items

# the protocol's failing case: the first strobe after capture moved one edge earlier, which the bench's
# assertion must reject
EARLY_STROBE_MESSAGE := scan_out strobed before rising clk edge 1 after scan_en rose
$(foreach l,$(LEVELS),$(l)-shift-early-strobe): %-shift-early-strobe: %-chains
	! $(SUBMAKE) $*-shift-run SHIFT_ARGS=+strobe_first_edge \
	  CHECKS_$*=$(CHECKS_$*)/early_strobe ITEMS_DIR=$(CHECKS_$*)/early_strobe/items
	grep -q "$(EARLY_STROBE_MESSAGE)" $(CHECKS_$*)/early_strobe/shift/shift.log || \
	  { echo "$*: the early strobe failed without the protocol assertion"; exit 1; }

# four-state reset check of the RTL, from an unknown start
XCHECK_MODELS := $(SIM_CELL_FILES) $(STDCELL_SIM)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/models/fakeregfile_128x64.sv
XCHECK_BENCH_slice := tests/xcheck/xcheck_slice_tb.sv
XCHECK_BENCH_top   := tests/xcheck/xcheck_top_tb.sv

$(foreach l,$(LEVELS),$(l)-xcheck): %-xcheck:
	@mkdir -p $(CHECKS_$*)/xcheck && rm -f $(call item_file,xcheck_control,$*)
	@for file in $(XCHECK_MODELS) $(RTL_FILES_$*) $(XCHECK_BENCH_$*); do echo $$file; done > $(CHECKS_$*)/xcheck/files.f
	@start=$$(date +%s); \
	$(SIMULATOR) -f $(CHECKS_$*)/xcheck/files.f --top $(basename $(notdir $(XCHECK_BENCH_$*))) $(XCHECK_ARGS) \
	  > $(CHECKS_$*)/xcheck/xcheck.log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" | tee -a $(CHECKS_$*)/xcheck/xcheck.log; \
	grep -E "^(CONTROL|XCHECK CONTROL|ERROR|echoes|reset)" $(CHECKS_$*)/xcheck/xcheck.log; \
	$(call log_item,xcheck_control,$*,$$status,$(CHECKS_$*)/xcheck/xcheck.log,\
	  ^XCHECK CONTROL PASS,XCHECK CONTROL FAIL)

# data outputs while their valid is high, from the same run
$(foreach l,$(LEVELS),$(l)-xdata): %-xdata:
	@rm -f $(call item_file,xcheck_data,$*); log=$(CHECKS_$*)/xcheck/xcheck.log; \
	  test -f $$log || echo "no $$log: make $*-xcheck first"; grep -s "^DATA X" $$log | head -20; \
	  $(call log_item,xcheck_data,$*,0,$$log,^XCHECK DATA PASS,^XCHECK DATA FAIL)

# the bad input: a power-up without one of the resets must fail
XCHECK_OMIT_slice := +omit_reset
XCHECK_OMIT_top   := +omit_reset=axi_rst_n
$(foreach l,$(LEVELS),$(l)-xcheck-bad): %-xcheck-bad:
	! $(SUBMAKE) $*-xcheck CHECKS_$*=$(CHECKS_$*)/bad XCHECK_ARGS=$(XCHECK_OMIT_$*) \
	  ITEMS_DIR=$(CHECKS_$*)/bad/items

# equivalence of the netlist with the RTL; the top's slices are black boxes, compared at their pins, and spare
# cells, which the RTL does not have, leave the netlist's copy
EQUIV_SPARES ?=
EQUIV_LIBS := $(LIBS_ss) $(REGFILE_LIB)
empty :=
space := $(empty) $(empty)
comma := ,
SYNTH_ENV_slice = DESIGN=cna_slice RTL_FILES="$(RTL_FILES_slice)" SDC=$(SDC_slice) BLACKBOXES="$(BLACKBOXES_slice)"
SYNTH_ENV_top   = DESIGN=cna_top RTL_FILES="$(RTL_FILES_top)" SDC=$(SDC_top) BLACKBOXES="$(BLACKBOXES_top)"
CLOCKS_slice    := 'clk'
CLOCKS_top      := 'clk', 'tck'
JOB_EXTRA_slice :=
JOB_EXTRA_top   := "control_rule: off"
HOLD_slice      := scan_en: 0
HOLD_top        := scan_en: 0

# stages from a rerun of synthesis; they only guide the proof, so a rerun that no longer gives the
# layout's netlist is noted and the proof goes on
define equiv_stages
	$(SYNTH_ENV_$(1)) OUT_DIR=$(2)/synth MACRO_LIBS="$(REGFILE_LIB)" EQUIV_STAGES=$(2)/in/stages \
	  gatesyn -e 'rename synthesize base_synthesize' \
	    'proc synthesize {args} {base_synthesize -stages $$::env(EQUIV_STAGES) {*}$$args}' \
	    'source $(TOOLS_DIR)/synth.tcl' \
	  > $(2)/synth/synth.log 2>&1 || { tail -5 $(2)/synth/synth.log; exit 1; }
	@cmp -s $(2)/synth/synth.v $(BUILD_DIR)/$(DESIGN_$(1))/synth.v || \
	  echo "note: synthesis of the present sources differs from $(BUILD_DIR)/$(DESIGN_$(1))/synth.v, so the stages guide less" \
	  | tee $(2)/stages_note.txt
endef

$(foreach l,$(LEVELS),$(l)-equiv): %-equiv:
	@rm -rf $(CHECKS_$*)/equiv $(call item_file,equivalence,$*) && mkdir -p $(CHECKS_$*)/equiv/in $(CHECKS_$*)/equiv/synth
	$(if $(EQUIV_STAGES_$*),cp -r $(EQUIV_STAGES_$*) $(CHECKS_$*)/equiv/in/stages,$(call equiv_stages,$*,$(CHECKS_$*)/equiv))
	gatesyn ref --top $(DESIGN_$*) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  $(foreach box,$(BLACKBOXES_$*),--blackbox $(box)) --remove-port scan_out \
	  --findings $(CHECKS_$*)/equiv/in/ref.findings -o $(CHECKS_$*)/equiv/in/ref.v $(RTL_FILES_$*) \
	  > $(CHECKS_$*)/equiv/ref.log 2>&1 || { tail -5 $(CHECKS_$*)/equiv/ref.log; exit 1; }
	@test $(NETLIST_$*) -nt $(BUILD_DIR)/$(DESIGN_$*)/synth.v || \
	  echo "note: $(NETLIST_$*) is older than $(BUILD_DIR)/$(DESIGN_$*)/synth.v" | tee -a $(CHECKS_$*)/equiv/stages_note.txt
	python3 scripts/drop_ports.py $(NETLIST_$*) --top $(DESIGN_$*) --port scan_out $(EQUIV_SPARES) -o $(CHECKS_$*)/equiv/in/net.v
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(DESIGN_$*)" \
	  "verilog_design2_top: $(DESIGN_$*)" \
	  "liberty_files: ['$(subst $(space),'$(comma)$(space)',$(strip $(EQUIV_LIBS)))']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(CLOCKS_$*)]" \
	  "constants: {$(HOLD_$*)}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  $(JOB_EXTRA_$*) > $(CHECKS_$*)/equiv/job.yaml
	@start=$$(date +%s); \
	cd $$(realpath $(CHECKS_$*)/equiv) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> run.log; \
	tail -15 run.log; cd $(CURDIR) && \
	$(call log_item,equivalence,$*,$$status,$(CHECKS_$*)/equiv/run.log,\
	  Verdict: EQUIVALENT,Verdict: NOT-EQUIVALENT)

# the bad input: one gate of the netlist given another function must fail
$(foreach l,$(LEVELS),$(l)-equiv-bad): %-equiv-bad:
	@mkdir -p $(CHECKS_$*)/equiv_bad
	python3 tests/cases/change_gate.py $(NETLIST_$*) -o $(CHECKS_$*)/equiv_bad/changed.v
	! $(SUBMAKE) $*-equiv NETLIST_$*=$(CHECKS_$*)/equiv_bad/changed.v \
	  CHECKS_$*=$(CHECKS_$*)/equiv_bad ITEMS_DIR=$(CHECKS_$*)/equiv_bad/items
