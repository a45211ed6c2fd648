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
TOP_LANE_CHAINS ?= $(TOP_LANE_VIEWS)/scan_chains.txt
TOP_MACRO_LIB = $(KIT_LIB_DIR)/fakeram7_256x256.lib $(TOP_LANE_LIB)

TOP_NETLIST   := $(TOP)/synth/$(TOP_NAME).v
TOP_ECO_NETLIST := $(TOP)/synth_eco/$(TOP_NAME).v
TOP_FLOORPLAN := $(TOP)/floorplan/2_floorplan.odb
TOP_PLACED    := $(TOP)/place/3_place.odb
TOP_PLACED_DEF:= $(TOP)/place/3_place.def
TOP_ROUTED_GR := $(TOP)/route/4_global_route.odb
TOP_CTS       := $(TOP)/cts/4_cts.odb
TOP_BASE      := $(TOP)/base
TOP_BASE_ODB  := $(TOP_BASE)/6_final.odb
TOP_BASE_DEF  := $(TOP_BASE)/6_final.def
TOP_BASE_GDS  := $(TOP_BASE)/6_final.gds
TOP_FINAL     := $(TOP)/final/6_final.odb
TOP_FINAL_DEF := $(TOP)/final/6_final.def
TOP_GDS       := $(TOP)/final/6_final.gds
TOP_BUMPS     := $(TOP)/final/bump_sources.toml
TOP_NO_BUMPS  := $(TOP)/no_bump_sources.toml
TOP_FINAL_PNG := $(TOP)/final/$(TOP_NAME).png
TOP_TRIAL     := $(TOP)/trial_eco
TOP_TRIAL_ODB := $(TOP_TRIAL)/6_final.odb
TOP_TRIAL_GDS := $(TOP_TRIAL)/6_final.gds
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
                 LANE_LEF=$(TOP_LANE_LEF) LANE_LIB=$(TOP_LANE_LIB) LANE_CHAINS=$(TOP_LANE_CHAINS) \
                 NUM_THREADS=$(TOP_THREADS) TOP_RESULTS=$(1)

TOP_LAYOUT_TCL := flow/top/setup.tcl flow/top/config.tcl

# ======================================================================
# Stages
# ======================================================================
.PHONY: top-lane-views top-lane-stage-views top top-synth top-synth-eco top-floorplan top-place top-report top-route-check \
        top-picture top-early top-pins top-bumps top-cts top-base top-base-gds top-route top-gds top-final-picture \
        top-check top-signoff-slack top-signoff-layout top-signoff top-trial-eco

top: top-route top-gds top-base-gds top-synth-eco top-bumps top-final-picture top-check
top-synth: $(TOP_NETLIST)
top-synth-eco: $(TOP_ECO_NETLIST)
top-floorplan: $(TOP_FLOORPLAN)
top-place: $(TOP_PLACED)
top-route-check: $(TOP_ROUTED_GR)
top-picture: $(TOP_PICTURE)
top-cts: $(TOP_CTS)
top-base: $(TOP_BASE_ODB)
top-base-gds: $(TOP_BASE_GDS)
top-route: $(TOP_FINAL)
top-gds: $(TOP_GDS)
top-bumps: $(TOP_BUMPS)
top-final-picture: $(TOP_FINAL_PNG)

TOP_LANE_FILES := bex_lane.lef bex_lane_SS.lib bex_lane_TT.lib bex_lane_FF.lib

top-lane-views:
	mkdir -p $(TOP_LANE_VIEWS)
	cp $(addprefix $(LANE)/views/,$(TOP_LANE_FILES)) $(TOP_LANE_VIEWS)/
	cp $(LANE)/place/scan_chains.txt $(TOP_LANE_CHAINS)

