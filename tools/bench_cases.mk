# The top's bench on cases whose outcome is known, and the probe of every run over seeds, both clocks and
# four starts of tck. Copies of the RTL and of the bench are made under BENCH_CASES_DIR, one at a time, so
# each run has the simulator's threads to itself.

BENCH_CASES_DIR  = $(BUILD_DIR)/bench_cases
BENCH_CASE_SRC  := tests/cases/bench
BENCH_SIM        = $(SIMULATOR) --build-threads $(THREADS)
BENCH_MODELS     = $(SIM_CELL_FILES) $(STDCELL_SIM)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call bench_files,DESIGN,FROM,TO,LIST): the cell models and the design's and bench's files of a design
# file, written to LIST, with a leading FROM of each path changed to TO
bench_files = python3 -c 'import json, sys; \
  d = json.load(open(sys.argv[1])); \
  move = lambda p: sys.argv[3] + p[len(sys.argv[2]):] if sys.argv[2] and p.startswith(sys.argv[2]) else p; \
  print("\n".join(sys.argv[4:] + [move(p) for p in d["files"] + d["bench"]["files"]]))' \
  $(1) '$(2)' '$(3)' $(BENCH_MODELS) > $(4)

# $(call bench_copy,CASE,FROM,PATCH): FROM copied into the case's folder, and PATCH applied where given
bench_copy = rm -rf $(BENCH_CASES_DIR)/$(1)/src && mkdir -p $(BENCH_CASES_DIR)/$(1)/src && \
  cp -r $(2) $(BENCH_CASES_DIR)/$(1)/src/ \
  $(if $(3),&& patch -d $(BENCH_CASES_DIR)/$(1)/src -p1 -s --no-backup-if-mismatch < $(3))

# $(call bench_case,CASE): the case's run on its file list. BENCH_ARGS_CASE gives the plusargs and
# BENCH_FAILS_CASE the error text that must fail it; a case without one must pass.
define bench_case
	@$(BENCH_SIM) -f $(BENCH_CASES_DIR)/$(1)/files.f --top cna_tb $(BENCH_ARGS_$(1)) \
	  > $(BENCH_CASES_DIR)/$(1)/run.log 2>&1; status=$$?; log=$(BENCH_CASES_DIR)/$(1)/run.log; \
	  first=$$(grep -m1 '^ERROR' $$log || echo "exit $$status, no error printed"); \
	  if [ -z "$(BENCH_FAILS_$(1))" ]; then \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log; then echo "$(1): passes, as it must"; \
	    else echo "$(1): fails, but must pass: $$first"; exit 1; fi; \
	  else \
	    match=$$(grep -m1 -F "$(BENCH_FAILS_$(1))" $$log); \
	    if [ $$status -ne 0 ] && [ -n "$$match" ]; then echo "$(1): fails, as it must: $$match"; \
	    elif [ $$status -ne 0 ]; then echo "$(1): fails, but not on \"$(BENCH_FAILS_$(1))\": $$first"; exit 1; \
	    else echo "$(1): passes, but must fail on \"$(BENCH_FAILS_$(1))\""; exit 1; fi; \
	  fi
endef

BENCH_CASES := eco-config ntf-count-missed echo-late live-counters tap-tms-reset-late
.PHONY: bench-cases $(addprefix bench-case-,$(BENCH_CASES))

bench-cases:
	@status=0; for case in $(BENCH_CASES); do $(SUBMAKE) bench-case-$$case || status=1; done; exit $$status

# release 1.1's patched copy at the 1.333 GHz grade's clock, on the run that failed the live compare
BENCH_ARGS_eco-config := +test=config +seed=1 +period_ns=0.75
bench-case-eco-config: $(ECO_DESIGN)
	@mkdir -p $(BENCH_CASES_DIR)/eco-config
	@$(call bench_files,$(ECO_DESIGN),,,$(BENCH_CASES_DIR)/eco-config/files.f)
	$(call bench_case,eco-config)

# NTF_COUNT misses the first flush notification taken after the core reset
BENCH_PATCH_ntf-count-missed ?= $(BENCH_CASE_SRC)/ntf_count_missed.patch
BENCH_ARGS_ntf-count-missed  := +test=config +seed=1 +period_ns=0.75
BENCH_FAILS_ntf-count-missed := NTF_COUNT read
bench-case-ntf-count-missed:
	@$(call bench_copy,ntf-count-missed,rtl,$(BENCH_PATCH_ntf-count-missed))
	@$(call bench_files,design.json,rtl/,$(BENCH_CASES_DIR)/ntf-count-missed/src/rtl/,$(BENCH_CASES_DIR)/ntf-count-missed/files.f)
	$(call bench_case,ntf-count-missed)

# slice 5's echoes leave a cycle late, so the measured latency of its headers is 12
BENCH_PATCH_echo-late ?= $(BENCH_CASE_SRC)/echo_late.patch
BENCH_ARGS_echo-late  := +test=workload +seed=1
BENCH_FAILS_echo-late := echo latency 12 cycles
bench-case-echo-late:
	@$(call bench_copy,echo-late,rtl,$(BENCH_PATCH_echo-late))
	@$(call bench_files,design.json,rtl/,$(BENCH_CASES_DIR)/echo-late/src/rtl/,$(BENCH_CASES_DIR)/echo-late/files.f)
	$(call bench_case,echo-late)

