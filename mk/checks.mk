# ----------------------------------------------------------------------
# checks.mk                 Project layout checks and their bad inputs
# ----------------------------------------------------------------------

CHECKS     := $(BUILD)/checks
CHECKS_BAD := $(CHECKS)/bad

# Each check reads what a level's flow or sign-off left, and fails when
# that is missing; it builds nothing itself.
CHECK_LANE_DEF     ?= $(LANE_FINAL_DEF)
CHECK_LANE_NETLIST ?= $(LANE_NETLIST)
CHECK_TOP_DEF      ?= $(TOP_FINAL_DEF)
CHECK_LANE_SIGNOFF ?= $(VERIFY)/lane-signoff
CHECK_TOP_SIGNOFF  ?= $(VERIFY)/top-signoff
CHECK_LANE_DRC     ?= $(LANE)/trim/route_drc.rpt
CHECK_LANE_TIMING  ?= $(LANE)/trim/figures.txt
CHECK_TOP_DRC      ?= $(TOP)/final/reports/route_drc.rpt
CHECK_TOP_TIMING   ?= $(TOP)/final/reports/route_timing.txt
CHECK_PENDING      ?= signoff/pending
CHECK_LEFS          = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(LANE_MACRO_LEF) \
                      $(KIT_LEF_DIR)/fakeram7_256x256.lef $(TOP_LANE_LEF)

# $(call expect_failure,LOG,PATTERN,COMMAND): the command must fail and
# print the named failure, so that a crash does not count as a catch.
expect_failure = if $(3) > $(1) 2>&1; then cat $(1); echo "$(1): passed on a bad input"; exit 1; fi; \
                 cat $(1); grep -q -- '$(2)' $(1)

# Up to the end of the components, or of the pins, of a DEF
def_head = awk '{ print } /^END $(2)/ { exit }' $(1)

.PHONY: checks checks-bad check-slvt check-hold-buffers check-utilization check-channels check-lane-ties check-lane-ties-bad \
        check-pin-order check-ir-sum check-gate check-gate-lane check-gate-top \
        check-slvt-bad check-hold-buffers-bad check-utilization-bad check-channels-bad \
        check-pin-order-bad check-ir-sum-bad check-gate-bad

checks: check-grade check-slvt check-hold-buffers check-utilization check-channels check-pin-order check-ir-sum \
        check-lane-ties check-scan-out-paths
checks-bad: check-grade-bad check-slvt-bad check-hold-buffers-bad check-utilization-bad check-channels-bad \
            check-pin-order-bad check-ir-sum-bad check-gate-bad check-lane-ties-bad check-scan-out-paths-bad

# ======================================================================
# Core grade: both SDCs and both design descriptions
# ======================================================================
GRADE_FILES := constraints/grade.json constraints/bex_lane.sdc constraints/bex_top.sdc \
               design.json designs/bex_lane.json

.PHONY: check-grade check-grade-bad
check-grade:
	python3 scripts/grade.py check

# The top's sign-off period left at the 1.40 GHz grade
check-grade-bad:
	rm -rf $(CHECKS_BAD)/grade
	mkdir -p $(CHECKS_BAD)/grade
	tar cf - $(GRADE_FILES) | tar xf - -C $(CHECKS_BAD)/grade
	sed -i -E 's/^(set core_grade_period +)[0-9.]+/\1714.0/' $(CHECKS_BAD)/grade/constraints/bex_top.sdc
	$(call expect_failure,$(CHECKS_BAD)/grade.log,GRADE FAIL, \
	  python3 scripts/grade.py check --root $(CHECKS_BAD)/grade)

# ======================================================================
# Cells: SLVT share and hold buffer area, each level and the whole
# ======================================================================
check-slvt:
	mkdir -p $(CHECKS)
	python3 scripts/check_slvt.py --def $(CHECK_TOP_DEF) --block bex_lane=$(CHECK_LANE_DEF) \
	  --lefs $(CHECK_LEFS) --report $(CHECKS)/slvt.txt

