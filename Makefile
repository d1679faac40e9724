# ---------------------------------------------------------------------------
# Makefile : synthesis, layout and check targets of the block
# ---------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

export DESIGN    = laredo_nlc
export THREADS  ?= 6
BUILD           ?= build/flow
RTL_FILES       ?= $(sort $(wildcard rtl/*.sv))
PYTHON          ?= python3

.PHONY: all
all: place

include flow/flow.mk
include tools/tools.mk
include ci.mk
include checks.mk
include project.mk
