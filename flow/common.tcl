set design $::env(DESIGN_NAME)
set design_dir $::env(DESIGN_DIR)
set reports $::env(REPORT_DIR)

set_thread_count $::env(NUM_THREADS)

# LIBRARIES
# Stages from the clock tree on set CORNERS (slow fast) and load the fast
# Liberty as a corner of its own for hold repair. Macros have one view, which
# serves both corners.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_physical_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc write_checkpoint {name} {
  write_db $::env(DESIGN_DIR)/$name.odb.new
  file rename -force $::env(DESIGN_DIR)/$name.odb.new $::env(DESIGN_DIR)/$name.odb
}

# CONSTRAINTS AND PARASITICS
# Every warning that read_sdc gives (an object that matches nothing, above
# all) stops the run, and so does anything that check_setup reports.
proc read_constraints {} {
  if {[catch {tee -quiet -variable sdc_log [list read_sdc $::env(SDC_FILE)]} message]} {
    puts $sdc_log
    error $message
  }
  set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $sdc_log]
  if {[llength $warnings] > 0} {
    puts [join $warnings "\n"]
    error "[llength $warnings] warnings in $::env(SDC_FILE)"
  }
  check_constraints
}

proc check_constraints {} {
  # Both the functional and the scan clock reach every flop through the
  # clock muxes, since test_mode is left free, so multiple clocks are expected.
  tee -quiet -variable setup_log {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
      -no_output_delay -loops -generated_clocks
  }
  if {[string trim $setup_log] ne ""} {
    puts $setup_log
    error "check_setup is not clean"
  }
}

proc set_parasitics_model {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform's clock estimate (51 ohm/um) stands for lower metal. Clock
  # trunks here route on the upper layer, which has about 19.
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# HOLD REPAIR
# Hold is fixed with the kit's delay cells, which every other repair leaves
# out, since it would take their weak drive for a buffer. HB1xp67 gives the
# delay of a BUFx2 in four fifths of its area. A level whose misses run to
# 100 ps and more first brings them to HOLD_COARSE_SLACK_PS with HB4xp67,
# which gives 1.7 times a BUFx2's delay for its area at FF, and then closes
# the rest with HB1xp67.
proc repair_hold_with {cells margin} {
  set delay_cells [get_lib_cells $cells]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -setup_margin $::env(SETUP_MARGIN_PS) -max_buffer_percent 40
  set_dont_use $delay_cells
}

proc repair_hold {} {
  if {$::env(HOLD_COARSE_CELLS) ne ""} {
    repair_hold_with $::env(HOLD_COARSE_CELLS) [expr {-$::env(HOLD_COARSE_SLACK_PS)}]
  }
  repair_hold_with $::env(HOLD_DELAY_CELLS) $::env(HOLD_MARGIN_PS)
}

# CHECKS
# Before the cells are legal, the grid is checked on its own.
proc check_supply_pins {{legal 1}} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 20} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not on a supply net"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
      if {$legal} {
        check_power_grid -net [$net getName]
      } else {
        check_power_grid -net [$net getName] -floorplanning
      }
    }
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  puts "[llength $macros] macros placed legally"
}

# REPORTS
proc report_cell_usage {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create]
  set areas [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[regexp {^TAPCELL} [$master getName]]} {
      set kind tap
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      set kind "${vt}VT"
    } else {
      set kind other
    }
    dict incr counts $kind
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![dict exists $areas $kind]} {
      dict set areas $kind 0.0
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  set channel [open $file w]
  set cells 0
  foreach kind [lsort [dict keys $counts]] {
    if {$kind ne "tap" && $kind ne "macro"} {
      incr cells [dict get $counts $kind]
    }
  }
  puts $channel [format "%-8s %8s %8s %12s" kind cells share area_um2]
  foreach kind [lsort [dict keys $counts]] {
    set share [expr {$kind eq "tap" || $kind eq "macro" ? "-" : [format "%.1f%%" [expr {100.0 * [dict get $counts $kind] / $cells}]]}]
    puts $channel [format "%-8s %8d %8s %12.2f" $kind [dict get $counts $kind] $share [dict get $areas $kind]]
  }
  close $channel
}

