# ----------------------------------------------------------------------
# Makefile                  Grazingland-BEX build
# ----------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -ec
.DEFAULT_GOAL := all
BUILD         := build

include tools/tools.mk
include flow/lane.mk
include tools/equiv.mk
include flow/top.mk

.PHONY: all FORCE
FORCE:

all: lane

# ======================================================================
# Verification, continuous integration and sign-off
# ======================================================================
include verify.mk
include mk/xcheck.mk
include mk/checks.mk
include mk/gate.mk
include mk/cgate.mk
include mk/flat.mk
include mk/handoff.mk
include mk/eco.mk
