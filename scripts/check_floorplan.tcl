# TARGETS
# Starting utilization and top routing layer come from the specification.
# The placed design may sit 2 points below the start or 6 above it, which
# leaves room for the clock tree and hold repair.
set targets {
  fbc_channel {
    utilization 0.52
    aspect 2.035
    top_layer M5
    supply_layer M5
    macro_orients {}
    sides {
      south {fv_* clk_vec rst_vec_n scan_in* scan_out*}
      north {lw_* cfg_* clk_core rst_core_n scan_clk test_mode scan_en}
    }
    in_bit_order {fv_fail*}
    centred {north}
  }
}
set band_below 0.02
set band_above 0.06

set failures 0
proc result {ok item detail} {
  if {$ok} {
    puts "PASS  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr ::failures
  }
}

# SETTINGS
set settings [dict create]
set channel [open $::env(CHECK_SETTINGS) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
if {![dict exists $targets $design]} {
  puts "FAIL  design: no floorplan targets for $design"
  exit 1
}
set target [dict get $targets $design]

proc layer_number {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

# ROUTING LAYERS
set top_level [layer_number [dict get $target top_layer]]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER PIN_LAYER} {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}]
  set level [layer_number $value]
  result [expr {$level >= 1 && $level <= $top_level}] "setting $name" \
    "$value, within M1 to [dict get $target top_layer]"
}
result [expr {[dict exists $settings MAX_ROUTING_LAYER] &&
              [dict get $settings MAX_ROUTING_LAYER] eq [dict get $target top_layer]}] \
  "top routing layer" "[dict get $settings MAX_ROUTING_LAYER], planned [dict get $target top_layer]"

set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
result [expr {$high_wires == 0}] "signal wires" "$high_wires segments above [dict get $target top_layer]"

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set die [$block getDieArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_um2 0.0
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_um2 [expr {$cell_um2 + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
set utilization [expr {$cell_um2 / $core_um2}]
set planned [dict get $target utilization]
result [expr {[dict exists $settings CORE_UTILIZATION] && [dict get $settings CORE_UTILIZATION] == $planned}] \
  "setting CORE_UTILIZATION" "[dict get $settings CORE_UTILIZATION], planned $planned"
result [expr {$utilization >= $planned - $band_below && $utilization <= $planned + $band_above}] \
  "utilization" [format "%.1f%%, band %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * ($planned - $band_below)}] [expr {100 * ($planned + $band_above)}]]
set aspect [expr {double([$core dy]) / [$core dx]}]
result [expr {abs($aspect / [dict get $target aspect] - 1) <= 0.05}] "core aspect" \
  [format "height/width %.3f, planned %.3f" $aspect [dict get $target aspect]]

# KEEP-OUTS
# No cell in the margin between core and die, where the pins stand.
result [expr {[llength $outside] == 0}] "keep-out" \
  "[llength $outside] cells outside the core [lrange $outside 0 4]"

# SUPPLY PINS
set supply_level [layer_number [dict get $target supply_layer]]
set supply_pins 0
set wrong_supply {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr supply_pins
      if {[[$box getTechLayer] getRoutingLevel] != $supply_level} {
        lappend wrong_supply [$bterm getName]
      }
    }
  }
}
result [expr {$supply_pins > 0 && [llength $wrong_supply] == 0}] "supply pins" \
  "$supply_pins straps, [llength $wrong_supply] off [dict get $target supply_layer]"

# PIN SIDES
proc pin_side {box die} {
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

set wrong_side {}
set unplanned {}
set side_pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set planned_side ""
  dict for {side patterns} [dict get $target sides] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned_side $side
      }
    }
  }
  set box [pin_box $bterm]
  if {$planned_side eq "" || $box eq ""} {
    lappend unplanned $name
    continue
  }
  set side [pin_side $box $die]
  if {$side ne $planned_side} {
    lappend wrong_side "$name ($side, planned $planned_side)"
  }
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    lappend wrong_side "$name (on [[$box getTechLayer] getName])"
  }
  dict lappend side_pins $planned_side [expr {([$box xMin] + [$box xMax]) / 2}]
}
result [expr {[llength $unplanned] == 0}] "pins placed" "[llength $unplanned] ports without a planned pin [lrange $unplanned 0 4]"
result [expr {[llength $wrong_side] == 0}] "pin sides" "[llength $wrong_side] off their edge [lrange $wrong_side 0 4]"

foreach pattern [dict get $target in_bit_order] {
  set positions {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [regexp {\[(\d+)\]$} [$bterm getName] -> bit]} {
      lappend positions [list $bit [[pin_box $bterm] xMin]]
    }
  }
  set previous ""
  set ordered 1
  foreach position [lsort -integer -index 0 $positions] {
    if {$previous ne "" && [lindex $position 1] <= $previous} {
      set ordered 0
    }
    set previous [lindex $position 1]
  }
  result $ordered "bit order" "$pattern, [llength $positions] pins west to east"
}

# Centred pins must sit about the middle of their edge.
foreach side [dict get $target centred] {
  set xs [lsort -integer [dict get $side_pins $side]]
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set offset [expr {(([lindex $xs 0] + [lindex $xs end]) / 2.0 - $middle) / $dbu}]
  set span [expr {double([lindex $xs end] - [lindex $xs 0]) / [$die dx]}]
  result [expr {abs($offset) <= 2.0 && $span <= 0.8}] "centred pins" \
    [format "%s edge, group centre %.2f um off the middle, %.0f%% of the edge" $side $offset [expr {100 * $span}]]
}

# MACROS
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  result [expr {[lsearch -exact [dict get $target macro_orients] [$inst getOrient]] >= 0}] \
    "macro orientation" "[$inst getName] [$inst getOrient]"
}
if {$macros == 0} {
  result [expr {[llength [dict get $target macro_orients]] == 0}] "macros" "none placed"
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
