source $::env(FLOW_DIR)/common.tcl

read_db $design_dir/global_place.odb
read_constraints
set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop's domain is the clock port at the root of its functional clock:
# back through buffers and clock gates, and at a clock mux through its
# functional input (A1 of the AO22).
proc clock_domain {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match AO22* $master]} {
      set iterm [$driver findITerm A1]
    } elseif {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } else {
      set inputs [lmap other [$driver getITerms] {if {[$other isInputSignal]} {set other} else continue}]
      if {[llength $inputs] != 1} {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

proc clock_period {port} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        return [get_property $clock period]
      }
    }
  }
  error "no clock defined on port $port"
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# Every scan flop takes part. Flops without a scan twin are the
# synchronizer flops, which scan_replace.tcl left out.
set domains [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "clock of [$inst getName] does not lead back to a clock port"
  }
  lassign [centre $inst] x y
  lappend flops [list $inst $x $y $domain]
  dict incr domains $domain
}

# CHAIN PORTS
# Each chain starts at its scan_in port and ends at the scan_out port of the
# same number.
proc pin_centre {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

set chains $::env(SCAN_CHAINS)
set chain_count [llength $chains]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "$flop_count scan flops for $chain_count chains"
}

# CHAIN LENGTHS
# Lengths differ by one flop at most. The chains take vertical strips of the
# core from west to east, in chain order.
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend lengths [expr {$flop_count / $chain_count + ($index < $flop_count % $chain_count)}]
}
set strip_of [dict create]
set rank 0
set strip 0
set strip_end [lindex $lengths 0]
foreach flop [lsort -real -index 1 $flops] {
  if {$rank == $strip_end} {
    incr strip
    incr strip_end [lindex $lengths $strip]
  }
  dict set strip_of [lindex $flop 0] $strip
  incr rank
}

# DOMAIN GROUPS
# The largest domain fills the strips. Every other domain goes whole into the
# chain whose strip holds most of its flops, so that each chain changes
# domain as few times as possible (once at most with two domains) and each
# change gets one lockup latch.
set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domains] 0]
set minor_groups [lrepeat $chain_count {}]
foreach domain [lsort [dict keys $domains]] {
  if {$domain eq $main_domain} {
    continue
  }
  set members [lmap flop $flops {if {[lindex $flop 3] eq $domain} {set flop} else continue}]
  set votes [lrepeat $chain_count 0]
  foreach flop $members {
    set strip [dict get $strip_of [lindex $flop 0]]
    lset votes $strip [expr {[lindex $votes $strip] + 1}]
  }
  set home [lsearch -exact $votes [tcl::mathfunc::max {*}$votes]]
  lset minor_groups $home [concat [lindex $minor_groups $home] [list $members]]
}
set main_flops [lsort -real -index 1 [lmap flop $flops {if {[lindex $flop 3] eq $main_domain} {set flop} else continue}]]
set main_groups {}
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
  set minor_count 0
  foreach group [lindex $minor_groups $index] {
    incr minor_count [llength $group]
  }
  set main_count [expr {[lindex $lengths $index] - $minor_count}]
  if {$main_count < 0} {
    error "chain [lindex $chains $index]: $minor_count flops of other domains exceed its length"
  }
  lappend main_groups [lrange $main_flops $start [expr {$start + $main_count - 1}]]
  incr start $main_count
}

# ORDER
# A group is walked in rows across its long axis, back and forth, from the
# end nearest the previous element toward the next one. Where both lie at
# the same end, it goes out on one half of the group and back on the other.
proc serpentine {points long short ascending short_from} {
  set count [llength $points]
  if {$count == 0} {
    return {}
  }
  set longs [lsort -real [lmap point $points {lindex $point $long}]]
  set shorts [lsort -real [lmap point $points {lindex $point $short}]]
  set long_low [lindex $longs 0]
  set long_high [lindex $longs end]
  set short_low [lindex $shorts 0]
  set short_high [lindex $shorts end]
  # Row pitch for the shortest walk through evenly spread points.
  set pitch [expr {max(0.5, sqrt(3.0 * ($long_high - $long_low) * ($short_high - $short_low) / $count))}]
  set rows [dict create]
  foreach point $points {
    set distance [expr {$ascending ? [lindex $point $long] - $long_low : $long_high - [lindex $point $long]}]
    dict lappend rows [expr {int($distance / $pitch)}] $point
  }
  set forward [expr {abs($short_from - $short_low) <= abs($short_from - $short_high)}]
  set path {}
  foreach row [lsort -integer [dict keys $rows]] {
    set order [expr {$forward ? "-increasing" : "-decreasing"}]
    lappend path {*}[lsort -real $order -index $short [dict get $rows $row]]
    set forward [expr {!$forward}]
  }
  return $path
}

