source $::env(FLOW_DIR)/common.tcl

read_db $design_dir/floorplan.odb

# GRID
source $::env(PDN_TCL)
pdngen

# CHECKS
check_supply_pins 0

write_checkpoint pdn
