FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
BUILD := build/flow
STAGE := flow/scripts/stage.sh
OPENROAD := openroad -no_init -exit -threads $(THREADS)

# the thread count reaches ORFS through the environment, so that it is no part of a stage's hash
export NUM_CORES := $(THREADS)

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

folders = RESULTS_DIR=$(CURDIR)/$(BUILD)/$(1)/results LOG_DIR=$(CURDIR)/$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/$(BUILD)/$(1)/reports OBJECTS_DIR=$(CURDIR)/$(BUILD)/$(1)/objects
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1) $(call folders,$(1)) DONT_USE_CELLS='$(DONT_USE)'

KVE_ROOT := $(CURDIR)
include flow/sources.mk
COMMON := flow/common.mk flow/sources.mk $(STAGE)
FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,pre_floorplan.tcl scan_swap.tcl macro_util.tcl tapcell.tcl)
PLACE_SCRIPTS := $(addprefix flow/scripts/,pin_util.tcl scan_stitch.tcl post_global_place.tcl)
CTS_SCRIPTS := $(addprefix flow/scripts/,pre_cts.tcl post_cts.tcl)
PARTITION_LEFS = $(foreach level,kve_bank kve_merge,$(BUILD)/$(level)/results/$(level).lef)
PARTITION_TIMING = $(foreach level,kve_bank kve_merge,$(addprefix $(BUILD)/$(level)/results/$(level),_slow.lib _typical.lib _fast.lib))
# the tree stage balances the top's clock with the latency inside each partition's slow view
PARTITION_SLOW = $(foreach level,kve_bank kve_merge,$(BUILD)/$(level)/results/$(level)_slow.lib)
PARTITION_GDS = $(foreach level,kve_bank kve_merge,$(BUILD)/$(level)/results/6_final.gds)
STUBS := $(BUILD)/kve_top/stubs/kve_bank.sv $(BUILD)/kve_top/stubs/kve_merge.sv
# The top's configuration adds the partitions' slow views to ADDITIONAL_LIBS where they exist, for
# the stages from the floorplan on. Its synthesis gets the SRAM's view alone: Yosys orders the
# top's ports by a partition view that it reads, so the netlist would depend on whether the
# partitions had been built before it.
synth_overrides_kve_top := ADDITIONAL_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

.PHONY: all signoff kve_top-stubs ci-flow ci-flow-rejects check-floorplan-rejects
all: kve_top-final

# Levels whose ECO stage takes a second round on the parasitics of its own route (eco_timing.tcl),
# and levels that end it with threshold-voltage swaps, which change no geometry (eco_vt.tcl)
ECO_TIMING_LEVELS := kve_merge
ECO_VT_LEVELS := kve_merge kve_top
# Levels that take the second round (eco_timing.tcl, then the threshold-voltage swaps again) as a
# stage of its own after the ECO stage. The top's first round takes 60 to 85 minutes, most of it in
# detailed routing. The second round reads and writes results/5_route.odb, so run again alone it
# starts from its own result: a change to it needs the first round again (remove eco.stamp).
ECO_ROUND2_LEVELS := kve_top

# Stages of a level, each rerun only when the content of its inputs changed. Synthesis hashes the
# level's own sources, configuration and constraints, the floorplan the synthesized netlist, and
# each later stage the stamp of the one before and its own scripts. The top's floorplan also hashes
# the partitions' abstracts, its tree stage their slow views (the clock latency inside them), its
# ECO stage all their timing views and its final stage their GDS. A partition's ECO that changes
# only its timing therefore reruns the top from the tree stage; the stages before it read the views
# only for their own repairs.
define level
.PHONY: $(1)-synth $(1)-floorplan $(1)-global-place $(1)-place $(1)-cts $(1)-global-route $(1)-route $(1)-eco $(1)-eco2 $(1)-final

$(1)-synth:
	$(STAGE) $(BUILD)/$(1)/synth.stamp "$(call orfs,$(1))$(foreach override,$(synth_overrides_$(1)), $(override)) do-yosys-canonicalize do-yosys && cp $(BUILD)/$(1)/results/1_2_yosys.v $(BUILD)/$(1)/results/1_synth.v" \
	  $(sources_$(1)) $(COMMON) flow/$(1)/config.mk $(wildcard constraints/$(1)_*.sdc flow/$(1)/synth_*.tcl) $(2)

