# siarnaq-adr

SHELL := /bin/bash
TOP := siarnaq_adr
BUILD := build
PYTHON ?= python3
THREADS ?= 8

RTL_FILES := $(shell cat rtl/files.f)

.PHONY: all help
all: bench place

help:
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make bench      run every bench test on the RTL (TEST=NAME for one)"
	@echo "make synth      synthesize the block"
	@echo "make place      floorplan, scan and placement"
	@echo "make ci         what CI runs"
	@echo "make signoff    the whole flow to GDS and the sign-off run"

include model/model.mk
include tb/bench.mk
include tb/memory.mk
include tb/gate.mk
include tools/sim.mk
include tools/gatesim.mk
include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include flow/models.mk
include flow/abstract.mk
include flow/fill.mk
include flow/timing_reports.mk
include eco/eco.mk
include flow/eco.mk
include eco/tapeout/eco.mk
include flow/tapeout.mk
include eco/bench.mk
include eco/metalfix/eco.mk
include flow/masks.mk
include flow/metalfix.mk
include lowpower/eco.mk
include flow/respin.mk
include flow/lowpower.mk
include fast/eco.mk
include flow/fast.mk
include fix/eco.mk
include fix/cdc.mk
include flow/fix.mk

.PHONY: ci
ci:
	scripts/ci.sh

.PHONY: signoff
signoff:
	scripts/signoff.sh
