# Hand-off views of mirror_partition and mirror_top, included by the Makefile or run with make -f flow/handoff.mk

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_PARTITION_BUILD ?= build/partition
HANDOFF_PARTITION_VIEWS ?= build/views
HANDOFF_TOP_BUILD ?= build/top
HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 2
# Sessions on the top's database run one at a time, and each starts only with this much
# memory available, because the machine also carries the top's other jobs.
HANDOFF_TOP_MEMORY_GB ?= 16

HANDOFF_FLOW := $(HANDOFF_ROOT)/flow
HANDOFF_PARTITION_OUT := $(HANDOFF_OUT)/partition
HANDOFF_TOP_OUT := $(HANDOFF_OUT)/top
HANDOFF_STAMPS := $(HANDOFF_OUT)/stamps
HANDOFF_LOGS := $(HANDOFF_OUT)/logs
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift capture
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_PARTITION_ENV := PARTITION_SETTINGS=$(HANDOFF_FLOW)/handoff/partition_settings.tcl \
  PARTITION_BUILD=$(abspath $(HANDOFF_PARTITION_BUILD)) PARTITION_VIEWS=$(abspath $(HANDOFF_PARTITION_OUT)) \
  HANDOFF_THREADS=$(HANDOFF_THREADS)
HANDOFF_TOP_ENV := TOP_SETTINGS=$(HANDOFF_FLOW)/top/settings.tcl TOP_THREADS=$(HANDOFF_THREADS) \
  HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(abspath $(HANDOFF_TOP_BUILD))/final.odb
HANDOFF_TOP_SESSION := $(HANDOFF_FLOW)/handoff/top_session.sh $(HANDOFF_OUT)/top_session.lock $(HANDOFF_TOP_MEMORY_GB)

.PHONY: handoff handoff-partition handoff-top handoff-check handoff-check-bad handoff-inputs handoff-clean

handoff: handoff-partition handoff-top

# Content stamps
# As in the stage flows, a stamp holds the hash of its inputs and is rewritten only
# when that hash changes. Each level's databases are hashed once into a digest, which
# the other stamps of that level read in their place.
handoff-inputs:

define handoff_stamp
$(HANDOFF_STAMPS)/$(1): handoff-inputs $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "handoff $(1): inputs changed"; fi
endef

# Session runner: log, run time and peak memory, and the log's tail on failure
define handoff_run
	@mkdir -p $(HANDOFF_LOGS)
	@echo "$(1) started"; \
	if /usr/bin/time -f '%e %M' -o $(HANDOFF_LOGS)/$(1).time env $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; then \
	  read seconds kilobytes < $(HANDOFF_LOGS)/$(1).time; \
	  echo "$(1) $${seconds%.*} s, peak $$(( kilobytes / 1024 )) MB" | tee -a $(HANDOFF_LOGS)/times.txt; \
	else \
	  tail -n 30 $(HANDOFF_LOGS)/$(1).log; echo "$(1) failed, log in $(HANDOFF_LOGS)/$(1).log"; exit 1; \
	fi
endef

# mirror_partition

HANDOFF_PARTITION_DATABASE := $(addprefix $(HANDOFF_PARTITION_BUILD)/,final.odb final.v final.gds \
  $(foreach corner,$(HANDOFF_CORNERS),final_$(corner).spef))
HANDOFF_PARTITION_SCRIPTS := $(HANDOFF_FLOW)/partition_settings.tcl $(HANDOFF_FLOW)/handoff/partition_settings.tcl
HANDOFF_PARTITION_MODEL_SDC := $(HANDOFF_FLOW)/top/partition_model.sdc
HANDOFF_PARTITION_VIEWS_OUT := $(HANDOFF_PARTITION_OUT)/mirror_partition.lef $(HANDOFF_PARTITION_OUT)/mirror_partition.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION_OUT)/mirror_partition_$(corner).spef)
HANDOFF_PARTITION_FILES := $(HANDOFF_PARTITION_OUT)/mirror_partition.gds $(HANDOFF_PARTITION_VIEWS_OUT) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION_OUT)/mirror_partition_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_PARTITION_OUT)/mirror_partition_$(mode).sdc) \
  $(HANDOFF_PARTITION_OUT)/mirror_partition.chains