$(1)-floorplan: $(1)-synth
	$(STAGE) $(BUILD)/$(1)/floorplan.stamp "$(call orfs,$(1)) do-1_synth do-floorplan" \
	  $(BUILD)/$(1)/results/1_synth.v $(COMMON) flow/$(1)/config.mk $(wildcard constraints/$(1)_*.sdc) $(FLOORPLAN_SCRIPTS) \
	  flow/scripts/pdn_$(if $(filter kve_top,$(1)),top,partition).tcl flow/$(1)/outline.tcl flow/$(1)/macros.tcl $(3)

$(1)-global-place: $(1)-floorplan
	$(STAGE) $(BUILD)/$(1)/global-place.stamp "$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp" \
	  $(BUILD)/$(1)/floorplan.stamp $(PLACE_SCRIPTS) flow/$(1)/pins.tcl $(wildcard flow/$(1)/post_global_place.tcl flow/$(1)/port_buffers.tcl)

$(1)-place: $(1)-global-place
	$(STAGE) $(BUILD)/$(1)/place.stamp "$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc" \
	  $(BUILD)/$(1)/global-place.stamp

$(1)-cts: $(1)-place
	$(STAGE) $(BUILD)/$(1)/cts.stamp "$(call orfs,$(1)) do-4_1_cts do-4_cts" \
	  $(BUILD)/$(1)/place.stamp $(CTS_SCRIPTS) $(wildcard flow/$(1)/*_cts.tcl flow/$(1)/clock_*.tcl) $(6)

$(1)-global-route: $(1)-cts
	$(STAGE) $(BUILD)/$(1)/global-route.stamp "$(call orfs,$(1)) do-5_1_grt$(if $(wildcard flow/$(1)/pre_global_route.tcl), PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/$(1)/pre_global_route.tcl)$(if $(wildcard flow/$(1)/post_global_route.tcl), POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/$(1)/post_global_route.tcl)" \
	  $(BUILD)/$(1)/cts.stamp $(wildcard flow/$(1)/pre_global_route.tcl flow/$(1)/post_global_route.tcl)

$(1)-route: $(1)-global-route
	$(STAGE) $(BUILD)/$(1)/route.stamp "$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" \
	  $(BUILD)/$(1)/global-route.stamp

$(1)-eco: $(1)-route
	$(STAGE) $(BUILD)/$(1)/eco.stamp "$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco$(if $(filter $(1),$(ECO_TIMING_LEVELS)), && $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=5_5_eco_timing)$(if $(filter $(1),$(ECO_VT_LEVELS)), && $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=5_6_eco_vt && $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_7_eco_vt_apply)$(if $(filter $(1),$(ECO_ROUND2_LEVELS)), && cp $(BUILD)/$(1)/results/5_route.odb $(BUILD)/$(1)/results/5_route_eco1.odb)" \
	  $(BUILD)/$(1)/route.stamp flow/scripts/eco_hold.tcl $(if $(wildcard flow/$(1)/eco.tcl),flow/$(1)/eco.tcl flow/scripts/eco_clock.tcl $(wildcard flow/$(1)/clock_balance.tcl flow/$(1)/clock_repair.tcl)) \
	  $(if $(filter $(1),$(ECO_TIMING_LEVELS)),flow/scripts/eco_timing.tcl $(wildcard flow/$(1)/eco_timing.tcl)) $(if $(filter $(1),$(ECO_VT_LEVELS)),flow/scripts/eco_vt.tcl flow/scripts/eco_vt_apply.tcl) $(5)

$(1)-eco2: $(1)-eco
	$(STAGE) $(BUILD)/$(1)/eco2.stamp "cp $(BUILD)/$(1)/results/5_route_eco1.odb $(BUILD)/$(1)/results/5_route.odb && \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=5_8_eco_timing$(if $(wildcard flow/$(1)/eco_layers.tcl), LAYER_PARASITICS_FILE=$(CURDIR)/flow/$(1)/eco_layers.tcl)$(if $(filter $(1),$(ECO_VT_LEVELS)), && $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=5_9_eco_vt && $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_10_eco_vt_apply)" \
	  $(BUILD)/$(1)/eco.stamp flow/scripts/eco_timing.tcl $(wildcard flow/$(1)/eco_timing.tcl flow/$(1)/port_clock.tcl flow/$(1)/eco_layers.tcl flow/$(1)/clock_repair.tcl flow/$(1)/port_buffers.tcl) $(if $(filter $(1),$(ECO_VT_LEVELS)),flow/scripts/eco_vt.tcl flow/scripts/eco_vt_apply.tcl) $(5)

$(1)-final: $(1)-$(if $(filter $(1),$(ECO_ROUND2_LEVELS)),eco2,eco)
	$(STAGE) $(BUILD)/$(1)/final.stamp "$(call orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds" \
	  $(BUILD)/$(1)/$(if $(filter $(1),$(ECO_ROUND2_LEVELS)),eco2,eco).stamp $(wildcard flow/$(1)/pre_final_report.tcl flow/$(1)/port_clock.tcl) $(4)
endef

$(eval $(call level,kve_bank))
$(eval $(call level,kve_merge))
$(eval $(call level,kve_top,$(STUBS),$(PARTITION_LEFS),$(PARTITION_GDS),$(PARTITION_TIMING) flow/scripts/clock_budget.tcl,$(PARTITION_SLOW)))
kve_top-synth: kve_top-stubs
kve_top-floorplan: kve_bank-views kve_merge-views

# The top's synthesis reads the partitions as black boxes from their port declarations alone, so
# that it needs neither their other modules nor their views, and reruns only when a port changes.
kve_top-stubs:
	mkdir -p $(BUILD)/kve_top/stubs
	for level in kve_bank kve_merge; do awk -f flow/scripts/port_stub.awk rtl/$$level.sv > $(BUILD)/kve_top/stubs/$$level.sv; done
kve_top-final: kve_bank-final kve_merge-final

# CI: the bank through global placement, held to its constraints in every mode, its macros and its supplies
ci-flow: kve_bank-global-place
	status=0; for mode in func shift flow; do \
	  KVE_ROOT=$(CURDIR) KVE_LEVEL=kve_bank KVE_MODE=$$mode KVE_CORNER=slow FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) flow/scripts/ci_checks.tcl > $(BUILD)/kve_bank/logs/ci_checks_$$mode.log 2>&1 || status=1; \
	  tail -n 42 $(BUILD)/kve_bank/logs/ci_checks_$$mode.log | sed -n '/^ci checks/,$$p'; \
	done; exit $$status

# Placed timing with estimated parasitics and ideal clocks, and the final report from the
# extracted parasitics, each in one session a corner.
define reports
.PHONY: $(1)-timing $(1)-report
$(1)-timing: $(1)-place
	for corner in slow fast; do \
	  KVE_ROOT=$(CURDIR) KVE_LEVEL=$(1) KVE_CORNER=$$$$corner FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) flow/scripts/report_place.tcl > $(BUILD)/$(1)/logs/place_$$$$corner.log 2>&1 || exit 1; \
	  cat $(BUILD)/$(1)/reports/place_$$$$corner.txt; \
	done

$(1)-report: $(1)-final
	$(STAGE) $(BUILD)/$(1)/report.stamp "for corner in slow fast; do KVE_ROOT=$(CURDIR) KVE_BUILD=$(CURDIR)/$(BUILD) KVE_LEVEL=$(1) KVE_CORNER=\$$$$corner FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) flow/scripts/report_final.tcl > $(BUILD)/$(1)/logs/final_\$$$$corner.log 2>&1 || exit 1; \
	  cat $(BUILD)/$(1)/reports/final_\$$$$corner.txt; done" \
	  $(BUILD)/$(1)/final.stamp flow/scripts/report_final.tcl flow/scripts/libraries.tcl constraints/$(1)_func.sdc
endef

$(foreach level,kve_bank kve_merge kve_top,$(eval $(call reports,$(level))))

# Hand-off views of a routed level: LEF, one Liberty view a corner, netlist, SPEF and SDC, beside
# the final stage's GDS. Each Liberty view is written in a session of its own, from constraints
# without set_driving_cell. The top's views time the partitions by their own views, each at the
# same corner, so they also hash those (argument 2), and a partition view taken from another
# folder is named in the environment (argument 3, KVE_RESULTS_LEVEL=FOLDER). No flow stage reads
# a view of the top.
define views
.PHONY: $(1)-views
$(1)-views: $(1)-final
	$(STAGE) $(BUILD)/$(1)/views.stamp "grep -v '^set_driving_cell' $(BUILD)/$(1)/results/6_final.sdc > $(BUILD)/$(1)/results/views.sdc && \
	  for corner in slow typical fast; do KVE_ROOT=$(CURDIR) KVE_BUILD=$(CURDIR)/$(BUILD) KVE_LEVEL=$(1) KVE_CORNER=\$$$$corner FLOW_HOME=$(FLOW_HOME)$(if $(3), $(3)) \
	    $(OPENROAD) flow/scripts/views.tcl > $(BUILD)/$(1)/logs/views_\$$$$corner.log 2>&1 || exit 1; done && \
	  cp $(BUILD)/$(1)/results/6_final.v $(BUILD)/$(1)/results/$(1).v && \
	  cp $(BUILD)/$(1)/results/6_final.spef $(BUILD)/$(1)/results/$(1).spef && \
	  cp $(BUILD)/$(1)/results/6_final.sdc $(BUILD)/$(1)/results/$(1).sdc" \
	  $(BUILD)/$(1)/final.stamp flow/scripts/views.tcl flow/scripts/libraries.tcl flow/scripts/clock_budget.tcl $(2)
endef

$(foreach level,kve_bank kve_merge,$(eval $(call views,$(level))))
$(eval $(call views,kve_top,$(PARTITION_TIMING)))

# floorplan and scan targets of a placed level, and a damaged bank database that the check must reject
define check
.PHONY: $(1)-check-floorplan
$(1)-check-floorplan: $(1)-place
	KVE_LEVEL=$(1) $(OPENROAD) scripts/check_floorplan.tcl
endef

$(foreach level,kve_bank kve_merge kve_top,$(eval $(call check,$(level))))

check-floorplan-rejects: kve_bank-place
	KVE_LEVEL=kve_bank $(OPENROAD) tests/cases/floorplan_damage.tcl
	if KVE_LEVEL=kve_bank KVE_DATABASE=$(BUILD)/kve_bank/results/damaged.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "the floorplan check passed a damaged database"; exit 1; fi

# pictures of the placed and the final layout for the run records
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS_kve_bank := $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram_256x64.lef
MACRO_LEFS_kve_merge := $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeregfile_128x64.lef
MACRO_LEFS_kve_top := $(KIT)/lef/fakeram7_64x256.lef $(BUILD)/kve_bank/results/kve_bank.lef $(BUILD)/kve_merge/results/kve_merge.lef
comma := ,
empty :=
space := $(empty) $(empty)

define picture
.PHONY: $(1)-picture $(1)-picture-final
$(1)-picture: $(1)-place
	KVE_ROOT=$(CURDIR) KVE_LEVEL=$(1) $(OPENROAD) flow/scripts/write_def.tcl > $(BUILD)/$(1)/logs/write_def.log 2>&1
	klayout -zz -r flow/scripts/picture.py -rd def_file=$(BUILD)/$(1)/results/3_place.def \
	  -rd lefs=$(subst $(space),$(comma),$(strip $(KIT_LEFS) $(MACRO_LEFS_$(1)))) \
	  -rd layer_props=$(KIT)/KLayout/asap7.lyp -rd out=runs/$(1)_place.png > $(BUILD)/$(1)/logs/picture.log 2>&1

$(1)-picture-final: $(1)-final
	klayout -zz -r flow/scripts/picture.py -rd def_file=$(BUILD)/$(1)/results/6_final.def \
	  -rd lefs=$(subst $(space),$(comma),$(strip $(KIT_LEFS) $(MACRO_LEFS_$(1)))) \
	  -rd layer_props=$(KIT)/KLayout/asap7.lyp -rd out=runs/$(1)_final.png > $(BUILD)/$(1)/logs/picture_final.log 2>&1
endef

$(foreach level,kve_bank kve_merge kve_top,$(eval $(call picture,$(level))))

include ci.mk
include checks.mk
include eco.mk
include signoff.mk

# the CI checks must reject constraints that match nothing or leave a port unconstrained
ci-flow-rejects: kve_bank-global-place
	if KVE_ROOT=$(CURDIR) KVE_LEVEL=kve_bank KVE_MODE=rejects KVE_CORNER=slow FLOW_HOME=$(FLOW_HOME) \
	  KVE_SDC=$(CURDIR)/tests/cases/kve_bank_unmatched.sdc $(OPENROAD) flow/scripts/ci_checks.tcl; then \
	  echo "the CI checks passed constraints that match nothing"; exit 1; fi
