# Hand-off views of both levels with their grid and IR results, and the per-rail IR report

HANDOFF := $(BUILD)/handoff
HANDOFF_COMMIT := $(shell git -C $(PROJECT) rev-parse HEAD)
VIEW_CORNERS := slow typical fast
MODES := func shift
RAILS := VDD VSS

.PHONY: handoff handoff-link_group handoff-sunangel_fe handoff-sdc handoff-sdc-check ir-report ir-report-selftest \
	handoff-selftest

# Side products of the routed database and of the partition's view sessions
$(sort $(foreach level,$(LEVELS),$($(level)_RESULTS)/6_final.v $($(level)_FINAL)/6_final.v)): %/6_final.v: %/6_final.odb
$(foreach corner,$(VIEW_CORNERS),$(GROUP_VIEWS)/link_group_$(corner).spef): %.spef: %.lib

# The top's floorplan writes the bump map with the bump pads, and is never run for it alone.
$(sunangel_fe_RESULTS)/bump_map.csv:
	@echo "$@ is missing: the top's floorplan writes it with the bump pads"
	@false

# Top views, written like the partition's, one session a corner and the LEF with the slow one
TOP_VIEWS := $(PROJECT)/$(BUILD)/sunangel_fe/views
VIEW_SCRIPT := flow/top_views.tcl

$(TOP_VIEWS)/sunangel_fe_%.lib: $(sunangel_fe_FINAL)/6_final.odb $(GROUP_VIEWS)/link_group_%.lib \
		constraints/sunangel_fe.func.sdc $(VIEW_SCRIPT)
	mkdir -p $(TOP_VIEWS)
	VIEW_LEVEL=sunangel_fe VIEW_CORNER=$* VIEWS=$(TOP_VIEWS) PROJECT=$(PROJECT) RESULTS=$(sunangel_fe_FINAL) \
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

# Sign-off's IR outputs of each rail, in the level's run of this grade
IR_SIGNOFF ?= $(SIGNOFF_RESULTS)
IR_FILES := $(foreach rail,$(RAILS),$(rail).log $(rail).voltage.csv $(rail).current.csv)

# Standalone SDC
# Each mode's SDC is written from the routed database with the project's SDC read as sign-off reads it, at
# every view corner, and read back at the check corners beside the project's SDC.
HANDOFF_SDC ?= $(BUILD)/handoff_sdc
SDC_CHECK_CORNERS := slow fast
# sdc_views LEVEL,CORNER: the partition's timing view where the top is timed
sdc_views = $(if $(filter sunangel_fe,$(1)),$(GROUP_VIEWS)/link_group_$(2).lib)
# sdc_libs LEVEL,CORNER
sdc_libs = $($(shell echo $(2) | tr a-z A-Z)_LIBS) $(SRAM_LIBS) $(call sdc_views,$(1),$(2))

# sdc_rules LEVEL,VIEWS
define sdc_rules
$(HANDOFF_SDC)/$(1).%.sdc: $$($(1)_FINAL)/6_final.odb constraints/$(1).%.sdc flow/handoff_sdc.tcl $(BUILD)/stamps/handoff_commit \
		$(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).spef $(call sdc_views,$(1),$(corner)))
	mkdir -p $(HANDOFF_SDC)
	LEVEL=$(1) MODE=$$* PROJECT=$(PROJECT) SDC=constraints/$(1).$$*.sdc DATABASE=$$($(1)_FINAL)/6_final.odb \
	COMMIT="$(HANDOFF_COMMIT)$$$$(git -C $(PROJECT) diff --quiet HEAD -- constraints/$(1).$$*.sdc || echo ' with local changes')" \
	$(foreach corner,$(VIEW_CORNERS),LIBS_$(shell echo $(corner) | tr a-z A-Z)='$(call sdc_libs,$(1),$(corner))' \
	SPEF_$(shell echo $(corner) | tr a-z A-Z)=$(2)/$(1)_$(corner).spef) OUTPUT=$$@ \
	$$(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF_SDC)/$(1).$$*.log)
	@grep "^#   " $$@
