# GATE-LEVEL SIMULATION CHECKS
# Scan shift through every chain of both levels, and a four-state run of the
# top with its partitions after reset. Both read the final netlists.
SIM_DIR         := build/scansim
CHANNEL_NETLIST ?= build/fbc_channel/final.v
TOP_NETLIST     ?= build/fbc_top/final.v
SCAN_SIMULATOR  ?= verilator
SIM_THREADS     ?= 3
PYTHON          ?= python3
IVERILOG        ?= iverilog
VVP             ?= vvp
VERILATOR       ?= verilator
KIT_VERILOG     := $(FLOW_HOME)/platforms/asap7/verilog
KIT_CELLS       := $(addprefix $(KIT_VERILOG)/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
KIT_SRAMS       := fakeram_256x64 fakeram7_256x32
THRESHOLDS      := R L SL

# CELL MODELS
# The kit's models cover RVT only, so each threshold voltage gets a copy
# under its own module names. The timing sections are left out, because the
# functions read nets that only the timing checks drive. In the Icarus copy
# flop and latch outputs change 20 ps after the clock: a flop whose clock
# passes more zero-delay buffers than its neighbour's would otherwise catch
# the neighbour's new value. Verilator evaluates the kit's sequential
# primitives in an order that has the same race, so its copy takes the
# flops and latches from scripts/sim_primitives.v instead. The SRAM copies
# write the data as given, where the kit's model ORs it into the old word.
MODELS_ICARUS    := $(foreach vt,$(THRESHOLDS),$(SIM_DIR)/models/icarus/cells_$(vt).v) \
                    $(foreach sram,$(KIT_SRAMS),$(SIM_DIR)/models/$(sram).v)
MODELS_VERILATOR := scripts/sim_primitives.v $(foreach vt,$(THRESHOLDS),$(SIM_DIR)/models/verilator/cells_$(vt).v) \
                    $(foreach sram,$(KIT_SRAMS),$(SIM_DIR)/models/$(sram).v)
cell_copy = cat $(KIT_CELLS) \
  | awk '/^[ \t]*\/\/ Timing/ {skip = 1} /^endmodule/ {skip = 0} !skip' \
  | sed -E -e '/^\s*wire delayed_[A-Z0-9]+(, delayed_[A-Z0-9]+)*;\s*$$/d' -e 's/\bdelayed_([A-Z0-9]+)\b/\1/g' \
      -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g'

$(SIM_DIR)/models/icarus/cells_%.v: $(KIT_CELLS)
	@mkdir -p $(@D)
	$(call cell_copy,$*) | sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.02) (\2, \3);/' > $@

$(SIM_DIR)/models/verilator/cells_%.v: $(KIT_CELLS)
	@mkdir -p $(@D)
	$(call cell_copy,$*) | awk '/^primitive/ {skip = 1} !skip; /^endprimitive/ {skip = 0}' \
	  | sed -E 's/^(\s*)(altos_[a-z0-9_]+) \(/\1\2 \2_cell (/' > $@

$(SIM_DIR)/models/%.v: $(KIT_VERILOG)/%.v
	@mkdir -p $(@D)
	awk '/^[ \t]*specify/ {skip = 1} !skip; /^[ \t]*endspecify/ {skip = 0}' $< \
	  | sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' > $@

# SCAN SHIFT
# $(call scan_shift,level,netlist,partition netlist,work folder,report)
# The trace finds every chain, its length and its polarity in the netlist.
# The bench shifts a pseudo-random pattern through all chains at once, with
# every reset pin low, and the check compares each scan_out with its scan_in.
scan_define_fbc_top := FBC_TOP
scan_build_verilator = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
  --top-module scan_shift_tb --Mdir $(3)/obj -I$(3) $(addprefix -D,$(scan_define_$(1))) \
  scripts/scan_shift_tb.sv $(2) $(MODELS_VERILATOR) > $(3)/build.log 2>&1 \
  && $(3)/obj/Vscan_shift_tb +stream=$(3)/stream.txt > $(3)/sim.log 2>&1
