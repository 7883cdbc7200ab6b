# Simulator and layout-tool commands of the project's own checks

CHECK_THREADS ?= 4

# simulate BENCH,FILE_LIST,LOG,OPTIONS: one four-state run, which fails on the bench's $error
define simulate
	$(SIM_EXE) sim -f $(2) --top $(1) --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(4) \
		> $(3) 2>&1 || (grep -v 'warning:' $(3) | tail -25; false)
endef

# simulate_fails BENCH,FILE_LIST,LOG,OPTIONS: the run must end in the bench's own FAIL, not in a build error
define simulate_fails
	! $(SIM_EXE) sim -f $(2) --top $(1) --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(4) \
		> $(3) 2>&1
	grep ': FAIL' $(3)
endef

# Gate-level runs take neither cell delays nor timing checks
GATE_SIM_OPTIONS := -nospecify
sim_include = -I $(1)
sim_option_file = -f $(1)
sim_second_top = --top $(1)

# write_netlist DATABASE,NETLIST,LOG
define write_netlist
	CHECK_DATABASE=$(1) CHECK_NETLIST=$(2) $(LAYOUT_EXE) -exit -no_init -threads 1 $(PROJECT)/checks/write_netlist.tcl \
		> $(3) 2>&1 || (tail -20 $(3); false)
endef
