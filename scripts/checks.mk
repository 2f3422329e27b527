# PROJECT CHECKS
# Flat timing across the hierarchy, and the specification's targets that the
# sign-off command does not measure, on the final views of both levels.
CHECK_DIR       ?= build/checks
CHECK_TEST_DIR  := $(CHECK_DIR)/test
CHECK_THREADS   ?= 3
PYTHON          ?= python3
CHECK_PARTITION := fbc_channel
CHECK_TOP       := fbc_top

# INPUTS
CHECK_PARTITION_ODB     ?= build/$(CHECK_PARTITION)/final.odb
CHECK_PARTITION_NETLIST ?= build/$(CHECK_PARTITION)/final.v
CHECK_PARTITION_SPEF    ?= build/$(CHECK_PARTITION)/final.spef
CHECK_TOP_ODB           ?= build/$(CHECK_TOP)/final.odb
CHECK_TOP_NETLIST       ?= build/$(CHECK_TOP)/final.v
CHECK_TOP_SPEF          ?= build/$(CHECK_TOP)/final.spef
CHECK_CONSTRAINTS       ?= constraints
CHECK_SDC_FILES         := $(wildcard $(CHECK_CONSTRAINTS)/*.sdc)
# The top's hold fixes are classed on its own database, where each
# partition is timed by its fast view.
CHECK_PARTITION_VIEW    ?= build/$(CHECK_TOP)/partition/$(CHECK_PARTITION)_fast.lib

# LIBRARIES
# Every threshold voltage is read, the first release of each library as in
# the flow. The SRAMs' only view serves every corner.
CHECK_NLDM       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_SRAM_CELLS := fakeram_256x64 fakeram7_256x32
CHECK_SRAM_LIBS  := $(foreach cell,$(CHECK_SRAM_CELLS),$(CHECK_NLDM)/$(cell).lib)
CHECK_MODES      := func shift
CHECK_CORNERS    := slow typical fast
check_corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
check_libs = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(firstword $(sort \
  $(wildcard $(CHECK_NLDM)/asap7sc7p5t_$(group)_$(vt)VT_$(call check_corner_tag,$(1))_nldm_2*.lib*))))) \
  $(CHECK_SRAM_LIBS)

# FLAT TIMING
# One sta session for each mode and corner, on the final netlists of both
# levels, with each partition copy's parasitics read under its instance.
CHECK_FLAT_INPUTS = $(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_PARTITION_SPEF) \
  $(CHECK_SDC_FILES) scripts/flat_timing.tcl
CHECK_FLAT_SESSIONS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/flat/$(mode)_$(corner)))

# flat_session: folder, mode, corner, SDC, partition SPEF
flat_session = rm -rf $(1) && mkdir -p $(1) && \
  env CHECK_OUT=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(4) CHECK_LIBS="$(call check_libs,$(3))" \
  CHECK_TOP=$(CHECK_TOP) CHECK_PARTITION=$(CHECK_PARTITION) CHECK_SRAM_CELLS="$(CHECK_SRAM_CELLS)" \
  CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) CHECK_PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) \
  CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) CHECK_PARTITION_SPEF=$(5) \
  sta -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl > $(1)/session.log 2>&1

define flat_session_rule
$(CHECK_DIR)/flat/$(1)_$(2)/session.tsv: $$(CHECK_FLAT_INPUTS)
	@echo "flat timing $(1)/$(2): log in $(CHECK_DIR)/flat/$(1)_$(2)/session.log"
	@start=$$$$(date +%s); \
	  $$(call flat_session,$(CHECK_DIR)/flat/$(1)_$(2),$(1),$(2),$(CHECK_CONSTRAINTS)/$(CHECK_TOP)_$(1).sdc,$$(CHECK_PARTITION_SPEF)) \
	  || { tail -n 20 $(CHECK_DIR)/flat/$(1)_$(2)/session.log; exit 1; }; \
	  echo "flat timing $(1)/$(2): $$$$(( $$$$(date +%s) - start )) s"
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_session_rule,$(mode),$(corner)))))

# Each session takes CHECK_THREADS threads, so they run one at a time.
.NOTPARALLEL: check-flat-timing check-clock-tree

.PHONY: check-flat-timing test-check-flat-timing
check-flat-timing: $(addsuffix /session.tsv,$(CHECK_FLAT_SESSIONS))
	$(PYTHON) scripts/check_flat_timing.py --report $(CHECK_DIR)/flat_timing.txt $(CHECK_FLAT_SESSIONS)

# The negative test runs the functional mode at the slow corner twice more:
# with clk_core at 400 ps and one drn_valid budget counted from a partition
# register in a copy of the constraints, where the check must fail on
# clk_core setup and on the budget reference, and with no partition
# parasitics, where the session must stop.
define FLAT_BUDGET_DAMAGE
set_output_delay 0 -min -add_delay -clock clk_core -reference_pin [get_pins [lindex [lsearch -all -inline -glob \
  [lmap pin [all_registers -clock_pins] {get_full_name $$pin}] u_channel*] 0]] [get_ports drn_valid]
endef
export FLAT_BUDGET_DAMAGE

CHECK_PERIOD_TEST := $(CHECK_TEST_DIR)/flat_period
test-check-flat-timing: $(CHECK_FLAT_INPUTS)
	rm -rf $(CHECK_PERIOD_TEST)
	mkdir -p $(CHECK_PERIOD_TEST)/constraints
	cp $(CHECK_SDC_FILES) $(CHECK_PERIOD_TEST)/constraints/
	sed -i 's/^\(create_clock -name clk_core -period\) 800 /\1 400 /' $(CHECK_PERIOD_TEST)/constraints/$(CHECK_TOP)_func.sdc
	grep -q "^create_clock -name clk_core -period 400 " $(CHECK_PERIOD_TEST)/constraints/$(CHECK_TOP)_func.sdc
	echo "$$FLAT_BUDGET_DAMAGE" >> $(CHECK_PERIOD_TEST)/constraints/$(CHECK_TOP)_func.sdc
	@echo "flat timing with clk_core at 400 ps: log in $(CHECK_PERIOD_TEST)/func_slow/session.log"
	@$(call flat_session,$(CHECK_PERIOD_TEST)/func_slow,func,slow,$(CHECK_PERIOD_TEST)/constraints/$(CHECK_TOP)_func.sdc,$(CHECK_PARTITION_SPEF))
	@if $(PYTHON) scripts/check_flat_timing.py --report $(CHECK_PERIOD_TEST)/report.txt \
	    $(CHECK_PERIOD_TEST)/func_slow > /dev/null; then \
	  echo "check_flat_timing passed clk_core at 400 ps"; exit 1; fi
	@grep -E "^FAIL  setup func/slow clk_core:" $(CHECK_PERIOD_TEST)/report.txt
	@grep -E "^FAIL  budgets func/slow: 1 of [0-9]+ reference registers inside a partition: clk_core u_channel" \
	  $(CHECK_PERIOD_TEST)/report.txt
	@if $(call flat_session,$(CHECK_TEST_DIR)/flat_no_spef,func,slow,$(CHECK_CONSTRAINTS)/$(CHECK_TOP)_func.sdc,$(CHECK_TEST_DIR)/missing.spef); then \
	  echo "flat timing ran without the partition parasitics"; exit 1; fi
	@grep -m 1 "Error" $(CHECK_TEST_DIR)/flat_no_spef/session.log
	@echo "flat timing rejected both bad inputs"

# CLOCK TREE
# Insertion delay, skew and the drain budget come from the functional
# sessions, and clock slew from every session where an SDC limits it. The
# negative test appends to a copy of the functional SDC a 150 ps late net to
# one partition clk_core register and to the drain's drn_valid register, and
# a 5 ps clock slew limit, and passes only when the check fails on all three
# and names the late drain register. Two copies of that session's tables
# then lose one sink's slew and the slew limit, and the check must find both.
define CLOCK_TREE_DAMAGE
set late_sink [get_pins [lindex [lsearch -all -inline -glob \
  [lmap pin [all_registers -clock clk_core -clock_pins] {get_full_name $$pin}] u_channel*] 0]]
set_assigned_delay -net -from [get_pins -of_objects [get_nets -of_objects $$late_sink] -filter "direction == output"] \
  -to $$late_sink 150
set late_drain [get_pins u_drain/drn_valid_reg/CLK]
set_assigned_delay -net -from [get_pins -of_objects [get_nets -of_objects $$late_drain] -filter "direction == output"] \
  -to $$late_drain 150
set_max_transition -clock_path 5 [all_clocks]
endef
export CLOCK_TREE_DAMAGE

CHECK_CLOCK_TEST := $(CHECK_TEST_DIR)/clock_tree

.PHONY: check-clock-tree test-check-clock-tree
check-clock-tree: $(addsuffix /session.tsv,$(CHECK_FLAT_SESSIONS))
	$(PYTHON) scripts/check_clock_tree.py --report $(CHECK_DIR)/clock_tree.txt $(CHECK_FLAT_SESSIONS)

test-check-clock-tree: $(CHECK_FLAT_INPUTS)
	rm -rf $(CHECK_CLOCK_TEST)
	mkdir -p $(CHECK_CLOCK_TEST)/constraints
	cp $(CHECK_SDC_FILES) $(CHECK_CLOCK_TEST)/constraints/
	echo "$$CLOCK_TREE_DAMAGE" >> $(CHECK_CLOCK_TEST)/constraints/$(CHECK_TOP)_func.sdc
	@echo "flat timing with late sinks and a clock slew limit: log in $(CHECK_CLOCK_TEST)/func_slow/session.log"
	@$(call flat_session,$(CHECK_CLOCK_TEST)/func_slow,func,slow,$(CHECK_CLOCK_TEST)/constraints/$(CHECK_TOP)_func.sdc,$(CHECK_PARTITION_SPEF))
	@if $(PYTHON) scripts/check_clock_tree.py --report $(CHECK_CLOCK_TEST)/report.txt \
	    $(CHECK_CLOCK_TEST)/func_slow > /dev/null; then \
	  echo "check_clock_tree passed late sinks and a 5 ps clock slew limit"; exit 1; fi
	@grep -E "^FAIL  skew clk_core:" $(CHECK_CLOCK_TEST)/report.txt
	@grep -E "^FAIL  clock slew func/slow clk_core:" $(CHECK_CLOCK_TEST)/report.txt
	@grep -E "^FAIL  drain budget clk_core: derated [0-9.]+ ps, limit 300 ps; nominal [0-9.]+ ps at u_drain/drn_valid_reg/CLK," $(CHECK_CLOCK_TEST)/report.txt
	rm -rf $(CHECK_CLOCK_TEST)/unread $(CHECK_CLOCK_TEST)/unlimited
	cp -r $(CHECK_CLOCK_TEST)/func_slow $(CHECK_CLOCK_TEST)/unread
	grep -v "u_drain/drn_valid_reg/CLK" $(CHECK_CLOCK_TEST)/func_slow/clock_slew.tsv > $(CHECK_CLOCK_TEST)/unread/clock_slew.tsv
	cp -r $(CHECK_CLOCK_TEST)/func_slow $(CHECK_CLOCK_TEST)/unlimited
	: > $(CHECK_CLOCK_TEST)/unlimited/clock_slew_limits.tsv
	@if $(PYTHON) scripts/check_clock_tree.py --report $(CHECK_CLOCK_TEST)/tables.txt \
	    $(CHECK_CLOCK_TEST)/unread $(CHECK_CLOCK_TEST)/unlimited > /dev/null; then \
	  echo "check_clock_tree passed an unread sink and a session without a slew limit"; exit 1; fi
	@grep -E "^FAIL  clock slew func/slow clk_core: .*; 1 of [0-9]+ sinks not read" $(CHECK_CLOCK_TEST)/tables.txt
	@grep -E "^FAIL  clock slew func/slow: no clock slew limit" $(CHECK_CLOCK_TEST)/tables.txt
	@echo "check_clock_tree rejected the late sinks, the clock slew, the unread sink and the missing limit"

# UTILIZATION
# The negative test gives the check a partition database whose die is 1 um
# wider than the footprint placed in the top, and no top database.
.PHONY: check-utilization test-check-utilization
check-utilization: $(CHECK_PARTITION_ODB) $(CHECK_TOP_ODB) scripts/check_utilization.tcl
	@mkdir -p $(CHECK_DIR)
	CHECK_PARTITION_ODB=$(CHECK_PARTITION_ODB) CHECK_TOP_ODB=$(CHECK_TOP_ODB) CHECK_REPORT=$(CHECK_DIR)/utilization.txt \
	  openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/check_utilization.tcl

test-check-utilization: $(CHECK_PARTITION_ODB) $(CHECK_TOP_ODB) scripts/check_utilization.tcl scripts/checks_damage.tcl
	rm -rf $(CHECK_TEST_DIR)/utilization
	mkdir -p $(CHECK_TEST_DIR)/utilization
	CHECK_ODB=$(CHECK_PARTITION_ODB) CHECK_DAMAGE=die CHECK_COPY=$(CHECK_TEST_DIR)/utilization/wide_die.odb \
	  openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/checks_damage.tcl > $(CHECK_TEST_DIR)/utilization/damage.log 2>&1
	@if CHECK_PARTITION_ODB=$(CHECK_TEST_DIR)/utilization/wide_die.odb CHECK_TOP_ODB=$(CHECK_TOP_ODB) \
	    CHECK_REPORT=$(CHECK_TEST_DIR)/utilization/wide_die.txt \
	    openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/check_utilization.tcl > /dev/null 2>&1; then \
	  echo "check_utilization passed a partition wider than its footprint"; exit 1; fi
	@grep -E "^FAIL  footprint:" $(CHECK_TEST_DIR)/utilization/wide_die.txt
	@if CHECK_PARTITION_ODB=$(CHECK_PARTITION_ODB) CHECK_TOP_ODB=$(CHECK_TEST_DIR)/missing.odb \
	    CHECK_REPORT=$(CHECK_TEST_DIR)/utilization/missing.txt \
	    openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/check_utilization.tcl > /dev/null 2>&1; then \
	  echo "check_utilization passed without a top database"; exit 1; fi
	@grep -E "^FAIL  input CHECK_TOP_ODB:" $(CHECK_TEST_DIR)/utilization/missing.txt
	@echo "check_utilization rejected both bad inputs"

# SLVT SHARE
# The negative test moves just enough cells of the partition's netlist to
# SLVT that its share passes the limit by one cell.
CHECK_SLVT_LEVELS = $(CHECK_PARTITION)=$(CHECK_PARTITION_NETLIST) $(CHECK_TOP)=$(CHECK_TOP_NETLIST)

.PHONY: check-slvt test-check-slvt
check-slvt: $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_NETLIST) scripts/check_slvt.py
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/check_slvt.py --report $(CHECK_DIR)/slvt.txt $(CHECK_SLVT_LEVELS)

test-check-slvt: $(CHECK_PARTITION_NETLIST) scripts/check_slvt.py scripts/checks_damage.py
	rm -rf $(CHECK_TEST_DIR)/slvt
	mkdir -p $(CHECK_TEST_DIR)/slvt
	$(PYTHON) scripts/checks_damage.py $(CHECK_PARTITION_NETLIST) $(CHECK_TEST_DIR)/slvt/slvt.v
	@if $(PYTHON) scripts/check_slvt.py --report $(CHECK_TEST_DIR)/slvt/report.txt \
	    $(CHECK_PARTITION)=$(CHECK_TEST_DIR)/slvt/slvt.v > /dev/null; then \
	  echo "check_slvt passed a netlist one cell over the SLVT limit"; exit 1; fi
	@grep -E "^FAIL  SLVT $(CHECK_PARTITION):" $(CHECK_TEST_DIR)/slvt/report.txt
	@echo "check_slvt rejected the netlist"

# HOLD BUFFERS
# Each level's hold fixes are classed on its database under the flow's own
# SDC at the fast corner, where hold binds. The negative test adds to a copy
# of the partition's database one hold buffer more than the budget allows,
# which it takes from the check.
CHECK_HOLD_BUDGET = $(shell $(PYTHON) -c 'import sys; sys.path[:0] = ["scripts"]; import check_hold_buffers; print(check_hold_buffers.BUDGET)')
# hold_survey: folder, database, SDC, partition view, parasitics
hold_survey = echo "hold buffers $(2): log in $(1)/survey.log" && rm -rf $(1) && mkdir -p $(1) && \
  env CHECK_OUT=$(1) CHECK_ODB=$(2) CHECK_SDC=$(3) CHECK_LIBS="$(call check_libs,fast) $(4)" CHECK_SPEF=$(5) \
  CHECK_PARTITION=$(CHECK_PARTITION) CHECK_SRAM_CELLS="$(CHECK_SRAM_CELLS)" \
  openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/hold_buffers.tcl > $(1)/survey.log 2>&1 \
  || { tail -n 20 $(1)/survey.log; exit 1; }

CHECK_PARTITION_SPEF = $(patsubst %.odb,%.spef,$(CHECK_PARTITION_ODB))
CHECK_TOP_SPEF       = $(patsubst %.odb,%.spef,$(CHECK_TOP_ODB))

$(CHECK_DIR)/hold/$(CHECK_PARTITION)/fixes.tsv: $(CHECK_PARTITION_ODB) $(CHECK_SDC_FILES) scripts/hold_buffers.tcl
	@$(call hold_survey,$(@D),$(CHECK_PARTITION_ODB),$(CHECK_CONSTRAINTS)/$(CHECK_PARTITION)_impl.sdc,,$(CHECK_PARTITION_SPEF))

$(CHECK_DIR)/hold/$(CHECK_TOP)/fixes.tsv: $(CHECK_TOP_ODB) $(CHECK_PARTITION_VIEW) $(CHECK_SDC_FILES) scripts/hold_buffers.tcl
	@$(call hold_survey,$(@D),$(CHECK_TOP_ODB),$(CHECK_CONSTRAINTS)/$(CHECK_TOP)_impl.sdc,$(CHECK_PARTITION_VIEW),$(CHECK_TOP_SPEF))

.PHONY: check-hold-buffers test-check-hold-buffers
check-hold-buffers: $(CHECK_DIR)/hold/$(CHECK_PARTITION)/fixes.tsv $(CHECK_DIR)/hold/$(CHECK_TOP)/fixes.tsv
	$(PYTHON) scripts/check_hold_buffers.py --report $(CHECK_DIR)/hold_buffers.txt \
	  $(CHECK_DIR)/hold/$(CHECK_PARTITION) $(CHECK_DIR)/hold/$(CHECK_TOP)

test-check-hold-buffers: $(CHECK_PARTITION_ODB) $(CHECK_SDC_FILES) scripts/hold_buffers.tcl scripts/checks_damage.tcl
	rm -rf $(CHECK_TEST_DIR)/hold
	mkdir -p $(CHECK_TEST_DIR)/hold
	CHECK_ODB=$(CHECK_PARTITION_ODB) CHECK_DAMAGE=hold_buffers CHECK_HOLD_MASTER=BUFx2_ASAP7_75t_R \
	  CHECK_BUDGET=$(CHECK_HOLD_BUDGET) CHECK_COPY=$(CHECK_TEST_DIR)/hold/added.odb \
	  openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/checks_damage.tcl > $(CHECK_TEST_DIR)/hold/damage.log 2>&1
	@$(call hold_survey,$(CHECK_TEST_DIR)/hold/$(CHECK_PARTITION),$(CHECK_TEST_DIR)/hold/added.odb,$(CHECK_CONSTRAINTS)/$(CHECK_PARTITION)_impl.sdc,,$(CHECK_PARTITION_SPEF))
	@if $(PYTHON) scripts/check_hold_buffers.py --report $(CHECK_TEST_DIR)/hold/report.txt \
	    $(CHECK_TEST_DIR)/hold/$(CHECK_PARTITION) > /dev/null; then \
	  echo "check_hold_buffers passed a database half a point over the budget"; exit 1; fi
	@grep -E "^FAIL  hold buffers $(CHECK_PARTITION):" $(CHECK_TEST_DIR)/hold/report.txt
	@echo "check_hold_buffers rejected the database"

# PENDING GATE
# The negative test judges a clock-tree and a flat-timing log that the rows
# below cover, then damaged copies of the logs and rows, each of which must
# fail. The committed rows must parse as well.
define PENDING_GATE_CLOCK_TREE
python3 scripts/check_clock_tree.py --report build/checks/clock_tree.txt build/checks/flat/func_slow
FAIL  skew clk_core: 146.2 ps over 3290 registers and latches in 5 levels, limit 100 ps; derated 179.0 ps
FAIL  drain budget clk_core: derated 306.9 ps, limit 300 ps; nominal 292.2 ps at u_drain/drn_valid_reg/CLK

MISS clock_tree clk_core_skew 146.2 ps <=100
MISS clock_tree drain_insertion 306.9 ps <=300

clock tree: FAIL (2 failing items)
DONE clock_tree
make: *** [scripts/checks.mk:150: check-clock-tree] Error 1
endef

define PENDING_GATE_FLAT_TIMING
FAIL  hold func/fast clk_core: WNS -0.7 ps, TNS -2.4 ps, 4 failing endpoints
MISS flat_timing hold_func_fast_clk_core -0.7 ps >=0

flat timing: FAIL (1 failing items)
DONE flat_timing
endef

define PENDING_GATE_ROWS
fbc_top:ir  the drop of the top's own share
top_aspect  the top's aspect against the specification's
clock_tree clk_core_skew 146.2 ps  skew across the hierarchy
clock_tree drain_insertion 306.9 ps  the drain output registers' late clock
flat_timing hold_func_fast_clk_core -0.7 ps  hold at the partitions' outputs
hold_buffers share_fbc_top 9.25 %  the top's hold fixes
endef
export PENDING_GATE_CLOCK_TREE PENDING_GATE_FLAT_TIMING PENDING_GATE_ROWS

PENDING_GATE_TEST := $(CHECK_TEST_DIR)/pending_gate

# $(call gate_case,case,check,status,log,log edit,rows edit,verdict,reason)
gate_case = sed -e '$(5)' $(PENDING_GATE_TEST)/$(4).log > $(PENDING_GATE_TEST)/$(1).log \
  && sed -e '$(6)' $(PENDING_GATE_TEST)/pending > $(PENDING_GATE_TEST)/$(1).pending \
  && { $(PYTHON) scripts/pending_gate.py judge --check $(2) --status $(3) --pending $(PENDING_GATE_TEST)/$(1).pending \
         $(PENDING_GATE_TEST)/$(1).log > $(PENDING_GATE_TEST)/$(1).txt; \
       grep -q "^$(7)  $(2)" $(PENDING_GATE_TEST)/$(1).txt && grep -qE -e "$(8)" $(PENDING_GATE_TEST)/$(1).txt \
       && sed 's/^/$(1): /' $(PENDING_GATE_TEST)/$(1).txt \
       || { echo "pending gate: case $(1) not judged $(7) on $(8)"; cat $(PENDING_GATE_TEST)/$(1).txt; exit 1; }; }

.PHONY: test-pending-gate
test-pending-gate: scripts/pending_gate.py
	rm -rf $(PENDING_GATE_TEST)
	mkdir -p $(PENDING_GATE_TEST)
	@echo "$$PENDING_GATE_CLOCK_TREE" > $(PENDING_GATE_TEST)/clock_tree.log
	@echo "$$PENDING_GATE_FLAT_TIMING" > $(PENDING_GATE_TEST)/flat_timing.log
	@echo "$$PENDING_GATE_ROWS" > $(PENDING_GATE_TEST)/pending
	@$(call gate_case,covered,clock-tree,1,clock_tree,,,OPEN,clk_core_skew 146.2 ps within the pending 146.2 ps)
	@$(call gate_case,hold_covered,flat-timing,1,flat_timing,s/-0.7 ps >=0/-0.6 ps >=0/,,OPEN,-0.6 ps within the pending -0.7 ps)
	@$(call gate_case,passed,slvt,0,clock_tree,/^MISS/d;s/DONE clock_tree/DONE slvt/,,PASS,^PASS  slvt$$)
	@$(call gate_case,worse_skew,clock-tree,1,clock_tree,s/146.2 ps <=100/146.3 ps <=100/,,FAIL,clk_core_skew 146.3 ps is worse than the pending 146.2 ps)
	@$(call gate_case,worse_hold,flat-timing,1,flat_timing,s/-0.7 ps >=0/-2.7 ps >=0/,,FAIL,-2.7 ps is worse than the pending -0.7 ps)
	@$(call gate_case,uncovered,clock-tree,1,clock_tree,/^DONE/i MISS clock_tree clk_vec2_skew 80.4 ps <=80,,FAIL,clk_vec2_skew 80.4 ps has no pending row)
	@$(call gate_case,other_unit,clock-tree,1,clock_tree,s/306.9 ps <=300/306.9 ns <=300/,,FAIL,drain_insertion 306.9 ns is in other units)
	@$(call gate_case,no_done,clock-tree,1,clock_tree,/^DONE/d,,FAIL,no DONE clock_tree line)
	@$(call gate_case,crashed,clock-tree,2,clock_tree,/^MISS/d;/^DONE/d,,FAIL,no DONE clock_tree line)
	@$(call gate_case,no_miss,clock-tree,1,clock_tree,/^MISS/d,,FAIL,failed without a MISS line)
	@$(call gate_case,bad_miss,clock-tree,1,clock_tree,s/146.2 ps <=100/146.2 ps 100/,,FAIL,MISS line does not parse)
	@$(call gate_case,bad_row,clock-tree,1,clock_tree,,s/146.2 ps  skew/146.2ps skew/,FAIL,pending row does not parse)
	@$(call gate_case,old_row,flat-timing,1,flat_timing,,s/^flat_timing .*/flat_timing  hold at FF misses by 0.7 ps/,FAIL,pending row does not parse)
	@$(call gate_case,two_rows,clock-tree,1,clock_tree,,$$a clock_tree clk_core_skew 150.0 ps  a second row,FAIL,two pending rows)
	@$(call gate_case,stale_item,clock-tree,1,clock_tree,/drain_insertion/d,,FAIL,pending row clock_tree drain_insertion names no miss)
	@$(call gate_case,stale_check,clock-tree,0,clock_tree,/^MISS/d,,FAIL,stale pending row clock_tree clk_core_skew)
	$(PYTHON) scripts/pending_gate.py rows --pending signoff/pending $(OWN_CHECKS)
	@echo "pending gate rejected every damaged log and row"
