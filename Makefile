# Sunangel-FE implementation flow: synthesis, floorplan, placement, abstract and the top's global route

PROJECT := $(CURDIR)
include flow/grades.mk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
LAYOUT_THREADS ?= 8

include tools/tools.mk

LEVELS := link_group sunangel_fe

.PHONY: all synth floorplan place abstract top-grt check-floorplan ci-flow FORCE \
	$(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level))
all: ci-flow

# Libraries by corner
# The kit has a second, later RVT fast SIMPLE library that lacks some arcs of the first, so it is left out.
corner_libs = $(filter-out %_250407.lib.gz,$(foreach vt,$(2),$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_*))))
SLOW_LIBS := $(call corner_libs,SS,$(GRADE_VT))
TYPICAL_LIBS := $(call corner_libs,TT,$(GRADE_VT))
FAST_LIBS := $(call corner_libs,FF,$(GRADE_VT))
SYNTH_LIBS := $(call corner_libs,SS,$(SYNTH_VT))
SRAM_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram7_256x32.lib
SRAM_LEFS := $(LEF_DIR)/fakeregfile_128x64.lef $(LEF_DIR)/fakeram7_256x32.lef

# Sign-off's SRAM views: the kit's timing without its placeholder power, since the specification sets the SRAMs'
# power for IR analysis and sign-off adds it to each instance
SIGNOFF_SRAM_VIEWS := $(patsubst $(LIB_DIR)/%,$(BUILD)/macro_views/%,$(SRAM_LIBS))
$(BUILD)/macro_views/%.lib: $(LIB_DIR)/%.lib flow/macro_power_view.py
	python3 flow/macro_power_view.py $< $@.$$$$ && mv $@.$$$$ $@
CELL_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(if $(filter SLVT,$(GRADE_VT)),$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef)

# DFFHQx4 has no scan twin, scan flops and clock gates come in by hand, and the thin cells crowd the pins.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_DONT_USE := $(DONT_USE)

# Sources, from each level's design description
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
link_group_FILES ?= $(call design_files,designs/link_group.json)
sunangel_fe_FILES ?= $(call design_files,design.json)
link_group_BLACKBOXES :=
sunangel_fe_BLACKBOXES := link_group