# The copies follow the lane's own views whenever their content changes, so
# that a changed lane reaches the top. They name no lane target, which would
# otherwise build the lane with the top's threads.
$(addprefix $(TOP_LANE_VIEWS)/,$(TOP_LANE_FILES)): FORCE
	mkdir -p $(@D)
	cmp -s $(LANE)/views/$(@F) $@ || cp $(LANE)/views/$(@F) $@

$(TOP_LANE_CHAINS): FORCE
	mkdir -p $(@D)
	cmp -s $(LANE)/place/scan_chains.txt $@ || cp $(LANE)/place/scan_chains.txt $@

# Until the lane back end writes views of its latest stage, the top can
# take views made by the lane's own view script from a copy of that
# stage's database (cts or final), one corner a session.
TOP_LANE_COPY  ?= $(TOP)/lane_copy
TOP_LANE_STAGE ?= final
top-lane-stage-views:
	mkdir -p $(TOP_LANE_COPY)/$(TOP_LANE_STAGE) $(TOP_LANE_VIEWS)
	cp $(LANE)/$(TOP_LANE_STAGE)/bex_lane.odb $(TOP_LANE_COPY)/$(TOP_LANE_STAGE)/
	for corner in SS TT FF; do \
	  LANE_OUT=$(TOP_LANE_COPY) VIEW_CORNER=$$corner VIEW_STAGE=$(TOP_LANE_STAGE) \
	    $(call pnr_stage,flow/lane/views.tcl,$(TOP_LANE_COPY)/views_$$corner.log); \
	done
	cp $(addprefix $(TOP_LANE_COPY)/views/,$(TOP_LANE_FILES)) $(TOP_LANE_VIEWS)/
	cp $(LANE)/place/scan_chains.txt $(TOP_LANE_CHAINS)

# The pin order is generated, and committed with its generator
top-pins: scripts/north_pin_order.py
	python3 scripts/north_pin_order.py -o $(TOP_NORTH_PINS)

# The layout is built at the base's ECO level, whatever level the RTL
# stands at; a later level reaches the layout by a metal-only change.
TOP_BASE_LEVEL := 5

# The dealer's products set the top's clock, and one build of them can
# miss it by 50 ps more than another from a small change of the lanes'
# views; the best of four builds by synthesis's estimate is kept.
TOP_SYNTH_TRIES := 4

$(TOP)/stamps/synth: $(addprefix $(TOP_LANE_VIEWS)/,$(TOP_LANE_FILES)) FORCE
	@$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(TOP_LANE_LIB),$(SYNTH_VT) $(SYNTH_DONT_USE) $(TOP_BASE_LEVEL) $(TOP_SYNTH_TRIES))

# The TAP and the reset synchronizers clear asynchronously, so the top
# keeps the kit's one flop with set and reset that the lane does without.
TOP_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))
$(TOP_NETLIST): SYNTH_DONT_USE := $(TOP_DONT_USE)
$(TOP_NETLIST): SYNTH_DEFINES := BEX_ECO_LEVEL=$(TOP_BASE_LEVEL)
$(TOP_NETLIST): SYNTH_TRIES := $(TOP_SYNTH_TRIES)
$(TOP_NETLIST): $(TOP)/stamps/synth
	mkdir -p $(@D)
	$(call synth_level,$(TOP_NAME),$(@D),$(TOP_RTL),$(TOP_SDC),$(TOP_MACRO_LIB))

# The RTL at its own ECO level, synthesized once as the reference that the
# changed layout is compared with; the layout never reads it
$(TOP)/stamps/synth_eco: $(addprefix $(TOP_LANE_VIEWS)/,$(TOP_LANE_FILES)) FORCE
	@$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(TOP_LANE_LIB),$(SYNTH_VT) $(TOP_DONT_USE))

$(TOP_ECO_NETLIST): SYNTH_DONT_USE := $(TOP_DONT_USE)
$(TOP_ECO_NETLIST): $(TOP)/stamps/synth_eco
	mkdir -p $(@D)
	$(call synth_level,$(TOP_NAME),$(@D),$(TOP_RTL),$(TOP_SDC),$(TOP_MACRO_LIB))

