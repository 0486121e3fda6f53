# Layout and timing checks of both levels, run as make -f scripts/layout_checks.mk TARGET

SHELL := /bin/bash
LAYOUT_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
LAYOUT_ROOT := $(abspath $(dir $(LAYOUT_MAKEFILE))/..)
LAYOUT_OUT ?= $(LAYOUT_ROOT)/build/checks_layout
LAYOUT_THREADS ?= 3
LAYOUT_LIMITS ?= $(LAYOUT_ROOT)/scripts/layout_limits.tcl
LAYOUT_SCRIPTS := $(LAYOUT_ROOT)/scripts
CASES := $(LAYOUT_ROOT)/tests/cases

# Inputs, the final databases by default
LAYOUT_PARTITION_DB ?= $(LAYOUT_ROOT)/build/partition/final.odb
LAYOUT_PARTITION_NETLIST ?= $(LAYOUT_ROOT)/build/partition/final.v
LAYOUT_PARTITION_SPEF ?= $(LAYOUT_ROOT)/build/partition/final_ss.spef
LAYOUT_TOP_DB ?= $(LAYOUT_ROOT)/build/top/final.odb
LAYOUT_TOP_NETLIST ?= $(LAYOUT_ROOT)/build/top/final.v
LAYOUT_TOP_SPEF ?= $(LAYOUT_OUT)/top/$(LAYOUT_PARASITICS).spef
LAYOUT_TOP_SOURCES ?= $(LAYOUT_ROOT)/build/top/reports/power_sources.toml
LAYOUT_PARASITICS ?= extract

# The top's database is built on the partition's released views once all four exist,
# and on its own abstract before that.
LAYOUT_RELEASED_VIEWS := $(LAYOUT_ROOT)/build/views/mirror_partition.lef \
  $(foreach corner,ss tt ff,$(LAYOUT_ROOT)/build/views/mirror_partition_$(corner).lib)
ifeq ($(words $(wildcard $(LAYOUT_RELEASED_VIEWS))),4)
LAYOUT_BLOCK_VIEWS ?= $(LAYOUT_ROOT)/build/views
else
LAYOUT_BLOCK_VIEWS ?= $(LAYOUT_ROOT)/build/top/abstract
endif

# Each session uses up to LAYOUT_THREADS threads, so the checks run one at a time.
.NOTPARALLEL:

# SPEF files that this fragment extracts itself are made first
PARTITION_SPEF_RULE = $(filter $(LAYOUT_OUT)/%,$(LAYOUT_PARTITION_SPEF))
TOP_SPEF_RULE = $(filter $(LAYOUT_OUT)/%,$(LAYOUT_TOP_SPEF))

LAYOUT_ENV = CHECK_LIMITS=$(LAYOUT_LIMITS) CHECK_THREADS=$(LAYOUT_THREADS)
LAYOUT_OPENROAD := openroad -no_init -exit
LAYOUT_STA := sta -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

.PHONY: check-layout check-cells-partition check-cells-top check-clock-partition check-clock-top \
        check-flat-timing check-ir-shift-partition check-ir-shift-top check-shift-hold check-layout-bad

check-layout: check-cells-partition check-cells-top check-clock-partition check-clock-top \
              check-flat-timing check-ir-shift-partition check-ir-shift-top check-shift-hold

# Runner
# Every check runs afresh and leaves its log, so a stale report can never pass.
# Arguments: name, log, command.
define layout_run
	@mkdir -p $(dir $(2))
	@echo "$(1) started"; start=$$(date +%s); \
	if $(3) > $(2) 2>&1; then \
	  grep -E '^[a-z_]+: (ok|report)' $(2); \
	  echo "$(1) passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -E 'FAIL|cannot run|^Error' $(2) | head -20; \
	  echo "$(1) failed after $$(( $$(date +%s) - start )) s, log in $(2)"; exit 1; \
	fi
endef