# the record of the fault: the old live compare of check_counters on release 1.1's patched copy
BENCH_PATCH_live-counters ?= $(BENCH_CASE_SRC)/live_counters.patch
BENCH_ARGS_live-counters  := +test=config +seed=1 +period_ns=0.75
BENCH_FAILS_live-counters := NTF_COUNT reads 70, expected 72
bench-case-live-counters: $(ECO_DESIGN)
	@$(call bench_copy,live-counters,$(ECO_SOURCES)/*,$(BENCH_PATCH_live-counters))
	@$(call bench_files,$(ECO_DESIGN),$(ECO_SOURCES)/,$(BENCH_CASES_DIR)/live-counters/src/,$(BENCH_CASES_DIR)/live-counters/files.f)
	$(call bench_case,live-counters)

# Release 1.1's patched copy clears the BIST request one tck edge after Test-Logic-Reset is entered, so a
# reset by tms with tck stopped right after it leaves the run going to its end
BENCH_PATCH_tap-tms-reset-late ?= tap_reset/tb.patch
BENCH_ARGS_tap-tms-reset-late  := +test=tap_reset +seed=1
BENCH_FAILS_tap-tms-reset-late := the whole hold of a run
bench-case-tap-tms-reset-late: $(ECO_DESIGN)
	@$(call bench_copy,tap-tms-reset-late,$(ECO_SOURCES)/*,$(BENCH_PATCH_tap-tms-reset-late))
	@$(call bench_files,$(ECO_DESIGN),$(ECO_SOURCES)/,$(BENCH_CASES_DIR)/tap-tms-reset-late/src/,$(BENCH_CASES_DIR)/tap-tms-reset-late/files.f)
	$(call bench_case,tap-tms-reset-late)

# The probe: every run of the design file at both clocks and seeds 1 to 8, on release 1.0's sources with
# the bench of tb/ and on release 1.1's patched copy, and the runs that reset or use the TAP with tck
# started at four phases of its period, seed 1. The phases keep tck's edges off clk's at both clocks.
BENCH_PROBE_DIR         = $(BENCH_CASES_DIR)/probe
BENCH_PROBE_SEEDS      := 1 2 3 4 5 6 7 8
BENCH_PROBE_PERIODS    := 0.8 0.75
BENCH_PROBE_PHASES     := 0.13 0.37 0.63 0.87
BENCH_PROBE_PHASE_RUNS := config core_reset axi_reset reset_min tap_reset
.PHONY: bench-probe
bench-probe: $(ECO_DESIGN)
	@rm -rf $(BENCH_PROBE_DIR) && mkdir -p $(BENCH_PROBE_DIR)/1.0 $(BENCH_PROBE_DIR)/1.1
	@$(call bench_files,design.json,,,$(BENCH_PROBE_DIR)/1.0.f)
	@$(call bench_files,$(ECO_DESIGN),,,$(BENCH_PROBE_DIR)/1.1.f)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  design.json > $(BENCH_PROBE_DIR)/plusargs.txt
	@table=$(BENCH_CASES_DIR)/probe.txt; failed=0; runs=0; \
	  printf 'run\tsource\tperiod\tseed\tphase\tresult\tfirst error\n' > $$table; \
	  probe() { \
	    source=$$1; period=$$2; seed=$$3; phase=$$4; args=$$(echo "$$5" | sed "s/+seed=[0-9]*/+seed=$$seed/"); \
	    run=$$(echo "$$args" | sed 's/.*+test=\([a-z_]*\).*/\1/'); \
	    log=$(BENCH_PROBE_DIR)/$$source/$$run.$$period.$$seed.$$phase.log; \
	    $(BENCH_SIM) -f $(BENCH_PROBE_DIR)/$$source.f --top cna_tb $$args +period_ns=$$period \
	      $$(test $$phase = default || echo +tck_phase=$$phase) < /dev/null > $$log 2>&1; status=$$?; \
	    runs=$$((runs + 1)); \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log; then result=PASS; error=""; \
	    else \
	      result=FAIL; failed=$$((failed + 1)); \
	      error=$$(grep -m1 '^ERROR' $$log | sed 's/^ERROR [0-9]*: //'); error=$${error:-exit $$status}; \
	      echo "FAIL $$run $$source $$period seed $$seed phase $$phase: $$error"; \
	    fi; \
	    printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $$run $$source $$period $$seed $$phase $$result "$$error" >> $$table; \
	  }; \
	  for source in 1.0 1.1; do for period in $(BENCH_PROBE_PERIODS); do \
	    for seed in $(BENCH_PROBE_SEEDS); do \
	      while read -r args; do probe $$source $$period $$seed default "$$args"; done < $(BENCH_PROBE_DIR)/plusargs.txt; \
	    done; \
	    for phase in $(BENCH_PROBE_PHASES); do \
	      while read -r args; do \
	        case " $(BENCH_PROBE_PHASE_RUNS) " in *" $$(echo "$$args" | sed 's/.*+test=\([a-z_]*\).*/\1/') "*) \
	          probe $$source $$period 1 $$phase "$$args";; esac; \
	      done < $(BENCH_PROBE_DIR)/plusargs.txt; \
	    done; \
	  done; done; \
	  echo "bench probe: $$runs runs, $$((runs - failed)) pass, $$failed fail; table in $$table"; \
	  test $$failed -eq 0
