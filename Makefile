BUILD := $(CURDIR)/build/flow
NUM_CORES ?= 4
export TMPDIR := /tmp
export NUM_CORES

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(or $(2),$(BUILD))/$(1) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk NUM_CORES=$(NUM_CORES)
RESULTS = $(or $(2),$(BUILD))/$(1)/results/ihp-sg13g2/$(1)/base

# a frozen copy of the rtl can be named on the command line
RTL_FILES ?= $(CURDIR)/rtl/trk_pkg.sv $(filter-out %/trk_pkg.sv,$(sort $(wildcard $(CURDIR)/rtl/*.sv)))
export RTL_FILES
RTL := $(RTL_FILES)
# shared scripts that the floorplan and placement stages read
FLOW_LIB := flow/lib/plan.tcl flow/lib/rows.tcl flow/lib/tracks.tcl flow/lib/fastroute.tcl \
  flow/lib/scan_replace.tcl flow/lib/stitch.tcl flow/lib/connect.tcl
SLICE := $(call RESULTS,trk_slice)
TOP := $(call RESULTS,trk_top)

# run-time copies of the SRAMs' LEFs, whose input pins' gate areas count
# the metal inside the SRAM for OpenROAD's antenna repair; every stage of
# both levels reads them (flow/lib/common.mk)
SRAM_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export TRK_SRAM_LEF := $(BUILD)/sram_lef
SRAM_LEFS = $(foreach m,$(SRAM_NAMES),$(TRK_SRAM_LEF)/$(m).lef)
$(SRAM_LEFS) &: scripts/sram_antenna_lef.py
	python3 scripts/sram_antenna_lef.py $(TRK_SRAM_LEF) $(SRAM_NAMES)

# Stages are redone when the content of their inputs changes, not their
# dates, so that a fresh checkout goes on from a kept build folder.
STAMPS := $(BUILD)/stamps
STAMP = $(STAMPS)/$(1).sha1

.PHONY: FORCE
FORCE:

$(STAMPS)/%.sha1: FORCE
	@mkdir -p $(STAMPS)
	@{ echo $(patsubst $(CURDIR)/%,%,$(sort $($*))); cat $(sort $($*)); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the slice's own modules; the top's do not change the slice
SLICE_MODULES = trk_pkg trk_slice trk_slice_in trk_wipe trk_binrot trk_cohacc trk_disc trk_loop \
  trk_aid trk_slice_out trk_slice_cfg trk_slice_bist trk_mbist_engine trk_reset_sync \
  trk_clock_gate trk_sram_512x64 trk_sram_256x32
SLICE_RTL = $(filter $(addprefix %/,$(addsuffix .sv,$(SLICE_MODULES))),$(RTL))
SLICE_SYNTH = $(SLICE_RTL) sdc/trk_slice.sdc flow/trk_slice/config.mk flow/lib/common.mk \
  scripts/sram_antenna_lef.py
SLICE_FLOORPLAN = $(FLOW_LIB) flow/trk_slice/outline.tcl flow/trk_slice/floorplan.tcl \
  flow/trk_slice/pdn.tcl
SLICE_GP = flow/trk_slice/pins.tcl flow/trk_slice/scan.tcl
SLICE_CTS = flow/lib/cts.mk flow/trk_slice/pre_cts.tcl flow/lib/pre_cts.tcl flow/lib/reset_tree.tcl flow/lib/post_cts.tcl flow/lib/sram_clock.tcl \
  flow/lib/report_clock.tcl flow/lib/balance_gates.tcl flow/lib/rebuffer_chains.tcl
SLICE_GRT = flow/lib/port_diodes.tcl
SLICE_ROUTE = flow/lib/extract.tcl flow/lib/eco.tcl flow/lib/load_extracted.tcl flow/lib/rebuffer_chains.tcl \
  flow/lib/pin_buffer.tcl
SLICE_HOLD = flow/lib/extract.tcl flow/lib/hold_check.tcl flow/lib/eco.tcl flow/lib/load_extracted.tcl \
  flow/lib/pin_buffer.tcl
TOP_SYNTH = $(RTL) sdc/trk_top.sdc flow/trk_top/config.mk flow/lib/common.mk scripts/sram_antenna_lef.py
TOP_FLOORPLAN = $(FLOW_LIB) flow/trk_top/outline.tcl flow/trk_top/floorplan.tcl \
  flow/trk_top/pdn.tcl flow/trk_top/grid.tcl flow/trk_top/fastroute.tcl flow/trk_top/plan.tcl
TOP_GP = flow/trk_top/pins.tcl flow/trk_top/scan.tcl
TOP_PLACE = flow/trk_top/release_guide.tcl flow/trk_top/slice_outputs.tcl
TOP_CTS = flow/lib/cts.mk flow/trk_top/post_cts.tcl flow/trk_top/pre_cts.tcl flow/trk_top/port_registers.tcl flow/lib/reset_tree.tcl flow/trk_top/port_b_clock.tcl flow/lib/pre_cts.tcl flow/lib/post_cts.tcl flow/lib/sram_clock.tcl flow/lib/report_clock.tcl \
  flow/lib/balance_gates.tcl flow/lib/rebuffer_chains.tcl
TOP_GRT = flow/trk_top/slice_diodes.tcl flow/lib/port_diodes.tcl
TOP_ROUTE = flow/lib/extract.tcl flow/lib/eco.tcl flow/lib/load_extracted.tcl flow/lib/rebuffer_chains.tcl \
  flow/lib/pin_buffer.tcl
TOP_PORTS = flow/lib/extract.tcl flow/trk_top/port_eco.tcl flow/trk_top/port_registers.tcl \
  flow/lib/sram_clock.tcl flow/lib/plan.tcl flow/lib/rebuffer_chains.tcl flow/lib/pin_buffer.tcl
TOP_HOLD = flow/lib/extract.tcl flow/lib/hold_check.tcl flow/lib/eco.tcl flow/lib/load_extracted.tcl \
  flow/lib/pin_buffer.tcl
TOP_FINAL = flow/trk_top/grid_snap.py

.PHONY: all slice-synth slice-floorplan slice-gp slice-place slice-abstract \
  top-synth top-floorplan top-gp top-place check-slice check-top clean-flow \
  slice-report top-report check-slice-placed check-top-placed

all: top-place

# trk_slice
slice-synth: $(SLICE)/1_synth.odb
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-gp: $(SLICE)/3_3_place_gp.odb
slice-place: $(SLICE)/3_place.odb
slice-abstract: $(SLICE)/trk_slice.lef

$(SLICE)/1_synth.odb: $(call STAMP,SLICE_SYNTH) | $(SRAM_LEFS)
	$(call ORFS,trk_slice) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON_EXE) scripts/count_cells.py $(BUILD)/trk_slice/reports/ihp-sg13g2/trk_slice/base/synth_stat.txt

$(SLICE)/2_floorplan.odb: $(SLICE)/1_synth.odb $(call STAMP,SLICE_FLOORPLAN)
	$(call ORFS,trk_slice) do-floorplan

$(SLICE)/3_3_place_gp.odb: $(SLICE)/2_floorplan.odb $(call STAMP,SLICE_GP)
	$(call ORFS,trk_slice) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# the stock flow repairs setup only after the clock tree, so placement ends
# with a repair round of its own
$(SLICE)/3_place.odb: $(SLICE)/3_3_place_gp.odb
	$(call ORFS,trk_slice) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	  do-3_6_place_repair_timing
	cp $(SLICE)/3_6_place_repair_timing.odb $@

# timing views of the routed slice, one corner a session: with several
# corners loaded the fast view gets the slow clock-to-output. The views are
# written without the port drivers, which write_timing_model would count
# into every arc. test_mode is left free, so that the views carry the arcs
# of the reset synchronizer's test-mode bypass from rst_core_n to every
# register, which the top times in shift and mbist.
VIEW_SDC = sed '/^set_driving_cell/d' $(1)
# Each corner's view is written from that corner's parasitics.
$(SLICE)/trk_slice.lef: $(SLICE)/6_final.odb
	cp $(SLICE)/6_final.odb $(SLICE)/6_views.odb
	$(call ORFS,trk_slice) TRK_ROUTED=6_final RUN_SCRIPT=$(CURDIR)/flow/lib/extract.tcl run \
	  > $(BUILD)/trk_slice/extract_6_final.log
	$(call VIEW_SDC,$(SLICE)/6_final.sdc) > $(SLICE)/6_views.sdc
	for corner in fast typ slow; do \
	  cp $(SLICE)/6_final.$$corner.spef $(SLICE)/6_views.spef; \
	  $(call ORFS,trk_slice) ABSTRACT_SOURCE=6_views CORNERS=$$corner do-generate_abstract || exit 1; \
	  test -s $(SLICE)/trk_slice_$$corner.lib || exit 1; \
	done

# Views of the globally placed slice, whose pins are final, let the top be
# synthesized and checked without a routed slice. The top's own flow waits
# for the routed slice's views.
EARLY := $(BUILD)/early
EARLY_SLICE := $(call RESULTS,trk_slice,$(EARLY))
EARLY_TOP := $(call RESULTS,trk_top,$(EARLY))
EARLY_ORFS = $(call ORFS,$(1),$(EARLY))

$(EARLY_SLICE)/trk_slice.lef: $(SLICE)/3_3_place_gp.odb
	mkdir -p $(EARLY_SLICE)
	cp $< $(EARLY_SLICE)/3_3_place_gp.odb
	$(call VIEW_SDC,$(SLICE)/2_floorplan.sdc) > $(EARLY_SLICE)/2_floorplan.sdc
	for corner in fast typ slow; do \
	  $(call EARLY_ORFS,trk_slice) ABSTRACT_SOURCE=3_3_place_gp CORNERS=$$corner do-generate_abstract || exit 1; \
	done

$(EARLY_TOP)/1_synth.odb: $(EARLY_SLICE)/trk_slice.lef $(call STAMP,TOP_SYNTH) | $(SRAM_LEFS)
	$(call EARLY_ORFS,trk_top) do-yosys-canonicalize do-yosys do-1_synth

# trk_top
top-synth: $(TOP)/1_synth.odb
top-floorplan: $(TOP)/2_floorplan.odb
top-gp: $(TOP)/3_3_place_gp.odb
top-place: $(TOP)/3_place.odb

$(TOP)/1_synth.odb: $(SLICE)/trk_slice.lef $(call STAMP,TOP_SYNTH) | $(SRAM_LEFS)
	$(call ORFS,trk_top) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON_EXE) scripts/count_cells.py $(BUILD)/trk_top/reports/ihp-sg13g2/trk_top/base/synth_stat.txt

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.odb $(call STAMP,TOP_FLOORPLAN)
	$(call ORFS,trk_top) do-floorplan

$(TOP)/3_3_place_gp.odb: $(TOP)/2_floorplan.odb $(call STAMP,TOP_GP)
	$(call ORFS,trk_top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP)/3_place.odb: $(TOP)/3_3_place_gp.odb $(call STAMP,TOP_PLACE)
	$(call ORFS,trk_top) PRE_RESIZE_TCL=$(CURDIR)/flow/trk_top/slice_outputs.tcl do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc \
	  do-3_6_place_repair_timing
	cp $(TOP)/3_6_place_repair_timing.odb $@

# placed timing
SLICE_GROUPS = sram_read from *u_bank_*.u_macro,*u_state.u_macro \
  rotator to *u_binrot.* aid to u_aid.* loop to u_loop.* disc to u_disc.*
TOP_GROUPS = sram_read from *u_snap_*.u_macro merge to u_nco_merge.* \
  dump to u_dump_dist.* ahb to u_ahb_regs.* slice_in from u_slice_*

slice-report: $(SLICE)/3_place.odb
	$(call ORFS,trk_slice) TRK_DB=$(SLICE)/3_place.odb TRK_DB_SDC=$(SLICE)/3_place.sdc \
	  TRK_GROUPS="$(SLICE_GROUPS)" RUN_SCRIPT=$(CURDIR)/flow/lib/report_place.tcl run \
	  > $(BUILD)/trk_slice/place_timing.txt
	grep -E "WNS|^group" $(BUILD)/trk_slice/place_timing.txt

top-report: $(TOP)/3_place.odb
	$(call ORFS,trk_top) TRK_DB=$(TOP)/3_place.odb TRK_DB_SDC=$(TOP)/3_place.sdc \
	  TRK_GROUPS="$(TOP_GROUPS)" RUN_SCRIPT=$(CURDIR)/flow/lib/report_place.tcl run \
	  > $(BUILD)/trk_top/place_timing.txt
	grep -E "WNS|^group" $(BUILD)/trk_top/place_timing.txt

# checks
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(1),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
START_CELLS = $$(sed -n 's/^trk: cells \([0-9]*\) um2.*/\1/p' $(BUILD)/$(1)/logs/ihp-sg13g2/$(1)/base/2_1_floorplan.log)
CHECK = openroad -no_splash -no_init -exit -python

check-slice: $(SLICE)/3_3_place_gp.odb
	TRK_CHECK_LIBS="$(call SLOW_LIBS,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist)" \
	  $(CHECK) scripts/check_flow.py trk_slice sdc/trk_slice.sdc $<
	TRK_START_CELLS=$(call START_CELLS,trk_slice) TRK_GLOBAL_PLACEMENT=1 \
	  $(CHECK) scripts/check_floorplan.py trk_slice $<

check-top: $(TOP)/3_3_place_gp.odb
	TRK_CHECK_LIBS="$(call SLOW_LIBS,RM_IHPSG13_2P_512x32_c2_bm_bist) $(SLICE)/trk_slice_slow.lib" \
	  $(CHECK) scripts/check_flow.py trk_top sdc/trk_top.sdc $<
	TRK_GLOBAL_PLACEMENT=1 $(CHECK) scripts/check_floorplan.py trk_top $<

check-slice-placed: $(SLICE)/3_place.odb
	TRK_START_CELLS=$(call START_CELLS,trk_slice) $(CHECK) scripts/check_floorplan.py trk_slice $<

check-top-placed: $(TOP)/3_place.odb
	$(CHECK) scripts/check_floorplan.py trk_top $<

clean-flow:
	rm -rf $(BUILD)/trk_slice $(BUILD)/trk_top

# verification
SIGNOFF = signoff run -j $(NUM_CORES)

.PHONY: test mutants early-slice early-top ci

test:
	python3 -m pytest -q tests
	$(SIGNOFF) signoff/trk_slice.toml --only lock,design,bench --out build/signoff/test_slice
	$(SIGNOFF) signoff/trk_top.toml --only lock,design,bench --out build/signoff/test_top

mutants:
	$(SIGNOFF) signoff/trk_top.toml --only mutants --out build/signoff/mutants_top

early-slice: $(SLICE)/3_3_place_gp.odb
	$(SIGNOFF) signoff/trk_slice.toml --early $<

early-top: $(EARLY_TOP)/1_synth.odb
	$(SIGNOFF) signoff/trk_top.toml --early $(EARLY_TOP)/1_2_yosys.v

# continuous integration
# The parts run side by side and each runs to its end, even when another
# fails. Their thread counts add up to the 15 cores of the CI machine. The
# mutants take 8 throughout and the slice's flow 4, which its early run,
# the top's early run and the flow checks then share as 4, 2 and 1. A part
# writes all that it prints to its own log under build/ci, and the log is
# printed when the part fails.
CI_BUILD := build/ci
CI_PARTS := ci-pytest ci-bench-slice ci-bench-top ci-mutants ci-flow ci-check-slice \
  ci-early-slice ci-early-top

.PHONY: $(CI_PARTS)

ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -O -j $(words $(CI_PARTS)) $(CI_PARTS); status=$$?; \
	echo "ci $$( [ $$status = 0 ] && echo passed || echo FAILED ) after $$(( $$(date +%s) - start )) s"; \
	exit $$status

$(CI_PARTS):
	@mkdir -p $(CI_BUILD); start=$$(date +%s); \
	if ( $(CI_COMMAND) ) > $(CI_BUILD)/$@.log 2>&1; then \
	  echo "$@ passed after $$(( $$(date +%s) - start )) s"; tail -n 1 $(CI_BUILD)/$@.log | sed 's/^/  /'; \
	else \
	  status=$$?; cat $(CI_BUILD)/$@.log; \
	  echo "$@ FAILED with exit $$status after $$(( $$(date +%s) - start )) s, log in $(CI_BUILD)/$@.log"; \
	  exit 1; \
	fi

ci-pytest: private CI_COMMAND = python3 -m pytest -q tests

ci-bench-slice: private CI_COMMAND = signoff run -j 1 signoff/trk_slice.toml --only lock,design,bench \
  --out $(CI_BUILD)/bench_slice

ci-bench-top: private CI_COMMAND = signoff run -j 1 signoff/trk_top.toml --only lock,design,bench \
  --out $(CI_BUILD)/bench_top

ci-mutants: private CI_COMMAND = signoff run -j 8 signoff/trk_top.toml --only mutants \
  --out $(CI_BUILD)/mutants_top

# The flow's stage targets have no order among themselves, so its makes run
# with -j1, and with -S so that a failed stage stops the rest. After the
# slice's global placement the stamps are given as old files (-o), so that
# two makes never rewrite one stamp at the same time.
CI_FLOW = $(MAKE) --no-print-directory -S -j1 NUM_CORES=$(1)
CI_PLACED = $(call CI_FLOW,$(1)) $(foreach stamp,SLICE_SYNTH SLICE_FLOORPLAN SLICE_GP,-o $(call STAMP,$(stamp)))

ci-flow: private CI_COMMAND = $(call CI_FLOW,4) slice-gp

ci-check-slice ci-early-slice ci-early-top: ci-flow

ci-check-slice: private CI_COMMAND = $(call CI_PLACED,1) check-slice

ci-early-slice: private CI_COMMAND = signoff run -j 4 signoff/trk_slice.toml \
  --early $(SLICE)/3_3_place_gp.odb --out $(CI_BUILD)/early_slice

ci-early-top: private CI_COMMAND = $(call CI_PLACED,2) $(EARLY_TOP)/1_synth.odb && \
  signoff run -j 2 signoff/trk_top.toml --early $(EARLY_TOP)/1_2_yosys.v --out $(CI_BUILD)/early_top

# clock tree and routing of trk_slice
# Repair at global route reads setup about 0.6 ns too pessimistic and takes
# hours at this size, so repair waits for extracted parasitics after the
# detailed route.
include flow/lib/cts.mk
ROUTE_HOOKS = PRE_CTS_TCL=$(CURDIR)/flow/trk_slice/pre_cts.tcl SKIP_INCREMENTAL_REPAIR=1 \
  CTS_ARGS="$(CTS_ARGS)" \
  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/lib/port_diodes.tcl \
  POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/lib/report_clock.tcl \
  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2"

.PHONY: slice-cts slice-grt slice-route slice-final

slice-cts: $(SLICE)/4_cts.odb
slice-grt: $(SLICE)/5_1_grt.odb
slice-route: $(SLICE)/5_route.odb
slice-final: $(SLICE)/6_final.odb

$(SLICE)/4_cts.odb: $(SLICE)/3_place.odb $(call STAMP,SLICE_CTS)
	$(call ORFS,trk_slice) $(ROUTE_HOOKS) do-4_1_cts do-4_cts

$(SLICE)/5_1_grt.odb: $(SLICE)/4_cts.odb $(call STAMP,SLICE_GRT)
	$(call ORFS,trk_slice) $(ROUTE_HOOKS) do-5_1_grt

# timing is repaired once more on extracted parasitics of the routed
# database, and the changed nets routed again (flow/lib/eco.tcl)
$(SLICE)/5_6_slow.odb: $(SLICE)/5_1_grt.odb $(call STAMP,SLICE_ROUTE)
	$(call ORFS,trk_slice) $(ROUTE_HOOKS) do-5_2_route do-5_3_fillcell
	$(call ECO_ROUND,trk_slice,$(ROUTE_HOOKS),5_3_fillcell,5_4_eco)
	$(call ECO_ROUND,trk_slice,$(ROUTE_HOOKS) TRK_ECO_RESIZE_ONLY=1,5_4_eco,5_5_resize)
	$(call ECO_ROUND,trk_slice,$(ROUTE_HOOKS) TRK_ECO_RESIZE_ONLY=1 TRK_ECO_SLOW_DRIVERS=1,5_5_resize,5_6_slow)

$(SLICE)/5_route.odb: $(SLICE)/5_6_slow.odb $(call STAMP,SLICE_HOLD)
	$(call HOLD_LOOP,trk_slice,$(ROUTE_HOOKS),5_6_slow)

# The ECO round: extraction of the routed database in a session of its own,
# then repair on those parasitics and routing of the changed nets. A second
# round, on the first round's parasitics, only resizes: drivers over their
# capacitance or slew limit, and gates on setup paths (flow/lib/eco.tcl); a
# second timing repair with buffering stopped the slice in run 12 (RSZ-0074,
# no global route tree for a net that the first round had routed). The
# slice's third round also buffers gates of one strength that drive a slow
# edge on a failing path.
# The slice read 0.24 ns worse at signoff than on the flow's extraction in
# run 13. The extraction now keeps the kit's via resistances and scales the
# corners as signoff does, and the ECO repairs setup to a small margin for
# the nets it routes again without new parasitics.
ECO_MARGIN = SETUP_SLACK_MARGIN=0.1
ECO_ROUND = $(call ORFS,$(1)) $(2) TRK_ROUTED=$(3) RUN_SCRIPT=$(CURDIR)/flow/lib/extract.tcl run \
	  > $(BUILD)/$(1)/extract_$(3).log && \
	$(call ORFS,$(1)) $(2) $(ECO_MARGIN) TRK_ROUTED=$(3) TRK_ECO=$(4) RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl run \
	  > $(BUILD)/$(1)/eco_$(4).log

# Only the first ECO round repairs hold, and every later round changes
# cells and routes nets again. The route stage therefore ends with a loop
# that extracts the last round's database and checks hold on it at every
# corner that signoff times, and every pin's capacitance and slew against
# its limit (flow/lib/hold_check.tcl). While a corner's worst hold slack
# is under HOLD_GUARD or a pin is over its limit, a hold round
# (TRK_ECO_HOLD in flow/lib/eco.tcl) repairs hold and upsizes the
# overloaded drivers, and the result is extracted and checked again,
# three rounds at most. A hold round can itself move a neighbour's
# slack, since a rerouted wire of a bus changes the coupling of the wires
# beside it. The stage's database is the one that passed, and a database
# that passes the first check is kept as it is.
# The guard lies under the repair's HOLD_SLACK_MARGIN of 0.05 ns, so that a
# layout within the margin is left alone. The check read run 38's hold as
# signoff did at every corner, and flat timing of the hierarchy reads hold
# inside the slice 4 to 6 ps worse than the slice alone, which the guard
# covers.
HOLD_GUARD = 0.02
HOLD_CORNERS = slow typ fast
HOLD_CHECK = $(call ORFS,$(1)) $(2) TRK_ROUTED=$(3) RUN_SCRIPT=$(CURDIR)/flow/lib/extract.tcl run \
	  > $(BUILD)/$(1)/extract_$(3).log && \
	$(call ORFS,$(1)) $(2) CORNERS="$(HOLD_CORNERS)" TRK_ROUTED=$(3) TRK_HOLD_GUARD=$(HOLD_GUARD) \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/hold_check.tcl run > $(BUILD)/$(1)/hold_$(3).log
HOLD_LOOP = stem=$(3); \
	for round in 1 2 3 4; do \
	  $(call HOLD_CHECK,$(1),$(2),$$stem) || { echo "trk: extraction or hold check of $$stem failed"; exit 1; }; \
	  log=$(BUILD)/$(1)/hold_$$stem.log; \
	  grep -E '^trk: (hold|electrical) ' $$log; \
	  if grep -qx 'trk: hold check passed' $$log; then \
	    cp $(call RESULTS,$(1))/$$stem.odb $(call RESULTS,$(1))/5_route.odb && \
	    cp $(call RESULTS,$(1))/$$stem.sdc $(call RESULTS,$(1))/5_route.sdc; \
	    exit; \
	  fi; \
	  grep -qx 'trk: hold check missed' $$log || { echo "trk: no hold verdict in $$log"; exit 1; }; \
	  [ $$round -le 3 ] || { echo "trk: hold under $(HOLD_GUARD) ns after three hold rounds"; exit 1; }; \
	  $(call ORFS,$(1)) $(2) $(ECO_MARGIN) CORNERS="$(HOLD_CORNERS)" TRK_ECO_HOLD=1 TRK_ROUTED=$$stem \
	    TRK_ECO=5_7_hold_$$round RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl run \
	    > $(BUILD)/$(1)/eco_5_7_hold_$$round.log || exit 1; \
	  stem=5_7_hold_$$round; \
	done

$(SLICE)/6_final.odb: $(SLICE)/5_route.odb
	$(call ORFS,trk_slice) $(ROUTE_HOOKS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# clock tree and routing of trk_top; the snapshot srams' port A clock is held
# off the tree and tapped ahead of its capture registers as in the slice,
# since the tree left it 0.73 to 0.94 ns behind them in run 13
# The band overflowed global route in the early top runs. This pass routes
# through the overflow, with fewer rounds, so that the top reaches a GDS;
# the overflow and the router's violations are counted in the run record.
TOP_HOOKS = PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/trk_top/slice_diodes.tcl SKIP_INCREMENTAL_REPAIR=1 \
  PRE_CTS_TCL=$(CURDIR)/flow/trk_top/pre_cts.tcl \
  CTS_ARGS="$(CTS_ARGS)" \
  GLOBAL_ROUTE_ARGS="-congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose" \
  DETAILED_ROUTE_END_ITERATION=20 \
  POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/lib/report_clock.tcl \
  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2"

.PHONY: top-cts top-grt top-route top-final

top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-final: $(TOP)/6_final.odb

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(call STAMP,TOP_CTS)
	$(call ORFS,trk_top) $(TOP_HOOKS) do-4_1_cts do-4_cts

$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb $(call STAMP,TOP_GRT)
	$(call ORFS,trk_top) $(TOP_HOOKS) do-5_1_grt

$(TOP)/5_5_resize.odb: $(TOP)/5_1_grt.odb $(call STAMP,TOP_ROUTE)
	$(call ORFS,trk_top) $(TOP_HOOKS) do-5_2_route do-5_3_fillcell
	$(call ECO_ROUND,trk_top,$(TOP_HOOKS),5_3_fillcell,5_4_eco)
	$(call ECO_ROUND,trk_top,$(TOP_HOOKS) TRK_ECO_RESIZE_ONLY=1,5_4_eco,5_5_resize)

# A third round on the second round's extraction moves any port register
# that arrives late, by signoff's count of port registers, up a level, and
# puts a clock buffer before the registers of any clock net whose slew at
# their pins is over the bound (flow/trk_top/port_eco.tcl).
$(TOP)/5_6_ports.odb: $(TOP)/5_5_resize.odb $(call STAMP,TOP_PORTS)
	$(call ORFS,trk_top) $(TOP_HOOKS) TRK_ROUTED=5_5_resize RUN_SCRIPT=$(CURDIR)/flow/lib/extract.tcl run \
	  > $(BUILD)/trk_top/extract_5_5_resize.log
	$(call ORFS,trk_top) $(TOP_HOOKS) TRK_ROUTED=5_5_resize TRK_ECO=5_6_ports \
	  RUN_SCRIPT=$(CURDIR)/flow/trk_top/port_eco.tcl run > $(BUILD)/trk_top/eco_5_6_ports.log

$(TOP)/5_route.odb: $(TOP)/5_6_ports.odb $(call STAMP,TOP_HOLD)
	$(call HOLD_LOOP,trk_top,$(TOP_HOOKS),5_6_ports)

# The grid ECO moves any supply shape or pin that lies off the
# manufacturing grid onto it before the final stage (run 19's tap pads;
# grid.tcl now draws them on the grid, and the step changes nothing then).
$(TOP)/6_final.odb: $(TOP)/5_route.odb $(call STAMP,TOP_FINAL)
	$(call ORFS,trk_top) $(TOP_HOOKS) do-6_1_fill do-6_1_fill.sdc
	cp $(TOP)/6_1_fill.odb $(TOP)/6_1_fill.pre_snap.odb
	$(CHECK) flow/trk_top/grid_snap.py $(TOP)/6_1_fill.pre_snap.odb $(TOP)/6_1_fill.odb
	$(call ORFS,trk_top) $(TOP_HOOKS) do-6_final.sdc do-6_report do-gds

# Sign-off of both levels and the own checks, each run even when an earlier
# one fails; the target fails at the end if any did. The slice's run and
# its antenna check go alongside the top's flow, and the netlist
# simulations, the top's antenna check and its extra rules check alongside
# the slice's run once the top is built. The top's run comes last and alone,
# because each of its DRC decks' KLayout takes about 15 GB (run 13's was
# stopped by the out-of-memory killer beside other runs).
.PHONY: signoff own-checks own-sims own-post own-antenna own-antenna-slice own-antenna-top own-extra-rules
signoff: $(SLICE)/trk_slice.lef
	mkdir -p $(OWN); status=0; \
	$(SIGNOFF) signoff/trk_slice.toml --record > $(OWN)/signoff_slice.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory own-antenna-slice > $(OWN)/antenna_slice.log 2>&1 & antenna_slice=$$!; \
	$(MAKE) --no-print-directory top-final || status=1; \
	$(MAKE) --no-print-directory own-sims > $(OWN)/sims.log 2>&1 & sims=$$!; \
	$(MAKE) --no-print-directory own-antenna-top > $(OWN)/antenna_top.log 2>&1 & antenna_top=$$!; \
	$(MAKE) --no-print-directory own-extra-rules > $(OWN)/extra_rules.log 2>&1 & extra_rules=$$!; \
	wait $$slice || status=1; cat $(OWN)/signoff_slice.log; \
	wait $$antenna_slice || status=1; cat $(OWN)/antenna_slice.log; \
	wait $$sims || status=1; cat $(OWN)/sims.log; \
	wait $$antenna_top || status=1; cat $(OWN)/antenna_top.log; \
	wait $$extra_rules || status=1; cat $(OWN)/extra_rules.log; \
	$(SIGNOFF) signoff/trk_top.toml --record || status=1; \
	$(MAKE) --no-print-directory own-post || status=1; \
	exit $$status

# the project's own checks on both levels' final netlists, layouts and
# signoff's outputs, each run even when an earlier one fails
OWN := build/own
NETLISTS = $(TOP)/6_final.v $(SLICE)/6_final.v
own-checks: own-sims own-post own-antenna own-extra-rules

# The kit's antenna rules in the stricter form of the signoff command's
# help (topic closing, section ihp-sg13g2), on the slice's GDS and on the
# top's GDS with the four slices merged in: a diffusion protects a gate
# only from the layer at which it joins the gate's net. Run 30 took 14 min
# and 3.3 GB on the slice and 44 min and 6.0 GB on the top, at 3 and 12
# threads.
# A gate between 200 and 220, which the help lets stand, passes only when
# flow/lib/antenna_allow.txt lists it with its reason.
ANTENNA_CHECK = python3 scripts/antenna_check.py --allow flow/lib/antenna_allow.txt
own-antenna: own-antenna-slice own-antenna-top

own-antenna-slice:
	$(ANTENNA_CHECK) $(SLICE)/6_final.gds trk_slice $(OWN)/antenna_slice --threads 3 --timeout 5400

own-antenna-top:
	$(ANTENNA_CHECK) $(TOP)/6_final.gds trk_top $(OWN)/antenna_top --threads 6 --timeout 10800

# The kit's main and extra rules on the top's margins outside the core
# (north and south 102.06 um, east and west 203.52 um, Floorplan, section
# Top size), cut out of its GDS with 60 um of context
# (scripts/extra_rules.py). signoff's runs of the top leave the extra
# rules out, and they hold the slit rules, which the ring's rails broke
# until they were slotted. The slices' own runs keep them.
own-extra-rules:
	python3 scripts/extra_rules.py $(TOP)/6_final.gds trk_top $(OWN)/extra_rules \
	  --margins 102.06,102.06,203.52,203.52 --halo 60 --jobs 4 --timeout 3600

own-sims:
	mkdir -p $(OWN); status=0; \
	python3 scripts/netlist_sim.py scan $(NETLISTS) $(OWN)/scan --level both || status=1; \
	python3 scripts/netlist_sim.py reset $(NETLISTS) $(OWN)/reset || status=1; \
	python3 scripts/netlist_sim.py mbist $(NETLISTS) $(OWN)/mbist --level both --jobs 3 || status=1; \
	exit $$status

# registers of the qualified crossings in signoff/trk_top.toml, whose
# reset-domain crossings signoff's crossings check does not judge
HELD_DATA = u_cfg_bridge.held_addr u_cfg_bridge.reg_wdata u_cfg_bridge.reg_we \
  u_cfg_bridge.resp_rdata u_cfg_bridge.resp_error u_mbist_ctrl.fail

own-post:
	mkdir -p $(OWN); status=0; \
	python3 scripts/flat_timing.py --top-run build/signoff/trk_top --slice-run build/signoff/trk_slice \
	  --out $(OWN)/flat_timing --jobs $(NUM_CORES) || status=1; \
	python3 scripts/clock_report.py --top-run build/signoff/trk_top --slice-run build/signoff/trk_slice \
	  --out $(OWN)/clocks --jobs $(NUM_CORES) || status=1; \
	$(CHECK) scripts/current_density.py trk_slice $(SLICE)/6_final.odb build/signoff/trk_slice/ir || status=1; \
	$(CHECK) scripts/current_density.py trk_top $(TOP)/6_final.odb build/signoff/trk_top/ir \
	  $(SLICE)/6_final.odb build/signoff/trk_slice/ir || status=1; \
	TRK_ROUTED=1 TRK_START_CELLS=$(call START_CELLS,trk_slice) \
	  $(CHECK) scripts/check_floorplan.py trk_slice $(SLICE)/6_final.odb || status=1; \
	TRK_ROUTED=1 $(CHECK) scripts/check_floorplan.py trk_top $(TOP)/6_final.odb || status=1; \
	python3 scripts/held_data_reset.py $(TOP)/6_final.v $(HELD_DATA) || status=1; \
	exit $$status

# each SRAM input's antenna ratio with the SRAM's own metal, as OpenROAD
# reads the routed wires of both levels (a report; the check is
# own-antenna)
.PHONY: antenna-report
antenna-report:
	mkdir -p $(OWN)
	python3 scripts/sram_antenna_report.py $(SLICE)/6_final.odb $(OWN)/sram_antenna_slice.txt --scaled
	python3 scripts/sram_antenna_report.py $(TOP)/6_final.odb $(OWN)/sram_antenna_top.txt --scaled

# workload power by module, clock tree and clock gate, from signoff's
# power tables and both levels' final netlists
.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py $(OWN)/power \
	  --slice-run build/signoff/trk_slice --top-run build/signoff/trk_top \
	  --slice-netlist $(SLICE)/6_final.v --top-netlist $(TOP)/6_final.v

# power of both levels in idle, scan shift and MBIST at the typical corner,
# from each mode's own simulation of the final netlists, against signoff's
# workload figure; it reads signoff's parasitics, so it runs after make
# signoff
.PHONY: mode-power
mode-power:
	mkdir -p $(OWN)
	python3 scripts/mode_power.py $(OWN)/mode_power --build build --jobs $(NUM_CORES)

# the pictures under runs/: the routed top with its slices and snapshot
# SRAMs outlined and TopMetal2 left out, and the top's IR drop map from
# signoff's voltage files
.PHONY: pictures
pictures:
	$(PYTHON_EXE) scripts/layout_png.py --hide=TopMetal2,TopVia2 --frame=trk_slice,RM_IHPSG13_2P_512x32_c2_bm_bist \
	  $(TOP)/6_final.def runs/trk_top_route.png $(SLICE)/trk_slice.lef
	python3 scripts/ir_map.py build/signoff/trk_top/ir runs/trk_top_ir.png --width 360
	$(PYTHON_EXE) scripts/ring_png.py $(TOP)/6_final.gds runs/trk_top_ring.png 1800,-5,2066,128

include flow/handoff.mk
