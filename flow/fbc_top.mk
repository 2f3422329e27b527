# SYNTHESIS
# The channel partition is hardened on its own and stays a black box here.
SYNTH_CLOCK_PS   ?= 800
SYNTH_DRIVER     ?= BUFx2_ASAP7_75t_$(PRIMARY_VT)
SYNTH_LOAD_FF    ?= 3.9
SYNTH_BLACKBOXES := fbc_channel
SRAM_MASTERS     := fakeram_256x64 fakeram7_256x32
SRAM_LEFS        := $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(sram).lef)
SRAM_LIBS        := $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
SYNTH_MACRO_LIBS := $(SRAM_LIBS)

# PARTITION VIEWS
# Abstract and timing views of the routed channel, with its extracted
# parasitics and propagated clocks. Each corner's view is written in a
# session of its own, and from the SDC without the port drivers, because
# write_timing_model would count the driver into every arc. CI, which only
# places the channel, sets PARTITION_STAGE=placed: the views then take
# estimated parasitics and no clock insertion, like the top's ideal clocks.
PARTITION         := fbc_channel
PARTITION_STAGE   ?= final
ifeq ($(filter final placed,$(PARTITION_STAGE)),)
$(error PARTITION_STAGE must be final or placed)
endif
PARTITION_ODB     ?= $(BUILD_ROOT)/$(PARTITION)/$(PARTITION_STAGE).odb
PARTITION_SPEF    ?= $(if $(filter final,$(PARTITION_STAGE)),$(BUILD_ROOT)/$(PARTITION)/final.spef)
PARTITION_GDS     := $(BUILD_ROOT)/$(PARTITION)/final.gds
PARTITION_SDC     ?= constraints/$(PARTITION)_impl.sdc
PARTITION_VIEWS   := $(BUILD_ROOT)/fbc_top/partition
PARTITION_STAMPS  := $(BUILD_ROOT)/fbc_top/stamps
PARTITION_CORNERS := slow typical fast
PARTITION_LEF     := $(PARTITION_VIEWS)/$(PARTITION).lef

PARTITION_SDC_INPUTS := $(wildcard $(dir $(PARTITION_SDC))*.sdc)
PARTITION_SETTINGS    = PARTITION_STAGE=$(PARTITION_STAGE) PARTITION_SDC=$(PARTITION_SDC)
PARTITION_ENV         = PARTITION=$(PARTITION) PARTITION_ODB=$(PARTITION_ODB) PARTITION_SPEF=$(PARTITION_SPEF) \
  PARTITION_SDC=$(PARTITION_SDC) VIEW_DIR=$(PARTITION_VIEWS)

corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
corner_libs = $(patsubst %.gz,%,$(addprefix $(BUILD_ROOT)/fbc_top/lib/,$(notdir \
  $(foreach vt,$(VT_TAGS),$(foreach group,$(LIB_GROUPS),\
    $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(call corner_tag,$(1))_nldm_2*.lib*)))))))

$(PARTITION_STAMPS)/partition_lef.sha: $(PARTITION_ODB) FORCE
	$(call write_stamp,$(FLOW_DIR)/partition_views.tcl $(PARTITION_ODB),$(PARTITION_SETTINGS))

$(PARTITION_LEF): $(PARTITION_STAMPS)/partition_lef.sha
	@mkdir -p $(@D)
	$(call run_tool,partition_lef,env VIEW_KIND=lef $(PARTITION_ENV) $(OPENROAD) $(FLOW_DIR)/partition_views.tcl)

define partition_view_rule
$(PARTITION_STAMPS)/partition_$(1).sha: $(PARTITION_ODB) $(PARTITION_SPEF) $(call corner_libs,$(1)) FORCE
	$$(call write_stamp,$(FLOW_DIR)/partition_views.tcl $(PARTITION_ODB) $(PARTITION_SPEF) $(PARTITION_SDC_INPUTS) $(call corner_libs,$(1)),$$(PARTITION_SETTINGS))

