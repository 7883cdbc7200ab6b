# Flat timing across the partition boundaries, and clock arrival at each level and through both trees

REPORT_DIR ?= $(BUILD)/reports
REPORT_INPUTS := $(BUILD)/reports/inputs
REPORT_SELFTEST := $(BUILD)/reports/selftest
REPORT_CASES := tests/cases
REPORT_CORNERS ?= slow fast
REPORT_MODES := func shift
REPORT_LIBS_slow := $(SLOW_LIBS) $(SRAM_LIBS)
REPORT_LIBS_fast := $(FAST_LIBS) $(SRAM_LIBS)

# Routed databases, and the partition's SPEF of each corner from beside its timing views.
# Until the top routes, its parasitics can be estimated from placement or global_routing instead.
FLAT_GROUP_DATABASE ?= $(link_group_FINAL)/6_final.odb
FLAT_GROUP_VIEWS ?= $(GROUP_VIEWS)
FLAT_TOP_DATABASE ?= $(sunangel_fe_FINAL)/6_final.odb
FLAT_TOP_PARASITICS ?= extracted

# Partition copies that get the partition's SPEF, all eight when empty
FLAT_SPEF_COPIES ?=

FLAT_SDC_func ?= constraints/sunangel_fe.func.sdc
FLAT_SDC_shift ?= constraints/sunangel_fe.shift.sdc
CLOCK_GROUP_SDC ?= constraints/link_group.func.sdc

# Clock limits in ps: mean arrival on the two sides of the partition ports, every register beside a port
# against the partitions' mean, and a partition's own skew
CLOCK_PORT_LIMIT ?= 25
CLOCK_REGISTER_LIMIT ?= 25
CLOCK_SKEW_LIMIT := 30

.PHONY: flat-timing clock-report flat-timing-selftest clock-report-selftest

# Netlists of both levels, and the parasitics of the top's own wires
$(REPORT_INPUTS)/link_group.v: $(FLAT_GROUP_DATABASE) flow/flat_timing.tcl
	mkdir -p $(@D)
	FLAT_STEP=netlist FLAT_DATABASE=$< FLAT_NETLIST=$@ \
	$(call run_layout,flow/flat_timing.tcl,$(REPORT_INPUTS)/link_group.log)

# The stamp follows the kind of parasitics as well as the database.
$(eval $(call stamp,$(REPORT_INPUTS)/stamps/sunangel_fe,$(FLAT_TOP_DATABASE) flow/flat_timing.tcl,$(FLAT_TOP_PARASITICS)))
$(REPORT_INPUTS)/sunangel_fe.v: $(REPORT_INPUTS)/stamps/sunangel_fe
	FLAT_STEP=netlist FLAT_DATABASE=$(FLAT_TOP_DATABASE) FLAT_NETLIST=$@ FLAT_SPEF=$(REPORT_INPUTS)/sunangel_fe.spef \
	FLAT_PARASITICS=$(FLAT_TOP_PARASITICS) PLATFORM_DIR=$(PLATFORM_DIR) LIBS='$(REPORT_LIBS_slow)' \
	$(call run_layout,flow/flat_timing.tcl,$(REPORT_INPUTS)/sunangel_fe.log)

$(REPORT_INPUTS)/sunangel_fe.spef: $(REPORT_INPUTS)/sunangel_fe.v ;

