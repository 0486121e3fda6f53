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
-include scripts/top_ir.mk
-include flow/handoff.mk

.PHONY: help ci ci-function ci-function-partition ci-function-top ci-flow ci-early ci-early-partition ci-early-top ci-floorplan \
  signoff

help:
	@echo "make ci          checks run by CI (function, flow to global placement, early sign-off, floorplan rules)"
	@echo "make model       Murphi models of the link and the cell pipeline (outside CI)"
	@echo "make signoff     every level from a clean checkout to GDS, then signoff, the own scripts and the hand-off views"
	@echo "make handoff     hand-off views of both levels from their final databases (handoff-check reads them back)"

# CI runs the function checks of both levels, the partition flow to global placement, the early
# sign-off of both levels, the floorplan rules and the overflow check's cases; make -j runs the
# independent parts side by side.
CI_OUT := build/ci
SIGNOFF_JOBS ?= 3
# The top's mutants are CI's longest part (about 20 minutes of bench runs at 3 jobs), so
# its function checks get more jobs than the others.
SIGNOFF_TOP_JOBS ?= 8

ci:
	$(MAKE) -j 5 CI_START=$$(date +%s) ci-function-partition ci-function-top ci-early ci-floorplan
	@echo "ci: 6 passed, 0 failed"

# Each part prints the seconds since CI's start at its end, so that a CI log shows the longest part
CI_START ?= $(shell date +%s)
ci_time = @echo "ci: $@ ended $$(( $$(date +%s) - $(CI_START) )) s after the start"

ci-function: ci-function-partition ci-function-top

ci-function-partition:
	signoff run signoff/mirror_partition.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/partition_function -j $(SIGNOFF_JOBS)
	$(ci_time)

ci-function-top:
	signoff run signoff/mirror_top.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/top_function -j $(SIGNOFF_TOP_JOBS)
	$(ci_time)

ci-flow: partition-place

ci-early: ci-early-partition ci-early-top

ci-early-partition: partition-place
	signoff run signoff/mirror_partition.toml --early build/partition/place.odb \
	  --out $(CI_OUT)/partition_early -j $(SIGNOFF_JOBS)
	$(ci_time)

ci-early-top: top-synth
	signoff run signoff/mirror_top.toml --early build/top/synth.v \
	  --out $(CI_OUT)/top_early -j $(SIGNOFF_JOBS)
	$(ci_time)

ci-floorplan: partition-check model-ocv-check check-top-global-route-cases
	$(ci_time)

# Sign-off of both levels from a clean checkout: the partition to GDS and views, the top on
# those views to GDS, the whole signoff run of each level, the own checks and the hand-off
# views, then a summary (build/signoff/summary.txt). Every step runs even when one before it
# fails, unless it needs that step's output; scripts/signoff_all.sh says in which order and
# what runs side by side, and scripts/signoff_summary.py how the summary judges. It runs
# outside CI and takes several hours.
SIGNOFF_OUT := build/signoff
# Jobs of the top's whole run, which runs beside the top's own checks, and of the
# partition's, which runs beside the top's flow
SIGNOFF_FULL_JOBS ?= 12
SIGNOFF_PARTITION_JOBS ?= 2
# Levels whose run records its figures in runs/signoff.csv (--record) after a change that
# moves them, for example SIGNOFF_RECORD=mirror_top; by default every run compares with it.
SIGNOFF_RECORD ?=

signoff:
	MAKE="$(MAKE)" SIGNOFF_OUT=$(SIGNOFF_OUT) SIGNOFF_FULL_JOBS=$(SIGNOFF_FULL_JOBS) \
	  SIGNOFF_PARTITION_JOBS=$(SIGNOFF_PARTITION_JOBS) SIGNOFF_RECORD="$(SIGNOFF_RECORD)" scripts/signoff_all.sh

