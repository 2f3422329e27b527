source $::env(FLOW_DIR)/common.tcl

read_db $design_dir/placed.odb
read_constraints
set_parasitics_model
set_dont_use $::env(DONT_USE_PLACE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer $::env(CTS_ROOT_BUFFER)
set delay_buffer $::env(CLOCK_DELAY_BUFFER)

# CLOCK GATES AND MUXES IN LVT
# As in the partition, so that gated and free branches scale alike.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICGx\d+)_ASAP7_75t_R$} $master -> base] ||
      ([string match *_mux/u_mux [$inst getName]] && [regexp {^(\w+)_ASAP7_75t_R$} $master -> base])} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_$::env(PRIMARY_VT)]
  }
}

# TREE EDITS
proc micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc place_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::clock_cells $inst
  return $inst
}

# A new buffer on net drives the given loads, which leave net.
proc buffer_loads {net loads name master x y} {
  set inst [place_buffer $name $master $x $y]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $output
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The timer's names carry no escapes before brackets.
proc sta_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set ::clock_cells {}
set partitions [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fbc_channel" ? $inst : [continue]}
}]]
set srams [lmap inst [$block getInsts] {
  expr {[string match fakeram* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set core_mux [$block findInst u_clkrst/u_core_mux/u_mux]
set ctl_mux [$block findInst u_clkrst/u_ctl_mux/u_mux]

# TRUNK GEOMETRY
# The band is the strip between the partitions' north edges and the SRAM
# row. The trunk runs down the east strip from the corner entry, then west
# along the band to the die's centre line, which lies in the channel
# between the two middle partitions.
set die [$block getDieArea]
set core [$block getCoreArea]
set partition_top [tcl::mathfunc::max {*}[lmap inst $partitions {micron [[$inst getBBox] yMax]}]]
set sram_bottom [tcl::mathfunc::min {*}[lmap inst $srams {micron [[$inst getBBox] yMin]}]]
set band_y [expr {($partition_top + $sram_bottom) / 2}]
set center_x [expr {[micron [expr {[$die xMin] + [$die xMax]}]] / 2}]
set entry_x [expr {[micron [$core xMax]] - 1.5}]
set entry_y [expr {[micron [$core yMax]] - 2.0}]
# A buffer stands at the entry and then at most CLOCK_TRUNK_STEP_UM apart
# along each leg.
proc trunk_leg {x0 y0 x1 y1} {
  set count [expr {max(1, int(ceil(hypot($x1 - $x0, $y1 - $y0) / $::env(CLOCK_TRUNK_STEP_UM))))}]
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    lappend points [list [expr {$x0 + ($x1 - $x0) * $step / double($count)}] \
                         [expr {$y0 + ($y1 - $y0) * $step / double($count)}]]
  }
  return $points
}
set trunk_points [concat [list [list $entry_x $entry_y]] \
  [trunk_leg $entry_x $entry_y $entry_x $band_y] [trunk_leg $entry_x $band_y $center_x $band_y]]

# The core mux sits just north of the centre, where the trunk ends, and
# clk_core's own tree starts there.
$core_mux setLocation [expr {round($center_x * $dbu)}] [expr {round(($sram_bottom + 1.0) * $dbu)}]

# TRUNKS
# clk_core and scan_clk run side by side. Each ends in a centre net, which
# feeds one branch buffer at each partition's pin and the top's clock mux.
# scan_clk leaves the trunk below the corner for the clk_ctl mux, which
# sits in the northeast corner beside the register port.
proc build_trunk {port name offset keep} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set index 0
  foreach point $::trunk_points {
    lassign $point x y
    set loads [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && !($index > 0 && [lsearch -exact $keep $iterm] >= 0) ? $iterm : [continue]}
    }]
    set net [buffer_loads $net $loads ${name}_trunk_$index $::trunk_buffer [expr {$x + $offset}] $y]
    incr index
  }
  return $net
}

set core_center [build_trunk clk_core clk_core 0.0 {}]
set scan_center [build_trunk scan_clk scan_clk 1.0 [list [$ctl_mux findITerm B1]]]

# BRANCHES
# The centre net feeds the top's clock mux and one splitter on each side,
# midway between that side's two partition pins. Each splitter drives a
# branch buffer at each of its partitions' pins.
foreach {pin center} [list clk_core $core_center scan_clk $scan_center] {
  foreach side {west east} {
    set side_insts [lmap inst $partitions {
      lassign [pin_center [$inst findITerm $pin]] x y
      expr {($side eq "west") == ($x < $center_x) ? $inst : [continue]}
    }]
    set pins [lmap inst $side_insts {$inst findITerm $pin}]
    set xs [lmap iterm $pins {lindex [pin_center $iterm] 0}]
    set split_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set split [buffer_loads $center {} ${pin}_split_$side $trunk_buffer $split_x $band_y]
    foreach inst $side_insts iterm $pins {
      set index [string index [$inst getName] end]
      lassign [pin_center $iterm] x y
      buffer_loads $split [list $iterm] ${pin}_branch_$index $trunk_buffer $x [expr {$y + 1.0}]
    }
  }
}

