export PLATFORM = asap7
export KVE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(KVE_ROOT)/flow/sources.mk
export VERILOG_FILES ?= $(addprefix $(KVE_ROOT)/,$(sources_$(DESIGN_NAME)))
export SDC_FILE = $(KVE_ROOT)/constraints/$(DESIGN_NAME)_flow.sdc

# synthesis at the slow corner, with three thresholds and no adder map
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# timing in both corners, each with the SRAM views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 20

# floorplan hooks
export PRE_FLOORPLAN_TCL = $(KVE_ROOT)/flow/scripts/pre_floorplan.tcl
export OUTLINE_TCL = $(KVE_ROOT)/flow/$(DESIGN_NAME)/outline.tcl
export MACRO_PLACEMENT_TCL = $(KVE_ROOT)/flow/$(DESIGN_NAME)/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(KVE_ROOT)/flow/$(DESIGN_NAME)/pins.tcl
export TAPCELL_TCL = $(KVE_ROOT)/flow/scripts/tapcell.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export ABC_CLOCK_PERIOD_IN_PS = 1176

# scan chains, stitched after global placement
export POST_GLOBAL_PLACE_TCL = $(KVE_ROOT)/flow/scripts/post_global_place.tcl

# Clock tree of BUFx12 on M5, macros hung on the register tree. Timing is repaired after the tree,
# once the port delays follow it, so the flow's own repair in the tree stage is skipped. SDC_FILE is
# unset by then, so the hook reads the constraints under a name of its own.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(KVE_ROOT)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL = $(KVE_ROOT)/flow/scripts/post_cts.tcl
export KVE_FLOW_SDC = $(SDC_FILE)

# The kit's SRAM and register file views have no layout, so the GDS keeps them as empty cells.
export GDS_ALLOW_EMPTY = fake.*
