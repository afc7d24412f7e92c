# Chalumeau-TBR

SHELL := /bin/bash
.DEFAULT_GOAL := help

# stage fragments: simulation, model checking, slice and top flows
include $(sort $(wildcard mk/*.mk))

.PHONY: help unit test signoff-early

help:
	@echo "make test           what CI runs (.ci/run calls it)"
	@echo "make unit           unit testbenches of the datapath, slice and top"
	@echo "make bench          the top-level testbench, every run (RUN=name for one)"
	@echo "make model          the Murphi models of the slot protocol (outside CI)"
	@echo "make slice-place    tbr_slice from RTL to a placed database"
	@echo "make top-place      tbr_top from RTL to a placed database"
	@echo "make signoff        both levels to GDS, the sign-off command and the own checks (hours)"

# run each unit testbench in turn
unit:
	@set -e; for script in tb/unit/*/run.sh; do echo "== $$script"; bash $$script; done
