source $::env(FLOW_DIR)/common.tcl

# LAST ECO OF THE TOP
# After the repair rounds (flow/eco.tcl), two kinds of miss are left that
# those rounds cannot mend, and this stage mends them on the routed
# database, ECO_IN to ECO_OUT:
# - A setup path whose delay sits in one long wire. The SRAM read data
#   leave each bank on the side that faces its channel, and the wires of
#   the outer banks run 100 um and more to the read mux beside the drain;
#   the rounds size cells but add no buffer on an existing net. Each
#   failing endpoint's worst path is walked, and the longest driver-to-load
#   span on it, where it is over ECO_FIX_SPAN_UM, gets a repeater
#   (ECO_FIX_REPEATER) at its middle.
# - Hold misses whose paths have less setup slack than the rounds' repair
#   margin (SETUP_MARGIN_PS). The drain outputs are timed from the clock
#   edge at the die pin in func, so their registers take an early clock,
#   while shift times them from the mean arrival: the data must leave late
#   enough for the one and early enough for the other. Hold is repaired
#   here with a setup margin of ECO_FIX_SETUP_MARGIN_PS.
# The new cells are legalized with every other cell locked, only the nets
# whose pins changed lose their wires, and the stage measures itself as a
# round does (reports ECO_TAG_*).
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set tag $::env(ECO_TAG)

read_db $design_dir/$eco_in.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics_model
set_dont_use $::env(DONT_USE_PLACE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $design_dir/$eco_in.spef
}

proc worst_slack_ps {delay corner} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return $worst
}