$(PARTITION_VIEWS)/$(PARTITION)_$(1).lib: $(PARTITION_STAMPS)/partition_$(1).sha
	@mkdir -p $$(@D)
	$$(call run_tool,partition_$(1),env VIEW_KIND=lib VIEW_CORNER=$(1) VIEW_LIBS="$(call corner_libs,$(1))" \
	  $$(PARTITION_ENV) $$(OPENROAD) $(FLOW_DIR)/partition_views.tcl)
endef
$(foreach corner,$(PARTITION_CORNERS),$(eval $(call partition_view_rule,$(corner))))

.PHONY: flow-partition-views
flow-partition-views: $(PARTITION_LEF) $(foreach corner,$(PARTITION_CORNERS),$(PARTITION_VIEWS)/$(PARTITION)_$(corner).lib)

MACRO_LEFS := $(SRAM_LEFS) $(PARTITION_LEF)
MACRO_LIBS := $(SRAM_LIBS) $(PARTITION_VIEWS)/$(PARTITION)_slow.lib

# From the clock tree on, the slow and the fast corner are loaded together,
# and each takes the partition's view of its own corner.
CORNER_VIEWS   := $(foreach corner,slow fast,$(PARTITION_VIEWS)/$(PARTITION)_$(corner).lib)
CORNER_LIB_ENV  = MACRO_LIBS='$(SRAM_LIBS)' SLOW_LIBS='$(SLOW_LIBS) $(word 1,$(CORNER_VIEWS))' \
  FAST_LIBS='$(FAST_LIBS) $(word 2,$(CORNER_VIEWS))'

# FLOORPLAN
# The outline follows from the placed partition and the top's own cells.
# Pins on the south and north edges use M5, on the east edge M4.
OUTLINE_TCL          := $(FLOW_DIR)/fbc_top_outline.tcl
FLOORPLAN_TCL        := $(FLOW_DIR)/fbc_top_floorplan.tcl
TOP_UTILIZATION      ?= 0.54
CORE_ASPECT          ?= 2.0
CORE_MARGIN          ?= 1.08
SOUTH_STRIP          ?= 4.0
BAND_GAP             ?= 2.0
PARTITION_CHANNEL    ?= 6.0
SRAM_CHANNEL         ?= 6.0
REGISTER_STRIP       ?= 12.0
TAP_DISTANCE         ?= 25
# Rows stop 0.5 um short of the macros, so the 6 um SRAM channels and the
# band gap keep rows for the bank registers and hold buffers.
TAP_HALO             := 0.5
SCAN_EXCLUDE_MODULES ?= fbc_sync fbc_reset_sync
SCAN_ENABLE_PORT     ?= scan_en
PIN_LAYER            ?= M5
EAST_PIN_LAYER       ?= M4
PIN_PITCH_TRACKS     ?= 5
FLOORPLAN_VARS       += PARTITION TOP_UTILIZATION SOUTH_STRIP BAND_GAP PARTITION_CHANNEL SRAM_CHANNEL REGISTER_STRIP EAST_PIN_LAYER

# POWER GRID
PDN_TCL ?= $(FLOW_DIR)/fbc_top_pdn.tcl

# PLACEMENT
SDC_FILE          ?= constraints/fbc_top_impl.sdc
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7
# Clock nets route on M5 to M7, where the tree's wire estimate was made. On
# M4 and below the routed clk_core came out up to 370 ps later than the tree.
MIN_CLOCK_LAYER   ?= M5
CLOCK_WIRE_LAYER  ?= M5
# At 0.62 the placer spilled about half of each outer channel buffer's
# registers into the strips at the die's ends, 100 um and more from the
# merge, and the read pointer's paths crossed the band twice (run F: -250 ps
# on global routes). At 0.76 the buffers stay beside the merge, and setup is
# met on global routes.
PLACE_DENSITY     ?= 0.76
PLACE_SETUP_REPAIR := 1
PLACE_ANCHORS_TCL  := $(FLOW_DIR)/fbc_top_anchors.tcl

# SETUP REPAIR
# Sign-off read the first routed pass 44 ps worse than its global routes.
# Detailed routing then took 18 to 29 ps of the 30 ps aimed for on global
# routes, and the ECO's hold repair most of the rest: the release build
# ended at +0.3 ps. Global routing aims at 50 ps and the ECO at 20.
SETUP_MARGIN_PS       := 30
ROUTE_SETUP_MARGIN_PS := 50

