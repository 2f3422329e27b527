source $::env(FLOW_DIR)/common.tcl

read_db $design_dir/pdn.odb
read_constraints
set_parasitics_model
set_dont_use $::env(DONT_USE_PLACE)

# PORT BUFFERS
# Synthesis buffers are taken out for the timing-driven placer. Every port
# then gets a buffer of its own beside the pin.
remove_buffers
buffer_ports -inputs -outputs

# ANCHORS
# A level can hold some cells in place while the placer gathers their cones
# around them. They are released for legalisation and repair afterwards.
set anchors {}
if {$::env(PLACE_ANCHORS_TCL) ne ""} {
  source $::env(PLACE_ANCHORS_TCL)
}

# PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
foreach inst $anchors {
  $inst setPlacementStatus PLACED
}

# CHECKS
check_supply_pins 0
check_macros

# REPORTS
estimate_parasitics -placement
report_clock_slack $reports/global_place_slack.txt
puts [exec cat $reports/global_place_slack.txt]

write_checkpoint global_place
