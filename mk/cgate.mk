# ----------------------------------------------------------------------
# cgate.mk                  Memory clock gates over the workload
# ----------------------------------------------------------------------

CGATE              := $(BUILD)/cgate
CGATE_CPUS         ?= 0-3
CGATE_PIN           = taskset -c $(CGATE_CPUS)
CGATE_LANE_NETLIST ?= $(BUILD)/lane/final/bex_lane.v
CGATE_TOP_NETLIST  ?= $(BUILD)/top/final/6_final.v
CGATE_BENCH        := $(shell cat tb/bench.f) \
                      $(addprefix tb/cgate/,bex_cgate_pkg.sv bex_cgate_probe.sv bex_cgate_report.sv bex_cgate_bind.sv)
CGATE_NETLISTS     := rtl/bex_pkg.sv $(sort $(wildcard rtl/macros/*.sv)) \
                      $(CGATE)/netlist/bex_top.v $(CGATE)/netlist/bex_lane.v

# Bad inputs: a register file's read gate held open and a payload memory's
# gate held shut, in two different lanes
CGATE_OPEN         ?= u_lane2.u_sorter.g_heap[1].g_present.u_heap.g_macro_level[7].g_side[1].u_sram.u_read_gate
CGATE_SHUT         ?= u_lane1.u_sorter.g_heap[0].g_present.u_heap.g_payload[0].u_sram.u_clock_gate
CGATE_FORCED        = --open '$(CGATE_OPEN)' --shut '$(CGATE_SHUT)'

.PHONY: cgate cgate-rtl cgate-rtl-bad cgate-mutant cgate-mutant-bad cgate-gate cgate-gate-bad cgate-netlists

cgate: cgate-rtl cgate-rtl-bad cgate-mutant cgate-mutant-bad cgate-gate cgate-gate-bad

# $(call cgate_files,FOLDER,DESIGN FILES)
cgate_files = { for file in $(2) $(CGATE_BENCH); do echo $$file; done; \
                for file in $(GATE_CELL_MODELS); do echo "-v $$file"; done; } > $(1)/files.f

# $(call cgate_run,FOLDER,CHECK OPTIONS[,PLUSARGS]): the workload run as
# the bench runs take it, then the report's judge
cgate_run = plusargs=$$($(CGATE_PIN) python3 scripts/cgate_report.py plusargs design.json); \
            rm -f $(1)/report.txt; status=0; \
            /usr/bin/time -o $(1)/run.time -f "%e s, %M KB" $(CGATE_PIN) tools/sim4.sh $(1)/files.f bex_tb \
              $$plusargs $(3) +cgate_report=$(1)/report.txt > $(1)/run.log 2>&1 || status=$$?; \
            grep -m 8 -E "^ERROR|^BENCH|^CGATE|[Ee]rror:" $(1)/run.log || tail -n 20 $(1)/run.log; \
            echo "$(1): $$(tail -n 1 $(1)/run.time)"; \
            $(CGATE_PIN) python3 scripts/cgate_report.py check $(1)/report.txt --log $(1)/run.log --status $$status $(2)

# ======================================================================
# RTL
# ======================================================================
cgate-rtl:
	mkdir -p $(CGATE)/rtl
	$(call cgate_files,$(CGATE)/rtl,$(RTL_FILES))
	$(call cgate_run,$(CGATE)/rtl)

cgate-rtl-bad:
	mkdir -p $(CGATE)/rtl-bad
	$(CGATE_PIN) python3 scripts/cgate_report.py gates $(CGATE)/rtl-bad/gates.sv $(CGATE_FORCED)
	$(call cgate_files,$(CGATE)/rtl-bad,$(CGATE)/rtl-bad/gates.sv $(RTL_FILES))
	$(call cgate_run,$(CGATE)/rtl-bad,$(CGATE_FORCED))

# ======================================================================
# Lane mutant 11
# ======================================================================
# Sign-off's lane mutant 11 holds the SE pin of one heap write gate at 1
# (scan_en OR 1) in the lane module, so in all four lanes of the bench.
# The same change is patched into a copy of the RTL, and this check must
# fail at those four write clock pins alone. An empty CGATE_STUCK_GATE
# leaves the copy unchanged, and the target must then fail.
CGATE_MUTANT     ?= $(CGATE)/mutant
CGATE_STUCK_GATE ?= .u_sorter.g_heap[1].g_present.u_heap.g_macro_level[6].g_side[0].u_sram.u_write_gate

define cgate_mutant_patch
--- a/rtl/bex_clock_gate.sv
+++ b/rtl/bex_clock_gate.sv
@@ -9,10 +9,25 @@
   output logic gated_clk
 );
 
+  // SE held at 1 on the gate named by +cgate_stuck_gate, a path below
+  // the lane
+  string stuck_gate = "";
+  string path;
+  logic  stuck      = 1'b0;
+
+  initial begin
+    path = $sformatf("%m");
+    void'($value$plusargs("cgate_stuck_gate=%s", stuck_gate));
+    stuck = stuck_gate != "" && path.len() > stuck_gate.len() &&
+            path.substr(path.len() - stuck_gate.len(), path.len() - 1) == stuck_gate;
+    if (stuck)
+      $display("CGATE MUTANT: SE stuck at 1 at %m.u_icg");
+  end
+
   ICGx1_ASAP7_75t_R u_icg (
     .CLK  (clk),
     .ENA  (enable),
-    .SE   (test_enable),
+    .SE   (test_enable | stuck),
     .GCLK (gated_clk)
   );
 
endef

cgate-mutant:
	$(shell mkdir -p $(CGATE))$(file >$(CGATE)/mutant11.patch,$(value cgate_mutant_patch))
	rm -rf $(CGATE_MUTANT)
	mkdir -p $(CGATE_MUTANT)
	cp --parents $(RTL_FILES) $(CGATE_MUTANT)
	patch -d $(CGATE_MUTANT) -p1 --fuzz=0 < $(CGATE)/mutant11.patch
	$(call cgate_files,$(CGATE_MUTANT),$(addprefix $(CGATE_MUTANT)/,$(RTL_FILES)))
	if { $(call cgate_run,$(CGATE_MUTANT),,'+cgate_stuck_gate=$(CGATE_STUCK_GATE)'); } > $(CGATE_MUTANT)/check.log 2>&1; then \
	  cat $(CGATE_MUTANT)/check.log; echo "$(CGATE_MUTANT): the check passed on lane mutant 11"; exit 1; fi; \
	cat $(CGATE_MUTANT)/check.log; grep -q '^CGATE CHECK FAIL' $(CGATE_MUTANT)/check.log
	$(CGATE_PIN) python3 scripts/cgate_report.py stuck $(CGATE_MUTANT)/report.txt --log $(CGATE_MUTANT)/run.log --gates 4

cgate-mutant-bad:
	mkdir -p $(CGATE)
	$(call expect_failure,$(CGATE)/mutant-bad.log,the check passed on lane mutant 11, \
	  $(MAKE) --no-print-directory cgate-mutant CGATE_STUCK_GATE= CGATE_MUTANT=$(CGATE)/mutant-bad)

# ======================================================================
# Final netlists
# ======================================================================
# The netlists are read where the layout left them and never built from
# here, so that this check never starts a layout run.
cgate-netlists:
	mkdir -p $(CGATE)/netlist
	ls -l --time-style=+%F.%T $(CGATE_TOP_NETLIST) $(CGATE_LANE_NETLIST) | tee $(CGATE)/netlist/sources.log
	$(CGATE_PIN) python3 scripts/scan_flush.py netlist $(CGATE_TOP_NETLIST) $(CGATE)/netlist/bex_top.v
	$(CGATE_PIN) python3 scripts/scan_flush.py netlist $(CGATE_LANE_NETLIST) $(CGATE)/netlist/bex_lane.v

cgate-gate: cgate-netlists
	mkdir -p $(CGATE)/gate
	$(call cgate_files,$(CGATE)/gate,+define+BEX_ECO_LEVEL=$(GATE_ECO_LEVEL) $(CGATE_NETLISTS))
	$(call cgate_run,$(CGATE)/gate)

cgate-gate-bad: cgate-netlists
	mkdir -p $(CGATE)/gate-bad
	$(CGATE_PIN) python3 scripts/cgate_report.py gates $(CGATE)/gate-bad/gates.sv --netlist $(CGATE_FORCED)
	$(call cgate_files,$(CGATE)/gate-bad,$(CGATE)/gate-bad/gates.sv +define+BEX_ECO_LEVEL=$(GATE_ECO_LEVEL) $(CGATE_NETLISTS))
	$(call cgate_run,$(CGATE)/gate-bad,$(CGATE_FORCED))
