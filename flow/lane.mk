# ----------------------------------------------------------------------
# lane.mk                   Lane partition build stages
# ----------------------------------------------------------------------

LANE       := $(BUILD)/lane
LANE_TOP   := bex_lane
LANE_SDC   := constraints/bex_lane.sdc
LANE_RTL   ?= $(addprefix rtl/,bex_pkg.sv bex_skid.sv bex_lockup.sv bex_clock_gate.sv \
                bex_bist_collar.sv bex_sram_sp.sv bex_sram_rf.sv bex_stepper.sv \
                bex_def_cache.sv bex_orient.sv bex_strip_cut.sv bex_heap.sv \
                bex_sorter.sv bex_lane.sv)

LANE_MACROS    := fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64
LANE_MACRO_LIB := $(foreach m,$(LANE_MACROS),$(KIT_LIB_DIR)/$(m).lib)
LANE_MACRO_LEF := $(foreach m,$(LANE_MACROS),$(KIT_LEF_DIR)/$(m).lef)

LANE_NETLIST   := $(LANE)/synth/$(LANE_TOP).v
LANE_FLOORPLAN := $(LANE)/floorplan/$(LANE_TOP).odb
LANE_PLACED    := $(LANE)/place/$(LANE_TOP).odb
LANE_PLACED_DEF:= $(LANE)/place/$(LANE_TOP).def
LANE_VIEW_LEF  := $(LANE)/views/$(LANE_TOP).lef
LANE_PICTURE   := $(LANE)/place/$(LANE_TOP).png

# Inputs of every layout session
export LAYOUT_LEFS      = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(LANE_MACRO_LEF)
export LAYOUT_LIBS_SS   = $(LIBS_SS) $(LANE_MACRO_LIB)
export LAYOUT_LIBS_TT   = $(LIBS_TT) $(LANE_MACRO_LIB)
export LAYOUT_LIBS_FF   = $(LIBS_FF) $(LANE_MACRO_LIB)
export LANE_OUT         = $(LANE)
export LANE_SDC

# ======================================================================
# Content stamps
# ======================================================================
# A stage reruns when the content of its inputs changes: each stamp is
# rewritten only when the sums of its files and settings differ.
# $(call content_stamp,STAMP,FILES,SETTINGS)
content_stamp = mkdir -p $(dir $(1)) && \
  { sha256sum $(2); echo '$(3)'; } > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

LANE_COMMON_TCL := $(sort $(wildcard flow/common/*.tcl)) flow/lane/config.tcl

# ======================================================================
# Stages
# ======================================================================
.PHONY: lane lane-synth lane-counts lane-floorplan lane-place lane-timing lane-views lane-picture lane-check lane-early

lane: lane-place lane-timing lane-views lane-check
lane-synth: $(LANE_NETLIST)
lane-floorplan: $(LANE_FLOORPLAN)
lane-place: $(LANE_PLACED)
lane-views: $(LANE_VIEW_LEF)
lane-picture: $(LANE_PICTURE)

$(LANE)/stamps/synth: FORCE
	@$(call content_stamp,$@,$(LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VT) $(SYNTH_EFFORT) $(SYNTH_GOAL) $(SYNTH_DONT_USE))

$(LANE_NETLIST): $(LANE)/stamps/synth
	mkdir -p $(@D)
	$(call synth_level,$(LANE_TOP),$(@D),$(LANE_RTL),$(LANE_SDC),$(LANE_MACRO_LIB))

# Cell counts by module, from a synthesis that keeps the modules
lane-counts: $(LANE)/stamps/synth
	mkdir -p $(LANE)/synth/by_module
	$(call synth_level,$(LANE_TOP),$(LANE)/synth/by_module,$(LANE_RTL),$(LANE_SDC),$(LANE_MACRO_LIB),by_module)

$(LANE)/stamps/floorplan: $(LANE_NETLIST) FORCE
	@$(call content_stamp,$@,$(LANE_NETLIST) $(LANE_SDC) $(LANE_COMMON_TCL) flow/lane/floorplan.tcl,$(LAYOUT_LEFS))

$(LANE_FLOORPLAN): $(LANE)/stamps/floorplan
	mkdir -p $(@D)
	LANE_NETLIST=$(LANE_NETLIST) $(call pnr_stage,flow/lane/floorplan.tcl,$(@D)/floorplan.log)

$(LANE)/stamps/place: $(LANE_FLOORPLAN) FORCE
	@$(call content_stamp,$@,$(LANE_FLOORPLAN) $(LANE_SDC) $(LANE_COMMON_TCL) flow/lane/place.tcl flow/lane/repair.tcl,$(LAYOUT_LIBS_SS))

$(LANE_PLACED): $(LANE)/stamps/place
	mkdir -p $(@D)
	$(call pnr_stage,flow/lane/place.tcl,$(@D)/place.log)
	$(call pnr_stage,flow/lane/repair.tcl,$(@D)/repair.log)

# Placed timing in each sign-off mode
LANE_MODES := func shift capture bist

lane-timing: $(foreach mode,$(LANE_MODES),$(LANE)/place/timing_$(mode).txt)

$(LANE)/place/timing_%.txt: $(LANE_PLACED) flow/lane/report.tcl
	REPORT_MODE=$* $(call pnr_stage,flow/lane/report.tcl,$(LANE)/place/timing_$*.log)

# Abstract and timing views of the latest stage, one corner a session
LANE_VIEW_STAGE ?= place
LANE_VIEW_LIBS  := $(foreach corner,SS TT FF,$(LANE)/views/$(LANE_TOP)_$(corner).lib)

$(LANE_VIEW_LEF): $(LANE_VIEW_LIBS)

$(LANE)/views/$(LANE_TOP)_%.lib: $(LANE_PLACED) flow/lane/views.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_STAGE=$(LANE_VIEW_STAGE) $(call pnr_stage,flow/lane/views.tcl,$(@D)/views_$*.log)

$(LANE_PICTURE): $(LANE_PLACED) flow/lane/picture.tcl
	LANE_DEF=$(LANE_PLACED_DEF) LANE_PICTURE=$@ $(call picture,flow/lane/picture.tcl,$(LANE)/place/picture.log)

# ======================================================================
# Checks
# ======================================================================
lane-check: $(LANE_PLACED)
	python3 scripts/check_floorplan.py --def $(LANE_PLACED_DEF) --config flow/lane/config.tcl \
	  --lefs $(LAYOUT_LEFS) --chains $(LANE)/place/scan_chains.txt --report $(LANE)/place/check_floorplan.txt

lane-early: $(LANE_PLACED)
	$(call signoff_early,signoff/bex_lane.toml,$(LANE_PLACED_DEF))
