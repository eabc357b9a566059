# continuous integration, called by .ci/run as `make ci`
SIGNOFF_JOBS ?= 3
CI_LANES ?= 5
SIGNOFF_OUT := build/signoff/ci
LEVELS := kve_top kve_bank kve_merge

.PHONY: ci ci-lanes ci-unit ci-function ci-flow-checks ci-early ci-summary \
  $(addprefix ci-function-,$(LEVELS)) $(addprefix ci-early-,$(LEVELS))

# The lanes run side by side: the function checks of each level, and the flow, in which the bank's
# checks and the merge placement come before the top, which needs both partitions' abstracts.
ci:
	rm -f $(SIGNOFF_OUT)/results.txt
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) -k -j $(CI_LANES) --no-print-directory ci-lanes; \
	  status=$$?; $(MAKE) --no-print-directory ci-summary || status=1; exit $$status

ci-lanes: ci-unit ci-function ci-flow-checks ci-early

# result lines for the closing count
ci_result = if $(2); then echo "PASS $(1)" >> $(SIGNOFF_OUT)/results.txt; else echo "FAIL $(1)" >> $(SIGNOFF_OUT)/results.txt; exit 1; fi

ci-unit:
	@$(call ci_result,unit arithmetic benches,COUNT=20000 tests/unit/run.sh > $(SIGNOFF_OUT)/unit.log 2>&1)

# function checks of the RTL and the bench, coverage and mutants included, at every level
ci-function: $(addprefix ci-function-,$(LEVELS))

$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	@$(call ci_result,signoff function $*,signoff run signoff/$*.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$* > $(SIGNOFF_OUT)/function_$*.log 2>&1)
	@tail -n 12 $(SIGNOFF_OUT)/function_$*.log

# the bank through global placement with its own checks, then placed and held to the floorplan targets
ci-flow-checks:
	@$(call ci_result,bank flow checks at global placement,$(MAKE) --no-print-directory ci-flow)
	@$(call ci_result,bank floorplan and scan targets,$(MAKE) --no-print-directory kve_bank-check-floorplan)
	@$(call ci_result,floorplan check rejects a damaged database,$(MAKE) --no-print-directory check-floorplan-rejects)

# constraints of every level: the partitions on their placed databases, the top on its netlist
ci-early: $(addprefix ci-early-,$(LEVELS))

ci-early-kve_bank: ci-flow-checks
ci-early-kve_top: ci-early-kve_bank ci-early-kve_merge

ci-early-kve_bank ci-early-kve_merge: ci-early-%:
	@$(call ci_result,early $*,$(MAKE) --no-print-directory $*-place && signoff run signoff/$*.toml --early build/flow/$*/results/3_place.odb -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early_$*)

ci-early-kve_top:
	@$(call ci_result,early kve_top,$(MAKE) --no-print-directory kve_top-synth ci-partition-views && signoff run signoff/kve_top.toml --early build/flow/kve_top/results/1_synth.v -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early_kve_top)

# Views of the placed partitions, written only where no routed views exist, so that the top's early
# check times the paths through them.
.PHONY: ci-partition-views
ci-partition-views:
	for level in kve_bank kve_merge; do \
	  results=build/flow/$$level/results; \
	  if [ ! -f $$results/6_final.odb ]; then \
	    grep -v '^set_driving_cell' $$results/3_place.sdc > $$results/placed_views.sdc || exit 1; \
	    for corner in slow typical fast; do \
	      KVE_ROOT=$(CURDIR) KVE_LEVEL=$$level KVE_CORNER=$$corner FLOW_HOME=$(FLOW_HOME) \
	        $(OPENROAD) flow/scripts/placed_views.tcl > $$results/placed_views_$$corner.log 2>&1 || exit 1; \
	    done; \
	  fi; \
	done

# A lane that stops before its check writes no line, so the count of lines is held to the full set.
ci-summary:
	@cat $(SIGNOFF_OUT)/results.txt
	@passed=$$(grep -c '^PASS' $(SIGNOFF_OUT)/results.txt); failed=$$(grep -c '^FAIL' $(SIGNOFF_OUT)/results.txt); \
	  missing=$$((10 - passed - failed)); \
	  echo "$$passed passed, $$failed failed, $$missing not run"; \
	  test $$failed -eq 0 -a $$missing -eq 0
