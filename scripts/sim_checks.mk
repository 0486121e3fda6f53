# Reset and scan shift simulations, run as make -f scripts/sim_checks.mk TARGET

SHELL := /bin/bash
SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_OUT ?= $(SIM_ROOT)/build/checks_sim
SIM_THREADS ?= 3
SIM_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

PARTITION_NETLISTS := $(SIM_ROOT)/build/partition
TOP_NETLISTS := $(SIM_ROOT)/build/top
RESET_SIM := python3 $(SIM_ROOT)/scripts/reset_sim.py
SCAN_SHIFT := python3 $(SIM_ROOT)/scripts/scan_shift.py
CASES := $(SIM_ROOT)/tests/cases

.PHONY: check-reset-partition check-reset-top check-reset-netlist check-reset-final \
        check-reset-top-synth check-reset-top-netlist check-scan-partition check-scan-top \
        check-sim-bad check-sim-cells chain-definitions

# Cell models
# The kit's Verilog covers RVT only, and the netlists use LVT and SLVT as well, so every
# cell is written from its TT Liberty. Clock gates have no function there and get no model.
SIM_CELLS := $(SIM_OUT)/asap7_cells.v
SIM_LIBERTY = $(foreach flavour,RVT LVT SLVT,\
  $(wildcard $(SIM_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(flavour)_TT_nldm_2*.lib*))

check-sim-cells: $(SIM_CELLS)

$(SIM_CELLS):
	@mkdir -p $(@D)
	@test -n "$(SIM_LIBERTY)" || { echo "FAIL no ASAP7 Liberty under $(SIM_PLATFORM)"; exit 1; }
	yosys -q -l $(SIM_OUT)/cells.log \
	  -p "$(foreach lib,$(SIM_LIBERTY),read_liberty -ignore_miss_func $(lib);) opt_clean; write_verilog -noattr $@.new" \
	  || { rm -f $@.new; echo "FAIL yosys could not write the cell models"; exit 1; }
	mv $@.new $@

# Reset on RTL
# Each level runs twice, with idle data buses at 0 and at X.
check-reset-partition: $(SIM_CELLS)
	$(RESET_SIM) --bench $(SIM_ROOT)/scripts/reset_partition_tb.sv --top reset_partition_tb \
	  --design $(SIM_ROOT)/designs/mirror_partition.json --cells $(SIM_CELLS) \
	  --run zero --run x:+data_x --out $(SIM_OUT)/reset_partition_rtl

check-reset-top: $(SIM_CELLS)
	$(RESET_SIM) --bench $(SIM_ROOT)/scripts/reset_top_tb.sv --top reset_top_tb \
	  --design $(SIM_ROOT)/designs/mirror_top.json --cells $(SIM_CELLS) \
	  --run zero --run x:+data_x --out $(SIM_OUT)/reset_top_rtl

# Reset on netlists
# A top netlist takes up to eight minutes in Icarus, so it runs with idle data at 0 only.
check-reset-netlist: $(SIM_CELLS)
	$(RESET_SIM) --bench $(SIM_ROOT)/scripts/reset_partition_tb.sv --top reset_partition_tb \
	  --netlist $(PARTITION_NETLISTS)/synth.v --cells $(SIM_CELLS) \
	  --run zero --run x:+data_x --out $(SIM_OUT)/reset_partition_synth

check-reset-final: $(SIM_CELLS)
	$(RESET_SIM) --bench $(SIM_ROOT)/scripts/reset_partition_tb.sv --top reset_partition_tb \
	  --netlist $(PARTITION_NETLISTS)/final.v --cells $(SIM_CELLS) \
	  --run zero --run x:+data_x --out $(SIM_OUT)/reset_partition_final

check-reset-top-synth: $(SIM_CELLS)
	$(RESET_SIM) --bench $(SIM_ROOT)/scripts/reset_top_tb.sv --top reset_top_tb \
	  --netlist $(TOP_NETLISTS)/synth.v $(PARTITION_NETLISTS)/synth.v --cells $(SIM_CELLS) \
	  --run zero --timeout 1800 --out $(SIM_OUT)/reset_top_synth

check-reset-top-netlist: $(SIM_CELLS)
	$(RESET_SIM) --bench $(SIM_ROOT)/scripts/reset_top_tb.sv --top reset_top_tb \
	  --netlist $(TOP_NETLISTS)/final.v $(PARTITION_NETLISTS)/final.v --cells $(SIM_CELLS) \
	  --run zero --timeout 1800 --out $(SIM_OUT)/reset_top_final

# Scan shift
# The routed netlist is used once it exists, and the stitched one before that.
SCAN_PARTITION_NETLIST ?= $(firstword $(wildcard $(PARTITION_NETLISTS)/final.v) $(PARTITION_NETLISTS)/scan.v)
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_NETLISTS)/final.v) $(TOP_NETLISTS)/scan.v)
SCAN_PHASES := --clock scan_clk0:0 --clock scan_clk1:1 --clock scan_clk2:2 --clock scan_clk3:3

