export PLATFORM = ihp-sg13g2
export SYNTH_HDL_FRONTEND = slang

# rtl, the package first; a frozen copy can be named on make's command line
export TRK_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RTL_FILES ?= $(TRK_ROOT)/rtl/trk_pkg.sv $(filter-out %/trk_pkg.sv,$(sort $(wildcard $(TRK_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(RTL_FILES)

# kit srams; note that their fast corner is -55 C and the cells' -40 C
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The flow reads run-time copies of the SRAMs' LEFs, whose input pins'
# gate areas make OpenROAD's antenna check and repair count the metal that
# each pin carries inside the SRAM (scripts/sram_antenna_lef.py). The
# project's Makefile writes them into TRK_SRAM_LEF before synthesis.
ifeq ($(TRK_SRAM_LEF),)
$(error TRK_SRAM_LEF is not set: run the flow through the project's Makefile)
endif
export ADDITIONAL_LEFS += $(foreach m,$(SRAMS),$(TRK_SRAM_LEF)/$(m).lef)
export ADDITIONAL_GDS += $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS += $(ADDITIONAL_TYP_LIBS)
export CORNERS = slow fast

# synthesis maps at the slow corner, where the core clock is specified
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS) $(BLACKBOX_LIBS)
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export MAKE_TRACKS = $(TRK_ROOT)/flow/lib/tracks.tcl
export FASTROUTE_TCL = $(TRK_ROOT)/flow/lib/fastroute.tcl
export TAPCELL_TCL = $(TRK_ROOT)/flow/lib/rows.tcl

# placement; cells that placement and repair add need their supplies joined
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export POST_GLOBAL_PLACE_TCL = $(TRK_ROOT)/flow/lib/connect.tcl
export POST_RESIZE_TCL = $(TRK_ROOT)/flow/lib/connect.tcl
export POST_DETAIL_PLACE_TCL = $(TRK_ROOT)/flow/lib/connect.tcl

# clock tree; the kit's fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TRK_ROOT)/flow/lib/post_cts.tcl
export TRK_SDC = $(SDC_FILE)

# the metrics reports take minutes a stage at this size
export SKIP_REPORT_METRICS = 1
