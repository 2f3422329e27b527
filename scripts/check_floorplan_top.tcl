# Run as: CHECK_ODB=placed.odb CHECK_SETTINGS=flow/fbc_top.mk openroad -exit check_floorplan_top.tcl
# CHECK_BREAK=orient|pin|layer damages the input first, for the negative test.

# TARGETS
# The top's own area (core less the partitions) starts at 54%. The placed
# design may not sit below that, and may sit 6 points above it, which
# leaves room for the clock tree and hold repair.
set utilization_planned 0.54
set band_below 0.0
set band_above 0.06
# The die is about 2:1 only as far as the 54% start allows. With the
# partitions at their measured area the row of four is narrowed until the
# top's own area fits, which brings the die to about 1.6:1.
set aspect_low 1.5
set aspect_high 2.2
set top_layer M7
set supply_layer M9
set south_strip 4.0
set channel_min 6.0
set channel_max 12.0
set sram_channel 6.0
set register_strip 12.0
set tolerance 0.05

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

proc setting {name} {
  if {[dict exists $::settings $name]} {
    return [dict get $::settings $name]
  }
  return ""
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc layer_number {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

# OBJECTS
set partitions [dict create]
set banks [dict create]
set pages [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_channel(\d+)$} $name -> index]} {
    dict set partitions $index $inst
  } elseif {[string match fakeram*_256x64 [$master getName]] && [regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
    dict set banks $index $inst
  } elseif {[string match fakeram*_256x32 [$master getName]] && [regexp {g_page\\?\[(\d+)\\?\]} $name -> index]} {
    dict set pages $index $inst
  }
}

# DAMAGED INPUTS
if {[info exists ::env(CHECK_BREAK)]} {
  switch $::env(CHECK_BREAK) {
    orient {
      set inst [dict get $banks 1]
      set x [[$inst getBBox] xMin]
      set y [[$inst getBBox] yMin]
      $inst setPlacementStatus PLACED
      $inst setOrient R0
      $inst setLocation $x $y
    }
    pin {
      set bpin [lindex [[$block findBTerm reg_req] getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      set layer [$box getTechLayer]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer [$die xMin] [$die yMin] [expr {[$die xMin] + 100}] [expr {[$die yMin] + 24}]
    }
    layer {
      dict set settings MAX_ROUTING_LAYER M8
    }
    default {
      error "unknown CHECK_BREAK $::env(CHECK_BREAK)"
    }
  }
}

result [expr {[lsort -integer [dict keys $partitions]] eq {0 1 2 3}}] "partitions" "[dict size $partitions] found"
result [expr {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7} && [lsort -integer [dict keys $pages]] eq {0 1}}] \
  "SRAMs" "[dict size $banks] log banks, [dict size $pages] directory pages"
if {$failures > 0} {
  puts "check_floorplan_top: $failures checks failed"
  exit 1
}

# ROUTING LAYERS
set top_level [layer_number $top_layer]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER PIN_LAYER EAST_PIN_LAYER} {
  set level [layer_number [setting $name]]
  result [expr {$level >= 1 && $level <= $top_level}] "setting $name" "[setting $name], within M1 to $top_layer"
}
result [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] "top routing layer" \
  "[setting MAX_ROUTING_LAYER], planned $top_layer"

set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
result [expr {$high_wires == 0}] "signal wires" "$high_wires segments above $top_layer"

# M8 and M9 carry supply only, and the level's supply pins are the M9 straps.
set supply_level [layer_number $supply_layer]
set supply_pins 0
set wrong_supply 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr supply_pins
      if {[[$box getTechLayer] getRoutingLevel] != $supply_level} {
        incr wrong_supply
      }
    }
  }
}
result [expr {$supply_pins > 0 && $wrong_supply == 0}] "supply pins" \
  "$supply_pins straps, $wrong_supply off $supply_layer"

# UTILIZATION OF THE TOP'S OWN AREA
# Cells and SRAMs over the core less the four partition footprints.
set partition_um2 0.0
set own_um2 0.0
set outside {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {$inst in [dict values $partitions]} {
    set partition_um2 [expr {$partition_um2 + $area}]
    continue
  }
  set own_um2 [expr {$own_um2 + $area}]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
set core_um2 [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$own_um2 / ($core_um2 - $partition_um2)}]
result [expr {[setting TOP_UTILIZATION] == $utilization_planned}] "setting TOP_UTILIZATION" \
  "[setting TOP_UTILIZATION], planned $utilization_planned"