check-hold-buffers:
	mkdir -p $(CHECKS)
	python3 scripts/check_hold_buffers.py --def $(CHECK_TOP_DEF) --block bex_lane=$(CHECK_LANE_DEF) \
	  --lefs $(CHECK_LEFS) --report $(CHECKS)/hold_buffers.txt

# Every lane cell turned SLVT
check-slvt-bad:
	mkdir -p $(CHECKS_BAD)
	$(call def_head,$(CHECK_LANE_DEF),COMPONENTS) | sed -E '/^ +- /s/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' \
	  > $(CHECKS_BAD)/slvt_lane.def
	$(call expect_failure,$(CHECKS_BAD)/slvt.log,FAIL bex_lane: SLVT, \
	  python3 scripts/check_slvt.py --def $(CHECKS_BAD)/slvt_lane.def --lefs $(CHECK_LEFS))

# Every lane hold buffer swapped for a BUFx24 and placed twice
check-hold-buffers-bad:
	mkdir -p $(CHECKS_BAD)
	$(call def_head,$(CHECK_LANE_DEF),COMPONENTS) | sed -E '/^ +- hold[0-9]+ /s/ [A-Za-z0-9]+_ASAP7_75t_[A-Z]+ / BUFx24_ASAP7_75t_R /' \
	  | awk '{ print } /^ +- hold[0-9]+ / { sub(/- hold/, "- hold9000"); print }' > $(CHECKS_BAD)/hold_lane.def
	count=$$(awk '/^COMPONENTS/ { inside = 1 } inside && /^ +- / { n++ } END { print n }' $(CHECKS_BAD)/hold_lane.def); \
	  sed -i -E "s/^COMPONENTS [0-9]+ ;/COMPONENTS $$count ;/" $(CHECKS_BAD)/hold_lane.def
	$(call expect_failure,$(CHECKS_BAD)/hold_buffers.log,FAIL bex_lane: hold buffers, \
	  python3 scripts/check_hold_buffers.py --def $(CHECKS_BAD)/hold_lane.def --lefs $(CHECK_LEFS))

# ======================================================================
# Outline: lane utilization and the top's channels
# ======================================================================
# The lanes' north sides face the north band and lane 0's west side the
# west column, regions of the top's own logic rather than channels.
CHECK_REGIONS ?= north west:u_lane0

check-utilization:
	mkdir -p $(CHECKS)
	python3 scripts/check_utilization.py --def $(CHECK_LANE_DEF) --netlist $(CHECK_LANE_NETLIST) \
	  --config flow/lane/config.tcl --lefs $(CHECK_LEFS) --pending signoff/pending --report $(CHECKS)/utilization.txt

check-channels:
	mkdir -p $(CHECKS)
	python3 scripts/check_channels.py --def $(CHECK_TOP_DEF) --config flow/top/config.tcl \
	  --regions $(CHECK_REGIONS) --lefs $(CHECK_LEFS) --report $(CHECKS)/channels.txt

# Every synthesized cell of the lane placed twice, and a start listed
# below the measured one
check-utilization-bad:
	mkdir -p $(CHECKS_BAD)
	$(call def_head,$(CHECK_LANE_DEF),COMPONENTS) | awk '{ print } /^ +- _[0-9]+_ / { sub(/- _/, "- copy_"); print }' \
	  > $(CHECKS_BAD)/utilization_lane.def
	count=$$(awk '/^COMPONENTS/ { inside = 1 } inside && /^ +- / { n++ } END { print n }' $(CHECKS_BAD)/utilization_lane.def); \
	  sed -i -E "s/^COMPONENTS [0-9]+ ;/COMPONENTS $$count ;/" $(CHECKS_BAD)/utilization_lane.def
	$(call expect_failure,$(CHECKS_BAD)/utilization.log,FAIL final utilization, \
	  python3 scripts/check_utilization.py --def $(CHECKS_BAD)/utilization_lane.def \
	  --netlist $(CHECK_LANE_NETLIST) --config flow/lane/config.tcl --lefs $(CHECK_LEFS) --pending signoff/pending)
	{ grep -v '^bex_lane/start_utilization' signoff/pending || true; } > $(CHECKS_BAD)/utilization_pending
	echo 'bex_lane/start_utilization  60.0% listed below the measured start' >> $(CHECKS_BAD)/utilization_pending
	$(call expect_failure,$(CHECKS_BAD)/utilization_listed.log,FAIL start utilization, \
	  python3 scripts/check_utilization.py --def $(CHECK_LANE_DEF) \
	  --netlist $(CHECK_LANE_NETLIST) --config flow/lane/config.tcl --lefs $(CHECK_LEFS) \
	  --pending $(CHECKS_BAD)/utilization_pending)

