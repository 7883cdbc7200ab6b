# Hand-off views of both levels with their grid and IR results, and the per-rail IR report

HANDOFF := $(BUILD)/handoff
HANDOFF_COMMIT := $(shell git -C $(PROJECT) rev-parse HEAD)
VIEW_CORNERS := slow typical fast
MODES := func shift
RAILS := VDD VSS

.PHONY: handoff handoff-link_group handoff-sunangel_fe ir-report ir-report-selftest handoff-selftest

# Side products of the routed database and of the partition's view sessions
$(foreach level,$(LEVELS),$($(level)_RESULTS)/6_final.v): %/6_final.v: %/6_final.odb
$(foreach corner,$(VIEW_CORNERS),$(GROUP_VIEWS)/link_group_$(corner).spef): %.spef: %.lib

# The top's floorplan writes the bump map with the bump pads, and is never run for it alone.
$(sunangel_fe_RESULTS)/bump_map.csv:
	@echo "$@ is missing: the top's floorplan writes it with the bump pads"
	@false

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

# manifest FOLDER: size, sha256 and name of every file below FOLDER, under the commit they were built from and
# the tracked files that differ from it
define manifest
	test -n "$(HANDOFF_COMMIT)"
	cd $(1) && { \
		echo "commit $(HANDOFF_COMMIT)"; \
		git -C $(PROJECT) diff --name-only HEAD -- | sed 's/^/differs from the commit: /'; \
		printf '%12s  %-64s  %s\n' bytes sha256 file; \
		find . -type f ! -path ./MANIFEST ! -path ./MANIFEST.new | sed 's|^\./||' | sort | while read -r file; do \
			printf '%12s  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$file; \
		done; \
	} > MANIFEST.new && mv MANIFEST.new MANIFEST
endef

# Grid scripts of each level, handed over as the commit holds them, and what the grid stage writes
link_group_GRID_SCRIPTS := flow/link_group/pdn.tcl
sunangel_fe_GRID_SCRIPTS := flow/sunangel_fe/pdn.tcl flow/sunangel_fe/bumps.tcl flow/outline.tcl
link_group_GRID_RESULTS :=
sunangel_fe_GRID_RESULTS := $(sunangel_fe_RESULTS)/bump_map.csv
$(eval $(call stamp,$(BUILD)/stamps/handoff_commit,$(link_group_GRID_SCRIPTS) $(sunangel_fe_GRID_SCRIPTS),$(HANDOFF_COMMIT)))

# Sign-off's results of each level, and its IR outputs of each rail
SIGNOFF_RESULTS ?= $(BUILD)/signoff
IR_SIGNOFF ?= $(SIGNOFF_RESULTS)
IR_FILES := $(foreach rail,$(RAILS),$(rail).log $(rail).voltage.csv $(rail).current.csv)

# Hand-off folder of one level
# The routed database must write the DEF that sign-off read, and every build file of the sign-off run must be
# unchanged, so that the views come from the layout that sign-off judged.
# handoff_rules LEVEL,VIEWS
define handoff_rules
$(1)_HANDOFF_SOURCES := $$($(1)_RESULTS)/6_final.gds $(BUILD)/$(1)/final.def $$($(1)_RESULTS)/6_final.v \
	$(CHECK_NETLISTS)/$(1)_6_final.v $(2)/$(1).lef \
	$(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).spef) \
	$(foreach mode,$(MODES),constraints/$(1).$(mode).sdc) \
	$$($(1)_RESULTS)/6_final.odb $(BUILD)/stamps/handoff_commit $$($(1)_GRID_RESULTS) \
	$(SIGNOFF_RESULTS)/$(1)/report.json $(addprefix $(SIGNOFF_RESULTS)/$(1)/ir/,$(IR_FILES)) \
	signoff/$(1).toml flow/handoff.py flow/handoff_def.tcl

$(HANDOFF)/$(1)/MANIFEST: $$($(1)_HANDOFF_SOURCES)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $$($(1)_RESULTS)/6_final.gds $$(@D)/$(1).gds
	cp $(BUILD)/$(1)/final.def $$(@D)/$(1).def
	cp $$($(1)_RESULTS)/6_final.odb $$(@D)/$(1).odb
	cp $$($(1)_RESULTS)/6_final.v $$(@D)/$(1).v
	cp $(CHECK_NETLISTS)/$(1)_6_final.v $$(@D)/$(1)_physical.v
	cp $(2)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).spef) $$(@D)
	cp $(foreach mode,$(MODES),constraints/$(1).$(mode).sdc) $$(@D)

	for script in $($(1)_GRID_SCRIPTS); do \
		git -C $(PROJECT) show $(HANDOFF_COMMIT):$$$$script > $$(@D)/$(1)_$$$$(basename $$$$script) || exit 1; \
	done
	for file in $($(1)_GRID_RESULTS); do cp $$$$file $$(@D)/$(1)_$$$$(basename $$$$file) || exit 1; done
	for file in $(IR_FILES); do cp $(SIGNOFF_RESULTS)/$(1)/ir/$$$$file $$(@D)/$(1)_ir_$$$$file || exit 1; done

	DATABASE=$$(@D)/$(1).odb DEF=$$(@D)/database.def $$(call run_layout,flow/handoff_def.tcl,$$(@D)/database_def.log)
	python3 flow/handoff.py --root $(PROJECT) judged --level $(1) --config signoff/$(1).toml \
		--report $(SIGNOFF_RESULTS)/$(1)/report.json --build $(BUILD) \
		--copy $$($(1)_RESULTS)/6_final.gds=$$(@D)/$(1).gds --copy $(BUILD)/$(1)/final.def=$$(@D)/$(1).def \
		$(foreach mode,$(MODES),--copy constraints/$(1).$(mode).sdc=$$(@D)/$(1).$(mode).sdc) \
		--database $(1).odb --database-def $(BUILD)/$(1)/final.def=$$(@D)/database.def \
		--output $$(@D)/$(1)_signoff.txt
	rm $$(@D)/database.def $$(@D)/database_def.log
	$$(call manifest,$$(@D))
	@cat $$@

