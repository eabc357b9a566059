# the project's own checks of the targets that signoff does not measure
CHECK_STAGE ?= 6_final
CHECK_FLOORPLAN_STAGE ?= 2_floorplan
CHECK_LEVELS := kve_bank kve_merge kve_top
CHECK_BUILD := build/checks
CHECK_OPENROAD := openroad -no_init -exit -threads 1
CHECK_ENV := KVE_STAGE=$(CHECK_STAGE) FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow)

.PHONY: checks checks-rejects check-scan check-reset-x check-slvt check-utilization check-power check-clock check-flat-timing check-flat-first-tokens check-ir

checks:
	@$(MAKE) --no-print-directory -k check-scan check-reset-x check-slvt check-utilization check-power check-clock check-flat-timing check-ir

# scan shift through every chain, of LEVEL or of every level
check-scan:
	@status=0; for level in $(or $(LEVEL),$(CHECK_LEVELS)); do \
	  $(CHECK_ENV) scripts/check_scan.sh $$level || status=1; \
	done; exit $$status

# four-state run of the top from unknown flops through both resets
check-reset-x:
	@$(CHECK_ENV) scripts/check_reset_x.sh

check-slvt:
	@$(CHECK_ENV) $(if $(LEVEL),KVE_LEVELS='$(LEVEL)') $(CHECK_OPENROAD) scripts/check_slvt.tcl

check-utilization:
	@KVE_STAGE=$(CHECK_FLOORPLAN_STAGE) $(if $(LEVEL),KVE_LEVELS='$(LEVEL)') $(CHECK_OPENROAD) scripts/check_utilization.tcl

# idle against busy standard-cell power, from the workload run on the netlists
check-power:
	@$(CHECK_ENV) scripts/check_power.sh

# flat analysis of the top with both partitions and their parasitics
check-clock:
	@$(CHECK_ENV) scripts/check_flat.sh clock

check-flat-timing:
	@$(CHECK_ENV) scripts/check_flat.sh timing

# both flat analyses again with merge's ECO database (make kve_merge-first-tokens)
check-flat-first-tokens:
	@status=0; for kind in timing clock; do \
	  KVE_RESULTS_kve_merge=$(CURDIR)/$(ECO_RESULTS) KVE_WORK=$(CHECK_BUILD)/flat/first_tokens \
	    $(CHECK_ENV) scripts/check_flat.sh $$kind || status=1; \
	done; exit $$status

# Static drop of the top with the partitions' power spread over their supply pins, since the
# sign-off's solver puts an abstract's power on one column of nodes. The partitions' power (W) on
# the top's workload and their own drop (%, the worse of VDD and VSS) are those of their sign-off
# (bank run 9, merge run 8).
IR_POWER ?= kve_merge 0.05163 kve_bank 0.04941
IR_INTERNAL ?= kve_merge 0.384 kve_bank 0.403
check-ir:
	@$(CHECK_ENV) KVE_IR_POWER='$(IR_POWER)' KVE_IR_INTERNAL='$(IR_INTERNAL)' scripts/check_ir.sh

# Each bad input is made from a database at CHECK_STAGE by a script in tests/checks/, and the
# check must fail on it, with the fault named here somewhere in its output.
CHECK_REJECTS := scan reset-x slvt utilization power clock flat-timing parasitics ir

reject = log=$(CHECK_BUILD)/rejects/$(1).log; \
  if $(2) > $$log 2>&1; then echo "the $(1) check accepted its bad input, see $$log"; exit 1; fi; \
  if ! tail -n 1 $$log | grep -q '^CHECK FAIL' || ! grep -q '$(3)' $$log; then \
    echo "the $(1) check failed for another reason: $$(tail -n 1 $$log)"; exit 1; fi; \
  echo "the $(1) check rejects its bad input: $$(grep -m 1 '$(3)' $$log)"
damage = mkdir -p $(CHECK_BUILD)/rejects; $(3) KVE_DATABASE=$(2) KVE_OUTPUT=$(CHECK_BUILD)/rejects/$(1).odb \
  $(CHECK_OPENROAD) tests/checks/$(1).tcl > $(CHECK_BUILD)/rejects/$(1).make.log 2>&1 || \
  { echo "tests/checks/$(1).tcl failed, see $(CHECK_BUILD)/rejects/$(1).make.log"; exit 1; }