# Lane 2 moved 5 um west, which widens its east channel to 15 um
check-channels-bad:
	mkdir -p $(CHECKS_BAD)
	$(call def_head,$(CHECK_TOP_DEF),COMPONENTS) | sed -E 's/^( +- u_lane2 bex_lane \+ FIXED \( )320016 /\1315016 /' \
	  > $(CHECKS_BAD)/channels_top.def
	$(call expect_failure,$(CHECKS_BAD)/channels.log,FAIL u_lane2: east channel, \
	  python3 scripts/check_channels.py --def $(CHECKS_BAD)/channels_top.def --config flow/top/config.tcl \
	  --regions $(CHECK_REGIONS) --lefs $(CHECK_LEFS))

# ======================================================================
# North pin order of the top
# ======================================================================
check-pin-order:
	mkdir -p $(CHECKS)
	python3 scripts/check_pin_order.py --def $(CHECK_TOP_DEF) --report $(CHECKS)/pin_order.txt

# The pins of out0_data[0] and out1_data[0] swapped
check-pin-order-bad:
	mkdir -p $(CHECKS_BAD)
	$(call def_head,$(CHECK_TOP_DEF),PINS) | sed -E -e 's/^( +- )out0_data\[0\] \+ NET/\1swapped + NET/' \
	  -e 's/^( +- )out1_data\[0\] \+ NET/\1out0_data[0] + NET/' -e 's/^( +- )swapped \+ NET/\1out1_data[0] + NET/' \
	  > $(CHECKS_BAD)/pin_order_top.def
	$(call expect_failure,$(CHECKS_BAD)/pin_order.log,FAIL strip output 12 from the west is out1_data\[0\], \
	  python3 scripts/check_pin_order.py --def $(CHECKS_BAD)/pin_order_top.def)

# ======================================================================
# Lanes' strip numbers tied in the top's netlist
# ======================================================================
CHECK_TOP_NETLIST ?= $(TOP)/final/6_final.v

check-lane-ties:
	mkdir -p $(CHECKS)
	python3 scripts/check_lane_ties.py $(CHECK_TOP_NETLIST) --report $(CHECKS)/lane_ties.txt

# Every tie-high cell of the netlist made a tie-low one
check-lane-ties-bad:
	mkdir -p $(CHECKS_BAD)
	sed -E 's/TIEHIx1_ASAP7_75t_(\w+) (\S+) \(\.H\(/TIELOx1_ASAP7_75t_\1 \2 (.L(/' $(CHECK_TOP_NETLIST) \
	  > $(CHECKS_BAD)/lane_ties.v
	$(call expect_failure,$(CHECKS_BAD)/lane_ties.log,FAIL u_lane1: lane_id is tied to 0, \
	  python3 scripts/check_lane_ties.py $(CHECKS_BAD)/lane_ties.v)

# ======================================================================
# Lanes' scan outputs in the top's netlist
# ======================================================================
# Cell functions come from the views of every cell, macro and lane
CHECK_SCAN_LIBS ?= $(LIBS_SS) $(TOP_MACRO_LIB)

.PHONY: check-scan-out-paths check-scan-out-paths-bad

check-scan-out-paths:
	mkdir -p $(CHECKS)
	python3 scripts/check_scan_out_paths.py $(CHECK_TOP_NETLIST) --liberty $(CHECK_SCAN_LIBS) \
	  --report $(CHECKS)/scan_out_paths.txt