endef

# sdc_session_rules LEVEL,MODE,CORNER,VIEWS,KIND,SDC
define sdc_session_rules
$(HANDOFF_SDC)/check/$(1).$(2)/$(3).$(5).log: $(6) $$($(1)_FINAL)/6_final.v $(4)/$(1)_$(3).spef $(call sdc_views,$(1),$(3)) \
		flow/handoff_sdc_check.tcl
	mkdir -p $$(@D)
	LEVEL=$(1) SDC_KIND=$(5) SDC=$(6) NETLIST=$$($(1)_FINAL)/6_final.v SPEF=$(4)/$(1)_$(3).spef \
	OUTPUT=$$(basename $$@) LIBS='$(call sdc_libs,$(1),$(3))' \
	$$(call run_layout,flow/handoff_sdc_check.tcl,$$@.new)
	mv $$@.new $$@
endef

# sdc_check_rules LEVEL,MODE,VIEWS
define sdc_check_rules
$(foreach corner,$(SDC_CHECK_CORNERS),
$(call sdc_session_rules,$(1),$(2),$(corner),$(3),standalone,$(HANDOFF_SDC)/$(1).$(2).sdc)
$(call sdc_session_rules,$(1),$(2),$(corner),$(3),project,constraints/$(1).$(2).sdc))

$(HANDOFF_SDC)/$(1).$(2).check.txt: $(foreach corner,$(SDC_CHECK_CORNERS),$(foreach kind,standalone project,$(HANDOFF_SDC)/check/$(1).$(2)/$(corner).$(kind).log)) \
		flow/handoff.py
	python3 flow/handoff.py sdc-check --level $(1) --mode $(2) --sdc $(HANDOFF_SDC)/$(1).$(2).sdc \
		--sessions $(HANDOFF_SDC)/check/$(1).$(2) --corners $(SDC_CHECK_CORNERS) --output $$@.new
	mv $$@.new $$@
endef
$(eval $(call sdc_rules,link_group,$(GROUP_VIEWS)))
$(eval $(call sdc_rules,sunangel_fe,$(TOP_VIEWS)))
$(foreach mode,$(MODES),$(eval $(call sdc_check_rules,link_group,$(mode),$(GROUP_VIEWS))))
$(foreach mode,$(MODES),$(eval $(call sdc_check_rules,sunangel_fe,$(mode),$(TOP_VIEWS))))

HANDOFF_SDC_FILES := $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(HANDOFF_SDC)/$(level).$(mode).sdc))
handoff-sdc: $(HANDOFF_SDC_FILES)
handoff-sdc-check: $(HANDOFF_SDC_FILES:.sdc=.check.txt)
	@tail -qn 1 $^

# Hand-off folder of one level
# The routed database must write the DEF that sign-off read, and every build file of the sign-off run must be
# unchanged, so that the views come from the layout that sign-off judged.
# handoff_rules LEVEL,VIEWS
define handoff_rules
$(1)_HANDOFF_SOURCES := $$($(1)_FINAL)/6_final.gds $$($(1)_FINAL_DEF) $$($(1)_FINAL)/6_final.v \
	$$($(1)_CHECK_NETLIST) $(2)/$(1).lef \
	$(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).spef) \
	$(foreach mode,$(MODES),constraints/$(1).$(mode).sdc $(HANDOFF_SDC)/$(1).$(mode).sdc $(HANDOFF_SDC)/$(1).$(mode).check.txt) \
	$$($(1)_FINAL)/6_final.odb $(BUILD)/stamps/handoff_commit $$($(1)_GRID_RESULTS) \
	$(call signoff_results,$(1))/report.json $(addprefix $(call signoff_results,$(1))/ir/,$(IR_FILES)) \
	$(call signoff_config,$(1)) flow/handoff.py flow/handoff_def.tcl

