# The SDC runs at the global level and sets names of its own, so the session
# keeps what it needs in its namespace.
namespace eval hold {
  variable fixes {}
  variable out $::env(CHECK_OUT)
  variable partition $::env(CHECK_PARTITION)
  variable sram_cells $::env(CHECK_SRAM_CELLS)
}
file mkdir $hold::out

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HOLD FIXES
# repair_timing -hold names its buffers hold<N>, inside the hierarchy of the
# path too (u_fifo/hold1896). Delay cells under any other name are counted
# with them, since only hold repair uses them. The budget's standard-cell
# area leaves out macros and the physical-only taps, fill and decaps.
set standard_area 0.0
set standard_cells 0
set other_repairs [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set standard_area [expr {$standard_area + $area}]
  incr standard_cells
  set leaf [lindex [split [$inst getName] /] end]
  if {[regexp {^hold\d+$} $leaf]} {
    lappend hold::fixes [list [$inst getName] $master_name $area named]
  } elseif {[regexp {^HB\d+x} $master_name]} {
    lappend hold::fixes [list [$inst getName] $master_name $area delay_cell]
  } elseif {[regexp {^([a-z_]+?)_?\d+$} $leaf -> prefix] && $prefix in {rebuffer split clone wire place load_slew}} {
    dict incr other_repairs $prefix
  }
}

set channel [open $hold::out/level.tsv w]
puts $channel "design\t[$block getName]"
puts $channel "odb\t$::env(CHECK_ODB)"
puts $channel "standard_area\t[format %.4f $standard_area]"
puts $channel "standard_cells\t$standard_cells"
puts $channel "other_repairs\t[join [lmap {prefix count} $other_repairs {string cat $prefix " " $count}] {, }]"
close $channel

# CONSTRAINTS
# The flow's own SDC, under which the buffers were added: every register
# sees its functional clock and scan_clk, which are exclusive.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# WORST HOLD PATH THROUGH EACH FIX
# One search over the four worst paths of every endpoint, and each fix takes
# the worst of those that run through it. The path ends live only until the
# next search, so their pins and clocks are copied out at once. Instances
# inside generate blocks carry escaped brackets in the database
# (g_page\[0\].u_page/hold5544) and plain ones on the paths.
set worst_path [dict create]
foreach fix $hold::fixes {
  dict set worst_path [string map {\\ ""} [lindex $fix 0]] ""
}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000000 \
                    -endpoint_path_count 4 -unique_paths_to_endpoint] {
  set path [$path_end path]
  set slack [$path_end slack]
  set summary ""
  set pins [$path pins]
  foreach pin $pins {
    set instance [file dirname [get_full_name $pin]]
    if {![dict exists $worst_path $instance]} {
      continue
    }
    set known [dict get $worst_path $instance]
    if {$known ne "" && [dict get $known slack] <= $slack} {
      continue
    }
    if {$summary eq ""} {
      # The pins run from the endpoint back to the startpoint and on through
      # the launch clock, so the pin after the startpoint is the launching
      # clock pin.
      set start [get_full_name [[$path start_path] pin]]
      set launch [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
      set capture [$path_end target_clk_path]
      set summary [dict create slack $slack start $start end [get_full_name [$path pin]] \
        clock [get_name [$path_end target_clk]] \
        launch [expr {$launch >= 0 && $launch + 1 < [llength $pins] ? [get_full_name [lindex $pins $launch+1]] : ""}] \
        capture [expr {$capture eq "NULL" ? "" : [get_full_name [$capture pin]]}]]
    }
    dict set worst_path $instance $summary
  }
}

# CLASSES
# Each fix is judged by the worst hold path through it, in this order: it
# ends at an SRAM, it ends on the scan chain (SI pin, lockup latch, scan
# port or a partition's scan pin), it crosses domains (starts at an input
# port, launch and capture registers have different functional clocks, or
# it is a shift path across the level's boundary), or none of these. A fix
# on none of those paths is judged by the endpoints that it feeds.
proc functional_clocks {name} {
  set clocks {}
  if {[string first / $name] >= 0} {
    foreach clock [get_property [get_pins $name] clocks] {
      if {[get_name $clock] ne "scan_clk"} {
        lappend clocks [get_name $clock]
      }
    }
  }
  return [lsort -unique $clocks]
}

# Ports have no / in their names, leaf pins always do.
proc pin_kind {name} {
  if {[string first / $name] < 0} {
    return port
  }
  set master [get_property [get_cells -of_objects [get_pins $name]] ref_name]
  if {$master eq $hold::partition} {
    return partition
  } elseif {$master in $hold::sram_cells} {
    return sram
  } elseif {[string match DLL* $master]} {
    return latch
  }
  return cell
}

proc scan_end {name} {
  set port [lindex [split $name /] end]
  return [expr {$port eq "SI" || [string match scan_in* $port] || [string match scan_out* $port] ||
                [pin_kind $name] eq "latch"}]
}

set rows {}
foreach fix $hold::fixes {
  lassign $fix name master area origin
  set worst [dict get $worst_path [string map {\\ ""} $name]]
  if {$worst eq ""} {
    set ends [lmap pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {get_full_name $pin}]
    set class other
    if {[lsearch -exact [lmap pin $ends {pin_kind $pin}] sram] >= 0} {
      set class sram
    } elseif {[lsearch -exact [lmap pin $ends {scan_end $pin}] 1] >= 0} {
      set class scan
    }
    lappend rows [list $name $master [format %.4f $area] $origin $class - \
      [expr {[llength $ends] ? [lindex $ends 0] : "-"}] - - - - off_worst_paths -]
    continue
  }
  set start [dict get $worst start]
  set end [dict get $worst end]
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $end]
  set start_domains [functional_clocks [dict get $worst launch]]
  set end_domains [functional_clocks [dict get $worst capture]]
  set clock [dict get $worst clock]

  set from_input [expr {$start_kind eq "port" && [get_property [get_ports $start] direction] eq "input"}]
  set domains_differ [expr {[llength $start_domains] > 0 && [llength $end_domains] > 0 &&
                            $start_domains ne $end_domains}]
  set shift_across [expr {$clock eq "scan_clk" && ($start_kind in {port partition} || $end_kind in {port partition})}]
  set crossing [expr {$from_input || $domains_differ || $shift_across}]
  if {$end_kind eq "sram"} {
    set class sram
  } elseif {[scan_end $end]} {
    set class scan
  } elseif {$crossing} {
    set class crossing
  } else {
    set class other
  }
  set boundary [expr {$start_kind in {port partition} || $end_kind in {port partition}}]
  lappend rows [list $name $master [format %.4f $area] $origin $class $start $end \
    [expr {$start_domains eq "" ? "-" : [join $start_domains ,]}] \
    [expr {$end_domains eq "" ? "-" : [join $end_domains ,]}] $clock \
    [format %.1f [sta::time_sta_ui [dict get $worst slack]]] \
    [expr {$crossing ? "crossing" : "-"}] [expr {$boundary ? "boundary" : "-"}]]
}

set channel [open $hold::out/fixes.tsv w]
foreach row $rows {
  puts $channel [join $row "\t"]
}
close $channel