# Partition runs whose report the top reads. The report is written even when a rule
# fails, so the top can still run. The verdict is taken from the report afterwards,
# and a check that could not run leaves no report and stops here.
# Arguments: name, log, report, command.
define layout_report
	@mkdir -p $(dir $(2))
	@rm -f $(3)
	@echo "$(1) started"; start=$$(date +%s); \
	$(4) > $(2) 2>&1; \
	grep -E '^[a-z_]+: (ok|report|FAIL)' $(2) | cut -c1-400; \
	if [ ! -s $(3) ]; then \
	  grep -E 'cannot run|^Error' $(2) | head -5; \
	  echo "$(1) could not run, log in $(2)"; exit 1; \
	fi; \
	echo "$(1) ran in $$(( $$(date +%s) - start )) s"
endef

define layout_verdict
	@if grep -q ': FAIL' $(2); then echo "$(1) failed, report in $(2)"; exit 1; else echo "$(1) passed"; fi
endef

# Bad case runner: the check must fail, and on the rule named in the pattern.
# Arguments: name, log, pattern, command.
define layout_bad
	@mkdir -p $(dir $(2))
	@if $(4) > $(2) 2>&1; then \
	  echo "$(1): the check passed a bad input, log in $(2)"; exit 1; \
	elif grep -q -E 'FAIL.*$(3)' $(2); then \
	  echo "$(1): rejected as expected: $$(grep -m1 -E 'FAIL.*$(3)' $(2) | cut -c1-200)"; \
	else \
	  grep -E 'FAIL|cannot run|^Error' $(2) | head -5; \
	  echo "$(1): the check failed, but not on the rule it is meant to catch, log in $(2)"; exit 1; \
	fi
endef

# Parasitics
# The partition's flow writes its own SPEF, the top's final stage writes none, so it is
# extracted here. A missing database leaves the rule without a prerequisite, and the
# script then stops on it by name.
.DELETE_ON_ERROR:

.PHONY: FORCE
FORCE:

$(LAYOUT_OUT)/top/$(LAYOUT_PARASITICS).spef: $(wildcard $(LAYOUT_TOP_DB))
	$(call layout_run,extract top,$(LAYOUT_OUT)/top/extract.log,$(LAYOUT_ENV) CHECK_LEVEL=top CHECK_DB=$(LAYOUT_TOP_DB) \
	  CHECK_BLOCK_VIEWS=$(LAYOUT_BLOCK_VIEWS) CHECK_SPEF=$@ CHECK_PARASITICS=$(LAYOUT_PARASITICS) \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/extract_parasitics.tcl)

$(LAYOUT_OUT)/partition/$(LAYOUT_PARASITICS).spef: $(wildcard $(LAYOUT_PARTITION_DB))
	$(call layout_run,extract partition,$(LAYOUT_OUT)/partition/extract.log,$(LAYOUT_ENV) CHECK_LEVEL=partition \
	  CHECK_DB=$(LAYOUT_PARTITION_DB) CHECK_SPEF=$@ CHECK_PARASITICS=$(LAYOUT_PARASITICS) \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/extract_parasitics.tcl)

# Cells
check-cells-partition:
	$(call layout_run,check-cells-partition,$(LAYOUT_OUT)/partition/cells.log,$(LAYOUT_ENV) CHECK_LEVEL=partition \
	  CHECK_DB=$(LAYOUT_PARTITION_DB) CHECK_REPORT=$(LAYOUT_OUT)/partition/cells.txt \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/check_cells.tcl)

check-cells-top:
	$(call layout_run,check-cells-top,$(LAYOUT_OUT)/top/cells.log,$(LAYOUT_ENV) CHECK_LEVEL=top \
	  CHECK_DB=$(LAYOUT_TOP_DB) CHECK_PARTITION_DB=$(LAYOUT_PARTITION_DB) CHECK_BLOCK_VIEWS=$(LAYOUT_BLOCK_VIEWS) \
	  CHECK_REPORT=$(LAYOUT_OUT)/top/cells.txt $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/check_cells.tcl)

# Clock tree
# Skew and insertion at SS and FF, slew judged at TT. The top adds the partition's own
# insertion delay at its clock pins, so the partition's corner runs first.
CLOCK_CORNERS := SS FF TT
CLOCK_TOP_RUNS := $(foreach mode,func shift,$(addprefix check-clock-top-$(mode)-,$(CLOCK_CORNERS)))