# Lane 0's scan_out[0] also wired to the D pin of the netlist's first scan
# flop, then every buffer on the scan_en port made an inverter
check-scan-out-paths-bad:
	mkdir -p $(CHECKS_BAD)
	net=$$(awk '/^ *bex_lane u_lane0 / { lane = 1 } lane && /\.scan_out\(/ { bus = 1 } \
	  bus && /\}\)/ { match($$0, /[^ ,{]+\}\)/); print substr($$0, RSTART, RLENGTH - 2); exit }' $(CHECK_TOP_NETLIST)); \
	  awk -v net="$$net" '!done && /^ *SDF/ { flop = 1 } \
	  flop && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(" net ")"); flop = 0; done = 1 } { print }' \
	  $(CHECK_TOP_NETLIST) > $(CHECKS_BAD)/scan_out_to_data.v
	$(call expect_failure,$(CHECKS_BAD)/scan_out_to_data.log,FAIL u_lane0/scan_out\[0\] .*ends at D of a register, \
	  python3 scripts/check_scan_out_paths.py $(CHECKS_BAD)/scan_out_to_data.v --liberty $(CHECK_SCAN_LIBS))
	sed -E 's/^( *)BUF\w+ (\S+) \(\.A\(scan_en\),/\1INVx2_ASAP7_75t_R \2 (.A(scan_en),/' $(CHECK_TOP_NETLIST) \
	  > $(CHECKS_BAD)/scan_enable_inverted.v
	$(call expect_failure,$(CHECKS_BAD)/scan_enable_inverted.log,so scan_en at 0 selects SI, \
	  python3 scripts/check_scan_out_paths.py $(CHECKS_BAD)/scan_enable_inverted.v --liberty $(CHECK_SCAN_LIBS))

# ======================================================================
# Summed static drop of both levels
# ======================================================================
check-ir-sum:
	mkdir -p $(CHECKS)
	python3 scripts/check_ir_sum.py --level bex_lane=$(CHECK_LANE_SIGNOFF) --level bex_top=$(CHECK_TOP_SIGNOFF) \
	  --report $(CHECKS)/ir_sum.txt

# Copies of the lane's sign-off output stand in for both levels, with
# their drops set: small ones must pass, a missing top and a large top
# drop must fail.
ir_copy = rm -rf $(1) && mkdir -p $(1)/ir && \
  ln -s $(abspath $(CHECK_LANE_SIGNOFF))/power $(abspath $(CHECK_LANE_SIGNOFF))/activity $(1)/ && \
  cp $(CHECK_LANE_SIGNOFF)/ir/VDD.log $(CHECK_LANE_SIGNOFF)/ir/VSS.log $(1)/ir/ && \
  sed -E -e 's/"name": "bex_lane"/"name": "$(2)"/' -e 's/"top": "bex_lane"/"top": "$(2)"/' \
    -e 's/"text": "[0-9.]+ % \(at most/"text": "$(3) % (at most/' \
    $(CHECK_LANE_SIGNOFF)/report.json > $(1)/report.json

check-ir-sum-bad:
	mkdir -p $(CHECKS_BAD)
	$(call ir_copy,$(CHECKS_BAD)/ir_lane,bex_lane,0.3)
	$(call ir_copy,$(CHECKS_BAD)/ir_top,bex_top,1.5)
	python3 scripts/check_ir_sum.py --level bex_lane=$(CHECKS_BAD)/ir_lane --level bex_top=$(CHECKS_BAD)/ir_top \
	  > $(CHECKS_BAD)/ir_sum_good.log
	cat $(CHECKS_BAD)/ir_sum_good.log
	$(call expect_failure,$(CHECKS_BAD)/ir_sum_missing.log,FAIL bex_top: no sign-off report, \
	  python3 scripts/check_ir_sum.py --level bex_lane=$(CHECKS_BAD)/ir_lane \
	  --level bex_top=$(CHECKS_BAD)/ir_none)
	$(call ir_copy,$(CHECKS_BAD)/ir_top,bex_top,6.0)
	$(call expect_failure,$(CHECKS_BAD)/ir_sum_high.log,FAIL summed VDD drop, \
	  python3 scripts/check_ir_sum.py --level bex_lane=$(CHECKS_BAD)/ir_lane --level bex_top=$(CHECKS_BAD)/ir_top)

