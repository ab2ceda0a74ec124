# Almond-WCD build

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

include model/murphi/model.mk
include tb/sim.mk
include formal/formal.mk
include flow/wcd_slice/flow.mk
include flow/almond_wcd/flow.mk
include flow/handoff.mk
include scripts/checks.mk
include signoff/signoff.mk

.PHONY: help
help:
	@echo "make model      Murphi models of the link protocol and the window pipeline"
	@echo "make sim        every testbench run on the RTL"
	@echo "make formal     SymbiYosys proofs of rules inside the design (formal-mutants: each fails on its mutant)"
	@echo "make ci         the checks that run on every landing"
	@echo "make slice-place, top-place, ...   flow stages of each level"
	@echo "make top-area-probe AREA_PROBE=...  an area probe on a saved top stage, outside the build (flow/almond_wcd/area_probe.tcl)"
	@echo "make signoff    both levels from RTL to GDS, sign-off and the project's own checks"
	@echo "make signoff RELEASE=1   the same, with both levels judged against the release bars"
	@echo "make signoff RECORD=1    the same, writing each level's main figures into runs/signoff.csv"
	@echo "make handoff    hand-off views of both levels in build/handoff"