# The partition's reports come from a pattern rule, and make would delete them as
# intermediate files at the end of the run.
.SECONDARY: $(foreach corner,$(CLOCK_CORNERS),$(LAYOUT_OUT)/partition/clock_func_$(corner).txt)

check-clock-partition: $(addprefix check-clock-partition-,$(CLOCK_CORNERS))
check-clock-top: $(CLOCK_TOP_RUNS)

$(LAYOUT_OUT)/partition/clock_func_%.txt: FORCE $(PARTITION_SPEF_RULE)
	$(call layout_report,check-clock-partition-$*,$(LAYOUT_OUT)/partition/clock_func_$*.log,$@,$(LAYOUT_ENV) \
	  CHECK_LEVEL=partition CHECK_DB=$(LAYOUT_PARTITION_DB) CHECK_SPEF=$(LAYOUT_PARTITION_SPEF) CHECK_CORNER=$* CHECK_MODE=func \
	  CHECK_REPORT=$@ $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/check_clock_tree.tcl)

check-clock-partition-%: $(LAYOUT_OUT)/partition/clock_func_%.txt
	$(call layout_verdict,$@,$<)

CLOCK_TOP_ENV = $(LAYOUT_ENV) CHECK_LEVEL=top CHECK_DB=$(LAYOUT_TOP_DB) CHECK_SPEF=$(LAYOUT_TOP_SPEF) \
  CHECK_BLOCK_VIEWS=$(LAYOUT_BLOCK_VIEWS)

check-clock-top-func-%: $(LAYOUT_OUT)/partition/clock_func_%.txt $(TOP_SPEF_RULE)
	$(call layout_run,$@,$(LAYOUT_OUT)/top/clock_func_$*.log,$(CLOCK_TOP_ENV) CHECK_CORNER=$* CHECK_MODE=func \
	  CHECK_PARTITION_CLOCK=$(LAYOUT_OUT)/partition/clock_func_$*.txt CHECK_REPORT=$(LAYOUT_OUT)/top/clock_func_$*.txt \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/check_clock_tree.tcl)

check-clock-top-shift-%: $(LAYOUT_OUT)/partition/clock_func_%.txt $(TOP_SPEF_RULE)
	$(call layout_run,$@,$(LAYOUT_OUT)/top/clock_shift_$*.log,$(CLOCK_TOP_ENV) CHECK_CORNER=$* CHECK_MODE=shift \
	  CHECK_PARTITION_CLOCK=$(LAYOUT_OUT)/partition/clock_func_$*.txt CHECK_REPORT=$(LAYOUT_OUT)/top/clock_shift_$*.txt \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/check_clock_tree.tcl)

# Flat timing
# Setup at SS and hold at FF, one corner a session. Both run before the verdict, so
# the summary always holds both.
FLAT_ENV = $(LAYOUT_ENV) CHECK_TOP_NETLIST=$(LAYOUT_TOP_NETLIST) CHECK_TOP_SPEF=$(LAYOUT_TOP_SPEF) \
  CHECK_PARTITION_NETLIST=$(LAYOUT_PARTITION_NETLIST) CHECK_PARTITION_SPEF=$(LAYOUT_PARTITION_SPEF)

check-flat-timing: $(PARTITION_SPEF_RULE) $(TOP_SPEF_RULE)
	@mkdir -p $(LAYOUT_OUT)/flat
	@rm -f $(LAYOUT_OUT)/flat/summary.txt $(LAYOUT_OUT)/flat/summary_*.txt
	@failed=0; for corner in SS FF; do \
	  echo "check-flat-timing $$corner started"; start=$$(date +%s); \
	  if ! $(FLAT_ENV) CHECK_CORNER=$$corner CHECK_REPORT=$(LAYOUT_OUT)/flat/summary_$$corner.txt \
	      $(LAYOUT_STA) $(LAYOUT_SCRIPTS)/flat_timing.tcl > $(LAYOUT_OUT)/flat/flat_$$corner.log 2>&1; then \
	    failed=1; grep -E 'FAIL|cannot run|^Error' $(LAYOUT_OUT)/flat/flat_$$corner.log | head -5; \
	  fi; \
	  echo "check-flat-timing $$corner took $$(( $$(date +%s) - start )) s"; \
	  cat $(LAYOUT_OUT)/flat/summary_$$corner.txt >> $(LAYOUT_OUT)/flat/summary.txt 2>/dev/null; \
	done; \
	cat $(LAYOUT_OUT)/flat/summary.txt 2>/dev/null; \
	if [ $$failed = 1 ]; then echo "check-flat-timing failed, logs in $(LAYOUT_OUT)/flat"; exit 1; fi

