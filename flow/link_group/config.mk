# link_group partition

export DESIGN_NAME = link_group
include $(PROJECT)/flow/common.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Floorplan
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/link_group/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/link_group/macros.tcl
export PDN_TCL = $(PROJECT)/flow/link_group/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.66
