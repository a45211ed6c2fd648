# ----------------------------------------------------------------------
# tools.mk                  Tool commands, options and libraries
# ----------------------------------------------------------------------

# ======================================================================
# Machine share
# ======================================================================
THREADS ?= 6
CPUS    ?= 9-14
PINNED  := taskset -c $(CPUS)

# ======================================================================
# Synthesis
# ======================================================================
SYNTH         ?= gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_VT      ?= LVT RVT SLVT
SYNTH_EFFORT  ?= high
SYNTH_GOAL    ?= speed
SYNTH_RUN      = $(PINNED) $(SYNTH) $(SYNTH_SCRIPT)

# ======================================================================
# Place and route
# ======================================================================
# The router reads OpenROAD Tcl; every layout script runs in one session
# of it, with the stage's inputs passed in the environment.
PNR      ?= laypnr
PNR_RUN   = $(PINNED) $(PNR) -threads $(THREADS) -no_splash -no_init -exit

# Pictures stay with OpenROAD itself, which draws them headless.
OPENROAD ?= openroad
VIEWER    = QT_QPA_PLATFORM=offscreen $(PINNED) $(OPENROAD) -threads $(THREADS) -no_splash -no_init -exit

# ======================================================================
# Simulation and equivalence
# ======================================================================
SIM      ?= poppy
SIM_RUN   = $(PINNED) $(SIM) sim
EQUIV    ?= eqcheck
EQUIV_RUN = $(PINNED) $(EQUIV)

# ======================================================================
# Sign-off
# ======================================================================
SIGNOFF ?= signoff

# ======================================================================
# Kit
# ======================================================================
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR  := $(PLATFORM_DIR)/lef

vt_tag = $(patsubst %VT,%,$(1))
kit_libs = $(foreach vt,$(2), \
             $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
             $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
             $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

KIT_TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
KIT_CELL_LEF := $(foreach vt,$(SYNTH_VT),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
KIT_RC_TCL   := $(PLATFORM_DIR)/setRC.tcl

LIBS_SS := $(call kit_libs,SS,$(SYNTH_VT))
LIBS_TT := $(call kit_libs,TT,$(SYNTH_VT))
LIBS_FF := $(call kit_libs,FF,$(SYNTH_VT))

# Cells kept out of synthesis: the kit's thin cells, every scan flop and
# clock gate (scan is added in layout, gates come from the RTL), and the
# one flop with no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

export THREADS PLATFORM_DIR KIT_TECH_LEF KIT_RC_TCL

# ======================================================================
# Stage commands
# ======================================================================
# $(call synth_level,TOP,OUT_DIR,RTL,SDC,MACRO_LIBS[,by_module])
synth_level = SYNTH_FILES="$(3)" SYNTH_SDC="$(4)" SYNTH_LIBS="$(LIBS_SS)" \
              SYNTH_MACRO_LIBS="$(5)" SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF)" \
              SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_GOAL=$(SYNTH_GOAL) \
              SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_TRIES="$(SYNTH_TRIES)" \
              $(SYNTH_RUN) $(1) $(2) $(6) > $(2)/synth.log 2>&1

# Router repair settings of the top's routed repair
TOP_REPAIR_SETUP := tools/top_repair.tcl

# Router timer settings that make flat timing use sign-off's delay model
FLAT_TIMER_SETUP := tools/flat_timer.tcl

# $(call pnr_stage,SCRIPT,LOG)
pnr_stage = $(PNR_RUN) -log $(2) $(1) > /dev/null

# $(call picture,SCRIPT,LOG)
picture = $(VIEWER) -log $(2) $(1) > /dev/null 2>&1

# $(call signoff_early,CONFIG,DEF)
signoff_early = $(PINNED) $(SIGNOFF) run $(1) -j $(THREADS) --early $(2)
