source $::env(FLOW_DIR)/common.tcl

read_db $design_dir/eco.odb

# NET NAMES
# Verilog allows no net and instance of one name in one module.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# DATABASE AND DEF
# Both are written ahead of extraction, which drops the router's patches.
# The database is renamed into place last, so that it stands for the stage.
write_db $design_dir/final.odb.new
write_def $design_dir/final.def

# NETLIST
# Cells without signal pins (taps, fill) are left out, as equivalence and
# gate-level simulation expect.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "POWER" && [$mterm getSigType] ne "GROUND"} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $design_dir/final.v

# PARASITICS
# write_spef only warns when nothing was extracted (no routed wires), so the
# file itself is checked.
file delete $design_dir/final.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $design_dir/final.spef
if {![file exists $design_dir/final.spef]} {
  error "no parasitics extracted from $design_dir/eco.odb"
}

# LAYOUT PICTURE
write_layout_picture $reports/final.png

file rename -force $design_dir/final.odb.new $design_dir/final.odb