handoff-partition: $(HANDOFF_PARTITION_OUT)/manifest.txt

$(eval $(call handoff_stamp,partition_database,$(HANDOFF_PARTITION_DATABASE)))
$(eval $(call handoff_stamp,partition_views,$(HANDOFF_STAMPS)/partition_database $(HANDOFF_PARTITION_SCRIPTS) \
  $(HANDOFF_FLOW)/partition_views.tcl))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_stamp,partition_model_$(corner),$(HANDOFF_STAMPS)/partition_database \
  $(HANDOFF_PARTITION_SCRIPTS) $(HANDOFF_PARTITION_MODEL_SDC) $(HANDOFF_FLOW)/partition_model.tcl \
  $(HANDOFF_FLOW)/partition_checks.tcl $(HANDOFF_FLOW)/partition_timing.tcl $(HANDOFF_ROOT)/constraints/mirror_partition.sdc \
  $(HANDOFF_FLOW)/model_ocv.tcl $(HANDOFF_FLOW)/model_ocv.py)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_stamp,partition_sdc_$(mode),$(HANDOFF_STAMPS)/partition_database \
  $(HANDOFF_FLOW)/partition_settings.tcl $(HANDOFF_ROOT)/constraints/mirror_partition.sdc \
  $(HANDOFF_FLOW)/handoff/mode_sdc.tcl $(HANDOFF_ROOT)/scripts/layout_common.tcl)))

$(HANDOFF_PARTITION_OUT)/mirror_partition.gds: $(HANDOFF_STAMPS)/partition_database
	@mkdir -p $(@D)
	cp $(HANDOFF_PARTITION_BUILD)/final.gds $@

# Abstract with the reserved M6 bands, netlist and SPEF, written by the partition's own views script
$(HANDOFF_PARTITION_OUT)/mirror_partition.lef: $(HANDOFF_STAMPS)/partition_views
	@mkdir -p $(@D)
	$(call handoff_run,partition_views,$(HANDOFF_PARTITION_ENV) $(HANDOFF_OPENROAD) $(HANDOFF_FLOW)/partition_views.tcl)

$(filter-out %.lef,$(HANDOFF_PARTITION_VIEWS_OUT)): $(HANDOFF_PARTITION_OUT)/mirror_partition.lef
	@test -f $@

# One session a corner
$(HANDOFF_PARTITION_OUT)/mirror_partition_%.lib: $(HANDOFF_STAMPS)/partition_model_%
	@mkdir -p $(@D)
	$(call handoff_run,partition_model_$*,$(HANDOFF_PARTITION_ENV) PARTITION_MODEL_SDC=$(HANDOFF_PARTITION_MODEL_SDC) \
	  PARTITION_SDC=$(HANDOFF_ROOT)/constraints/mirror_partition.sdc MODEL_CORNER=$* $(HANDOFF_OPENROAD) \
	  $(HANDOFF_FLOW)/partition_model.tcl)

# One session a mode
$(HANDOFF_PARTITION_OUT)/mirror_partition_%.sdc: $(HANDOFF_STAMPS)/partition_sdc_%
	$(call handoff_run,partition_sdc_$*,HANDOFF_LEVEL=partition HANDOFF_MODE=$* HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  HANDOFF_DB=$(HANDOFF_PARTITION_BUILD)/final.odb HANDOFF_SPEF=$(HANDOFF_PARTITION_BUILD)/final_ss.spef \
	  HANDOFF_OUTPUT=$@ $(HANDOFF_OPENROAD) $(HANDOFF_FLOW)/handoff/mode_sdc.tcl)