scan_build_icarus = $(IVERILOG) -g2012 -s scan_shift_tb -I $(3) $(addprefix -D,$(scan_define_$(1))) -o $(3)/scan_shift.vvp \
  scripts/scan_shift_tb.sv $(2) $(MODELS_ICARUS) > $(3)/build.log 2>&1 \
  && $(VVP) -n $(3)/scan_shift.vvp +stream=$(3)/stream.txt > $(3)/sim.log 2>&1
scan_shift = { mkdir -p $(4) && rm -f $(4)/stream.txt \
  && $(PYTHON) scripts/scan_shift.py trace --netlist $(2) --top $(1) $(if $(3),--partition fbc_channel=$(3)) \
       --json $(4)/chains.json --include $(4)/chains.svh \
  && { $(call scan_build_$(SCAN_SIMULATOR),$(1),$(2) $(3),$(4)) || echo "FAIL  simulation of $(1), see $(4)" ; } \
  && $(PYTHON) scripts/scan_shift.py check --json $(4)/chains.json --stream $(4)/stream.txt --report $(5); }

# The check is done when both levels' reports end with a verdict.
SCAN_REPORTS := $(SIM_DIR)/scan_shift_fbc_channel.txt $(SIM_DIR)/scan_shift_fbc_top.txt

.PHONY: check-scan-shift test-check-scan-shift
check-scan-shift: $(CHANNEL_NETLIST) $(TOP_NETLIST) $(MODELS_ICARUS) $(MODELS_VERILATOR)
	rm -f $(SCAN_REPORTS)
	status=0; \
	$(call scan_shift,fbc_channel,$(CHANNEL_NETLIST),,$(SIM_DIR)/fbc_channel,$(SIM_DIR)/scan_shift_fbc_channel.txt) || status=1; \
	$(call scan_shift,fbc_top,$(TOP_NETLIST),$(CHANNEL_NETLIST),$(SIM_DIR)/fbc_top,$(SIM_DIR)/scan_shift_fbc_top.txt) || status=1; \
	for report in $(SCAN_REPORTS); do \
	  tail -n 1 $$report 2>/dev/null | grep -qE "^scan_shift: (PASS|FAIL) " || exit 1; \
	done; \
	echo "DONE scan_shift"; exit $$status

# The partition gets chain 1 cut and one flop of chain 3 with its scan
# enable tied low. At the top, chains 17 and 18 swap the SI of one flop each.
# The test passes only when the check rejects each netlist and names every
# damaged chain.
DAMAGE_DIR := $(SIM_DIR)/damage
test-check-scan-shift: $(CHANNEL_NETLIST) $(TOP_NETLIST) $(MODELS_ICARUS) $(MODELS_VERILATOR)
	@mkdir -p $(DAMAGE_DIR)
	$(PYTHON) scripts/damage_netlist.py --netlist $(CHANNEL_NETLIST) --top fbc_channel --cut 1 --hold-scan 3 \
	  --out $(DAMAGE_DIR)/fbc_channel.v
	$(PYTHON) scripts/damage_netlist.py --netlist $(TOP_NETLIST) --top fbc_top --swap 17:18 \
	  --out $(DAMAGE_DIR)/fbc_top.v
	@if $(call scan_shift,fbc_channel,$(DAMAGE_DIR)/fbc_channel.v,,$(DAMAGE_DIR)/fbc_channel,$(DAMAGE_DIR)/scan_shift_fbc_channel.txt) \
	  > $(DAMAGE_DIR)/fbc_channel.log 2>&1; then \
	  echo "check-scan-shift passed a partition netlist with a cut chain"; exit 1; fi
	@grep -E "^FAIL  chain 1: chain breaks after .*; scan_out\[1\] stuck" $(DAMAGE_DIR)/scan_shift_fbc_channel.txt \
	  || { echo "check-scan-shift did not name the cut in chain 1"; exit 1; }
	@grep -E "^FAIL  chain 3: scan_out\[3\]" $(DAMAGE_DIR)/scan_shift_fbc_channel.txt \
	  || { echo "check-scan-shift did not name the held scan enable in chain 3"; exit 1; }
	@if $(call scan_shift,fbc_top,$(DAMAGE_DIR)/fbc_top.v,$(CHANNEL_NETLIST),$(DAMAGE_DIR)/fbc_top,$(DAMAGE_DIR)/scan_shift_fbc_top.txt) \
	  > $(DAMAGE_DIR)/fbc_top.log 2>&1; then \
	  echo "check-scan-shift passed a top netlist with swapped chains"; exit 1; fi
	@grep -E "^FAIL  chain 17: chain ends at scan_out\[18\].*scan_out\[17\] carries scan_in\[18\]" $(DAMAGE_DIR)/scan_shift_fbc_top.txt \
	  && grep -E "^FAIL  chain 18: chain ends at scan_out\[17\].*scan_out\[18\] carries scan_in\[17\]" $(DAMAGE_DIR)/scan_shift_fbc_top.txt \
	  || { echo "check-scan-shift did not name the swap of chains 17 and 18"; exit 1; }
	@echo "check-scan-shift rejected every damaged netlist"

