# ----------------------------------------------------------------------
# equiv.mk                  Lane netlist against its RTL
# ----------------------------------------------------------------------

# The checker refuses paths through a symbolic link and inputs in its
# working folder, so it runs in the real build folder with its inputs
# one folder below. Tap cells carry no logic and, where the netlist still
# holds them, are left out of the comparison.
LANE_EQUIV         := $(LANE)/equiv
LANE_EQUIV_NETLIST ?= $(LANE_FINAL_NETLIST)
EQUIV_BUDGET_S     ?= 3600
EQUIV_CLOCKS       := clk_core
EQUIV_SCAN_OUT     := scan_out

.PHONY: lane-equiv

lane-equiv: $(LANE_EQUIV_NETLIST) $(LANE_NETLIST)
	rm -rf $(LANE_EQUIV)
	mkdir -p $(LANE_EQUIV)/in
	$(PINNED) $(SYNTH) ref --top $(LANE_TOP) $(addprefix --lib ,$(LIBS_SS) $(LANE_MACRO_LIB)) \
	  --remove-port $(EQUIV_SCAN_OUT) --threads $(THREADS) \
	  --findings $(LANE_EQUIV)/in/findings.txt -o $(LANE_EQUIV)/in/ref.v \
	  $(LANE_RTL) > $(LANE_EQUIV)/ref.log 2>&1
	python3 tools/drop_ports.py --top $(LANE_TOP) --port $(EQUIV_SCAN_OUT) \
	  $(LANE_EQUIV_NETLIST) $(LANE_EQUIV)/in/net.v
	cp -r $(LANE)/synth/stages $(LANE_EQUIV)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(LANE_TOP)'"; \
	  echo "verilog_design2_top: '$(LANE_TOP)'"; \
	  echo "liberty_files: [$$(echo $(realpath $(LIBS_SS) $(LANE_MACRO_LIB)) | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS)]"; \
	  echo "constants: {scan_en: 0, scan_test_mode: 0}"; \
	  if grep -q 'TAPCELL_ASAP7' $(LANE_EQUIV)/in/net.v; then echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"; fi; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; \
	} > $(LANE_EQUIV)/job.yaml
	cd "$$(realpath $(LANE_EQUIV))" && status=0 && \
	  { /usr/bin/time -f 'wall %e s, peak %M kB' $(PINNED) $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; } && \
	  tail -6 run.log && echo "equivalence exit $$status" && exit $$status