# Shift IR drop
# The top draws each partition's power from the partition's own run and adds its drop.
$(LAYOUT_OUT)/partition/shift_ir.txt: FORCE $(PARTITION_SPEF_RULE)
	$(call layout_report,check-ir-shift-partition,$(LAYOUT_OUT)/partition/shift_ir.log,$@,$(LAYOUT_ENV) CHECK_LEVEL=partition \
	  CHECK_DB=$(LAYOUT_PARTITION_DB) CHECK_SPEF=$(LAYOUT_PARTITION_SPEF) CHECK_REPORT=$@ \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/shift_ir.tcl)

check-ir-shift-partition: $(LAYOUT_OUT)/partition/shift_ir.txt
	$(call layout_verdict,$@,$<)

check-ir-shift-top: $(LAYOUT_OUT)/partition/shift_ir.txt $(TOP_SPEF_RULE)
	$(call layout_run,check-ir-shift-top,$(LAYOUT_OUT)/top/shift_ir.log,$(LAYOUT_ENV) CHECK_LEVEL=top \
	  CHECK_DB=$(LAYOUT_TOP_DB) CHECK_SPEF=$(LAYOUT_TOP_SPEF) CHECK_BLOCK_VIEWS=$(LAYOUT_BLOCK_VIEWS) \
	  CHECK_SOURCES=$(LAYOUT_TOP_SOURCES) CHECK_PARTITION_IR=$(LAYOUT_OUT)/partition/shift_ir.txt \
	  CHECK_REPORT=$(LAYOUT_OUT)/top/shift_ir.txt $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/shift_ir.tcl)

# Hold between scan phases
# Shift and capture at SS and FF, one corner a session. All four run before the verdict.
SHIFT_HOLD_RUNS := shift_SS shift_FF capture_SS capture_FF
SHIFT_HOLD_ENV = $(LAYOUT_ENV) CHECK_DB=$(LAYOUT_TOP_DB) CHECK_SPEF=$(LAYOUT_TOP_SPEF) CHECK_BLOCK_VIEWS=$(LAYOUT_BLOCK_VIEWS)

$(LAYOUT_OUT)/shift_hold/%.txt: FORCE $(TOP_SPEF_RULE)
	$(call layout_report,check-shift-hold-$*,$(LAYOUT_OUT)/shift_hold/$*.log,$@,$(SHIFT_HOLD_ENV) \
	  CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) CHECK_REPORT=$@ \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/shift_hold.tcl)

check-shift-hold: $(foreach run,$(SHIFT_HOLD_RUNS),$(LAYOUT_OUT)/shift_hold/$(run).txt)
	@cat $^
	@if grep -q ': FAIL' $^; then echo "$@ failed, reports in $(LAYOUT_OUT)/shift_hold"; exit 1; else echo "$@ passed"; fi

# Bad cases
# Each check is shown to fail once: two databases edited in a scratch session and three
# sets of limits tighter than the specification's.
BAD_OUT := $(LAYOUT_OUT)/cases

BAD_CASES := slvt phase clock-window ir-drop shift-hold flat-slack
.PHONY: check-layout-bad-slvt check-layout-bad-phase check-layout-bad-clock-window check-layout-bad-ir-drop \
        check-layout-bad-shift-hold check-layout-bad-flat-slack

# Every case runs and is judged, even after one fails, and the target fails if any does.
check-layout-bad:
	@failed=""; \
	for case in $(BAD_CASES); do \
	  $(MAKE) --no-print-directory -f $(LAYOUT_MAKEFILE) check-layout-bad-$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "check-layout-bad failed:$$failed (of $(BAD_CASES))"; exit 1; \
	else \
	  echo "check-layout-bad passed: each of the $(words $(BAD_CASES)) cases was rejected on its own rule"; \
	fi

