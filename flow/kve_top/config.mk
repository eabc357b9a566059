export DESIGN_NAME = kve_top
include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

# The partitions come as cells of their abstracts' Liberty, so their own top modules stay out:
# read as black boxes, the front end gives them the parameters of their generate blocks.
export VERILOG_FILES ?= $(KVE_ROOT)/rtl/kve_pkg.sv $(filter-out %/kve_pkg.sv %/kve_bank.sv %/kve_merge.sv,$(wildcard $(KVE_ROOT)/rtl/*.sv))
export SDC_FILE = $(KVE_ROOT)/constraints/kve_top_flow.sdc

# the partitions are placed macros, from their abstracts
PARTITIONS = $(KVE_ROOT)/build/flow/kve_bank/results/kve_bank $(KVE_ROOT)/build/flow/kve_merge/results/kve_merge
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(addsuffix .lef,$(PARTITIONS))
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(addsuffix _slow.lib,$(PARTITIONS))

# the front end parses the partitions' SRAM wrappers too, so their macros must be known cells
export ADDITIONAL_LIBS += $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib fakeregfile_128x64.lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(addsuffix _slow.lib,$(PARTITIONS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(addsuffix _fast.lib,$(PARTITIONS))

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.55
export PDN_TCL = $(KVE_ROOT)/flow/scripts/pdn_top.tcl
export KVE_SCAN_DOMAINS = clk $(shell sed -n 's/.*TOP_CLK_CHAINS = \([0-9]*\);/\1/p' $(KVE_ROOT)/rtl/kve_pkg.sv) axi_clk $(shell sed -n 's/.*TOP_AXI_CHAINS = \([0-9]*\);/\1/p' $(KVE_ROOT)/rtl/kve_pkg.sv)
