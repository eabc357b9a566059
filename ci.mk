# continuous integration, called by .ci/run as `make ci`
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT := build/signoff/ci
LEVELS := kve_top kve_bank kve_merge

.PHONY: ci ci-unit ci-function ci-flow-checks ci-early ci-early-kve_bank ci-early-kve_merge ci-early-kve_top ci-summary $(addprefix ci-function-,$(LEVELS))

ci:
	rm -f $(SIGNOFF_OUT)/results.txt
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) -k ci-unit ci-function ci-flow-checks ci-early; \
	  status=$$?; $(MAKE) --no-print-directory ci-summary; exit $$status

# result lines for the closing count
ci_result = if $(2); then echo "PASS $(1)" >> $(SIGNOFF_OUT)/results.txt; else echo "FAIL $(1)" >> $(SIGNOFF_OUT)/results.txt; exit 1; fi

ci-unit:
	@$(call ci_result,unit arithmetic benches,COUNT=20000 tests/unit/run.sh)

# function checks of the RTL and the bench, mutants included, at every level
ci-function: $(addprefix ci-function-,$(LEVELS))

$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	@$(call ci_result,signoff function $*,signoff run signoff/$*.toml --only lock$(comma)design$(comma)bench$(comma)mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$*)

# the bank through global placement with its own checks, then placed and held to the floorplan targets
ci-flow-checks:
	@$(call ci_result,bank flow checks at global placement,$(MAKE) --no-print-directory ci-flow)
	@$(call ci_result,bank floorplan and scan targets,$(MAKE) --no-print-directory kve_bank-check-floorplan)
	@$(call ci_result,floorplan check rejects a damaged database,$(MAKE) --no-print-directory check-floorplan-rejects)

# constraints of every level: the partitions on their placed databases, the top on its netlist
ci-early: ci-early-kve_bank ci-early-kve_merge ci-early-kve_top

ci-early-kve_bank ci-early-kve_merge: ci-early-%:
	@$(call ci_result,early $*,$(MAKE) --no-print-directory $*-place && signoff run signoff/$*.toml --early build/flow/$*/results/3_place.odb -j $(SIGNOFF_JOBS))

ci-early-kve_top:
	@$(call ci_result,early kve_top,$(MAKE) --no-print-directory kve_top-synth && signoff run signoff/kve_top.toml --early build/flow/kve_top/results/1_synth.v -j $(SIGNOFF_JOBS))

ci-summary:
	@cat $(SIGNOFF_OUT)/results.txt
	@echo "$$(grep -c '^PASS' $(SIGNOFF_OUT)/results.txt) passed, $$(grep -c '^FAIL' $(SIGNOFF_OUT)/results.txt) failed"