$(HANDOFF)/$(1)/MANIFEST: $$($(1)_HANDOFF_SOURCES)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp $$($(1)_FINAL)/6_final.gds $$(@D)/$(1).gds
	cp $$($(1)_FINAL_DEF) $$(@D)/$(1).def
	cp $$($(1)_FINAL)/6_final.odb $$(@D)/$(1).odb
	cp $$($(1)_FINAL)/6_final.v $$(@D)/$(1).v
	cp $$($(1)_CHECK_NETLIST) $$(@D)/$(1)_physical.v
	cp $(2)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).spef) $$(@D)
	for mode in $(MODES); do \
		cp $(HANDOFF_SDC)/$(1).$$$$mode.sdc $$(@D)/$(1).$$$$mode.sdc || exit 1; \
		cp $(HANDOFF_SDC)/$(1).$$$$mode.check.txt $$(@D)/$(1).$$$$mode.sdc_check.txt || exit 1; \
	done

	for script in $($(1)_GRID_SCRIPTS); do \
		git -C $(PROJECT) show $(HANDOFF_COMMIT):$$$$script > $$(@D)/$(1)_$$$$(basename $$$$script) || exit 1; \
	done
	for file in $($(1)_GRID_RESULTS); do cp $$$$file $$(@D)/$(1)_$$$$(basename $$$$file) || exit 1; done
	for file in $(IR_FILES); do cp $(call signoff_results,$(1))/ir/$$$$file $$(@D)/$(1)_ir_$$$$file || exit 1; done

	DATABASE=$$(@D)/$(1).odb DEF=$$(@D)/database.def $$(call run_layout,flow/handoff_def.tcl,$$(@D)/database_def.log)
	python3 flow/handoff.py --root $(PROJECT) judged --level $(1) --config $(call signoff_config,$(1)) \
		--report $(call signoff_results,$(1))/report.json --build $(BUILD) \
		--copy $$($(1)_FINAL)/6_final.gds=$$(@D)/$(1).gds --copy $$($(1)_FINAL_DEF)=$$(@D)/$(1).def \
		$(foreach mode,$(MODES),--derived constraints/$(1).$(mode).sdc=$$(@D)/$(1).$(mode).sdc) \
		--database $(1).odb --database-def $$($(1)_FINAL_DEF)=$$(@D)/database.def \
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
IR_REPORT = python3 flow/ir_report.py --signoff $(IR_SIGNOFF) --suffix=$(GRADE_SUFFIX) --root $(IR_ROOT) \
	$(if $(IR_ONLY),--only $(IR_ONLY)) --output $(HANDOFF)/ir_report.txt
ir-report:
	$(IR_REPORT)

# The whole hand-off: both levels, the SRAM power that sign-off and the grid assume, and the IR report.
# A miss in the IR report is handed over as it stands, and ir-report fails on it.
handoff: handoff-link_group handoff-sunangel_fe
	python3 flow/handoff.py --root $(PROJECT) macro-power --config $(call signoff_config,link_group) \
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
	@echo "IR report, 1.5 GHz grade: the top's VSS 2.19% at 1.25 times peak, within its 2.25% share"
	rm -rf $(IR_SELFTEST)/grade_1500 && cp -r $(IR_CASES)/grade_1500 $(IR_SELFTEST)
	$(call ir_report,grade_1500,--suffix _1500)
	grep "shared as top 2.25%, partition 0.75%" $(IR_SELFTEST)/grade_1500.txt
	@echo "IR report, 1.5 GHz grade: the partition's VSS 0.80% at 1.25 times peak, over its 0.75% share"
	rm -rf $(IR_SELFTEST)/over_share_1500 && mkdir -p $(IR_SELFTEST)/over_share_1500 && \
		cp -r $(IR_CASES)/grade_1500/. $(IR_CASES)/over_share_1500/. $(IR_SELFTEST)/over_share_1500
	! $(call ir_report,over_share_1500,--suffix _1500)
	grep "link_group: VSS drops 0.800% at 1.25 x peak, over the partition's share of 0.75%" $(IR_SELFTEST)/over_share_1500.txt
	@echo "ir-report-selftest: every bad case failed and the partition alone and the 1.5 GHz grade's case passed"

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

