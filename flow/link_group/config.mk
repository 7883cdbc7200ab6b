# link_group partition

export DESIGN_NAME = link_group
include $(PROJECT)/flow/common.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Corners
# The SRAMs have one typical view, read at both corners under the SDC's 10% derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Constraints
# test_mode and scan_en stay free in the layout, so that scan_en gets a buffer tree and the shift paths get
# hold repair. Sign-off holds them in each mode.
export FUNCTIONAL_SDC = $(PROJECT)/constraints/link_group.func.sdc
export TEST_CONTROLS_FREE = 1

# Floorplan
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/link_group/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/link_group/macros.tcl
export PDN_TCL = $(PROJECT)/flow/link_group/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/link_group/scan.tcl

# Clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CLOCK_TREE_HOOK = $(PROJECT)/tools/clock_tree.tcl
export PRE_CTS_TCL = $(PROJECT)/flow/link_group/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/link_group/clock_repair.tcl

# Repair margins, in ps
# Flat timing across the hierarchy reads hold inside the partition about 5 ps worse than the partition
# alone, so hold aims 15 ps past zero.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# Finishing
# The fake SRAMs have no layout.
export GDS_ALLOW_EMPTY = fake.*