# flat_rules MODE,CORNER: one session of flat timing, which also measures the clocks in the functional mode
define flat_rules
$(REPORT_DIR)/flat_$(1)_$(2).txt: $(REPORT_INPUTS)/sunangel_fe.v $(REPORT_INPUTS)/sunangel_fe.spef \
		$(REPORT_INPUTS)/link_group.v $(FLAT_GROUP_VIEWS)/link_group_$(2).spef $(FLAT_SDC_$(1)) \
		flow/flat_timing.tcl flow/clock_report.tcl
	mkdir -p $$(@D)
	rm -f $$@
	FLAT_STEP=timing FLAT_MODE=$(1) FLAT_CORNER=$(2) PROJECT=$(PROJECT) \
	LEFS='$(CELL_LEFS) $(SRAM_LEFS)' LIBS='$(REPORT_LIBS_$(2))' \
	TOP_NETLIST=$(REPORT_INPUTS)/sunangel_fe.v TOP_SPEF=$(REPORT_INPUTS)/sunangel_fe.spef \
	TOP_DATABASE=$(FLAT_TOP_DATABASE) TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
	GROUP_NETLIST=$(REPORT_INPUTS)/link_group.v GROUP_SPEF=$(FLAT_GROUP_VIEWS)/link_group_$(2).spef \
	FLAT_SPEF_COPIES='$(FLAT_SPEF_COPIES)' FLAT_DRIVERS=$(REPORT_DIR)/flat_$(1)_$(2).drivers \
	FLAT_SDC=$(FLAT_SDC_$(1)) FLAT_SUMMARY=$$@ FLAT_PATHS=$(REPORT_DIR)/flat_$(1)_$(2).paths \
	$(if $(filter func,$(1)),CLOCK_SUMMARY=$(REPORT_DIR)/clock_flat_$(2).txt) \
	$$(call run_layout,flow/flat_timing.tcl,$(REPORT_DIR)/flat_$(1)_$(2).log)
endef
$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(eval $(call flat_rules,$(mode),$(corner)))))

$(REPORT_DIR)/clock_flat_%.txt: $(REPORT_DIR)/flat_func_%.txt ;

# Clock arrival in each level alone
$(REPORT_DIR)/clock_link_group_%.txt: $(FLAT_GROUP_DATABASE) $(FLAT_GROUP_VIEWS)/link_group_%.spef $(CLOCK_GROUP_SDC) \
		flow/clock_report.tcl
	mkdir -p $(@D)
	rm -f $@
	CLOCK_LEVEL=link_group CLOCK_CORNER=$* LIBS='$(REPORT_LIBS_$*)' CLOCK_DATABASE=$< \
	CLOCK_SPEF=$(FLAT_GROUP_VIEWS)/link_group_$*.spef CLOCK_SDC=$(CLOCK_GROUP_SDC) CLOCK_SUMMARY=$@ \
	$(call run_layout,flow/clock_report.tcl,$(REPORT_DIR)/clock_link_group_$*.log)

$(REPORT_DIR)/clock_sunangel_fe_%.txt: $(REPORT_INPUTS)/sunangel_fe.spef $(FLAT_GROUP_VIEWS)/link_group_%.lib \
		$(FLAT_SDC_func) flow/clock_report.tcl
	mkdir -p $(@D)
	rm -f $@
	CLOCK_LEVEL=sunangel_fe CLOCK_CORNER=$* LIBS='$(REPORT_LIBS_$*) $(FLAT_GROUP_VIEWS)/link_group_$*.lib' \
	CLOCK_DATABASE=$(FLAT_TOP_DATABASE) CLOCK_SPEF=$(REPORT_INPUTS)/sunangel_fe.spef CLOCK_SDC=$(FLAT_SDC_func) \
	CLOCK_SUMMARY=$@ $(call run_layout,flow/clock_report.tcl,$(REPORT_DIR)/clock_sunangel_fe_$*.log)

# check_slack SUMMARIES: every slack at zero or more, and both slacks of the whole design in each summary
check_slack = awk '$$1 ~ /slack/ && $$2 != "none" && $$2 < 0 { print "FAIL " FILENAME ": " $$1 " " $$2; failed = 1 } \
	$$1 == "setup_slack_ps" || $$1 == "hold_slack_ps" { found++ } \
	END { if (found != 2 * (ARGC - 1)) { print "FAIL: a summary lacks the worst slack"; failed = 1 } exit failed }' $(1)

# check_drivers SUMMARIES: every driver without parasitics is an unconnected output, none is annotated in
# part, and the classes add up to the tool's own count
check_drivers = awk '{ value[FILENAME, $$1] = $$2 } \
	END { for (i = 1; i < ARGC; i++) { file = ARGV[i]; \
		if (!((file, "unannotated_drivers") in value) || !((file, "unannotated_unconnected") in value) || \
				!((file, "unannotated_loaded") in value) || !((file, "partially_annotated_drivers") in value)) { \
			print "FAIL " file ": drivers without parasitics not counted by class"; failed = 1; continue } \
		if (value[file, "unannotated_loaded"] > 0) { \
			print "FAIL " file ": unannotated_loaded " value[file, "unannotated_loaded"]; failed = 1 } \
		if (value[file, "partially_annotated_drivers"] > 0) { \
			print "FAIL " file ": partially_annotated_drivers " value[file, "partially_annotated_drivers"]; failed = 1 } \
		if (value[file, "unannotated_drivers"] != value[file, "unannotated_unconnected"] + value[file, "unannotated_loaded"]) { \
			print "FAIL " file ": the classes do not add up to unannotated_drivers"; failed = 1 } } \
	exit failed }' $(1)