# Chain definitions
# One file a level, written from its final netlist, the stitch's chain list and its SDC. The
# top's file is written after the partition's, because each chain through a partition takes
# the flops and clock pin from the partition's file.
CHAIN_DEFINITIONS ?= $(SIM_OUT)/chain_definitions
CHAIN_GENERATOR := python3 $(SIM_ROOT)/scripts/chain_definitions.py
PARTITION_DEFINITIONS := $(CHAIN_DEFINITIONS)/mirror_partition.chains
TOP_DEFINITIONS := $(CHAIN_DEFINITIONS)/mirror_top.chains
CHAIN_SCRIPTS := $(SIM_ROOT)/scripts/chain_definitions.py $(SIM_ROOT)/scripts/scan_shift.py

chain-definitions: $(PARTITION_DEFINITIONS) $(TOP_DEFINITIONS)

$(PARTITION_DEFINITIONS): $(SCAN_PARTITION_NETLIST) $(PARTITION_NETLISTS)/scan_chains.txt \
    $(SIM_ROOT)/constraints/mirror_partition.sdc $(CHAIN_SCRIPTS) $(SIM_CELLS)
	$(CHAIN_GENERATOR) --netlist $(SCAN_PARTITION_NETLIST) --top mirror_partition \
	  --chains $(PARTITION_NETLISTS)/scan_chains.txt --sdc $(SIM_ROOT)/constraints/mirror_partition.sdc \
	  --cells $(SIM_CELLS) --out $@

$(TOP_DEFINITIONS): $(SCAN_TOP_NETLIST) $(TOP_NETLISTS)/scan_chains.txt $(SIM_ROOT)/constraints/mirror_top.sdc \
    $(PARTITION_DEFINITIONS) $(CHAIN_SCRIPTS) $(SIM_CELLS)
	$(CHAIN_GENERATOR) --netlist $(SCAN_TOP_NETLIST) --top mirror_top \
	  --chains $(TOP_NETLISTS)/scan_chains.txt --sdc $(SIM_ROOT)/constraints/mirror_top.sdc \
	  --block mirror_partition $(SCAN_PARTITION_NETLIST) $(PARTITION_DEFINITIONS) \
	  --cells $(SIM_CELLS) --out $@

# Scan shift from the definition files
# Clocks, phases and the shift-mode values of test_mode and scan_en come from the files.
# After the shift, scan_en drops to 0 and every scan_out must read 0, which the top's
# functional SDC relies on for the partitions' scan outputs.
check-scan-partition: $(PARTITION_DEFINITIONS)
	$(SCAN_SHIFT) --netlist $(SCAN_PARTITION_NETLIST) --top mirror_partition \
	  --definitions $(PARTITION_DEFINITIONS) --cells $(SIM_CELLS) --gate-check \
	  --threads $(SIM_THREADS) --out $(SIM_OUT)/scan_partition

check-scan-top: $(TOP_DEFINITIONS)
	$(SCAN_SHIFT) --netlist $(SCAN_TOP_NETLIST) --top mirror_top --definitions $(TOP_DEFINITIONS) \
	  --block mirror_partition $(SCAN_PARTITION_NETLIST) $(PARTITION_DEFINITIONS) \
	  --cells $(SIM_CELLS) --gate-check --threads $(SIM_THREADS) --out $(SIM_OUT)/scan_top