# Timing views of the placed partition, read wherever the top is timed
GROUP_VIEWS := $(PROJECT)/$(BUILD)/link_group/views
GROUP_SLOW_LIB := $(GROUP_VIEWS)/link_group_slow.lib
link_group_VIEWS :=
sunangel_fe_VIEWS := $(GROUP_SLOW_LIB)
link_group_FLOORPLAN_INPUTS :=
sunangel_fe_FLOORPLAN_INPUTS := $(GROUP_VIEWS)/link_group.lef $(GROUP_SLOW_LIB) $(GROUP_VIEWS)/link_group_fast.lib
# Scripts that the top's placement hooks source
sunangel_fe_PLACE_INPUTS := $(filter-out %/spine_tracks.tcl %/broadcast_hops.tcl %/eco_bounds.tcl %/port_reroute.tcl,$(wildcard flow/sunangel_fe/*.tcl)) flow/scan_stitch.tcl $(SPINE_LAYER_HOOK)

FLOW_COMMON := flow/common.mk flow/outline.tcl flow/outline_areas.tcl flow/tapcell.tcl flow/scan_swap.tcl flow/scan_stitch.tcl

# Content stamps: a stage runs again only when the content of one of its inputs changes.
# stamp NAME,FILES,WORDS
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@{ md5sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# The stock flow for one level
orfs_results = $(PROJECT)/$(BUILD)/$(1)/results/asap7/$(1)/base
orfs = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk WORK_HOME=$(PROJECT)/$(BUILD)/$(1) \
	PROJECT=$(PROJECT) BUILD=$(BUILD) NUM_CORES=$(LAYOUT_THREADS) DONT_USE_CELLS='$(DONT_USE)' \
	$(LAYOUT_FLOW_ARGS) $(2)

# Synthesis, floorplan and placement of one level
define level_rules
$(1)_SYNTH := $(BUILD)/$(1)/synth/$(1).v
$(1)_RESULTS := $(call orfs_results,$(1))

$$(eval $$(call stamp,$(BUILD)/$(1)/stamps/synth,$$($(1)_FILES) constraints/$(1).func.sdc tools/synth.tcl,$$(SYNTH_LIBS) $$(DONT_USE)))
$$($(1)_SYNTH): $(BUILD)/$(1)/stamps/synth
	$$(call synthesize,$(1),$(PROJECT)/$(BUILD)/$(1)/synth,$$($(1)_FILES),constraints/$(1).func.sdc,$$(SYNTH_LIBS) $$(SRAM_LIBS),$$(CELL_LEFS) $$(SRAM_LEFS),$$($(1)_BLACKBOXES))
	@grep -i "^cells\|^registers\|^area\|slack" $(BUILD)/$(1)/synth/results.txt

$$(eval $$(call stamp,$(BUILD)/$(1)/stamps/floorplan,$$($(1)_SYNTH) constraints/$(1).func.sdc $$(FLOW_COMMON) $$(filter-out %/spine_tracks.tcl %/broadcast_hops.tcl %/eco_bounds.tcl %/port_reroute.tcl,$$(wildcard flow/$(1)/*)) $$($(1)_FLOORPLAN_INPUTS),$$(DONT_USE)))
$$($(1)_RESULTS)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	mkdir -p $$($(1)_RESULTS)
	$$(call orfs,$(1),do-yosys do-1_synth do-floorplan) > $(BUILD)/$(1)/floorplan.log 2>&1 || (tail -40 $(BUILD)/$(1)/floorplan.log; false)

$$(eval $$(call stamp,$(BUILD)/$(1)/stamps/place,$$($(1)_RESULTS)/2_floorplan.odb flow/$(1)/config.mk flow/common.mk $$($(1)_PLACE_INPUTS),$$(DONT_USE)))
$$($(1)_RESULTS)/3_place.odb: $(BUILD)/$(1)/stamps/place
	$$(call orfs,$(1),do-place do-3_6_place_repair_timing) > $(BUILD)/$(1)/place.log 2>&1 || (tail -40 $(BUILD)/$(1)/place.log; false)
	cp $$($(1)_RESULTS)/3_6_place_repair_timing.odb $$@

$(BUILD)/$(1)/placed.def: $$($(1)_RESULTS)/3_place.odb flow/report_placed.tcl constraints/$(1).func.sdc
	LEVEL=$(1) PROJECT=$(PROJECT) BUILD=$(BUILD) RESULTS=$$($(1)_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	LIBS='$$(SLOW_LIBS) $$(SRAM_LIBS) $$($(1)_VIEWS)' \
	$$(call run_layout,flow/report_placed.tcl,$(BUILD)/$(1)/report_placed.log)
	@sed -n '/^Placed /,/^Endpoint/p' $(BUILD)/$(1)/report_placed.log

synth-$(1): $$($(1)_SYNTH)
floorplan-$(1): $$($(1)_RESULTS)/2_floorplan.odb
place-$(1): $(BUILD)/$(1)/placed.def
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))

# Partition: clock tree, routing, fill and GDS from the placed database
$(eval $(call stamp,$(BUILD)/link_group/stamps/route,$(link_group_RESULTS)/3_place.odb constraints/link_group.func.sdc flow/link_group/config.mk flow/common.mk tools/clock_tree.tcl,$(DONT_USE)))
$(link_group_RESULTS)/6_final.odb: $(BUILD)/link_group/stamps/route
	$(call orfs,link_group,do-cts do-route do-finish) > $(BUILD)/link_group/route.log 2>&1 || (tail -40 $(BUILD)/link_group/route.log; false)

$(link_group_RESULTS)/6_final.gds: $(link_group_RESULTS)/6_final.odb
	$(call orfs,link_group,do-gds) > $(BUILD)/link_group/gds.log 2>&1 || (tail -40 $(BUILD)/link_group/gds.log; false)

$(BUILD)/link_group/final.def: $(link_group_RESULTS)/6_final.gds
	cp $(link_group_RESULTS)/6_final.def $@

route-link_group: $(BUILD)/link_group/final.def

# Partition views for the top from the routed database, one session a corner
$(GROUP_VIEWS)/link_group_%.lib: $(link_group_RESULTS)/6_final.odb flow/abstract.tcl constraints/link_group.func.sdc
	mkdir -p $(GROUP_VIEWS)
	VIEW_CORNER=$* VIEWS=$(GROUP_VIEWS) PROJECT=$(PROJECT) RESULTS=$(link_group_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	LIBS='$($(shell echo $* | tr a-z A-Z)_LIBS) $(SRAM_LIBS)' \
	$(call run_layout,flow/abstract.tcl,$(GROUP_VIEWS)/abstract_$*.log)

$(GROUP_VIEWS)/link_group.lef: $(GROUP_SLOW_LIB)
$(GROUP_VIEWS)/link_group_clock_%.txt: $(GROUP_VIEWS)/link_group_%.lib ;

abstract: $(GROUP_VIEWS)/link_group.lef $(foreach corner,slow typical fast,$(GROUP_VIEWS)/link_group_$(corner).lib)

# The top's global route with the partition abstracts: the broadcast alone, then every net
TOP_GRT := $(PROJECT)/$(BUILD)/sunangel_fe/grt
$(TOP_GRT)/cuts_%.txt: $(sunangel_fe_RESULTS)/3_place.odb flow/sunangel_fe/spine_tracks.tcl flow/sunangel_fe/broadcast_hops.tcl
	mkdir -p $(TOP_GRT)
	SPINE_PASS=$* SPINE_LAYER_HOOK=$(SPINE_LAYER_HOOK) OUT=$(TOP_GRT) PROJECT=$(PROJECT) RESULTS=$(sunangel_fe_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	LIBS='$(SLOW_LIBS) $(GROUP_SLOW_LIB)' $(call run_layout,flow/sunangel_fe/spine_tracks.tcl,$(TOP_GRT)/grt_$*.log)
	@cat $@
	@grep -i "total overflow\|overflow" $(TOP_GRT)/grt_$*.log | tail -3

top-grt: $(TOP_GRT)/cuts_spine.txt $(TOP_GRT)/cuts_all.txt

# Top: clock tree and routing from the placed database
sunangel_fe_ROUTE_INPUTS := $(filter-out %/spine_tracks.tcl %/broadcast_hops.tcl %/eco_bounds.tcl %/port_reroute.tcl,$(wildcard flow/sunangel_fe/*.tcl)) \
	flow/sunangel_fe/config.mk flow/common.mk tools/top_clock_tree.tcl tools/top_repair.tcl
$(eval $(call stamp,$(BUILD)/sunangel_fe/stamps/route,$(sunangel_fe_RESULTS)/3_place.odb constraints/sunangel_fe.func.sdc $(sunangel_fe_ROUTE_INPUTS) $(GROUP_VIEWS)/link_group_fast.lib $(GROUP_VIEWS)/link_group_clock_slow.txt,$(DONT_USE)))
$(sunangel_fe_RESULTS)/5_2_router.odb: $(BUILD)/sunangel_fe/stamps/route
	$(call orfs,sunangel_fe,do-cts do-5_1_grt do-5_2_route) > $(BUILD)/sunangel_fe/route.log 2>&1 || (tail -40 $(BUILD)/sunangel_fe/route.log; false)
	mv $(sunangel_fe_RESULTS)/5_2_route.odb $@

# Timing ECO on the routed top, on extracted wires at both corners. The router's database stays as
# 5_2_router.odb, and the repaired one takes the name that the fill stage reads.
ECO_CONSTRAINT_FILES := flow/sunangel_fe/eco_bounds.tcl flow/sunangel_fe/partition_budgets.tcl flow/sunangel_fe/clock_targets.tcl
$(eval $(call stamp,$(BUILD)/sunangel_fe/stamps/eco,$(sunangel_fe_RESULTS)/5_2_router.odb constraints/sunangel_fe.func.sdc $(ROUTED_REPAIR) $(ECO_CONSTRAINT_FILES) $(GROUP_VIEWS)/link_group_slow.lib $(GROUP_VIEWS)/link_group_fast.lib $(GROUP_VIEWS)/link_group_clock_slow.txt,$(SLOW_LIBS) $(FAST_LIBS) $(DONT_USE) $(ECO_HOLD_MARGIN)))
$(sunangel_fe_RESULTS)/5_2_repaired.odb: $(BUILD)/sunangel_fe/stamps/eco
	ROUTED=$(sunangel_fe_RESULTS)/5_2_router.odb REPAIRED=$@ SDC=$(PROJECT)/constraints/sunangel_fe.func.sdc \
	ECO_CONSTRAINTS=$(PROJECT)/flow/sunangel_fe/eco_bounds.tcl PROJECT=$(PROJECT) ADDITIONAL_LIBS=$(GROUP_SLOW_LIB) \
	DONT_USE='$(DONT_USE)' PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS='$(SLOW_LIBS) $(SRAM_LIBS) $(GROUP_VIEWS)/link_group_slow.lib' \
	FAST_LIBS='$(FAST_LIBS) $(SRAM_LIBS) $(GROUP_VIEWS)/link_group_fast.lib' \
	$(call run_layout,$(ROUTED_REPAIR),$(BUILD)/sunangel_fe/eco.log)
	@grep "^worst slack" $(BUILD)/sunangel_fe/eco.log

# Input port nets that the router took far out of their way, routed again on the repaired database. The
# gate reads the router's last violation count from both stages' logs.
$(sunangel_fe_RESULTS)/5_2_route.odb: $(sunangel_fe_RESULTS)/5_2_repaired.odb flow/sunangel_fe/port_reroute.tcl
	REPAIRED=$< ROUTED=$@ DRC_REPORT=$(PROJECT)/$(BUILD)/sunangel_fe/reroute_drc.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call run_layout,flow/sunangel_fe/port_reroute.tcl,$(BUILD)/sunangel_fe/reroute.log)
	cat $(BUILD)/sunangel_fe/eco.log $(BUILD)/sunangel_fe/reroute.log > $(BUILD)/sunangel_fe/router.log
	@grep "^Input port nets" $(BUILD)/sunangel_fe/reroute.log

# Fill and the finished database, then the GDS with the partition's merged in
$(sunangel_fe_RESULTS)/6_final.odb: $(sunangel_fe_RESULTS)/5_2_route.odb
	$(call orfs,sunangel_fe,do-5_3_fillcell do-5_route do-5_route.sdc do-finish) > $(BUILD)/sunangel_fe/finish.log 2>&1 || (tail -40 $(BUILD)/sunangel_fe/finish.log; false)

$(sunangel_fe_RESULTS)/6_final.gds: $(sunangel_fe_RESULTS)/6_final.odb $(link_group_RESULTS)/6_final.gds
	$(call orfs,sunangel_fe,do-gds) > $(BUILD)/sunangel_fe/gds.log 2>&1 || (tail -40 $(BUILD)/sunangel_fe/gds.log; false)

$(BUILD)/sunangel_fe/final.def: $(sunangel_fe_RESULTS)/6_final.gds
	cp $(sunangel_fe_RESULTS)/6_final.def $@

route-sunangel_fe: $(BUILD)/sunangel_fe/final.def

# Gate after detailed routing: the router's violations and the slack on extracted wires at both corners, each
# failing unless the pending list names it
link_group_VIEWS_slow :=
link_group_VIEWS_fast :=
sunangel_fe_VIEWS_slow := $(GROUP_VIEWS)/link_group_slow.lib
sunangel_fe_VIEWS_fast := $(GROUP_VIEWS)/link_group_fast.lib

define gate_rules
$(BUILD)/$(1)/routed_%.log: $(BUILD)/$(1)/final.def flow/report_routed.tcl constraints/$(1).func.sdc
	LEVEL=$(1) CORNER=$$* SPEF=$(PROJECT)/$(BUILD)/$(1)/routed_$$*.spef PROJECT=$(PROJECT) RESULTS=$$($(1)_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	LIBS='$$($$(shell echo $$* | tr a-z A-Z)_LIBS) $$(SRAM_LIBS) $$($(1)_VIEWS_$$*)' \
	$$(call run_layout,flow/report_routed.tcl,$$@.tmp)
	mv $$@.tmp $$@

route-gate-$(1): $(BUILD)/$(1)/routed_slow.log $(BUILD)/$(1)/routed_fast.log
	python3 flow/route_gate.py $(1)$(GRADE_SUFFIX) $(BUILD)/$(1)/logs/asap7/$(1)/base/5_2_route.json $$^ signoff/pending $$($(1)_ECO_LOG)
endef
link_group_ECO_LOG :=
sunangel_fe_ECO_LOG := $(BUILD)/sunangel_fe/router.log
$(foreach level,$(LEVELS),$(eval $(call gate_rules,$(level))))

route-gate: $(foreach level,$(LEVELS),route-gate-$(level))

# The gate on bad inputs: it must fail with an empty pending list and pass once their rows are there
GATE_CASE := tests/cases/route_gate
route-gate-selftest:
	! python3 flow/route_gate.py sunangel_fe $(GATE_CASE)/route.json $(GATE_CASE)/slow.log $(GATE_CASE)/fast.log \
		$(GATE_CASE)/empty_pending
	python3 flow/route_gate.py sunangel_fe $(GATE_CASE)/route.json $(GATE_CASE)/slow.log $(GATE_CASE)/fast.log \
		$(GATE_CASE)/pending
	@echo "route-gate-selftest: the gate failed on the bad inputs and passed with their pending rows"


# Floorplan and scan targets of the placed levels
CHECK_LEFS := $(filter-out %/asap7_tech_1x_201209.lef,$(CELL_LEFS)) $(SRAM_LEFS)
check-floorplan-link_group: $(BUILD)/link_group/placed.def
	python3 flow/check_floorplan.py link_group $< $(link_group_SYNTH) $(CHECK_LEFS)

check-floorplan-sunangel_fe: $(BUILD)/sunangel_fe/placed.def
	python3 flow/check_floorplan.py sunangel_fe $< $(sunangel_fe_SYNTH) $(CHECK_LEFS) $(GROUP_VIEWS)/link_group.lef

check-floorplan: check-floorplan-link_group check-floorplan-sunangel_fe

# Sign-off's early checks on each placed level: constraints, exceptions and taps
EARLY_JOBS ?= 4
early-%: $(BUILD)/%/placed.def $(SIGNOFF_SRAM_VIEWS)
	signoff run $(call signoff_config,$*) -j $(EARLY_JOBS) --early $< --out $(BUILD)/signoff_early/$*

early: early-link_group early-sunangel_fe

# The flow at full size at every level, through routing and the gate
ci-flow: synth place abstract top-grt check-floorplan early route-sunangel_fe route-gate

.PHONY: check-floorplan-link_group check-floorplan-sunangel_fe early route-link_group route-sunangel_fe picture \
	route-gate route-gate-selftest $(foreach level,$(LEVELS),route-gate-$(level))

# Whole sign-off, outside CI: every level to GDS. The partition's run goes alongside the top's layout, and the
# top's run follows it, since its levels check reads the partition's run; then the project's own checks and
# reports, and the hand-off. SIGNOFF_ARGS adds options to both runs (--record writes their figures to runs/).
# Every part runs, and the target fails if any did.
SIGNOFF_ARGS ?=
GROUP_SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS ?= 8

signoff-link_group: route-link_group $(SIGNOFF_SRAM_VIEWS)
	signoff run $(call signoff_config,link_group) -j $(GROUP_SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The top's run reads the partition's views at all three corners, the power check the typical one.
signoff: route-link_group abstract $(SIGNOFF_SRAM_VIEWS)
	status=0; \
	signoff run $(call signoff_config,link_group) -j $(GROUP_SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff-link_group.log 2>&1 & \
	group=$$!; \
	$(MAKE) route-sunangel_fe || status=1; \
	wait $$group || status=1; \
	cat $(BUILD)/signoff-link_group.log; \
	signoff run $(call signoff_config,sunangel_fe) -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks route-gate flat-timing clock-report hop-report ir-report handoff || status=1; \
	exit $$status

.PHONY: signoff signoff-link_group

# What the checks, reports and hand-off read: the finished layouts of both levels
link_group_FINAL := $(link_group_RESULTS)
sunangel_fe_FINAL := $(sunangel_fe_RESULTS)
link_group_FINAL_DEF := $(BUILD)/link_group/final.def
sunangel_fe_FINAL_DEF := $(BUILD)/sunangel_fe/final.def

# ID register value, which the BIST run on the final netlists reads first
RELEASE_ID := 53464532

# Floorplan picture of the routed top for the README, with the SRAMs from the routed partition
doc/layout.png: $(sunangel_fe_FINAL_DEF) $(link_group_FINAL_DEF) flow/picture.py
	TOP_DEF=$< GROUP_DEF=$(word 2,$^) LEFS='$(CELL_LEFS) $(SRAM_LEFS)' PICTURE=$@ \
	klayout -zz -r flow/picture.py > $(BUILD)/sunangel_fe/picture.log 2>&1 \
	|| (tail -20 $(BUILD)/sunangel_fe/picture.log; false)

picture: doc/layout.png

# Continuous integration
include flow/ci.mk
include checks/checks.mk
include flow/handoff.mk
include flow/reports.mk
include flow/hops.mk
