source $::env(FLOW_DIR)/common.tcl

read_db $design_dir/placed.odb
read_constraints
set_parasitics_model
set_dont_use $::env(DONT_USE_PLACE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# CLOCK NET RULE
# Trunk and branch nets take double width and spacing on M5 to M7, which
# halves their resistance and keeps them off the crowded band.
create_ndr -name clock_trunk -width {M1:M4 *1 M5:M9 *2} -spacing {M1:M4 *1 M5:M9 *2}
proc trunk_rule {net} {
  $net setNonDefaultRule [[ord::get_db_block] findNonDefaultRule clock_trunk]
}

# TRUNK GEOMETRY
# The band and the SRAM row are crowded on M6, where clock nets along the
# band detoured by up to 100 um once routed. Trunks and branches therefore
# run over the partitions on M6 and M7, a few microns below their north
# edges, with their buffers in the channels between partitions. The middle
# channel is the centre of the H that reaches the four partition pins.
set die [$block getDieArea]
set core [$block getCoreArea]
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
set partition_top [tcl::mathfunc::min {*}[lmap inst $partitions {micron [[$inst getBBox] yMax]}]]
set channels {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  lappend channels [expr {([micron [[$west getBBox] xMax]] + [micron [[$east getBBox] xMin]]) / 2}]
}
lassign $channels west_x center_x east_x
set trunk_y [expr {$partition_top - $::env(CLOCK_TRUNK_DEPTH_UM)}]

# TRUNKS
# clk_core and scan_clk take the same path, 1.5 um apart: an entry buffer
# under the corner pin, a repeater in the east channel, the centre buffer,
# and one splitter in each outer channel that drives its two partition pins.
# The centre net also feeds the top's clock mux, which stands in the band
# above the middle channel. The clk_ctl mux takes scan_clk from the entry net.
set trunk_master $::env(CLOCK_TRUNK_BUFFER)
$core_mux setLocation [expr {round(($center_x - 0.5) * $dbu)}] [expr {round(($partition_top + 0.6) * $dbu)}]
proc build_trunk {port offset} {
  global block trunk_master center_x west_x east_x trunk_y core_mux ctl_mux partitions
  set net [[$block findBTerm $port] getNet]
  lassign [pin_center [lindex [$net getBTerms] 0]] port_x port_y
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set entry [buffer_loads $net $loads ${port}_entry $trunk_master [expr {$port_x - 2.0 - $offset}] [expr {$port_y - 3.0}]]
  trunk_rule $entry
  set keep [lmap iterm [$entry getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getInst] eq $ctl_mux ? [continue] : $iterm}
  }]
  set repeat [buffer_loads $entry [lmap iterm $keep {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] \
    ${port}_repeat $trunk_master [expr {$east_x - 0.5 + $offset}] [expr {$trunk_y + 3.0 - $offset}]]
  trunk_rule $repeat
  set center [buffer_loads $repeat [lmap iterm [$repeat getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] \
    ${port}_center $trunk_master [expr {$center_x - 0.5 + $offset}] [expr {$trunk_y - $offset}]]
  trunk_rule $center
  foreach side {west east} split_x [list $west_x $east_x] {
    set side_insts [lmap inst $partitions {
      lassign [pin_center [$inst findITerm $port]] x y
      expr {($side eq "west") == ($x < $center_x) ? $inst : [continue]}
    }]
    set pins [lmap inst $side_insts {$inst findITerm $port}]
    set split [buffer_loads $center $pins ${port}_split_$side $trunk_master [expr {$split_x - 0.5 + $offset}] [expr {$trunk_y - $offset}]]
    trunk_rule $split
  }
  return $center
}
set core_center [build_trunk clk_core 0.0]
set scan_center [build_trunk scan_clk 1.5]

# SRAM CLOCK PINS
# The SRAMs leave the register tree while it is built, and each gets its own
# buffer afterwards.
set sram_pins [lmap inst $srams {$inst findITerm clk}]
set sram_nets [lmap iterm $sram_pins {$iterm getNet}]
foreach iterm $sram_pins {
  $iterm disconnect
}

# TOP ROOT
# The mux is an AO22x2, too weak for the tree's root, the outer splitters,
# the drain tap and the clock gates together, so a BUFx24 beside it drives
# them.
set mux_net [[$core_mux findITerm Y] getNet]
lassign [pin_center [$core_mux findITerm Y]] mux_x mux_y
set core_tree [buffer_loads $mux_net [lmap iterm [$mux_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] \
  clk_core_top_root $::env(CLOCK_TOP_ROOT_BUFFER) [expr {$mux_x + 1.0}] $mux_y]
trunk_rule $core_tree

# OUTER REGISTER GROUPS
# The bank registers in the outer SRAM channels and the registers at the east
# end stand up to 135 um from the core mux. Each channel's registers get a
# tap buffer at their centroid, reached over the partitions like the trunk:
# the tree's root net drives one splitter in each outer channel, and each
# splitter drives its side's taps. The tree builder builds only the local
# tree below each tap. Should it take a splitter for a sink of the root net,
# the splitter goes back onto that net once the tree is built.
set west_srams [lmap inst $srams {expr {[micron [[$inst getBBox] xMax]] < $center_x ? $inst : [continue]}}]
set east_srams [lmap inst $srams {expr {[micron [[$inst getBBox] xMin]] > $center_x ? $inst : [continue]}}]
set inner_west [tcl::mathfunc::max {*}[lmap inst $west_srams {micron [[$inst getBBox] xMax]}]]
set inner_east [tcl::mathfunc::min {*}[lmap inst $east_srams {micron [[$inst getBBox] xMin]}]]
set edges [lsort -real [concat [micron [$core xMin]] [micron [$core xMax]] \
  {*}[lmap inst [concat $west_srams $east_srams] {list [micron [[$inst getBBox] xMin]] [micron [[$inst getBBox] xMax]]}]]]
set gaps {}
foreach {left right} $edges {
  if {$right - $left > 1.0 && ($right <= $inner_west || $left >= $inner_east)} {
    lappend gaps [expr {($left + $right) / 2}]
  }
}
set outer [dict create]
foreach iterm [$core_tree getITerms] {
  if {![$iterm isInputSignal] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  lassign [pin_center $iterm] x y
  if {$x > $inner_west - 1.0 && $x < $inner_east + 1.0} {
    continue
  }
  set nearest [lindex [lsort -real -command {apply {{a b} {upvar x x; expr {abs($a - $x) < abs($b - $x) ? -1 : 1}}}} $gaps] 0]
  dict lappend outer $nearest $iterm
}
set tap_nets {}
set outer_splits {}
set outer_nets [dict create]
foreach side {west east} split_x [list $west_x $east_x] {
  set side_gaps [lmap gap [dict keys $outer] {expr {($side eq "west") == ($gap < $center_x) ? $gap : [continue]}}]
  if {[llength $side_gaps] == 0} {
    continue
  }
  set split [buffer_loads $core_tree {} clk_core_outer_$side $trunk_master [expr {$split_x - 0.5}] [expr {$trunk_y - 4.0}]]
  trunk_rule $split
  dict set outer_nets $side $split
  lappend outer_splits [driver_of $split]
  foreach gap [lsort -real $side_gaps] {
    set loads [dict get $outer $gap]
    set xs [lmap iterm $loads {lindex [pin_center $iterm] 0}]
    set ys [lmap iterm $loads {lindex [pin_center $iterm] 1}]
    set tap_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set tap_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set name clk_core_tap_[expr {int(round($gap))}]
    set tap [buffer_loads $split $loads $name $trunk_master $tap_x $tap_y]
    lappend tap_nets $tap
    puts [format "outer group at x %.1f: %d registers, tap at (%.1f, %.1f)" $gap [llength $loads] $tap_x $tap_y]
  }
}

# DRAIN OUTPUT REGISTERS
# The drain port's budget counts from the clock edge at the die pin, which
# leaves the output registers about 300 ps of insertion (specification,
# section Clock trees). They get a tap of their own on the root net and
# stay ahead of the other registers, which the balance below leaves alone.
set drain_registers {}
foreach start [get_fanin -to [get_ports {drn_data* drn_valid}] -startpoints_only -flat] {
  if {[catch {get_cells -of_objects $start} cell] || [llength $cell] == 0} {
    continue
  }
  set register [sta::sta_to_db_inst $cell]
  set clock_pin [$register findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] eq $core_tree && $register ni $drain_registers} {
    lappend drain_registers $register
  }
}
if {[llength $drain_registers] == 0} {
  error "no drain output register on the root net"
}
set drain_pins [lmap register $drain_registers {$register findITerm CLK}]
set drain_x [expr {[tcl::mathop::+ {*}[lmap iterm $drain_pins {lindex [pin_center $iterm] 0}]] / [llength $drain_pins]}]
set drain_y [expr {[tcl::mathop::+ {*}[lmap iterm $drain_pins {lindex [pin_center $iterm] 1}]] / [llength $drain_pins]}]
set drain_net [buffer_loads $core_tree $drain_pins clk_core_drain $trunk_master $drain_x [expr {$drain_y - 3.0}]]
lappend outer_splits [driver_of $drain_net]
# One level of leaves below the tap, each for up to CTS_CLUSTER_SIZE
# registers in order along the row, where the tree builder gave two.
set drain_pins [lsort -real -command {apply {{a b} {expr {[lindex [pin_center $a] 0] < [lindex [pin_center $b] 0] ? -1 : 1}}}} $drain_pins]
set leaf_count [expr {int(ceil([llength $drain_pins] / double($::env(CTS_CLUSTER_SIZE))))}]
set leaf_size [expr {int(ceil([llength $drain_pins] / double($leaf_count)))}]
for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
  set loads [lrange $drain_pins [expr {$leaf * $leaf_size}] [expr {($leaf + 1) * $leaf_size - 1}]]
  set leaf_x [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [pin_center $iterm] 0}]] / [llength $loads]}]
  set leaf_y [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [pin_center $iterm] 1}]] / [llength $loads]}]
  buffer_loads $drain_net $loads clk_core_drain_leaf_$leaf $::env(CTS_ROOT_BUFFER) $leaf_x [expr {$leaf_y - 1.0}]
}
set drain_names [lmap register $drain_registers {sta_name $register}]
puts [format "drain output registers: %d, tap at (%.1f, %.1f)" [llength $drain_registers] $drain_x [expr {$drain_y - 3.0}]]

