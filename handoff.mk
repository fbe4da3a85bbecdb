# views of both levels for chip integration, from the closing databases; make handoff writes those of the
# latest release, and the release that they make up is named in the manifest
HANDOFF_DIR := $(BUILD_DIR)/handoff
RELEASE ?= 1.0
MODE_SDC_DIR_slice := $(CONSTRAINTS_slice)
MODE_SDC_DIR_top   := $(CONSTRAINTS_top)

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).lef $(1).v $(1)_physical.v \
                  $(foreach c,$(CORNERS),$(1)_$(c).lib $(1)_$(c).spef) $(foreach m,$(MODES),$(1)_$(m).sdc))
HANDOFF_FILES := $(foreach l,$(LEVELS),$(call handoff_files,$(DESIGN_$(l))))

.PHONY: handoff release-handoff $(foreach l,$(LEVELS),$(l)-handoff)
release-handoff: $(HANDOFF_DIR)/manifest.txt
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_FILES) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --root $(HANDOFF_DIR) --out $@ --release $(RELEASE) \
	  $(HANDOFF_FILES:$(HANDOFF_DIR)/%=%)

# $(call handoff_session,LEVEL,VIEW,LOG,SETTINGS)
handoff_session = DESIGN=$(DESIGN_$(1)) OUT_DIR=$(BUILD_DIR)/$(DESIGN_$(1)) STAGE=handoff VIEW=$(2) \
  HANDOFF_DIR=$(HANDOFF_DIR)/$(DESIGN_$(1)) IN_DB=$(BUILD_DIR)/$(DESIGN_$(1))/final.odb CLOCK_TREE_BUILT=1 \
  MACRO_LEFS="$(MACRO_LEFS_$(1))" FLOW_SETTINGS="$(FLOW_SETTINGS_$(1))" $(4) \
  $(call layout,$(FLOW_DIR)/handoff.tcl,$(3)) || { tail -30 $(3); exit 1; }

handoff_deps = $(BUILD_DIR)/$(DESIGN_$(1))/final.odb $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/setup.tcl \
               $(FLOW_DIR)/$(DESIGN_$(1)).tcl $(SDC_DEPS_$(1)) $(FLOW_SETTINGS_$(1))

# the top reads the slice's timing view of the session's corner
corner_macro_libs = $(patsubst %_ss.lib,%_$(2).lib,$(MACRO_LIBS_$(1)))

define handoff_rules
$(1)-handoff: $(call handoff_files,$(DESIGN_$(1)))

$(HANDOFF_DIR)/$(DESIGN_$(1))/$(DESIGN_$(1)).gds: $(BUILD_DIR)/$(DESIGN_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# abstract and netlists
$(HANDOFF_DIR)/$(DESIGN_$(1))/$(DESIGN_$(1)).lef: $(call handoff_deps,$(1)) $(MACRO_LIBS_$(1))
	$$(call handoff_session,$(1),layout,$(BUILD_DIR)/$(DESIGN_$(1))/handoff_layout.log,\
	  SDC=$(SDC_$(1)) MACRO_LIBS="$(MACRO_LIBS_$(1))")
$(HANDOFF_DIR)/$(DESIGN_$(1))/$(DESIGN_$(1)).v $(HANDOFF_DIR)/$(DESIGN_$(1))/$(DESIGN_$(1))_physical.v: \
  $(HANDOFF_DIR)/$(DESIGN_$(1))/$(DESIGN_$(1)).lef ;

# each mode's constraints, at the slow corner on which the layout was closed
$(HANDOFF_DIR)/$(DESIGN_$(1))/$(DESIGN_$(1))_%.sdc: $(call handoff_deps,$(1)) $(MACRO_LIBS_$(1))
	$$(call handoff_session,$(1),constraints,$(BUILD_DIR)/$(DESIGN_$(1))/handoff_$$*.log,\
	  MODE=$$* SDC=$(MODE_SDC_DIR_$(1))/$$*.sdc MACRO_LIBS="$(MACRO_LIBS_$(1))")
endef

# timing view and parasitics, one session a corner
define handoff_corner_rules
$(HANDOFF_DIR)/$(DESIGN_$(1))/$(DESIGN_$(1))_$(2).lib: $(call handoff_deps,$(1)) $(call corner_macro_libs,$(1),$(2))
	$$(call handoff_session,$(1),timing,$(BUILD_DIR)/$(DESIGN_$(1))/handoff_$(2).log,\
	  CORNER=$(2) SDC=$(SDC_$(1)) CELL_LIBS="$(LIBS_$(2))" MACRO_LIBS="$(call corner_macro_libs,$(1),$(2))")
$(HANDOFF_DIR)/$(DESIGN_$(1))/$(DESIGN_$(1))_$(2).spef: $(HANDOFF_DIR)/$(DESIGN_$(1))/$(DESIGN_$(1))_$(2).lib ;
endef
$(foreach l,$(LEVELS),$(eval $(call handoff_rules,$(l)))$(foreach c,$(CORNERS),$(eval $(call handoff_corner_rules,$(l),$(c)))))

# the manifest's own cases: a whole folder passes, an SDC that still sources or reads a variable fails, and
# so does an empty view
HANDOFF_CASES := good:0 unresolved:1 empty:1
.PHONY: handoff-cases
handoff-cases:
	@mkdir -p $(BUILD_DIR)/handoff-cases
	@for entry in $(HANDOFF_CASES); do \
	  python3 scripts/handoff_manifest.py --root tests/cases/handoff/$${entry%:*} \
	    --out $(BUILD_DIR)/handoff-cases/$${entry%:*}.txt block.lef block_func.sdc > /dev/null; status=$$?; \
	  echo "$${entry%:*}: exit $$status, expected $${entry#*:}"; test $$status -eq $${entry#*:} || exit 1; \
	done