# Scan chain definitions
# Written by the shift simulation's generator from the final netlist, the stitch's chain
# list and the SDC. The top's file takes each partition's chains from the partition's file.
HANDOFF_CHAINS := $(abspath $(HANDOFF_OUT))/chains
HANDOFF_CHAIN_MAKE := $(MAKE) --no-print-directory -f $(HANDOFF_ROOT)/scripts/sim_checks.mk SIM_OUT=$(HANDOFF_CHAINS) \
  CHAIN_DEFINITIONS=$(HANDOFF_CHAINS) PARTITION_NETLISTS=$(abspath $(HANDOFF_PARTITION_BUILD)) \
  TOP_NETLISTS=$(abspath $(HANDOFF_TOP_BUILD))

HANDOFF_CHAIN_SCRIPTS := $(HANDOFF_ROOT)/scripts/chain_definitions.py $(HANDOFF_ROOT)/scripts/scan_shift.py
$(eval $(call handoff_stamp,partition_chains,$(HANDOFF_STAMPS)/partition_database $(HANDOFF_PARTITION_BUILD)/scan_chains.txt \
  $(HANDOFF_ROOT)/constraints/mirror_partition.sdc $(HANDOFF_CHAIN_SCRIPTS)))
$(eval $(call handoff_stamp,top_chains,$(HANDOFF_STAMPS)/top_database $(HANDOFF_TOP_BUILD)/scan_chains.txt \
  $(HANDOFF_ROOT)/constraints/mirror_top.sdc $(HANDOFF_CHAIN_SCRIPTS)))

$(HANDOFF_PARTITION_OUT)/mirror_partition.chains: $(HANDOFF_STAMPS)/partition_chains
	@mkdir -p $(@D)
	rm -f $(HANDOFF_CHAINS)/mirror_partition.chains
	$(HANDOFF_CHAIN_MAKE) $(HANDOFF_CHAINS)/mirror_partition.chains
	cp $(HANDOFF_CHAINS)/mirror_partition.chains $@

$(HANDOFF_TOP_OUT)/mirror_top.chains: $(HANDOFF_STAMPS)/top_chains $(HANDOFF_PARTITION_OUT)/mirror_partition.chains
	@mkdir -p $(@D)
	rm -f $(HANDOFF_CHAINS)/mirror_top.chains
	$(HANDOFF_CHAIN_MAKE) $(HANDOFF_CHAINS)/mirror_top.chains
	cp $(HANDOFF_CHAINS)/mirror_top.chains $@

# ASAP7 has one set of extraction rules, so the three SPEF files of a level are the same extraction.
define handoff_manifest
	@{ echo "# $(1) hand-off views"; \
	  echo "# One RC rule set (rcx_patterns.rules) serves every corner, so the SPEF files of SS, TT and FF are one extraction."; \
	  printf '%-32s %12s  %s\n' file bytes source; \
	  $(foreach entry,$(2),printf '%-32s %12s  %s\n' $(notdir $(firstword $(subst |, ,$(entry)))) \
	    $$(stat -c %s $(firstword $(subst |, ,$(entry)))) '$(subst +, ,$(lastword $(subst |, ,$(entry))))';) \
	} > $@.new
	@mv $@.new $@
	@cat $@
endef

HANDOFF_PARTITION_SOURCE := $(HANDOFF_PARTITION_BUILD)/final.odb
HANDOFF_PARTITION_MANIFEST := \
  $(HANDOFF_PARTITION_OUT)/mirror_partition.gds|$(HANDOFF_PARTITION_BUILD)/final.gds \
  $(HANDOFF_PARTITION_OUT)/mirror_partition.lef|$(HANDOFF_PARTITION_SOURCE) \
  $(HANDOFF_PARTITION_OUT)/mirror_partition.v|$(HANDOFF_PARTITION_BUILD)/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION_OUT)/mirror_partition_$(corner).lib|$(HANDOFF_PARTITION_SOURCE)+and+final_$(corner).spef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION_OUT)/mirror_partition_$(corner).spef|$(HANDOFF_PARTITION_BUILD)/final_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_PARTITION_OUT)/mirror_partition_$(mode).sdc|$(HANDOFF_PARTITION_SOURCE)+and+final_ss.spef) \
  $(HANDOFF_PARTITION_OUT)/mirror_partition.chains|$(HANDOFF_PARTITION_BUILD)/final.v+and+scan_chains.txt

