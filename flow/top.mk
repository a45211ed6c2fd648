# ----------------------------------------------------------------------
# top.mk                    Top level build stages
# ----------------------------------------------------------------------

TOP        := $(BUILD)/top
TOP_NAME   := bex_top
TOP_SDC    := constraints/bex_top.sdc
TOP_RTL    ?= rtl/bex_pkg.sv $(filter-out rtl/bex_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The lanes enter the top as hardened blocks, by their abstract and their
# timing views. The top works on its own copy of them, taken when missing
# and renewed by top-lane-views, so that a lane rebuild does not change a
# top run midway.
TOP_LANE_VIEWS ?= $(TOP)/lane_views
TOP_LANE_LEF   ?= $(TOP_LANE_VIEWS)/bex_lane.lef
TOP_LANE_LIB   ?= $(TOP_LANE_VIEWS)/bex_lane_SS.lib
TOP_MACRO_LIB = $(KIT_LIB_DIR)/fakeram7_256x256.lib $(TOP_LANE_LIB)

TOP_NETLIST   := $(TOP)/synth/$(TOP_NAME).v
TOP_FLOORPLAN := $(TOP)/floorplan/2_floorplan.odb
TOP_PLACED    := $(TOP)/place/3_place.odb
TOP_PLACED_DEF:= $(TOP)/place/3_place.def
TOP_ROUTED_GR := $(TOP)/route/4_global_route.odb
TOP_PICTURE   := $(TOP)/place/$(TOP_NAME).png
TOP_NORTH_PINS:= flow/top/north_pins.txt
TOP_CONFIG    := signoff/bex_top.toml

# Four threads on cores of their own, apart from the lane's share
TOP_CPUS    ?= 5-8
TOP_THREADS ?= 4
$(TOP)/%: PINNED  := taskset -c $(TOP_CPUS)
$(TOP)/%: THREADS := $(TOP_THREADS)
top-%: PINNED  := taskset -c $(TOP_CPUS)
top-%: THREADS := $(TOP_THREADS)

# Inputs of every top layout session
top_layout_env = TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_DONT_USE="$(TOP_DONT_USE)" \
                 LANE_LEF=$(TOP_LANE_LEF) LANE_LIB=$(TOP_LANE_LIB) \
                 NUM_THREADS=$(TOP_THREADS) TOP_RESULTS=$(1)

TOP_LAYOUT_TCL := flow/top/setup.tcl flow/top/config.tcl

# ======================================================================
# Stages
# ======================================================================
.PHONY: top-lane-views top top-synth top-floorplan top-place top-report top-route-check top-picture top-early top-pins top-bumps

top: top-place top-picture
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_FLOORPLAN)
top-place: $(TOP_PLACED)
top-route-check: $(TOP_ROUTED_GR)
top-picture: $(TOP_PICTURE)

TOP_LANE_FILES := bex_lane.lef bex_lane_SS.lib bex_lane_TT.lib bex_lane_FF.lib

top-lane-views:
	mkdir -p $(TOP_LANE_VIEWS)
	cp $(addprefix $(LANE)/views/,$(TOP_LANE_FILES)) $(TOP_LANE_VIEWS)/

$(addprefix $(TOP_LANE_VIEWS)/,$(TOP_LANE_FILES)):
	mkdir -p $(@D)
	cp $(LANE)/views/$(@F) $@

# The pin order is generated, and committed with its generator
top-pins: scripts/north_pin_order.py
	python3 scripts/north_pin_order.py -o $(TOP_NORTH_PINS)

$(TOP)/stamps/synth: $(TOP_LANE_LIB) $(TOP_LANE_LEF) FORCE
	@$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(TOP_LANE_LIB),$(SYNTH_VT) $(SYNTH_DONT_USE))

# The TAP and the reset synchronizers clear asynchronously, so the top
# keeps the kit's one flop with set and reset that the lane does without.
TOP_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))
$(TOP_NETLIST): SYNTH_DONT_USE := $(TOP_DONT_USE)
$(TOP_NETLIST): $(TOP)/stamps/synth
	mkdir -p $(@D)
	$(call synth_level,$(TOP_NAME),$(@D),$(TOP_RTL),$(TOP_SDC),$(TOP_MACRO_LIB))

$(TOP)/stamps/floorplan: $(TOP_NETLIST) FORCE
	@$(call content_stamp,$@,$(TOP_NETLIST) $(TOP_SDC) $(TOP_LAYOUT_TCL) $(TOP_NORTH_PINS) $(TOP_LANE_LEF) \
	  flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl,)

$(TOP_FLOORPLAN): $(TOP)/stamps/floorplan
	mkdir -p $(@D)
	$(call top_layout_env,$(@D)) $(call pnr_stage,flow/top/floorplan.tcl,$(@D)/floorplan.log)

$(TOP)/stamps/place: $(TOP_FLOORPLAN) FORCE
	@$(call content_stamp,$@,$(TOP_FLOORPLAN) $(TOP_SDC) $(TOP_LAYOUT_TCL) flow/top/place.tcl,)

$(TOP_PLACED): $(TOP)/stamps/place
	mkdir -p $(@D)
	$(call top_layout_env,$(@D)) TOP_FLOORPLAN=$(TOP_FLOORPLAN) \
	  $(call pnr_stage,flow/top/place.tcl,$(@D)/place.log)

# Placed timing of each sign-off mode at the slow corner
TOP_MODES := func bist shift capture
top-report: $(TOP_PLACED) flow/top/report.tcl
	for mode in $(TOP_MODES); do \
	  SDC_MODE=$$mode $(call top_layout_env,$(TOP)/place) TOP_PLACED=$(TOP_PLACED) \
	    $(call pnr_stage,flow/top/report.tcl,$(TOP)/place/report_$$mode.log); \
	done

$(TOP_ROUTED_GR): $(TOP_PLACED) flow/top/route_check.tcl
	mkdir -p $(@D)
	$(call top_layout_env,$(@D)) TOP_PLACED=$(TOP_PLACED) \
	  $(call pnr_stage,flow/top/route_check.tcl,$(@D)/route_check.log)

$(TOP_PICTURE): $(TOP_PLACED) flow/top/image.tcl
	LANE_LEF=$(TOP_LANE_LEF) IMAGE_DEF=$(TOP_PLACED_DEF) IMAGE_FILE=$@ \
	  $(call picture,flow/top/image.tcl,$(TOP)/place/picture.log)

# ======================================================================
# Checks
# ======================================================================
# Bump feed points follow the M9 straps of the placed grid
top-bumps: $(TOP_PLACED)
	python3 scripts/bump_sources.py $(TOP_PLACED_DEF) $(TOP_CONFIG)

top-early: $(TOP_PLACED)
	$(call signoff_early,$(TOP_CONFIG),$(TOP_PLACED_DEF)) -D lane_views=$(TOP_LANE_VIEWS) --out $(TOP)/early
