# ----------------------------------------------------------------------
# gate.mk                   Scan flush and memory BIST on final netlists
# ----------------------------------------------------------------------

GATE              := $(BUILD)/gate
GATE_CPUS         ?= 0-2
GATE_LANE_NETLIST ?= $(BUILD)/lane/final/bex_lane.v
GATE_LANE_CHAINS  ?= $(BUILD)/lane/place/scan_chains.txt
GATE_TOP_NETLIST  ?= $(BUILD)/top/final/6_final.v
GATE_TOP_CHAINS   ?= $(BUILD)/top/place/scan_chains.txt
GATE_CELL_MODELS   = $(foreach group,SEQ INVBUF SIMPLE AO OA, \
                       $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_*.v))
GATE_SIM           = taskset -c $(GATE_CPUS) tools/sim4.sh

# Bad inputs: two cells at one place of two chains of equal length exchange
# their scan inputs, so the chains keep their lengths and only the chain
# number in the flush pattern tells them apart
GATE_LANE_SWAP    ?= 3:500 7:500
GATE_TOP_SWAP     ?= 20:100 40:100

# Planted fault: one register file of heap 1, level 7, right side, in lane 2,
# which is lane bit 14 and BIST_STATUS bit 37 + 14
GATE_FAULT_MACRO  ?= u_lane2.u_sorter.g_heap[1].g_present.u_heap.g_macro_level[7].g_side[1].u_sram.g_64x64.u_macro
GATE_FAULT_DATA   ?= 17
GATE_FAULT_STATUS ?= 51

# Faults planted by the macro models themselves: +macro_fault=all in all 70,
# +macro_fault=one in the macro of BIST_STATUS bit 1 + (seed mod 70), here
# bit 51 as above
GATE_ONE_SEED     ?= 50
GATE_ONE_STATUS   ?= 51

# ECO level of the final netlists, which the IDCODE's version must show
GATE_ECO_LEVEL    ?= $(TOP_ECO_LEVEL)

.PHONY: gate gate-lane gate-top gate-scan-lane gate-scan-lane-bad gate-scan-top gate-scan-top-bad \
        gate-bist-top gate-bist-top-fault gate-bist-top-bad gate-bist-top-all gate-bist-top-all-bad \
        gate-status gate-status-base

gate: gate-lane gate-top
gate-lane: gate-scan-lane gate-scan-lane-bad
gate-top: gate-scan-top gate-scan-top-bad gate-bist-top gate-bist-top-fault gate-bist-top-bad \
          gate-bist-top-all gate-bist-top-all-bad gate-status gate-status-base

# ======================================================================
# Simulation copies and vectors
# ======================================================================
$(GATE)/lane/netlist.v: $(GATE_LANE_NETLIST) scripts/scan_flush.py
	mkdir -p $(@D)
	python3 scripts/scan_flush.py netlist $< $@

$(GATE)/top/netlist.v: $(GATE_TOP_NETLIST) scripts/scan_flush.py
	mkdir -p $(@D)
	python3 scripts/scan_flush.py netlist $< $@

$(GATE)/lane-bad/netlist.v: $(GATE_LANE_NETLIST) $(GATE_LANE_CHAINS) scripts/scan_flush.py
	mkdir -p $(@D)
	python3 scripts/scan_flush.py netlist $< $@ --chains $(GATE_LANE_CHAINS) --swap-si $(GATE_LANE_SWAP)

$(GATE)/top-bad/netlist.v: $(GATE_TOP_NETLIST) $(GATE_TOP_CHAINS) scripts/scan_flush.py
	mkdir -p $(@D)
	python3 scripts/scan_flush.py netlist $< $@ --chains $(GATE_TOP_CHAINS) --swap-si $(GATE_TOP_SWAP)

$(GATE)/lane/scan_in.hex $(GATE)/lane-bad/scan_in.hex: $(GATE)/%/scan_in.hex: $(GATE)/%/netlist.v $(GATE_LANE_CHAINS)
	python3 scripts/scan_flush.py lane --netlist $< --chains $(GATE_LANE_CHAINS) --out $(@D) \
	  | tee $(@D)/vectors.log

$(GATE)/top/scan_in.hex $(GATE)/top-bad/scan_in.hex: $(GATE)/%/scan_in.hex: $(GATE)/%/netlist.v \
    $(GATE)/lane/netlist.v $(GATE_TOP_CHAINS) $(GATE_LANE_CHAINS)
	python3 scripts/scan_flush.py top --netlist $< --chains $(GATE_TOP_CHAINS) \
	  --lane-netlist $(GATE)/lane/netlist.v --lane-chains $(GATE_LANE_CHAINS) --out $(@D) \
	  | tee $(@D)/vectors.log

# $(call gate_files,LIST,NETLISTS,OUT): the committed list, the netlist
# copies and the kit's cell models
gate_files = { cat $(1); for file in $(2); do echo $$file; done; \
               for file in $(GATE_CELL_MODELS); do echo "-v $$file"; done; } > $(3)

