export DESIGN_NAME = kve_bank
include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.62
export PDN_TCL = $(KVE_ROOT)/flow/scripts/pdn_partition.tcl
export KVE_SCAN_DOMAINS = clk *

# keeps the names of two registers that synthesis would merge (see the hook)
export SYNTH_CANONICALIZE_TCL = $(KVE_ROOT)/flow/kve_bank/synth_canonicalize.tcl
