# ----------------------------------------------------------------------
# flat.mk                   Flat timing across the lane boundary
# ----------------------------------------------------------------------

FLAT              := $(BUILD)/flat
FLAT_MODES        := func shift capture bist
FLAT_CORNERS      := SS FF
FLAT_TOP_DB       ?= $(TOP)/final/6_final.odb
FLAT_TOP_NETLIST  ?= $(TOP)/final/6_final.v
FLAT_LANE_NETLIST ?= $(LANE)/final/$(LANE_TOP).v
FLAT_LANE_VIEWS   ?= $(LANE)/views
FLAT_SDC          ?= $(TOP_SDC)
FLAT_TOP_SPEF     := $(FLAT)/bex_top.spef
FLAT_COPY         := $(FLAT)/inputs
FLAT_MACRO_LIBS   := $(KIT_LIB_DIR)/fakeram7_256x256.lib $(LANE_MACRO_LIB)

# Four threads on the cores that the layout runs leave free
FLAT_CPUS    ?= 0-3
FLAT_THREADS ?= 4
$(FLAT)/%: PINNED  := taskset -c $(FLAT_CPUS)
$(FLAT)/%: THREADS := $(FLAT_THREADS)
flat-%: PINNED  := taskset -c $(FLAT_CPUS)
flat-%: THREADS := $(FLAT_THREADS)

FLAT_SCRIPTS := flow/flat/flat_timing.tcl $(FLAT_TIMER_SETUP)

# $(call flat_run,OUT,CORNER,MODE,LANE_SPEF,SDC)
flat_run = rm -f $(1)/summary.txt && mkdir -p $(1) && \
  FLAT_TIMER_SETUP=$(FLAT_TIMER_SETUP) FLAT_OUT=$(1) FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_LIBS="$(LIBS_$(2)) $(FLAT_MACRO_LIBS)" \
  FLAT_TOP_NETLIST=$(FLAT_COPY)/bex_top.v FLAT_LANE_NETLIST=$(FLAT_COPY)/$(LANE_TOP).v \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_LANE_SPEF=$(4) FLAT_SDC=$(5) \
  /usr/bin/time -v -o $(1)/resources.txt $(call pnr_stage,flow/flat/flat_timing.tcl,$(1)/flat.log)

# $(call flat_take,FILE,COPY)
flat_take = cmp -s $(1) $(2) || cp $(1) $(2)

.PHONY: flat-spef flat-check flat-check-bad flat-check-bad-spef flat-check-bad-period

flat-spef: $(FLAT_TOP_SPEF)

# ======================================================================
# Inputs
# ======================================================================
# The level databases, netlists and views are never rebuilt from here.
# Flat timing works on its own copy of them, renewed at the start of each
# check, so that a level that is rebuilt meanwhile does not change the
# sessions midway. The sessions then follow the content of the copies.
.PHONY: flat-inputs
flat-inputs:
	@mkdir -p $(FLAT_COPY)
	@$(call flat_take,$(FLAT_TOP_DB),$(FLAT_COPY)/bex_top.odb)
	@$(call flat_take,$(FLAT_TOP_NETLIST),$(FLAT_COPY)/bex_top.v)
	@$(call flat_take,$(FLAT_LANE_NETLIST),$(FLAT_COPY)/$(LANE_TOP).v)
	@$(foreach corner,$(FLAT_CORNERS),$(call flat_take,$(FLAT_LANE_VIEWS)/$(LANE_TOP)_$(corner).spef,$(FLAT_COPY)/$(LANE_TOP)_$(corner).spef);)

$(FLAT)/stamps/top: flat-inputs
	@$(call content_stamp,$@,$(FLAT_COPY)/bex_top.odb,)

define flat_stamp
$(FLAT)/stamps/$(1): flat-inputs
	@$$(call content_stamp,$$@,$(FLAT_COPY)/bex_top.v $(FLAT_COPY)/$(LANE_TOP).v $(FLAT_COPY)/$(LANE_TOP)_$(1).spef \
	  $(FLAT_SDC) $(FLAT_SCRIPTS),$(LIBS_$(1)) $(FLAT_MACRO_LIBS))
endef
$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_stamp,$(corner))))

# ======================================================================
# Top parasitics
# ======================================================================
$(FLAT_TOP_SPEF): $(FLAT)/stamps/top flow/flat/extract_top.tcl
	mkdir -p $(@D)
	FLAT_TOP_DB=$(FLAT_COPY)/bex_top.odb FLAT_TOP_SPEF=$@ \
	  $(call pnr_stage,flow/flat/extract_top.tcl,$(FLAT)/extract_top.log)

# ======================================================================
# One session for each corner and mode
# ======================================================================
define flat_session
$(FLAT)/$(1)/$(2)/summary.txt: $(FLAT)/stamps/$(1) $(FLAT_TOP_SPEF)
	@echo "flat timing $(1) $(2): $(FLAT)/$(1)/$(2)"
	@$$(call flat_run,$(FLAT)/$(1)/$(2),$(1),$(2),$(FLAT_COPY)/$(LANE_TOP)_$(1).spef,$(FLAT_SDC)) || \
	  echo "flat timing $(1) $(2) stopped: $(FLAT)/$(1)/$(2)/flat.log"
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_session,$(corner),$(mode)))))

FLAT_SUMMARIES := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT)/$(corner)/$(mode)/summary.txt))

