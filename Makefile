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

RTL := $(sort $(wildcard rtl/*.sv))
COMMON := flow/common.mk $(STAGE)
FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,pre_floorplan.tcl scan_swap.tcl macro_util.tcl tapcell.tcl)
PLACE_SCRIPTS := $(addprefix flow/scripts/,pin_util.tcl scan_stitch.tcl post_global_place.tcl)

.PHONY: all ci-flow ci-flow-rejects check-floorplan-rejects
all: kve_top-place

# stages of a level, each rerun only when the content of its inputs changed
define level
.PHONY: $(1)-synth $(1)-floorplan $(1)-global-place $(1)-place

$(1)-synth:
	$(STAGE) $(BUILD)/$(1)/synth.stamp "$(call orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth && cp $(BUILD)/$(1)/results/1_2_yosys.v $(BUILD)/$(1)/results/1_synth.v" \
	  $(RTL) $(COMMON) flow/$(1)/config.mk $(wildcard constraints/$(1)_*.sdc) $(2)

$(1)-floorplan: $(1)-synth
	$(STAGE) $(BUILD)/$(1)/floorplan.stamp "$(call orfs,$(1)) do-floorplan" \
	  $(BUILD)/$(1)/synth.stamp $(FLOORPLAN_SCRIPTS) flow/scripts/pdn_$(if $(filter kve_top,$(1)),top,partition).tcl \
	  flow/$(1)/outline.tcl flow/$(1)/macros.tcl

$(1)-global-place: $(1)-floorplan
	$(STAGE) $(BUILD)/$(1)/global-place.stamp "$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp" \
	  $(BUILD)/$(1)/floorplan.stamp $(PLACE_SCRIPTS) flow/$(1)/pins.tcl

$(1)-place: $(1)-global-place
	$(STAGE) $(BUILD)/$(1)/place.stamp "$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc" \
	  $(BUILD)/$(1)/global-place.stamp
endef

$(eval $(call level,kve_bank))
$(eval $(call level,kve_merge))
$(eval $(call level,kve_top,$(BUILD)/kve_bank/abstract.stamp $(BUILD)/kve_merge/abstract.stamp))
kve_top-synth: kve_bank-abstract kve_merge-abstract

# CI: the bank through global placement, held to its constraints in every mode, its macros and its supplies
ci-flow: kve_bank-global-place
	status=0; for mode in func shift flow; do \
	  KVE_ROOT=$(CURDIR) KVE_LEVEL=kve_bank KVE_MODE=$$mode KVE_CORNER=slow FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) flow/scripts/ci_checks.tcl > $(BUILD)/kve_bank/logs/ci_checks_$$mode.log 2>&1 || status=1; \
	  tail -n 42 $(BUILD)/kve_bank/logs/ci_checks_$$mode.log | sed -n '/^ci checks/,$$p'; \
	done; exit $$status

# placed timing at both corners, and the partition's abstract: LEF and one Liberty view a corner
define views
.PHONY: $(1)-timing $(1)-abstract
$(1)-timing: $(1)-place
	for corner in slow fast; do \
	  KVE_ROOT=$(CURDIR) KVE_LEVEL=$(1) KVE_CORNER=$$$$corner FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) flow/scripts/report_place.tcl > $(BUILD)/$(1)/logs/place_$$$$corner.log 2>&1 || exit 1; \
	  cat $(BUILD)/$(1)/reports/place_$$$$corner.txt; \
	done

$(1)-abstract: $(1)-place
	$(STAGE) $(BUILD)/$(1)/abstract.stamp "grep -v '^set_driving_cell' $(BUILD)/$(1)/results/3_place.sdc > $(BUILD)/$(1)/results/abstract.sdc && \
	  for corner in slow typical fast; do KVE_ROOT=$(CURDIR) KVE_LEVEL=$(1) KVE_CORNER=\$$$$corner FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) flow/scripts/abstract.tcl > $(BUILD)/$(1)/logs/abstract_\$$$$corner.log 2>&1 || exit 1; done" \
	  $(BUILD)/$(1)/place.stamp flow/scripts/abstract.tcl flow/scripts/libraries.tcl
endef

$(foreach level,kve_bank kve_merge kve_top,$(eval $(call views,$(level))))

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

# placement pictures for the run records
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS_kve_bank := $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram_256x64.lef
MACRO_LEFS_kve_merge := $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeregfile_128x64.lef
MACRO_LEFS_kve_top := $(KIT)/lef/fakeram7_64x256.lef $(BUILD)/kve_bank/results/kve_bank.lef $(BUILD)/kve_merge/results/kve_merge.lef
comma := ,
empty :=
space := $(empty) $(empty)

define picture
.PHONY: $(1)-picture
$(1)-picture: $(1)-place
	KVE_ROOT=$(CURDIR) KVE_LEVEL=$(1) $(OPENROAD) flow/scripts/write_def.tcl > $(BUILD)/$(1)/logs/write_def.log 2>&1
	klayout -zz -r flow/scripts/picture.py -rd def_file=$(BUILD)/$(1)/results/3_place.def \
	  -rd lefs=$(subst $(space),$(comma),$(strip $(KIT_LEFS) $(MACRO_LEFS_$(1)))) \
	  -rd layer_props=$(KIT)/KLayout/asap7.lyp -rd out=runs/$(1)_place.png > $(BUILD)/$(1)/logs/picture.log 2>&1
endef

$(foreach level,kve_bank kve_merge kve_top,$(eval $(call picture,$(level))))

include ci.mk

# the CI checks must reject constraints that match nothing or leave a port unconstrained
ci-flow-rejects: kve_bank-global-place
	if KVE_ROOT=$(CURDIR) KVE_LEVEL=kve_bank KVE_MODE=rejects KVE_CORNER=slow FLOW_HOME=$(FLOW_HOME) \
	  KVE_SDC=$(CURDIR)/tests/cases/kve_bank_unmatched.sdc $(OPENROAD) flow/scripts/ci_checks.tcl; then \
	  echo "the CI checks passed constraints that match nothing"; exit 1; fi
