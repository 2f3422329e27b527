# AREAS
# The top's own cells (after the scan swap) and the SRAMs fill the die core
# less the four partition footprints at the top's utilization.
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set cell_area 0.0
set cell_count 0
set sram_area 0.0
set sram_height 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $::env(PARTITION)} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    set sram_height [expr {max($sram_height, [um [$master getHeight]])}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {[llength $partitions] != 4} {
  error "expected four $::env(PARTITION) instances, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set partition_area [expr {$partition_width * $partition_height}]
set top_area [expr {($cell_area + $sram_area) / $::env(TOP_UTILIZATION)}]
set core_target [expr {$top_area + 4 * $partition_area}]

# HEIGHT
# The column is the south strip, a partition, the band gap and the SRAM row.
# If the 2:1 outline is taller than that, the extra height goes to the band.
# The core top is chosen so that the SRAMs, flush with it, start on an M4
# track, which keeps their pins on the top's tracks.
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set row_height [um [$site getHeight]]
set margin $::env(CORE_MARGIN)
set south_strip [expr {$row_height * ceil($::env(SOUTH_STRIP) / $row_height - 1e-6)}]
set column [expr {$south_strip + $partition_height + $::env(BAND_GAP) + $sram_height}]
set core_height [expr {max($column, sqrt($core_target / $::env(CORE_ASPECT)))}]
set m4_pitch [um [[[ord::get_db_tech] findLayer M4] getPitch]]
set rows [expr {int(ceil($core_height / $row_height - 1e-6))}]
while {1} {
  set sram_y [expr {round(($margin + $rows * $row_height - $sram_height) * 1000)}]
  if {$sram_y % round($m4_pitch * 1000) == 0} {
    break
  }
  incr rows
}
set core_height [expr {$rows * $row_height}]

# WIDTH
# Widths are whole multiples of 0.432 um (sites and M3, M5 tracks), and so
# is the partition pitch. The partition row needs its four footprints,
# three channels and 2 um at each end.
set width_step 0.432
set partition_pitch [expr {$width_step * ceil(($partition_width + $::env(PARTITION_CHANNEL)) / $width_step - 1e-6)}]
set partition_row [expr {3 * $partition_pitch + $partition_width + 2 * 2.0}]
# Where the area sets the width, it is rounded down, so that the top does
# not start below its utilization. The partition row is rounded up.
set area_width [expr {$width_step * floor($core_target / $core_height / $width_step + 1e-6)}]
set row_width [expr {$width_step * ceil($partition_row / $width_step - 1e-6)}]
set core_width [expr {max($area_width, $row_width)}]

set die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]

# FIGURES
set own_area [expr {$core_width * $core_height - 4 * $partition_area}]
set report [open $reports/outline.txt w]
puts $report [format "top cells            %d (%.1f um2)" $cell_count $cell_area]
puts $report [format "SRAMs                %.1f um2" $sram_area]
puts $report [format "partition footprint  %.3f x %.3f um (%.1f um2)" $partition_width $partition_height $partition_area]
puts $report [format "top own area target  (%.1f + %.1f) / %.2f = %.1f um2" $cell_area $sram_area $::env(TOP_UTILIZATION) $top_area]
puts $report [format "die core target      %.1f + 4 x %.1f = %.1f um2" $top_area $partition_area $core_target]
puts $report [format "partition row        3 x %.3f + %.3f + 2 x 2.0 = %.3f um" $partition_pitch $partition_width $partition_row]
puts $report [format "column height        %.3f + %.3f + %.3f + %.3f = %.3f um" $south_strip $partition_height $::env(BAND_GAP) $sram_height $column]
puts $report [format "core                 %.3f x %.3f um (%d rows, aspect %.2f)" $core_width $core_height $rows [expr {$core_width / $core_height}]]
puts $report [format "die                  %.3f x %.3f um" [lindex $die_area 2] [lindex $die_area 3]]
puts $report [format "top own area         %.1f um2, utilization %.1f%%" $own_area [expr {100.0 * ($cell_area + $sram_area) / $own_area}]]
close $report
puts [exec cat $reports/outline.txt]
