# sunangel_fe top level, with the eight partitions as hardened blocks

export DESIGN_NAME = sunangel_fe
include $(PROJECT)/flow/common.mk

GROUP_VIEWS = $(PROJECT)/$(BUILD)/link_group/views
export ADDITIONAL_LEFS = $(GROUP_VIEWS)/link_group.lef
export ADDITIONAL_LIBS = $(GROUP_VIEWS)/link_group_slow.lib

# Floorplan
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/sunangel_fe/macros.tcl
export PDN_TCL = $(PROJECT)/flow/sunangel_fe/pdn.tcl
export POST_PDN_TCL = $(PROJECT)/flow/sunangel_fe/bumps.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/scan_swap.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
