export DESIGN_NAME = kve_top
include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

# Synthesis reads the partitions as black boxes from their port declarations. From the floorplan
# on they are macros, from their routed views, which need not exist yet while synthesis runs.
export VERILOG_FILES += $(KVE_ROOT)/build/flow/kve_top/stubs/kve_bank.sv $(KVE_ROOT)/build/flow/kve_top/stubs/kve_merge.sv
export SYNTH_BLACKBOXES = kve_bank kve_merge
PARTITIONS = $(KVE_ROOT)/build/flow/kve_bank/results/kve_bank $(KVE_ROOT)/build/flow/kve_merge/results/kve_merge
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(addsuffix .lef,$(PARTITIONS))
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(wildcard $(addsuffix _slow.lib,$(PARTITIONS)))
export ADDITIONAL_GDS = $(addsuffix 6_final.gds,$(dir $(PARTITIONS)))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(addsuffix _slow.lib,$(PARTITIONS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(addsuffix _fast.lib,$(PARTITIONS))

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.55
export PDN_TCL = $(KVE_ROOT)/flow/scripts/pdn_top.tcl
export PRE_CTS_TCL = $(KVE_ROOT)/flow/kve_top/pre_cts.tcl
export POST_CTS_TCL = $(KVE_ROOT)/flow/kve_top/post_cts.tcl
export PRE_FINAL_REPORT_TCL = $(KVE_ROOT)/flow/kve_top/pre_final_report.tcl
export POST_GLOBAL_PLACE_TCL = $(KVE_ROOT)/flow/kve_top/post_global_place.tcl
export KVE_SCAN_DOMAINS = clk $(shell sed -n 's/.*TOP_CLK_CHAINS = \([0-9]*\);/\1/p' $(KVE_ROOT)/rtl/kve_pkg.sv) axi_clk $(shell sed -n 's/.*TOP_AXI_CHAINS = \([0-9]*\);/\1/p' $(KVE_ROOT)/rtl/kve_pkg.sv)

# small leaf clusters, as in merge, for the clock slew limit
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 25
