# mirror_partition flow through global placement

PARTITION_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PARTITION_BUILD ?= $(PARTITION_ROOT)/build/partition
PARTITION_SETTINGS ?= $(PARTITION_ROOT)/flow/partition_settings.tcl
PARTITION_SDC ?= $(PARTITION_ROOT)/constraints/mirror_partition.sdc
PARTITION_DESIGN ?= $(PARTITION_ROOT)/designs/mirror_partition.json

# Synthesis reads the design's files without the macro models, which the Liberty views replace
ifndef PARTITION_RTL
PARTITION_RTL := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(sys.argv[2] + "/" + f for f in d["files"] if not f.startswith("models/")))' $(PARTITION_DESIGN) $(PARTITION_ROOT))
endif

PARTITION_FLOW := $(PARTITION_ROOT)/flow
PARTITION_REPORTS := $(PARTITION_BUILD)/reports
PARTITION_LOGS := $(PARTITION_BUILD)/logs
PARTITION_ENV := PARTITION_SETTINGS=$(PARTITION_SETTINGS) PARTITION_BUILD=$(PARTITION_BUILD) PARTITION_SDC=$(PARTITION_SDC)
PARTITION_IMAGE_RUN := QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit $(PARTITION_FLOW)/partition_image.tcl

PARTITION_SYNTH_INPUTS = $(PARTITION_RTL) $(PARTITION_SETTINGS) $(PARTITION_FLOW)/partition_synth.tcl
PARTITION_FLOORPLAN_INPUTS = $(PARTITION_BUILD)/synth.v $(PARTITION_SETTINGS) $(PARTITION_SDC) \
  $(addprefix $(PARTITION_FLOW)/,partition_floorplan.tcl partition_checks.tcl partition_scan.tcl \
  partition_macros.tcl partition_pins.tcl partition_bands.tcl partition_pdn.tcl)
PARTITION_PLACE_INPUTS = $(PARTITION_BUILD)/floorplan.odb $(PARTITION_SETTINGS) $(PARTITION_SDC) \
  $(PARTITION_FLOW)/partition_place.tcl $(PARTITION_FLOW)/partition_checks.tcl

.PHONY: partition-synth partition-floorplan partition-place partition-check partition-check-bad partition-clean partition-inputs-changed

partition-synth: $(PARTITION_BUILD)/synth.v
partition-floorplan: $(PARTITION_BUILD)/floorplan.odb $(PARTITION_REPORTS)/floorplan.png
partition-place: $(PARTITION_BUILD)/place.odb $(PARTITION_REPORTS)/place.png

# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp holds the hashes of its inputs and is rewritten only when they differ.
define partition_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo "$(PARTITION_RTL)" | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(PARTITION_BUILD)/synth.stamp: partition-inputs-changed
	$(call partition_stamp,$(PARTITION_SYNTH_INPUTS))

$(PARTITION_BUILD)/floorplan.stamp: $(PARTITION_BUILD)/synth.v partition-inputs-changed
	$(call partition_stamp,$(PARTITION_FLOORPLAN_INPUTS))

$(PARTITION_BUILD)/place.stamp: $(PARTITION_BUILD)/floorplan.odb partition-inputs-changed
	$(call partition_stamp,$(PARTITION_PLACE_INPUTS))

$(PARTITION_BUILD)/synth.v: $(PARTITION_BUILD)/synth.stamp
	@mkdir -p $(PARTITION_LOGS)
	$(PARTITION_ENV) PARTITION_RTL="$(PARTITION_RTL)" yosys -q -l $(PARTITION_LOGS)/synth.log -c $(PARTITION_FLOW)/partition_synth.tcl \
	  || { rm -f $@; tail -20 $(PARTITION_LOGS)/synth.log; exit 1; }
	@cat $(PARTITION_REPORTS)/synth_cells.txt

$(PARTITION_BUILD)/floorplan.odb: $(PARTITION_BUILD)/floorplan.stamp
	@mkdir -p $(PARTITION_LOGS)
	$(PARTITION_ENV) openroad -no_init -exit -log $(PARTITION_LOGS)/floorplan.log $(PARTITION_FLOW)/partition_floorplan.tcl > /dev/null \
	  || { rm -f $@; tail -20 $(PARTITION_LOGS)/floorplan.log; exit 1; }

