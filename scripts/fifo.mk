# CHANNEL FIFO HANDSHAKE
FIFO_DIR         := build/fifoproof
FIFO_RTL         := rtl/fbc_ch_fifo.sv
FIFO_TESTS       := tests/fifo
FIFO_THREADS     ?= 3
SBY              ?= sby
PYTHON           ?= python3
IVERILOG         ?= iverilog
VVP              ?= vvp

# PROOF
# Both clocks run free within a band around their ratio, every flop starts
# unknown and, after a power-up reset of both domains, resets and restarts
# land at any step. FIFO_PROOF_RESETS gives the fewest edges that a later
# vector and core reset last at the flops, two each as the specification's
# minimum reset lengths give. The bmc task checks every
# trace up to FIFO_BMC_DEPTH steps (a clk_vec cycle is 4 to 6 steps, the
# power-up reset takes about 40). A job that runs out of time gives no PASS
# line, so the target fails. The prove task (PDR) is there for an unbounded
# run with FIFO_PROOF_TASK=prove.
FIFO_PROOF_RESETS  ?= 2:2
FIFO_BMC_DEPTH     ?= 100
FIFO_PROOF_TASK    ?= bmc
FIFO_PROOF_TIMEOUT ?= 1200

# $(call fifo_proof,work folder,FIFO source,task)
fifo_proof = rm -rf $(1) && mkdir -p $(1) \
  && sed -e "s|@ROOT@|$(CURDIR)|g" -e "s|@FIFO@|$(abspath $(2))|" -e "s|@DEPTH@|$(FIFO_BMC_DEPTH)|" \
       -e "s|@VEC_RESET@|$(word 1,$(subst :, ,$(FIFO_PROOF_RESETS)))|" -e "s|@CORE_RESET@|$(word 2,$(subst :, ,$(FIFO_PROOF_RESETS)))|" \
       $(FIFO_TESTS)/fifo_handshake.sby > $(1)/fifo_handshake.sby \
  && ( cd $(1) && timeout $(FIFO_PROOF_TIMEOUT) $(SBY) -f fifo_handshake.sby $(3) > $(3).log 2>&1 )

