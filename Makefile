# Mealworm-TMT

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

# installed flow and kits, where the environment does not name them
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk


include $(sort $(wildcard mk/*.mk))

.PHONY: help ci check-lock

help:
	@echo "make test            the checks of every landing, as CI runs them (make ci runs .ci/run itself)"
	@echo "make signoff         both levels to GDS, the hand-off views, the sign-off command and the project's own checks"
	@echo "make tile-finish     the tile to its final database and GDS (make column-finish for the column)"
	@echo "make handoff         the hand-off folder in build/handoff (make handoff-check reads it back)"
	@echo "make bench           every testbench run, locally with Verilator"
	@echo "make model           the Murphi protocol models"
	@echo "The README lists every command."

check-lock:
	signoff lock

ci:
	.ci/run
