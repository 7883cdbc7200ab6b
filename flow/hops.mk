# Broadcast hops and the top's side of each partition boundary, at the slow corner against the partition's budgets

HOP_DIR ?= $(BUILD)/reports/hops
HOP_CASES := tests/cases/hops
HOP_SELFTEST := $(HOP_DIR)/selftest
HOP_LIBS = $(SLOW_LIBS) $(SRAM_LIBS)

# Layouts: the top's own global route after its clock tree, the routed top, and the routed partition with the
# timing view and SPEF written beside it
HOP_GRT_DATABASE ?= $(sunangel_fe_RESULTS)/5_1_grt.odb
HOP_TOP_DATABASE ?= $(sunangel_fe_FINAL)/6_final.odb
HOP_GROUP_DATABASE ?= $(link_group_FINAL)/6_final.odb
HOP_GROUP_VIEWS ?= $(GROUP_VIEWS)
HOP_TOP_SDC ?= constraints/sunangel_fe.func.sdc
HOP_GROUP_SDC ?= constraints/link_group.func.sdc
HOP_SHIFT_TOP_SDC ?= constraints/sunangel_fe.shift.sdc
HOP_SHIFT_GROUP_SDC ?= constraints/link_group.shift.sdc

# Each boundary group is judged in the mode that samples it: scan_out in scan shift, the rest in use
HOP_FUNC_GROUPS := bcast seq reg_in rst_n align mon reg_out
HOP_SHIFT_GROUPS := scan_out

.PHONY: hop-report hop-report-selftest

# Partition alone: mean clock arrival at its registers and the budget of each port group, in each mode
# hop_partition_rules NAME,SDC
define hop_partition_rules
$$(eval $$(call stamp,$(HOP_DIR)/stamps/$(1),$(HOP_GROUP_DATABASE) $(HOP_GROUP_VIEWS)/link_group_slow.spef \
	$(2) flow/hop_report.tcl,$(GRADE) $(HOP_LIBS)))
$(HOP_DIR)/$(1).txt: $(HOP_DIR)/stamps/$(1)
	rm -f $$@
	HOP_STEP=partition HOP_DATABASE=$(HOP_GROUP_DATABASE) HOP_SPEF=$(HOP_GROUP_VIEWS)/link_group_slow.spef \
	HOP_SDC=$(2) HOP_SUMMARY=$$@ LIBS='$$(HOP_LIBS)' \
	$$(call run_layout,flow/hop_report.tcl,$(HOP_DIR)/$(1).log)
endef
$(eval $(call hop_partition_rules,partition,$(HOP_GROUP_SDC)))
$(eval $(call hop_partition_rules,partition_shift,$(HOP_SHIFT_GROUP_SDC)))

# hop_rules DIR,WIRES,DATABASE,SDC: one session of the top in use, with the hops and the groups of that mode
define hop_rules
$$(eval $$(call stamp,$(1)/stamps/$(2),$(3) $(4) $(HOP_GROUP_VIEWS)/link_group_slow.lib flow/hop_report.tcl,\
	$(GRADE) $(HOP_LIBS)))
$(1)/hops_$(2).txt: $(1)/stamps/$(2) $(HOP_DIR)/partition.txt
	rm -f $$@ $(1)/boundary_$(2).txt
	HOP_STEP=top HOP_WIRES=$(2) HOP_DATABASE=$(3) HOP_SDC=$(4) HOP_PARTITION=$(HOP_DIR)/partition.txt \
	HOP_SUMMARY=$$@ HOP_BOUNDARY=$(1)/boundary_$(2).txt HOP_GROUPS='$(HOP_FUNC_GROUPS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	LIBS='$$(HOP_LIBS) $(HOP_GROUP_VIEWS)/link_group_slow.lib' \
	$$(call run_layout,flow/hop_report.tcl,$(1)/hops_$(2).log)
$(1)/boundary_$(2).txt: $(1)/hops_$(2).txt ;
endef
$(eval $(call hop_rules,$(HOP_DIR),global_route,$(HOP_GRT_DATABASE),$(HOP_TOP_SDC)))
$(eval $(call hop_rules,$(HOP_DIR),extracted,$(HOP_TOP_DATABASE),$(HOP_TOP_SDC)))
$(eval $(call hop_rules,$(HOP_SELFTEST),extracted,$(HOP_TOP_DATABASE),$(HOP_CASES)/slow_strip_lanes.sdc))

