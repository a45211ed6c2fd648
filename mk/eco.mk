# ----------------------------------------------------------------------
# eco.mk                    ECO layout held to its base layout
# ----------------------------------------------------------------------

ECO_COMPARE     := $(BUILD)/basecmp
ECO_COMPARE_BAD := $(ECO_COMPARE)/bad

BASE_DEF        ?= $(TOP_BASE_DEF)
BASE_GDS        ?= $(TOP_BASE_GDS)
ECO_DEF         ?= $(TOP_FINAL_DEF)
ECO_GDS         ?= $(TOP_GDS)

ECO_LAYER_MAP   ?= $(PLATFORM_DIR)/KLayout/asap7.lyp
ECO_PYTHON      := $(or $(PYTHON_EXE),python3)

# One thread, on a core that the layout and flat timing runs leave free
ECO_CPUS        ?= 4
eco-base-compare eco-base-compare-bad: PINNED := taskset -c $(ECO_CPUS)

compare_base = $(PINNED) $(ECO_PYTHON) scripts/compare_base.py --layer-map $(ECO_LAYER_MAP) \
  --lefs $(KIT_TECH_LEF) $(KIT_CELL_LEF)

.PHONY: eco-base-compare eco-base-compare-bad

eco-base-compare:
	mkdir -p $(ECO_COMPARE)
	$(compare_base) --def $(BASE_DEF) $(ECO_DEF) --gds $(BASE_GDS) $(ECO_GDS) --report $(ECO_COMPARE)/report.txt

# ======================================================================
# Bad inputs, each made from the base
# ======================================================================
ECO_BAD_MOVE   ?= INVx1
ECO_BAD_RESIZE ?= NAND2x1 NAND2x2
ECO_BAD_CELL   ?= bex_lane
ECO_BAD_LAYER  ?= Active

# The first cell of a master, one row site east, by the step of the rows
eco_move = awk -v master='$(ECO_BAD_MOVE)_' \
  '/^ROW / && !step { for (i = 1; i < NF; i++) if ($$i == "STEP") step = $$(i + 1) } \
   /^ +- / && !moved && index($$3, master) == 1 { \
     for (i = 4; i < NF; i++) if ($$i == "(") { $$(i + 1) += step; break } \
     moved = 1; print "moved " $$2 " by " step > "/dev/stderr" } \
   { print } END { exit !moved }'

# The first cell of one master given the next size, in the same flavour
eco_resize = awk -v from='$(word 1,$(ECO_BAD_RESIZE))_' -v to='$(word 2,$(ECO_BAD_RESIZE))_' \
  '/^ +- / && !done && index($$3, from) == 1 { \
     print "resized " $$2 > "/dev/stderr"; $$3 = to substr($$3, length(from) + 1); done = 1 } \
   { print } END { exit !done }'

# One box on a base layer inside a placed sub-cell, so that the flat
# comparison sees it once for each placement
eco_add_polygon = import sys; sys.path.insert(0, "scripts"); import compare_base, klayout.db as db; \
  layer = compare_base.LayerMap(sys.argv[1]).named(sys.argv[4], "drawing"); \
  layout = db.Layout(); layout.read(sys.argv[2]); \
  layout.cell(sys.argv[3]).shapes(layout.layer(*layer)).insert(db.DBox(0.1, 0.1, 0.3, 0.2)); \
  layout.write(sys.argv[5])

eco-base-compare-bad:
	mkdir -p $(ECO_COMPARE_BAD)
	$(call def_head,$(BASE_DEF),COMPONENTS) | $(eco_move) > $(ECO_COMPARE_BAD)/moved.def
	$(call expect_failure,$(ECO_COMPARE_BAD)/moved.log,^FAIL .*: placed at, \
	  $(compare_base) --only def --def $(BASE_DEF) $(ECO_COMPARE_BAD)/moved.def)
	$(call def_head,$(BASE_DEF),COMPONENTS) | $(eco_resize) > $(ECO_COMPARE_BAD)/resized.def
	$(call expect_failure,$(ECO_COMPARE_BAD)/resized.log,^FAIL .*: master $(word 1,$(ECO_BAD_RESIZE))_, \
	  $(compare_base) --only def --def $(BASE_DEF) $(ECO_COMPARE_BAD)/resized.def)
	$(PINNED) $(ECO_PYTHON) -c '$(eco_add_polygon)' $(ECO_LAYER_MAP) $(BASE_GDS) $(ECO_BAD_CELL) $(ECO_BAD_LAYER) \
	  $(ECO_COMPARE_BAD)/polygon.gds
	$(call expect_failure,$(ECO_COMPARE_BAD)/polygon.log,^FAIL layer $(ECO_BAD_LAYER) drawing [0-9/]*: .* XOR polygons, \
	  $(compare_base) --only gds --gds $(BASE_GDS) $(ECO_COMPARE_BAD)/polygon.gds)