$(HANDOFF_PARTITION_OUT)/manifest.txt: $(HANDOFF_PARTITION_FILES)
	$(call handoff_manifest,mirror_partition,$(HANDOFF_PARTITION_MANIFEST))

# mirror_top

HANDOFF_TOP_DATABASE := $(addprefix $(HANDOFF_TOP_BUILD)/,final.odb final.v final.gds)
HANDOFF_TOP_SCRIPTS := $(HANDOFF_FLOW)/top/settings.tcl
HANDOFF_TOP_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_OUT)/mirror_top_$(corner).spef)
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP_OUT)/,mirror_top.gds mirror_top.lef mirror_top.v) $(HANDOFF_TOP_SPEF) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_OUT)/mirror_top_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP_OUT)/mirror_top_$(mode).sdc) \
  $(HANDOFF_TOP_OUT)/mirror_top.chains

handoff-top: $(HANDOFF_TOP_OUT)/manifest.txt

$(eval $(call handoff_stamp,top_database,$(HANDOFF_TOP_DATABASE)))
$(eval $(call handoff_stamp,top_lef,$(HANDOFF_STAMPS)/top_database $(HANDOFF_TOP_SCRIPTS) $(HANDOFF_FLOW)/handoff/top_lef.tcl))
$(eval $(call handoff_stamp,top_extract,$(HANDOFF_STAMPS)/top_database $(HANDOFF_PARTITION_VIEWS)/mirror_partition_tt.lib \
  $(HANDOFF_ROOT)/scripts/extract_parasitics.tcl $(HANDOFF_ROOT)/scripts/layout_common.tcl $(HANDOFF_FLOW)/partition_settings.tcl))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_stamp,top_model_$(corner),$(HANDOFF_STAMPS)/top_database \
  $(HANDOFF_TOP_OUT)/mirror_top_$(corner).spef $(HANDOFF_PARTITION_VIEWS)/mirror_partition_$(corner).lib $(HANDOFF_TOP_SCRIPTS) \
  $(HANDOFF_FLOW)/handoff/top_model.tcl $(HANDOFF_FLOW)/handoff/top_model.sdc $(HANDOFF_ROOT)/constraints/mirror_top.sdc \
  $(HANDOFF_FLOW)/model_ocv.tcl $(HANDOFF_FLOW)/model_ocv.py)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_stamp,top_sdc_$(mode),$(HANDOFF_STAMPS)/top_database \
  $(HANDOFF_TOP_OUT)/mirror_top_ss.spef $(HANDOFF_PARTITION_VIEWS)/mirror_partition_ss.lib $(HANDOFF_FLOW)/partition_settings.tcl \
  $(HANDOFF_ROOT)/constraints/mirror_top.sdc $(HANDOFF_FLOW)/handoff/mode_sdc.tcl $(HANDOFF_ROOT)/scripts/layout_common.tcl)))

$(HANDOFF_TOP_OUT)/mirror_top.gds $(HANDOFF_TOP_OUT)/mirror_top.v: $(HANDOFF_STAMPS)/top_database
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_BUILD)/final$(suffix $@) $@

$(HANDOFF_TOP_OUT)/mirror_top.lef: $(HANDOFF_STAMPS)/top_lef
	$(call handoff_run,top_lef,$(HANDOFF_TOP_ENV) HANDOFF_OUTPUT=$@ $(HANDOFF_TOP_SESSION) $(HANDOFF_OPENROAD) \
	  $(HANDOFF_FLOW)/handoff/top_lef.tcl)