# check_clocks SUMMARIES,CORNERS: each partition's skew alone, the gap between the mean arrivals on the two
# sides of its ports in the flat design, and the earliest and latest register beside a port there
check_clocks = awk -v port_limit=$(CLOCK_PORT_LIMIT) -v skew_limit=$(CLOCK_SKEW_LIMIT) \
	-v register_limit=$(CLOCK_REGISTER_LIMIT) -v corners=$(2) ' \
	$$1 == "corner" { corner = $$2 } \
	$$1 == "skew_ps" { skews++; if ($$2 == "none" || $$2 > skew_limit) { \
		print "FAIL " corner ": partition skew " $$2 " ps, limit " skew_limit; failed = 1 } } \
	$$1 ~ /^u_group[0-7]_gap_ps$$/ { gaps++; if ($$2 == "none" || $$2 > port_limit || -$$2 > port_limit) { \
		print "FAIL " corner ": " $$1 " " $$2 " ps, limit " port_limit; failed = 1 } } \
	$$1 == "port_register_min_ps" { registers++; low[FILENAME] = $$2; corner_of[FILENAME] = corner } \
	$$1 == "port_register_max_ps" { registers++; high[FILENAME] = $$2 } \
	$$1 == "port_register_earliest" { earliest[FILENAME] = $$2 } \
	$$1 == "port_register_latest" { latest[FILENAME] = $$2 } \
	END { for (file in low) { \
		if (-low[file] > register_limit) { print "FAIL " corner_of[file] ": port register " earliest[file] " " \
			low[file] " ps from the partitions mean, limit " register_limit; failed = 1 } \
		if (high[file] > register_limit) { print "FAIL " corner_of[file] ": port register " latest[file] " +" \
			high[file] " ps from the partitions mean, limit " register_limit; failed = 1 } } } \
	END { if (skews != corners || gaps != 8 * corners || registers != 2 * corners) { \
		print "FAIL: figures missing"; failed = 1 } exit failed }' $(1)

FLAT_SUMMARIES := $(foreach mode,$(REPORT_MODES),\
	$(foreach corner,$(REPORT_CORNERS),$(REPORT_DIR)/flat_$(mode)_$(corner).txt))
CLOCK_SUMMARIES := $(foreach corner,$(REPORT_CORNERS),\
	$(foreach view,link_group sunangel_fe flat,$(REPORT_DIR)/clock_$(view)_$(corner).txt))

flat-timing: $(FLAT_SUMMARIES)
	@tail -n +1 $^
	@for summary in $^; do sed '/^$$/q' $${summary%.txt}.drivers; done
	@$(call check_slack,$^)
	@$(call check_drivers,$^)
	@echo "flat-timing: every slack met, and every driver without parasitics is an unconnected output"

clock-report: $(CLOCK_SUMMARIES)
	@tail -n +1 $^
	@$(call check_clocks,$^,$(words $(REPORT_CORNERS)))
	@echo "clock-report: partition skew within $(CLOCK_SKEW_LIMIT) ps, port sides within $(CLOCK_PORT_LIMIT) ps and every register beside a port within $(CLOCK_REGISTER_LIMIT) ps"

# Each check on a bad input. The check must fail, and the figure that it fails on must have moved from the
# design's own run by about the size of the fault, so that a design that fails already proves nothing.
# grown FIGURE,LARGER,SMALLER,AMOUNT: the figure in the first summary exceeds the one in the second by the amount
grown = awk -v figure=$(1) -v amount=$(4) 'FNR == 1 { file++ } $$1 == figure { value[file] = $$2 } \
	END { print figure " " value[1] " against " value[2]; exit !(file == 2 && value[1] - value[2] >= amount) }' $(2) $(3)

