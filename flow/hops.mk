# Broadcast hops and the top's side of each partition boundary, at the slow corner against the partition's budgets

HOP_DIR ?= $(BUILD)/reports/hops
HOP_CASES := tests/cases/hops
HOP_SELFTEST := $(HOP_DIR)/selftest
HOP_LIBS = $(SLOW_LIBS) $(SRAM_LIBS)

# Layouts: the top's own global route after its clock tree, the routed top, and the routed partition with the
# timing view and SPEF written beside it
HOP_GRT_DATABASE ?= $(sunangel_fe_RESULTS)/5_1_grt.odb
HOP_TOP_DATABASE ?= $(sunangel_fe_RESULTS)/6_final.odb
HOP_GROUP_DATABASE ?= $(link_group_RESULTS)/6_final.odb
HOP_GROUP_VIEWS ?= $(GROUP_VIEWS)
HOP_TOP_SDC ?= constraints/sunangel_fe.func.sdc
HOP_GROUP_SDC ?= constraints/link_group.func.sdc

.PHONY: hop-report hop-report-selftest

# Partition alone: mean clock arrival at its registers and the budget of each port group
$(eval $(call stamp,$(HOP_DIR)/stamps/partition,$(HOP_GROUP_DATABASE) $(HOP_GROUP_VIEWS)/link_group_slow.spef \
	$(HOP_GROUP_SDC) flow/hop_report.tcl,$(GRADE) $(HOP_LIBS)))
$(HOP_DIR)/partition.txt: $(HOP_DIR)/stamps/partition
	rm -f $@
	HOP_STEP=partition HOP_DATABASE=$(HOP_GROUP_DATABASE) HOP_SPEF=$(HOP_GROUP_VIEWS)/link_group_slow.spef \
	HOP_SDC=$(HOP_GROUP_SDC) HOP_SUMMARY=$@ LIBS='$(HOP_LIBS)' \
	$(call run_layout,flow/hop_report.tcl,$(HOP_DIR)/partition.log)

# hop_rules DIR,WIRES,DATABASE,SDC: one session of the top. The routed one also measures every boundary group.
define hop_rules
$$(eval $$(call stamp,$(1)/stamps/$(2),$(3) $(4) $(HOP_GROUP_VIEWS)/link_group_slow.lib flow/hop_report.tcl,\
	$(GRADE) $(HOP_LIBS)))
$(1)/hops_$(2).txt: $(1)/stamps/$(2) $(HOP_DIR)/partition.txt
	rm -f $$@ $(if $(filter extracted,$(2)),$(1)/boundary.txt)
	HOP_STEP=top HOP_WIRES=$(2) HOP_DATABASE=$(3) HOP_SDC=$(4) HOP_PARTITION=$(HOP_DIR)/partition.txt \
	HOP_SUMMARY=$$@ $(if $(filter extracted,$(2)),HOP_BOUNDARY=$(1)/boundary.txt) PLATFORM_DIR=$(PLATFORM_DIR) \
	LIBS='$$(HOP_LIBS) $(HOP_GROUP_VIEWS)/link_group_slow.lib' \
	$$(call run_layout,flow/hop_report.tcl,$(1)/hops_$(2).log)
endef
$(eval $(call hop_rules,$(HOP_DIR),global_route,$(HOP_GRT_DATABASE),$(HOP_TOP_SDC)))
$(eval $(call hop_rules,$(HOP_DIR),extracted,$(HOP_TOP_DATABASE),$(HOP_TOP_SDC)))
$(eval $(call hop_rules,$(HOP_SELFTEST),extracted,$(HOP_TOP_DATABASE),$(HOP_CASES)/slow_strip_lanes.sdc))

$(HOP_DIR)/boundary.txt: $(HOP_DIR)/hops_extracted.txt ;

# check_hops REPORTS: every bcast pin reached and no hop over the budget
check_hops = awk '$$1 == "hops" { hops[FILENAME] = $$2 } $$1 == "hops_missing" { missing[FILENAME] = $$2 } \
	$$1 == "hops_over" { over[FILENAME] = $$2 } \
	END { for (i = 1; i < ARGC; i++) { file = ARGV[i]; \
		if (!(file in hops) || !(file in missing) || !(file in over) || hops[file] == 0) { \
			print "FAIL " file ": hop figures missing"; failed = 1; continue } \
		if (missing[file] > 0) { print "FAIL " file ": " missing[file] " bcast pins without a timed path"; failed = 1 } \
		if (over[file] > 0) { print "FAIL " file ": " over[file] " of " hops[file] " hops over the budget"; failed = 1 } } \
	exit failed }' $(1)

# check_boundary REPORT: a figure for each of the eight groups
check_boundary = awk '$$1 ~ /^top_side_/ { groups++; if ($$2 == "none") { print "FAIL " FILENAME ": no timed path for " $$1; \
	failed = 1 } } END { if (groups != 8) { print "FAIL: boundary groups missing"; failed = 1 } exit failed }' $(1)

HOP_REPORTS := $(HOP_DIR)/hops_global_route.txt $(HOP_DIR)/hops_extracted.txt
# Hops over the budget pass only under a row hop-report$(GRADE_SUFFIX) of the pending list, and are printed
# as listed misses.
HOP_PENDING ?= signoff/pending
hop-report: $(HOP_REPORTS) $(HOP_DIR)/boundary.txt
	@tail -n +1 $^
	@$(call check_boundary,$(HOP_DIR)/boundary.txt)
	@if $(call check_hops,$(HOP_REPORTS)); then \
		echo "hop-report: every broadcast hop within the partition's budget"; \
	elif grep -q '^hop-report$(GRADE_SUFFIX) ' $(HOP_PENDING); then \
		echo "hop-report: hops over the budget, listed in the pending list as hop-report$(GRADE_SUFFIX)"; \
	else \
		exit 1; \
	fi

# The check on strip lanes twice as slow: it must fail, and the worst strip hop must have grown from the
# design's own run by about the size of the fault
hop-report-selftest: $(HOP_DIR)/hops_extracted.txt $(HOP_SELFTEST)/hops_extracted.txt
	! $(call check_hops,$(HOP_SELFTEST)/hops_extracted.txt) > $(HOP_SELFTEST)/check.log
	grep 'hops over the budget' $(HOP_SELFTEST)/check.log
	$(call grown,used_strip_2_ps,$(HOP_SELFTEST)/hops_extracted.txt,$<,60)
	@echo "hop-report-selftest: the check failed on the slow strip lanes"
