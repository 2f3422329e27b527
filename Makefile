NUM_THREADS ?= 8
PYTHON      ?= python3
SIGNOFF     ?= signoff
FLOW        := $(MAKE) -f flow/Makefile.flow NUM_THREADS=$(NUM_THREADS)
# CI places the partition only, and builds the top with its placed views.
TOP_CI      := $(FLOW) DESIGN=fbc_top PARTITION_STAGE=placed
CI_OUT      := build/ci

.PHONY: all model test-model fifo channel top bench bench-depth mutants early check-floorplan check-scan final handoff clock-breakdown signoff ci clean

all: top

# OWN CHECKS
# Scan shift and four-state simulations, flat timing across the hierarchy
# and the targets that the sign-off command does not measure.
include scripts/checks.mk
include scripts/sim.mk
include scripts/fifo.mk
include scripts/bench_depth.mk

# REFERENCE MODEL
model:
	$(PYTHON) model/gen_cases.py

test-model:
	$(PYTHON) -m pytest model -q

# CHANNEL FIFO
# The flush handshake's proof and randomized simulation, each after its
# negative test.
fifo: test-fifo-proof fifo-proof test-fifo-sim fifo-sim

# PHYSICAL FLOW
channel:
	$(FLOW) DESIGN=fbc_channel flow-place

top: channel
	$(TOP_CI) flow-place flow-partition-views

# SIGN-OFF GROUPS RUN ON EVERY LANDING
bench:
	$(SIGNOFF) run signoff/fbc_channel.toml -j $(NUM_THREADS) --only lock,design,bench --out $(CI_OUT)/fbc_channel_bench
	$(SIGNOFF) run signoff/fbc_top.toml -j $(NUM_THREADS) --only lock,design,bench --out $(CI_OUT)/fbc_top_bench

# From RTL freeze on, coverage is a bar on every landing too.
mutants:
	$(SIGNOFF) run signoff/fbc_channel.toml -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fbc_channel_mutants
	$(SIGNOFF) run signoff/fbc_top.toml -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fbc_top_mutants

early: top
	$(SIGNOFF) run signoff/fbc_channel.toml -j $(NUM_THREADS) --early build/fbc_channel/placed.odb --out $(CI_OUT)/fbc_channel_early
	$(SIGNOFF) run signoff/fbc_top.toml -j $(NUM_THREADS) --early build/fbc_top/placed.odb --out $(CI_OUT)/fbc_top_early

check-floorplan: top
	$(FLOW) DESIGN=fbc_channel flow-test-check-floorplan
	$(FLOW) DESIGN=fbc_channel flow-check-floorplan
	$(TOP_CI) flow-test-check-floorplan-top
	$(TOP_CI) flow-check-floorplan-top

check-scan: top
	$(FLOW) DESIGN=fbc_channel flow-test-check-scan
	$(FLOW) DESIGN=fbc_channel flow-check-scan
	$(TOP_CI) flow-test-check-scan
	$(TOP_CI) flow-check-scan

# HOLD-BUFFER REPORT
# One report for each level, from the same survey of its final database as
# the own check hold-buffers (scripts/checks.mk), handed off with its views.
HOLD_REPORT_DIR := build/hold_report
hold_report = $(HOLD_REPORT_DIR)/$(1)_hold_buffers.rst

$(HOLD_REPORT_DIR)/%_hold_buffers.rst: $(CHECK_DIR)/hold/%/fixes.tsv scripts/hold_report.py scripts/check_hold_buffers.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/hold_report.py --out $@ --sdc $(CHECK_CONSTRAINTS)/$*_impl.sdc --corner FF \
	  $(if $(filter $(CHECK_TOP),$*),--partition $(CHECK_DIR)/hold/$(CHECK_PARTITION)) $(CHECK_DIR)/hold/$*

# The top's report gives the partition's own insertion from its survey.
$(call hold_report,$(CHECK_TOP)): $(CHECK_DIR)/hold/$(CHECK_PARTITION)/fixes.tsv

.PHONY: hold-report
hold-report: $(call hold_report,fbc_channel) $(call hold_report,fbc_top)

# FULL BUILD
# Both levels to GDS, the partition with its hand-off views, which the top
# is built with. Each level's hand-off takes its hold-buffer report.
channel-handoff:
	$(FLOW) DESIGN=fbc_channel flow-final
	$(MAKE) --no-print-directory $(call hold_report,fbc_channel)
	$(FLOW) DESIGN=fbc_channel HANDOFF_REPORT=$(call hold_report,fbc_channel) flow-handoff

final: channel-handoff
	$(FLOW) DESIGN=fbc_top PARTITION_STAGE=final flow-final

handoff: final
	$(MAKE) --no-print-directory $(call hold_report,fbc_top)
	$(FLOW) DESIGN=fbc_top PARTITION_STAGE=final HANDOFF_REPORT=$(call hold_report,fbc_top) flow-handoff

# COMMITTED HAND-OFF VIEWS
# The text views of each level's hand-off (abstract, Liberty, the SDC of each
# mode and corner, the hold report, and the checksums that cover the GDS,
# netlist and parasitics) are kept in handoff/. Sign-off's rebuilt check holds
# each of them to the one just built.
HANDOFF_LEVELS := fbc_channel fbc_top

