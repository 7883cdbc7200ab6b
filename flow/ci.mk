# Continuous integration at every landing

# Cores of the CI machine, by lane. The layout keeps LAYOUT_THREADS, because its results repeat exactly only at a
# fixed thread count. Sign-off's front end takes CI_JOBS and the checks beside the layout take the rest.
CI_CORES := 15
CI_JOBS ?= 5
CI_CHECK_THREADS ?= 2
CI_SIGNOFF := $(BUILD)/signoff_ci
CI_LOGS := $(BUILD)/ci

# Sign-off's front end, with coverage since the RTL freeze. The partition's bench is the top's, so the partition
# gets no run of its own.
ci-signoff-sunangel_fe:
	signoff run signoff/sunangel_fe.toml -j $(CI_JOBS) --only lock,design,bench,mutants,coverage --out $(CI_SIGNOFF)/sunangel_fe

ci-signoff-link_group: $(SIGNOFF_SRAM_VIEWS)
	signoff run signoff/link_group.toml -j $(CI_JOBS) --only lock,design --out $(CI_SIGNOFF)/link_group

# The 1500 grade's top, whose bench runs at its own period
ci-signoff-sunangel_fe_1500:
	signoff run signoff/sunangel_fe_1500.toml -j $(CI_JOBS) --only lock,design,bench --out $(CI_SIGNOFF)/sunangel_fe_1500

# Last layout stage of the CI flow at each level
link_group_CI_STAGE := 6_final
sunangel_fe_CI_STAGE := 6_final

# Netlist of that stage for the equivalence proof. It is written again at every call and kept only where it
# changed, so that a proof always follows the database, also when CI marks the database as old.
define ci_netlist_rules
$(1)_CI_DATABASE := $$($(1)_RESULTS)/$$($(1)_CI_STAGE).odb
$(1)_EQUIV_NETLIST := $(BUILD)/equiv/netlists/$(1).v

$$($(1)_EQUIV_NETLIST): $$($(1)_CI_DATABASE) FORCE
	mkdir -p $$(@D)
	rm -f $$<.v
	$$(call orfs,$(1),$$(notdir $$<).v) > $$(@D)/$(1).log 2>&1 || (tail -20 $$(@D)/$(1).log; false)
	if cmp -s $$<.v $$@; then rm $$<.v; else mv $$<.v $$@; fi
endef
$(foreach level,$(LEVELS),$(eval $(call ci_netlist_rules,$(level))))