# Bad case of the abstract's band guard: the final database with the upper row's bands removed
# (tests/cases/top_lef_band_missing.tcl) must be refused. Outside CI, since it needs the top.
.PHONY: handoff-top-lef-bad
handoff-top-lef-bad:
	@test -s $(HANDOFF_TOP_BUILD)/final.odb || { echo "handoff-top-lef-bad: cannot run, no $(HANDOFF_TOP_BUILD)/final.odb"; exit 1; }
	@mkdir -p $(HANDOFF_OUT)/cases
	$(call handoff_run,top_lef_band_missing,HANDOFF_DB=$(abspath $(HANDOFF_TOP_BUILD))/final.odb \
	  HANDOFF_BAD_DB=$(abspath $(HANDOFF_OUT))/cases/band_missing.odb $(HANDOFF_OPENROAD) $(HANDOFF_CASES)/top_lef_band_missing.tcl)
	@if $(HANDOFF_TOP_ENV) HANDOFF_DB=$(abspath $(HANDOFF_OUT))/cases/band_missing.odb HANDOFF_OUTPUT=$(HANDOFF_OUT)/cases/band_missing.lef \
	  $(HANDOFF_OPENROAD) $(HANDOFF_FLOW)/handoff/top_lef.tcl > $(HANDOFF_LOGS)/top_lef_bad.log 2>&1; then \
	  echo "handoff-top-lef-bad: the guard passed the bad case (log $(HANDOFF_LOGS)/top_lef_bad.log)"; exit 1; fi
	@grep -q 'top_lef: no reserved M6 band over' $(HANDOFF_LOGS)/top_lef_bad.log || \
	  { echo "handoff-top-lef-bad: failed for another reason"; tail -3 $(HANDOFF_LOGS)/top_lef_bad.log; exit 1; }
	@grep -m 1 'top_lef: no reserved M6 band over' $(HANDOFF_LOGS)/top_lef_bad.log
	@rm -f $(HANDOFF_OUT)/cases/band_missing.odb
	@echo "handoff-top-lef-bad: rejected as it should be"

# Parasitics by the flow's extraction script, copied to every corner
$(HANDOFF_TOP_OUT)/mirror_top_ss.spef: $(HANDOFF_STAMPS)/top_extract
	@mkdir -p $(@D)
	$(call handoff_run,top_extract,CHECK_LEVEL=top CHECK_DB=$(HANDOFF_TOP_BUILD)/final.odb CHECK_SPEF=$@.new \
	  CHECK_BLOCK_VIEWS=$(HANDOFF_PARTITION_VIEWS) CHECK_THREADS=$(HANDOFF_THREADS) \
	  $(HANDOFF_TOP_SESSION) $(HANDOFF_OPENROAD) $(HANDOFF_ROOT)/scripts/extract_parasitics.tcl)
	mv $@.new $@

$(HANDOFF_TOP_OUT)/mirror_top_tt.spef $(HANDOFF_TOP_OUT)/mirror_top_ff.spef: $(HANDOFF_TOP_OUT)/mirror_top_ss.spef
	cp $< $@

# One session a corner, with the partitions' models of that corner
$(HANDOFF_TOP_OUT)/mirror_top_%.lib: $(HANDOFF_STAMPS)/top_model_%
	$(call handoff_run,top_model_$*,$(HANDOFF_TOP_ENV) HANDOFF_CORNER=$* HANDOFF_OUTPUT=$@ \
	  HANDOFF_BLOCK_LIB=$(HANDOFF_PARTITION_VIEWS)/mirror_partition_$*.lib HANDOFF_SPEF=$(HANDOFF_TOP_OUT)/mirror_top_$*.spef \
	  HANDOFF_MODEL_SDC=$(HANDOFF_FLOW)/handoff/top_model.sdc HANDOFF_TOP_SDC=$(HANDOFF_ROOT)/constraints/mirror_top.sdc \
	  $(HANDOFF_TOP_SESSION) $(HANDOFF_OPENROAD) \
	  $(HANDOFF_FLOW)/handoff/top_model.tcl)