# SRAM CLOCK PINS
# The SRAMs leave the register tree while it is built, and each gets its own
# buffer afterwards.
set sram_pins [lmap inst $srams {$inst findITerm clk}]
set sram_nets [lmap iterm $sram_pins {$iterm getNet}]
foreach iterm $sram_pins {
  $iterm disconnect
}

# REGISTER TREES
# Only the nets behind the muxes and the clock gates get a tree, so that the
# trunks and branches above stay as placed.
set tree_nets [list [[$core_mux findITerm Y] getNet] [[$ctl_mux findITerm Y] getNet]]
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
detailed_placement
set tree_options {}
if {$::env(CTS_BUF_DISTANCE) > 0} {
  lappend tree_options -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -clk_nets [lmap net $tree_nets {$net getName}] \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ARRIVALS
# Clock arrival at each register that a clock captures, at the slow corner,
# from the capture side of its worst path. Nets changed by the edits below
# keep their old parasitics until they are estimated again.
proc capture_arrivals {clock} {
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes slow -to [get_clocks $clock] \
                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set inst [get_name [get_cells -of_objects [$path_end pin]]]
    dict set arrivals $inst [expr {[$path_end target_clk_delay] * 1e12}]
  }
  return $arrivals
}

proc mean {values} {
  if {[llength $values] == 0} {
    error "no clock arrivals to average"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Instances whose clock pin lies in the tree below a net.
proc tree_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks [sta_name $inst]
    }
  }
  return $sinks
}

proc arrivals_of {arrivals names} {
  return [lmap name $names {expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : [continue]}}]
}

# The nets from a clock root down to the net that drives an instance's pin.
proc path_from_root {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set nets [linsert $nets 0 $net]
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $nets
}

# CLOCK GATES
# A gate's branch adds the gate and a tree of its own below the point where
# it was tapped. Each gate moves up its path until its registers' mean
# arrival comes nearest the free registers' mean.
set core_tree [[$core_mux findITerm Y] getNet]
set gate_names [lmap gate $clock_gates {sta_name $gate}]
set gated [dict create]
foreach gate $clock_gates {
  dict set gated [sta_name $gate] [tree_sinks [[$gate findITerm GCLK] getNet]]
}
set free_sinks [lmap name [tree_sinks $core_tree] {expr {$name in $gate_names ? [continue] : $name}}]
set core_sinks [concat $free_sinks {*}[dict values $gated]]
foreach gate $clock_gates {
  set clock_pin [$gate findITerm CLK]
  set candidates [path_from_root $clock_pin]
  set best ""
  foreach net [lreverse $candidates] {
    $clock_pin disconnect
    $clock_pin connect $net
    set arrivals [capture_arrivals clk_core]
    set gap [expr {abs([mean [arrivals_of $arrivals [dict get $gated [sta_name $gate]]]] - [mean [arrivals_of $arrivals $free_sinks]])}]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $best 0]
  puts [format "clock gate %s on %s, %.1f ps from the free registers" [$gate getName] [[lindex $best 0] getName] [lindex $best 1]]
}

# SRAM CLOCK BUFFERS
# Each SRAM's clock comes from its own buffer beside the pin, so that the
# macro sees the edge about 20 ps before the registers that drive its
# inputs. That buys hold on the SRAM inputs at FF and setup on the read
# path. The buffer is tapped on the tree above those registers, at the net
# whose arrival comes nearest that goal.
proc sram_arrival {inst} {
  set pattern [string map {[ \\[ ] \\]} [sta_name $inst]]
  set arrivals {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow \
                      -to [get_pins -of_objects [get_cells $pattern] -filter "direction == input"] \
                      -group_path_count 8 -endpoint_path_count 1] {
    lappend arrivals [expr {[$path_end target_clk_delay] * 1e12}]
  }
  return [mean $arrivals]
}

