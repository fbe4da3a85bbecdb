# $(call synthesize,OUT_DIR)
synthesize = gatesyn --run-record $(1)/synth.record.json $(TOOLS_DIR)/synth.tcl > $(1)/synth.log 2>&1

# $(call layout,SCRIPT,LOG)
layout = laypnr -no_splash -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1

# the flow's tools, each of which must be on PATH
FLOW_TOOLS := gatesyn laypnr poppy eqcheck
tools-check:
	@for tool in $(FLOW_TOOLS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
.PHONY: tools-check

# the router's extraction for the flow's power estimate (power_parasitics.tcl)
POWER_PARASITICS_HOOK := $(TOOLS_DIR)/power_parasitics.tcl

# the place-and-route tool's own settings for release 1.4's top (lp.mk passes it to the top's stages)
LP_LAYOUT_HOOK_top := $(TOOLS_DIR)/lp_top_layout.tcl
