# ----------------------------------------------------------------------
# equiv.mk                  Lane and top netlists against their RTL
# ----------------------------------------------------------------------

# ======================================================================
# Lane
# ======================================================================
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

# ======================================================================
# Top
# ======================================================================
# The lanes and the input buffer macros are compared at their pins, by
# the lanes' slow timing view and the kit's macro Liberty, which take the
# place of their RTL in the reference. The top is checked once
# after synthesis and once after routing, each in a folder of its own.
TOP_EQUIV_NETLIST  ?= $(TOP)/final/6_final.v
TOP_EQUIV_DIR      ?= $(TOP)/equiv/final
TOP_EQUIV_RTL      ?= $(TOP_RTL)
TOP_EQUIV_LIBS     ?= $(LIBS_SS) $(TOP_MACRO_LIB)
TOP_EQUIV_HINTS    ?= $(TOP)/synth/stages
TOP_EQUIV_BUDGET_S ?= 1800
TOP_EQUIV_RSS_GB   ?= 12
TOP_EQUIV_CLOCKS   := clk_core clk_fabric tck

# The chains run through the lanes, entering each by a lockup latch on
# the top's side. The RTL ties the lanes' chain inputs straight to the
# ports, so with scan_en held low these box pins differ by design and
# carry nothing. They are tied to zero in both designs, once each tied
# bit is shown to come from a lockup latch or a chain input port through
# buffers alone.
TOP_EQUIV_TIES       := bex_lane/scan_in
TOP_EQUIV_CHAIN_CELL := DLLx1_ASAP7_75t_*
TOP_EQUIV_CHAIN_PORT := scan_in

# The bad input ties every lane's strip number to zero in the netlist
TOP_EQUIV_MUTATE     ?=
TOP_EQUIV_BAD_TIE    := bex_lane/lane_id

.PHONY: top-equiv top-equiv-synth top-equiv-base top-equiv-synth-eco top-equiv-bad

top-equiv-synth: TOP_EQUIV_NETLIST = $(TOP_NETLIST)
top-equiv-synth: TOP_EQUIV_DIR = $(TOP)/equiv/synth
top-equiv-synth: TOP_EQUIV_DEFINES = BEX_ECO_LEVEL=$(TOP_BASE_LEVEL)

# The routed base against the RTL at the base's ECO level, and the RTL at
# its own level against its own synthesis, the reference of the change
top-equiv-base: TOP_EQUIV_NETLIST = $(TOP_BASE)/6_final.v
top-equiv-base: TOP_EQUIV_DIR = $(TOP)/equiv/base
top-equiv-base: TOP_EQUIV_DEFINES = BEX_ECO_LEVEL=$(TOP_BASE_LEVEL)
top-equiv-synth-eco: TOP_EQUIV_NETLIST = $(TOP_ECO_NETLIST)
top-equiv-synth-eco: TOP_EQUIV_DIR = $(TOP)/equiv/synth_eco
top-equiv-synth-eco: TOP_EQUIV_HINTS = $(TOP)/synth_eco/stages

top-equiv-synth top-equiv-base top-equiv-synth-eco:
	ls $(TOP_EQUIV_NETLIST) $(TOP_EQUIV_LIBS) $(TOP_EQUIV_HINTS) > /dev/null
	rm -rf $(TOP_EQUIV_DIR)
	mkdir -p $(TOP_EQUIV_DIR)/in $(TOP_EQUIV_DIR)/untied
	$(PINNED) $(SYNTH) ref --top $(TOP_NAME) $(addprefix --lib ,$(TOP_EQUIV_LIBS)) \
	  --remove-port $(EQUIV_SCAN_OUT) --threads $(THREADS) \
	  --findings $(TOP_EQUIV_DIR)/in/findings.txt -o $(TOP_EQUIV_DIR)/untied/ref.v \
	  $(addprefix -D ,$(TOP_EQUIV_DEFINES)) $(TOP_EQUIV_RTL) > $(TOP_EQUIV_DIR)/ref.log 2>&1
	cp $(TOP_EQUIV_DIR)/untied/ref.v.boxes $(TOP_EQUIV_DIR)/in/ref.v.boxes
	python3 tools/drop_ports.py --top $(TOP_NAME) --port $(EQUIV_SCAN_OUT) \
	  $(TOP_EQUIV_NETLIST) $(TOP_EQUIV_DIR)/untied/net.v
	$(if $(TOP_EQUIV_MUTATE),python3 tools/tie_pins.py --tie $(TOP_EQUIV_MUTATE) \
	  $(TOP_EQUIV_DIR)/untied/net.v $(TOP_EQUIV_DIR)/untied/net.v > $(TOP_EQUIV_DIR)/mutate.log)
	for design in ref net; do \
	  python3 tools/tie_pins.py $(addprefix --tie ,$(TOP_EQUIV_TIES)) \
	    --source-cell '$(TOP_EQUIV_CHAIN_CELL)' --source-port $(TOP_EQUIV_CHAIN_PORT) \
	    $(TOP_EQUIV_DIR)/untied/$$design.v $(TOP_EQUIV_DIR)/in/$$design.v > $(TOP_EQUIV_DIR)/tie_$$design.log; \
	done
	cp -r $(TOP_EQUIV_HINTS) $(TOP_EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP_NAME)'"; \
	  echo "verilog_design2_top: '$(TOP_NAME)'"; \
	  echo "liberty_files: [$$(echo $(realpath $(TOP_EQUIV_LIBS)) | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "control_rule: off"; \
	  echo "clock: [$$(echo $(TOP_EQUIV_CLOCKS) | sed 's/ /, /g')]"; \
	  echo "constants: {scan_en: 0}"; \
	  if grep -q 'TAPCELL_ASAP7' $(TOP_EQUIV_DIR)/in/net.v; then echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"; fi; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(TOP_EQUIV_BUDGET_S)"; \
	  echo "budget_rss_gb: $(TOP_EQUIV_RSS_GB)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; \
	} > $(TOP_EQUIV_DIR)/job.yaml
	cd "$$(realpath $(TOP_EQUIV_DIR))" && status=0 && \
	  { /usr/bin/time -f 'wall %e s, peak %M kB' $(PINNED) $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; } && \
	  tail -8 run.log && echo "equivalence exit $$status" && exit $$status