# Bad cases
# Each must fail on the named signal or flop. The two small scan netlists that are
# not bad must pass, so that a check which rejects everything is caught too. The bad
# definition files are edited from the good ones that the cases before them write.
define expect_failure
	@mkdir -p $(SIM_OUT)/cases
	@log=$(SIM_OUT)/cases/$(1).log; \
	if $(3) > $$log 2>&1; then echo "FAIL  $(1): the check passed a bad case (log $$log)"; exit 1; fi; \
	if ! grep -q -- '$(2)' $$log; then echo "FAIL  $(1): the check failed, but not on '$(2)' (log $$log)"; tail -n 5 $$log; exit 1; fi; \
	echo "pass  $(1) rejected: $$(grep -m 1 -- '$(2)' $$log | sed 's/^ *//')"
endef

define expect_pass
	@mkdir -p $(SIM_OUT)/cases
	@log=$(SIM_OUT)/cases/$(1).log; \
	if ! $(2) > $$log 2>&1; then echo "FAIL  $(1): the check failed a good case (log $$log)"; tail -n 5 $$log; exit 1; fi; \
	echo "pass  $(1) accepted: $$(tail -n 1 $$log)"
endef

SCAN_SMALL := $(SCAN_SHIFT) --top scan_small --cells $(SIM_CELLS) --clock clk:0 --threads $(SIM_THREADS)
CHAINS_SMALL := $(CHAIN_GENERATOR) --top scan_small --sdc $(CASES)/chains_small.sdc --cells $(SIM_CELLS)
SMALL_DEFINITIONS := $(SIM_OUT)/cases/scan_small.chains
SMALL_TOP_DEFINITIONS := $(SIM_OUT)/cases/scan_small_top.chains