.PHONY: handoff-commit
handoff-commit: handoff
	@for level in $(HANDOFF_LEVELS); do \
	  rm -rf handoff/$$level && mkdir -p handoff/$$level && \
	  tar -C build/handoff/$$level --exclude='./*.gds' --exclude='./*.spef' --exclude='./*.v' -cf - . \
	    | tar -C handoff/$$level -xf - || exit 1; \
	done
	@echo "hand-off views copied to handoff/"

# STAGE CHECKSUMS
# Each level's stage databases, to compare two builds of one commit.
.PHONY: checksums
checksums:
	$(FLOW) DESIGN=fbc_channel flow-checksums
	$(FLOW) DESIGN=fbc_top flow-checksums

# CLOCK WINDOW
# The top's clk_core sink groups against the window table of the
# specification, at a stage (WINDOW_STAGE: cts, global_route, routed or
# final), and each SRAM's lead on its input registers.
.PHONY: clock-window
clock-window:
	$(FLOW) DESIGN=fbc_top PARTITION_STAGE=final flow-clock-window

# CLOCK BREAKDOWN
# The top's clk_core network stage by stage, from a stage's database
# (BREAKDOWN_STAGE, routed by default).
clock-breakdown:
	$(FLOW) DESIGN=fbc_top PARTITION_STAGE=final flow-clock-breakdown

# SIGN-OFF
# Both levels in the sign-off command, then the project's own checks, each
# after its negative test. A failing own check passes the run as OPEN only
# when scripts/pending_gate.py finds every MISS line of its log covered by a
# row of signoff/pending with the same key and item and a figure at least as
# bad, and its log holds DONE. The three parts can run side by
# side (make -j3 signoff): the partition's run needs only the partition,
# and the top's needs the partition's verdict. SIGNOFF_FLAGS passes --record
# or --release to both levels' runs.
SIGNOFF_OUT   := build/signoff
SIGNOFF_FLAGS ?=
OWN_CHECKS    := scan-shift four-state flat-timing clock-tree utilization slvt hold-buffers

.PHONY: channel-handoff power-sources signoff-fbc_channel signoff-fbc_top signoff-own
signoff-fbc_channel: channel-handoff
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/fbc_channel.status
	@$(SIGNOFF) run signoff/fbc_channel.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fbc_channel \
	  > $(SIGNOFF_OUT)/fbc_channel.log 2>&1; echo $$? > $(SIGNOFF_OUT)/fbc_channel.status
	@tail -n 1 $(SIGNOFF_OUT)/fbc_channel.log

# SUPPLY BUMPS
# The top's drop analysis is fed at its bumps, on the M8 and M9 straps of the
# routed layout. The generated block ends the top's sign-off configuration.
power-sources: final
	sed -n '1,/^\[power\]$$/p' signoff/fbc_top.toml > build/fbc_top.toml.new
	$(PYTHON) scripts/power_sources.py build/fbc_top/final.def >> build/fbc_top.toml.new
	mv build/fbc_top.toml.new signoff/fbc_top.toml

signoff-fbc_top: handoff power-sources signoff-fbc_channel
	@rm -f $(SIGNOFF_OUT)/fbc_top.status
	@$(SIGNOFF) run signoff/fbc_top.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fbc_top \
	  > $(SIGNOFF_OUT)/fbc_top.log 2>&1; echo $$? > $(SIGNOFF_OUT)/fbc_top.status
	@tail -n 1 $(SIGNOFF_OUT)/fbc_top.log

signoff-own: handoff
	@mkdir -p $(SIGNOFF_OUT)
	@{ $(MAKE) --no-print-directory test-pending-gate > $(SIGNOFF_OUT)/test-pending-gate.log 2>&1 \
	    || echo "FAIL  pending gate: its negative test did not reject the bad input ($(SIGNOFF_OUT)/test-pending-gate.log)"; \
	  for check in $(OWN_CHECKS); do \
	    log=$(SIGNOFF_OUT)/$$check.log; \
	    if ! $(MAKE) --no-print-directory test-check-$$check > $(SIGNOFF_OUT)/test-$$check.log 2>&1; then \
	      echo "FAIL  $$check: its negative test did not reject the bad input ($(SIGNOFF_OUT)/test-$$check.log)"; \
	      continue; \
	    fi; \
	    $(MAKE) --no-print-directory check-$$check > $$log 2>&1; status=$$?; \
	    verdict=$$($(PYTHON) scripts/pending_gate.py judge --pending signoff/pending --check $$check --status $$status $$log 2>&1); \
	    echo "$$verdict"; \
	    case "$$verdict" in PASS*|OPEN*|FAIL*) ;; *) echo "FAIL  $$check: no verdict from scripts/pending_gate.py";; esac; \
	  done; } | tee $(SIGNOFF_OUT)/own.txt; \
	! grep -q "^FAIL" $(SIGNOFF_OUT)/own.txt

# A level's run fails the target on exit status 1 (SIGNOFF FAIL) or 2, and
# passes on PASS and OPEN.
signoff: signoff-fbc_channel signoff-fbc_top signoff-own
	@for level in fbc_channel fbc_top; do \
	  tail -n 1 $(SIGNOFF_OUT)/$$level.log; \
	  test "$$(cat $(SIGNOFF_OUT)/$$level.status)" = 0 || exit 1; \
	done
	@cat $(SIGNOFF_OUT)/own.txt

ci: test-model mutants bench-depth fifo test-pending-gate
	$(FLOW) DESIGN=fbc_channel flow-ci
	$(MAKE) early check-floorplan check-scan

clean:
	rm -rf build/fbc_channel build/fbc_top $(CI_OUT)
