# The clock trees are built to clock_max_slew at the slow corner (flow/cna_slice.tcl, flow/cna_top.tcl), and
# this check holds the routed levels to it: the slew at every pin of each mode's clock network, read at SS
# from each level's whole sign-off run (routed netlist and SS parasitics). Sign-off's own limit on the
# clock pins is at the typical corner. The top is read with the slice's slow abstract, so each level is
# measured on its own netlist.
CLOCK_SLEW_LIMIT_PS := 70
CLOCK_SLEW_MODES := func bist shift capture
CLOCK_SLEW_DIR ?= $(BUILD_DIR)/clock_slew
CLOCK_SLEW_LIBS_slice = $(LIBS_ss) $(REGFILE_LIB)
CLOCK_SLEW_LIBS_top = $(LIBS_ss) $(REGFILE_LIB) $(SLICE_VIEWS)/cna_slice_ss.lib
clock_slew_inputs = scripts/clock_slew.tcl $(CLOCK_SLEW_LIBS_$(1)) \
  $(SIGNOFF_OUT_$(1))/layout/final.v $(SIGNOFF_OUT_$(1))/parasitics/SS.spef \
  $(foreach mode,$(CLOCK_SLEW_MODES),$(CONSTRAINTS_$(1))/$(mode).sdc)

# Each mode runs afresh and leaves its report whatever the others do. A mode that leaves no item did
# not finish, and fails with the last line of its log.
define clock_slew_rules
$(1)-clock-slew:
	@mkdir -p $(CLOCK_SLEW_DIR)/$(ITEM_$(1)) $(ITEMS_DIR)
	@rm -f $(CLOCK_SLEW_DIR)/$(ITEM_$(1))/* $(ITEMS_DIR)/clock_slew.$(ITEM_$(1)).items
	@for input in $(call clock_slew_inputs,$(1)); do test -f $$$$input || echo "clock slew: no $$$$input"; done
	@status=0; \
	  for mode in $(CLOCK_SLEW_MODES); do \
	    run=$(CLOCK_SLEW_DIR)/$(ITEM_$(1))/$$$$mode; \
	    DESIGN=$(DESIGN_$(1)) NAME=$(ITEM_$(1)) MODE=$$$$mode LIMIT=$(CLOCK_SLEW_LIMIT_PS) \
	      LIBS="$(CLOCK_SLEW_LIBS_$(1))" NETLIST=$(SIGNOFF_OUT_$(1))/layout/final.v \
	      SPEF=$(SIGNOFF_OUT_$(1))/parasitics/SS.spef CONSTRAINTS=$(CONSTRAINTS_$(1)) \
	      REPORT=$$$$run.rpt ITEM=$$$$run.item \
	      sta -threads 4 -no_splash -exit scripts/clock_slew.tcl > $$$$run.log 2>&1 || status=1; \
	    if test -s $$$$run.item; then \
	      cat $$$$run.item; \
	    else \
	      status=1; \
	      printf 'FAIL\tclock_slew/$(ITEM_$(1))/%s\tthe run did not finish: %s\n' $$$$mode "$$$$(tail -1 $$$$run.log)"; \
	    fi >> $(ITEMS_DIR)/clock_slew.$(ITEM_$(1)).items; \
	  done; \
	  cat $(ITEMS_DIR)/clock_slew.$(ITEM_$(1)).items; exit $$$$status
endef
$(foreach l,$(LEVELS),$(eval $(call clock_slew_rules,$(l))))

.PHONY: clock-slew clock-slew-cases eco-clock-slew $(foreach l,$(LEVELS),$(l)-clock-slew)
clock-slew: $(foreach l,$(LEVELS),$(l)-clock-slew)

# release 1.1's top, under its own name and constraints; its slice is the release's
eco-clock-slew:
	$(MAKE) --no-print-directory $(ECO_LINK)
	$(ECO_MAKE) CONSTRAINTS_top=$(CONSTRAINTS_DIR)/cna_top_eco top-clock-slew

# The check on small cases, each with its exit status and item: a good tree through a clock mux and a
# clock gate, a weak buffer on a loaded branch, a clock net without parasitics, a missing SPEF, a level
# that does not link and a mode without clocks. A case that should leave no item expects none.
CLOCK_SLEW_CASES := tests/cases/clock_slew
CLOCK_SLEW_CASE_LIBS := $(filter %_INVBUF_RVT_SS_nldm_220122.lib.gz %_AO_RVT_SS_nldm_211120.lib.gz \
  %_SEQ_RVT_SS_nldm_220123.lib,$(LIBS_ss))
clock-slew-cases:
	@mkdir -p $(CLOCK_SLEW_DIR)/cases && rm -f $(CLOCK_SLEW_DIR)/cases/*
	@count=0; while read -r name design netlist spef mode expected item; do \
	  run=$(CLOCK_SLEW_DIR)/cases/$$name; \
	  DESIGN=$$design NAME=$$name MODE=$$mode LIMIT=$(CLOCK_SLEW_LIMIT_PS) LIBS="$(CLOCK_SLEW_CASE_LIBS)" \
	    NETLIST=$(CLOCK_SLEW_CASES)/$$netlist SPEF=$(CLOCK_SLEW_CASES)/$$spef CONSTRAINTS=$(CLOCK_SLEW_CASES) \
	    REPORT=$$run.rpt ITEM=$$run.item \
	    sta -threads 4 -no_splash -exit scripts/clock_slew.tcl > $$run.log 2>&1 < /dev/null; \
	  status=$$?; count=$$((count + 1)); \
	  written=$$(cut -f1 $$run.item 2>/dev/null || echo none); \
	  echo "$$name: exit $$status, expected $$expected, item $$written, expected $$item: $$(tail -1 $$run.log)"; \
	  test $$status -eq $$expected && test "$$written" = $$item || exit 1; \
	done < $(CLOCK_SLEW_CASES)/cases.txt && test $$count -gt 0