# sdc_case_session SDC,KIND,FOLDER: a session on the case's netlist at the slow corner, which a standalone SDC's
# folder takes beside the project SDC's
sdc_case_session = mkdir -p $(HANDOFF_SELFTEST)/$(3) && \
	$(if $(filter standalone,$(2)),cp $(HANDOFF_SELFTEST)/project/slow.project.* $(HANDOFF_SELFTEST)/$(3) &&) \
	LEVEL=sdc_case SDC_KIND=$(2) SDC=$(HANDOFF_CASES)/$(1) NETLIST=$(HANDOFF_CASES)/sdc_case.v SPEF= \
	OUTPUT=$(HANDOFF_SELFTEST)/$(3)/slow.$(2) LIBS='$(SLOW_LIBS)' \
	$(call run_layout,flow/handoff_sdc_check.tcl,$(HANDOFF_SELFTEST)/$(3)/slow.$(2).log)
# sdc_case_check SDC,FOLDER
sdc_case_check = python3 flow/handoff.py sdc-check --level sdc_case --mode func --sdc $(HANDOFF_CASES)/$(1) \
	--sessions $(HANDOFF_SELFTEST)/$(2) --corners slow --output $(HANDOFF_SELFTEST)/$(2).txt > /dev/null

handoff-selftest:
	rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)
	cp $(HANDOFF_CASES)/final.def $(HANDOFF_SELFTEST)/case.def
	cp $(HANDOFF_CASES)/case.sdc $(HANDOFF_SELFTEST)/case.sdc
	@echo "Hand-off, the layout and database that sign-off judged, and an SDC written from the one it read"
	$(call handoff_judged,report.json,case.toml,database.def,pass) --derived $(HANDOFF_CASES)/case.sdc=$(HANDOFF_SELFTEST)/case.sdc
	@echo "Hand-off, an SDC written from one that sign-off did not read"
	! $(call handoff_judged,report.json,case.toml,database.def,unread_sdc) --derived $(HANDOFF_CASES)/sdc_project.sdc=$(HANDOFF_SELFTEST)/case.sdc
	grep "case.sdc: sign-off did not read its source tests/cases/handoff/sdc_project.sdc" $(HANDOFF_SELFTEST)/unread_sdc.txt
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
	@echo "Standalone SDC, read back beside the project's own"
	$(call sdc_case_session,sdc_project.sdc,project,project)
	$(call sdc_case_session,sdc_case.sdc,standalone,sdc_pass)
	$(call sdc_case_check,sdc_case.sdc,sdc_pass)
	@echo "Standalone SDC, a port name that the netlist lacks"
	$(call sdc_case_session,sdc_error.sdc,standalone,sdc_error)
	! $(call sdc_case_check,sdc_error.sdc,sdc_error)
	grep "read_sdc: .*'q_out'" $(HANDOFF_SELFTEST)/sdc_error.txt
	@echo "Standalone SDC, 10 ps off the output budget"
	$(call sdc_case_session,sdc_budget.sdc,standalone,sdc_budget)
	! $(call sdc_case_check,sdc_budget.sdc,sdc_budget)
	grep "the constraints differ from the project SDC.s in 2 lines, such as .*set_output_delay 360" $(HANDOFF_SELFTEST)/sdc_budget.txt
	@echo "Standalone SDC, the project's SDC itself, which sources the sign-off helper"
	$(call sdc_case_session,sdc_project.sdc,standalone,sdc_sources)
	! $(call sdc_case_check,sdc_project.sdc,sdc_sources)
	grep "read_sdc failed: .*the SDC sources /opt/signoff/sdc.tcl" $(HANDOFF_SELFTEST)/sdc_sources.txt
	@echo "handoff-selftest: every bad case failed and the good ones passed"
