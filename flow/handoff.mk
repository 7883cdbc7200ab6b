# Hand-off views of both levels and the per-rail IR report

HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := slow typical fast
MODES := func shift

.PHONY: handoff handoff-link_group handoff-sunangel_fe ir-report ir-report-selftest

handoff: handoff-link_group handoff-sunangel_fe ir-report

# Side products of the routed database and of the partition's view sessions
$(foreach level,$(LEVELS),$($(level)_RESULTS)/6_final.v): %/6_final.v: %/6_final.odb
$(foreach corner,$(VIEW_CORNERS),$(GROUP_VIEWS)/link_group_$(corner).spef): %.spef: %.lib

# Top views, written like the partition's, one session a corner and the LEF with the slow one
TOP_VIEWS := $(PROJECT)/$(BUILD)/sunangel_fe/views
VIEW_SCRIPT := flow/top_views.tcl

$(TOP_VIEWS)/sunangel_fe_%.lib: $(sunangel_fe_RESULTS)/6_final.odb $(GROUP_VIEWS)/link_group_%.lib \
		constraints/sunangel_fe.func.sdc $(VIEW_SCRIPT)
	mkdir -p $(TOP_VIEWS)
	VIEW_LEVEL=sunangel_fe VIEW_CORNER=$* VIEWS=$(TOP_VIEWS) PROJECT=$(PROJECT) RESULTS=$(sunangel_fe_RESULTS) \
	PLATFORM_DIR=$(PLATFORM_DIR) LIBS='$($(shell echo $* | tr a-z A-Z)_LIBS) $(GROUP_VIEWS)/link_group_$*.lib' \
	$(call run_layout,$(VIEW_SCRIPT),$(TOP_VIEWS)/views_$*.log)

$(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/sunangel_fe_$(corner).spef): %.spef: %.lib
$(TOP_VIEWS)/sunangel_fe.lef: $(TOP_VIEWS)/sunangel_fe_slow.lib

# manifest FOLDER: size, sha256 and name of every file in FOLDER, below the commit they were built from
define manifest
	cd $(1) && { \
		echo "commit $$(git -C $(PROJECT) rev-parse HEAD)"; \
		git -C $(PROJECT) diff-index --quiet HEAD -- || echo "tracked files differ from the commit"; \
		printf '%12s  %-64s  %s\n' bytes sha256 file; \
		for file in $$(ls | grep -v '^MANIFEST'); do \
			printf '%12s  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$file; \
		done; \
	} > MANIFEST.new && mv MANIFEST.new MANIFEST
endef

# Hand-off folder of one level
# handoff_rules LEVEL,VIEWS
define handoff_rules
$(1)_HANDOFF_SOURCES := $$($(1)_RESULTS)/6_final.gds $(BUILD)/$(1)/final.def $$($(1)_RESULTS)/6_final.v \
	$(CHECK_NETLISTS)/$(1)_6_final.v $(2)/$(1).lef \
	$(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).spef) \
	$(foreach mode,$(MODES),constraints/$(1).$(mode).sdc)

$(HANDOFF)/$(1)/MANIFEST: $$($(1)_HANDOFF_SOURCES)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $$($(1)_RESULTS)/6_final.gds $$(@D)/$(1).gds
	cp $(BUILD)/$(1)/final.def $$(@D)/$(1).def
	cp $$($(1)_RESULTS)/6_final.v $$(@D)/$(1).v
	cp $(CHECK_NETLISTS)/$(1)_6_final.v $$(@D)/$(1)_physical.v
	cp $(2)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).spef) $$(@D)
	cp $(foreach mode,$(MODES),constraints/$(1).$(mode).sdc) $$(@D)
	$$(call manifest,$$(@D))
	@cat $$@

handoff-$(1): $(HANDOFF)/$(1)/MANIFEST
endef
$(eval $(call handoff_rules,link_group,$(GROUP_VIEWS)))
$(eval $(call handoff_rules,sunangel_fe,$(TOP_VIEWS)))

# Static IR drop of both levels at 1.25 times peak power, from the sign-off runs
# IR_ONLY=LEVEL judges one level alone, without the block sum.
IR_SIGNOFF ?= $(BUILD)/signoff
IR_ROOT ?= $(PROJECT)
IR_ONLY ?=
ir-report:
	python3 flow/ir_report.py --signoff $(IR_SIGNOFF) --root $(IR_ROOT) $(if $(IR_ONLY),--only $(IR_ONLY)) \
		--output $(HANDOFF)/ir_report.txt

# The IR report on cases that must fail, each the passing case with its own files laid over it
IR_CASES := $(SELFTEST_CASES)/ir_report
IR_SELFTEST := $(SELFTEST)/ir_report
ir_report = python3 flow/ir_report.py --root $(PROJECT) --signoff $(IR_SELFTEST)/$(1) --output $(IR_SELFTEST)/$(1).txt $(2) > /dev/null
ir_case = rm -rf $(IR_SELFTEST)/$(1) && mkdir -p $(IR_SELFTEST)/$(1) && cp -r $(IR_CASES)/pass/. $(IR_CASES)/$(1)/. $(IR_SELFTEST)/$(1)

ir-report-selftest:
	@echo "IR report, both levels within their shares"
	rm -rf $(IR_SELFTEST)/pass && mkdir -p $(IR_SELFTEST) && cp -r $(IR_CASES)/pass $(IR_SELFTEST)
	$(call ir_report,pass)
	@echo "IR report, the partition's VSS 1.07% at 1.25 times peak"
	$(call ir_case,over_share)
	! $(call ir_report,over_share)
	grep "link_group: VSS drops 1.071% at 1.25 x peak" $(IR_SELFTEST)/over_share.txt
	@echo "IR report, no VSS item in the partition's results"
	$(call ir_case,missing_item)
	! $(call ir_report,missing_item)
	grep "link_group: the ir check has no item drop/VSS" $(IR_SELFTEST)/missing_item.txt
	@echo "IR report, a cut line in the partition's VSS voltages"
	$(call ir_case,bad_line)
	! $(call ir_report,bad_line)
	grep "VSS.voltage.csv:3: 5 fields" $(IR_SELFTEST)/bad_line.txt
	@echo "IR report, the partition's layout changed after its sign-off run"
	$(call ir_case,stale)
	! $(call ir_report,stale)
	grep "has changed since the sign-off run" $(IR_SELFTEST)/stale.txt
	@echo "IR report, no results of the top"
	rm -rf $(IR_SELFTEST)/no_top && mkdir -p $(IR_SELFTEST)/no_top && cp -r $(IR_CASES)/pass/link_group $(IR_SELFTEST)/no_top
	! $(call ir_report,no_top)
	grep "sunangel_fe: no sign-off results" $(IR_SELFTEST)/no_top.txt
	python3 flow/ir_report.py --root $(PROJECT) --signoff $(IR_SELFTEST)/no_top --only link_group \
		--output $(IR_SELFTEST)/no_top_partition.txt > /dev/null
	@echo "ir-report-selftest: every bad case failed and the partition alone passed"