# HOLD REPAIR
# The fail-vector inputs miss hold by about 150 ps at FF (the partitions'
# clk_vec insertion), so they first take HB4xp67.
HOLD_COARSE_CELLS := */HB4xp67_*

# CLOCK TREE
# The trunks, branches, outer taps, SRAM clock buffers and balancing delays
# are placed by the level's own script. Trunk stages are BUFx16f, which
# drives 25 to 50 fF in 27 to 36 ps at SS. Delays go in as BUFx4, 17 to
# 27 ps each at SS; BUFx2 ahead of a clock gate cost up to 50 ps. The trunks
# run CLOCK_TRUNK_DEPTH_UM below the partitions' north edges.
CTS_SCRIPTS        := $(FLOW_DIR)/fbc_top_cts.tcl $(FLOW_DIR)/cts_repair.tcl
# Every register tree of the top is built by that script, with leaves of up
# to CTS_CLUSTER_SIZE registers. The tree builder's leaf clusters of 20 within
# 30 um gave leaf nets up to 80 um long in the north band, with 450 ps of slew
# at the far end, and with BUFx4 among its buffers a clk_ctl leaf reached
# 59.7 ps at TT against the 60 ps limit (release build). A BUFx12 leaf of 18
# registers in a chunk a few microns long is the design figure for the
# clock-pin slew.
CTS_CLUSTER_SIZE     := 18
CLOCK_TRUNK_BUFFER   ?= BUFx16f_ASAP7_75t_$(PRIMARY_VT)
CLOCK_TRUNK_DEPTH_UM ?= 8
CLOCK_TOP_ROOT_BUFFER ?= BUFx24_ASAP7_75t_$(PRIMARY_VT)
CLOCK_LOCAL_ROOT_UM   ?= 50
CLOCK_DELAY_BUFFER   ?= BUFx4_ASAP7_75t_$(PRIMARY_VT)
CLOCK_DELAY_STEP_PS  ?= 15
# The drain output registers' latest arrival at the tree stage, nominal at
# SS: the bottom of their row plus 2 ps, since routing moved them 1 to 16 ps
# later.
CLOCK_DRAIN_LATEST_PS ?= 262
CLOCK_DRAIN_TAP_BUFFERS ?= BUFx16f_ASAP7_75t_$(PRIMARY_VT) BUFx12_ASAP7_75t_$(PRIMARY_VT) BUFx8_ASAP7_75t_$(PRIMARY_VT) \
  BUFx6f_ASAP7_75t_$(PRIMARY_VT) BUFx4_ASAP7_75t_$(PRIMARY_VT)
# The register trees are built by the level's script: leaves of up to
# CTS_CLUSTER_SIZE registers, and over CLOCK_BRANCH_FANOUT leaves a level of
# branches. The clock gates and their copies are ICGx4, which drive their
# leaves or branches directly.
CLOCK_LEAF_BUFFER    ?= BUFx12_ASAP7_75t_$(PRIMARY_VT)
CLOCK_BRANCH_FANOUT  ?= 10
CLOCK_GATE_CELL      ?= ICGx4_ASAP7_75t_$(PRIMARY_VT)
# An SRAM's clock buffer drives one pin, so as a BUFx12 on the branch net of
# the macro's own input registers it leads their leaves, which drive 18
# registers each, and shares their path down to that net.
SRAM_CLOCK_BUFFER    ?= BUFx12_ASAP7_75t_$(PRIMARY_VT)
SRAM_CLOCK_LEAD_PS   ?= 20
SRAM_CLOCK_RADIUS_UM ?= 40
# The entry net runs 117 um to the first repeater, which is cheaper on M6
# with the trunk rule than with another stage.
CLOCK_MAX_WIRE_UM    ?= 150
CLOCK_TREE_VARS    := CLOCK_TRUNK_BUFFER CLOCK_TRUNK_DEPTH_UM CLOCK_TOP_ROOT_BUFFER CLOCK_LOCAL_ROOT_UM CLOCK_DELAY_BUFFER CLOCK_DELAY_STEP_PS \
  CLOCK_DRAIN_LATEST_PS CLOCK_DRAIN_TAP_BUFFERS CLOCK_LEAF_BUFFER CLOCK_BRANCH_FANOUT CLOCK_GATE_CELL SRAM_CLOCK_BUFFER \
  SRAM_CLOCK_LEAD_PS SRAM_CLOCK_RADIUS_UM CLOCK_MAX_WIRE_UM