.PHONY: fifo-proof test-fifo-proof
fifo-proof:
	@start=$$(date +%s); \
	  if $(call fifo_proof,$(FIFO_DIR)/proof/rtl,$(FIFO_RTL),$(FIFO_PROOF_TASK)); then status=0; else status=1; fi; \
	  grep -h "DONE\|failed assertion" $(FIFO_DIR)/proof/rtl/$(FIFO_PROOF_TASK).log | sed 's/^SBY *[0-9:]* //'; \
	  echo "fifo-proof: $(FIFO_PROOF_TASK), resets of at least $(FIFO_PROOF_RESETS) edges, depth $(FIFO_BMC_DEPTH) for bmc, $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q "DONE (PASS" $(FIFO_DIR)/proof/rtl/$(FIFO_PROOF_TASK).log; then \
	    echo "FAIL  fifo-proof, see $(FIFO_DIR)/proof/rtl"; exit 1; fi
	@echo "fifo-proof: no data word crosses a flush and the marker is read first"

# Damaged copies, each with the assertion that must fail. write_clear loses
# its ack_core_sync term in the first, so a parked vector side clears the
# pointer under the reading core side. The marker never goes in in the
# second. A marker written before ack_core falls stops the reading side,
# which these safety assertions do not see, so the simulation takes that copy.
FIFO_PROOF_DAMAGE := clear_without_ack:read_written_entry no_marker:marker_read_first
test-fifo-proof:
	@for case in $(FIFO_PROOF_DAMAGE); do \
	  damage=$${case%%:*}; property=$${case##*:}; folder=$(FIFO_DIR)/proof/$$damage; \
	  mkdir -p $(FIFO_DIR)/proof && $(PYTHON) $(FIFO_TESTS)/fifo_variants.py --rtl $(FIFO_RTL) --kind $$damage \
	    --out $(FIFO_DIR)/proof/$$damage.sv || exit 1; \
	  if $(call fifo_proof,$$folder,$(FIFO_DIR)/proof/$$damage.sv,bmc); then \
	    echo "FAIL  fifo-proof passed the $$damage copy"; exit 1; fi; \
	  grep -q "failed assertion fifo_handshake_proof.$$property" $$folder/bmc.log \
	    || { echo "FAIL  fifo-proof did not fail on $$property for the $$damage copy, see $$folder"; exit 1; }; \
	  echo "fifo-proof rejected the $$damage copy on $$property"; \
	done

# SIMULATION
# Each run is a seed, the share of synchronizers given a third stage and,
# optionally, the one burst kind that every burst of the run takes. Kind 9
# fires the shortest core resets just after write_clear rises.
FIFO_SIM_RUNS    ?= 1:0 2:0 3:0 4:50 5:50 6:50 7:0 8:0 9:0 10:50 11:50 12:50 3:0:9 13:0:9 14:50:9
FIFO_SIM_BURSTS  ?= 240
FIFO_SIM_SOURCES := $(FIFO_TESTS)/fifo_tb.sv $(FIFO_TESTS)/fbc_sync_model.sv $(FIFO_TESTS)/icg_model.sv rtl/fbc_clock_gate.sv

# $(call fifo_sim,work folder,FIFO source)
fifo_sim = rm -rf $(1) && mkdir -p $(1) \
  && $(IVERILOG) -g2012 -s fifo_tb -o $(1)/fifo_tb.vvp $(FIFO_SIM_SOURCES) $(2) > $(1)/build.log 2>&1 \
  && printf '%s\n' $(FIFO_SIM_RUNS) | xargs -P $(FIFO_THREADS) -I RUN sh -c \
       'IFS=:; set -- $$1; kind=$${3:--1}; \
        $(VVP) -n $(1)/fifo_tb.vvp +seed=$$1 +sync_third=$$2 +burst_kind=$$kind +bursts=$(FIFO_SIM_BURSTS) \
          > $(1)/run_$$1_$$2_$$kind.log 2>&1' sh RUN; \
  cat $(1)/run_*.log 2>/dev/null | grep -E "^(fifo_sim|fifo_time|ERROR)" > $(1)/summary.txt; \
  test $$(grep -c "^fifo_sim: seed [0-9]* PASS" $(1)/summary.txt) -eq $(words $(FIFO_SIM_RUNS))

.PHONY: fifo-sim test-fifo-sim
fifo-sim:
	@start=$$(date +%s); \
	  if $(call fifo_sim,$(FIFO_DIR)/sim/rtl,$(FIFO_RTL)); then status=0; else status=1; fi; \
	  grep -E "PASS|FAIL|longest|^ERROR" $(FIFO_DIR)/sim/rtl/summary.txt; \
	  awk '/^fifo_time:/ { kind = $$5; if ($$15 > longest[kind]) longest[kind] = $$15; name[kind] = substr($$0, index($$0, "  ") + 2) } \
	    END { for (kind in longest) printf "fifo-sim: longest marker read after the last release %7.3f ns  %s\n", longest[kind], name[kind] }' \
	    $(FIFO_DIR)/sim/rtl/summary.txt | sort; \
	  echo "fifo-sim: $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then echo "FAIL  fifo-sim, see $(FIFO_DIR)/sim/rtl"; exit 1; fi

# Damaged copies of the RTL, each with the errors that its first failing
# check may give. Every copy must fail, and the first error of each failing
# run must be of its kind.
FIFO_SIM_DAMAGE := ack_low_in_reset no_pending_clear no_pending_hold marker_with_ack
# Both stale-acknowledge copies release a hold that the core side has not
# seen, so old words follow the restart or reading stops.
FIFO_SIM_STALE_ACK := read after the core reset released|of old round|marker of round [0-9]+ not read|read stopped|read after word
FIFO_SIM_EXPECT_ack_low_in_reset := $(FIFO_SIM_STALE_ACK)
FIFO_SIM_EXPECT_no_pending_clear := no round after the last release|FIFO not running
FIFO_SIM_EXPECT_no_pending_hold  := $(FIFO_SIM_STALE_ACK)
FIFO_SIM_EXPECT_marker_with_ack  := no round after the last release|FIFO not running|read, only [0-9]+ rounds|$(FIFO_SIM_STALE_ACK)

# $(call fifo_sim_damage,damage)
define fifo_sim_damage
	@$(PYTHON) $(FIFO_TESTS)/fifo_variants.py --rtl $(FIFO_RTL) --kind $(1) --out $(FIFO_DIR)/sim/$(1).sv
	@if $(call fifo_sim,$(FIFO_DIR)/sim/$(1),$(FIFO_DIR)/sim/$(1).sv); then \
	  echo "FAIL  fifo-sim passed the $(1) copy"; exit 1; fi
	@grep -q " FAIL" $(FIFO_DIR)/sim/$(1)/summary.txt \
	  || { echo "FAIL  no run failed on the $(1) copy, see $(FIFO_DIR)/sim/$(1)"; exit 1; }
	@for log in $(FIFO_DIR)/sim/$(1)/run_*.log; do \
	  first=$$(grep -m 1 "^ERROR" $$log) || continue; \
	  echo "$$first" | grep -qE '$(FIFO_SIM_EXPECT_$(1))' \
	    || { echo "FAIL  fifo-sim failed the $(1) copy with another error in $$log: $$first"; exit 1; }; \
	done
	@echo "fifo-sim rejected the $(1) copy in $$(grep -c " FAIL" $(FIFO_DIR)/sim/$(1)/summary.txt) of $(words $(FIFO_SIM_RUNS)) runs," \
	  "first $$(grep -m 1 "^ERROR" $(FIFO_DIR)/sim/$(1)/summary.txt)"

endef

test-fifo-sim:
	@mkdir -p $(FIFO_DIR)/sim
	$(foreach damage,$(FIFO_SIM_DAMAGE),$(call fifo_sim_damage,$(damage)))