bank_database := build/flow/kve_bank/results/$(CHECK_STAGE).odb
top_database := build/flow/kve_top/results/$(CHECK_STAGE).odb

.PHONY: $(addprefix reject-,$(CHECK_REJECTS))
checks-rejects:
	@$(MAKE) --no-print-directory -k $(addprefix reject-,$(CHECK_REJECTS))

reject-scan:
	@$(call damage,scan_cut,$(bank_database)); \
	  $(call reject,scan,KVE_DATABASE=$(CHECK_BUILD)/rejects/scan_cut.odb KVE_WORK=$(CHECK_BUILD)/rejects/scan \
	    $(CHECK_ENV) scripts/check_scan.sh kve_bank,chain 0: broken)

reject-reset-x:
	@$(call damage,reset_hold,$(top_database)); \
	  $(call reject,reset_x,KVE_DATABASE=$(CHECK_BUILD)/rejects/reset_hold.odb KVE_WORK=$(CHECK_BUILD)/rejects/reset_x \
	    $(CHECK_ENV) scripts/check_reset_x.sh,^out_valid unknown)

reject-slvt:
	@$(call damage,slvt_swap,$(bank_database)); \
	  $(call reject,slvt,KVE_LEVELS=kve_bank KVE_DATABASE=$(CHECK_BUILD)/rejects/slvt_swap.odb \
	    $(CHECK_OPENROAD) scripts/check_slvt.tcl,SLVT share above)

reject-utilization:
	@$(call damage,utilization_wide,build/flow/kve_bank/results/$(CHECK_FLOORPLAN_STAGE).odb); \
	  $(call reject,utilization,KVE_LEVELS=kve_bank KVE_DATABASE=$(CHECK_BUILD)/rejects/utilization_wide.odb \
	    $(CHECK_OPENROAD) scripts/check_utilization.tcl,from the target)

reject-power:
	@$(call damage,gates_open,$(top_database)); \
	  $(call reject,power,KVE_DATABASE=$(CHECK_BUILD)/rejects/gates_open.odb KVE_WORK=$(CHECK_BUILD)/rejects/power \
	    $(CHECK_ENV) scripts/check_power.sh,idle at)

# ten buffers on bank 0's gated clock, and forty on its result valid to merge
reject-clock:
	@$(call damage,buffer_chain,$(top_database),KVE_NET='bank_clk[0]' KVE_BUFFERS=10); \
	  $(call reject,clock,KVE_DATABASE=$(CHECK_BUILD)/rejects/buffer_chain.odb KVE_WORK=$(CHECK_BUILD)/rejects/clock \
	    $(CHECK_ENV) scripts/check_flat.sh clock,skew)

reject-flat-timing:
	@$(call damage,buffer_chain,$(top_database),KVE_NET='res_valid[0]' KVE_BUFFERS=40); \
	  $(call reject,flat_timing,KVE_DATABASE=$(CHECK_BUILD)/rejects/buffer_chain.odb KVE_WORK=$(CHECK_BUILD)/rejects/flat_timing \
	    $(CHECK_ENV) scripts/check_flat.sh timing,func setup slow WNS)

# each partition's power on one column of nodes, as the sign-off's solver places it
reject-ir:
	@mkdir -p $(CHECK_BUILD)/rejects; \
	  $(call reject,ir,KVE_IR_LOAD=point KVE_WORK=$(CHECK_BUILD)/rejects/ir KVE_IR_POWER='$(IR_POWER)' \
	    KVE_IR_INTERNAL='$(IR_INTERNAL)' $(CHECK_ENV) scripts/check_ir.sh,with its own drop)

# every tenth net of the top renamed, so that the top's SPEF misses them
reject-parasitics:
	@$(call damage,net_rename,$(top_database)); \
	  $(call reject,parasitics,KVE_DATABASE=$(CHECK_BUILD)/rejects/net_rename.odb KVE_WORK=$(CHECK_BUILD)/rejects/parasitics \
	    $(CHECK_ENV) scripts/check_flat.sh clock,of its drivers unannotated)