# $(call gate_run,FOLDER,TOP,PLUSARGS): the log's verdict line decides
gate_run = /usr/bin/time -o $(1)/run.time -f "%e s, %M KB" \
             $(GATE_SIM) $(1)/files.f $(2) +eco_level=$(GATE_ECO_LEVEL) $(3) > $(1)/run.log 2>&1 || true; \
           grep -E "scan flush:|fault:|^ERROR|BIST_STATUS|PASS|FAIL" $(1)/run.log || tail -n 20 $(1)/run.log; \
           echo "$(1): $$(cat $(1)/run.time)"

# $(call gate_judge,LOG,PATTERN), with $(comma) for a comma in PATTERN
comma     := ,
gate_judge = grep -q "$(2)" $(1) || { echo "$(1): no line matches '$(2)'"; exit 1; }

# ======================================================================
# Scan flush
# ======================================================================
gate-scan-lane: $(GATE)/lane/netlist.v $(GATE)/lane/scan_in.hex
	$(call gate_files,tb/gate/lane.f,$(GATE)/lane/netlist.v,$(GATE)/lane/files.f)
	$(call gate_run,$(GATE)/lane,bex_lane_scan_tb,+vectors=$(GATE)/lane)
	$(call gate_judge,$(GATE)/lane/vectors.log, 0 hops off the chain list)
	$(call gate_judge,$(GATE)/lane/run.log,^SCAN PASS)

