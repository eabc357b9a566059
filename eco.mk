# Late change to merge, made as an ECO on its routed database: slots 0 to 3 are never eligible for
# the eviction list. The frozen RTL and scripts stay as they are. The change to the RTL, the
# benches and the model is eco/first_tokens.patch, applied to a copy of the sources, which is
# synthesized as the flow does it for the equivalence check. flow/eco/first_tokens.tcl makes the
# change on a copy of merge's final database, and the flow's final stage and views follow.
ECO_BUILD := build/eco
ECO_PATCH := eco/first_tokens.patch
ECO_COPIED := rtl tb tests model doc
ECO_FROZEN := $(BUILD)/kve_merge/results
ECO_RESULTS := $(ECO_BUILD)/kve_merge/results
sources_kve_merge_eco = $(call design_files,kve_merge_eco)
eco_orfs = $(subst $(CURDIR)/$(BUILD)/,$(CURDIR)/$(ECO_BUILD)/,$(call orfs,kve_merge))

.PHONY: kve_merge-first-tokens kve_merge-first-tokens-sources kve_merge-first-tokens-synth kve_merge-first-tokens-route kve_merge-first-tokens-final

kve_merge-first-tokens-sources:
	$(STAGE) $(ECO_BUILD)/sources.stamp "rm -rf $(ECO_BUILD)/src && mkdir -p $(ECO_BUILD)/src && \
	  git ls-files $(ECO_COPIED) | xargs cp --parents -t $(ECO_BUILD)/src && patch -s -d $(ECO_BUILD)/src -p1 < $(ECO_PATCH)" \
	  $(ECO_PATCH) $(shell git ls-files $(ECO_COPIED))

kve_merge-first-tokens-synth: kve_merge-first-tokens-sources
	$(STAGE) $(ECO_BUILD)/kve_merge/synth.stamp "$(eco_orfs) VERILOG_FILES='$(addprefix $(CURDIR)/,$(sources_kve_merge_eco))' do-yosys-canonicalize do-yosys && \
	  cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_synth.v" \
	  $(sources_kve_merge_eco) $(COMMON) flow/kve_merge/config.mk $(wildcard constraints/kve_merge_*.sdc flow/kve_merge/synth_*.tcl)

kve_merge-first-tokens-route: kve_merge-final kve_merge-first-tokens-synth
	$(STAGE) $(ECO_BUILD)/kve_merge/route.stamp "mkdir -p $(ECO_RESULTS) && cp $(ECO_FROZEN)/6_final.odb $(ECO_RESULTS)/frozen.odb && \
	  cp $(ECO_FROZEN)/6_final.sdc $(ECO_RESULTS)/frozen.sdc && cp $(ECO_FROZEN)/6_final.sdc $(ECO_RESULTS)/5_route.sdc && \
	  $(eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco/first_tokens.tcl RUN_LOG_NAME_STEM=5_eco_first_tokens" \
	  $(ECO_FROZEN)/6_final.odb $(ECO_FROZEN)/6_final.sdc flow/eco/first_tokens.tcl

kve_merge-first-tokens-final: kve_merge-first-tokens-route
	$(STAGE) $(ECO_BUILD)/kve_merge/final.stamp "$(eco_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds" \
	  $(ECO_BUILD)/kve_merge/route.stamp

# the flow's views recipe, on the ECO's build folder
$(eval $(subst kve_merge-final,kve_merge-first-tokens-final,$(subst kve_merge-views,kve_merge-first-tokens-views,$(subst $(BUILD),$(ECO_BUILD),$(call views,kve_merge)))))

# The outline and pins are kept, so the abstract must equal the frozen one, which merge's own views write.
kve_merge-first-tokens: kve_merge-first-tokens-views kve_merge-views
	cmp $(ECO_FROZEN)/kve_merge.lef $(ECO_RESULTS)/kve_merge.lef

# The top with merge's ECO. Merge keeps its outline, pins and abstract, so the top's placement and
# routing stand: its final database is copied as the flow wrote it, and its GDS is streamed again
# with the ECO's merge GDS in place of the frozen one. Its sign-off times merge from the ECO's views.
ECO_TOP := $(ECO_BUILD)/kve_top
ECO_TOP_GDS := $(CURDIR)/$(BUILD)/kve_bank/results/6_final.gds $(CURDIR)/$(ECO_RESULTS)/6_final.gds
eco_top_orfs = $(subst $(CURDIR)/$(BUILD)/,$(CURDIR)/$(ECO_BUILD)/,$(call orfs,kve_top))

.PHONY: kve_top-first-tokens
kve_top-first-tokens: kve_top-final kve_merge-first-tokens
	$(STAGE) $(ECO_TOP)/final.stamp "rm -rf $(ECO_TOP)/results $(ECO_TOP)/objects && mkdir -p $(ECO_TOP)/results $(ECO_TOP)/logs && \
	  cp $(addprefix $(BUILD)/kve_top/results/6_final.,odb def v sdc spef) $(ECO_TOP)/results/ && \
	  $(eco_top_orfs) ADDITIONAL_GDS='$(ECO_TOP_GDS)' do-gds" \
	  $(BUILD)/kve_top/final.stamp $(ECO_BUILD)/kve_merge/views.stamp $(ECO_RESULTS)/6_final.gds

# the flow's views recipe on the top with merge's ECO, which times merge by the ECO's views
ECO_TOP_TIMING := $(addprefix $(BUILD)/kve_bank/results/kve_bank,_slow.lib _typical.lib _fast.lib) \
  $(addprefix $(ECO_RESULTS)/kve_merge,_slow.lib _typical.lib _fast.lib)
$(eval $(subst kve_top-final,kve_top-first-tokens,$(subst kve_top-views,kve_top-first-tokens-views,$(subst $(BUILD)/kve_top,$(ECO_TOP),\
  $(subst KVE_BUILD=$(CURDIR)/$(BUILD),KVE_BUILD=$(CURDIR)/$(ECO_BUILD),$(call views,kve_top,$(ECO_TOP_TIMING),KVE_RESULTS_kve_merge=$(CURDIR)/$(ECO_RESULTS)))))))
