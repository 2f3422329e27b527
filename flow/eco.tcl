source $::env(FLOW_DIR)/common.tcl

# ROUTED ECO ROUND
# One round of repair on a routed database, ECO_IN to ECO_OUT: with the
# parasitics extracted from the routed wires, hold, slew, capacitance and
# (where ECO_SETUP is set) setup are repaired, and clock pins whose slew is
# over ECO_CLOCK_SLEW_PS get a buffer of their own. Cells that the repairs
# leave as they were are locked while the new ones are legalized, the nets
# whose pins changed or moved get new global routes, and either every
# signal net or only those nets are routed again in detail (ECO_REROUTE).
# A round with nothing to repair writes the database unchanged. The stage
# runs two to four rounds (ECO_ROUNDS), each on the last one's wires.
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
set tag $::env(ECO_TAG)
if {$::env(ECO_REROUTE) ni {all changed}} {
  error "ECO_REROUTE is $::env(ECO_REROUTE), not all or changed"
}

read_db $design_dir/$eco_in.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics_model
set_dont_use $::env(DONT_USE_PLACE)
set block [ord::get_db_block]

# Extraction drops the router's patches from the database, and the detailed
# router then read over 300,000 violations in the wires it kept. So the
# round starts from the parasitics that were extracted after its input was
# saved, and extracts its own only once its database is written.
proc read_parasitics {spef} {
  if {![file exists $spef]} {
    error "no parasitics $spef for the database"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc extract_and_read {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "no parasitics extracted"
  }
  read_parasitics $spef
}

# Worst slack of one kind at one corner, in ps; 1e6 where nothing is timed.
proc worst_slack_ps {delay corner} {
  set worst 1e6
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return $worst
}

# Register and macro clock pins whose slew at the slow corner is over the
# limit, as a dict from each pin's net name to the pins (as objects, since
# names with brackets would be read as patterns).
proc slow_clock_pins {limit_ps} {
  set found [dict create]
  if {$limit_ps <= 0} {
    return $found
  }
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
    # The property is the worst over the corners loaded, in ps.
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit_ps} {
      dict lappend found [get_full_name [get_nets -of_objects $pin]] $pin
      puts [format "clock pin %s slew %.1f ps" [get_full_name $pin] $slew]
    }
  }
  return $found
}

# Pins over the library's limits: slews over ECO_SLEW_LIMIT_PS in the
# flow's report (which holds them to the SDC's tighter 150 ps) and every
# capacitance violation (the SDC sets no capacitance limit of its own).
proc electrical_misses {file} {
  set misses 0
  set section ""
  foreach line [split [exec cat $file] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      set section $kind
    } elseif {[regexp {^\s*\S+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)} $line -> limit value slack]} {
      if {($section eq "slew" && $value > $::env(ECO_SLEW_LIMIT_PS)) || $section eq "capacitance"} {
        incr misses
      }
    }
  }
  return $misses
}

proc report_round {prefix} {
  global reports
  foreach corner $::env(CORNERS) {
    report_clock_slack $reports/${prefix}_slack_$corner.txt max $corner
    report_clock_slack $reports/${prefix}_hold_$corner.txt min $corner
  }
  tee -quiet -file $reports/${prefix}_electrical.txt { report_check_types -max_slew -max_capacitance -max_fanout -violators }
}

# Each net's pins with their cells' masters, places and orientations; a net
# whose entry changes is routed again.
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

# MEASURE
read_parasitics $design_dir/$eco_in.spef
report_round ${tag}_before
set setup_ps [worst_slack_ps max slow]
set hold_ps [expr {min([worst_slack_ps min slow], [worst_slack_ps min fast])}]
set electrical [electrical_misses $reports/${tag}_before_electrical.txt]
set slow_clocks [slow_clock_pins $::env(ECO_CLOCK_SLEW_PS)]
puts [format "%s before: setup %.1f ps, hold %.1f ps, %d pins over the library's limits, %d clock nets with slow pins" \
  $tag $setup_ps $hold_ps $electrical [dict size $slow_clocks]]

# A round repairs only where something misses, and then repairs to the
# margins: another round would route the whole level again for slack that
# is already met.
set setup_repair [expr {$::env(ECO_SETUP) && $setup_ps < 0}]
set reroute_all [expr {$::env(ECO_REROUTE) eq "all"}]
set hold_repair [expr {$hold_ps < 0}]
if {!$setup_repair && !$hold_repair && $electrical == 0 && [dict size $slow_clocks] == 0} {
  puts "$tag: nothing to repair"
  write_checkpoint $eco_out
  file copy -force $design_dir/$eco_in.spef $design_dir/$eco_out.spef
  exit
}

