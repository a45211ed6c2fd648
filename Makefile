# ----------------------------------------------------------------------
# Makefile                  Grazingland-BEX build
# ----------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -ec
.DEFAULT_GOAL := all
BUILD         := build

include tools/tools.mk
include flow/lane.mk
include flow/top.mk

.PHONY: all rtl-lint model bench signoff FORCE
FORCE:

all: lane

# ======================================================================
# Verification and sign-off
# ======================================================================
rtl-lint model bench::
	@echo "$@: no recipe yet" >&2; exit 1

signoff:: lane-early
