# Tool commands of the flow. Every other file speaks of synthesis, the router or the simulator.

SYNTH_EXE := gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
SIM_EXE := poppy
EQUIV_EXE := eqcheck

SYNTH_THREADS ?= 4

# synthesize TOP,OUT_DIR,FILES,SDC,LIBS,LEFS,BLACKBOXES
define synthesize
	rm -rf $(2)/stages && mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' SYNTH_LIBS='$(5)' \
	SYNTH_LEFS='$(6)' SYNTH_BLACKBOXES='$(7)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_EXE) $(PROJECT)/tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -30 $(2)/synth.log; false)
endef

# Layout steps run on the stock flow with the router's own binary, and with its hook for per-net layers
LAYOUT_FLOW_ARGS = OPENROAD_EXE=$(LAYOUT_EXE) SPINE_LAYER_HOOK=$(SPINE_LAYER_HOOK)

# run_layout SCRIPT,LOG: one script of our own in the layout tool
define run_layout
	$(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(1) > $(2) 2>&1 || (tail -30 $(2); false)
endef

# The router's own command for per-net layers, sourced by the broadcast scripts
SPINE_LAYER_HOOK := $(PROJECT)/tools/spine_layers.tcl

# Timing ECO on a routed database with the router's own repair command
ROUTED_REPAIR := $(PROJECT)/tools/routed_repair.tcl
