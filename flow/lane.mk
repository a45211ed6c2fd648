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
LANE_CTS       := $(LANE)/cts/$(LANE_TOP).odb
LANE_GROUTE    := $(LANE)/groute/$(LANE_TOP).odb
LANE_ROUTED    := $(LANE)/route/$(LANE_TOP).odb
LANE_ECO       := $(LANE)/eco/$(LANE_TOP).odb
LANE_TRIM      := $(LANE)/trim/$(LANE_TOP).odb
LANE_FINAL     := $(LANE)/final/$(LANE_TOP).odb
LANE_FINAL_DEF := $(LANE)/final/$(LANE_TOP).def
LANE_FINAL_NETLIST := $(LANE)/final/$(LANE_TOP).v
LANE_GDS       := $(LANE)/final/$(LANE_TOP).gds
LANE_ROUTED_PICTURE := $(LANE)/$(LANE_TOP).png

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
LANE_CLOSING_TCL := flow/lane/config.tcl flow/lane/route_config.tcl flow/lane/session.tcl

# ======================================================================
# Stages
# ======================================================================
.PHONY: lane lane-synth lane-counts lane-floorplan lane-place lane-timing lane-views lane-picture lane-check lane-early \
        lane-cts lane-groute lane-route lane-eco lane-final lane-gds lane-slack

lane: lane-place lane-timing lane-check lane-final lane-gds lane-views lane-picture
lane-synth: $(LANE_NETLIST)
lane-floorplan: $(LANE_FLOORPLAN)
lane-place: $(LANE_PLACED)
lane-views: $(LANE_VIEW_LEF)
lane-picture: $(LANE_PICTURE) $(LANE_ROUTED_PICTURE)
lane-cts: $(LANE_CTS)
lane-groute: $(LANE_GROUTE)
lane-route: $(LANE_ROUTED)
lane-eco: $(LANE_ECO)
lane-final: $(LANE_FINAL)
lane-gds: $(LANE_GDS)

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
	@$(call content_stamp,$@,$(LANE_FLOORPLAN) $(LANE_SDC) $(LANE_COMMON_TCL) flow/lane/place.tcl flow/lane/repair.tcl flow/lane/session.tcl,$(LAYOUT_LIBS_SS))

$(LANE_PLACED): $(LANE)/stamps/place
	mkdir -p $(@D)
	$(call pnr_stage,flow/lane/place.tcl,$(@D)/place.log)
	$(call pnr_stage,flow/lane/repair.tcl,$(@D)/repair.log)

# Placed timing in each sign-off mode
LANE_MODES := func shift capture bist

lane-timing: $(foreach mode,$(LANE_MODES),$(LANE)/place/timing_$(mode).txt)

$(LANE)/place/timing_%.txt: $(LANE_PLACED) flow/lane/report.tcl
	REPORT_MODE=$* $(call pnr_stage,flow/lane/report.tcl,$(LANE)/place/timing_$*.log)

# The same behind the tree and after routing, setup at SS and hold at FF
LANE_REPORT_STAGES := cts groute eco trim

.PHONY: lane-reports
lane-reports: $(foreach stage,$(LANE_REPORT_STAGES),$(foreach mode,$(LANE_MODES),$(LANE)/$(stage)/timing_$(mode).txt))

define stage_timing
$(LANE)/$(1)/timing_%.txt: $(LANE)/$(1)/$(LANE_TOP).odb flow/lane/report.tcl
	REPORT_STAGE=$(1) REPORT_MODE=$$* $$(call pnr_stage,flow/lane/report.tcl,$(LANE)/$(1)/timing_$$*.log)
endef
$(foreach stage,$(LANE_REPORT_STAGES),$(eval $(call stage_timing,$(stage))))

# Clock tree, global route and detailed route, each from the last
$(LANE)/stamps/cts: $(LANE_PLACED) FORCE
	@$(call content_stamp,$@,$(LANE_PLACED) $(LANE_SDC) $(LANE_CLOSING_TCL) flow/common/scan.tcl flow/lane/cts.tcl,$(LAYOUT_LIBS_SS) $(LAYOUT_LIBS_FF))