check-sim-bad: $(SIM_CELLS)
	$(call expect_failure,reset_release_count_unreset,RESET X lnk_req,\
	  $(RESET_SIM) --bench $(SIM_ROOT)/scripts/reset_partition_tb.sv --top reset_partition_tb \
	  --design $(SIM_ROOT)/designs/mirror_partition.json --cells $(SIM_CELLS) \
	  --patch $(CASES)/reset_release_count_unreset.patch --run zero --out $(SIM_OUT)/cases/reset_release_count_unreset)
	$(call expect_pass,scan_small,\
	  $(SCAN_SMALL) --netlist $(CASES)/scan_small.v --chains $(CASES)/scan_small_chains.txt \
	  --out $(SIM_OUT)/cases/scan_small)
	$(call expect_pass,scan_small_top,\
	  $(SCAN_SHIFT) --netlist $(CASES)/scan_small_top.v --top scan_small_top \
	  --chains $(CASES)/scan_small_top_chains.txt \
	  --block scan_small $(CASES)/scan_small.v $(CASES)/scan_small_chains.txt \
	  --cells $(SIM_CELLS) $(SCAN_PHASES) --threads $(SIM_THREADS) --out $(SIM_OUT)/cases/scan_small_top)
	$(call expect_failure,scan_small_order,load chain 0,\
	  $(SCAN_SMALL) --netlist $(CASES)/scan_small.v --chains $(CASES)/scan_small_chains_order.txt \
	  --out $(SIM_OUT)/cases/scan_small_order)
	$(call expect_failure,scan_small_broken,shift chain 2,\
	  $(SCAN_SMALL) --netlist $(CASES)/scan_small_broken.v --chains $(CASES)/scan_small_chains.txt \
	  --out $(SIM_OUT)/cases/scan_small_broken)
	$(call expect_failure,scan_small_ungated,gate chain,\
	  $(SCAN_SMALL) --netlist $(CASES)/scan_small.v --chains $(CASES)/scan_small_chains.txt --gate-check \
	  --out $(SIM_OUT)/cases/scan_small_ungated)
	$(call expect_pass,chains_small,\
	  $(CHAINS_SMALL) --netlist $(CASES)/scan_small.v --chains $(CASES)/scan_small_chains.txt \
	  --out $(SMALL_DEFINITIONS))
	$(call expect_pass,chains_small_top,\
	  $(CHAIN_GENERATOR) --netlist $(CASES)/scan_small_top.v --top scan_small_top \
	  --chains $(CASES)/scan_small_top_chains.txt --sdc $(CASES)/chains_small_top.sdc \
	  --block scan_small $(CASES)/scan_small.v $(SMALL_DEFINITIONS) --cells $(SIM_CELLS) \
	  --out $(SMALL_TOP_DEFINITIONS))
	$(call expect_pass,scan_small_definitions,\
	  $(SCAN_SHIFT) --netlist $(CASES)/scan_small.v --top scan_small --definitions $(SMALL_DEFINITIONS) \
	  --cells $(SIM_CELLS) --threads $(SIM_THREADS) --out $(SIM_OUT)/cases/scan_small_definitions)
	$(call expect_pass,scan_small_top_definitions,\
	  $(SCAN_SHIFT) --netlist $(CASES)/scan_small_top.v --top scan_small_top \
	  --definitions $(SMALL_TOP_DEFINITIONS) --block scan_small $(CASES)/scan_small.v $(SMALL_DEFINITIONS) \
	  --cells $(SIM_CELLS) --threads $(SIM_THREADS) --out $(SIM_OUT)/cases/scan_small_top_definitions)
	$(call expect_failure,chains_small_order,position 1 is f1_b in the netlist and f1_c in the chain list,\
	  $(CHAINS_SMALL) --netlist $(CASES)/scan_small.v --chains $(CASES)/chains_small_order.txt \
	  --out $(SIM_OUT)/cases/chains_small_order.chains)
	$(call expect_failure,chains_small_broken,chain 2: broken after f2_a,\
	  $(CHAINS_SMALL) --netlist $(CASES)/scan_small_broken.v --chains $(CASES)/scan_small_chains.txt \
	  --out $(SIM_OUT)/cases/chains_small_broken.chains)
	$(call expect_failure,chains_small_limit,chain 1 has 4 flops,\
	  $(CHAINS_SMALL) --netlist $(CASES)/scan_small.v --chains $(CASES)/scan_small_chains.txt --limit 3 \
	  --out $(SIM_OUT)/cases/chains_small_limit.chains)
	$(call expect_failure,scan_small_broken_definitions,shift chain 2,\
	  $(SCAN_SHIFT) --netlist $(CASES)/scan_small_broken.v --top scan_small --definitions $(SMALL_DEFINITIONS) \
	  --cells $(SIM_CELLS) --threads $(SIM_THREADS) --out $(SIM_OUT)/cases/scan_small_broken_definitions)
	@sed -e '/^  f1_b$$/{h;d}' -e '/^  f1_c$$/G' $(SMALL_DEFINITIONS) > $(SIM_OUT)/cases/scan_small_order.chains
	$(call expect_failure,scan_small_definitions_order,load chain 1,\
	  $(SCAN_SHIFT) --netlist $(CASES)/scan_small.v --top scan_small \
	  --definitions $(SIM_OUT)/cases/scan_small_order.chains \
	  --cells $(SIM_CELLS) --threads $(SIM_THREADS) --out $(SIM_OUT)/cases/scan_small_definitions_order)
	@sed -e 's/^\(chain 7 .*\) clock scan_clk2 phase 2 /\1 clock scan_clk1 phase 1 /' $(SMALL_TOP_DEFINITIONS) \
	  > $(SIM_OUT)/cases/scan_small_top_phase.chains
	$(call expect_failure,scan_small_top_phase,chain 7 shifts on scan_clk2 but is defined on scan_clk1,\
	  $(SCAN_SHIFT) --netlist $(CASES)/scan_small_top.v --top scan_small_top \
	  --definitions $(SIM_OUT)/cases/scan_small_top_phase.chains --block scan_small $(CASES)/scan_small.v $(SMALL_DEFINITIONS) \
	  --cells $(SIM_CELLS) --threads $(SIM_THREADS) --out $(SIM_OUT)/cases/scan_small_top_phase)
	@sed -e '/^  u_block0\/f1_b$$/{h;d}' -e '/^  u_block0\/f1_c$$/G' $(SMALL_TOP_DEFINITIONS) \
	  > $(SIM_OUT)/cases/scan_small_top_block.chains
	$(call expect_failure,scan_small_top_block,chain 1: position 1 differs from u_block0,\
	  $(SCAN_SHIFT) --netlist $(CASES)/scan_small_top.v --top scan_small_top \
	  --definitions $(SIM_OUT)/cases/scan_small_top_block.chains --block scan_small $(CASES)/scan_small.v $(SMALL_DEFINITIONS) \
	  --cells $(SIM_CELLS) --threads $(SIM_THREADS) --out $(SIM_OUT)/cases/scan_small_top_block)