proc report_state {prefix} {
  global reports
  foreach corner $::env(CORNERS) {
    report_clock_slack $reports/${prefix}_slack_$corner.txt max $corner
    report_clock_slack $reports/${prefix}_hold_$corner.txt min $corner
  }
  tee -quiet -file $reports/${prefix}_electrical.txt { report_check_types -max_slew -max_capacitance -max_fanout -violators }
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  return [lmap net [[ord::get_db_block] getNets] {
    expr {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND" ? [continue] : $net}
  }]
}

# A pin's place in um, from the database.
proc pin_xy {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL" || $db_pin eq ""} {
    set db_pin [sta::sta_to_db_port [sta::pin_port $pin]]
    set box [$db_pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  lassign [$db_pin getAvgXY] found x y
  if {!$found} {
    error "no place for pin [get_full_name $pin]"
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# MEASURE
report_state ${tag}_before
set setup_ps [worst_slack_ps max slow]
set hold_ps [expr {min([worst_slack_ps min slow], [worst_slack_ps min fast])}]
puts [format "%s before: setup %.1f ps, hold %.1f ps" $tag $setup_ps $hold_ps]

remove_fillers
set before [dict create]
foreach net [signal_nets] {
  dict set before [$net getName] [net_signature $net]
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# LONG WIRES ON FAILING SETUP PATHS
set span_limit $::env(ECO_FIX_SPAN_UM)
set repeaters 0
set done_nets {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set pins [[$path_end path] pins]
  if {[get_full_name [lindex $pins 0]] eq [get_full_name [$path_end pin]]} {
    set pins [lreverse $pins]
  }
  set longest 0.0
  set pick {}
  # The path's pins run driver, load, driver, load ...: each load input and
  # the pin before it span one net.
  for {set i 1} {$i < [llength $pins]} {incr i} {
    set load [lindex $pins $i]
    set driver [lindex $pins [expr {$i - 1}]]
    if {[sta::pin_direction $load] ne "input" || [sta::pin_direction $driver] eq "input"} {
      continue
    }
    # The clock network before the launch is not data.
    set db_net [sta::sta_to_db_net [get_nets -of_objects $load]]
    if {[$db_net getSigType] eq "CLOCK"} {
      continue
    }
    lassign [pin_xy $driver] dx dy
    lassign [pin_xy $load] lx ly
    set span [expr {abs($dx - $lx) + abs($dy - $ly)}]
    if {$span > $longest} {
      set longest $span
      set pick [list $driver $load $dx $dy $lx $ly]
    }
  }
  set endpoint [get_full_name [$path_end pin]]
  if {$longest <= $span_limit} {
    puts [format "%s: %s misses by %.1f ps, longest span %.1f um, no repeater" $tag $endpoint \
      [sta::time_sta_ui [$path_end slack]] $longest]
    continue
  }
  lassign $pick driver load dx dy lx ly
  set net [get_nets -of_objects $load]
  set net_name [get_full_name $net]
  if {$net_name in $done_nets} {
    continue
  }
  lappend done_nets $net_name
  set location [list [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}]]
  insert_buffer -buffer_cell $::env(ECO_FIX_REPEATER) -load_pins [list $load] -location $location \
    -buffer_name ${tag}_repeater_$repeaters -net_name ${tag}_repeater_net_$repeaters
  puts [format "%s: %s misses by %.1f ps; repeater on %s (%s to %s, %.1f um) at (%.1f, %.1f)" $tag $endpoint \
    [sta::time_sta_ui [$path_end slack]] $net_name [get_full_name $driver] [get_full_name $load] $longest {*}$location]
  incr repeaters
}

# HOLD WITHIN THE SETUP THAT IS LEFT
set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(ECO_FIX_SETUP_MARGIN_PS) \
  -max_buffer_percent 10

# The timing repair leaves some outputs short of hold where setup has room:
# at the build of commit 8361fdf, drn_data[32] kept -11.0 ps with 81.4 ps of
# setup and no delay cell. An output port whose hold is still under the
# margin takes delay cells in front of its port buffer, one at a time, each
# kept only while the port's setup stays at ECO_FIX_SETUP_MARGIN_PS.
proc port_slack {port delay} {
  set worst 1e6
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -to $port -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
  }
  return $worst
}

set delay_cell [get_full_name [lindex $delay_cells 0]]
set delay_cell [lindex [split $delay_cell /] end]
set port_cells 0
foreach port [all_outputs] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  for {set round 0} {$round < 4 && [port_slack $port min] < $::env(ECO_HOLD_MARGIN_PS)} {incr round} {
    set drivers [lmap iterm [[$bterm getNet] getITerms] {
      expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }]
    if {[llength $drivers] != 1} {
      break
    }
    set port_buffer [[lindex $drivers 0] getInst]
    set inputs [lmap iterm [$port_buffer getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    if {[llength $inputs] != 1} {
      break
    }
    set input [lindex $inputs 0]
    set old_net [$input getNet]
    lassign [$port_buffer getLocation] x y
    set name ${tag}_port_delay_$port_cells
    insert_buffer -buffer_cell $delay_cell -load_pins [list [get_pins [$port_buffer getName]/[[$input getMTerm] getName]]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    set setup [port_slack $port max]
    if {$setup < $::env(ECO_FIX_SETUP_MARGIN_PS)} {
      # Undo: the port buffer takes its old net back.
      set inst [$block findInst $name]
      set new_net [$block findNet ${name}_net]
      $input disconnect
      $input connect $old_net
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $new_net
      puts [format "%s: %s would read %.1f ps of setup with another delay cell; left at %.1f ps of hold" \
        $tag [get_full_name $port] $setup [port_slack $port min]]
      break
    }
    incr port_cells
  }
}
puts "$tag: $port_cells delay cells in front of output port buffers"
set_dont_use $delay_cells

# LEGALIZE
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $cells $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE
set changed_nets {}
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    lappend changed_nets $net
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells]}]
puts "$tag: $added cells added ($repeaters repeaters), [llength $changed_nets] nets with new global routes"
tee -quiet -file $reports/${tag}_incremental.txt { global_route -end_incremental -verbose }
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $reports/${tag}_drc.rpt -verbose 1
filler_placement [concat {*}[lmap vt $::env(VT_TAGS) {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
check_supply_pins
check_macros
tee -quiet -file $reports/${tag}_antennas.txt { check_antennas }
write_checkpoint $eco_out

# AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file delete $design_dir/$eco_out.spef
write_spef $design_dir/$eco_out.spef
if {![file exists $design_dir/$eco_out.spef]} {
  error "no parasitics extracted"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $design_dir/$eco_out.spef
}
report_state ${tag}_after
set drc_count 0
if {[file exists $reports/${tag}_drc.rpt]} {
  set drc_count [regexp -all -line {^\s*violation type:} [exec cat $reports/${tag}_drc.rpt]]
}
set channel [open $reports/${tag}_summary.txt w]
puts $channel [format "before: setup %.1f ps, hold %.1f ps" $setup_ps $hold_ps]
puts $channel "repair: $added cells added ($repeaters repeaters), [llength $changed_nets] nets with new global routes"
puts $channel [format "after: setup %.1f ps, hold slow %.1f ps, hold fast %.1f ps, %d routing violations" \
  [worst_slack_ps max slow] [worst_slack_ps min slow] [worst_slack_ps min fast] $drc_count]
close $channel
puts [exec cat $reports/${tag}_summary.txt $reports/${tag}_after_slack_slow.txt $reports/${tag}_after_hold_fast.txt]
