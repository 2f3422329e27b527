NUM_THREADS ?= 8
PYTHON      ?= python3
SIGNOFF     ?= signoff
FLOW        := $(MAKE) -f flow/Makefile.flow NUM_THREADS=$(NUM_THREADS)
CI_OUT      := build/ci

.PHONY: all model test-model channel top bench mutants early check-floorplan check-scan ci clean

all: top

# REFERENCE MODEL
model:
	$(PYTHON) model/gen_cases.py

test-model:
	$(PYTHON) -m pytest model -q

# PHYSICAL FLOW
channel:
	$(FLOW) DESIGN=fbc_channel flow-place

top: channel
	$(FLOW) DESIGN=fbc_top flow-place flow-partition-views

# SIGN-OFF GROUPS RUN ON EVERY LANDING
bench:
	$(SIGNOFF) run signoff/fbc_channel.toml -j $(NUM_THREADS) --only lock,design,bench --out $(CI_OUT)/fbc_channel_bench
	$(SIGNOFF) run signoff/fbc_top.toml -j $(NUM_THREADS) --only lock,design,bench --out $(CI_OUT)/fbc_top_bench

mutants:
	$(SIGNOFF) run signoff/fbc_channel.toml -j $(NUM_THREADS) --only lock,design,bench,mutants --out $(CI_OUT)/fbc_channel_mutants
	$(SIGNOFF) run signoff/fbc_top.toml -j $(NUM_THREADS) --only lock,design,bench,mutants --out $(CI_OUT)/fbc_top_mutants

early: top
	$(SIGNOFF) run signoff/fbc_channel.toml -j $(NUM_THREADS) --early build/fbc_channel/placed.odb --out $(CI_OUT)/fbc_channel_early
	$(SIGNOFF) run signoff/fbc_top.toml -j $(NUM_THREADS) --early build/fbc_top/placed.odb --out $(CI_OUT)/fbc_top_early

check-floorplan: top
	$(FLOW) DESIGN=fbc_channel flow-test-check-floorplan
	$(FLOW) DESIGN=fbc_channel flow-check-floorplan
	$(FLOW) DESIGN=fbc_top flow-test-check-floorplan-top
	$(FLOW) DESIGN=fbc_top flow-check-floorplan-top

check-scan: top
	$(FLOW) DESIGN=fbc_channel flow-test-check-scan
	$(FLOW) DESIGN=fbc_channel flow-check-scan
	$(FLOW) DESIGN=fbc_top flow-test-check-scan
	$(FLOW) DESIGN=fbc_top flow-check-scan

ci: test-model mutants
	$(FLOW) DESIGN=fbc_channel flow-ci
	$(MAKE) early check-floorplan check-scan

clean:
	rm -rf build/fbc_channel build/fbc_top $(CI_OUT)
