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

# Hold of the top's routed ECO, in ps: its margin, and how much earlier it takes the hold of the core-clock
# scan inputs. The ECO reads the constraints before it extracts the wires, so the ports' mean-arrival
# reference falls on a register that clocks off the mean on the extracted wires, where sign-off's does not. At
# 1.5 GHz that put those inputs' hold 24 ps better in the ECO than in the fast corner's own timing (328.4
# against 304.4 ps of reference latency). The figure was measured on one layout.
ECO_HOLD_MARGIN_1410 := 5
ECO_HOLD_MARGIN_1500 := 5
export ECO_HOLD_MARGIN := $(ECO_HOLD_MARGIN_$(GRADE))
ECO_INPUT_HOLD_PS_1410 := 0
ECO_INPUT_HOLD_PS_1500 := 24
export ECO_INPUT_HOLD_PS := $(ECO_INPUT_HOLD_PS_$(GRADE))