# A session that stops leaves its summary out and lets the others run.
# The check then fails on the missing one.
flat-check: $(FLAT_SUMMARIES)
	python3 scripts/check_flat.py --reports $(FLAT) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --misses flow/flat/misses \
	  --table $(FLAT)/flat_timing.txt

# ======================================================================
# Bad inputs
# ======================================================================
# Each runs one session on a broken input, and passes only if the check
# rejects it.
flat-check-bad: flat-check-bad-spef flat-check-bad-period flat-check-bad-scan-en

# A lane parasitics file that is missing
flat-check-bad-spef: $(FLAT_TOP_SPEF)
	-@$(call flat_run,$(FLAT)/bad-spef/SS/func,SS,func,$(FLAT)/bad-spef/missing.spef,$(FLAT_SDC))
	! python3 scripts/check_flat.py --reports $(FLAT)/bad-spef --modes func --corners SS

# A shift summary whose scan enable found no path from its pin, as when
# the constraints hold it
flat-check-bad-scan-en: $(FLAT)/SS/shift/summary.txt
	rm -rf $(FLAT)/bad-scan-en
	mkdir -p $(FLAT)/bad-scan-en/SS/shift
	sed -E 's/^(scan_en_(setup|hold) +).*/\1none/' $< > $(FLAT)/bad-scan-en/SS/shift/summary.txt
	! cmp -s $< $(FLAT)/bad-scan-en/SS/shift/summary.txt
	! python3 scripts/check_flat.py --reports $(FLAT)/bad-scan-en --modes shift --corners SS

# Every clock period of the constraints 10% shorter, in the mode and
# corner given
FLAT_BAD_MODE   ?= func
FLAT_BAD_CORNER ?= SS
FLAT_BAD_OUT     = $(FLAT)/bad-period/$(FLAT_BAD_CORNER)/$(FLAT_BAD_MODE)
FLAT_BAD_SPEF    = $(FLAT_COPY)/$(LANE_TOP)_$(FLAT_BAD_CORNER).spef
flat-check-bad-period: $(FLAT_TOP_SPEF)
	mkdir -p $(FLAT)/bad-period
	awk '$$1 == "set" && $$2 ~ /^core_(grade|flow)_period$$/ { $$3 *= 0.9 } \
	     $$1 ~ /^(func|shift|capture|bist|flow)$$/ { for (i = 2; i <= 3; i++) if ($$i ~ /^[0-9.]+$$/) $$i *= 0.9 } { print }' \
	  $(FLAT_SDC) > $(FLAT)/bad-period/bex_top.sdc
	! cmp -s $(FLAT_SDC) $(FLAT)/bad-period/bex_top.sdc
	-@$(call flat_run,$(FLAT_BAD_OUT),$(FLAT_BAD_CORNER),$(FLAT_BAD_MODE),$(FLAT_BAD_SPEF),$(FLAT)/bad-period/bex_top.sdc)
	! python3 scripts/check_flat.py --reports $(FLAT)/bad-period --modes $(FLAT_BAD_MODE) --corners $(FLAT_BAD_CORNER)

# ======================================================================
# Routed top alone: setup apart from the lockup latches, clock slew
# ======================================================================
# The top's own views, as its routing script reads them: each lane by its
# timing view and one extraction for every corner. These reports read the
# last routed top and build nothing.
TOP_REPORTS      ?= $(FLAT)/top
TOP_REPORT_DB    ?= $(TOP_FINAL)
TOP_REPORT_SPEF  ?= $(TOP)/final/6_final.spef
TOP_SPLIT_MODES  := func shift capture bist
TOP_SLEW_CORNERS ?= SS TT

top_report_env = $(call top_layout_env,$(TOP_REPORTS)) FLAT_TIMER_SETUP=$(FLAT_TIMER_SETUP) \
                 TOP_FINAL_DB=$(TOP_REPORT_DB) TOP_FINAL_SPEF=$(TOP_REPORT_SPEF)

.PHONY: top-setup-split top-clock-slew

# Worst setup of every mode at the slow and fast corners, kept apart for
# the lockup latches, whose borrowing reads as 0.0
top-setup-split:
	mkdir -p $(TOP_REPORTS)
	rm -f $(TOP_REPORTS)/setup_split*.txt
	for mode in $(TOP_SPLIT_MODES); do \
	  SDC_MODE=$$mode CORNERS="SS FF" $(top_report_env) \
	    $(call pnr_stage,flow/flat/setup_split.tcl,$(TOP_REPORTS)/setup_split_$$mode.log); \
	done
	{ printf '%-8s %-6s %-8s %9s  %7s  %s\n' mode corner ends slack borrow 'worst path'; \
	  cat $(foreach mode,$(TOP_SPLIT_MODES),$(TOP_REPORTS)/setup_split_$(mode).txt); } > $(TOP_REPORTS)/setup_split.txt
	cat $(TOP_REPORTS)/setup_split.txt

# The worst clock pins by slew and the nets that drive them
top-clock-slew:
	mkdir -p $(TOP_REPORTS)
	rm -f $(TOP_REPORTS)/clock_slew_*.txt
	for corner in $(TOP_SLEW_CORNERS); do \
	  SDC_MODE=func CORNER=$$corner $(top_report_env) \
	    $(call pnr_stage,flow/top/clock_slew.tcl,$(TOP_REPORTS)/clock_slew_$$corner.log); \
	  cat $(TOP_REPORTS)/clock_slew_$$corner.txt; \
	done