# With several corners loaded, name one to report it alone.
proc report_clock_slack {file {delay max} {corner ""}} {
  set scenes [expr {$corner eq "" ? {} : [list -scenes $corner]}]
  set channel [open $file w]
  puts $channel [format "%-12s %10s %10s %10s" clock wns_ps tns_ps failing]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay {*}$scenes -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint -to [get_clocks $name]] {
      set slack [$path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      puts $channel [format "%-12s %10s %10s %10s" $name - - -]
    } else {
      puts $channel [format "%-12s %10.1f %10.1f %10d" $name \
        [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
    }
  }
  close $channel
}

# Insertion delay and skew of each clock at one corner, from the earliest
# and latest sink. The derated figures come first. The nominal ones are
# taken with the derates reset, so this report comes last in a stage.
proc report_clock_tree {file corner} {
  set rows {}
  foreach derate {derated nominal} {
    if {$derate eq "nominal"} {
      unset_timing_derate
    }
    foreach clock [all_clocks] {
      set name [get_name $clock]
      tee -quiet -variable latency_log [list report_clock_latency -clocks $name -scenes $corner -digits 1]
      if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $latency_log -> early late]} {
        error "no clock latency for $name at $corner"
      }
      lappend rows [format "%-12s %-8s %12.1f %12.1f %10.1f" $name $derate $early $late [expr {$late - $early}]]
    }
  }
  set channel [open $file w]
  puts $channel "corner $corner, rising edge, register clock pins"
  puts $channel [format "%-12s %-8s %12s %12s %10s" clock delays earliest_ps latest_ps skew_ps]
  puts $channel [join $rows "\n"]
  close $channel
}

# One line a path: the worst setup endpoints of each clock, with the logic
# levels, the largest fanout and the units that each path runs through.
proc report_path_summary {file {count 10}} {
  set channel [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $channel "$name"
    puts $channel [format "  %8s %8s %6s %6s  %-44s %-44s %s" slack arrival levels fanout startpoint endpoint units]
    set rows {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
                        -endpoint_path_count 1 -to [get_clocks $name]] {
      # The path lists its pins from the endpoint back through the launch
      # clock. The data part ends at the startpoint.
      set path [$path_end path]
      set pins [$path pins]
      set start_path [$path start_path]
      set start [expr {$start_path eq "NULL" ? "" : [get_full_name [$start_path pin]]}]
      set data {}
      foreach pin $pins {
        set data [linsert $data 0 $pin]
        if {[get_full_name $pin] eq $start} {
          break
        }
      }
      set levels 0
      set fanout 0
      set units {}
      foreach pin $data {
        set parts [split [get_full_name $pin] /]
        set unit [expr {[llength $parts] > 2 ? [lindex $parts 0] : "top"}]
        if {[lindex $units end] ne $unit} {
          lappend units $unit
        }
        if {[get_property $pin direction] eq "output" && [get_full_name $pin] ne $start} {
          incr levels
        }
        if {[get_property $pin direction] eq "output"} {
          set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
          set fanout [expr {max($fanout, $loads)}]
        }
      }
      lappend rows [list [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end data_arrival_time]] \
        $levels $fanout $start [get_full_name [lindex $pins 0]] [join $units " > "]]
    }
    foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
      puts $channel [format "  %8.1f %8.1f %6d %6d  %-44s %-44s %s" {*}$row]
    }
  }
  close $channel
}

# Cells are coloured by the unit that holds them (the first part of the
# instance path), with the top supply straps and the pins drawn over them.
proc write_layout_picture {png} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set shapes_file [file rootname $png].shapes
  set channel [open $shapes_file w]
  set um [list apply {{dbu box} {
    format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
  }} $dbu]
  puts $channel "die die [{*}$um [$block getDieArea]]"
  puts $channel "core core [{*}$um [$block getCoreArea]]"
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne "NULL" && [regexp {^(TAPCELL|FILLER)} [[$inst getMaster] getName]]} {
      continue
    }
    set path [split [$inst getName] /]
    if {[llength $path] > 1} {
      set unit [lindex $path 0]
    } elseif {[[$inst getMaster] isBlock]} {
      set unit [$inst getName]
    } else {
      set unit top
    }
    puts $channel "cell $unit [{*}$um [$inst getBBox]]"
  }
  set top_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $top_layer} {
          puts $channel "strap [$net getName] [{*}$um $box]"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $channel "pin [$bterm getName] [{*}$um $box]"
      }
    }
  }
  close $channel
  exec klayout -zz -r $::env(FLOW_DIR)/layout_image.py -rd shapes=$shapes_file -rd png=$png
}
