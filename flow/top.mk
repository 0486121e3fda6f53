# mirror_top flow, included by the Makefile or run with make -f flow/top.mk

TOP_BUILD ?= build/top
TOP_SETTINGS := flow/top/settings.tcl
TOP_SDC := constraints/mirror_top.sdc
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/partition/*.sv)) $(sort $(wildcard rtl/common/*.sv))
# The newest partition database past floorplanning
TOP_PARTITION_BUILD ?= build/partition
TOP_BLOCK_ODB ?= $(firstword $(shell ls -t $(TOP_PARTITION_BUILD)/*.odb 2>/dev/null | grep -v floorplan))
TOP_BLOCK_SDC := flow/top/partition_model.sdc
TOP_OPENROAD := openroad -exit -no_splash

TOP_PARTITION_VIEWS ?= build/views
TOP_PARTITION_GDS := $(TOP_PARTITION_BUILD)/final.gds
export TOP_BUILD TOP_SETTINGS TOP_SDC TOP_PARTITION_VIEWS TOP_PARTITION_GDS

.PHONY: top-abstract top-synth top-floorplan top-place top-stitch top-cts top-global-route top-route top-eco top-final top-modes top-clean top-inputs
top-abstract: $(TOP_BUILD)/abstract/mirror_partition.lef
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-stitch: $(TOP_BUILD)/3_stitch.odb
top-cts: $(TOP_BUILD)/reports/cts_func_summary.txt
top-global-route: $(TOP_BUILD)/5_1_global_route.odb
top-route: $(TOP_BUILD)/reports/route_func_summary.txt
top-eco: $(TOP_BUILD)/reports/eco_func_summary.txt
top-final: $(TOP_BUILD)/final.gds
top-modes: $(TOP_BUILD)/reports/shift_summary.txt $(TOP_BUILD)/reports/capture_summary.txt

# Thread count of each stage
# A stage's result repeats exactly only at a fixed thread count, so each stage runs by default
# at the count that the recorded top (t19, runs/top_route.rst) was built with. TOP_THREADS on
# make's command line sets every stage to one count, and gives a different layout.
TOP_THREADS_PLACE ?= $(or $(TOP_THREADS),12)
TOP_THREADS_CTS ?= $(or $(TOP_THREADS),11)
TOP_THREADS_ROUTE ?= $(or $(TOP_THREADS),14)

# Overflow that the global route's iterations leave after the repair no longer stops the stage:
# the stage writes it to reports/global_route_overflow.txt, which check-top-global-route judges
# (a miss with its figure, listed in signoff/pending), and the detailed route must clear it.
# TOP_ROUTE_ALLOW_CONGESTION=0 stops the stage on it as before.
TOP_ROUTE_ALLOW_CONGESTION ?= 1
export TOP_ROUTE_ALLOW_CONGESTION

# Content stamps
# A stage's stamp holds the hash of its inputs, and of its settings from make's command line
# where it has any, and is rewritten only when that hash changes, so a stage reruns after a
# real edit and never after a mere touch.
top-inputs:

define top_stamp
$(TOP_BUILD)/stamps/$(1): top-inputs $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); printf '%s' "$(3)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Stage runner: log, run time and the log's tail on failure
define top_run
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "$(1) started"; start=$$(date +%s); \
	if $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(TOP_BUILD)/reports/stage_times.txt; \
	else \
	  tail -n 30 $(TOP_BUILD)/logs/$(1).log; echo "$(1) failed, log in $(TOP_BUILD)/logs/$(1).log"; exit 1; \
	fi
endef

# Abstract of the hardened partition
$(eval $(call top_stamp,abstract,$(TOP_BLOCK_ODB) $(TOP_BLOCK_SDC) $(TOP_SETTINGS) flow/top/abstract_lef.tcl flow/top/abstract_lib.tcl))
$(TOP_BUILD)/abstract/mirror_partition.lef: $(TOP_BUILD)/stamps/abstract
	@test -n "$(TOP_BLOCK_ODB)" || { echo "no partition database under $(TOP_PARTITION_BUILD)"; exit 1; }
	$(call top_run,abstract_lef,BLOCK_ODB=$(TOP_BLOCK_ODB) $(TOP_OPENROAD) flow/top/abstract_lef.tcl)
	$(call top_run,abstract_SS,TOP_CORNER=SS BLOCK_ODB=$(TOP_BLOCK_ODB) BLOCK_SDC=$(TOP_BLOCK_SDC) $(TOP_OPENROAD) flow/top/abstract_lib.tcl)
	$(call top_run,abstract_TT,TOP_CORNER=TT BLOCK_ODB=$(TOP_BLOCK_ODB) BLOCK_SDC=$(TOP_BLOCK_SDC) $(TOP_OPENROAD) flow/top/abstract_lib.tcl)
	$(call top_run,abstract_FF,TOP_CORNER=FF BLOCK_ODB=$(TOP_BLOCK_ODB) BLOCK_SDC=$(TOP_BLOCK_SDC) $(TOP_OPENROAD) flow/top/abstract_lib.tcl)

# Synthesis
$(eval $(call top_stamp,synth,$(TOP_RTL) $(TOP_SETTINGS) flow/top/synth.tcl))
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamps/synth
	$(call top_run,synth,TOP_RTL="$(TOP_RTL)" yosys -c flow/top/synth.tcl)
	@cat $(TOP_BUILD)/reports/synth_cells.txt

# Floorplan, pins and power grid
# The partition's released views replace the abstract once all four are there, and a
# change in them reruns every stage from the floorplan.
TOP_RELEASED_VIEWS := $(TOP_PARTITION_VIEWS)/mirror_partition.lef $(foreach corner,ss tt ff,$(TOP_PARTITION_VIEWS)/mirror_partition_$(corner).lib)
ifeq ($(words $(wildcard $(TOP_RELEASED_VIEWS))),4)
TOP_VIEWS = $(TOP_RELEASED_VIEWS)
else
TOP_VIEWS = $(TOP_BUILD)/abstract/mirror_partition.lef $(foreach corner,SS TT FF,$(TOP_BUILD)/abstract/mirror_partition_$(corner).lib)
endif
$(eval $(call top_stamp,floorplan,$(TOP_BUILD)/synth.v $(TOP_VIEWS) $(TOP_SDC) $(TOP_SETTINGS) flow/top/floorplan.tcl flow/top/checks.tcl,threads $(TOP_THREADS_PLACE)))
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	$(call top_run,floorplan,TOP_THREADS=$(TOP_THREADS_PLACE) $(TOP_OPENROAD) flow/top/floorplan.tcl)
	$(call top_run,floorplan_image,TOP_IMAGE_DB=$@ TOP_IMAGE=$(TOP_BUILD)/reports/floorplan.png QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash flow/top/image.tcl)

# check_pin_clearance, which the floorplan runs after the grid, must reject a VSS strap
# over the west edge's M4 pins, added to this floorplan (tests/cases/top_pin_clearance.tcl).
.PHONY: top-floorplan-check-bad
top-floorplan-check-bad: $(TOP_BUILD)/2_floorplan.odb
	$(call top_run,floorplan_check_bad,CASE_DB=$< $(TOP_OPENROAD) tests/cases/top_pin_clearance.tcl)
	@grep -m1 'rejects' $(TOP_BUILD)/logs/floorplan_check_bad.log

# check_rail_stacks, which the floorplan runs after the grid, must reject a floorplan whose
# lowest row's rails lose their vias over 30 um, as t16g's edge rows had (tests/cases/top_rail_stacks.tcl).
.PHONY: top-floorplan-rails-bad
top-floorplan-rails-bad: $(TOP_BUILD)/2_floorplan.odb
	$(call top_run,floorplan_rails_bad,CASE_DB=$< $(TOP_OPENROAD) tests/cases/top_rail_stacks.tcl)
	@grep -m1 'rejects' $(TOP_BUILD)/logs/floorplan_rails_bad.log

# Global placement and timing at SS
$(eval $(call top_stamp,place,$(TOP_BUILD)/2_floorplan.odb $(TOP_SDC) $(TOP_SETTINGS) flow/top/place.tcl flow/top/checks.tcl,threads $(TOP_THREADS_PLACE)))
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/stamps/place
	$(call top_run,place,TOP_THREADS=$(TOP_THREADS_PLACE) $(TOP_OPENROAD) flow/top/place.tcl)
	$(call top_run,place_image,TOP_IMAGE_DB=$@ TOP_IMAGE=$(TOP_BUILD)/reports/place.png QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash flow/top/image.tcl)
	@cat $(TOP_BUILD)/reports/place_summary.txt

# Scan flops and chains
$(eval $(call top_stamp,stitch,$(TOP_BUILD)/3_place.odb $(TOP_SDC) $(TOP_SETTINGS) flow/top/stitch.tcl flow/top/checks.tcl,threads $(TOP_THREADS_PLACE)))
$(TOP_BUILD)/3_stitch.odb: $(TOP_BUILD)/stamps/stitch
	$(call top_run,stitch,TOP_THREADS=$(TOP_THREADS_PLACE) $(TOP_OPENROAD) flow/top/stitch.tcl)
	@cat $(TOP_BUILD)/reports/stitch_summary.txt

# Clock tree and repair: functional first, then hold in each test mode
$(eval $(call top_stamp,cts,$(TOP_BUILD)/3_stitch.odb $(TOP_SDC) $(TOP_SETTINGS) flow/top/cts.tcl flow/top/clock_split.tcl flow/top/clock_trunk.tcl flow/top/balance.tcl flow/top/test_hold.tcl flow/top/summary.tcl flow/top/checks.tcl,threads $(TOP_THREADS_CTS)))
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/stamps/cts
	$(call top_run,cts,TOP_THREADS=$(TOP_THREADS_CTS) SIGNOFF_MODE=func $(TOP_OPENROAD) flow/top/cts.tcl)
	$(call top_run,cts_shift,TOP_THREADS=$(TOP_THREADS_CTS) SIGNOFF_MODE=shift TOP_INPUT=4_1_cts.odb TOP_OUTPUT=4_2_shift.odb $(TOP_OPENROAD) flow/top/test_hold.tcl)
	$(call top_run,cts_capture,TOP_THREADS=$(TOP_THREADS_CTS) SIGNOFF_MODE=capture TOP_INPUT=4_2_shift.odb TOP_OUTPUT=4_cts.odb $(TOP_OPENROAD) flow/top/test_hold.tcl)

# Timing of every mode on a stage's database
define top_modes
$(TOP_BUILD)/reports/$(1)_func_summary.txt: $(TOP_BUILD)/$(2) flow/top/timing.tcl flow/top/summary.tcl
	$$(call top_run,$(1)_timing_func,TOP_THREADS=$(3) SIGNOFF_MODE=func TOP_STAGE=$(1) TOP_INPUT=$(2) $$(TOP_OPENROAD) flow/top/timing.tcl)
	$$(call top_run,$(1)_timing_shift,TOP_THREADS=$(3) SIGNOFF_MODE=shift TOP_STAGE=$(1) TOP_INPUT=$(2) $$(TOP_OPENROAD) flow/top/timing.tcl)
	$$(call top_run,$(1)_timing_capture,TOP_THREADS=$(3) SIGNOFF_MODE=capture TOP_STAGE=$(1) TOP_INPUT=$(2) $$(TOP_OPENROAD) flow/top/timing.tcl)
	@cat $$@
endef
$(eval $(call top_modes,cts,4_cts.odb,$(TOP_THREADS_CTS)))
$(eval $(call top_modes,route,5_route.odb,$(TOP_THREADS_ROUTE)))

# Global route, judged before the detailed route
$(eval $(call top_stamp,global_route,$(TOP_BUILD)/4_cts.odb $(TOP_SDC) $(TOP_SETTINGS) flow/top/global_route.tcl flow/top/overflow.tcl flow/top/hold_mend.tcl flow/top/summary.tcl flow/top/checks.tcl,threads $(TOP_THREADS_ROUTE) allow_congestion $(TOP_ROUTE_ALLOW_CONGESTION)))
$(TOP_BUILD)/5_1_global_route.odb: $(TOP_BUILD)/stamps/global_route | $(TOP_BUILD)/reports/cts_func_summary.txt
	$(call top_run,global_route,TOP_THREADS=$(TOP_THREADS_ROUTE) $(TOP_OPENROAD) flow/top/global_route.tcl)
	@cat $(TOP_BUILD)/reports/global_route_summary.txt $(TOP_BUILD)/reports/global_route_overflow.txt

# check-top-global-route judges the overflow that the global route left after its repair
# (flow/top/overflow.tcl), which no longer stops the stage: any gcell over capacity fails,
# with its figure, and stands as a miss in signoff/pending while the detailed route clears it.
TOP_OVERFLOW ?= $(TOP_BUILD)/reports/global_route_overflow.txt
.PHONY: check-top-global-route check-top-global-route-cases
check-top-global-route:
	@flow/top/overflow_check.sh $(TOP_OVERFLOW)

# The reader and the check on written reports (tests/cases/top_congestion_*.rpt): an empty
# report passes, one with two gcells over fails on its figure, and a line without its
# overflow stops the reader.
TOP_OVERFLOW_CASES := $(TOP_BUILD)/cases/overflow
check-top-global-route-cases:
	@mkdir -p $(TOP_OVERFLOW_CASES)
	@tclsh flow/top/overflow.tcl tests/cases/top_congestion_none.rpt $(TOP_OVERFLOW_CASES)/none.txt > /dev/null
	@flow/top/overflow_check.sh $(TOP_OVERFLOW_CASES)/none.txt > $(TOP_OVERFLOW_CASES)/none.log \
	  || { echo "check-top-global-route-cases: an empty report failed"; cat $(TOP_OVERFLOW_CASES)/none.log; exit 1; }
	@tclsh flow/top/overflow.tcl tests/cases/top_congestion_over.rpt $(TOP_OVERFLOW_CASES)/over.txt > /dev/null
	@if flow/top/overflow_check.sh $(TOP_OVERFLOW_CASES)/over.txt > $(TOP_OVERFLOW_CASES)/over.log; then \
	  echo "check-top-global-route-cases: two gcells over capacity passed"; exit 1; fi
	@grep -q 'FAIL 4 over capacity in 2 gcells' $(TOP_OVERFLOW_CASES)/over.log \
	  || { echo "check-top-global-route-cases: failed, but not on its figure"; cat $(TOP_OVERFLOW_CASES)/over.log; exit 1; }
	@if tclsh flow/top/overflow.tcl tests/cases/top_congestion_unparsed.rpt $(TOP_OVERFLOW_CASES)/unparsed.txt \
	  > $(TOP_OVERFLOW_CASES)/unparsed.log 2>&1; then echo "check-top-global-route-cases: an unparsed line passed"; exit 1; fi
	@grep -q 'unparsed line' $(TOP_OVERFLOW_CASES)/unparsed.log \
	  || { echo "check-top-global-route-cases: the reader failed for another reason"; cat $(TOP_OVERFLOW_CASES)/unparsed.log; exit 1; }
	@echo "check-top-global-route-cases: the empty report passes; $$(cut -c1-80 $(TOP_OVERFLOW_CASES)/over.log); the unparsed line stops the reader"

# Antennas and detailed route
$(eval $(call top_stamp,route,$(TOP_BUILD)/5_1_global_route.odb $(TOP_SETTINGS) flow/top/route.tcl flow/top/checks.tcl,threads $(TOP_THREADS_ROUTE)))
$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/stamps/route
	$(call top_run,route,TOP_THREADS=$(TOP_THREADS_ROUTE) $(TOP_OPENROAD) flow/top/route.tcl)
	@cat $(TOP_BUILD)/reports/route_summary.txt

# The routed-database ECO, in TOP_ECO_ROUNDS rounds (flow/top/eco_round.sh): each splits the
# clock nets over the slew target at TT in func and in shift (eco_clock.tcl), repairs slew,
# setup and hold in func and hold in shift and capture (eco_repair.tcl), routes the changed
# nets with every other net held (eco_route.py), and routes the nets of the markers that a
# check of the restored database finds (eco_drc.py) again until none is left. The router does
# not judge corner spacing and end-of-line rules against the wires that it holds, so a single
# pass left 1,847 markers on t16h and 2,272 on t17 (T17). The second round repairs on the
# extraction of the first round's routed database, whose new nets the first round could only
# estimate. Each repair session reads the SPEF of a session that extracts and writes nothing,
# since an extraction drops the router's patches (flow/top/eco_extract.tcl), and the stage ends
# with a check that every net held in every route run keeps its patches (flow/top/eco_patches.py).
TOP_ECO_ROUNDS ?= 2
TOP_ECO_MARKER_PASSES ?= 6
export TOP_ECO_MARKER_PASSES
$(eval $(call top_stamp,eco,$(TOP_BUILD)/5_route.odb $(TOP_SDC) $(TOP_SETTINGS) flow/top/eco_round.sh flow/top/eco_extract.tcl flow/top/eco_clock.tcl flow/top/clock_split.tcl flow/top/eco_repair.tcl flow/top/hold_mend.tcl flow/top/eco_route.py flow/top/eco_drc.py flow/top/eco_wires.py flow/top/eco_patches.py flow/top/eco_common.tcl flow/top/summary.tcl flow/top/checks.tcl))
$(TOP_BUILD)/5_3_eco.odb: $(TOP_BUILD)/stamps/eco | $(TOP_BUILD)/reports/route_func_summary.txt
	@input=5_route.odb; for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do \
	  flow/top/eco_round.sh r$$round $$input 5_3_eco_r$$round.odb || exit 1; input=5_3_eco_r$$round.odb; \
	done; cp $(TOP_BUILD)/$$input $(TOP_BUILD)/5_3_eco.odb
	$(call top_run,eco_patches,TOP_PATCH_BEFORE=$(TOP_BUILD)/5_route.odb TOP_PATCH_AFTER=$(TOP_BUILD)/5_3_eco.odb \
	  TOP_PATCH_HELD="$$(for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do ls $(TOP_BUILD)/reports/eco_r$${round}_held_*.txt; done)" \
	  openroad -python -exit -no_splash flow/top/eco_patches.py)
	@grep '^eco_patches' $(TOP_BUILD)/logs/eco_patches.log

# eco_patches.py must reject a copy of the routed database whose session extracted before
# it was written, as t16e's repair sessions did (tests/cases/top_eco_extract_written.tcl).
.PHONY: top-eco-patches-bad
top-eco-patches-bad:
	@test -s $(TOP_BUILD)/5_route.odb || { echo "top-eco-patches-bad: cannot run, no $(TOP_BUILD)/5_route.odb"; exit 1; }
	$(call top_run,eco_patches_bad_case,TOP_INPUT=5_route.odb TOP_OUTPUT=eco_patches_bad.odb $(TOP_OPENROAD) tests/cases/top_eco_extract_written.tcl)
	@if TOP_PATCH_BEFORE=$(TOP_BUILD)/5_route.odb TOP_PATCH_AFTER=$(TOP_BUILD)/eco_patches_bad.odb \
	  openroad -python -exit -no_splash flow/top/eco_patches.py > $(TOP_BUILD)/logs/eco_patches_bad.log 2>&1; then \
	  echo "top-eco-patches-bad: the check passed the bad case (log $(TOP_BUILD)/logs/eco_patches_bad.log)"; exit 1; fi
	@grep -q 'eco_patches: FAIL' $(TOP_BUILD)/logs/eco_patches_bad.log || { echo "top-eco-patches-bad: failed for another reason"; tail -3 $(TOP_BUILD)/logs/eco_patches_bad.log; exit 1; }
	@grep 'eco_patches: FAIL' $(TOP_BUILD)/logs/eco_patches_bad.log | cut -c1-160
	@rm -f $(TOP_BUILD)/eco_patches_bad.odb
	@echo "top-eco-patches-bad: rejected as it should be"
$(eval $(call top_modes,eco,5_3_eco.odb,$(TOP_THREADS_ROUTE)))

# Fill, netlist and GDS with the partition's layout merged in
# The final stage reads the detailed route's database by default, as the recorded top (t19)
# was built: the ECO stage has no routed output on t19 (its marker passes give back the
# setup that its repairs gain, runs/top_eco.rst). TOP_ECO=1 puts the ECO stage between route
# and final. Its reroute holds every wire that it keeps as a special wire
# (flow/top/eco_route.py). On t16e it routed 8,506 nets and left 7 markers against kept
# wires, and a second run on the markers' nets cleared them in 168 s. A second route in the
# same session walked the whole die again (t16f: 3 markers became 18), so markers always go
# to a run of their own.
TOP_ECO ?= 0
ifeq ($(TOP_ECO),1)
TOP_FINAL_INPUT := 5_3_eco.odb
TOP_FINAL_TIMING := $(TOP_BUILD)/reports/eco_func_summary.txt
else
TOP_FINAL_INPUT := 5_route.odb
TOP_FINAL_TIMING := $(TOP_BUILD)/reports/route_func_summary.txt
endif
$(eval $(call top_stamp,final,$(TOP_BUILD)/$(TOP_FINAL_INPUT) $(TOP_SETTINGS) flow/top/final.tcl flow/top/gds.py flow/top/checks.tcl $(wildcard $(TOP_PARTITION_BUILD)/final.gds),threads $(TOP_THREADS_ROUTE)))
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/stamps/final | $(TOP_FINAL_TIMING)
	$(call top_run,final,TOP_THREADS=$(TOP_THREADS_ROUTE) TOP_FINAL_INPUT=$(TOP_FINAL_INPUT) $(TOP_OPENROAD) flow/top/final.tcl)
	$(call top_run,final_image,TOP_IMAGE_DB=$(TOP_BUILD)/final.odb TOP_IMAGE=$(TOP_BUILD)/reports/final.png QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash flow/top/image.tcl)

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.gds

# Test modes on the placed database
$(eval $(call top_stamp,modes,$(TOP_BUILD)/3_place.odb $(TOP_SDC) $(TOP_SETTINGS) flow/top/modes.tcl flow/top/checks.tcl))
$(TOP_BUILD)/reports/%_summary.txt: $(TOP_BUILD)/stamps/modes
	$(call top_run,$*,SIGNOFF_MODE=$* $(TOP_OPENROAD) flow/top/modes.tcl)
	@cat $@

top-clean:
	rm -rf $(TOP_BUILD)