$(PARTITION_BUILD)/place.odb: $(PARTITION_BUILD)/place.stamp
	@mkdir -p $(PARTITION_LOGS)
	$(PARTITION_ENV) openroad -no_init -exit -log $(PARTITION_LOGS)/place.log $(PARTITION_FLOW)/partition_place.tcl > /dev/null \
	  || { rm -f $@; tail -20 $(PARTITION_LOGS)/place.log; exit 1; }
	@cat $(PARTITION_REPORTS)/place_summary.txt

$(PARTITION_REPORTS)/%.png: $(PARTITION_BUILD)/%.odb $(PARTITION_FLOW)/partition_image.tcl
	PARTITION_IMAGE_DB=$< PARTITION_IMAGE=$@ $(PARTITION_IMAGE_RUN) > $(PARTITION_LOGS)/$*_image.log 2>&1 \
	  || { rm -f $@; tail -5 $(PARTITION_LOGS)/$*_image.log; exit 1; }

# Floorplan and scan rules on the placed design, then the known bad cases, each of which must fail
PARTITION_CHECK := openroad -no_init -exit $(PARTITION_ROOT)/scripts/check_floorplan.tcl

partition-check: $(PARTITION_BUILD)/place.odb partition-check-bad
	CHECK_DB=$(PARTITION_BUILD)/place.odb CHECK_SETTINGS=$(PARTITION_SETTINGS) $(PARTITION_CHECK)

partition-check-bad: $(PARTITION_BUILD)/place.odb
	@mkdir -p $(PARTITION_BUILD)/cases
	CASE_DB=$(PARTITION_BUILD)/place.odb CASE_DEF=$(PARTITION_BUILD)/cases/misoriented.def CHECK_SETTINGS=$(PARTITION_SETTINGS) \
	  openroad -no_init -exit $(PARTITION_ROOT)/tests/cases/floorplan_misoriented.tcl > $(PARTITION_LOGS)/case_generate.log 2>&1
	CASE_DB=$(PARTITION_BUILD)/place.odb CASE_DEF=$(PARTITION_BUILD)/cases/strap_edge.def CHECK_SETTINGS=$(PARTITION_SETTINGS) \
	  openroad -no_init -exit $(PARTITION_ROOT)/tests/cases/floorplan_strap_edge.tcl > $(PARTITION_LOGS)/case_generate_strap.log 2>&1
	@for case in misoriented strap_edge layer; do \
	  if [ $$case = misoriented ] || [ $$case = strap_edge ]; then \
	    env="CHECK_DEF=$(PARTITION_BUILD)/cases/$$case.def CHECK_SETTINGS=$(PARTITION_SETTINGS)"; \
	  else \
	    env="CHECK_DB=$(PARTITION_BUILD)/place.odb CHECK_SETTINGS=$(PARTITION_ROOT)/tests/cases/floorplan_layer_settings.tcl"; \
	  fi; \
	  if env $$env $(PARTITION_CHECK) > $(PARTITION_LOGS)/case_$$case.log 2>&1; then \
	    echo "check_floorplan passed the bad case $$case"; exit 1; \
	  else \
	    echo "check_floorplan rejects the bad case $$case: $$(grep -m1 'FAIL' $(PARTITION_LOGS)/case_$$case.log)"; \
	  fi; \
	done

partition-clean:
	rm -rf $(PARTITION_BUILD)

# mirror_partition from the placed database to GDS and hand-off views

PARTITION_VIEWS ?= $(PARTITION_ROOT)/build/views
PARTITION_MODEL_SDC ?= $(PARTITION_ROOT)/flow/top/partition_model.sdc
PARTITION_STAGE_COMMON = $(PARTITION_SETTINGS) $(PARTITION_SDC) $(PARTITION_FLOW)/partition_checks.tcl $(PARTITION_FLOW)/partition_timing.tcl

PARTITION_STITCH_INPUTS = $(PARTITION_BUILD)/place.odb $(PARTITION_STAGE_COMMON) $(PARTITION_FLOW)/partition_stitch.tcl
PARTITION_CTS_INPUTS = $(PARTITION_BUILD)/stitch.odb $(PARTITION_STAGE_COMMON) $(PARTITION_FLOW)/partition_cts.tcl \
  $(PARTITION_FLOW)/partition_test_hold.tcl $(PARTITION_FLOW)/partition_modes.tcl