$(TOP)/stamps/floorplan: $(TOP_NETLIST) FORCE
	@$(call content_stamp,$@,$(TOP_NETLIST) $(TOP_SDC) $(TOP_LAYOUT_TCL) $(TOP_NORTH_PINS) $(TOP_LANE_LEF) \
	  flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl,)

$(TOP_FLOORPLAN): $(TOP)/stamps/floorplan
	mkdir -p $(@D)
	$(call top_layout_env,$(@D)) $(call pnr_stage,flow/top/floorplan.tcl,$(@D)/floorplan.log)

$(TOP)/stamps/place: $(TOP_FLOORPLAN) $(TOP_LANE_CHAINS) FORCE
	@$(call content_stamp,$@,$(TOP_FLOORPLAN) $(TOP_SDC) $(TOP_LAYOUT_TCL) $(TOP_LANE_CHAINS) \
	  flow/top/place.tcl flow/top/scan.tcl flow/top/scan_plan.py flow/common/scan.tcl flow/common/spares.tcl,)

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

# Clock trees and repair, then routing, at the slow and fast corners
$(TOP)/stamps/cts: $(TOP_PLACED) FORCE
	@$(call content_stamp,$@,$(TOP_PLACED) $(TOP_SDC) $(TOP_LAYOUT_TCL) $(TOP_LANE_VIEWS)/bex_lane_FF.lib flow/top/cts.tcl,)

$(TOP_CTS): $(TOP)/stamps/cts
	mkdir -p $(@D)
	CORNERS="SS FF" $(call top_layout_env,$(@D)) TOP_PLACED=$(TOP_PLACED) \
	  $(call pnr_stage,flow/top/cts.tcl,$(@D)/cts.log)

$(TOP)/stamps/route: $(TOP_CTS) FORCE
	@$(call content_stamp,$@,$(TOP_CTS) $(TOP_SDC) $(TOP_LAYOUT_TCL) flow/top/route.tcl $(TOP_REPAIR_SETUP),)

# The routed layout at the base's ECO level is the base of every later
# level: its cells and base layers stay as they are.
$(TOP_BASE_ODB): $(TOP)/stamps/route
	mkdir -p $(@D)
	CORNERS="SS FF" $(call top_layout_env,$(@D)) TOP_CTS=$(TOP_CTS) TOP_REPAIR_SETUP=$(TOP_REPAIR_SETUP) \
	  $(call pnr_stage,flow/top/route.tcl,$(@D)/route.log)

# ======================================================================
# Metal-only change
# ======================================================================
# The RTL's ECO level reaches the layout as a change of metal and vias on
# the base's spare and revision cells. The plan finds its cells on the
# base's database; the stage reconnects them and routes those nets again.
TOP_ECO_LEVEL := 6
TOP_ECO_PLAN  := flow/top/status_plan.tcl

$(TOP)/stamps/eco: $(TOP_BASE_ODB) FORCE
	@$(call content_stamp,$@,$(TOP_BASE_ODB) $(TOP_SDC) $(TOP_LAYOUT_TCL) flow/top/eco.tcl flow/top/revision.tcl $(TOP_ECO_PLAN),$(TOP_BASE_LEVEL) $(TOP_ECO_LEVEL))

$(TOP_FINAL): $(TOP)/stamps/eco
	mkdir -p $(@D)
	CORNERS="SS FF" ECO_BASE_REVISION=$(TOP_BASE_LEVEL) ECO_REVISION=$(TOP_ECO_LEVEL) \
	  $(call top_layout_env,$(@D)) TOP_BASE=$(TOP_BASE_ODB) TOP_ECO_PLAN=$(TOP_ECO_PLAN) \
	  $(call pnr_stage,flow/top/eco.tcl,$(@D)/eco.log)

