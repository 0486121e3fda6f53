# Top-level testbench: build with Verilator and run every run

TB_TOP_DIR := build/tb_top
TB_TOP_BIN := $(TB_TOP_DIR)/obj/Vmirror_top_tb

# The clock muxes are two kit cells, read from the platform in place
TB_TOP_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TB_TOP_CELLS := $(TB_TOP_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v \
                $(TB_TOP_KIT)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# Packages ahead of the modules that import them
TB_TOP_RTL := $(wildcard models/*.v models/*.sv) \
              rtl/common/mirror_pkg.sv \
              $(filter-out rtl/common/mirror_pkg.sv,$(wildcard rtl/common/*.sv)) \
              $(wildcard rtl/partition/*.sv) \
              $(wildcard rtl/top/*.sv)
TB_TOP_BENCH := tb/mirror_model_pkg.sv tb/mirror_top_tb.sv

# Runs, named as their plusargs with commas for spaces
TB_TOP_RUNS := test=smoke \
               test=workload \
               test=one_queue \
               test=one_cell \
               test=spread \
               test=one_partition \
               test=trickle \
               test=min_pool \
               test=resets,seed=3 \
               test=random,seed=1 \
               test=verdicts,seed=2 \
               test=cuts,seed=4

$(TB_TOP_BIN): $(TB_TOP_RTL) $(TB_TOP_BENCH)
	mkdir -p $(TB_TOP_DIR)
	verilator --binary --timing -O3 -j 4 --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --top-module mirror_top_tb --Mdir $(TB_TOP_DIR)/obj \
	  $(addprefix -v ,$(TB_TOP_CELLS)) $(TB_TOP_RTL) $(TB_TOP_BENCH) > $(TB_TOP_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(TB_TOP_DIR)/build.log; exit 1; }

# A run passes when its last line before the simulator's report is BENCH PASS and nothing failed
.PHONY: tb-top
tb-top: $(TB_TOP_BIN)
	@failed=0; \
	total_start=$$(date +%s.%N); \
	for run in $(TB_TOP_RUNS); do \
	  log=$(TB_TOP_DIR)/run.$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(TB_TOP_BIN) +$$(echo $$run | sed 's/,/ +/g') +period_ns=1 > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
	    printf 'pass  %-22s %6.2f s\n' $$run $$seconds; \
	  else \
	    printf 'FAIL  %-22s %6.2f s  %s\n' $$run $$seconds $$log; \
	    grep -m 3 'BENCH FAIL\|%Error\|%Fatal' $$log; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE ' $$log | grep -v 'FIGURE cycles\|_ns ' || true; \
	done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed
