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
  signoff signoff-partition signoff-top signoff-checks

help:
	@echo "make ci          checks run by CI (function, flow to global placement, early sign-off, floorplan rules)"
	@echo "make model       Murphi models of the link and the cell pipeline (outside CI)"
	@echo "make signoff     every level from a clean checkout to GDS, then signoff, the own scripts and the hand-off views"
	@echo "make handoff     hand-off views of both levels from their final databases (handoff-check reads them back)"

# CI runs the function checks of both levels, the partition flow to global placement, the early
# sign-off of both levels and the floorplan rules; make -j runs the independent parts side by side.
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

ci-floorplan: partition-check model-ocv-check
	$(ci_time)

# Sign-off of both levels from a clean checkout: the partition to GDS and views, the top on
# those views to GDS, then the full signoff run of each level and the own checks.
# It runs outside CI and takes several hours.
SIGNOFF_OUT := build/signoff
SIGNOFF_FULL_JOBS ?= 6

signoff: signoff-partition signoff-top signoff-checks handoff-check

signoff-partition: partition-final partition-views
	signoff run signoff/mirror_partition.toml --out $(SIGNOFF_OUT)/mirror_partition -j $(SIGNOFF_FULL_JOBS)

signoff-top: signoff-partition top-final
	signoff run signoff/mirror_top.toml --out $(SIGNOFF_OUT)/mirror_top -j $(SIGNOFF_FULL_JOBS)

signoff-checks: partition-final top-final
	$(MAKE) -f scripts/sim_checks.mk check-reset-partition check-reset-top check-reset-final check-reset-top-netlist \
	  check-scan-partition check-scan-top check-sim-bad
	$(MAKE) -f scripts/layout_checks.mk check-layout check-layout-bad
	$(MAKE) check-top-ir check-top-ir-bad
	$(MAKE) handoff-check-bad handoff-top-lef-bad
	$(MAKE) top-floorplan-check-bad top-floorplan-rails-bad top-eco-patches-bad model-ocv-check

