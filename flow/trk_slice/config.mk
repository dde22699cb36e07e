export DESIGN_NAME = trk_slice
export DESIGN_NICKNAME = trk_slice
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../lib/common.mk
export SDC_FILE = $(TRK_ROOT)/sdc/trk_slice.sdc

# floorplan, with the outline fixed at RTL freeze
export PRE_FLOORPLAN_TCL = $(TRK_ROOT)/flow/trk_slice/outline.tcl
export POST_FLOORPLAN_TCL = $(TRK_ROOT)/flow/trk_slice/floorplan.tcl
export PDN_TCL = $(TRK_ROOT)/flow/trk_slice/pdn.tcl
export TRK_MARGIN = 10

# signals stay on Metal1 to Metal5, pins on Metal3 and Metal4
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PRE_IO_PLACEMENT_TCL = $(TRK_ROOT)/flow/trk_slice/pins.tcl

# placement
export PLACE_DENSITY = 0.62

# scan chains, stitched by location after the first placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TRK_ROOT)/flow/trk_slice/scan.tcl
