# Equivalence proofs by eqcheck, with the reference written by gatesyn ref

EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
EQUIV_ROOT := $(BUILD)/equiv
EQUIV_SCRIPTS := tools/equiv.mk tools/equiv.sh tools/equiv_job.yaml tools/netlist_copy.py

# A changed gate that the fault check expects the proof to find
EQUIV_FAULT_GATE := AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R

# equivalence NAME,FOLDER,EXPECTED EXIT: NAME is a level, or a variant of one with its own NAME_TOP and
# NAME_HINTS beside the level's variables
define equivalence
	EQUIV_TOP=$(or $($(1)_TOP),$(1)) EQUIV_FILES='$($(1)_FILES)' EQUIV_BLACKBOXES='$($(1)_BLACKBOXES)' \
	EQUIV_LIBS='$(SLOW_LIBS) $(SRAM_LIBS)' EQUIV_CLOCKS='$($(1)_CLOCKS)' EQUIV_CONSTANTS='$(EQUIV_CONSTANTS)' \
	EQUIV_DROPPED_OUTPUTS='$(EQUIV_DROPPED_OUTPUTS)' EQUIV_NETLIST=$($(1)_EQUIV_NETLIST) \
	EQUIV_HINTS=$(or $($(1)_HINTS),$(BUILD)/$(1)/synth/stages) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	EQUIV_EXPECT=$(3) SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) \
	bash tools/equiv.sh $(2)
endef

define equivalence_rules
$(EQUIV_ROOT)/$(1)/passed: $$($(1)_EQUIV_NETLIST) $$($(1)_SYNTH) $$($(1)_FILES) $(EQUIV_SCRIPTS)
	@rm -f $$@
	@$$(call equivalence,$(1),$(EQUIV_ROOT)/$(1),0)
	@touch $$@

equiv-$(1): $(EQUIV_ROOT)/$(1)/passed

# The same proof on a copy of the netlist with one gate changed, which must end as not equal
equiv-fault-$(1): $$($(1)_EQUIV_NETLIST) $$($(1)_SYNTH)
	@EQUIV_CHANGE_GATE='$(EQUIV_FAULT_GATE)' $$(call equivalence,$(1),$(EQUIV_ROOT)/$(1)_fault,1)
endef
EQUIV_NAMES := $(LEVELS) $(EQUIV_VARIANTS)
$(foreach name,$(EQUIV_NAMES),$(eval $(call equivalence_rules,$(name))))

equiv: $(foreach name,$(EQUIV_NAMES),equiv-$(name))
equiv-fault: $(foreach name,$(EQUIV_NAMES),equiv-fault-$(name))

.PHONY: equiv equiv-fault $(foreach name,$(EQUIV_NAMES),equiv-$(name) equiv-fault-$(name))
