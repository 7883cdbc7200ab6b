# Settings shared by both levels

export PLATFORM = asap7
export ASAP7_USE_VT = $(GRADE_VT)
export CORNER = WC

# Synthesis is run ahead of the stock flow, which takes the netlist as it is
export SYNTH_NETLIST_FILES = $(PROJECT)/$(BUILD)/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT)/constraints/$(DESIGN_NAME).func.sdc

# Floorplan
export DIE_AREA := $(shell tclsh $(PROJECT)/flow/outline_areas.tcl $(DESIGN_NAME) die)
export CORE_AREA := $(shell tclsh $(PROJECT)/flow/outline_areas.tcl $(DESIGN_NAME) core)
export TAPCELL_TCL = $(PROJECT)/flow/tapcell.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
# Macros are placed by script, and a halo here would only leave soft blockages in the channels.
export MACRO_PLACE_HALO = 0 0

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