$(LANE_CTS): $(LANE)/stamps/cts
	mkdir -p $(@D)
	$(call pnr_stage,flow/lane/cts.tcl,$(@D)/cts.log)

$(LANE)/stamps/groute: $(LANE_CTS) FORCE
	@$(call content_stamp,$@,$(LANE_CTS) $(LANE_SDC) $(LANE_CLOSING_TCL) flow/lane/global_route.tcl,$(LAYOUT_LIBS_SS) $(LAYOUT_LIBS_FF))

$(LANE_GROUTE): $(LANE)/stamps/groute
	mkdir -p $(@D)
	$(call pnr_stage,flow/lane/global_route.tcl,$(@D)/global_route.log)

# Detailed routing starts only from a global route without overflow.
$(LANE)/stamps/route: $(LANE_GROUTE) FORCE
	@$(call content_stamp,$@,$(LANE_GROUTE) $(LANE_SDC) $(LANE_CLOSING_TCL) flow/lane/routing.tcl flow/lane/route.tcl,$(LAYOUT_LIBS_SS) $(LAYOUT_LIBS_FF))

$(LANE_ROUTED): $(LANE)/stamps/route
	mkdir -p $(@D)
	python3 scripts/route_overflow.py $(LANE)/groute/global_route.log
	$(call pnr_stage,flow/lane/route.tcl,$(@D)/route.log)

# Timing is repaired again on the extracted wires, and the changes routed,
# in three rounds: hold buffers on the routed inputs cost setup, which the
# later rounds take back.
define eco_round
$(LANE)/stamps/$(2): $(LANE)/$(1)/$(LANE_TOP).odb FORCE
	@$$(call content_stamp,$$@,$(LANE)/$(1)/$(LANE_TOP).odb $(LANE_SDC) $(LANE_CLOSING_TCL) flow/lane/routing.tcl flow/lane/eco.tcl,$(LAYOUT_LIBS_SS) $(LAYOUT_LIBS_FF))

$(LANE)/$(2)/$(LANE_TOP).odb: $(LANE)/stamps/$(2)
	mkdir -p $$(@D)
	ECO_FROM=$(1) ECO_TO=$(2) $$(call pnr_stage,flow/lane/eco.tcl,$$(@D)/eco.log)
endef
$(eval $(call eco_round,route,eco1))
$(eval $(call eco_round,eco1,eco2))
$(eval $(call eco_round,eco2,eco))

# Last, hold buffers on paths still short of setup are trimmed where their
# own hold slack allows.
$(LANE)/stamps/trim: $(LANE_ECO) FORCE
	@$(call content_stamp,$@,$(LANE_ECO) $(LANE_SDC) $(LANE_CLOSING_TCL) flow/common/scan.tcl flow/lane/routing.tcl flow/lane/eco_trim.tcl,$(LAYOUT_LIBS_SS) $(LAYOUT_LIBS_FF))

$(LANE_TRIM): $(LANE)/stamps/trim
	mkdir -p $(@D)
	$(call pnr_stage,flow/lane/eco_trim.tcl,$(@D)/eco_trim.log)

$(LANE_FINAL): $(LANE_TRIM) flow/lane/final.tcl
	mkdir -p $(@D)
	$(call pnr_stage,flow/lane/final.tcl,$(@D)/final.log)

$(LANE_FINAL_DEF) $(LANE_FINAL_NETLIST): $(LANE_FINAL)

# Stream: kit cells from their GDS, the macros as black boxes, because
# the kit ships no layout for them.
LANE_PYTHON   := $(or $(PYTHON_EXE),python3)
empty         :=
space         := $(empty) $(empty)
LANE_CELL_GDS := $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

