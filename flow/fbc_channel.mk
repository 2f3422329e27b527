# SYNTHESIS
SYNTH_CLOCK_PS ?= 800
SYNTH_DRIVER   ?= BUFx2_ASAP7_75t_$(PRIMARY_VT)
SYNTH_LOAD_FF  ?= 3.9

# FLOORPLAN
# The outline is the one of RTL freeze, where the cell area after the scan
# swap at 52% utilization gave a core of 59.616 x 121.230 um. It stays fixed,
# because the top is floorplanned around four copies of it. Its
# height-to-width ratio is set by the top: a narrower partition shortens the
# partition row, which sets the die width, so that the top's own area starts
# at its 54%.
CORE_UTILIZATION     ?= 0.52
CORE_MARGIN          ?= 1.08
DIE_AREA             ?= 0 0 61.776 123.390
CORE_AREA            ?= 1.08 1.08 60.696 122.310
TAP_DISTANCE         ?= 25
SCAN_EXCLUDE_MODULES ?= fbc_sync fbc_reset_sync
SCAN_ENABLE_PORT     ?= scan_en
FLOORPLAN_TCL        ?= $(FLOW_DIR)/fbc_channel_floorplan.tcl
PIN_LAYER            ?= M5
PIN_PITCH_TRACKS     ?= 5

# POWER GRID
PDN_TCL ?= $(FLOW_DIR)/fbc_channel_pdn.tcl

# PLACEMENT
SDC_FILE          ?= constraints/fbc_channel_impl.sdc
SDC_OTHER_LEVELS  ?= $(dir $(SDC_FILE))fbc_top_%
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M5
MIN_CLOCK_LAYER   ?= M4
CLOCK_WIRE_LAYER  ?= M5
PLACE_DENSITY     ?= 0.60

# SCAN CHAINS
SCAN_CHAINS ?= 0 1 2 3

# CLOCK TREE
# The tree builder builds clk_vec and scan_clk. The level's own script builds
# clk_core below its mux: a root buffer, the clock gate and a branch buffer,
# then leaf buffers (CORE_LEAF_BUFFER) for up to CTS_CLUSTER_SIZE registers,
# and a leaf of its own for the scan lockup latch (CORE_LATCH_BUFFER). The
# branch buffer is the one of CORE_BRANCH_BUFFERS that balances the free
# registers against the gated ones.
CTS_SCRIPTS         := $(FLOW_DIR)/fbc_channel_cts.tcl $(FLOW_DIR)/cts_repair.tcl
CORE_GATE_CELL      ?= ICGx8DC_ASAP7_75t_$(PRIMARY_VT)
CORE_LEAF_BUFFER    ?= BUFx8_ASAP7_75t_$(PRIMARY_VT)
CORE_LATCH_BUFFER   ?= BUFx4_ASAP7_75t_$(PRIMARY_VT)
CORE_BRANCH_BUFFERS ?= BUFx2_ASAP7_75t_$(PRIMARY_VT) BUFx4_ASAP7_75t_$(PRIMARY_VT) BUFx8_ASAP7_75t_$(PRIMARY_VT) BUFx12_ASAP7_75t_$(PRIMARY_VT)
# Delays in front of the scan input of the clk_core mux bring the core
# registers' scan_clk arrival to the mean of all registers.
CLOCK_DELAY_BUFFER  ?= BUFx2_ASAP7_75t_$(PRIMARY_VT)
CLOCK_TREE_VARS     := CORE_GATE_CELL CORE_LEAF_BUFFER CORE_LATCH_BUFFER CORE_BRANCH_BUFFERS CLOCK_DELAY_BUFFER
CTS_LEVEL_SETTINGS  := $(foreach var,$(CLOCK_TREE_VARS), $(var)=$($(var)))
export $(CLOCK_TREE_VARS)
