# BIST through the TAP on the routed netlists of both levels together, the slice's in place of its RTL,
# with the kit's cell models and no timing

BIST_GATESIM_DIR    ?= $(BUILD_DIR)/bist_gatesim
BIST_TESTS          := bist bist_fail
BIST_NETLISTS       ?= $(BUILD_DIR)/cna_slice/final.v $(BUILD_DIR)/cna_top/final.v
BIST_PACKAGES        = $(filter %/cna_pkg.sv,$(RTL_FILES_top))
BIST_OBSERVER       := tb/bist_tap_observer.sv
BIST_EXTRA_PLUSARGS ?=

# the bench's files and each run's plusargs, as the design file lists them
BIST_DESIGN     ?= design.json
BIST_BENCH_FILES = $(shell python3 -c 'import json, sys; \
  print(*json.load(open(sys.argv[1]))["bench"]["files"])' $(BIST_DESIGN))
bist_plusargs    = $(shell python3 -c 'import json, sys; \
  runs = json.load(open(sys.argv[2]))["bench"]["plusargs"]; \
  print(*[run for run in runs if run.split()[0] == "+test=" + sys.argv[1]])' $(1) $(BIST_DESIGN))

.PHONY: bist-gatesim bist-gatesim-cells bist-gatesim-bad $(BIST_TESTS:%=bist-gatesim-%)
bist-gatesim: $(BIST_TESTS:%=bist-gatesim-%)

# The observer (tb/bist_tap_observer.sv) reads the TAP pins as a tester does, so the log shows what each
# scan of IDCODE, BIST_CTRL and BIST_STATUS carried, and times the hand-over at every slice's pins.


# the kit's models, sequential cells included, for all three thresholds
BIST_CELL_FILES = $(SIM_CELL_FILES) $(STDCELL_SIM)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(STDCELL_SIM)/empty.v
bist-gatesim-cells:
	@rm -rf $(BIST_GATESIM_DIR)/cells && mkdir -p $(BIST_GATESIM_DIR)/cells
	@for vt in R L SL; do \
	  for file in $(BIST_CELL_FILES); do \
	    sed "s/_ASAP7_75t_R\([^A-Za-z0-9_]\)/_ASAP7_75t_$${vt}\1/g" $$file \
	      > $(BIST_GATESIM_DIR)/cells/$${vt}_$$(basename $$file); \
	  done; \
	done

$(BIST_TESTS:%=bist-gatesim-%): bist-gatesim-%: bist-gatesim-cells $(BIST_OBSERVER)
	@for netlist in $(BIST_NETLISTS); do test -f $$netlist || { echo "no $$netlist"; exit 1; }; done
	@test -n "$(call bist_plusargs,$*)" || { echo "$(BIST_DESIGN) lists no bench run +test=$*"; exit 1; }
	@rm -rf $(BIST_GATESIM_DIR)/$* && mkdir -p $(BIST_GATESIM_DIR)/$*
	@for file in $(BIST_GATESIM_DIR)/cells/*.v $(BIST_NETLISTS) $(BIST_PACKAGES) $(BIST_BENCH_FILES) \
	    $(BIST_OBSERVER); do echo $$file; done > $(BIST_GATESIM_DIR)/$*/files.f
	@echo "$(call bist_plusargs,$*) $(BIST_EXTRA_PLUSARGS)" > $(BIST_GATESIM_DIR)/$*/plusargs.txt
	@start=$$(date +%s); \
	$(SIMULATOR) -f $(BIST_GATESIM_DIR)/$*/files.f --top cna_tb --top bist_tap_observer \
	  $(call bist_plusargs,$*) $(BIST_EXTRA_PLUSARGS) \
	  > $(BIST_GATESIM_DIR)/$*/$*.log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" | tee -a $(BIST_GATESIM_DIR)/$*/$*.log; \
	grep -E "^(BENCH|ERROR|FIGURE|run |tap|slices|fakeregfile)" $(BIST_GATESIM_DIR)/$*/$*.log; \
	test $$status -eq 0 && grep -q "^BENCH PASS" $(BIST_GATESIM_DIR)/$*/$*.log

# the bad input: the passing run with one macro made to fail must fail
BIST_BAD_MACRO := u_slice_3.u_word_c2_b1
bist-gatesim-bad:
	! $(SUBMAKE) bist-gatesim-bist BIST_GATESIM_DIR=$(BIST_GATESIM_DIR)/bad \
	  BIST_EXTRA_PLUSARGS=+ram_fail=$(BIST_BAD_MACRO)
	grep -q "^ERROR.* fail map .* after a passing run" $(BIST_GATESIM_DIR)/bad/bist/bist.log

# both runs and the bad input, as one keyed item of the top
bist-gatesim-check:
	@mkdir -p $(ITEMS_DIR) $(BIST_GATESIM_DIR) && rm -f $(ITEMS_DIR)/bist_gatesim.$(ITEM_top).items
	@status=0; $(SUBMAKE) bist-gatesim bist-gatesim-bad > $(BIST_GATESIM_DIR)/check.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then result=PASS; text="bist and bist_fail pass on both routed netlists, one more failing macro fails"; \
	  else result=FAIL; text="exit $$status, see $(BIST_GATESIM_DIR)/check.log"; fi; \
	  printf '%s\tbist_gatesim/$(ITEM_top)\t%s\n' $$result "$$text" | tee $(ITEMS_DIR)/bist_gatesim.$(ITEM_top).items; \
	  exit $$status
.PHONY: bist-gatesim-check