# Equivalence of each level
# Scan is inserted in the layout, so the proofs hold scan_en low and leave the chain outputs out.
design_clocks = $(shell python3 -c 'import json,sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(1))
link_group_CLOCKS := $(call design_clocks,designs/link_group.json)
sunangel_fe_CLOCKS := $(call design_clocks,design.json)
EQUIV_CONSTANTS := scan_en=0
EQUIV_DROPPED_OUTPUTS := scan_out

include tools/equiv.mk

# Parts
# Each part is a make of its own goals, one goal at a time unless its options say otherwise. The parts of a lane
# run one after another and the three lanes run side by side, so at most LAYOUT_THREADS + CI_JOBS +
# CI_CHECK_THREADS cores are busy. A part starts once its lane's previous part has ended and the parts that it
# needs have passed.
# ci_part NAME,LANE,NEEDS,GOALS,OPTIONS
define ci_part
CI_PARTS += $(1)
CI_LANE_$(1) := $(2)
CI_NEEDS_$(1) := $(3)
CI_GOALS_$(1) := $(4)
CI_OPTIONS_$(1) := $(5)
ci-part-$(1): $(addprefix ci-part-,$(3) $(lastword $(CI_LANE_PARTS_$(2))))
CI_LANE_PARTS_$(2) += $(1)
endef
CI_PARTS :=

CI_THREADS_layout = $(LAYOUT_THREADS)
CI_THREADS_signoff = $(CI_JOBS)
CI_THREADS_checks = $(CI_CHECK_THREADS)

# Layout lane
$(eval $(call ci_part,placement-link_group,layout,,synth-link_group $(link_group_RESULTS)/3_place.odb))
$(eval $(call ci_part,routing-link_group,layout,placement-link_group,$(link_group_RESULTS)/6_final.odb))
$(eval $(call ci_part,views-link_group,layout,routing-link_group,abstract))
$(eval $(call ci_part,gds-link_group,layout,routing-link_group,route-link_group))
$(eval $(call ci_part,placement-sunangel_fe,layout,views-link_group,synth-sunangel_fe $(sunangel_fe_RESULTS)/3_place.odb))
$(eval $(call ci_part,routing-sunangel_fe,layout,placement-sunangel_fe,route-sunangel_fe))

# The gate's two corners run side by side on half of the layout's threads each. It reads the routed database
# only, marked old like the checks' inputs.
$(eval $(call ci_part,gate-sunangel_fe,layout,routing-sunangel_fe,route-gate-sunangel_fe, \
	-j2 LAYOUT_THREADS=$(shell echo $$(( $(LAYOUT_THREADS) / 2 ))) -o $(BUILD)/sunangel_fe/final.def))

# The 1500 grade, in its own build folder, after the 1410 grade
CI_1500 := build/1500
results_1500 = $(PROJECT)/$(CI_1500)/$(1)/results/asap7/$(1)/base
$(eval $(call ci_part,placement-link_group_1500,layout,,synth-link_group $(call results_1500,link_group)/3_place.odb,GRADE=1500))
$(eval $(call ci_part,routing-link_group_1500,layout,placement-link_group_1500,$(call results_1500,link_group)/6_final.odb,GRADE=1500))
$(eval $(call ci_part,views-link_group_1500,layout,routing-link_group_1500,abstract,GRADE=1500))
$(eval $(call ci_part,gds-link_group_1500,layout,routing-link_group_1500,route-link_group,GRADE=1500))
$(eval $(call ci_part,placement-sunangel_fe_1500,layout,views-link_group_1500,synth-sunangel_fe $(call results_1500,sunangel_fe)/3_place.odb,GRADE=1500))
$(eval $(call ci_part,routing-sunangel_fe_1500,layout,placement-sunangel_fe_1500,route-sunangel_fe,GRADE=1500))
$(eval $(call ci_part,gate-sunangel_fe_1500,layout,routing-sunangel_fe_1500,route-gate-sunangel_fe, \
	GRADE=1500 -j2 LAYOUT_THREADS=$(shell echo $$(( $(LAYOUT_THREADS) / 2 ))) -o $(CI_1500)/sunangel_fe/final.def))

# Sign-off lane
$(eval $(call ci_part,signoff-sunangel_fe,signoff,,ci-signoff-sunangel_fe))
$(eval $(call ci_part,signoff-link_group,signoff,,ci-signoff-link_group))
$(eval $(call ci_part,signoff-sunangel_fe_1500,signoff,,ci-signoff-sunangel_fe_1500))

# The registers test at four periods and two ring phases, two runs side by side on two threads each
$(eval $(call ci_part,bench-ratio,signoff,,bench-ratio,-j2 CHECK_THREADS=2))

# Checks lane
# The checks take the databases that the layout lane left, marked old, so that none of them runs a layout stage
# again at the checks' thread count.
CI_CHECK_OPTIONS := LAYOUT_THREADS=$(CI_CHECK_THREADS) EARLY_JOBS=$(CI_CHECK_THREADS) EQUIV_THREADS=$(CI_CHECK_THREADS)
$(eval $(call ci_part,floorplan-link_group,checks,placement-link_group,place-link_group check-floorplan-link_group, \
	$(CI_CHECK_OPTIONS) -o $(link_group_RESULTS)/3_place.odb))
$(eval $(call ci_part,early-link_group,checks,placement-link_group,early-link_group, \
	$(CI_CHECK_OPTIONS) -o $(link_group_RESULTS)/3_place.odb))
$(eval $(call ci_part,gate-link_group,checks,gds-link_group,route-gate-link_group, \
	$(CI_CHECK_OPTIONS) -o $(BUILD)/link_group/final.def))
$(eval $(call ci_part,equiv-link_group,checks,routing-link_group,equiv-link_group, \
	$(CI_CHECK_OPTIONS) -o $(link_group_CI_DATABASE) -o $(link_group_SYNTH)))
$(eval $(call ci_part,grt-sunangel_fe,checks,placement-sunangel_fe,top-grt, \
	$(CI_CHECK_OPTIONS) -o $(sunangel_fe_RESULTS)/3_place.odb))
$(eval $(call ci_part,floorplan-sunangel_fe,checks,placement-sunangel_fe,place-sunangel_fe check-floorplan-sunangel_fe, \
	$(CI_CHECK_OPTIONS) -o $(sunangel_fe_RESULTS)/3_place.odb))
$(eval $(call ci_part,early-sunangel_fe,checks,placement-sunangel_fe,early-sunangel_fe, \
	$(CI_CHECK_OPTIONS) -o $(sunangel_fe_RESULTS)/3_place.odb))
$(eval $(call ci_part,equiv-sunangel_fe,checks,routing-sunangel_fe,equiv-sunangel_fe, \
	$(CI_CHECK_OPTIONS) -o $(sunangel_fe_CI_DATABASE) -o $(sunangel_fe_SYNTH)))

# Checks of the 1500 grade
CI_CHECK_OPTIONS_1500 := GRADE=1500 $(CI_CHECK_OPTIONS)
$(eval $(call ci_part,early-link_group_1500,checks,placement-link_group_1500,early-link_group, \
	$(CI_CHECK_OPTIONS_1500) -o $(call results_1500,link_group)/3_place.odb))
$(eval $(call ci_part,gate-link_group_1500,checks,gds-link_group_1500,route-gate-link_group, \
	$(CI_CHECK_OPTIONS_1500) -o $(CI_1500)/link_group/final.def))
$(eval $(call ci_part,equiv-link_group_1500,checks,routing-link_group_1500,equiv-link_group, \
	$(CI_CHECK_OPTIONS_1500) -o $(call results_1500,link_group)/6_final.odb -o $(CI_1500)/link_group/synth/link_group.v))
$(eval $(call ci_part,early-sunangel_fe_1500,checks,placement-sunangel_fe_1500,early-sunangel_fe, \
	$(CI_CHECK_OPTIONS_1500) -o $(call results_1500,sunangel_fe)/3_place.odb))
$(eval $(call ci_part,equiv-sunangel_fe_1500,checks,routing-sunangel_fe_1500,equiv-sunangel_fe, \
	$(CI_CHECK_OPTIONS_1500) -o $(call results_1500,sunangel_fe)/6_final.odb -o $(CI_1500)/sunangel_fe/synth/sunangel_fe.v))

# One part, with its result and time in CI_LOGS/NAME.result and its log printed whole at its end. The part always
# ends well for make, so that its lane goes on, and the summary judges the results.
$(addprefix ci-part-,$(CI_PARTS)): ci-part-%:
	@start=$$(date +%s); \
	missing=; \
	for need in $(CI_NEEDS_$*); do \
		grep -q '^passed' $(CI_LOGS)/$$need.result 2>/dev/null || missing="$$missing $$need"; \
	done; \
	if [ -n "$$missing" ]; then \
		echo "not-run 0 needs$$missing" > $(CI_LOGS)/$*.result; \
		echo "=== $* not run: it needs$$missing"; \
		exit 0; \
	fi; \
	echo "=== $* started in the $(CI_LANE_$*) lane with $(CI_THREADS_$(CI_LANE_$*)) threads"; \
	if $(MAKE) --no-print-directory -k -j1 $(CI_OPTIONS_$*) $(CI_GOALS_$*) > $(CI_LOGS)/$*.log 2>&1; then \
		result=passed; \
	else \
		result=FAILED; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds" > $(CI_LOGS)/$*.result; \
	{ echo "=== $* log"; cat $(CI_LOGS)/$*.log; echo "=== $* $$result after $$seconds s"; } > $(CI_LOGS)/$*.out; \
	cat $(CI_LOGS)/$*.out

# Every part runs unless a part that it needs failed, and CI fails if any part failed or did not run
ci:
	@if [ $$(( $(LAYOUT_THREADS) + $(CI_JOBS) + $(CI_CHECK_THREADS) )) -gt $(CI_CORES) ]; then \
		echo "ci: $(LAYOUT_THREADS) + $(CI_JOBS) + $(CI_CHECK_THREADS) threads exceed $(CI_CORES) cores"; \
		exit 1; \
	fi
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 3 $(addprefix ci-part-,$(CI_PARTS)); \
	echo "=== summary after $$(( $$(date +%s) - start )) s"; \
	printf '%-24s %-8s %8s %8s  %s\n' part lane threads seconds result; \
	failures=; skipped=; \
	for entry in $(foreach part,$(CI_PARTS),$(part):$(CI_LANE_$(part)):$(CI_THREADS_$(CI_LANE_$(part)))); do \
		part=$${entry%%:*}; lane=$${entry#*:}; threads=$${lane#*:}; lane=$${lane%:*}; \
		set -- $$(cat $(CI_LOGS)/$$part.result 2>/dev/null || echo "no-result 0"); \
		result=$$1; seconds=$$2; shift 2; \
		printf '%-24s %-8s %8s %8s  %s\n' $$part $$lane $$threads $$seconds "$$result $$*"; \
		case $$result in \
		passed) ;; \
		not-run) skipped="$$skipped $$part" ;; \
		*) failures="$$failures $$part" ;; \
		esac; \
	done; \
	if [ -n "$$failures$$skipped" ]; then \
		echo "CI failed in:$${failures:- none}, not run:$${skipped:- none}"; \
		exit 1; \
	fi; \
	echo "ci: every part passed"

.PHONY: ci ci-signoff-sunangel_fe ci-signoff-link_group ci-signoff-sunangel_fe_1500 $(addprefix ci-part-,$(CI_PARTS))