# ======================================================================
# Trial metal-only change
# ======================================================================
# Not released: the final layout is read and never written. The plan
# finds its spare, port buffer and revision cells on that database.
TOP_TRIAL_PORT ?= irq
TOP_TRIAL_REVISION := $(shell echo $$(($(TOP_ECO_LEVEL) + 1)))

$(TOP)/stamps/trial: $(TOP_FINAL) FORCE
	@$(call content_stamp,$@,$(TOP_FINAL) $(TOP_SDC) $(TOP_LAYOUT_TCL) flow/top/eco.tcl flow/top/revision.tcl flow/top/trial_plan.tcl,$(TOP_TRIAL_PORT) $(TOP_ECO_LEVEL) $(TOP_TRIAL_REVISION))

$(TOP_TRIAL_ODB): $(TOP)/stamps/trial
	mkdir -p $(@D)
	CORNERS="SS FF" TRIAL_PORT=$(TOP_TRIAL_PORT) ECO_BASE_REVISION=$(TOP_ECO_LEVEL) ECO_REVISION=$(TOP_TRIAL_REVISION) \
	  $(call top_layout_env,$(@D)) TOP_BASE=$(TOP_FINAL) \
	  TOP_ECO_PLAN=flow/top/trial_plan.tcl $(call pnr_stage,flow/top/eco.tcl,$(@D)/eco.log)

$(TOP_TRIAL_GDS): $(TOP_TRIAL_ODB) flow/top/gds.py $(TOP)/stamps/lane_gds
	$(PINNED) $(TOP_KLAYOUT) -rd def=$(abspath $(TOP_TRIAL)/6_final.def) -rd out=$(abspath $@) \
	  -rd lane_lef=$(abspath $(TOP_LANE_LEF)) -rd lane_gds=$(abspath $(TOP_LANE_GDS)) \
	  -r flow/top/gds.py > $(TOP_TRIAL)/gds.log 2>&1

top-trial-eco: $(TOP_TRIAL_GDS) $(TOP_GDS)
	$(MAKE) eco-base-compare BASE_DEF=$(TOP_FINAL_DEF) BASE_GDS=$(TOP_GDS) \
	  ECO_DEF=$(TOP_TRIAL)/6_final.def ECO_GDS=$(TOP_TRIAL_GDS) ECO_COMPARE=$(TOP_TRIAL)/basecmp

# The lanes' layout comes from their own GDS, once the lane back end has
# written it; until then the merge stops with the missing file. A new lane
# GDS merges the top again. KLayout takes relative paths from the DEF's
# folder, so all are given whole.
TOP_LANE_GDS ?= $(LANE)/final/bex_lane.gds
TOP_KLAYOUT  ?= klayout -zz
$(TOP)/stamps/lane_gds: FORCE
	@$(call content_stamp,$@,$(TOP_LANE_GDS),)

$(TOP_GDS): $(TOP_FINAL) flow/top/gds.py $(TOP)/stamps/lane_gds
	$(PINNED) $(TOP_KLAYOUT) -rd def=$(abspath $(TOP_FINAL_DEF)) -rd out=$(abspath $@) \
	  -rd lane_lef=$(abspath $(TOP_LANE_LEF)) -rd lane_gds=$(abspath $(TOP_LANE_GDS)) \
	  -r flow/top/gds.py > $(TOP)/final/gds.log 2>&1

$(TOP_BASE_GDS): $(TOP_BASE_ODB) flow/top/gds.py $(TOP)/stamps/lane_gds
	$(PINNED) $(TOP_KLAYOUT) -rd def=$(abspath $(TOP_BASE_DEF)) -rd out=$(abspath $@) \
	  -rd lane_lef=$(abspath $(TOP_LANE_LEF)) -rd lane_gds=$(abspath $(TOP_LANE_GDS)) \
	  -r flow/top/gds.py > $(TOP_BASE)/gds.log 2>&1