proc walk {points from to} {
  if {[llength $points] < 2} {
    return $points
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  if {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]} {
    set long 1
    set short 2
    set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  } else {
    set long 2
    set short 1
    set middle [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  }
  set from_low [expr {[lindex $from [expr {$long - 1}]] < $middle}]
  set to_low [expr {[lindex $to [expr {$long - 1}]] < $middle}]
  set short_from [lindex $from [expr {$short - 1}]]
  if {$from_low != $to_low} {
    return [serpentine $points $long $short $from_low $short_from]
  }
  set by_short [lsort -real -index $short $points]
  set half [expr {[llength $points] / 2}]
  set low_half [lrange $by_short 0 [expr {$half - 1}]]
  set high_half [lrange $by_short $half end]
  set short_middle [lindex [lindex $by_short $half] $short]
  if {$short_from < $short_middle} {
    set out $low_half
    set back $high_half
  } else {
    set out $high_half
    set back $low_half
  }
  set out_path [serpentine $out $long $short $from_low $short_from]
  set turn [lindex $out_path end $short]
  return [concat $out_path [serpentine $back $long $short [expr {!$from_low}] $turn]]
}

proc group_centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# NEW CELLS
proc add_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "cell $master_name not found"
  }
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_[string tolower $pin]]
    $iterm connect $net
  }
  return $net
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Port buffers stand just inside the core, at the pin.
proc port_buffer_place {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [pin_centre $name] x y
  set x [expr {min(max($x, [$core xMin] / double($dbu) + 0.5), [$core xMax] / double($dbu) - 0.5)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + 0.2), [$core yMax] / double($dbu) - 0.2)}]
  return [list $x $y]
}

# TIED OUTPUTS
# Until now scan_out was the RTL's constant. Its tie cell goes once it
# drives nothing else.
foreach chain $chains {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  $bterm disconnect
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a tie cell"
      }
    }
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# STITCH
# SDFH has QN only, so each flop passes its scan data on inverted, and a
# chain of n flops inverts it n times.
# At a change of domain a lockup latch (open while its clock is low) is
# clocked by the launching flop's clock. It holds the data for half a cycle,
# which covers the skew between the two domains' scan_clk trees in shift.
set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %6s %8s %10s  %s" chain flops latches wire_um domains]
foreach chain $chains minor $minor_groups main $main_groups {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_location [pin_centre "scan_in\[$chain\]"]
  set out_location [pin_centre "scan_out\[$chain\]"]

  # Scan input through a port buffer
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  if {[llength [$in_net getITerms]] > 0} {
    error "scan_in\[$chain\] already drives [llength [$in_net getITerms]] pins"
  }
  set buffer [add_cell $::env(SCAN_PORT_BUFFER) scan_in_buffer_$chain {*}[port_buffer_place "scan_in\[$chain\]"]]
  [$buffer findITerm A] connect $in_net
  set net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $net

  # Flops, group by group, the fastest clock first. SI keeps its timing arc
  # with scan_en low, so the hop after the latch is also timed between the
  # functional clocks. Launched from the faster clock's latch it gets the
  # longer setup relation (200 ps from clk_core to clk_vec against 100 ps
  # the other way, 400 ps from clk_core to clk_ctl).
  set groups [lsort -command {apply {{a b} {
    expr {[clock_period [lindex $a 0 3]] < [clock_period [lindex $b 0 3]] ? -1 : 1}
  }}} [lmap group [concat $minor [list $main]] {if {[llength $group] > 0} {set group} else continue}]]
  set from $in_location
  set previous ""
  set length 0
  set wire 0.0
  set latches 0
  set names {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set next [lindex $groups [expr {$index + 1}]]
    set to [expr {[llength $next] > 0 ? [group_centre $next] : $out_location}]
    set path [walk $group $from $to]
    set domain [lindex $group 0 3]
    lappend names $domain
    if {$previous ne ""} {
      # Lockup latch between the domains
      set launch [lindex $previous 0]
      set capture [lindex $path 0]
      set x [expr {([lindex $previous 1] + [lindex $capture 1]) / 2}]
      set y [expr {([lindex $previous 2] + [lindex $capture 2]) / 2}]
      set latch_name [expr {$latches == 0 ? "scan_lockup_$chain" : "scan_lockup_${chain}_$latches"}]
      set latch [add_cell $::env(SCAN_LOCKUP_CELL) $latch_name $x $y]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block ${latch_name}_q]
      [$latch findITerm Q] connect $net
      incr latches
    }
    foreach point $path {
      lassign $point inst x y
      attach [$inst findITerm SI] $net
      set net [output_net $inst QN]
      set wire [expr {$wire + abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      set from [list $x $y]
      incr length
    }
    set previous [lindex $path end]
  }

  # Scan output through a port buffer
  set buffer [add_cell $::env(SCAN_PORT_BUFFER) scan_out_buffer_$chain {*}[port_buffer_place "scan_out\[$chain\]"]]
  [$buffer findITerm A] connect $net
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  [$buffer findITerm Y] connect $out_net
  [$block findBTerm "scan_out\[$chain\]"] connect $out_net
  set wire [expr {$wire + abs([lindex $out_location 0] - [lindex $from 0]) + abs([lindex $out_location 1] - [lindex $from 1])}]

  puts $report [format "%-6s %6d %8d %10.0f  %s" $chain $length $latches $wire [join $names " > "]]
}
close $report
puts [exec cat $reports/scan_chains.txt]

# Every scan flop now takes its SI from another cell.
foreach flop $flops {
  set inst [lindex $flop 0]
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "[$inst getName] still takes its own QN"
  }
}

# CHECKS
check_supply_pins 0
check_constraints
set_parasitics_model
estimate_parasitics -placement
report_clock_slack $reports/scan_slack.txt
puts [exec cat $reports/scan_slack.txt]

write_checkpoint scan
