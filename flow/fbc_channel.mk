# SYNTHESIS
SYNTH_CLOCK_PS ?= 800
SYNTH_DRIVER   ?= BUFx2_ASAP7_75t_$(PRIMARY_VT)
SYNTH_LOAD_FF  ?= 3.9

# FLOORPLAN
# The core is the cell area after the scan swap over the utilization. Its
# height-to-width ratio is set by the top: a narrower partition shortens the
# partition row, which sets the die width, so that the top's own area starts
# at its 54% (about 60 by 122 um of core at the measured cell area).
CORE_UTILIZATION     ?= 0.52
CORE_ASPECT          ?= 2.035
CORE_MARGIN          ?= 1.08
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
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M5
MIN_CLOCK_LAYER   ?= M4
CLOCK_WIRE_LAYER  ?= M5
PLACE_DENSITY     ?= 0.60

# SCAN CHAINS
SCAN_CHAINS ?= 0 1 2 3