$(LANE_GDS): $(LANE_FINAL) flow/lane/gds.py
	$(PINNED) $(LANE_PYTHON) flow/lane/gds.py --def $(LANE_FINAL_DEF) --top $(LANE_TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lefs $(LAYOUT_LEFS) --gds $(LANE_CELL_GDS) \
	  --abstract '$(subst $(space),|,$(LANE_MACROS))' --out $@ > $(@D)/gds.log 2>&1

# Abstract and timing views of the routed lane, one corner a session
LANE_VIEW_STAGE ?= final
LANE_VIEW_LIBS  := $(foreach corner,SS TT FF,$(LANE)/views/$(LANE_TOP)_$(corner).lib)

$(LANE_VIEW_LEF): $(LANE_VIEW_LIBS)

$(LANE)/views/$(LANE_TOP)_%.lib: $(LANE)/$(LANE_VIEW_STAGE)/$(LANE_TOP).odb flow/lane/views.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_STAGE=$(LANE_VIEW_STAGE) $(call pnr_stage,flow/lane/views.tcl,$(@D)/views_$*.log)

# Macros, cells and clock gates, without the grid. The viewer writes a
# PPM, kept as a palette PNG some ten times smaller than its own.
# $(call lane_picture,DEF,PNG,LOG)
lane_picture = rm -f $(2) $(basename $(2)).ppm; \
               LANE_DEF=$(1) LANE_IMAGE=$(abspath $(basename $(2))).ppm $(call picture,flow/lane/picture.tcl,$(3)) \
                 || { tail -n 2 $(3); exit 1; }; \
               grep '^clock gates:' $(3); \
               python3 scripts/picture_palette.py $(basename $(2)).ppm $(2); \
               rm $(basename $(2)).ppm

$(LANE_PICTURE): $(LANE_PLACED) flow/lane/picture.tcl scripts/picture_palette.py
	$(call lane_picture,$(LANE_PLACED_DEF),$@,$(LANE)/place/picture.log)

$(LANE_ROUTED_PICTURE): $(LANE_FINAL) flow/lane/picture.tcl scripts/picture_palette.py
	$(call lane_picture,$(LANE_FINAL_DEF),$@,$(LANE)/final/picture.log)

# The placed lane with every net hidden, so that the macros and the cell
# density show through the supply straps. It reads the placement as it
# stands and builds nothing.
LANE_PLACED_PICTURE       ?= $(LANE)/place/$(LANE_TOP)_placed.png
LANE_PLACED_PICTURE_DEF   ?= $(LANE_PLACED_DEF)
LANE_PLACED_PICTURE_WIDTH ?= 560

.PHONY: lane-placed-picture
lane-placed-picture:
	mkdir -p $(dir $(LANE_PLACED_PICTURE))
	rm -f $(LANE_PLACED_PICTURE)
	LANE_DEF=$(LANE_PLACED_PICTURE_DEF) LANE_PICTURE=$(LANE_PLACED_PICTURE) LANE_PICTURE_WIDTH=$(LANE_PLACED_PICTURE_WIDTH) \
	  $(call picture,flow/lane/picture_placed.tcl,$(basename $(LANE_PLACED_PICTURE)).log)
	test -s $(LANE_PLACED_PICTURE)

# Spare islands over the placed lane, committed with the run records
.PHONY: lane-spare-map
lane-spare-map: $(LANE_PLACED) scripts/spare_map.py
	python3 scripts/spare_map.py --def $(LANE_PLACED_DEF) --lef $(KIT_CELL_LEF) $(LANE_MACRO_LEF) \
	  --width 400 -o $(LANE)/place/spare_map.png

# ======================================================================
# Checks
# ======================================================================
lane-check: $(LANE_PLACED)
	python3 scripts/check_floorplan.py --def $(LANE_PLACED_DEF) --config flow/lane/config.tcl \
	  --lefs $(LAYOUT_LEFS) --chains $(LANE)/place/scan_chains.txt --report $(LANE)/place/check_floorplan.txt

lane-early: $(LANE_PLACED)
	$(call signoff_early,signoff/bex_lane.toml,$(LANE_PLACED_DEF))

# Slack and electrical rules of the routed lane, between layouts
lane-slack: $(LANE_FINAL) $(LANE_GDS)
	$(PINNED) $(SIGNOFF) run signoff/bex_lane.toml --only slack,electrical -j $(SIGNOFF_J) --out $(LANE)/so-slack

# ======================================================================
# Trial ECO
# ======================================================================
# One status output of the routed lane inverted by a spare, wires only,
# in a folder of its own. The released lane is read but is no
# prerequisite, so that nothing here can rebuild it.
LANE_TRIAL         := $(LANE)/trial_eco
LANE_TRIAL_PORT    ?= stat_init_done
LANE_TRIAL_BASE    := $(LANE)/final
LANE_TRIAL_SPEF    := $(LANE)/trim/$(LANE_TOP).spef
LANE_TRIAL_ODB     := $(LANE_TRIAL)/$(LANE_TOP).odb
LANE_TRIAL_GDS     := $(LANE_TRIAL)/$(LANE_TOP).gds
LANE_TRIAL_PICTURE := $(LANE_TRIAL)/change.png

# Netlist check: every pin whose net differs between the base and the
# trial must be one that the trial changed, and each change must be seen.
define lane_trial_netlist_check
import re
import sys

def plain(name):
    return name.replace("\\", "").strip()

def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, pins in re.findall(r"^ (\S+) (\S+)\s*\((.*?)\);", text, re.M | re.S):
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)})
    declarations = set(re.findall(r"^ (?:input|output|inout|wire)\b.*?;", text, re.M))
    assigns = set(re.findall(r"^ assign .*?;", text, re.M))
    return cells, declarations, assigns

