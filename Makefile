# Egress mirror: RTL, benches, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

# yosys-abc hangs with a long TMPDIR and no terminal
export TMPDIR := /tmp
export TERM ?= xterm

THREADS ?= 8

-include flow/partition.mk
-include flow/top.mk
-include tb/partition.mk
-include tb/top.mk
-include murphi/model.mk

.PHONY: help ci ci-function ci-flow ci-early ci-floorplan signoff

help:
	@echo "make ci          checks run by CI (function, flow to global placement, early sign-off, floorplan rules)"
	@echo "make model       Murphi models of the link and the cell pipeline (outside CI)"
	@echo "make signoff     every level from a clean checkout to GDS, then signoff and the own scripts"

ci: ci-function ci-flow ci-early ci-floorplan