# REGISTER TREES
# Only the nets behind the muxes and the clock gates get a tree, so that the
# trunks and branches above stay as placed.
set tree_nets [concat [list $core_tree [[$ctl_mux findITerm Y] getNet]] $tap_nets]
proc centroid {iterms} {
  set points [lmap iterm $iterms {pin_center $iterm}]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

# The region of a register: the logic between the inner SRAMs, or the outer
# SRAM channel or strip nearest it.
proc register_region {iterm} {
  global inner_west inner_east gaps
  set x [lindex [pin_center $iterm] 0]
  if {$x > $inner_west - 1.0 && $x < $inner_east + 1.0} {
    return inner
  }
  return [lindex [lsort -real -command {apply {{a b} {upvar x x; expr {abs($a - $x) < abs($b - $x) ? -1 : 1}}}} $gaps] 0]
}

# CLOCK GATES
# Each clock gate stands at the centroid of its registers, so that its tree
# starts in the middle of its load. The gates of the outer channel buffers
# have registers in the outer SRAM channels and the strips at the die's ends
# as well as between the inner SRAMs; one tree across the SRAM row ran up to
# 160 ps late on global routes. Such a gate keeps the registers between the
# inner SRAMs, and each outer region gets a copy of the gate, with the same
# enable and test enable, at its registers' centroid, clocked from its
# side's outer splitter like the outer taps.
set clock_gates {}
set gate_copies {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
foreach inst $clock_gates {
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set regions [dict create]
  foreach iterm $loads {
    dict lappend regions [register_region $iterm] $iterm
  }
  if {![dict exists $regions inner]} {
    # The gate itself serves the first region.
    set first [lindex [dict keys $regions] 0]
    set regions [dict merge [dict create inner [dict get $regions $first]] [dict remove $regions $first]]
  }
  set gate_tag [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  foreach region [dict keys $regions] {
    set region_loads [dict get $regions $region]
    lassign [centroid $region_loads] x y
    if {$region eq "inner"} {
      lappend tree_nets $gated_net
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      continue
    }
    set side [expr {$region < $center_x ? "west" : "east"}]
    if {![dict exists $outer_nets $side]} {
      error "no outer splitter on the $side side for [$inst getName]"
    }
    set copy [odb::dbInst_create $block [$inst getMaster] ${gate_tag}_[expr {int(round($region))}]]
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect [dict get $outer_nets $side]
    set copy_net [odb::dbNet_create $block [$copy getName]_gclk]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $region_loads {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lappend tree_nets $copy_net
    lappend gate_copies $copy
    puts [format "gate %s, region %.1f: a copy for %d registers at (%.1f, %.1f) on the %s splitter" \
      [$inst getName] $region [llength $region_loads] $x $y $side]
  }
}
set clock_gates [concat $clock_gates $gate_copies]
set copy_clocks [lmap copy $gate_copies {$copy findITerm CLK}]
detailed_placement
set tree_options {}
if {$::env(CTS_BUF_DISTANCE) > 0} {
  lappend tree_options -distance_between_buffers $::env(CTS_BUF_DISTANCE)
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -clk_nets [lmap net $tree_nets {$net getName}] \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets {*}$tree_options
# The splitters, the drain tap and the clock gates hang on the root net,
# wherever the builder put them.
foreach input [concat [lmap split $outer_splits {$split findITerm A}] [lmap gate $clock_gates {$gate findITerm CLK}]] {
  if {[$input getNet] ne $core_tree && $input ni $copy_clocks} {
    puts "[[$input getInst] getName] moved back from [[$input getNet] getName] to [$core_tree getName]"
    $input disconnect
    $input connect $core_tree
  }
}
# The builder's buffers between the root net and its register tree that
# lost their loads to the moves above are taken out: one with no load goes,
# and one with a single load hands it to the root net.
set collapsed 1
while {$collapsed} {
  set collapsed 0
  foreach iterm [$core_tree getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match clk* [$inst getName]] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set loads [expr {$output eq "NULL" ? {} : [lmap load [$output getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]}]
    if {[llength $loads] > 1 || ([llength $loads] == 1 && [regexp {^INV} [[$inst getMaster] getName]])} {
      continue
    }
    foreach load $loads {
      $load disconnect
      $load connect $core_tree
    }
    puts "[$inst getName] taken out of the root net with [llength $loads] loads"
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    set collapsed 1
    break
  }
}
# FAR ROOT
# The root net's far loads, the outer splitters and the clock gates more
# than CLOCK_LOCAL_ROOT_UM away, get a BUFx24 of their own beside the root
# buffer. On one net with them, the tree's own root saw the edge 81 ps after
# the root buffer's input, and the drain registers 49 ps after it.
set far_inputs {}
foreach input [concat [lmap split $outer_splits {$split findITerm A}] [lmap gate $clock_gates {$gate findITerm CLK}]] {
  lassign [pin_center $input] input_x input_y
  if {$input ni $copy_clocks && [[$input getInst] getName] ne "clk_core_drain" && abs($input_x - $mux_x) + abs($input_y - $mux_y) > $::env(CLOCK_LOCAL_ROOT_UM)} {
    lappend far_inputs $input
  }
}
if {[llength $far_inputs] > 0} {
  set far_net [buffer_loads $mux_net $far_inputs clk_core_far_root $::env(CLOCK_TOP_ROOT_BUFFER) [expr {$mux_x + 1.0}] [expr {$mux_y - 1.0}]]
  trunk_rule $far_net
  puts "far root: [llength $far_inputs] loads"
}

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

# GROUP BALANCE
# The outer and the gated groups reach the mean arrival of the root net's own
# tree by delay buffers ahead of a tap or a gate.
proc delay_chain {iterms count name} {
  for {set link 0} {$link < $count} {incr link} {
    foreach iterm $iterms index [lsearch -all $iterms *] {
      lassign [pin_center $iterm] x y
      buffer_loads [$iterm getNet] [list $iterm] ${name}_${link}_$index $::delay_buffer $x [expr {$y + 1.0}]
    }
  }
}
set gate_names [lmap gate $clock_gates {sta_name $gate}]
set tap_sinks [dict create]
foreach net [concat $tap_nets [lmap gate $clock_gates {[$gate findITerm GCLK] getNet}]] {
  dict set tap_sinks $net [tree_sinks $net]
}
set outer_names [concat {*}[dict values $tap_sinks]]
set inner_names [lmap name [tree_sinks $core_tree] {
  expr {$name in $gate_names || $name in $outer_names || $name in $drain_names ? [continue] : $name}
}]
# A delay buffer costs 25 to 50 ps here, depending on the slew it is fed,
# so each group first takes one, and its measured step sets the rest. The
# target is the mean of the root net's own tree, which holds most of the
# registers and is never delayed: a buffer in front of its root cost 59 ps.
proc group_input {net} {
  set driver [driver_of $net]
  return [expr {[$driver findITerm A] ne "NULL" ? [$driver findITerm A] : [$driver findITerm CLK]}]
}
set groups [dict merge [dict create inner $inner_names] $tap_sinks]
set added [dict map {key names} $groups {expr 0}]
set start [dict create]
for {set round 0} {$round < 4} {incr round} {
  set arrivals [capture_arrivals clk_core]
  set means [dict map {key names} $groups {mean [arrivals_of $arrivals $names]}]
  if {$round == 0} {
    set start $means
    set target [dict get $means inner]
  }
  puts [format "group balance %d: target %.1f ps, %s" $round $target \
    [join [lmap {key value} $means {format "%s %.1f (%d)" [expr {$key eq "inner" ? "inner" : [$key getName]}] $value [dict get $added $key]}] ", "]]
  set moved 0
  dict for {key value} $means {
    set gap [expr {$target - $value}]
    if {$key eq "inner"} {
      continue
    }
    if {$gap < $::env(CLOCK_DELAY_STEP_PS) / 2.0} {
      continue
    }
    if {[dict get $added $key] == 0} {
      set count 1
    } else {
      set step [expr {max(5.0, ($value - [dict get $start $key]) / [dict get $added $key])}]
      set count [expr {int(floor($gap / $step + 0.5))}]
    }
    if {$count > 0} {
      delay_chain [list [group_input $key]] $count [[driver_of $key] getName]_delay$round
      dict incr added $key $count
      incr moved
    }
  }
  if {!$moved} {
    break
  }
}

set gated [dict create]
foreach gate $clock_gates {
  dict set gated [sta_name $gate] [tree_sinks [[$gate findITerm GCLK] getNet]]
}
set free_sinks [lmap name [tree_sinks $mux_net] {expr {$name in $gate_names || $name in $drain_names ? [continue] : $name}}]
set core_sinks [concat $free_sinks {*}[dict values $gated]]

# SRAM CLOCK BUFFERS
# Each SRAM's clock comes from its own buffer beside the pin, so that the
# macro sees the edge about 20 ps before the registers that drive its
# inputs. That buys hold on the SRAM inputs at FF and setup on the read
# path. The buffer is tapped on the tree path of the register nearest the
# pin, at the net whose arrival comes nearest that goal.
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

proc tree_pins {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend pins {*}[tree_pins [[$inst findITerm Y] getNet]]
    } elseif {[$inst findITerm CLK] eq $iterm} {
      lappend pins $iterm
    }
  }
  return $pins
}
set tree_pins [lmap iterm [tree_pins $mux_net] {expr {[[$iterm getInst] getName] ni [lmap gate $clock_gates {$gate getName}] ? $iterm : [continue]}}]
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
  # The candidates lie on the path to the register nearest the pin, so that
  # the buffer hangs on a net beside the macro.
  set nearest [lindex [lsort -real -index 0 [lmap iterm $tree_pins {
    lassign [pin_center $iterm] register_x register_y
    list [expr {abs($register_x - $x) + abs($register_y - $y)}] $iterm
  }]] 0 1]
  # A net whose driver stands far from the macro would carry the buffer's
  # wire along the whole SRAM row, so only drivers within
  # SRAM_CLOCK_RADIUS_UM of the pin are taken.
  set candidates [lmap net [lreverse [path_from_root $nearest]] {
    lassign [pin_center [[driver_of $net] findITerm Y]] driver_x driver_y
    expr {abs($driver_x - $x) + abs($driver_y - $y) <= $::env(SRAM_CLOCK_RADIUS_UM) ? $net : [continue]}
  }]
  if {[llength $candidates] == 0} {
    set candidates [list [$nearest getNet]]
  }
  set best ""
  foreach net $candidates {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    set lead [expr {[mean [arrivals_of [capture_arrivals clk_core] $register_names]] - [sram_arrival $inst]}]
    if {$best eq "" || abs($lead - $sram_lead) < abs([lindex $best 1] - $sram_lead)} {
      set best [list $net $lead]
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $best 0]
  set lead [lindex $best 1]

  # Where every net beside the macro comes too late, the buffer hangs on its
  # side's outer splitter net, which comes before any register of the SRAM
  # row, behind as many delay buffers as bring the lead to its goal.
  set step $::env(CLOCK_DELAY_STEP_PS)
  set row_side [expr {$x < $center_x ? "west" : "east"}]
  if {$lead < $sram_lead - $step / 2.0 && [dict exists $outer_nets $row_side]} {
    set outer_net [dict get $outer_nets $row_side]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $outer_net
    set lead [expr {[mean [arrivals_of [capture_arrivals clk_core] $register_names]] - [sram_arrival $inst]}]
    puts [format "SRAM %s: %.1f ps ahead on %s" [$inst getName] $lead [$outer_net getName]]
    set delays 0
    while {$lead > $sram_lead + $step / 2.0 && $delays < 12} {
      buffer_loads [[$buffer findITerm A] getNet] [list [$buffer findITerm A]] ${name}_delay_$delays \
        $::delay_buffer [expr {$x + 2 * $side}] $y
      incr delays
      set lead [expr {[mean [arrivals_of [capture_arrivals clk_core] $register_names]] - [sram_arrival $inst]}]
    }
    puts [format "SRAM %s: the nets beside it lead by %.1f ps at best, so its clock comes from %s behind %d delay buffers" \
      [$inst getName] [lindex $best 1] [$outer_net getName] $delays]
  }
  puts [format "SRAM %s: clock from %s, %.1f ps ahead of its %d input registers" \
    [$inst getName] [[[$buffer findITerm A] getNet] getName] $lead [llength $registers]]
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
# in front of each partition's pin instead. clk_core and its scan clock are
# never delayed ahead of the mux, since that would move the drain output
# registers too: an early top is left as it is.
proc balance {iterm clock sinks partition_pin insertion name delay_top} {
  set partition_names [lmap inst $::partitions {$inst getName}]
  set step 15.0
  set count 0
  set arrivals [capture_arrivals $clock]
  while {$count < 24} {
    set top [mean [arrivals_of $arrivals $sinks]]
    set target [expr {[mean [arrivals_of $arrivals $partition_names]] + $insertion}]
    puts [format "%s: %d delay buffers, top registers %.1f ps, partition registers %.1f ps" $name $count $top $target]
    if {abs($top - $target) <= $step / 2 || ($top < $target && !$delay_top)} {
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
    set batch [expr {min(24 - $count, max(1, int(floor(abs($top - $target) / $step))))}]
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
balance [$core_mux findITerm A1] clk_core $core_sinks clk_core [view_insertion clk_core] clk_core_delay 0
balance [$core_mux findITerm B1] scan_clk $core_sinks scan_clk [view_insertion clk_core] scan_core_delay 0
# The config masters in the clk_ctl domain launch into the partitions'
# clk_vec registers in shift, so their scan_clk is brought near that arrival.
balance [$ctl_mux findITerm B1] scan_clk $ctl_sinks scan_clk [view_insertion clk_vec] scan_ctl_delay 1

# Trunk, branch, SRAM and delay buffers keep their place and size from here.
detailed_placement
global_connect
foreach inst $::clock_cells {
  set_dont_touch [get_cells [$inst getName]]
}
estimate_parasitics -placement
report_clock_tree $reports/cts_tree_clocks.txt slow

source $::env(FLOW_DIR)/cts_repair.tcl