CTS_LEVEL_SETTINGS := $(foreach var,$(CLOCK_TREE_VARS), $(var)=$($(var)))
export $(CLOCK_TREE_VARS)

# GLOBAL ROUTING
# The top routes from scratch after its first round of repairs, then lays
# again only the nets that two later rounds change, with the cells on clock
# nets held in place, and ends with a setup repair by threshold voltage
# (flow/fbc_top_global_route.tcl).
GLOBAL_ROUTE_TCL := $(FLOW_DIR)/fbc_top_global_route.tcl
# The SRAM row leaves M6 as the only horizontal layer over the macros, and
# the banks' pins all lead to the logic between them. With a quarter of M5
# to M7 held back, that row overflowed on M6 after 50 iterations; with none
# held back there, global routing has no overflow.
ROUTE_LAYER_ADJUSTMENT := M2-M4=0.20 M5-M7=0.0
CLOCK_NET_RULES        := 0

# DETAILED ROUTING
ROUTE_PREPARE_TCL      := $(FLOW_DIR)/fbc_top_route_rules.tcl

# ROUTED ECO
# The partitions' replies to u_regs cross the die, and detailed routing left
# them about 50 ps slower than global routing did, so the top's ECO repairs
# setup as well. A round that lays every wire again moves the slack of
# paths that it did not repair: in run H the second such round met +12.5 ps
# of setup and +5.0 ps of hold by its own measure and read -5.0 and -2.9 ps
# at other endpoints once routed, with 527 hold endpoints within 10 ps at
# FF. So after the first round only the changed nets are laid again (a third
# round on run H's wires removed 165 nets' wires, routed clean in 29
# minutes and met hold), and those rounds repair setup without new nets
# (flow/eco.tcl). Two rounds run. In the build of commit 8361fdf the
# second round left one setup miss and the drain outputs' shift hold
# (below), and the third stopped in global routing (GRT-0116, one
# overflow on M3 among the 16 nets that it routed again) with nothing
# mended.
ECO_SETUP         := 1
ECO_SETUP_MARGIN_PS := 20
ECO_ROUNDS        := 2
ECO_REROUTE_LATER := changed
# The stage ends with the top's own repair (flow/fbc_top_eco_fix.tcl) of
# what the rounds cannot mend. In the build of commit 8361fdf that was
# u_logmem's bank 7 read data into u_drain/drn_data[17]_reg (-68.3 ps, of
# which about 260 ps lay in the 107 um wire from the macro's pin to the
# read mux), and the shift hold of the drain outputs at FF (-13.8 ps on 58
# ports), which count from the mean scan_clk arrival while their registers
# take the early clock that the func budget at the pin needs, so that their
# func setup (34 to 81 ps) was under the rounds' 30 ps margin. A span of
# more than ECO_FIX_SPAN_UM on a failing path gets a repeater at its
# middle, and hold is repaired down to ECO_FIX_SETUP_MARGIN_PS of setup.
ECO_FIX_TCL             := $(FLOW_DIR)/fbc_top_eco_fix.tcl
ECO_FIX_VARS            := ECO_FIX_SPAN_UM ECO_FIX_REPEATER ECO_FIX_SETUP_MARGIN_PS
ECO_FIX_SPAN_UM         := 60
ECO_FIX_REPEATER        := BUFx12f_ASAP7_75t_SL
ECO_FIX_SETUP_MARGIN_PS := 5
# No clock pin takes a buffer of its own on the top. The pins that the
# slow-pin rule finds there are the partitions' clock inputs, whose slew
# follows the H's wires, and a buffer ahead of one delays that partition's
# whole tree: in the build of commit ffd033c, four rounds buffered
# u_channel1/clk_core and u_channel2/clk_core again and again, their slews
# grew from 80 and 127 ps to 250 and 293 ps, the two partitions' registers
# read their clock 200 to 400 ps late (clk_core skew 547.2 ps) and the hold
# of u_channel2/lw_credit fell to -167.6 ps. The clock-pin slew is met by
# the tree and its guides (flow/fbc_top_route_rules.tcl) instead.
ECO_CLOCK_SLEW_PS := 0

