# hand-off views of both levels, from their final databases
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift mbist

# the flow's fill cells hold no devices, so the LVS netlists leave them out
HANDOFF_FILL = sg13g2_fill_1 sg13g2_fill_2

# an openroad session with a level's flow settings, logged beside the views
HANDOFF_RUN = $(call ORFS,$(1)) LOG_DIR=$(HANDOFF)/logs RUN_LOG_NAME_STEM=$(2) RUN_SCRIPT=$(CURDIR)/$(3) run

HANDOFF_VIEWS = $(HANDOFF)/trk_top.gds \
  $(foreach level,trk_top trk_slice,$(HANDOFF)/$(level).lef $(HANDOFF)/$(level).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/trk_top_$(corner).lib)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

# Each level's final database is linked into the work folder, so that the
# rules below can take the level from the file name.
$(HANDOFF_WORK)/trk_top/6_final.odb: $(TOP)/6_final.odb
$(HANDOFF_WORK)/trk_slice/6_final.odb: $(SLICE)/6_final.odb
$(HANDOFF_WORK)/%/6_final.odb:
	mkdir -p $(@D)
	ln -sfn $^ $@

# layout
$(HANDOFF)/trk_top.gds: $(TOP)/6_final.odb $(SLICE)/6_final.odb scripts/handoff_gds.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/handoff_gds.py $(TOP)/6_final.gds $(SLICE)/6_final.gds $@

# abstracts; the slice's is the one the top was placed with
$(HANDOFF)/trk_top.lef: $(HANDOFF_WORK)/trk_top/6_final.odb scripts/handoff_lef.tcl
	$(call HANDOFF_RUN,trk_top,trk_top_lef,scripts/handoff_lef.tcl) TRK_DB=$< TRK_LEF=$@

$(HANDOFF)/trk_slice.lef: $(SLICE)/trk_slice.lef
	mkdir -p $(@D)
	cp $< $@

# netlists with supply pins, for the chip's LVS
$(HANDOFF)/%.v: $(HANDOFF_WORK)/%/6_final.odb scripts/handoff_netlist.tcl
	$(call HANDOFF_RUN,$*,$*_netlist,scripts/handoff_netlist.tcl) TRK_DB=$< TRK_NETLIST=$@ \
	  TRK_FILL_CELLS="$(HANDOFF_FILL)"

# parasitics, extracted as the flow extracts its routed databases
$(HANDOFF)/%_slow.spef $(HANDOFF)/%_typ.spef $(HANDOFF)/%_fast.spef: $(HANDOFF_WORK)/%/6_final.odb \
  flow/lib/extract.tcl
	$(call HANDOFF_RUN,$*,$*_extract,flow/lib/extract.tcl) RESULTS_DIR=$(HANDOFF_WORK)/$* TRK_ROUTED=6_final
	mv $(HANDOFF_WORK)/$*/6_final.slow.spef $(HANDOFF)/$*_slow.spef
	mv $(HANDOFF_WORK)/$*/6_final.typ.spef $(HANDOFF)/$*_typ.spef
	mv $(HANDOFF_WORK)/$*/6_final.fast.spef $(HANDOFF)/$*_fast.spef

# Each corner's timing model is written in a session of its own, since with
# several corners loaded the fast view gets the slow delays. The model is
# of the func mode, and its constraints leave out the port drivers as the
# slice's views do.
$(HANDOFF)/trk_top_%.lib: $(HANDOFF)/trk_top_%.spef $(HANDOFF_WORK)/trk_top/6_final.odb sdc/trk_top.sdc \
  scripts/handoff_timing.tcl
	$(call VIEW_SDC,sdc/trk_top.sdc) > $(HANDOFF_WORK)/trk_top_$*_views.sdc
	$(call HANDOFF_RUN,trk_top,trk_top_$*_lib,scripts/handoff_timing.tcl) SIGNOFF_MODE=func TRK_CORNER=$* \
	  TRK_DB=$(HANDOFF_WORK)/trk_top/6_final.odb TRK_SPEF=$< TRK_SDC=$(HANDOFF_WORK)/trk_top_$*_views.sdc \
	  TRK_LIB=$@

# constraints of each mode, written out with the port delays' reference
# registers resolved on the final layout
HANDOFF_SDC = $(call HANDOFF_RUN,$(1),$(1)_$(2)_sdc,scripts/handoff_sdc.tcl) SIGNOFF_MODE=$(2) \
  TRK_DB=$(HANDOFF_WORK)/$(1)/6_final.odb TRK_SDC=$(CURDIR)/sdc/$(1).sdc TRK_CORNERS="$(HANDOFF_CORNERS)" \
  TRK_SPEFS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).spef)" TRK_OUT=$(3)

$(HANDOFF)/trk_top_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/trk_top_$(corner).spef) \
  $(HANDOFF_WORK)/trk_top/6_final.odb sdc/trk_top.sdc scripts/handoff_sdc.tcl
	$(call HANDOFF_SDC,trk_top,$*,$@)

$(HANDOFF)/trk_slice_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/trk_slice_$(corner).spef) \
  $(HANDOFF_WORK)/trk_slice/6_final.odb sdc/trk_slice.sdc scripts/handoff_sdc.tcl
	$(call HANDOFF_SDC,trk_slice,$*,$@)
