source $::env(FLOW_DIR)/common.tcl

read_physical_libraries
read_verilog $design_dir/synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_replace.tcl

# OUTLINE
# A level that derives its outline from its partitions does so in
# OUTLINE_TCL. One whose outline is fixed gives DIE_AREA and CORE_AREA in
# microns. Otherwise the core follows from the cell area.
if {$::env(OUTLINE_TCL) ne ""} {
  source $::env(OUTLINE_TCL)
} elseif {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  set die_area $::env(DIE_AREA)
  set core_area $::env(CORE_AREA)
} else {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
  set row_height [expr {double([$site getHeight]) / $dbu}]
  # Widths are kept to a multiple of 0.432 um, which holds whole sites and
  # whole M3, M5 and M2 tracks, so that the copies of a block line up.
  set width_step 0.432
  set margin $::env(CORE_MARGIN)
  set core_target [expr {$cell_area / $::env(CORE_UTILIZATION)}]
  set core_width [expr {$width_step * ceil(sqrt($core_target / $::env(CORE_ASPECT)) / $width_step)}]
  set core_height [expr {$row_height * ceil($core_target / $core_width / $row_height)}]
  set die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
  set core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
  puts [format "cell area %.1f um2, core %.3f x %.3f um" $cell_area $core_width $core_height]
}
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# LEVEL FLOORPLAN
# Pins, and at a level with macros their placement and halos.
source $::env(FLOORPLAN_TCL)
check_macros

# TAPS
set tap_cell TAPCELL_ASAP7_75t_$::env(PRIMARY_VT)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $::env(TAP_HALO) -halo_width_y $::env(TAP_HALO)

# REPORTS
report_cell_usage $reports/floorplan_cells.txt
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placed_um2 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_um2 [expr {$placed_um2 + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $reports/floorplan.txt w]
puts $report [format "die          %.3f x %.3f um" [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}]]
puts $report [format "core         %.3f x %.3f um (%.1f um2)" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_um2]
puts $report [format "cells        %d" [llength [$block getInsts]]]
puts $report [format "utilization  %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $placed_um2 / $core_um2}]]
close $report
puts [exec cat $reports/floorplan.txt]

write_checkpoint floorplan