# FOUR-STATE
# Icarus runs the top's netlist with the partition netlist inside. Flops
# without reset start unknown, and no control may be unknown once the resets
# have been applied. The RTL is not run, because Icarus does not elaborate a
# bit select after a variable index in always_comb (fbc_merge, fbc_regs).
# $(call four_state,netlists,work folder,report)
four_state = { mkdir -p $(2) && rm -f $(3) \
  && $(IVERILOG) -g2012 -s four_state_tb -DGATE_LEVEL -o $(2)/four_state.vvp \
       scripts/four_state_tb.sv $(1) $(MODELS_ICARUS) > $(2)/build.log 2>&1 \
  && $(VVP) -n $(2)/four_state.vvp +report=$(3) > $(2)/sim.log 2>&1; \
  cat $(3) 2>/dev/null || echo "FAIL  four-state run did not finish, see $(2)"; \
  grep -q "^four_state: PASS" $(3) 2>/dev/null; }

.PHONY: check-four-state test-check-four-state
check-four-state: $(CHANNEL_NETLIST) $(TOP_NETLIST) $(MODELS_ICARUS)
	$(call four_state,$(TOP_NETLIST) $(CHANNEL_NETLIST),$(SIM_DIR)/four_state,$(SIM_DIR)/four_state_fbc_top.txt)

# The flop behind reg_ack loses its reset and keeps its unknown start value.
# The test passes only when the check fails and reports reg_ack unknown from
# the end of reset.
test-check-four-state: $(CHANNEL_NETLIST) $(TOP_NETLIST) $(MODELS_ICARUS)
	@mkdir -p $(DAMAGE_DIR)
	$(PYTHON) scripts/damage_netlist.py --netlist $(TOP_NETLIST) --top fbc_top --no-reset reg_ack \
	  --out $(DAMAGE_DIR)/fbc_top_no_reset.v
	@if $(call four_state,$(DAMAGE_DIR)/fbc_top_no_reset.v $(CHANNEL_NETLIST),$(DAMAGE_DIR)/four_state,$(DAMAGE_DIR)/four_state.txt) \
	  > $(DAMAGE_DIR)/four_state.log 2>&1; then \
	  echo "check-four-state passed a netlist whose reg_ack flop has no reset"; exit 1; fi
	@grep -E "^reg_ack +x " $(DAMAGE_DIR)/four_state.txt && grep -E "^FAIL  reg_ack is unknown" $(DAMAGE_DIR)/four_state.txt \
	  || { echo "check-four-state did not name reg_ack"; exit 1; }
	@echo "check-four-state rejected the damaged netlist"
