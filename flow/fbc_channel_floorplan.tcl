# PORT QUERIES
proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return -1
}

# Ports whose names match the pattern, in bit order.
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names $name
    }
  }
  return [lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $names]
}

proc interleave {first second} {
  set result {}
  foreach a $first b $second {
    foreach name [list $a $b] {
      if {$name ne ""} {
        lappend result $name
      }
    }
  }
  return $result
}

# PIN ROWS
# Pins stand on tracks of the vertical pin layer at the die edge, spread
# evenly over the span [left, right] in the order given.
proc place_pin_row {names edge left right} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
  set grid [$block findTrackGrid $layer]
  set origin [lindex [$grid getGridPatternX 0] 0]
  set step [lindex [$grid getGridPatternX 0] 2]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set depth [expr {8 * $width}]
  set die [$block getDieArea]
  set y [expr {$edge eq "south" ? double([$die yMin]) / $dbu : double([$die yMax]) / $dbu}]
  set count [llength $names]
  set pitch [expr {($right - $left) / $count}]
  set index 0
  foreach name $names {
    set target [expr {round(($left + ($index + 0.5) * $pitch) * $dbu)}]
    set x [expr {double($origin + round(double($target - $origin) / $step) * $step) / $dbu}]
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x $y] \
      -pin_size [list $width $depth] -force_to_die_boundary
    incr index
  }
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set pin_pitch [expr {$::env(PIN_PITCH_TRACKS) * double([[[ord::get_db_tech] findLayer $::env(PIN_LAYER)] getPitch]) / $dbu}]

# SOUTH EDGE
# The vector side faces the front end: fv_fail across the whole width in bit
# order, with the clock, reset and vector controls in the middle, where the
# window logic sits. The chain ends take the two corners.
set fail [ports fv_fail*]
set half [expr {[llength $fail] / 2}]
set chain_ends [interleave [ports scan_in*] [ports scan_out*]]
set chain_half [expr {[llength $chain_ends] / 2}]
set south [concat \
  [lrange $chain_ends 0 [expr {$chain_half - 1}]] \
  [lrange $fail 0 [expr {$half - 1}]] \
  [ports fv_valid] [ports fv_pstart] [ports fv_pend] [ports clk_vec] [ports rst_vec_n] \
  [lrange $fail $half end] \
  [lrange $chain_ends $chain_half end]]
place_pin_row $south south $core_left $core_right

# NORTH EDGE
# The link words go up to the merge and the configuration port to the
# register block, both at the die centre, so the pins are packed in the
# middle of the edge. The core clock and test controls sit between the two.
set north [concat \
  [ports lw_word*] [ports lw_fails*] [ports lw_valid] [ports lw_credit] \
  [ports clk_core] [ports rst_core_n] [ports scan_clk] [ports test_mode] [ports scan_en] \
  [ports cfg_req] [ports cfg_we] [ports cfg_addr*] [ports cfg_wdata*] [ports cfg_ack] [ports cfg_rdata*]]
set north_span [expr {[llength $north] * $pin_pitch}]
set middle [expr {($core_left + $core_right) / 2}]
place_pin_row $north north [expr {$middle - $north_span / 2}] [expr {$middle + $north_span / 2}]

# Every signal port must have found its edge.
set placed [concat $south $north]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $placed [$bterm getName]] < 0} {
    error "port [$bterm getName] has no edge in the floorplan"
  }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  error "a port is placed twice"
}
