# The slice's own bench on the slice's RTL, which checks the BIST hand-over at the slice's pins, with a
# failing macro, and on a copy of the RTL that carries top mutant 103, which the top's ports can't show.

SLICE_BENCH        := tb/cna_slice_tb.sv
SLICE_BENCH_DIR     = $(BUILD_DIR)/slice_bench
SLICE_BENCH_MODELS  = $(SIM_CELL_FILES) $(STDCELL_SIM)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/models/fakeregfile_128x64.sv
SLICE_BENCH_MACRO  ?= u_word_c2_b1
SLICE_BENCH_MUTANT ?= tests/formal/mutants/top_103.patch

# $(call slice_bench,SOURCES,RUN,PLUSARGS): one run on the slice's files under SOURCES, logged in
# SLICE_BENCH_DIR/RUN; the status is zero for a passing run
define slice_bench
	mkdir -p $(SLICE_BENCH_DIR)/$(2); \
	for file in $(SLICE_BENCH_MODELS) $(patsubst rtl/%,$(1)/%,$(RTL_FILES_slice)) $(SLICE_BENCH); do \
	  echo $$file; done > $(SLICE_BENCH_DIR)/$(2)/files.f; \
	$(SIMULATOR) -f $(SLICE_BENCH_DIR)/$(2)/files.f --top $(basename $(notdir $(SLICE_BENCH))) $(3) \
	  > $(SLICE_BENCH_DIR)/$(2)/run.log 2>&1; status=$$?; \
	echo "$(2): exit $$status"; \
	grep -E "^(ERROR|bist run|slice bench|BENCH)" $(SLICE_BENCH_DIR)/$(2)/run.log; \
	test $$status -eq 0 && grep -q "^BENCH PASS" $(SLICE_BENCH_DIR)/$(2)/run.log && \
	  ! grep -q "^BENCH FAIL" $(SLICE_BENCH_DIR)/$(2)/run.log
endef

.PHONY: slice-bench slice-bench-mutant slice-bench-check
slice-bench:
	@$(call slice_bench,rtl,pass,)
	@$(call slice_bench,rtl,fail_macro,+ram_fail=$(SLICE_BENCH_MACRO))

# the mutant must fail on the done timing, not only on some other check
slice-bench-mutant:
	@rm -rf $(SLICE_BENCH_DIR)/mutant && mkdir -p $(SLICE_BENCH_DIR)/mutant && cp -r rtl $(SLICE_BENCH_DIR)/mutant/
	@patch -d $(SLICE_BENCH_DIR)/mutant -p1 -s --no-backup-if-mismatch < $(SLICE_BENCH_MUTANT)
	@! { $(call slice_bench,$(SLICE_BENCH_DIR)/mutant/rtl,mutant,); } || \
	  { echo "top 103: the slice bench passes the mutant"; exit 1; }
	@grep -q "^ERROR.* bist_done sampled high 780 edges after bist_run, expected 785" \
	  $(SLICE_BENCH_DIR)/mutant/run.log || { echo "top 103: the run fails, but not on the done timing"; exit 1; }
	@echo "top 103: killed by the done timing"

# both as keyed items: the bench of the slice, and the mutant that it kills
slice-bench-check:
	@mkdir -p $(ITEMS_DIR) $(SLICE_BENCH_DIR)
	@rm -f $(ITEMS_DIR)/slice_bench.cna_slice.items $(ITEMS_DIR)/mutant_bench.cna_top.items
	@status=0; $(SUBMAKE) slice-bench > $(SLICE_BENCH_DIR)/check.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ]; then result=PASS; text="passes, and names the failing macro $(SLICE_BENCH_MACRO)"; \
	  else result=FAIL; text="exit $$status, see $(SLICE_BENCH_DIR)/check.log"; fi; \
	  printf '%s\tslice_bench/cna_slice\t%s\n' $$result "$$text" | tee $(ITEMS_DIR)/slice_bench.cna_slice.items; \
	  mutant=0; $(SUBMAKE) slice-bench-mutant > $(SLICE_BENCH_DIR)/mutant.log 2>&1 || mutant=$$?; \
	  if [ $$mutant -eq 0 ]; then result=PASS; text="killed by the slice bench: bist_done 780 edges after bist_run"; \
	  else result=FAIL; text="not killed, see $(SLICE_BENCH_DIR)/mutant.log"; fi; \
	  printf '%s\tmutant_bench/cna_top/103\t%s\n' $$result "$$text" | tee $(ITEMS_DIR)/mutant_bench.cna_top.items; \
	  test $$status -eq 0 && test $$mutant -eq 0

# bad inputs: a mutant that the bench can't see, and a failing macro that the slice doesn't have
slice-bench-cases:
	@! $(SUBMAKE) slice-bench-mutant SLICE_BENCH_MUTANT=tests/formal/mutants/top_97.patch \
	  SLICE_BENCH_DIR=$(SLICE_BENCH_DIR)/cases > /dev/null 2>&1 && echo "an equal mutant: the kill fails"
	@! $(SUBMAKE) slice-bench SLICE_BENCH_MACRO=u_word_c2_b9 SLICE_BENCH_DIR=$(SLICE_BENCH_DIR)/cases \
	  > /dev/null 2>&1 && echo "no such macro: the bench fails"
.PHONY: slice-bench-cases