PARTITION_ROUTE_INPUTS = $(PARTITION_BUILD)/cts.odb $(PARTITION_STAGE_COMMON) $(PARTITION_FLOW)/partition_route.tcl
PARTITION_FINAL_INPUTS = $(PARTITION_BUILD)/route.odb $(PARTITION_STAGE_COMMON) $(PARTITION_FLOW)/partition_final.tcl \
  $(PARTITION_FLOW)/partition_gds.py $(PARTITION_FLOW)/partition_modes.tcl
PARTITION_VIEWS_INPUTS = $(PARTITION_BUILD)/final.odb $(PARTITION_BUILD)/final.v $(PARTITION_SETTINGS) $(PARTITION_MODEL_SDC) \
  $(PARTITION_FLOW)/partition_checks.tcl $(PARTITION_FLOW)/partition_timing.tcl $(PARTITION_FLOW)/partition_views.tcl $(PARTITION_FLOW)/partition_model.tcl \
  $(PARTITION_SDC) $(PARTITION_FLOW)/model_ocv.tcl $(PARTITION_FLOW)/model_ocv.py

PARTITION_MODES_RUN = $(PARTITION_ENV) openroad -no_init -exit $(PARTITION_FLOW)/partition_modes.tcl

.PHONY: partition-stitch partition-cts partition-route partition-final partition-views

partition-stitch: $(PARTITION_BUILD)/stitch.odb
partition-cts: $(PARTITION_BUILD)/cts.odb
partition-route: $(PARTITION_BUILD)/route.odb $(PARTITION_REPORTS)/route.png
partition-final: $(PARTITION_BUILD)/final.gds
partition-views: $(PARTITION_VIEWS)/mirror_partition.lef

$(PARTITION_BUILD)/stitch.stamp: $(PARTITION_BUILD)/place.odb partition-inputs-changed
	$(call partition_stamp,$(PARTITION_STITCH_INPUTS))

$(PARTITION_BUILD)/cts.stamp: $(PARTITION_BUILD)/stitch.odb partition-inputs-changed
	$(call partition_stamp,$(PARTITION_CTS_INPUTS))

$(PARTITION_BUILD)/route.stamp: $(PARTITION_BUILD)/cts.odb partition-inputs-changed
	$(call partition_stamp,$(PARTITION_ROUTE_INPUTS))

$(PARTITION_BUILD)/final.stamp: $(PARTITION_BUILD)/route.odb partition-inputs-changed
	$(call partition_stamp,$(PARTITION_FINAL_INPUTS))

$(PARTITION_BUILD)/views.stamp: $(PARTITION_BUILD)/final.gds partition-inputs-changed
	$(call partition_stamp,$(PARTITION_VIEWS_INPUTS))

# Stitching also writes scan_chains.txt and scan.v
$(PARTITION_BUILD)/stitch.odb: $(PARTITION_BUILD)/stitch.stamp
	@mkdir -p $(PARTITION_LOGS)
	$(PARTITION_ENV) openroad -no_init -exit -log $(PARTITION_LOGS)/stitch.log $(PARTITION_FLOW)/partition_stitch.tcl > /dev/null \
	  || { rm -f $@; tail -20 $(PARTITION_LOGS)/stitch.log; exit 1; }
	@grep '^stitch:' $(PARTITION_LOGS)/stitch.log
	@cat $(PARTITION_REPORTS)/stitch_summary.txt

# The tree is repaired in the flow's mode, then hold in capture mode, then it is reported in shift and capture
$(PARTITION_BUILD)/cts.odb: $(PARTITION_BUILD)/cts.stamp
	@mkdir -p $(PARTITION_LOGS)
	$(PARTITION_ENV) openroad -no_init -exit -log $(PARTITION_LOGS)/cts.log $(PARTITION_FLOW)/partition_cts.tcl > /dev/null \
	  || { rm -f $@; tail -20 $(PARTITION_LOGS)/cts.log; exit 1; }
	@cat $(PARTITION_REPORTS)/cts_summary.txt
	MODE_DB=$@ $(PARTITION_ENV) openroad -no_init -exit -log $(PARTITION_LOGS)/cts_test_hold.log $(PARTITION_FLOW)/partition_test_hold.tcl > /dev/null \
	  || { rm -f $@; tail -20 $(PARTITION_LOGS)/cts_test_hold.log; exit 1; }
	for mode in shift capture; do \
	  MODE_DB=$@ MODE_STAGE=cts SIGNOFF_MODE=$$mode $(PARTITION_MODES_RUN) > $(PARTITION_LOGS)/cts_$$mode.log 2>&1 \
	    || { rm -f $@; tail -20 $(PARTITION_LOGS)/cts_$$mode.log; exit 1; }; \
	  cat $(PARTITION_REPORTS)/cts_$${mode}_summary.txt; \
	done

