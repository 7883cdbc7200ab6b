# Release 1.3: link summary registers, made as a functional ECO on release 1.2's routed top
# The RTL, model and bench change is a patch in eco/, applied to a copy of the sources. The top's start is the
# release 1.2 layout that this checkout builds, which must match the hashes that the release build gave. The
# partition is release 1.2's, unchanged.

SUMMARY_RELEASE_COMMIT := d97d96764e1e14d8e0b7462db93527f262ec8088
SUMMARY_PATCHES := $(sort $(wildcard eco/*.patch))
SUMMARY_SRC := build/summary/src
SUMMARY := $(BUILD)/summary
SUMMARY_START := $(SUMMARY)/start
SUMMARY_HASHES := eco/release-1.2$(GRADE_SUFFIX).sha256
SUMMARY_RESULTS := $(PROJECT)/$(BUILD)/sunangel_fe/results/asap7/sunangel_fe/summary
SUMMARY_SYNTH := $(SUMMARY)/synth/sunangel_fe.v
SUMMARY_DEF := $(SUMMARY)/final.def

# Sources and scripts that build the start, which must be those of the release commit
SUMMARY_START_INPUTS := rtl model tb/ring_host.sv tb/link_sender.sv tb/tx_checker.sv constraints macros design.json \
	designs/link_group.json designs/link_group_1500.json designs/sunangel_fe_1500.json flow/link_group flow/sunangel_fe \
	flow/common.mk flow/grades.mk flow/outline.tcl flow/outline_areas.tcl flow/tapcell.tcl flow/scan_swap.tcl \
	flow/scan_stitch.tcl flow/abstract.tcl tools/synth.tcl tools/tools.mk tools/clock_tree.tcl tools/top_clock_tree.tcl \
	tools/top_repair.tcl tools/routed_repair.tcl tools/spine_layers.tcl

.PHONY: summary summary-src summary-start summary-group-start summary-start-hashes summary-targets route-gate-summary summary-picture

# What the release's checks, reports and hand-off read: the ECO's top beside release 1.2's partition, the
# changed sources and the release's sign-off runs
RELEASE_CONFIG_SUFFIX := _summary
link_group_FINAL := $(link_group_RESULTS)
sunangel_fe_FINAL := $(SUMMARY_RESULTS)
link_group_FINAL_DEF := $(BUILD)/link_group/final.def
sunangel_fe_FINAL_DEF := $(SUMMARY_DEF)
# ID value of the release, which the BIST run on the final netlists reads first
RELEASE_ID := 53464532

# Patched sources, and design files of the same runs that point into them
SUMMARY_SOURCES := $(wildcard rtl/*.sv rtl/*/*.sv model/*.sv tb/*.sv) design.json $(wildcard designs/*.json)
SUMMARY_FILES := $(addprefix $(SUMMARY_SRC)/,$(sunangel_fe_FILES))
$(eval $(call stamp,build/summary/stamps/src,$(SUMMARY_PATCHES) $(SUMMARY_SOURCES) flow/summary/source_copy.py,))
$(SUMMARY_SRC)/design.json: build/summary/stamps/src
	python3 flow/summary/source_copy.py --out $(SUMMARY_SRC) $(SUMMARY_PATCHES)
bench_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))
SUMMARY_BENCH := $(addprefix $(SUMMARY_SRC)/,$(call bench_files,design.json))
$(SUMMARY_FILES) $(SUMMARY_BENCH): $(SUMMARY_SRC)/design.json ;
sunangel_fe_RELEASE_FILES := $(SUMMARY_FILES)
sunangel_fe_RELEASE_BENCH := $(SUMMARY_BENCH)
sunangel_fe_RELEASE_TESTBENCH := $(SUMMARY_SRC)/tb/sunangel_tb.sv
sunangel_fe_RELEASE_SYNTH := $(SUMMARY_SYNTH)

summary-src: $(SUMMARY_SRC)/design.json

# Synthesis of the changed RTL with the top's own settings: the reference of the patch and of equivalence
$(eval $(call stamp,$(SUMMARY)/stamps/synth,$(SUMMARY_FILES) constraints/sunangel_fe.func.sdc tools/synth.tcl,$(SYNTH_LIBS) $(DONT_USE)))
$(SUMMARY_SYNTH): $(SUMMARY)/stamps/synth
	$(call synthesize,sunangel_fe,$(PROJECT)/$(SUMMARY)/synth,$(SUMMARY_FILES),constraints/sunangel_fe.func.sdc,$(SYNTH_LIBS) $(SRAM_LIBS),$(CELL_LEFS) $(SRAM_LEFS),$(sunangel_fe_BLACKBOXES))
	@grep -i "^cells\|^registers\|^area" $(SUMMARY)/synth/results.txt

# Start: the routed top before fill, and the hashes of every release file that the ECO stands on
$(SUMMARY_START)/sunangel_fe_routed.def: $(sunangel_fe_RESULTS)/5_2_route.odb flow/summary/write_start.tcl
	mkdir -p $(@D)
	DATABASE=$< DEF=$(PROJECT)/$@ NETLIST=$(PROJECT)/$(@D)/sunangel_fe_routed.v \
	$(call run_layout,flow/summary/write_start.tcl,$(@D)/write_start.log)
$(SUMMARY_START)/sunangel_fe_routed.v: $(SUMMARY_START)/sunangel_fe_routed.def ;

SUMMARY_START_FILES := link_group/def=$(BUILD)/link_group/final.def link_group/netlist=$(link_group_RESULTS)/6_final.v \
	link_group/synth=$(link_group_SYNTH) link_group/start_def=$(SUMMARY_START)/link_group.def \
	sunangel_fe/def=$(BUILD)/sunangel_fe/final.def \
	sunangel_fe/netlist=$(sunangel_fe_RESULTS)/6_final.v sunangel_fe/synth=$(sunangel_fe_SYNTH) \
	sunangel_fe/routed_def=$(SUMMARY_START)/sunangel_fe_routed.def sunangel_fe/routed_netlist=$(SUMMARY_START)/sunangel_fe_routed.v
summary_start_check = python3 flow/summary/check_start.py --commit $(SUMMARY_RELEASE_COMMIT) --hashes $(SUMMARY_HASHES) $(1) \
	--inputs $(SUMMARY_START_INPUTS) --files $(SUMMARY_START_FILES)

summary_start_paths = $(foreach entry,$(filter $(1),$(SUMMARY_START_FILES)),$(lastword $(subst =, ,$(entry))))

$(SUMMARY_START)/checked: $(call summary_start_paths,%) $(SUMMARY_HASHES) flow/summary/check_start.py
	$(call summary_start_check,)
	touch $@

# The partition's own part of the start, which its sign-off run reads before the top is built. Its frozen
# start is written from the partition's finished database, since sign-off refuses a start that is the final
# layout's own file.
$(SUMMARY_START)/link_group.def: $(link_group_RESULTS)/6_final.odb flow/summary/write_start.tcl
	mkdir -p $(@D)
	DATABASE=$< DEF=$(PROJECT)/$@ NETLIST=$(PROJECT)/$(@D)/link_group.v \
	$(call run_layout,flow/summary/write_start.tcl,$(@D)/write_group_start.log)
$(SUMMARY_START)/link_group.v: $(SUMMARY_START)/link_group.def ;

$(SUMMARY_START)/group_checked: $(call summary_start_paths,link_group/%) $(SUMMARY_HASHES) flow/summary/check_start.py
	$(call summary_start_check,--labels link_group/)
	touch $@

summary-start: $(SUMMARY_START)/checked
summary-group-start: $(SUMMARY_START)/group_checked

# Writes the hash file from this build; run once on a clean checkout of the release commit's layouts.
summary-start-hashes: $(foreach entry,$(SUMMARY_START_FILES),$(lastword $(subst =, ,$(entry))))
	$(call summary_start_check,--write)

# Netlist patch, derived from the changed RTL's synthesis by function
$(SUMMARY)/patch.json: $(SUMMARY_START)/checked $(SUMMARY_SYNTH) flow/summary/derive_patch.py
	python3 flow/summary/derive_patch.py --old $(SUMMARY_START)/sunangel_fe_routed.v --new $(SUMMARY_SYNTH) \
		--def $(SUMMARY_START)/sunangel_fe_routed.def --liberty $(SLOW_LIBS) $(SRAM_LIBS) $(GROUP_SLOW_LIB) \
		--json $@ --report $(SUMMARY)/patch.txt
	@cat $(SUMMARY)/patch.txt | head -40

$(SUMMARY)/patch.tcl: $(SUMMARY)/patch.json flow/summary/patch_tcl.py
	python3 flow/summary/patch_tcl.py $< $@

# The repair on placement estimates aims well past the listed paths' target of 20 ps, since the routed wires
# of the new cells read up to 66 ps slower than its estimate; the repair on extracted wires then aims at 25 ps.
SUMMARY_SETUP_MARGIN := 80
SUMMARY_ROUTED_MARGIN := 25
SUMMARY_REPAIR := $(PROJECT)/tools/summary_repair.tcl

# The patch on the routed top, then fill, the finished database and the GDS as a flow variant of their own
$(SUMMARY_RESULTS)/5_2_patched.odb: $(SUMMARY)/patch.tcl flow/summary/apply_patch.tcl flow/sunangel_fe/global_route.tcl
	mkdir -p $(SUMMARY_RESULTS)
	cp $(sunangel_fe_RESULTS)/5_1_grt.sdc $(SUMMARY_RESULTS)/5_1_grt.sdc
	START=$(sunangel_fe_RESULTS)/5_2_route.odb PATCH=$(PROJECT)/$< OUT=$@.tmp DRC_REPORT=$(PROJECT)/$(SUMMARY)/route_drc.rpt \
	ADDED=$(PROJECT)/$(SUMMARY)/added.txt \
	SDC=$(PROJECT)/constraints/sunangel_fe.func.sdc PROJECT=$(PROJECT) PLATFORM_DIR=$(PLATFORM_DIR) \
	LIBS='$(SLOW_LIBS) $(SRAM_LIBS) $(GROUP_SLOW_LIB)' DONT_USE='$(DONT_USE)' ECO_SETUP_MARGIN=$(SUMMARY_SETUP_MARGIN) \
	$(call run_layout,flow/summary/apply_patch.tcl,$(SUMMARY)/apply.log)
	mv $@.tmp $@
	@grep "^summary ECO:\|Number of violations" $(SUMMARY)/apply.log | tail -3

# Repair on extracted wires at both corners, of the ECO's cells and nets alone
$(SUMMARY_RESULTS)/5_2_route.odb: $(SUMMARY_RESULTS)/5_2_patched.odb $(SUMMARY_REPAIR) flow/sunangel_fe/eco_bounds.tcl \
		flow/sunangel_fe/partition_budgets.tcl
	PATCHED=$< REPAIRED=$@.tmp ADDED=$(PROJECT)/$(SUMMARY)/added.txt SDC=$(PROJECT)/constraints/sunangel_fe.func.sdc \
	ECO_CONSTRAINTS=$(PROJECT)/flow/sunangel_fe/eco_bounds.tcl ADDITIONAL_LIBS=$(GROUP_SLOW_LIB) PROJECT=$(PROJECT) PLATFORM_DIR=$(PLATFORM_DIR) \
	DONT_USE='$(DONT_USE)' ECO_SETUP_MARGIN=$(SUMMARY_ROUTED_MARGIN) \
	SLOW_LIBS='$(SLOW_LIBS) $(SRAM_LIBS) $(GROUP_VIEWS)/link_group_slow.lib' \
	FAST_LIBS='$(FAST_LIBS) $(SRAM_LIBS) $(GROUP_VIEWS)/link_group_fast.lib' \
	$(call run_layout,$(SUMMARY_REPAIR),$(SUMMARY)/repair.log)
	mv $@.tmp $@
	@grep "^summary repair:\|^worst slack\|Number of violations" $(SUMMARY)/repair.log | tail -4

$(SUMMARY_RESULTS)/6_final.odb: $(SUMMARY_RESULTS)/5_2_route.odb
	$(call orfs,sunangel_fe,FLOW_VARIANT=summary do-5_3_fillcell do-5_route do-5_route.sdc do-finish) \
		> $(SUMMARY)/finish.log 2>&1 || (tail -40 $(SUMMARY)/finish.log; false)

$(SUMMARY_RESULTS)/6_final.gds: $(SUMMARY_RESULTS)/6_final.odb $(link_group_RESULTS)/6_final.gds
	$(call orfs,sunangel_fe,FLOW_VARIANT=summary do-gds) > $(SUMMARY)/gds.log 2>&1 || (tail -40 $(SUMMARY)/gds.log; false)

$(SUMMARY_DEF): $(SUMMARY_RESULTS)/6_final.gds
	cp $(SUMMARY_RESULTS)/6_final.def $@

$(SUMMARY_RESULTS)/6_final.v: $(SUMMARY_RESULTS)/6_final.odb

summary: $(SUMMARY_DEF)

# Gate after the ECO's routing: its router's last violation count and the slack on extracted wires
$(SUMMARY)/routed_%.log: $(SUMMARY_DEF) flow/report_routed.tcl constraints/sunangel_fe.func.sdc
	LEVEL=sunangel_fe CORNER=$* SPEF=$(PROJECT)/$(SUMMARY)/routed_$*.spef PROJECT=$(PROJECT) RESULTS=$(SUMMARY_RESULTS) \
	PLATFORM_DIR=$(PLATFORM_DIR) LIBS='$($(shell echo $* | tr a-z A-Z)_LIBS) $(SRAM_LIBS) $(sunangel_fe_VIEWS_$*)' \
	$(call run_layout,flow/report_routed.tcl,$@.tmp)
	mv $@.tmp $@

# The router ran in the patch's stage and in each round of the repair, and its last count stands.
route-gate-summary: $(SUMMARY)/routed_slow.log $(SUMMARY)/routed_fast.log
	cat $(SUMMARY)/apply.log $(SUMMARY)/repair.log > $(SUMMARY)/router.log
	python3 flow/route_gate.py sunangel_fe$(GRADE_SUFFIX) $(BUILD)/sunangel_fe/logs/asap7/sunangel_fe/base/5_2_route.json \
		$^ signoff/pending $(SUMMARY)/router.log

# The ECO's listed paths at both corners, on release 1.2's top and on the ECO's
SUMMARY_TARGETS := $(SUMMARY)/targets
define summary_target_rules
$(SUMMARY_TARGETS)/$(1)_%.txt: $(2) $(3) flow/summary/target_paths.tcl
	mkdir -p $$(@D)
	DATABASE=$(2) SPEF=$(PROJECT)/$$(subst CORNER,$$*,$(4)) CORNER=$$* SDC=$(PROJECT)/constraints/sunangel_fe.func.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) LIBS='$$($$(shell echo $$* | tr a-z A-Z)_LIBS) $(SRAM_LIBS) $$(sunangel_fe_VIEWS_$$*)' \
	$$(call run_layout,flow/summary/target_paths.tcl,$$@.log)
	grep -A200 "^group" $$@.log | grep "MET\|VIOLATED\|^group" > $$@
endef
$(eval $(call summary_target_rules,release,$(sunangel_fe_RESULTS)/6_final.odb,$(BUILD)/sunangel_fe/routed_slow.log $(BUILD)/sunangel_fe/routed_fast.log,$(BUILD)/sunangel_fe/routed_CORNER.spef))
$(eval $(call summary_target_rules,summary,$(SUMMARY_RESULTS)/6_final.odb,$(SUMMARY)/routed_slow.log $(SUMMARY)/routed_fast.log,$(SUMMARY)/routed_CORNER.spef))

summary-targets: $(foreach design,release summary,$(foreach corner,slow fast,$(SUMMARY_TARGETS)/$(design)_$(corner).txt))

# Equivalence of the ECO's finished top with the changed RTL, as a variant of the top's proof
EQUIV_VARIANTS := sunangel_fe_summary
sunangel_fe_summary_TOP := sunangel_fe
sunangel_fe_summary_FILES := $(SUMMARY_FILES)
sunangel_fe_summary_BLACKBOXES := $(sunangel_fe_BLACKBOXES)
sunangel_fe_summary_CLOCKS = $(sunangel_fe_CLOCKS)
sunangel_fe_summary_SYNTH := $(SUMMARY_SYNTH)
sunangel_fe_summary_HINTS := $(SUMMARY)/synth/stages
sunangel_fe_summary_EQUIV_NETLIST := $(BUILD)/equiv/netlists/sunangel_fe_summary.v

$(sunangel_fe_summary_EQUIV_NETLIST): $(SUMMARY_RESULTS)/6_final.odb checks/write_netlist.tcl
	mkdir -p $(@D)
	$(call write_netlist,$<,$(PROJECT)/$@,$(@D)/sunangel_fe_summary.log)

# The top with the ECO's cells marked, for the ECO's run record
SUMMARY_PICTURE := runs/summary-registers-eco$(GRADE_SUFFIX).png
$(SUMMARY_PICTURE): $(SUMMARY_DEF) $(link_group_FINAL_DEF) flow/picture.py
	TOP_DEF=$< GROUP_DEF=$(word 2,$^) LEFS='$(CELL_LEFS) $(SRAM_LEFS)' PICTURE=$@ MARK_PREFIX=eco_ \
	klayout -zz -r flow/picture.py > $(SUMMARY)/picture.log 2>&1 || (tail -20 $(SUMMARY)/picture.log; false)

summary-picture: $(SUMMARY_PICTURE)

# Floorplan picture of the release's routed top for the README, after the variables that name it, with the SRAMs from the routed partition
doc/layout.png: $(sunangel_fe_FINAL_DEF) $(link_group_FINAL_DEF) flow/picture.py
	TOP_DEF=$< GROUP_DEF=$(word 2,$^) LEFS='$(CELL_LEFS) $(SRAM_LEFS)' PICTURE=$@ \
	klayout -zz -r flow/picture.py > $(BUILD)/sunangel_fe/picture.log 2>&1 \
	|| (tail -20 $(BUILD)/sunangel_fe/picture.log; false)

picture: doc/layout.png
