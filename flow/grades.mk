# Speed grades
# GRADE=1410 (1.41 GHz, the default) or GRADE=1500 (1.5 GHz). Each grade has its own build folder, its own
# sign-off configurations (signoff/LEVEL.toml and signoff/LEVEL_1500.toml) and hand-off, and the SDC takes
# its period and budgets from GRADE.

GRADES := 1410 1500
GRADE ?= 1410
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), one of $(GRADES) is needed)
endif
export GRADE

# Folders and names
ifeq ($(GRADE),1410)
BUILD := build
GRADE_SUFFIX :=
else
BUILD := build/$(GRADE)
GRADE_SUFFIX := _$(GRADE)
endif

# Threshold voltages
# The 1500 grade adds SLVT, which the layout's timing repair takes where paths need it. Synthesis keeps to
# LVT and RVT in both grades.
GRADE_VT_1410 := LVT RVT SLVT
GRADE_VT_1500 := LVT RVT SLVT
GRADE_VT := $(GRADE_VT_$(GRADE))
SYNTH_VT := LVT RVT
export GRADE_VT

# The top's broadcast relays, drivers and repeaters, placed by script, take SLVT in the 1500 grade
BROADCAST_VT_1410 := SL
BROADCAST_VT_1500 := SL
export BROADCAST_VT := $(BROADCAST_VT_$(GRADE))

# Sign-off configuration of a level in this grade, and the folder of its run
signoff_config = signoff/$(1)$(GRADE_SUFFIX).toml
SIGNOFF_RESULTS ?= build/signoff
signoff_results = $(SIGNOFF_RESULTS)/$(1)$(GRADE_SUFFIX)

# Hold margin of the top's routed ECO, in ps
ECO_HOLD_MARGIN_1410 := 5
ECO_HOLD_MARGIN_1500 := 5
export ECO_HOLD_MARGIN := $(ECO_HOLD_MARGIN_$(GRADE))
