# Continuous integration at every landing

CI_JOBS ?= 8
CI_SIGNOFF := $(BUILD)/signoff_ci

# Sign-off's front end, with coverage since the RTL freeze. The partition's bench is the top's, so the partition
# gets no run of its own.
ci-signoff-sunangel_fe:
	signoff run signoff/sunangel_fe.toml -j $(CI_JOBS) --only lock,design,bench,mutants,coverage --out $(CI_SIGNOFF)/sunangel_fe

ci-signoff-link_group: $(SIGNOFF_SRAM_VIEWS)
	signoff run signoff/link_group.toml -j $(CI_JOBS) --only lock,design --out $(CI_SIGNOFF)/link_group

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

# The proofs in CI take the databases that the flow part left, so that a failed stage does not run twice.
CI_EQUIV_OLD := $(foreach level,$(LEVELS),-o $($(level)_CI_DATABASE) -o $($(level)_SYNTH))

# Every part runs, even after another one failed, and CI fails if any did
CI_PARTS := ci-signoff-sunangel_fe ci-signoff-link_group ci-flow $(foreach level,$(LEVELS),equiv-$(level))
ci:
	@passed=0; failed=0; failures=""; \
	for part in $(CI_PARTS); do \
		start=$$(date +%s); \
		case $$part in equiv-*) old='$(CI_EQUIV_OLD)' ;; *) old= ;; esac; \
		echo "=== $$part"; \
		if $(MAKE) --no-print-directory -k $$part $$old; then \
			passed=$$((passed + 1)); result=passed; \
		else \
			failed=$$((failed + 1)); result=FAILED; failures="$$failures $$part"; \
		fi; \
		echo "=== $$part $$result after $$(( $$(date +%s) - start )) s"; \
	done; \
	test -z "$$failures" || echo "CI failed in:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci ci-signoff-sunangel_fe ci-signoff-link_group
