# Checks beside sign-off: reset from X, scan shift through every chain, the SLVT share, memory BIST and the
# registers test across clock ratios

include tools/checks.mk

CHECKS := $(BUILD)/checks
CHECK_NETLISTS := $(CHECKS)/netlists
CHECK_CELLS := $(CHECKS)/cells/asap7_cells.v
MACRO_MODELS := $(wildcard macros/*.v)
GATE_MODELS := $(CHECK_CELLS) checks/icg_model.v $(MACRO_MODELS)
NETLIST_READER := checks/netlist.py
CHECK_PYTHON := python3 -B

# Layout stage whose database each level's gate-level checks read
CHECK_STAGE_link_group ?= 6_final
CHECK_STAGE_sunangel_fe ?= 6_final
link_group_CHECK_NETLIST := $(CHECK_NETLISTS)/link_group_$(CHECK_STAGE_link_group).v
sunangel_fe_CHECK_NETLIST := $(CHECK_NETLISTS)/sunangel_fe_$(CHECK_STAGE_sunangel_fe).v

# Layout stage of the memory BIST run, the finished database of both levels
BIST_STAGE_link_group ?= 6_final
BIST_STAGE_sunangel_fe ?= 6_final
BIST_NETLISTS := $(CHECK_NETLISTS)/sunangel_fe_$(BIST_STAGE_sunangel_fe).v $(CHECK_NETLISTS)/link_group_$(BIST_STAGE_link_group).v

# file_list FILE,FILES: one source a line
file_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1)

.PHONY: checks check-reset-x check-reset-x-rtl check-reset-x-link_group-rtl check-reset-x-link_group-synth \
	check-reset-x-assert-rtl check-reset-x-selftest \
	check-reset-x-layout check-reset-x-link_group-layout check-reset-x-sunangel_fe-layout check-scan-shift check-scan-shift-link_group \
	check-scan-shift-sunangel_fe check-slvt check-bist-final check-bist-final-fault check-bist-final-selftest check-selftest \
	bench-ratio

checks: check-reset-x check-reset-x-layout check-scan-shift check-slvt check-bist-final check-bist-final-fault bench-ratio

# Cell models
# The kit has RVT models only, so a run-time library gives every flavor the same function.
$(CHECK_CELLS): checks/cell_models.py
	$(CHECK_PYTHON) checks/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@ --own ICGx1

# Netlists of the layout databases
$(CHECK_NETLISTS)/link_group_%.v: $(link_group_RESULTS)/%.odb checks/write_netlist.tcl
	mkdir -p $(CHECK_NETLISTS)
	$(call write_netlist,$<,$(PROJECT)/$@,$(CHECK_NETLISTS)/link_group_$*.log)

$(CHECK_NETLISTS)/sunangel_fe_%.v: $(sunangel_fe_RESULTS)/%.odb checks/write_netlist.tcl
	mkdir -p $(CHECK_NETLISTS)
	$(call write_netlist,$<,$(PROJECT)/$@,$(CHECK_NETLISTS)/sunangel_fe_$*.log)

# Reset from X
check-reset-x: check-reset-x-rtl check-reset-x-assert-rtl check-reset-x-link_group-rtl check-reset-x-link_group-synth

check-reset-x-rtl: $(sunangel_fe_FILES) checks/reset_x_tb.sv checks/icg_model.v
	@$(call file_list,$(CHECKS)/reset_x_rtl/files.f,$(sunangel_fe_FILES) $(MACRO_MODELS) checks/icg_model.v checks/reset_x_tb.sv)
	$(call simulate,reset_x_tb,$(CHECKS)/reset_x_rtl/files.f,$(CHECKS)/reset_x_rtl/sim.log)
	@grep '^reset_x:' $(CHECKS)/reset_x_rtl/sim.log | tail -2

check-reset-x-link_group-rtl: $(link_group_FILES) checks/group_reset_x_tb.sv checks/icg_model.v
	@$(call file_list,$(CHECKS)/group_reset_x_rtl/files.f,$(link_group_FILES) $(MACRO_MODELS) checks/icg_model.v checks/group_reset_x_tb.sv)
	$(call simulate,group_reset_x_tb,$(CHECKS)/group_reset_x_rtl/files.f,$(CHECKS)/group_reset_x_rtl/sim.log)
	@grep '^group_reset_x:' $(CHECKS)/group_reset_x_rtl/sim.log | tail -2

check-reset-x-link_group-synth: $(link_group_SYNTH) $(GATE_MODELS) checks/group_reset_x_tb.sv
	@$(call file_list,$(CHECKS)/group_reset_x_synth/files.f,$(GATE_MODELS) $< checks/group_reset_x_tb.sv)
	$(call simulate,group_reset_x_tb,$(CHECKS)/group_reset_x_synth/files.f,$(CHECKS)/group_reset_x_synth/sim.log,$(GATE_SIM_OPTIONS))
	@grep '^group_reset_x:' $(CHECKS)/group_reset_x_synth/sim.log | tail -2

# Either reset asserted at the edge where the ring master takes a request, its synchronizer's output unknown
# there, and the flops that sample it directly settling to 0 in one run and to 1 in the other
RESET_ASSERT := $(CHECKS)/reset_assert_x_rtl
RESET_ASSERT_SOURCES := checks/unknown_registers.c checks/reset_assert_x_tb.sv
RESET_ASSERT_RUNS := ring_0 ring_1 core_0 core_1

check-reset-x-assert-rtl: $(addprefix check-reset-x-assert-rtl-,$(RESET_ASSERT_RUNS))

# reset_assert_rule RESET,SETTLE
define reset_assert_rule
.PHONY: check-reset-x-assert-rtl-$(1)_$(2)
check-reset-x-assert-rtl-$(1)_$(2): $$(sunangel_fe_FILES) $$(RESET_ASSERT_SOURCES) checks/icg_model.v
	@$$(call file_list,$$(RESET_ASSERT)/$(1)_$(2).f,$$(sunangel_fe_FILES) $$(MACRO_MODELS) checks/icg_model.v $$(RESET_ASSERT_SOURCES))
	$$(call simulate,reset_assert_x_tb,$$(RESET_ASSERT)/$(1)_$(2).f,$$(RESET_ASSERT)/$(1)_$(2).log,+reset=$(1) +settle=$(2))
	@grep '^reset_assert_x:' $$(RESET_ASSERT)/$(1)_$(2).log | tail -2
endef
$(foreach run,$(RESET_ASSERT_RUNS),$(eval $(call reset_assert_rule,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))))

# The same on the layout netlists, whose scan flops see scan_en low
check-reset-x-layout: check-reset-x-link_group-layout check-reset-x-sunangel_fe-layout

check-reset-x-link_group-layout: $(link_group_CHECK_NETLIST) $(GATE_MODELS) checks/group_reset_x_tb.sv
	@$(call file_list,$(CHECKS)/group_reset_x_layout/files.f,$(GATE_MODELS) $< checks/group_reset_x_tb.sv)
	$(call simulate,group_reset_x_tb,$(CHECKS)/group_reset_x_layout/files.f,$(CHECKS)/group_reset_x_layout/sim.log,$(GATE_SIM_OPTIONS))
	@grep '^group_reset_x:' $(CHECKS)/group_reset_x_layout/sim.log | tail -2

check-reset-x-sunangel_fe-layout: $(sunangel_fe_CHECK_NETLIST) $(link_group_CHECK_NETLIST) $(GATE_MODELS) checks/reset_x_tb.sv
	@$(call file_list,$(CHECKS)/reset_x_layout/files.f,$(GATE_MODELS) $(link_group_CHECK_NETLIST) $< checks/reset_x_tb.sv)
	$(call simulate,reset_x_tb,$(CHECKS)/reset_x_layout/files.f,$(CHECKS)/reset_x_layout/sim.log,$(GATE_SIM_OPTIONS))
	@grep '^reset_x:' $(CHECKS)/reset_x_layout/sim.log | tail -2

# Scan shift through every chain
# The top's chains pass through the partition netlist that its views were written from.
SCAN_SOURCES := checks/scan_chains.py $(NETLIST_READER) checks/scan_shift_tb.sv
link_group_SCAN_NETLISTS := $(link_group_CHECK_NETLIST)
sunangel_fe_SCAN_NETLISTS := $(sunangel_fe_CHECK_NETLIST) $(link_group_CHECK_NETLIST)

check-scan-shift: check-scan-shift-link_group check-scan-shift-sunangel_fe

# scan_rules LEVEL
define scan_rules
check-scan-shift-$(1): $$(GATE_MODELS) $$(SCAN_SOURCES) $$($(1)_SCAN_NETLISTS)
	mkdir -p $$(CHECKS)/scan_$(1)
	$(CHECK_PYTHON) checks/scan_chains.py $(1) $$($(1)_SCAN_NETLISTS) --out $$(CHECKS)/scan_$(1) > $$(CHECKS)/scan_$(1)/chains.log \
		|| (cat $$(CHECKS)/scan_$(1)/chains.log; false)
	@tail -1 $$(CHECKS)/scan_$(1)/chains.log
	@$$(call file_list,$$(CHECKS)/scan_$(1)/files.f,$$(GATE_MODELS) $$($(1)_SCAN_NETLISTS) checks/scan_shift_tb.sv)
	$$(call simulate,scan_shift_tb,$$(CHECKS)/scan_$(1)/files.f,$$(CHECKS)/scan_$(1)/sim.log,$$(GATE_SIM_OPTIONS) $$(call sim_include,$$(CHECKS)/scan_$(1)))
	@grep '^scan_shift: PASS' $$(CHECKS)/scan_$(1)/sim.log
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

# SLVT share of the synthesized, placed and finished netlists, partitions counted in the top as often as they
# are placed. The 1500 grade's repair takes SLVT up to the end of routing.
check-slvt: $(link_group_SYNTH) $(sunangel_fe_SYNTH) $(CHECK_NETLISTS)/link_group_3_place.v \
		$(CHECK_NETLISTS)/sunangel_fe_3_place.v $(link_group_CHECK_NETLIST) \
		$(sunangel_fe_CHECK_NETLIST) checks/slvt_share.py $(NETLIST_READER)
	$(CHECK_PYTHON) checks/slvt_share.py \
		"link_group synthesized=$(link_group_SYNTH)" \
		"link_group placed=$(CHECK_NETLISTS)/link_group_3_place.v" \
		"link_group finished=$(link_group_CHECK_NETLIST)" \
		"sunangel_fe synthesized, top alone=$(sunangel_fe_SYNTH)" \
		"sunangel_fe placed, with partitions=$(CHECK_NETLISTS)/sunangel_fe_3_place.v,$(CHECK_NETLISTS)/link_group_3_place.v" \
		"sunangel_fe finished, top alone=$(sunangel_fe_CHECK_NETLIST)" \
		"sunangel_fe finished, with partitions=$(sunangel_fe_CHECK_NETLIST),$(link_group_CHECK_NETLIST)"

# Memory BIST of all 48 SRAMs, started by one broadcast write and read back from every partition
BIST_SOURCES := $(GATE_MODELS) $(BIST_NETLISTS) checks/bist_final_tb.sv
BIST_CASE := tests/cases/bist

check-bist-final: $(BIST_SOURCES)
	@$(call file_list,$(CHECKS)/bist_final/files.f,$(BIST_SOURCES))
	$(call simulate,bist_final_tb,$(CHECKS)/bist_final/files.f,$(CHECKS)/bist_final/sim.log,$(GATE_SIM_OPTIONS) +id_value=$(RELEASE_ID))
	@grep '^bist_final:' $(CHECKS)/bist_final/sim.log

# A stuck cell in one deskew FIFO and one slot table, in two partitions. Only those two may fail.
check-bist-final-fault: $(BIST_SOURCES) $(BIST_CASE)/stuck_cells.f $(BIST_CASE)/stuck_cells_expected.f
	@$(call file_list,$(CHECKS)/bist_final_fault/files.f,$(BIST_SOURCES))
	$(call simulate,bist_final_tb,$(CHECKS)/bist_final_fault/files.f,$(CHECKS)/bist_final_fault/sim.log,$(GATE_SIM_OPTIONS) +id_value=$(RELEASE_ID) \
		$(call sim_option_file,$(BIST_CASE)/stuck_cells.f) $(call sim_option_file,$(BIST_CASE)/stuck_cells_expected.f))
	@grep 'stuck-at-\|^bist_final:' $(CHECKS)/bist_final_fault/sim.log

# Registers test of the top-level bench on the RTL, at both grades' periods and two between, each with the ring
# clock's first edge at two phases. BENCH_RATIO_TESTBENCH takes another body of the bench's top module.
BENCH_RATIO := $(CHECKS)/bench_ratio
BENCH_RATIO_PERIODS := 0.666 0.680 0.690 0.709
BENCH_RATIO_PHASES := 1.1 7.7
BENCH_RATIO_TESTBENCH ?= tb/sunangel_tb.sv
bench_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))
BENCH_RATIO_FILES := $(MACRO_MODELS) checks/icg_model.v $(sunangel_fe_FILES) \
	$(patsubst tb/sunangel_tb.sv,$(BENCH_RATIO_TESTBENCH),$(call bench_files,design.json))
BENCH_RATIO_RUNS := $(foreach period,$(BENCH_RATIO_PERIODS),$(foreach phase,$(BENCH_RATIO_PHASES),$(period)_$(phase)))

bench-ratio: $(addprefix bench-ratio-,$(BENCH_RATIO_RUNS))
	@echo "bench-ratio: the registers test passed at $(BENCH_RATIO_PERIODS) ns, ring phases $(BENCH_RATIO_PHASES) ns"

# bench_ratio_rule PERIOD,PHASE
define bench_ratio_rule
.PHONY: bench-ratio-$(1)_$(2)
bench-ratio-$(1)_$(2): $$(BENCH_RATIO_FILES)
	@$$(call file_list,$$(BENCH_RATIO)/registers_$(1)_$(2).f,$$(BENCH_RATIO_FILES))
	$$(call simulate,sunangel_tb,$$(BENCH_RATIO)/registers_$(1)_$(2).f,$$(BENCH_RATIO)/registers_$(1)_$(2).log, \
		+test=registers +period_ns=$(1) +ring_phase_ns=$(2))
	@grep -q '^BENCH PASS' $$(BENCH_RATIO)/registers_$(1)_$(2).log || (echo "registers at $(1) ns: no BENCH PASS"; false)
	@echo "registers at $(1) ns, ring phase $(2) ns: BENCH PASS"
endef
$(foreach period,$(BENCH_RATIO_PERIODS),$(foreach phase,$(BENCH_RATIO_PHASES),$(eval $(call bench_ratio_rule,$(period),$(phase)))))

# Every check on an input that must fail it
SELFTEST := $(CHECKS)/selftest
SELFTEST_CASES := tests/cases

# The reset-from-X checks of the block RTL on their fault cases, which need no layout
UNSTAGED_RESET_FILES := $(patsubst rtl/top/reset_control.sv,$(SELFTEST_CASES)/reset_x/reset_control_unstaged.sv,$(sunangel_fe_FILES))

check-reset-x-selftest: $(sunangel_fe_FILES) checks/reset_x_tb.sv $(RESET_ASSERT_SOURCES) $(SELFTEST_CASES)/reset_x/group_reset_broken.sv \
		$(SELFTEST_CASES)/reset_x/reset_control_unstaged.sv
	@echo "reset from X, block RTL with the reset of u_group3 stuck inactive"
	@$(call file_list,$(SELFTEST)/reset_x_rtl/files.f,$(sunangel_fe_FILES) $(MACRO_MODELS) checks/icg_model.v checks/reset_x_tb.sv $(SELFTEST_CASES)/reset_x/group_reset_broken.sv)
	$(call simulate_fails,reset_x_tb,$(SELFTEST)/reset_x_rtl/files.f,$(SELFTEST)/reset_x_rtl/sim.log,$(call sim_second_top,group_reset_broken))
	@echo "resets asserted at the ring master's pop edge, block RTL whose FIFO controls and master take the reset term through gates"
	@$(call file_list,$(SELFTEST)/reset_assert_x_rtl/files.f,$(UNSTAGED_RESET_FILES) $(MACRO_MODELS) checks/icg_model.v $(RESET_ASSERT_SOURCES))
	$(call simulate_fails,reset_assert_x_tb,$(SELFTEST)/reset_assert_x_rtl/files.f,$(SELFTEST)/reset_assert_x_rtl/ring.log,+reset=ring +settle=0)
	$(call simulate_fails,reset_assert_x_tb,$(SELFTEST)/reset_assert_x_rtl/files.f,$(SELFTEST)/reset_assert_x_rtl/core.log,+reset=core +settle=0)
	@echo "check-reset-x-selftest: the block's reset-from-X checks failed on their bad inputs"

check-selftest: check-reset-x-selftest $(GATE_MODELS) $(link_group_SYNTH) $(link_group_CHECK_NETLIST) $(SCAN_SOURCES)
	@echo "reset from X, synthesized partition with its reset pin stuck inactive"
	@$(call file_list,$(SELFTEST)/reset_x_synth/files.f,$(GATE_MODELS) $(link_group_SYNTH) checks/group_reset_x_tb.sv $(SELFTEST_CASES)/reset_x/partition_reset_stuck.sv)
	$(call simulate_fails,group_reset_x_tb,$(SELFTEST)/reset_x_synth/files.f,$(SELFTEST)/reset_x_synth/sim.log,$(GATE_SIM_OPTIONS) $(call sim_second_top,partition_reset_stuck))
	@echo "scan shift, a flop without scan_en and a flop behind a closed clock gate"
	$(CHECK_PYTHON) checks/scan_chains.py scan_faults $(SELFTEST_CASES)/scan_shift/scan_faults.v --out $(SELFTEST)/scan_faults
	@$(call file_list,$(SELFTEST)/scan_faults/files.f,$(GATE_MODELS) $(SELFTEST_CASES)/scan_shift/scan_faults.v checks/scan_shift_tb.sv)
	$(call simulate_fails,scan_shift_tb,$(SELFTEST)/scan_faults/files.f,$(SELFTEST)/scan_faults/sim.log,$(GATE_SIM_OPTIONS) $(call sim_include,$(SELFTEST)/scan_faults))
# Chain 0 of the case is sound, so it must still pass.
	@grep -q 'chain 0, 3 flops, [0-9]* bits compared, 0 wrong' $(SELFTEST)/scan_faults/sim.log
	@echo "scan chain length, the partition's chains against a limit of 500 flops"
	! $(CHECK_PYTHON) checks/scan_chains.py link_group $(link_group_CHECK_NETLIST) --limit 500 --out $(SELFTEST)/scan_limit
	@echo "SLVT share, a netlist with 37.5% SLVT cells"
	! $(CHECK_PYTHON) checks/slvt_share.py "SLVT-heavy case=$(SELFTEST_CASES)/slvt/slvt_heavy.v"
	@echo "check-selftest: every check failed on its bad input"

# The plain BIST check on the same stuck cells, with no failure expected. It reads the top's finished
# database, which check-selftest does not need, so it is a target of its own.
check-bist-final-selftest: $(BIST_SOURCES) $(BIST_CASE)/stuck_cells.f
	@echo "memory BIST, final netlists with a stuck cell in two memories"
	@$(call file_list,$(SELFTEST)/bist_final/files.f,$(BIST_SOURCES))
	$(call simulate_fails,bist_final_tb,$(SELFTEST)/bist_final/files.f,$(SELFTEST)/bist_final/sim.log,$(GATE_SIM_OPTIONS) +id_value=$(RELEASE_ID) \
		$(call sim_option_file,$(BIST_CASE)/stuck_cells.f))
	@echo "check-bist-final-selftest: the BIST check failed on the stuck cells"