check-layout-bad-slvt: $(PARTITION_SPEF_RULE)
	@mkdir -p $(BAD_OUT)
	CASE_DB=$(LAYOUT_PARTITION_DB) CASE_OUT=$(BAD_OUT)/slvt.odb $(LAYOUT_OPENROAD) $(CASES)/layout_slvt.tcl > $(BAD_OUT)/slvt_make.log 2>&1 \
	  || { tail -5 $(BAD_OUT)/slvt_make.log; echo "slvt: the case could not be built, log in $(BAD_OUT)/slvt_make.log"; exit 1; }
	$(call layout_bad,slvt,$(BAD_OUT)/slvt.log,SLVT,$(LAYOUT_ENV) CHECK_LEVEL=partition CHECK_DB=$(BAD_OUT)/slvt.odb \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/check_cells.tcl)

check-layout-bad-phase:
	@mkdir -p $(BAD_OUT)
	CASE_DB=$(LAYOUT_TOP_DB) CASE_OUT=$(BAD_OUT)/phase.odb $(LAYOUT_OPENROAD) $(CASES)/layout_phase.tcl > $(BAD_OUT)/phase_make.log 2>&1 \
	  || { tail -5 $(BAD_OUT)/phase_make.log; echo "phase: the case could not be built, log in $(BAD_OUT)/phase_make.log"; exit 1; }
	$(call layout_bad,phase,$(BAD_OUT)/phase.log,wrong phase,$(LAYOUT_ENV) CHECK_LEVEL=top CHECK_DB=$(BAD_OUT)/phase.odb \
	  CHECK_PARTITION_DB=$(LAYOUT_PARTITION_DB) CHECK_BLOCK_VIEWS=$(LAYOUT_BLOCK_VIEWS) \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/check_cells.tcl)

check-layout-bad-clock-window: $(PARTITION_SPEF_RULE)
	$(call layout_bad,clock_window,$(BAD_OUT)/clock_window.log,mean arrival,CHECK_LIMITS=$(CASES)/layout_clock_window.tcl \
	  CHECK_THREADS=$(LAYOUT_THREADS) CHECK_LEVEL=partition CHECK_DB=$(LAYOUT_PARTITION_DB) CHECK_SPEF=$(LAYOUT_PARTITION_SPEF) \
	  CHECK_CORNER=SS CHECK_MODE=func $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/check_clock_tree.tcl)

check-layout-bad-ir-drop: $(PARTITION_SPEF_RULE)
	$(call layout_bad,ir_drop,$(BAD_OUT)/ir_drop.log,drops,CHECK_LIMITS=$(CASES)/layout_ir_drop.tcl \
	  CHECK_THREADS=$(LAYOUT_THREADS) CHECK_LEVEL=partition CHECK_DB=$(LAYOUT_PARTITION_DB) CHECK_SPEF=$(LAYOUT_PARTITION_SPEF) \
	  CHECK_REPORT=$(BAD_OUT)/ir_drop.txt $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/shift_ir.tcl)

check-layout-bad-shift-hold: $(TOP_SPEF_RULE)
	$(call layout_bad,shift_hold,$(BAD_OUT)/shift_hold.log,under 1000,$(SHIFT_HOLD_ENV) \
	  CHECK_LIMITS=$(CASES)/layout_shift_hold.tcl CHECK_MODE=shift CHECK_CORNER=FF CHECK_REPORT=$(BAD_OUT)/shift_hold.txt \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/shift_hold.tcl)

check-layout-bad-flat-slack: $(PARTITION_SPEF_RULE) $(TOP_SPEF_RULE)
	$(call layout_bad,flat_slack,$(BAD_OUT)/flat_slack.log,setup slack,$(FLAT_ENV) \
	  CHECK_LIMITS=$(CASES)/layout_flat_slack.tcl CHECK_CORNER=SS CHECK_REPORT=$(BAD_OUT)/flat_slack.txt $(LAYOUT_STA) $(LAYOUT_SCRIPTS)/flat_timing.tcl)