set sram_lead $::env(SRAM_CLOCK_LEAD_PS)
foreach inst $srams sram_pin $sram_pins {
  set pattern [string map {[ \\[ ] \\]} [sta_name $inst]]
  set inputs [get_pins -of_objects [get_cells $pattern] -filter "direction == input && name != clk"]
  set registers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[catch {get_cells -of_objects $start} cell] || [llength $cell] == 0} {
      continue
    }
    set register [sta::sta_to_db_inst $cell]
    if {[$register findITerm CLK] ne "NULL" && [[$register findITerm CLK] getNet] ne "NULL"} {
      lappend registers $register
    }
  }
  if {[llength $registers] == 0} {
    error "no registers drive the inputs of [$inst getName]"
  }
  lassign [pin_center $sram_pin] x y
  set side [expr {$x < [micron [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]] ? -1.5 : 1.5}]
  set name sram_clock_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set buffer [place_buffer $name $::env(SRAM_CLOCK_BUFFER) [expr {$x + $side}] $y]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $sram_pin connect $output
  set register_names [lmap register $registers {sta_name $register}]
  set best ""
  foreach net [lreverse [path_from_root [[lindex $registers 0] findITerm CLK]]] {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    set lead [expr {[mean [arrivals_of [capture_arrivals clk_core] $register_names]] - [sram_arrival $inst]}]
    if {$best eq "" || abs($lead - $sram_lead) < abs([lindex $best 1] - $sram_lead)} {
      set best [list $net $lead]
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $best 0]
  puts [format "SRAM %s: clock from %s, %.1f ps ahead of its %d input registers" \
    [$inst getName] [[lindex $best 0] getName] [lindex $best 1] [llength $registers]]
}

# LONG CLOCK WIRES
# The clock gates and the SRAM buffers now hang on nets far from them, whose
# wires the tree's own repair never saw.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE_UM)

# BALANCE AGAINST THE PARTITIONS
# The partitions' registers see the branch arrival at their pin plus the
# partition's own insertion, which its timing view gives. Delay buffers in
# front of each mux input bring the mean arrival of the top's registers to
# the middle of the partitions' window.
proc view_insertion {pin} {
  set view [lindex [lsearch -all -inline $::env(SLOW_LIBS) *fbc_channel_slow.lib] 0]
  set channel [open $view r]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in $view"
  }
  set pin_text [string range $text $start [expr {$start + 2000}]]
  set values {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[^\"\]+)\"\\)" $pin_text -> value]} {
      error "no ${kind}_clock_tree_path for $pin in $view"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# When the top's registers come later than the partitions', the delay goes
# in front of each partition's pin instead.
proc balance {iterm clock sinks partition_pin insertion name} {
  set partition_names [lmap inst $::partitions {$inst getName}]
  set step 15.0
  set count 0
  set arrivals [capture_arrivals $clock]
  while {$count < 24} {
    set top [mean [arrivals_of $arrivals $sinks]]
    set target [expr {[mean [arrivals_of $arrivals $partition_names]] + $insertion}]
    puts [format "%s: %d delay buffers, top registers %.1f ps, partition registers %.1f ps" $name $count $top $target]
    if {abs($top - $target) <= $step / 2} {
      break
    }
    if {$top < $target} {
      set pins [list $iterm]
      set before $top
    } else {
      set pins [lmap inst $::partitions {$inst findITerm $partition_pin}]
      set before $target
    }
    # The buffers that the last step's delay calls for go in as one chain.
    set batch [expr {min(24 - $count, max(1, int(round(abs($top - $target) / $step))))}]
    for {set link 0} {$link < $batch} {incr link} {
      foreach pin $pins {
        lassign [pin_center $pin] x y
        set index [lsearch -exact $pins $pin]
        buffer_loads [$pin getNet] [list $pin] ${name}_${count}_$index $::delay_buffer $x [expr {$y + 2.0}]
      }
      incr count
    }
    set arrivals [capture_arrivals $clock]
    set after [expr {$top < $target ? [mean [arrivals_of $arrivals $sinks]] : [mean [arrivals_of $arrivals $partition_names]] + $insertion}]
    set step [expr {max(5.0, abs($after - $before) / $batch)}]
  }
}

set ctl_sinks [tree_sinks [[$ctl_mux findITerm Y] getNet]]
balance [$core_mux findITerm A1] clk_core $core_sinks clk_core [view_insertion clk_core] clk_core_delay
balance [$core_mux findITerm B1] scan_clk $core_sinks scan_clk [view_insertion clk_core] scan_core_delay
# The config masters in the clk_ctl domain launch into the partitions'
# clk_vec registers in shift, so their scan_clk is brought near that arrival.
balance [$ctl_mux findITerm B1] scan_clk $ctl_sinks scan_clk [view_insertion clk_vec] scan_ctl_delay

# Trunk, branch, SRAM and delay buffers keep their place and size from here.
detailed_placement
global_connect
foreach inst $::clock_cells {
  set_dont_touch [get_cells [$inst getName]]
}
estimate_parasitics -placement
report_clock_tree $reports/cts_tree_clocks.txt slow

source $::env(FLOW_DIR)/cts_repair.tcl