$(TOP_FINAL_PNG): $(TOP_FINAL) flow/top/image.tcl
	LANE_LEF=$(TOP_LANE_LEF) IMAGE_DEF=$(TOP_FINAL_DEF) IMAGE_FILE=$@ IMAGE_WIDTH=1200 IMAGE_WIRES=1 \
	  $(call picture,flow/top/image.tcl,$(TOP)/final/picture.log)

$(TOP_ROUTED_GR): $(TOP_PLACED) flow/top/route_check.tcl
	mkdir -p $(@D)
	$(call top_layout_env,$(@D)) TOP_PLACED=$(TOP_PLACED) \
	  $(call pnr_stage,flow/top/route_check.tcl,$(@D)/route_check.log)

# Spare islands over the placed top, committed with the run records
.PHONY: top-spare-map
top-spare-map: $(TOP_PLACED) scripts/spare_map.py
	python3 scripts/spare_map.py --def $(TOP_PLACED_DEF) \
	  --lef $(KIT_CELL_LEF) $(KIT_LEF_DIR)/fakeram7_256x256.lef $(TOP_LANE_LEF) \
	  --width 1000 -o $(TOP)/place/spare_map.png

$(TOP_PICTURE): $(TOP_PLACED) flow/top/image.tcl
	LANE_LEF=$(TOP_LANE_LEF) IMAGE_DEF=$(TOP_PLACED_DEF) IMAGE_FILE=$@ \
	  $(call picture,flow/top/image.tcl,$(TOP)/place/picture.log)

# ======================================================================
# Checks
# ======================================================================
# Bump feed points follow the M9 straps of the final layout, which the
# sign-off configuration includes. Runs that judge no power read an empty
# part in their place, since only a routed layout has them.
$(TOP_BUMPS): $(TOP_FINAL) scripts/bump_sources.py
	python3 scripts/bump_sources.py $(TOP_FINAL_DEF) $@

$(TOP_NO_BUMPS):
	mkdir -p $(@D)
	echo "# No bump feed points: this run judges no power" > $@

# Placed top against the floorplan and scan targets
top-check: $(TOP_PLACED)
	python3 scripts/check_top_floorplan.py --def $(TOP_PLACED_DEF) --config flow/top/config.tcl \
	  --lefs $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_LEF_DIR)/fakeram7_256x256.lef $(TOP_LANE_LEF) \
	  --north-pins $(TOP_NORTH_PINS) --chains $(TOP)/place/scan_chains.txt \
	  --report $(TOP)/place/check_floorplan.txt

# Sign-off of the routed top: slack and electrical, or the layout checks,
# between layouts, and all checks at the end, one whole run on the
# machine at a time
top-signoff-slack: $(TOP_FINAL) $(TOP_BUMPS)
	$(PINNED) $(SIGNOFF) run $(TOP_CONFIG) -j $(TOP_THREADS) --only slack,electrical \
	  -D lane_views=$(TOP_LANE_VIEWS) --out $(TOP)/so-slack

top-signoff-layout: $(TOP_FINAL) $(TOP_BUMPS)
	$(PINNED) $(SIGNOFF) run $(TOP_CONFIG) -j $(TOP_THREADS) --only placement,macros,grid,routing,antenna \
	  -D lane_views=$(TOP_LANE_VIEWS) --out $(TOP)/so-layout

top-signoff: $(TOP_FINAL) $(TOP_GDS) $(TOP_BUMPS)
	$(PINNED) $(SIGNOFF) run $(TOP_CONFIG) -j $(TOP_THREADS) -D lane_views=$(TOP_LANE_VIEWS) --out $(TOP)/so-full

top-early: $(TOP_PLACED) $(TOP_NO_BUMPS)
	$(call signoff_early,$(TOP_CONFIG),$(TOP_PLACED_DEF)) -D lane_views=$(TOP_LANE_VIEWS) \
	  -D bump_sources=$(TOP_NO_BUMPS) --out $(TOP)/early
