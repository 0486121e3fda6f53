# Partition testbench: build with Verilator and run every run

TB_PARTITION_DIR := build/tb_partition
TB_PARTITION_BIN := $(TB_PARTITION_DIR)/obj/Vmirror_partition_tb

# Verilator inlines every bench task into one process, which takes minutes to optimise,
# so the C++ is compiled without optimisation and the runs take a few seconds more.

# Packages ahead of the modules that import them
TB_PARTITION_RTL := $(wildcard models/*.v models/*.sv) \
                    rtl/common/mirror_pkg.sv \
                    $(filter-out rtl/common/mirror_pkg.sv,$(wildcard rtl/common/*.sv)) \
                    $(wildcard rtl/partition/*.sv)
TB_PARTITION_BENCH := tb/mirror_model_pkg.sv tb/mirror_partition_tb.sv

# Runs, named as their plusargs with commas for spaces
TB_PARTITION_RUNS := test=smoke \
                     test=workload \
                     test=release \
                     test=release_loaded \
                     test=verdicts \
                     test=tracker \
                     test=verdict_pairs \
                     test=outcome_queues \
                     test=exhaust \
                     test=config \
                     test=resets \
                     test=long_frames \
                     test=random,seed=1 \
                     test=random,seed=2,mix=heavy \
                     test=registers

$(TB_PARTITION_BIN): $(TB_PARTITION_RTL) $(TB_PARTITION_BENCH)
	mkdir -p $(TB_PARTITION_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 1000 \
	  --top-module mirror_partition_tb --Mdir $(TB_PARTITION_DIR)/obj \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(TB_PARTITION_RTL) $(TB_PARTITION_BENCH) > $(TB_PARTITION_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(TB_PARTITION_DIR)/build.log; exit 1; }

# A run passes when its last line before the simulator's report is BENCH PASS and nothing failed
.PHONY: tb-partition
tb-partition: $(TB_PARTITION_BIN)
	@failed=0; \
	for run in $(TB_PARTITION_RUNS); do \
	  log=$(TB_PARTITION_DIR)/run.$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout 60 $(TB_PARTITION_BIN) +$$(echo $$run | sed 's/,/ +/g') +period_ns=1 > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- \|^FIGURE ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $$log; then \
	    printf 'pass  %-32s %6.2f s\n' $$run $$seconds; \
	  else \
	    printf 'FAIL  %-32s %6.2f s  %s\n' $$run $$seconds $$log; \
	    grep -m 3 '^ERROR\|%Error\|%Fatal' $$log; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE ' $$log | grep -v 'FIGURE cycles' || true; \
	done; \
	exit $$failed
