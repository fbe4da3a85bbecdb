# The bench's reset, configuration and TAP reset runs on releases 1.1.1 and 1.3.1, each on its patched RTL and
# on its routed netlists of both levels together, at the release's clock. Netlists are taken as built.

RELEASE_BENCH_DIR   = $(BUILD_DIR)/release_bench
RELEASE_BENCH_RUNS := config axi_reset reset_min tap_reset
BENCH_RELEASES     := 1.1.1 1.3.1

# each release's design file, clock, routed netlists (the slice's first), and the ID and TICK_DIV it resets to
RELEASE_DESIGN_1.1.1    = $(MENDED_DESIGN)
RELEASE_PERIOD_1.1.1   := 0.8
RELEASE_NETLISTS_1.1.1  = $(BUILD_DIR)/cna_slice/final.v $(ECO_TOP)/final.v
RELEASE_ID_1.1.1       := 0x434e0101
RELEASE_TICK_DIV_1.1.1 := 124

RELEASE_DESIGN_1.3.1    = $(ECO13_GRADE_DESIGN)
RELEASE_PERIOD_1.3.1    = $(GRADE_PERIOD)
RELEASE_NETLISTS_1.3.1  = $(GRADE_BUILD)/cna_slice/final.v $(ECO13_TOP)/final.v
RELEASE_ID_1.3.1       := 0x434e0103
RELEASE_TICK_DIV_1.3.1 := 132

RELEASE_BENCH_NETLISTS = $(foreach release,$(BENCH_RELEASES),$(RELEASE_NETLISTS_$(release)))

# $(call release_folder,BENCH,RELEASE,SOURCE,FOLDER,RUNS): in FOLDER, the file list of release BENCH's bench on
# release RELEASE's rtl or netlist, the runs' plusargs as BENCH's design file lists them, with BENCH's clock
# where a line has none, and the ID and TICK_DIV reset that BENCH's bench expects
release_folder = mkdir -p $(4) && python3 -c 'import json, re, sys; \
  folder, bench_file, design_file, source, period, runs = sys.argv[1:7]; \
  bench, design = json.load(open(bench_file)), json.load(open(design_file)); \
  package = [path for path in bench["files"] if path.endswith("/cna_pkg.sv")]; \
  files = sys.argv[7:] + (design["files"] if source == "rtl" else package) + bench["bench"]["files"]; \
  open(folder + "/files.f", "w").write("\n".join(files) + "\n"); \
  listed = {line.split()[0][len("+test="):]: line for line in bench["bench"]["plusargs"]}; \
  missing = [run for run in runs.split() if run not in listed]; \
  missing and sys.exit("%s lists no bench run %s" % (bench_file, " ".join(missing))); \
  open(folder + "/plusargs.txt", "w").write("".join("%s %s%s\n" % (run, listed[run], \
    "" if "+period_ns=" in listed[run] else " +period_ns=" + period) for run in runs.split())); \
  text = open([path for path in bench["bench"]["files"] if path.endswith("/cna_tb.sv")][0]).read(); \
  found = [re.search(pattern + r"32.h([0-9A-Fa-f_]+);", text) for pattern in (r"REG_ID:\s*return ", r"TICK_DIV_RESET = ")]; \
  None in found and sys.exit("no ID or TICK_DIV reset value in the bench of " + bench_file); \
  value = [int(match.group(1).replace("_", ""), 16) for match in found]; \
  open(folder + "/bench.txt", "w").write("0x%08x %d\n" % tuple(value))' \
  $(4) $(RELEASE_DESIGN_$(1)) $(RELEASE_DESIGN_$(2)) $(3) $(RELEASE_PERIOD_$(1)) '$(5)' \
  $(if $(filter rtl,$(3)),$(BENCH_MODELS),$(RELEASE_BENCH_DIR)/cells/*.v $(RELEASE_NETLISTS_$(2)))

# Shell functions of the recipes: bench_run runs one run of a folder, and bench_value gives the ID or TICK_DIV
# that it read. The bench prints a register's value only where it differs from the bench's own, so a run that
# ended with no such error, and no errors left unprinted, read the bench's value.
define release_bench_shell
bench_run() { \
  log=$$1/$$2.log; args=$$(sed -n "s/^$$2 //p" $$1/plusargs.txt); \
  start=$$(date +%s); \
  $(BENCH_SIM) -f $$1/files.f --top cna_tb $$args < /dev/null > $$log 2>&1; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); echo "$$seconds s" >> $$log; \
}; \
bench_value() { \
  case $$3 in id) address=000; field=1;; tick_div) address=008; field=2;; esac; \
  value=$$(sed -n "s/^ERROR .*: register $$address reads \([0-9a-fA-F]*\), expected .*/\1/p" $$2 | head -1); \
  if [ -n "$$value" ]; then if [ $$3 = id ]; then echo 0x$$value; else echo $$((16#$$value)); fi; \
  elif grep -q '^run .* errors$$' $$2 && ! grep -q '^further errors' $$2; then cut -d' ' -f$$field $$1/bench.txt; \
  else echo -; fi; \
}
endef

.PHONY: release-bench release-bench-cells release-bench-cases

release-bench-cells:
	@$(SUBMAKE) bist-gatesim-cells BIST_GATESIM_DIR=$(RELEASE_BENCH_DIR)

# every run of each release on its RTL and netlists, one after the other, and the table
RELEASE_BENCH_COUNT = $(words $(foreach release,$(BENCH_RELEASES),$(foreach source,rtl netlist,$(RELEASE_BENCH_RUNS))))
release-bench: $(MENDED_DESIGN) $(ECO13_GRADE_DESIGN) release-bench-cells
	@for netlist in $(RELEASE_BENCH_NETLISTS); do test -f $$netlist || { echo "no $$netlist"; exit 1; }; done
	@rm -rf $(addprefix $(RELEASE_BENCH_DIR)/,$(BENCH_RELEASES) summary.txt)
	@$(foreach release,$(BENCH_RELEASES),$(foreach source,rtl netlist,\
	  $(call release_folder,$(release),$(release),$(source),$(RELEASE_BENCH_DIR)/$(release)/$(source),$(RELEASE_BENCH_RUNS)) &&) \
	  echo $(RELEASE_ID_$(release)) $(RELEASE_TICK_DIV_$(release)) > $(RELEASE_BENCH_DIR)/$(release)/release.txt &&) true
	@$(release_bench_shell); \
	  table=$(RELEASE_BENCH_DIR)/summary.txt; failed=0; runs=0; total=0; \
	  printf 'release\tsource\trun\tresult\tID\tTICK_DIV\tperiod\tseconds\n' > $$table; \
	  for release in $(BENCH_RELEASES); do for source in rtl netlist; do for run in $(RELEASE_BENCH_RUNS); do \
	    folder=$(RELEASE_BENCH_DIR)/$$release/$$source; \
	    bench_run $$folder $$run; runs=$$((runs + 1)); total=$$((total + seconds)); \
	    id=$$(bench_value $$folder $$log id); tick_div=$$(bench_value $$folder $$log tick_div); \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && \
	      [ "$$id $$tick_div" = "$$(cat $(RELEASE_BENCH_DIR)/$$release/release.txt)" ]; then \
	      result=PASS; \
	    else \
	      result=FAIL; failed=$$((failed + 1)); \
	      echo "FAIL $$release $$source $$run: exit $$status, ID $$id, TICK_DIV $$tick_div: $$(grep -m1 '^ERROR' $$log || echo no error printed)"; \
	    fi; \
	    printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $$release $$source $$run $$result $$id $$tick_div \
	      $$(sed -n "s/^$$run .*+period_ns=\([0-9.]*\).*/\1/p" $$folder/plusargs.txt) $$seconds >> $$table; \
	  done; done; done; \
	  echo "# a value with no error line in the run's log is the one that the bench expects and every read matched" >> $$table; \
	  cat $$table; \
	  echo "release bench: $$runs runs, $$((runs - failed)) pass, $$failed fail, $$total s; table in $$table"; \
	  test $$runs -eq $(RELEASE_BENCH_COUNT) && test $$failed -eq 0

# The bad input: each release's bench on the other's routed netlists must fail on the ID or TICK_DIV it reads.
RELEASE_BENCH_CASES := 1.3.1:1.1.1 1.1.1:1.3.1
case_bench          = $(firstword $(subst :, ,$(1)))
case_netlist        = $(lastword $(subst :, ,$(1)))
case_folder         = $(RELEASE_BENCH_DIR)/cases/bench_$(call case_bench,$(1))_on_$(call case_netlist,$(1))
release-bench-cases: $(MENDED_DESIGN) $(ECO13_GRADE_DESIGN) release-bench-cells
	@for netlist in $(RELEASE_BENCH_NETLISTS); do test -f $$netlist || { echo "no $$netlist"; exit 1; }; done
	@rm -rf $(RELEASE_BENCH_DIR)/cases
	@$(foreach case,$(RELEASE_BENCH_CASES),\
	  $(call release_folder,$(call case_bench,$(case)),$(call case_netlist,$(case)),netlist,$(call case_folder,$(case)),config) &&) true
	@$(release_bench_shell); \
	  for case in $(RELEASE_BENCH_CASES); do \
	    folder=$(RELEASE_BENCH_DIR)/cases/bench_$${case%:*}_on_$${case#*:}; \
	    bench_run $$folder config; \
	    first=$$(grep -m1 '^ERROR' $$log || echo "no error printed"); \
	    echo "bench_$${case%:*}_on_$${case#*:}: exit $$status, expected 1: $$first"; \
	    test $$status -eq 1 && echo "$$first" | grep -q ': register 00[08] reads ' || exit 1; \
	  done