# The changed layout against the RTL at its own level: the RTL is proved
# equal to its synthesis above, and that netlist to the final one here,
# gate for gate, with registers paired by name or behaviour. The final
# netlist stems from the base's synthesis, so the hints of the level's own
# synthesis do not fit it.
TOP_EQUIV_FINAL_DIR ?= $(TOP)/equiv/final

top-equiv: top-equiv-synth-eco
	ls $(TOP_ECO_NETLIST) $(TOP_EQUIV_NETLIST) > /dev/null
	rm -rf $(TOP_EQUIV_FINAL_DIR)
	mkdir -p $(TOP_EQUIV_FINAL_DIR)/in $(TOP_EQUIV_FINAL_DIR)/untied
	cp $(TOP)/equiv/synth_eco/in/ref.v.boxes $(TOP_EQUIV_FINAL_DIR)/in/ref.v.boxes
	python3 tools/drop_ports.py --top $(TOP_NAME) --port $(EQUIV_SCAN_OUT) \
	  $(TOP_ECO_NETLIST) $(TOP_EQUIV_FINAL_DIR)/untied/synth.v
	python3 tools/drop_ports.py --top $(TOP_NAME) --port $(EQUIV_SCAN_OUT) \
	  $(TOP_EQUIV_NETLIST) $(TOP_EQUIV_FINAL_DIR)/untied/net.v
	for design in synth net; do \
	  python3 tools/tie_pins.py $(addprefix --tie ,$(TOP_EQUIV_TIES)) \
	    --source-cell '$(TOP_EQUIV_CHAIN_CELL)' --source-port $(TOP_EQUIV_CHAIN_PORT) \
	    $(TOP_EQUIV_FINAL_DIR)/untied/$$design.v $(TOP_EQUIV_FINAL_DIR)/in/$$design.v > $(TOP_EQUIV_FINAL_DIR)/tie_$$design.log; \
	done
	{ echo "input_paths:"; \
	  echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP_NAME)'"; \
	  echo "verilog_design2_top: '$(TOP_NAME)'"; \
	  echo "liberty_files: [$$(echo $(realpath $(TOP_EQUIV_LIBS)) | sed 's/ /, /g')]"; \
	  echo "mode: settled"; \
	  echo "control_rule: off"; \
	  echo "clock: [$$(echo $(TOP_EQUIV_CLOCKS) | sed 's/ /, /g')]"; \
	  echo "constants: {scan_en: 0}"; \
	  if grep -q 'TAPCELL_ASAP7' $(TOP_EQUIV_FINAL_DIR)/in/net.v; then echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"; fi; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(TOP_EQUIV_BUDGET_S)"; \
	  echo "budget_rss_gb: $(TOP_EQUIV_RSS_GB)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; \
	} > $(TOP_EQUIV_FINAL_DIR)/job.yaml
	cd "$$(realpath $(TOP_EQUIV_FINAL_DIR))" && status=0 && \
	  { /usr/bin/time -f 'wall %e s, peak %M kB' $(PINNED) $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; } && \
	  tail -8 run.log && echo "equivalence exit $$status" && exit $$status

# The trace back must refuse the tied-off strip numbers, and the
# miswired netlist copy must end as a difference (exit 1)
top-equiv-bad:
	mkdir -p $(TOP)/equiv
	! python3 tools/tie_pins.py --tie $(TOP_EQUIV_BAD_TIE) \
	  --source-cell '$(TOP_EQUIV_CHAIN_CELL)' --source-port $(TOP_EQUIV_CHAIN_PORT) \
	  $(TOP_EQUIV_NETLIST) /dev/null
	-$(MAKE) --no-print-directory top-equiv-base TOP_EQUIV_DIR=$(TOP)/equiv/bad \
	  TOP_EQUIV_MUTATE=$(TOP_EQUIV_BAD_TIE) > $(TOP)/equiv/bad.log 2>&1
	tail -4 $(TOP)/equiv/bad/run.log
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(TOP)/equiv/bad/run.log