base, base_declarations, base_assigns = read_netlist(sys.argv[1])
trial, trial_declarations, trial_assigns = read_netlist(sys.argv[2])
expected = {}
for line in open(sys.argv[3]):
    inst, pin, old, new = line.split()
    expected[(inst, pin)] = (old, new)

problems = []
seen = set()
for name in sorted(set(base) - set(trial)):
    problems.append(f"{name} is not in the trial netlist")
for name in sorted(set(trial) - set(base)):
    problems.append(f"{name} is in the trial netlist only")
masters = 0
for name in sorted(set(base) & set(trial)):
    (base_master, base_pins), (trial_master, trial_pins) = base[name], trial[name]
    if base_master != trial_master:
        problems.append(f"{name}: master {base_master} in the base, {trial_master} in the trial")
        masters += 1
    for pin in sorted(set(base_pins) | set(trial_pins)):
        old, new = base_pins.get(pin, "-"), trial_pins.get(pin, "-")
        if old == new:
            continue
        print(f"changed {name}/{pin}: {old} -> {new}")
        seen.add((name, pin))
        if expected.get((name, pin)) != (old, new):
            problems.append(f"{name}/{pin}: {old} -> {new} is no change of the trial")
for (inst, pin), (old, new) in sorted(expected.items()):
    if (inst, pin) not in seen:
        problems.append(f"{inst}/{pin}: {old} -> {new} is not in the netlists")

new_nets = {new for _, new in expected.values()} - {old for old, _ in expected.values()}
wanted = {f" wire {net};" for net in new_nets}
for line in sorted(trial_declarations - base_declarations):
    print(f"declared in the trial only:{line}")
    if line not in wanted:
        problems.append(f"declaration{line} is no net of the trial")
for line in sorted(wanted - (trial_declarations - base_declarations)):
    problems.append(f"{line.strip()} is not declared in the trial")
for line in sorted(base_declarations - trial_declarations):
    problems.append(f"declared in the base only:{line}")
for line in sorted(base_assigns ^ trial_assigns):
    problems.append(f"assignment differs:{line}")

print(f"instances {len(base)} in the base, {len(trial)} in the trial, masters changed {masters}")
print(f"pins changed {len(seen)}, expected {len(expected)}")
for problem in problems:
    print(f"FAIL {problem}")
print("netlist check " + ("FAILED" if problems else "passed"))
sys.exit(1 if problems else 0)
endef

# Picture of the changed nets' wires over the rows and supply straps.
# The viewer cannot highlight without its window, so every other signal
# net loses its wires in the picture session, and cell pins are hidden.
define lane_trial_picture
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(TRIAL_DEF)