FLAT_SELFTEST := $(REPORT_SELFTEST)/flat_timing
flat-timing-selftest: $(REPORT_DIR)/flat_func_slow.txt
	rm -rf $(FLAT_SELFTEST)
	$(MAKE) --no-print-directory REPORT_DIR=$(FLAT_SELFTEST)/tight_clock REPORT_CORNERS=slow \
		FLAT_SDC_func=$(REPORT_CASES)/flat_timing/tight_clock.sdc $(FLAT_SELFTEST)/tight_clock/flat_func_slow.txt
	! $(call check_slack,$(FLAT_SELFTEST)/tight_clock/flat_func_slow.txt) > $(FLAT_SELFTEST)/tight_clock/check.log
	grep 'setup_slack_ps -' $(FLAT_SELFTEST)/tight_clock/check.log
	$(call grown,setup_slack_ps,$<,$(FLAT_SELFTEST)/tight_clock/flat_func_slow.txt,100)
	$(MAKE) --no-print-directory REPORT_DIR=$(FLAT_SELFTEST)/missing_copy REPORT_CORNERS=slow \
		FLAT_SPEF_COPIES='$(shell grep -v '^#' $(REPORT_CASES)/flat_timing/missing_copy.txt)' \
		$(FLAT_SELFTEST)/missing_copy/flat_func_slow.txt
	! $(call check_drivers,$(FLAT_SELFTEST)/missing_copy/flat_func_slow.txt) > $(FLAT_SELFTEST)/missing_copy/check.log
	grep 'unannotated_loaded' $(FLAT_SELFTEST)/missing_copy/check.log
	$(call grown,unannotated_loaded,$(FLAT_SELFTEST)/missing_copy/flat_func_slow.txt,$<,10000)
	@echo "flat-timing-selftest: the checks failed on the faster clock and on the copy without parasitics"

CLOCK_SELFTEST := $(REPORT_SELFTEST)/clock_report
clock-report-selftest: $(REPORT_DIR)/clock_flat_slow.txt $(REPORT_DIR)/clock_link_group_slow.txt
	rm -rf $(CLOCK_SELFTEST)
	$(MAKE) --no-print-directory REPORT_DIR=$(CLOCK_SELFTEST) REPORT_CORNERS=slow \
		FLAT_SDC_func=$(REPORT_CASES)/clock_report/late_partition_tree.sdc \
		CLOCK_GROUP_SDC=$(REPORT_CASES)/clock_report/uneven_partition_tree.sdc \
		$(CLOCK_SELFTEST)/clock_flat_slow.txt $(CLOCK_SELFTEST)/clock_link_group_slow.txt
	! $(call check_clocks,$(CLOCK_SELFTEST)/clock_flat_slow.txt $(CLOCK_SELFTEST)/clock_link_group_slow.txt,1) \
		> $(CLOCK_SELFTEST)/check.log
	grep 'u_group3_gap_ps' $(CLOCK_SELFTEST)/check.log
	grep 'partition skew' $(CLOCK_SELFTEST)/check.log
	$(call grown,u_group3_gap_ps,$(CLOCK_SELFTEST)/clock_flat_slow.txt,$<,40)
	$(call grown,skew_ps,$(CLOCK_SELFTEST)/clock_link_group_slow.txt,$(word 2,$^),20)
	$(MAKE) --no-print-directory REPORT_DIR=$(CLOCK_SELFTEST)/ring_stop REPORT_CORNERS=slow \
		FLAT_SDC_func=$(REPORT_CASES)/clock_report/late_ring_stop.sdc $(CLOCK_SELFTEST)/ring_stop/clock_flat_slow.txt
	! $(call check_clocks,$(CLOCK_SELFTEST)/ring_stop/clock_flat_slow.txt $(CLOCK_SELFTEST)/clock_link_group_slow.txt,1) \
		> $(CLOCK_SELFTEST)/ring_stop/check.log
	grep 'port register u_stop' $(CLOCK_SELFTEST)/ring_stop/check.log
	$(call grown,port_register_max_ps,$(CLOCK_SELFTEST)/ring_stop/clock_flat_slow.txt,$<,40)
	@echo "clock-report-selftest: the check failed on the late and the uneven partition tree and the late ring stop"