# shift_rules WIRES,DATABASE: one session of the top in scan shift, for the groups of that mode
define shift_rules
$$(eval $$(call stamp,$(HOP_DIR)/stamps/shift_$(1),$(2) $(HOP_SHIFT_TOP_SDC) $(HOP_GROUP_VIEWS)/link_group_slow.lib \
	flow/hop_report.tcl,$(GRADE) $(HOP_LIBS)))
$(HOP_DIR)/boundary_shift_$(1).txt: $(HOP_DIR)/stamps/shift_$(1) $(HOP_DIR)/partition_shift.txt
	rm -f $$@
	HOP_STEP=top HOP_WIRES=$(1) HOP_DATABASE=$(2) HOP_SDC=$(HOP_SHIFT_TOP_SDC) HOP_PARTITION=$(HOP_DIR)/partition_shift.txt \
	HOP_SUMMARY=$(HOP_DIR)/shift_$(1).txt HOP_BOUNDARY=$$@ HOP_GROUPS='$(HOP_SHIFT_GROUPS)' HOP_NO_HOPS=1 \
	PLATFORM_DIR=$(PLATFORM_DIR) LIBS='$$(HOP_LIBS) $(HOP_GROUP_VIEWS)/link_group_slow.lib' \
	$$(call run_layout,flow/hop_report.tcl,$(HOP_DIR)/shift_$(1).log)
endef
$(eval $(call shift_rules,global_route,$(HOP_GRT_DATABASE)))
$(eval $(call shift_rules,extracted,$(HOP_TOP_DATABASE)))

# check_hops REPORTS: every bcast pin reached and no hop over the budget
check_hops = awk '$$1 == "hops" { hops[FILENAME] = $$2 } $$1 == "hops_missing" { missing[FILENAME] = $$2 } \
	$$1 == "hops_over" { over[FILENAME] = $$2 } \
	END { for (i = 1; i < ARGC; i++) { file = ARGV[i]; \
		if (!(file in hops) || !(file in missing) || !(file in over) || hops[file] == 0) { \
			print "FAIL " file ": hop figures missing"; failed = 1; continue } \
		if (missing[file] > 0) { print "FAIL " file ": " missing[file] " bcast pins without a timed path"; failed = 1 } \
		if (over[file] > 0) { print "FAIL " file ": " over[file] " of " hops[file] " hops over the budget"; failed = 1 } } \
	exit failed }' $(1)

# check_boundary REPORTS: every group judged once on each kind of wire, and none over its budget
check_boundary = awk '$$1 ~ /^margin_/ { groups++; name = $$1; sub(/^margin_/, "", name); sub(/_ps$$/, "", name); \
	if ($$2 == "none") { print "FAIL " FILENAME ": no timed path for " name; failed = 1 } \
	else if ($$2 < 0) { print "FAIL " FILENAME ": " name " " (-$$2) " ps over its budget"; failed = 1 } } \
	END { if (groups != 16) { print "FAIL: " groups " of 16 boundary figures"; failed = 1 } exit failed }' $(1)

HOP_REPORTS := $(HOP_DIR)/hops_global_route.txt $(HOP_DIR)/hops_extracted.txt
HOP_BOUNDARIES := $(foreach wires,global_route extracted,$(HOP_DIR)/boundary_$(wires).txt $(HOP_DIR)/boundary_shift_$(wires).txt)
# Misses pass only under a row hop-report$(GRADE_SUFFIX) of the pending list, and are printed as listed.
HOP_PENDING ?= signoff/pending
hop-report: $(HOP_REPORTS) $(HOP_BOUNDARIES)
	@tail -n +1 $^
	@missed=0; $(call check_hops,$(HOP_REPORTS)) || missed=1; $(call check_boundary,$(HOP_BOUNDARIES)) || missed=1; \
	if [ $$missed = 0 ]; then \
		echo "hop-report: every broadcast hop and every boundary group within the partition's budget"; \
	elif grep -q '^hop-report$(GRADE_SUFFIX) ' $(HOP_PENDING); then \
		echo "hop-report: misses listed in the pending list as hop-report$(GRADE_SUFFIX)"; \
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
