# ----------------------------------------------------------------------
# xcheck.mk                 Unknown control outputs after reset
# ----------------------------------------------------------------------

XCHECK              := $(BUILD)/xcheck
XCHECK_SEED         ?= 1
XCHECK_LANE_NETLIST ?= $(BUILD)/lane/final/bex_lane.v
XCHECK_TOP_NETLIST  ?= $(BUILD)/top/final/6_final.v
XCHECK_CELLS        := tb/xcheck/cells.f

.PHONY: xcheck xcheck-top xcheck-lane xcheck-lane-gate xcheck-top-gate xcheck-bad

xcheck: xcheck-top xcheck-lane xcheck-lane-gate xcheck-top-gate xcheck-bad

# $(call xcheck_run,LIST,TOP,LOG[,MORE]) runs one bench and prints its
# findings. It passes when the simulator ends cleanly on XCHECK PASS.
xcheck_run = mkdir -p $(XCHECK); status=0; \
             $(PINNED) tools/sim4.sh $(1) $(2) -f $(XCHECK_CELLS) $(4) +seed=$(XCHECK_SEED) > $(3) 2>&1 || status=$$?; \
             grep -h '^X \|unknown in\|records out\|^XCHECK' $(3) || true; \
             test $$status = 0 && test "$$(grep '^XCHECK' $(3) | tail -1)" = "XCHECK PASS"

# ======================================================================
# RTL
# ======================================================================
xcheck-top:
	$(call xcheck_run,tb/xcheck/top.f,bex_xcheck_top,$(XCHECK)/top.log)

xcheck-lane:
	$(call xcheck_run,tb/xcheck/lane.f,bex_xcheck_lane,$(XCHECK)/lane.log)

# ======================================================================
# Final netlists
# ======================================================================
# The kit models its RVT cells alone. The LVT and SLVT cells have the same
# functions, so a copy of each netlist takes the RVT names. Fill, decap and
# tap cells have neither function nor model and are left out.
XCHECK_RVT_NAMES := -e 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g' -e 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' \
                    -e '/^ *\(DECAP\|FILLER\|TAPCELL\)[A-Za-z0-9]*_ASAP7_75t_[A-Z]* [^ ]* ();$$/d'

$(XCHECK)/lane-gate/bex_lane.v: $(XCHECK_LANE_NETLIST)
	mkdir -p $(@D)
	sed $(XCHECK_RVT_NAMES) $< > $@

$(XCHECK)/top-gate/bex_top.v: $(XCHECK_TOP_NETLIST)
	mkdir -p $(@D)
	sed $(XCHECK_RVT_NAMES) $< > $@

xcheck-lane-gate: $(XCHECK)/lane-gate/bex_lane.v
	$(call xcheck_run,tb/xcheck/lane_gate.f,bex_xcheck_lane,$(XCHECK)/lane_gate.log,$^)

xcheck-top-gate: $(XCHECK)/top-gate/bex_top.v $(XCHECK)/lane-gate/bex_lane.v
	$(call xcheck_run,tb/xcheck/top_gate.f,bex_xcheck_top,$(XCHECK)/top_gate.log,$^)

# ======================================================================
# Bad input
# ======================================================================
# The top with a skid buffer whose output valid has no reset. The check
# must fail, and on the strip valids, not on a build error.
xcheck-bad:
	! { $(call xcheck_run,tb/xcheck/top_bad.f,bex_xcheck_top,$(XCHECK)/top_bad.log); }
	grep -q '^  out0_valid unknown in' $(XCHECK)/top_bad.log