# REPAIR
# The router's global routes are restored from the database, so that the
# repairs can route their nets incrementally.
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

# A clock pin over its slew takes a buffer of its own beside it, fed from
# its leaf net.
set clock_buffers 0
dict for {name pins} $slow_clocks {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
    incr x $px
    incr y $py
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]]
  insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -location $location -buffer_name eco_${tag}_clkbuf_$clock_buffers -net_name eco_${tag}_clknet_$clock_buffers
  incr clock_buffers
}

# A new net counts no wire until it is routed (EST-0027: the extracted
# parasitics leave no estimate, and the two cannot be mixed, EST-0104). In
# run H the third and fourth rounds buffered 62 and 54 nets for the flow's
# 150 ps slew and met setup by their own measure, and u_chbuf3's read
# select into u_merge then read 28 and 32 ps slower once routed. So a round
# that lays only the changed nets again buffers for slew only where a pin
# is over the library's limits, and repairs setup by cell size and
# threshold voltage alone, which keep every net and its wires.
if {$reroute_all || $electrical > 0} {
  repair_design -slew_margin $::env(SLEW_MARGIN_PERCENT) -cap_margin $::env(CAP_MARGIN_PERCENT)
}
if {$setup_repair && $reroute_all} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100
} elseif {$setup_repair} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100 -skip_buffering -skip_gate_cloning
}
repair_hold_with $::env(HOLD_DELAY_CELLS) $::env(ECO_HOLD_MARGIN_PS)

# Cells left as they were are locked while the new and resized ones are
# legalized, and get their status back afterwards.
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

# Nets whose pins changed or moved get new global routes.
set rerouted 0
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    incr rerouted
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells]}]
puts "$tag: $added cells added, $clock_buffers clock pin buffers, $rerouted nets with new global routes"
tee -quiet -file $reports/${tag}_incremental.txt { global_route -end_incremental -verbose }

# Which wires are laid again in detail (ECO_REROUTE). With "all", every
# signal net is routed again on its global route: where the other nets kept
# their wires, the detailed router stopped with DRT-1231 (a pin without
# access point) twice, 15 and 25 minutes in, on flops beside the new cells
# in the FIFO storage, whose access points the kept wires blocked; with
# every wire removed, pin access is that of a first route. But a whole new
# detailed route moves the slack of paths that no repair touched by up to
# 17 ps, and a round then leaves as many misses as it mends. With
# "changed", only the nets whose pins changed or moved lose their wires;
# should the router stop, every signal net is routed again.
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

if {$reroute_all} {
  destroy_wires [signal_nets]
} else {
  set changed_nets {}
  foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
      lappend changed_nets $net
    }
  }
  destroy_wires $changed_nets
  puts "$tag: wires removed from [llength $changed_nets] nets"
}

if {[catch {detailed_route -output_drc $reports/${tag}_drc.rpt -verbose 1} message]} {
  if {$reroute_all} {
    error $message
  }
  puts "$tag: the detailed router stopped ($message); every signal net is routed again"
  destroy_wires [signal_nets]
  detailed_route -output_drc $reports/${tag}_drc.rpt -verbose 1
}
filler_placement [concat {*}[lmap vt $::env(VT_TAGS) {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
check_supply_pins
check_macros
tee -quiet -file $reports/${tag}_antennas.txt { check_antennas }

# The database is saved ahead of extraction, which drops the router's patches.
write_checkpoint $eco_out

# AFTER
extract_and_read $design_dir/$eco_out.spef
report_round ${tag}_after
set drc_count 0
if {[file exists $reports/${tag}_drc.rpt]} {
  set drc_count [regexp -all -line {^\s*violation type:} [exec cat $reports/${tag}_drc.rpt]]
}
set channel [open $reports/${tag}_summary.txt w]
puts $channel [format "before: setup %.1f ps, hold %.1f ps, %d pins over the library's limits, %d clock nets with slow pins" \
  $setup_ps $hold_ps $electrical [dict size $slow_clocks]]
puts $channel "repair: $added cells added, $clock_buffers clock pin buffers, $rerouted nets with new global routes"
puts $channel [format "after: setup %.1f ps, hold slow %.1f ps, hold fast %.1f ps, %d pins over the library's limits, %d clock nets with slow pins, %d routing violations" \
  [worst_slack_ps max slow] [worst_slack_ps min slow] [worst_slack_ps min fast] \
  [electrical_misses $reports/${tag}_after_electrical.txt] \
  [dict size [slow_clock_pins $::env(ECO_CLOCK_SLEW_PS)]] $drc_count]
close $channel
puts [exec cat $reports/${tag}_summary.txt $reports/${tag}_after_slack_slow.txt $reports/${tag}_after_hold_fast.txt]