# One session a mode
$(HANDOFF_TOP_OUT)/mirror_top_%.sdc: $(HANDOFF_STAMPS)/top_sdc_%
	$(call handoff_run,top_sdc_$*,$(HANDOFF_TOP_ENV) HANDOFF_LEVEL=top HANDOFF_MODE=$* \
	  HANDOFF_SPEF=$(HANDOFF_TOP_OUT)/mirror_top_ss.spef CHECK_BLOCK_VIEWS=$(HANDOFF_PARTITION_VIEWS) HANDOFF_OUTPUT=$@ \
	  $(HANDOFF_TOP_SESSION) $(HANDOFF_OPENROAD) $(HANDOFF_FLOW)/handoff/mode_sdc.tcl)

HANDOFF_TOP_SOURCE := $(HANDOFF_TOP_BUILD)/final.odb
HANDOFF_TOP_MANIFEST := \
  $(HANDOFF_TOP_OUT)/mirror_top.gds|$(HANDOFF_TOP_BUILD)/final.gds \
  $(HANDOFF_TOP_OUT)/mirror_top.lef|$(HANDOFF_TOP_SOURCE) \
  $(HANDOFF_TOP_OUT)/mirror_top.v|$(HANDOFF_TOP_BUILD)/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_OUT)/mirror_top_$(corner).lib|$(HANDOFF_TOP_SOURCE)+and+mirror_top_$(corner).spef,+$(HANDOFF_PARTITION_VIEWS)/mirror_partition_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_OUT)/mirror_top_$(corner).spef|$(HANDOFF_TOP_SOURCE)+extracted) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP_OUT)/mirror_top_$(mode).sdc|$(HANDOFF_TOP_SOURCE)+and+mirror_top_ss.spef,+$(HANDOFF_PARTITION_VIEWS)/mirror_partition_ss.lib) \
  $(HANDOFF_TOP_OUT)/mirror_top.chains|$(HANDOFF_TOP_BUILD)/final.v+and+scan_chains.txt

$(HANDOFF_TOP_OUT)/manifest.txt: $(HANDOFF_TOP_FILES)
	$(call handoff_manifest,mirror_top,$(HANDOFF_TOP_MANIFEST))

# Checks
# Each level's views are read back in fresh sessions: the LEF against the GDS, and
# every corner's Liberty against the netlist's ports.
HANDOFF_CHECK := $(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/check_views.py

define handoff_check_level
	@mkdir -p $(HANDOFF_LOGS)
	@echo "check_$(1) started"; \
	if /usr/bin/time -f '%e %M' -o $(HANDOFF_LOGS)/check_$(1).time $(HANDOFF_CHECK) --cell $(2) --lef $(3)/$(2).lef \
	  --gds $(3)/$(2).gds --netlist $(3)/$(2).v $(foreach corner,$(HANDOFF_CORNERS),--liberty $(3)/$(2)_$(corner).lib) \
	  > $(HANDOFF_LOGS)/check_$(1).log 2>&1; then echo PASS; else echo FAIL; fi > $(HANDOFF_LOGS)/check_$(1).verdict; \
	grep '^check_views: ' $(HANDOFF_LOGS)/check_$(1).log || tail -n 5 $(HANDOFF_LOGS)/check_$(1).log; \
	echo "check_$(1) $$(tail -n 1 $(HANDOFF_LOGS)/check_$(1).time | cut -d' ' -f1) s, peak $$(( $$(tail -n 1 $(HANDOFF_LOGS)/check_$(1).time | cut -d' ' -f2) / 1024 )) MB"
endef

# Both levels are checked before the verdict, so that one run shows every failure.
handoff-check: handoff
	$(call handoff_check_level,partition,mirror_partition,$(HANDOFF_PARTITION_OUT))
	$(call handoff_check_level,top,mirror_top,$(HANDOFF_TOP_OUT))
	@if grep -q FAIL $(HANDOFF_LOGS)/check_partition.verdict $(HANDOFF_LOGS)/check_top.verdict; then \
	  echo "handoff-check: FAIL"; exit 1; \
	fi
	@echo "handoff-check: PASS"

# Bad cases
# Each must fail on the named item, and the small good case must pass, so that a
# check which rejects everything is caught too.
HANDOFF_CASES := $(HANDOFF_ROOT)/tests/cases
HANDOFF_CASE_OUT := $(HANDOFF_OUT)/cases
HANDOFF_SMALL_GDS := $(HANDOFF_CASE_OUT)/views_small.gds
HANDOFF_SMALL = $(HANDOFF_CHECK) --cell views_small --gds $(HANDOFF_SMALL_GDS) --netlist $(HANDOFF_CASES)/views_small.v

define handoff_expect_failure
	@mkdir -p $(HANDOFF_CASE_OUT)
	@log=$(HANDOFF_CASE_OUT)/$(1).log; \
	if $(3) > $$log 2>&1; then echo "FAIL  $(1): the check passed a bad case (log $$log)"; exit 1; fi; \
	if ! grep -q -- 'FAIL.*$(2)' $$log; then echo "FAIL  $(1): the check failed, but not on '$(2)' (log $$log)"; tail -n 5 $$log; exit 1; fi; \
	echo "pass  $(1) rejected: $$(grep -m 1 -- 'FAIL.*$(2)' $$log)"
endef

define handoff_expect_pass
	@mkdir -p $(HANDOFF_CASE_OUT)
	@log=$(HANDOFF_CASE_OUT)/$(1).log; \
	if ! $(2) > $$log 2>&1; then echo "FAIL  $(1): the check failed a good case (log $$log)"; tail -n 5 $$log; exit 1; fi; \
	echo "pass  $(1) accepted: $$(tail -n 1 $$log)"
endef

$(HANDOFF_SMALL_GDS): $(HANDOFF_CASES)/views_small_gds.py
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) $< $@