$(PARTITION_BUILD)/route.odb: $(PARTITION_BUILD)/route.stamp
	@mkdir -p $(PARTITION_LOGS)
	$(PARTITION_ENV) openroad -no_init -exit -log $(PARTITION_LOGS)/route.log $(PARTITION_FLOW)/partition_route.tcl > /dev/null \
	  || { rm -f $@; tail -20 $(PARTITION_LOGS)/route.log; exit 1; }
	@cat $(PARTITION_REPORTS)/global_route_summary.txt $(PARTITION_REPORTS)/route_summary.txt

# Fill, extraction and the final database, netlist, DEF, SPEF of each corner and GDS, then shift and capture timing
$(PARTITION_BUILD)/final.gds: $(PARTITION_BUILD)/final.stamp
	@mkdir -p $(PARTITION_LOGS)
	$(PARTITION_ENV) openroad -no_init -exit -log $(PARTITION_LOGS)/final.log $(PARTITION_FLOW)/partition_final.tcl > /dev/null \
	  || { rm -f $@; tail -20 $(PARTITION_LOGS)/final.log; exit 1; }
	@cat $(PARTITION_REPORTS)/final_summary.txt
	for mode in shift capture; do \
	  MODE_DB=$(PARTITION_BUILD)/final.odb MODE_STAGE=final SIGNOFF_MODE=$$mode $(PARTITION_MODES_RUN) > $(PARTITION_LOGS)/final_$$mode.log 2>&1 \
	    || { rm -f $@; tail -20 $(PARTITION_LOGS)/final_$$mode.log; exit 1; }; \
	  cat $(PARTITION_REPORTS)/final_$${mode}_summary.txt; \
	done

$(PARTITION_BUILD)/final.odb $(PARTITION_BUILD)/final.v: $(PARTITION_BUILD)/final.gds
	@test -f $@

# Views for the top: abstract, netlist and SPEF in one session, then one Liberty model per corner
$(PARTITION_VIEWS)/mirror_partition.lef: $(PARTITION_BUILD)/views.stamp
	@mkdir -p $(PARTITION_LOGS) $(PARTITION_VIEWS)
	$(PARTITION_ENV) PARTITION_VIEWS=$(PARTITION_VIEWS) openroad -no_init -exit -log $(PARTITION_LOGS)/views.log \
	  $(PARTITION_FLOW)/partition_views.tcl > /dev/null \
	  || { rm -f $@; tail -20 $(PARTITION_LOGS)/views.log; exit 1; }
	for corner in ss tt ff; do \
	  $(PARTITION_ENV) PARTITION_VIEWS=$(PARTITION_VIEWS) PARTITION_MODEL_SDC=$(PARTITION_MODEL_SDC) MODEL_CORNER=$$corner \
	    openroad -no_init -exit -log $(PARTITION_LOGS)/model_$$corner.log $(PARTITION_FLOW)/partition_model.tcl > /dev/null \
	    || { rm -f $@; tail -20 $(PARTITION_LOGS)/model_$$corner.log; exit 1; }; \
	done
	@ls -l $(PARTITION_VIEWS)

# The models' OCV step on a small model: its costs must land, and a pin without one must fail
.PHONY: model-ocv-check
model-ocv-check:
	@mkdir -p $(PARTITION_BUILD)/cases
	python3 $(PARTITION_FLOW)/model_ocv.py $(PARTITION_ROOT)/tests/cases/model_ocv_small.lib \
	  $(PARTITION_ROOT)/tests/cases/model_ocv_small.csv $(PARTITION_BUILD)/cases/model_ocv_small.lib
	@if python3 $(PARTITION_FLOW)/model_ocv.py $(PARTITION_ROOT)/tests/cases/model_ocv_small.lib \
	  $(PARTITION_ROOT)/tests/cases/model_ocv_missing.csv $(PARTITION_BUILD)/cases/model_ocv_missing.lib; then \
	  echo "model-ocv-check: a pin without a cost passed"; exit 1; \
	else echo "model-ocv-check: a pin without a cost fails, as it must"; fi