# ======================================================================
# Static drop by layer, from each level's sign-off run
# ======================================================================
# The solver needs SciPy, which the machine's Python lacks, so it runs in
# a virtual environment of its own under build/. The grid netlist is
# written by the timer that sign-off runs, which reads sign-off's layout.
IR_VENV    := $(BUILD)/venv
IR_PYTHON  := $(IR_VENV)/bin/python
IR_LAYERS  := $(CHECKS)/ir_layers

$(IR_PYTHON):
	python3 -m venv --system-site-packages $(IR_VENV)
	$(IR_VENV)/bin/pip install --quiet numpy scipy

# $(call ir_layers,LEVEL,RUN,NET[,EXTRA])
ir_layers = $(IR_PYTHON) scripts/ir_layers.py --run $(2) --net $(3) --timer "$(PINNED) $(OPENROAD)" \
  --work $(IR_LAYERS)/work/$(1) --report $(IR_LAYERS)/$(1)_$(3).txt $(4)

.PHONY: ir-layers ir-layers-bad
ir-layers: $(IR_PYTHON)
	mkdir -p $(IR_LAYERS)
	$(call ir_layers,bex_lane,$(CHECK_LANE_SIGNOFF),VDD)
	$(call ir_layers,bex_lane,$(CHECK_LANE_SIGNOFF),VSS)
	$(call ir_layers,bex_top,$(CHECK_TOP_SIGNOFF),VDD)
	$(call ir_layers,bex_top,$(CHECK_TOP_SIGNOFF),VSS)

# Solved at a tenth less supply, the lane's drop no longer matches the run
ir-layers-bad: $(IR_PYTHON)
	mkdir -p $(CHECKS_BAD)
	$(call expect_failure,$(CHECKS_BAD)/ir_layers.log,is not the run, \
	  $(call ir_layers,bex_lane,$(CHECK_LANE_SIGNOFF),VDD,--volts 0.567))

# ======================================================================
# Route gate: router DRC and slack of each level's last route
# ======================================================================
check-gate: check-gate-lane check-gate-top

check-gate-lane:
	mkdir -p $(CHECKS)
	python3 scripts/check_ci_gate.py --level bex_lane --drc $(CHECK_LANE_DRC) --timing $(CHECK_LANE_TIMING) \
	  --pending $(CHECK_PENDING) --report $(CHECKS)/gate_lane.txt

check-gate-top:
	mkdir -p $(CHECKS)
	python3 scripts/check_ci_gate.py --level bex_top --drc $(CHECK_TOP_DRC) --timing $(CHECK_TOP_TIMING) \
	  --pending $(CHECK_PENDING) --report $(CHECKS)/gate_top.txt

# One router marker and a hold miss, in the lane's summary format, must
# fail; listed as pending, they pass.
check-gate-bad:
	mkdir -p $(CHECKS_BAD)
	printf 'violation type: Short\n\tsrcs: net:a net:VSS\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M4\n' \
	  > $(CHECKS_BAD)/route_drc.rpt
	printf '%s\n' 'SS setup wns 2.0 ps tns 0.0 ps, hold wns 26.8 ps tns 0.0 ps' \
	  'FF setup wns 96.5 ps tns 0.0 ps, hold wns -3.0 ps tns -3.0 ps' > $(CHECKS_BAD)/figures.txt
	$(call expect_failure,$(CHECKS_BAD)/gate.log,FAIL bex_lane/hold, \
	  python3 scripts/check_ci_gate.py --level bex_lane --drc $(CHECKS_BAD)/route_drc.rpt \
	  --timing $(CHECKS_BAD)/figures.txt --pending $(CHECK_PENDING))
	grep -q 'FAIL bex_lane/route_drc' $(CHECKS_BAD)/gate.log
	{ cat $(CHECK_PENDING); echo 'bex_lane/route_drc  1 short at a register file pin'; \
	  echo 'bex_lane/hold       -3.0 ps at FF'; } > $(CHECKS_BAD)/pending
	python3 scripts/check_ci_gate.py --level bex_lane --drc $(CHECKS_BAD)/route_drc.rpt \
	  --timing $(CHECKS_BAD)/figures.txt --pending $(CHECKS_BAD)/pending
