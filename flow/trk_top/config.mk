export DESIGN_NAME = trk_top
export DESIGN_NICKNAME = trk_top
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../lib/common.mk
export SDC_FILE = $(TRK_ROOT)/sdc/trk_top.sdc

# the slice is placed from its own views, one corner a file, built in the
# same folder as the top
SLICE_VIEWS = $(abspath $(WORK_HOME)/..)/trk_slice/results/ihp-sg13g2/trk_slice/base
export ADDITIONAL_LEFS += $(SLICE_VIEWS)/trk_slice.lef
export ADDITIONAL_SLOW_LIBS += $(SLICE_VIEWS)/trk_slice_slow.lib
export ADDITIONAL_FAST_LIBS += $(SLICE_VIEWS)/trk_slice_fast.lib
export ADDITIONAL_TYP_LIBS += $(SLICE_VIEWS)/trk_slice_typ.lib
export ADDITIONAL_GDS += $(SLICE_VIEWS)/6_final.gds

# the slice's rtl stays in the file list, so synthesis must know its srams
BLACKBOX_LIBS = $(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# floorplan
export PRE_FLOORPLAN_TCL = $(TRK_ROOT)/flow/trk_top/outline.tcl
export POST_FLOORPLAN_TCL = $(TRK_ROOT)/flow/trk_top/floorplan.tcl
export PDN_TCL = $(TRK_ROOT)/flow/trk_top/pdn.tcl
export POST_PDN_TCL = $(TRK_ROOT)/flow/trk_top/grid.tcl

# signals up to TopMetal1; TopMetal2 carries only the grid
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PRE_IO_PLACEMENT_TCL = $(TRK_ROOT)/flow/trk_top/pins.tcl
export FASTROUTE_TCL = $(TRK_ROOT)/flow/trk_top/fastroute.tcl

# The slices leave routing only in the bands and the channel, and
# routability mode then reverts again and again without converging.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0

# The AHB slave's guide steers global placement only, which therefore
# runs without the resizer (see the floorplan).
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TRK_ROOT)/flow/trk_top/release_guide.tcl

# scan chains, stitched by location after the first placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TRK_ROOT)/flow/trk_top/scan.tcl

# clock tree
export POST_CTS_TCL = $(TRK_ROOT)/flow/trk_top/post_cts.tcl

# The dump distribution's nets to the slices run a millimetre and more, and
# their slew and load grew past the limits on extracted parasitics at the
# slow corner (run 13), so placement repair keeps a margin on both.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
