# sunangel_fe top level, with the eight partitions as hardened blocks

export DESIGN_NAME = sunangel_fe
include $(PROJECT)/flow/common.mk

GROUP_VIEWS = $(PROJECT)/$(BUILD)/link_group/views
export ADDITIONAL_LEFS = $(GROUP_VIEWS)/link_group.lef
export ADDITIONAL_LIBS = $(GROUP_VIEWS)/link_group_slow.lib

# Corners, each with the partition's view of that corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(GROUP_VIEWS)/link_group_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(GROUP_VIEWS)/link_group_fast.lib

# Constraints
# test_mode and scan_en stay under case analysis here: left free, their paths steered global placement and
# cost 95 to 150 ps on the ring stop's reset path. scan_en still gets its buffer tree.
export FUNCTIONAL_SDC = $(PROJECT)/constraints/sunangel_fe.func.sdc

# Floorplan
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/sunangel_fe/macros.tcl
export PDN_TCL = $(PROJECT)/flow/sunangel_fe/pdn.tcl
export POST_PDN_TCL = $(PROJECT)/flow/sunangel_fe/bumps.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/sunangel_fe/floorplan.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.80
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/sunangel_fe/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/sunangel_fe/scan.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT)/flow/sunangel_fe/repair.tcl

# Clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CLOCK_TREE_HOOK = $(PROJECT)/tools/top_clock_tree.tcl
export PRE_CTS_TCL = $(PROJECT)/flow/sunangel_fe/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/sunangel_fe/clock_repair.tcl
export REPAIR_HOOK = $(PROJECT)/tools/top_repair.tcl

# Repair margins, in ps
# At 1.5 GHz the routed repair could not close the ring stop's read path, whose gated clock arrives 300 ps
# after its capture register's, so the earlier repairs aim 10 ps further.
SETUP_SLACK_MARGIN_1410 = 10
SETUP_SLACK_MARGIN_1500 = 20
export SETUP_SLACK_MARGIN = $(SETUP_SLACK_MARGIN_$(GRADE))
export HOLD_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/sunangel_fe/route_budgets.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/sunangel_fe/route_clock_targets.tcl
# After the clock tree and hold buffers a few tracks of overflow remain where the drops of all lanes meet the
# pins of one crossbar bit (1 to 18 tracks), which detailed routing has room to resolve.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -allow_congestion -verbose

# Finishing
# The partition GDS is merged in; the fake SRAMs inside it have no layout.
export ADDITIONAL_GDS = $(PROJECT)/$(BUILD)/link_group/results/asap7/link_group/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/sunangel_fe/final_report.tcl