set in [open $::env(TRIAL_CHANGES)]
set nets {}
foreach line [split [read -nonewline $in] "\n"] {
  lassign $line inst pin old new
  lappend nets $new
  if {$old ne "-"} { lappend nets $old }
}
close $in
foreach net [[ord::get_db_block] getNets] {
  if {[$net getName] in $nets || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set in [open $::env(TRIAL_AREA)]
set area [read -nonewline $in]
close $in
save_image -area $area -resolution $::env(TRIAL_SCALE) -display_option {Layers/M1 false} \
  -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Blockages false} $::env(TRIAL_PICTURE)
endef

.PHONY: lane-trial-eco
lane-trial-eco: $(LANE_TRIAL_GDS) $(LANE_TRIAL)/netlist_check.txt $(LANE_TRIAL_PICTURE)

$(LANE_TRIAL_ODB): flow/lane/trial_eco.tcl $(LANE_CLOSING_TCL) flow/lane/routing.tcl
	mkdir -p $(@D)
	rm -f $(@D)/route_drc*.rpt $(@D)/congestion.rpt
	sha256sum $(addprefix $(LANE_TRIAL_BASE)/$(LANE_TOP).,odb def v gds) $(LANE_TRIAL_SPEF) > $(@D)/base.sha256
	TRIAL_BASE=$(LANE_TRIAL_BASE) TRIAL_OUT=$(@D) TRIAL_PORT='$(LANE_TRIAL_PORT)' TRIAL_BASE_SPEF=$(LANE_TRIAL_SPEF) \
	  $(call pnr_stage,flow/lane/trial_eco.tcl,$(@D)/trial_eco.log)
	overflow=$$(awk '/Final congestion report/ { table = 1 } table && $$1 == "Total" { print $$NF; exit }' $(@D)/trial_eco.log); \
	  markers=0; written="none written"; \
	  if [ -f $(@D)/congestion.rpt ]; then markers=$$(grep -c '^violation type' $(@D)/congestion.rpt || true); written=written; fi; \
	  echo "global route overflow $${overflow:-missing}, congestion markers $$markers (report $$written)"; \
	  test "$$overflow" = 0 && test "$$markers" -eq 0
	violations=$$(grep -c '^violation type' $(@D)/route_drc.rpt || true); \
	  echo "router DRC violations $$violations"; test "$$violations" -eq 0
	grep -q '^antenna violations 0$$' $(@D)/trial_eco.log
	sha256sum -c --quiet $(@D)/base.sha256

$(LANE_TRIAL_GDS): $(LANE_TRIAL_ODB) flow/lane/gds.py
	$(PINNED) $(LANE_PYTHON) flow/lane/gds.py --def $(LANE_TRIAL)/$(LANE_TOP).def --top $(LANE_TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lefs $(LAYOUT_LEFS) --gds $(LANE_CELL_GDS) \
	  --abstract '$(subst $(space),|,$(LANE_MACROS))' --out $@ > $(@D)/gds.log 2>&1

# The base must be the one that the trial was routed on, and the check
# must fail on the base held against itself.
$(LANE_TRIAL)/netlist_check.txt: $(LANE_TRIAL_ODB) flow/lane.mk
	$(shell mkdir -p $(LANE_TRIAL))$(file >$(LANE_TRIAL)/netlist_check.py,$(value lane_trial_netlist_check))
	sha256sum -c --quiet $(LANE_TRIAL)/base.sha256
	$(call expect_failure,$(LANE_TRIAL)/netlist_check_bad.txt,^FAIL .* is not in the netlists, \
	  python3 $(LANE_TRIAL)/netlist_check.py $(LANE_TRIAL_BASE)/$(LANE_TOP).v $(LANE_TRIAL_BASE)/$(LANE_TOP).v $(LANE_TRIAL)/changes.txt)
	python3 $(LANE_TRIAL)/netlist_check.py $(LANE_TRIAL_BASE)/$(LANE_TOP).v $(LANE_TRIAL)/$(LANE_TOP).v \
	  $(LANE_TRIAL)/changes.txt > $@.new
	mv $@.new $@
	cat $@

$(LANE_TRIAL_PICTURE): $(LANE_TRIAL_ODB) flow/lane.mk
	$(shell mkdir -p $(LANE_TRIAL))$(file >$(LANE_TRIAL)/picture.tcl,$(value lane_trial_picture))
	rm -f $@
	TRIAL_DEF=$(LANE_TRIAL)/$(LANE_TOP).def TRIAL_CHANGES=$(LANE_TRIAL)/changes.txt TRIAL_AREA=$(LANE_TRIAL)/picture_area.txt \
	  TRIAL_SCALE=0.01 TRIAL_PICTURE=$(abspath $@) $(call picture,$(LANE_TRIAL)/picture.tcl,$(LANE_TRIAL)/picture.log)
	test -s $@