# SCAN CHAINS
# Chains 0 to 15 run through the partitions, from the top's ports straight
# to their pins. The top stitches its own four.
SCAN_CHAINS ?= 16 17 18 19

# FLOORPLAN CHECK
# The negative test damages the input three ways (a bank turned to R0, the
# register request pin moved to the south edge, M8 as top routing layer)
# and passes only when the check rejects each with the matching item.
TOP_PLACED := $(BUILD_ROOT)/fbc_top/placed.odb
CHECK_TOP   = $(OPENROAD) scripts/check_floorplan_top.tcl
CHECK_DAMAGES := orient:SRAM.pair pin:pin.sides layer:top.routing.layer

.PHONY: flow-check-floorplan-top flow-test-check-floorplan-top
flow-check-floorplan-top: $(TOP_PLACED)
	CHECK_ODB=$< CHECK_SETTINGS=$(FLOW_DIR)/fbc_top.mk $(CHECK_TOP)

flow-test-check-floorplan-top: $(TOP_PLACED)
	@mkdir -p $(BUILD_ROOT)/fbc_top/check_test
	@for case in $(CHECK_DAMAGES); do \
	  damage=$${case%%:*}; item=$${case#*:}; log=$(BUILD_ROOT)/fbc_top/check_test/$$damage.log; \
	  if CHECK_ODB=$< CHECK_SETTINGS=$(FLOW_DIR)/fbc_top.mk CHECK_BREAK=$$damage $(CHECK_TOP) > $$log 2>&1; then \
	    echo "check_floorplan_top passed a damaged input ($$damage)"; exit 1; fi; \
	  if ! grep -E "^FAIL  $$item" $$log; then \
	    echo "check_floorplan_top did not name the damage ($$damage)"; exit 1; fi; \
	done
	@echo "check_floorplan_top rejected every damaged input"

# CLOCK WINDOW
# Each clk_core sink group against its row of the window table in the
# specification (section Clock trees): at the tree and global-route stages
# from the nominal walk that the stage writes, on the routed and final
# layouts from their extracted parasitics. Partition registers count as their
# pin's arrival plus the insertion in the partition's slow timing view. Each
# SRAM's lead on its input registers is listed below the groups.
WINDOW_STAGE ?= final
WINDOW_WALK   = $(REPORT_DIR)/$(WINDOW_STAGE)_clk_core_walk.tsv
WINDOW_LEADS  = $(REPORT_DIR)/$(WINDOW_STAGE)_sram_leads.tsv

.PHONY: flow-clock-window
flow-clock-window:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@if [ -f $(DESIGN_DIR)/$(WINDOW_STAGE).spef ]; then \
	  BREAKDOWN_ODB=$(DESIGN_DIR)/$(WINDOW_STAGE).odb BREAKDOWN_SPEF=$(DESIGN_DIR)/$(WINDOW_STAGE).spef BREAKDOWN_NOMINAL=1 \
	    BREAKDOWN_SDC=constraints/$(DESIGN)_func.sdc BREAKDOWN_CLOCK=clk_core BREAKDOWN_OUT=$(WINDOW_WALK) BREAKDOWN_LEADS=$(WINDOW_LEADS) \
	    $(OPENROAD) scripts/clock_breakdown.tcl > $(LOG_DIR)/clock_window.log 2>&1 \
	    || { tail -n 20 $(LOG_DIR)/clock_window.log; exit 1; }; \
	fi
	python3 scripts/clock_window.py $(WINDOW_WALK) --plan doc/specification.rst \
	  --view $(PARTITION_VIEWS)/$(PARTITION)_slow.lib --stage $(WINDOW_STAGE) --leads $(WINDOW_LEADS) | tee $(REPORT_DIR)/$(WINDOW_STAGE)_clock_window.txt