handoff-$(1): $(HANDOFF)/$(1)/MANIFEST
endef
$(eval $(call handoff_rules,link_group,$(GROUP_VIEWS)))
$(eval $(call handoff_rules,sunangel_fe,$(TOP_VIEWS)))

# Static IR drop of both levels at 1.25 times peak power, from the sign-off runs
# IR_ONLY=LEVEL judges one level alone, without the block sum.
IR_ROOT ?= $(PROJECT)
IR_ONLY ?=
IR_REPORT = python3 flow/ir_report.py --signoff $(IR_SIGNOFF) --root $(IR_ROOT) $(if $(IR_ONLY),--only $(IR_ONLY)) \
	--output $(HANDOFF)/ir_report.txt
ir-report:
	$(IR_REPORT)

# The whole hand-off: both levels, the SRAM power that sign-off and the grid assume, and the IR report.
# A miss in the IR report is handed over as it stands, and ir-report fails on it.
handoff: handoff-link_group handoff-sunangel_fe
	python3 flow/handoff.py --root $(PROJECT) macro-power --config signoff/link_group.toml \
		--partition $(HANDOFF)/link_group/link_group.v --top $(HANDOFF)/sunangel_fe/sunangel_fe.v \
		--output $(HANDOFF)/macro_power.csv
	rm -f $(HANDOFF)/ir_report.txt
	-$(IR_REPORT) > /dev/null
	test -s $(HANDOFF)/ir_report.txt
	$(call manifest,$(HANDOFF))
	@cat $(HANDOFF)/MANIFEST
	@tail -1 $(HANDOFF)/ir_report.txt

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

# The hand-off's checks on cases that must fail, beside one that must pass
HANDOFF_CASES := $(SELFTEST_CASES)/handoff
HANDOFF_SELFTEST := $(SELFTEST)/handoff
# handoff_judged REPORT,CONFIG,DATABASE_DEF,OUTPUT
handoff_judged = python3 flow/handoff.py --root $(PROJECT) judged --level case --build $(HANDOFF_CASES) \
	--report $(HANDOFF_CASES)/$(1) --config $(HANDOFF_CASES)/$(2) --copy $(HANDOFF_CASES)/final.def=$(HANDOFF_SELFTEST)/case.def \
	--database case.odb --database-def $(HANDOFF_CASES)/final.def=$(HANDOFF_CASES)/$(3) --output $(HANDOFF_SELFTEST)/$(4).txt > /dev/null
# handoff_power CONFIG,OUTPUT
handoff_power = python3 flow/handoff.py --root $(PROJECT) macro-power --config $(HANDOFF_CASES)/$(1) \
	--partition $(HANDOFF_CASES)/partition.v --top $(HANDOFF_CASES)/top.v --output $(HANDOFF_SELFTEST)/$(2).csv

handoff-selftest:
	rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	cp $(HANDOFF_CASES)/final.def $(HANDOFF_SELFTEST)/case.def
	@echo "Hand-off, the layout and database that sign-off judged"
	$(call handoff_judged,report.json,case.toml,database.def,pass)
	@echo "Hand-off, the layout changed after the sign-off run"
	! $(call handoff_judged,stale_report.json,case.toml,database.def,stale)
	grep "final.def has changed since the sign-off run" $(HANDOFF_SELFTEST)/stale.txt
	@echo "Hand-off, a database with a cell moved since the judged layout"
	! $(call handoff_judged,report.json,case.toml,moved.def,moved)
	grep "case.odb writes a DEF other than" $(HANDOFF_SELFTEST)/moved.txt
	@echo "Hand-off, a GDS in the configuration that sign-off did not read"
	! $(call handoff_judged,report.json,unread_gds.toml,database.def,unread_gds)
	grep "sign-off did not read tests/cases/handoff/final.gds" $(HANDOFF_SELFTEST)/unread_gds.txt
	@echo "SRAM power, two partitions of two FIFOs and a slot table"
	$(call handoff_power,case_power.toml,power) > /dev/null
	grep "^total,,,6,,8.600$$" $(HANDOFF_SELFTEST)/power.csv
	@echo "SRAM power, no figure for the slot table"
	! $(call handoff_power,missing_power.toml,missing_power) > $(HANDOFF_SELFTEST)/missing_power.txt
	grep "gives sign-off no power for fakeram7_256x32" $(HANDOFF_SELFTEST)/missing_power.txt
	@echo "handoff-selftest: every bad case failed and the good ones passed"
