export PLATFORM = asap7
export KVE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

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
export HOLD_SLACK_MARGIN = 10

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
export SKIP_REPORT_METRICS = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176

# scan chains, stitched after global placement
export POST_GLOBAL_PLACE_TCL = $(KVE_ROOT)/flow/scripts/post_global_place.tcl
