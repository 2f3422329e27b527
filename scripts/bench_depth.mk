# PARTITION BENCH AT ANOTHER FIFO DEPTH
# The sign-off runs of fbc_channel_tb see FIFO_DEPTH at its default of 32,
# because no bench may override a parameter. This builds the same bench on a
# copy of fbc_channel.sv whose default is BENCH_DEPTH, 8 unless told, the
# smallest depth allowed, and repeats every run that the partition's
# sign-off configuration lists for it.
BENCH_DEPTH      ?= 8
BENCH_DEPTH_DIR  := build/bench_depth$(BENCH_DEPTH)
BENCH_THREADS    ?= 4
VERILATOR        ?= verilator
PYTHON           ?= python3
BENCH_DEPTH_RTL  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/fbc_channel.json"))["files"]))')
BENCH_DEPTH_RUNS := $(PYTHON) -c 'import tomllib; \
  [print(run) for bench in tomllib.load(open("signoff/fbc_channel.toml", "rb"))["extra_bench"] \
   if bench["top"] == "fbc_channel_tb" for run in bench["plusargs"]]'

.PHONY: bench-depth
bench-depth: $(SIM_DIR)/models/verilator/cells_R.v
	@rm -rf $(BENCH_DEPTH_DIR) && mkdir -p $(BENCH_DEPTH_DIR) && date +%s > $(BENCH_DEPTH_DIR)/start
	@test "$$(grep -c '^  parameter int FIFO_DEPTH = [0-9]*$$' rtl/fbc_channel.sv)" = 1 \
	  || { echo "FAIL  bench-depth: no single FIFO_DEPTH default in rtl/fbc_channel.sv"; exit 1; }
	sed 's/^  parameter int FIFO_DEPTH = [0-9]*$$/  parameter int FIFO_DEPTH = $(BENCH_DEPTH)/' rtl/fbc_channel.sv \
	  > $(BENCH_DEPTH_DIR)/fbc_channel.sv
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  --Mdir $(BENCH_DEPTH_DIR)/obj --top-module fbc_channel_tb -o bench \
	  scripts/sim_primitives.v $(SIM_DIR)/models/verilator/cells_R.v \
	  $(patsubst rtl/fbc_channel.sv,$(BENCH_DEPTH_DIR)/fbc_channel.sv,$(BENCH_DEPTH_RTL)) tb/fbc_channel_tb.sv \
	  > $(BENCH_DEPTH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DEPTH_DIR)/build.log; exit 1; }
	@$(BENCH_DEPTH_RUNS) > $(BENCH_DEPTH_DIR)/runs.txt
	@test -s $(BENCH_DEPTH_DIR)/runs.txt || { echo "FAIL  bench-depth: no fbc_channel_tb runs in signoff/fbc_channel.toml"; exit 1; }
	@failed=0; number=0; \
	  while read -r run; do \
	    number=$$((number + 1)); log=$(BENCH_DEPTH_DIR)/run_$$number.log; \
	    $(BENCH_DEPTH_DIR)/obj/bench $$run +period_ns=1 > $$log 2>&1; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "PASS  depth $(BENCH_DEPTH): $$run"; \
	    else \
	      echo "FAIL  depth $(BENCH_DEPTH): $$run, see $$log"; grep -m 5 '^ERROR\|BENCH FAIL\|%Error' $$log; failed=1; \
	    fi; \
	  done < $(BENCH_DEPTH_DIR)/runs.txt; \
	  echo "bench-depth: $$number runs at FIFO_DEPTH $(BENCH_DEPTH), $$(( $$(date +%s) - $$(cat $(BENCH_DEPTH_DIR)/start) )) s"; \
	  exit $$failed
