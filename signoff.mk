# Every level to GDS, merge's ECO and the top with it, the top's hand-off views with and without the
# ECO, then the sign-off command on each, and the project's own checks, the flat ones with the
# frozen merge and with the ECO's. A sign-off run is repeated only when the content of its inputs
# changed: the level's last flow stage, the committed sources, benches, configurations and
# constraints, for merge's ECO and the top with it the ECO's patch, and for a top the runs of its
# partitions, whose verdict its check of levels reads. The flow's scripts reach a sign-off through
# the stamps of the level's own stages, each of which hashes the scripts that it runs. A run that
# ends SIGNOFF FAIL, or stops, records no stamp and is repeated. With KVE_RECORD set in the
# environment, each run also writes its figures to runs/signoff.csv (signoff's --record, for a
# change that moves them; its record check is then not compared), and the stamp is the same. The partitions' runs start as soon
# as their flows end, beside the top's flow.
SIGNOFF_FULL := build/signoff
SIGNOFF_NAMES := kve_bank kve_merge kve_merge_eco kve_top kve_top_eco
SIGNOFF_SOURCES := $(shell git ls-files rtl tb tests model designs signoff constraints) doc/spec.rst

define signoff_run
.PHONY: signoff-$(1)
signoff-$(1): $(2)
	@mkdir -p $(SIGNOFF_FULL) && rm -f $(SIGNOFF_FULL)/$(1)_full.failed
	$(STAGE) $(SIGNOFF_FULL)/$(1)_full.stamp "signoff run signoff/$(1).toml --out $(SIGNOFF_FULL)/$(1)_full -j $(THREADS) \$$$${KVE_RECORD:+--record} > $(SIGNOFF_FULL)/$(1)_full.log 2>&1" \
	  $(3) $$(wildcard $(foreach partition,$(4),$(SIGNOFF_FULL)/$(partition)_full.stamp)) $(SIGNOFF_SOURCES) || touch $(SIGNOFF_FULL)/$(1)_full.failed
	@echo "$(1): $$$$(tail -n 1 $(SIGNOFF_FULL)/$(1)_full.log)"
endef

$(eval $(call signoff_run,kve_bank,kve_bank-report,$(BUILD)/kve_bank/report.stamp))
$(eval $(call signoff_run,kve_merge,kve_merge-report,$(BUILD)/kve_merge/report.stamp))
$(eval $(call signoff_run,kve_merge_eco,kve_merge-first-tokens,$(ECO_BUILD)/kve_merge/views.stamp $(ECO_PATCH)))
$(eval $(call signoff_run,kve_top,kve_top-report signoff-kve_bank signoff-kve_merge,$(BUILD)/kve_top/report.stamp,kve_bank kve_merge))
$(eval $(call signoff_run,kve_top_eco,kve_top-first-tokens signoff-kve_bank signoff-kve_merge_eco,$(ECO_TOP)/final.stamp $(ECO_PATCH),kve_bank kve_merge_eco))

.PHONY: signoff signoff-checks
signoff-checks: kve_top-report kve_top-first-tokens
	@mkdir -p $(SIGNOFF_FULL) && rm -f $(SIGNOFF_FULL)/checks.failed
	$(MAKE) --no-print-directory -k checks check-flat-first-tokens > $(SIGNOFF_FULL)/checks.log 2>&1 || touch $(SIGNOFF_FULL)/checks.failed
	@grep '^CHECK ' $(SIGNOFF_FULL)/checks.log || echo 'no check printed a verdict'

# It exits non-zero unless every run ends SIGNOFF PASS and every check passes, after all have run.
signoff: $(addprefix signoff-,$(SIGNOFF_NAMES)) signoff-checks kve_top-views kve_top-first-tokens-views
	@status=0; for name in $(SIGNOFF_NAMES); do \
	  verdict=$$(tail -n 1 $(SIGNOFF_FULL)/$${name}_full.log 2>/dev/null); \
	  echo "$$name: $${verdict:-no sign-off log}"; \
	  case $$verdict in 'SIGNOFF PASS'*) ;; *) status=1;; esac; \
	done; \
	if [ -e $(SIGNOFF_FULL)/checks.failed ]; then echo "checks: failed"; status=1; else echo "checks: passed"; fi; \
	exit $$status