gate-scan-top: $(GATE)/top/netlist.v $(GATE)/lane/netlist.v $(GATE)/top/scan_in.hex
	$(call gate_files,tb/gate/top.f,$(GATE)/top/netlist.v $(GATE)/lane/netlist.v,$(GATE)/top/files.f)
	$(call gate_run,$(GATE)/top,bex_top_gate_tb,+run=scan +vectors=$(GATE)/top)
	$(call gate_judge,$(GATE)/top/vectors.log, 0 hops off the lane's chain list)
	$(call gate_judge,$(GATE)/top/vectors.log, 0 hops off the chain list)
	$(call gate_judge,$(GATE)/top/run.log,^SCAN PASS)

# Every walk must meet the chain list, which the integration notes publish,
# and the check must fail on a swapped copy at exactly its two chains
gate-scan-lane-bad: $(GATE)/lane-bad/netlist.v $(GATE)/lane-bad/scan_in.hex
	$(call gate_files,tb/gate/lane.f,$(GATE)/lane-bad/netlist.v,$(GATE)/lane-bad/files.f)
	$(call gate_run,$(GATE)/lane-bad,bex_lane_scan_tb,+vectors=$(GATE)/lane-bad)
	$(call gate_judge,$(GATE)/lane-bad/vectors.log, 2 hops off the chain list)
	$(call gate_judge,$(GATE)/lane-bad/run.log,SCAN FAIL: 2 of 15 lane chains)
	echo "gate-scan-lane-bad: the swapped copy fails, as it must"

gate-scan-top-bad: $(GATE)/top-bad/netlist.v $(GATE)/lane/netlist.v $(GATE)/top-bad/scan_in.hex
	$(call gate_files,tb/gate/top.f,$(GATE)/top-bad/netlist.v $(GATE)/lane/netlist.v,$(GATE)/top-bad/files.f)
	$(call gate_run,$(GATE)/top-bad,bex_top_gate_tb,+run=scan +vectors=$(GATE)/top-bad)
	$(call gate_judge,$(GATE)/top-bad/vectors.log, 2 hops off the chain list)
	$(call gate_judge,$(GATE)/top-bad/run.log,scan flush: 60 chains.* 58 chains pass$(comma) 2 fail)
	echo "gate-scan-top-bad: the swapped copy fails, as it must"

# ======================================================================
# Memory BIST through the TAP
# ======================================================================
gate-bist-top: $(GATE)/top/netlist.v $(GATE)/lane/netlist.v
	mkdir -p $(GATE)/bist
	$(call gate_files,tb/gate/top.f,$(GATE)/top/netlist.v $(GATE)/lane/netlist.v,$(GATE)/bist/files.f)
	$(call gate_run,$(GATE)/bist,bex_top_gate_tb,+run=bist)
	$(call gate_judge,$(GATE)/bist/run.log,^BIST PASS)

# Exactly the planted macro's bit must fail
gate-bist-top-fault: $(GATE)/top/netlist.v $(GATE)/lane/netlist.v
	mkdir -p $(GATE)/fault
	$(call gate_files,tb/gate/top_fault.f,$(GATE)/top/netlist.v $(GATE)/lane/netlist.v,$(GATE)/fault/files.f)
	$(call gate_run,$(GATE)/fault,bex_top_gate_tb,+run=bist '+fault_macro=$(GATE_FAULT_MACRO)' \
	  +fault_bit=$(GATE_FAULT_DATA) +fault_value=0 +expect_fail=$(GATE_FAULT_STATUS))
	$(call gate_judge,$(GATE)/fault/run.log,^fault: )
	$(call gate_judge,$(GATE)/fault/run.log,^BIST PASS)

# The check of gate-bist-top must fail on the planted fault, at its bit alone
gate-bist-top-bad: $(GATE)/top/netlist.v $(GATE)/lane/netlist.v
	mkdir -p $(GATE)/bist-bad
	$(call gate_files,tb/gate/top_fault.f,$(GATE)/top/netlist.v $(GATE)/lane/netlist.v,$(GATE)/bist-bad/files.f)
	$(call gate_run,$(GATE)/bist-bad,bex_top_gate_tb,+run=bist '+fault_macro=$(GATE_FAULT_MACRO)' \
	  +fault_bit=$(GATE_FAULT_DATA) +fault_value=0)
	$(call gate_judge,$(GATE)/bist-bad/run.log,^ERROR .*BIST_STATUS bit $(GATE_FAULT_STATUS) is 1$(comma) expected 0)
	$(call gate_judge,$(GATE)/bist-bad/run.log,BIST FAIL: 1 errors)
	echo "gate-bist-top-bad: the planted fault fails the check, as it must"

# Every macro model planted: all 70 bits must fail, and every model must
# report its fault
gate-bist-top-all: $(GATE)/top/netlist.v $(GATE)/lane/netlist.v
	mkdir -p $(GATE)/all
	$(call gate_files,tb/gate/top.f,$(GATE)/top/netlist.v $(GATE)/lane/netlist.v,$(GATE)/all/files.f)
	$(call gate_run,$(GATE)/all,bex_top_gate_tb,+run=bist +macro_fault=all +expect_fail=all)
	test "$$(grep -c '^macro fault: ' $(GATE)/all/run.log)" = 70 || \
	  { echo "$(GATE)/all/run.log: not 70 planted faults"; exit 1; }
	$(call gate_judge,$(GATE)/all/run.log,^BIST PASS)

# The check of gate-bist-top-all must fail when one macro alone is planted,
# at exactly the other 69 bits
gate-bist-top-all-bad: $(GATE)/top/netlist.v $(GATE)/lane/netlist.v
	mkdir -p $(GATE)/all-bad
	$(call gate_files,tb/gate/top.f,$(GATE)/top/netlist.v $(GATE)/lane/netlist.v,$(GATE)/all-bad/files.f)
	$(call gate_run,$(GATE)/all-bad,bex_top_gate_tb,+run=bist +macro_fault=one +seed=$(GATE_ONE_SEED) +expect_fail=all)
	$(call gate_judge,$(GATE)/all-bad/run.log,^macro fault: .*BIST_STATUS bit $(GATE_ONE_STATUS)$$)
	$(call gate_judge,$(GATE)/all-bad/run.log,BIST FAIL: 69 errors)
	! grep -q "BIST_STATUS bit $(GATE_ONE_STATUS) is" $(GATE)/all-bad/run.log
	echo "gate-bist-top-all-bad: one planted macro fails the check at the other 69 bits, as it must"

# ======================================================================
# STATUS in the core reset
# ======================================================================
# The bench's powerup_bus run on the final netlists, which read STATUS[8]
# with clk_core stopped. The routed base, at its own ECO level, lacks the
# metal-only change and must fail the same run.
GATE_BASE_NETLIST ?= $(BUILD)/top/base/6_final.v
GATE_BENCH_MACROS  = rtl/bex_pkg.sv $(sort $(wildcard rtl/macros/*.sv))

$(GATE)/base/netlist.v: $(GATE_BASE_NETLIST) scripts/scan_flush.py
	mkdir -p $(@D)
	python3 scripts/scan_flush.py netlist $< $@

# $(call gate_bench_files,LEVEL,NETLISTS,OUT)
gate_bench_files = { echo "+define+BEX_ECO_LEVEL=$(1)"; for file in $(GATE_BENCH_MACROS) $(2); do echo $$file; done; \
                     cat tb/bench.f; for file in $(GATE_CELL_MODELS); do echo "-v $$file"; done; } > $(3)

gate-status: $(GATE)/top/netlist.v $(GATE)/lane/netlist.v
	mkdir -p $(GATE)/status
	$(call gate_bench_files,$(GATE_ECO_LEVEL),$(GATE)/top/netlist.v $(GATE)/lane/netlist.v,$(GATE)/status/files.f)
	$(call gate_run,$(GATE)/status,bex_tb,+test=powerup_bus)
	$(call gate_judge,$(GATE)/status/run.log,^BENCH PASS)

gate-status-base: $(GATE)/base/netlist.v $(GATE)/lane/netlist.v
	mkdir -p $(GATE)/status-base
	$(call gate_bench_files,$(TOP_BASE_LEVEL),$(GATE)/base/netlist.v $(GATE)/lane/netlist.v,$(GATE)/status-base/files.f)
	$(call gate_run,$(GATE)/status-base,bex_tb,+test=powerup_bus)
	$(call gate_judge,$(GATE)/status-base/run.log,^BENCH FAIL)
	$(call gate_judge,$(GATE)/status-base/run.log,status_in_reset$(comma) core clock stopped: 014 reads 00000000)
	echo "gate-status-base: the base without the change fails the STATUS check, as it must"