handoff-check-bad: $(HANDOFF_SMALL_GDS)
	$(call handoff_expect_pass,views_small,\
	  $(HANDOFF_SMALL) --lef $(HANDOFF_CASES)/views_small.lef --liberty $(HANDOFF_CASES)/views_small.lib)
	$(call handoff_expect_failure,views_size,size,\
	  $(HANDOFF_SMALL) --lef $(HANDOFF_CASES)/views_size.lef --liberty $(HANDOFF_CASES)/views_small.lib)
	$(call handoff_expect_failure,views_pin_missing,pins.*data_in\[3\],\
	  $(HANDOFF_SMALL) --lef $(HANDOFF_CASES)/views_pin_missing.lef --liberty $(HANDOFF_CASES)/views_small.lib)
	$(call handoff_expect_failure,views_unparsed,cannot run.*line 9,\
	  $(HANDOFF_SMALL) --lef $(HANDOFF_CASES)/views_unparsed.lef --liberty $(HANDOFF_CASES)/views_small.lib)
	$(call handoff_expect_failure,views_lib_missing,liberty.*data_out,\
	  $(HANDOFF_SMALL) --lef $(HANDOFF_CASES)/views_small.lef --liberty $(HANDOFF_CASES)/views_lib_missing.lib)
	$(call handoff_expect_failure,views_lib_renamed,liberty.*no netlist port.*clock,\
	  $(HANDOFF_SMALL) --lef $(HANDOFF_CASES)/views_small.lef --liberty $(HANDOFF_CASES)/views_lib_renamed.lib)
	$(call handoff_expect_failure,views_lib_direction,liberty.*direction.*data_out input against output,\
	  $(HANDOFF_SMALL) --lef $(HANDOFF_CASES)/views_small.lef --liberty $(HANDOFF_CASES)/views_lib_direction.lib)
	$(call handoff_expect_failure,views_lib_broken,cannot run.*views_lib_broken.lib,\
	  $(HANDOFF_SMALL) --lef $(HANDOFF_CASES)/views_small.lef --liberty $(HANDOFF_CASES)/views_lib_broken.lib)
	$(call handoff_expect_failure,views_lib_absent,cannot run.*views_absent.lib,\
	  $(HANDOFF_SMALL) --lef $(HANDOFF_CASES)/views_small.lef --liberty $(HANDOFF_CASES)/views_absent.lib)

handoff-clean:
	rm -rf $(HANDOFF_OUT)