result [expr {$utilization >= $utilization_planned - $band_below && $utilization <= $utilization_planned + $band_above}] \
  "utilization" [format "%.1f%% of the top's own area (%.0f um2), band %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {$core_um2 - $partition_um2}] [expr {100 * ($utilization_planned - $band_below)}] [expr {100 * ($utilization_planned + $band_above)}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] "core aspect" \
  [format "width/height %.2f, %.1f to %.1f allowed" $aspect $aspect_low $aspect_high]
result [expr {[llength $outside] == 0}] "keep-out" "[llength $outside] cells outside the core [lrange $outside 0 4]"

# PARTITION ROW
# West to east in channel order, R0, on one row above the south strip.
set previous ""
dict for {index inst} [lsort -stride 2 -integer -index 0 $partitions] {
  set box [$inst getBBox]
  set strip [um [expr {[$box yMin] - [$core yMin]}]]
  result [expr {[$inst getOrient] eq "R0" && abs($strip - $south_strip) <= 0.3}] "partition u_channel$index" \
    [format "%s, %.2f um above the core edge, planned %.1f" [$inst getOrient] $strip $south_strip]
  if {$previous ne ""} {
    set gap [um [expr {[$box xMin] - [$previous xMax]}]]
    result [expr {$gap >= $channel_min - $tolerance && $gap <= $channel_max && [$box yMin] == [$previous yMin]}] \
      "partition channel [expr {$index - 1}]-$index" [format "%.3f um, %.0f to %.0f allowed" $gap $channel_min $channel_max]
  }
  set previous $box
}

# SRAM ROW
# Flush with the north core edge, pairs back to back (R0 west of MY), and
# every pin edge (west at R0, east at MY) facing at least a 6 um channel.
set srams [concat [dict values $banks] [dict values $pages]]
set edges {}
foreach inst $srams {
  set box [$inst getBBox]
  result [expr {[$box yMax] == [$core yMax]}] "SRAM flush" \
    [format "%s top %.3f, core top %.3f" [$inst getName] [um [$box yMax]] [um [$core yMax]]]
  lappend edges [list [$box xMin] [$box xMax] $inst]
}
set edges [lsort -integer -index 0 $edges]
set position 0
foreach edge $edges {
  lassign $edge left right inst
  set orient [$inst getOrient]
  set west [expr {$position > 0 ? [lindex [lindex $edges [expr {$position - 1}]] 1] : [$core xMin]}]
  set east [expr {$position < [llength $edges] - 1 ? [lindex [lindex $edges [expr {$position + 1}]] 0] : [$core xMax]}]
  if {$orient eq "R0"} {
    set pin_gap [um [expr {$left - $west}]]
    set back_gap [um [expr {$east - $right}]]
  } elseif {$orient eq "MY"} {
    set pin_gap [um [expr {$east - $right}]]
    set back_gap [um [expr {$left - $west}]]
  } else {
    set pin_gap -1
    set back_gap -1
  }
  result [expr {$pin_gap >= $sram_channel - $tolerance}] "SRAM pin edge" \
    [format "%s %s, %.3f um channel in front of its pins" [$inst getName] $orient $pin_gap]
  incr position
}

foreach {west east} {0 1 2 3 4 5 6 7} {
  set west_box [[dict get $banks $west] getBBox]
  set east_box [[dict get $banks $east] getBBox]
  result [expr {[[dict get $banks $west] getOrient] eq "R0" && [[dict get $banks $east] getOrient] eq "MY" &&
                abs([um [expr {[$east_box xMin] - [$west_box xMax]}]]) <= $tolerance}] \
    "SRAM pair $west-$east" "[[dict get $banks $west] getOrient] and [[dict get $banks $east] getOrient], back to back"
}
set dir0 [dict get $pages 0]
set dir1 [dict get $pages 1]
result [expr {[$dir0 getOrient] eq "MY" && [[$dir0 getBBox] xMin] == [$core xMin]}] "directory page 0" \
  "[$dir0 getOrient], back to the west core edge"
set strip [um [expr {[$core xMax] - [[$dir1 getBBox] xMax]}]]
result [expr {[$dir1 getOrient] eq "R0" && abs($strip - $register_strip) <= 0.5}] "directory page 1" \
  [format "%s, %.2f um register strip to its east" [$dir1 getOrient] $strip]
set centre_left [expr {[[[dict get $banks 3] getBBox] xMax] + round($sram_channel * $dbu)}]
set centre_right [expr {[[[dict get $banks 4] getBBox] xMin] - round($sram_channel * $dbu)}]

# PINS
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

proc pin_side {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

# The test controls and the top's chain ends stand below the register port.
set register_bottom [$core yMax]
foreach bterm [$block getBTerms] {
  if {[string match reg_* [$bterm getName]] && [pin_box $bterm] ne ""} {
    set register_bottom [expr {min($register_bottom, [[pin_box $bterm] yMin])}]
  }
}

# Planned edge and span of each port: {side low high} in database units.
proc planned_place {name} {
  global partitions core centre_left centre_right register_bottom
  set block [ord::get_db_block]
  set partition_top [[[dict get $partitions 0] getBBox] yMax]
  if {[regexp {^(?:fv(\d)_\w+|clk_vec(\d)|rst_vec(\d)_n)(?:\[\d+\])?$} $name -> a b c]} {
    set box [[dict get $partitions "$a$b$c"] getBBox]
    return [list south [$box xMin] [$box xMax]]
  }
  if {[regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> bit]} {
    if {$bit < 16} {
      set box [[dict get $partitions [expr {$bit / 4}]] getBBox]
      return [list south [$box xMin] [$box xMax]]
    }
    return [list east [$core yMin] $register_bottom]
  }
  if {[string match drn_* $name]} {
    return [list north $centre_left $centre_right]
  }
  if {[string match reg_* $name]} {
    return [list east $partition_top [$core yMax]]
  }
  if {$name in {clk_core clk_ctl scan_clk rst_core_n rst_ctl_n}} {
    return [list north [expr {[$core xMax] - round(20 * [$block getDbUnitsPerMicron])}] [$core xMax]]
  }
  if {$name in {test_mode scan_en}} {
    return [list east [$core yMin] $register_bottom]
  }
  return {}
}

set wrong {}
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$bterm getName]
  set plan [planned_place $name]
  set box [pin_box $bterm]
  if {$plan eq "" || $box eq ""} {
    lappend unplanned $name
    continue
  }
  lassign $plan side low high
  set actual [pin_side $box]
  set coordinate [expr {$side in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  if {$actual ne $side || $coordinate < $low || $coordinate > $high} {
    lappend wrong "$name ($actual, planned $side)"
  }
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    lappend wrong "$name (on [[$box getTechLayer] getName])"
  }
}
result [expr {[llength $unplanned] == 0}] "pins placed" "[llength $unplanned] ports without a planned pin [lrange $unplanned 0 4]"
result [expr {[llength $wrong] == 0}] "pin sides" "[llength $wrong] off their place [lrange $wrong 0 4]"

# South ports stand under the partition pin that they feed, in bit order.
set misaligned {}
set pitch [[$tech findLayer M5] getPitch]
dict for {index inst} $partitions {
  set positions {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] != [[$inst getBBox] yMin]} {
      continue
    }
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    # Through the port buffer, if placement has inserted one.
    set ports [$net getBTerms]
    if {[llength $ports] == 0} {
      foreach other [$net getITerms] {
        set buffer [$other getInst]
        if {$buffer ne $inst && [[$buffer getMaster] getName] ne [[$inst getMaster] getName]} {
          foreach input [$buffer getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              set ports [concat $ports [[$input getNet] getBTerms]]
            }
          }
        }
      }
    }
    foreach bterm $ports {
      set port_box [pin_box $bterm]
      set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
      if {abs($port_x - $x) > $pitch} {
        lappend misaligned [format "%s %.3f under %s %.3f" [$bterm getName] [um $port_x] [[$iterm getMTerm] getName] [um $x]]
      }
      if {[regexp {^fv\d_fail\[(\d+)\]$} [$bterm getName] -> bit]} {
        lappend positions [list $bit $port_x]
      }
    }
  }
  set ordered 1
  set previous ""
  foreach position [lsort -integer -index 0 $positions] {
    if {$previous ne "" && [lindex $position 1] <= $previous} {
      set ordered 0
    }
    set previous [lindex $position 1]
  }
  result [expr {$ordered && [llength $positions] == 64}] "bit order" "fv${index}_fail, [llength $positions] pins west to east"
}
result [expr {[llength $misaligned] == 0}] "pin alignment" \
  "[llength $misaligned] south ports off their partition pin [lrange $misaligned 0 2]"

if {$failures > 0} {
  puts "check_floorplan_top: $failures checks failed"
  exit 1
}
puts "check_floorplan_top: all checks passed"
