read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(CHECK_DAMAGE) {
  die {
    # Die 1 um wider than the footprint that the top holds
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $dbu}] [$die yMax]]
  }
  hold_buffers {
    # Unconnected hold buffers, half a point of the area over the budget. One
    # buffer over it was too close: the survey's area rounding read 7.998%.
    set master [[ord::get_db] findMaster $::env(CHECK_HOLD_MASTER)]
    set buffer_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set standard_area 0.0
    set hold_area 0.0
    set number 0
    foreach inst [$block getInsts] {
      set cell [$inst getMaster]
      if {[$cell isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
        continue
      }
      set area [expr {double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
      set standard_area [expr {$standard_area + $area}]
      if {[regexp {^hold(\d+)$} [lindex [split [$inst getName] /] end] -> index]} {
        set hold_area [expr {$hold_area + $area}]
        set number [expr {max($number, $index)}]
      }
    }
    set budget $::env(CHECK_BUDGET)
    set target [expr {$budget + 0.005}]
    set count [expr {int(($target * $standard_area - $hold_area) / ((1 - $target) * $buffer_area)) + 1}]
    for {set index 1} {$index <= $count} {incr index} {
      odb::dbInst_create $block $master hold[expr {$number + $index}]
    }
    puts "$count hold buffers added to [format %.2f $hold_area] um2 of [format %.2f $standard_area] um2"
  }
  default {
    error "unknown damage $::env(CHECK_DAMAGE)"
  }
}

write_db $::env(CHECK_COPY)
