export DESIGN_NAME = kve_merge
include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PLACE_DENSITY = 0.60
export PDN_TCL = $(KVE_ROOT)/flow/scripts/pdn_partition.tcl
export KVE_SCAN_DOMAINS = clk *

# Run 4 dropped 0.67% of VDD at a leaf clock buffer on the end of a row beside a score SRAM and at
# the accumulator register files' supply pins, with M5 only 3% used: M5 straps every 2.7 um halve
# the M1 rail runs and double the vias onto the register files' M4 supply pins.
export KVE_PDN_M5_PITCH = 2.7

# Run 4 had 64 ps of clock slew at the typical corner on 6 window registers, whose leaf buffers
# drove 14 sinks: smaller leaf clusters.
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 25

# control and storage modules mapped for area, to stay within the cell limit
export SYNTH_SCRIPT = $(KVE_ROOT)/flow/kve_merge/synth_mapping.tcl
