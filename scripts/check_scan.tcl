# Run as: CHECK_ODB=placed.odb CHECK_NETLIST=synth.v openroad -exit check_scan.tcl
# CHECK_BREAK=drop|sync|lockup damages the chains first, for the negative test.

# TARGETS
# Four chains a level. The top's chains 0 to 15 run through the partitions,
# four each, from the top's ports straight to the partition's pins.
set targets {
  fbc_channel {
    chains {0 1 2 3}
    partitions {}
  }
  fbc_top {
    chains {16 17 18 19}
    partitions {u_channel0 u_channel1 u_channel2 u_channel3}
  }
}
set partition_chains 4
set synchronizer_modules {fbc_sync fbc_reset_sync}
set lockup_pattern {scan_lockup_*}
set lockup_master {DLLx*}

set failures 0

# The first few names of a list, for the message.
proc first_names {names count} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([join [lrange $names 0 [expr {$count - 1}]] {; }][expr {[llength $names] > $count ? "; ..." : ""}])"
}

proc result {ok item detail} {
  if {$ok} {
    puts "PASS  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr ::failures
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set design [$block getName]
if {![dict exists $targets $design]} {
  puts "FAIL  design: no scan targets for $design"
  exit 1
}
set target [dict get $targets $design]

# SYNCHRONIZERS
# Instance paths of the synchronizer modules, from the netlist's module
# tree. Their flops keep no scan twin and stay out of every chain.
set modules [dict create]
set channel [open $::env(CHECK_NETLIST) r]
set module ""
while {[gets $channel line] >= 0} {
  if {[regexp {^module\s+(\\\S+|[\w$]+)} $line -> name]} {
    set module [string trimleft $name \\]
    dict set modules $module {}
  } elseif {$module ne "" && [regexp {^\s+(\\\S+|\S+)\s+(\\\S+|\S+)\s*\($} $line -> type instance]} {
    # The database escapes the brackets of generate scopes.
    set instance [string map {[ \\[ ] \\]} [string trimleft $instance \\]]
    dict lappend modules $module [list [string trimleft $type \\] $instance]
  }
}
close $channel
if {![dict exists $modules $design]} {
  puts "FAIL  netlist: module $design not found in $::env(CHECK_NETLIST)"
  exit 1
}

set synchronizers {}
set pending [list [list $design ""]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] module prefix
  set pending [lrange $pending 1 end]
  foreach child [dict get $modules $module] {
    lassign $child type instance
    if {![dict exists $modules $type]} {
      continue
    }
    set base [lindex [split $type $] 0]
    if {$base in $synchronizer_modules} {
      lappend synchronizers $prefix$instance/
    } else {
      lappend pending [list $type $prefix$instance/]
    }
  }
}

proc synchronizer_of {name} {
  foreach path $::synchronizers {
    if {[string first $path $name] == 0} {
      return $path
    }
  }
  return ""
}

# SEQUENTIAL CELLS
# Scan flops have an SI pin. Latches are the lockup latches. Anything else
# with state, clock gates aside, must sit in a synchronizer.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set kind [dict create]
set scan_flops {}
set latches {}
set other_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[$master findMTerm SI] ne "NULL"} {
    dict set kind $inst flop
    lappend scan_flops $inst
  } elseif {[regexp {^D[HL]Lx} [$master getName]]} {
    dict set kind $inst latch
    lappend latches $inst
  } else {
    dict set kind $inst other
    lappend other_flops $inst
  }
}

proc kind_of {inst} {
  if {[dict exists $::kind $inst]} {
    return [dict get $::kind $inst]
  }
  return ""
}

# A synchronizer flop is a first stage unless its D comes, through buffers
# and inverters, from another flop of the same synchronizer.
proc first_stage {inst} {
  set path [synchronizer_of [$inst getName]]
  if {$path eq ""} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 1
    }
    if {[[$driver getMaster] isSequential]} {
      return [expr {[string first $path [$driver getName]] != 0}]
    }
    if {![passes_through $driver]} {
      return 1
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 1
}

# CLOCK DOMAINS
# Back from the clock pin through buffers and clock gates to a clock port.
# At a clock mux (AO22) the functional input A1 is followed.
proc clock_domain {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "none"
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "none"
    }
    set master [[$driver getMaster] getName]
    if {[string match AO22* $master]} {
      set iterm [$driver findITerm A1]
    } elseif {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } else {
      set inputs {}
      foreach other [$driver getITerms] {
        if {[$other isInputSignal]} {
          lappend inputs $other
        }
      }
      if {[llength $inputs] != 1} {
        return "none"
      }
      set iterm [lindex $inputs 0]
    }
  }
  return "none"
}

# CHAIN HOPS
# What a chain net reaches through buffers and inverters: scan inputs,
# lockup latch inputs, ports, partition pins and, second, the D pins of
# flops without scan.
proc passes_through {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc chain_sinks {net} {
  set primary {}
  set secondary {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend primary [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set kind [kind_of $inst]
      if {$kind eq "latch" && $pin eq "D"} {
        lappend primary [list latch $inst]
      } elseif {$kind eq "flop" && $pin eq "SI"} {
        lappend primary [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend primary [list partition $iterm]
      } elseif {$kind eq "other" && $pin eq "D"} {
        lappend secondary [list other $inst]
      } elseif {$kind eq "" && [passes_through $inst]} {
        set next [[output_iterm $inst] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return [list $primary $secondary]
}

proc output_net {inst} {
  set iterm [output_iterm $inst]
  return [expr {$iterm eq "" ? "NULL" : [$iterm getNet]}]
}

# A hop from one scan flop straight to the next, without buffers: the
# damaged inputs are built on these.
proc direct_hops {} {
  set hops {}
  foreach inst $::scan_flops {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [kind_of [$iterm getInst]] eq "flop"} {
        lappend hops [list $inst [$iterm getInst]]
      }
    }
    if {[llength $hops] > 200} {
      break
    }
  }
  return $hops
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# DAMAGED INPUTS
if {[info exists ::env(CHECK_BREAK)]} {
  switch $::env(CHECK_BREAK) {
    drop {
      # A flop taken out of its chain, its SI back on its own QN.
      foreach hop [direct_hops] {
        lassign $hop first middle
        set next [[[$middle findITerm QN] getNet] getITerms]
        set last [lsearch -inline -glob [lmap iterm $next {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : ""}}] ?*]
        if {$last ne ""} {
          move_pin $last [[$first findITerm QN] getNet]
          move_pin [$middle findITerm SI] [[$middle findITerm QN] getNet]
          puts "damage: [$middle getName] left out of its chain"
          break
        }
      }
    }
    sync {
      # A synchronizer's first stage put into a chain between two flops.
      set stage ""
      foreach inst $other_flops {
        if {[first_stage $inst]} {
          set stage $inst
          break
        }
      }
      foreach hop [direct_hops] {
        lassign $hop first second
        set net [[$first findITerm QN] getNet]
        if {[lsearch -exact [lmap iterm [$net getITerms] {kind_of [$iterm getInst]}] other] < 0} {
          move_pin [$stage findITerm D] $net
          move_pin [$second findITerm SI] [output_net $stage]
          puts "damage: [$stage getName] between [$first getName] and [$second getName]"
          break
        }
      }
    }
    lockup {
      # A lockup latch bypassed, so that its chain changes domain unguarded.
      set latch [lindex $latches 0]
      set input [[$latch findITerm D] getNet]
      foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          move_pin $iterm $input
        }
      }
      [$latch findITerm D] disconnect
      puts "damage: [$latch getName] bypassed"
    }
    default {
      error "unknown CHECK_BREAK $::env(CHECK_BREAK)"
    }
  }
}

# TRACE
# Each chain is followed from its scan_in port. A hop must reach exactly
# one next element. Only where none is found does the trace go on through
# the D pin of a flop without scan, which is then reported.
set in_chain [dict create]
set lengths [dict create]
set passed_sync {}
set unguarded {}
set wrong_latches {}
set broken {}
set rows {}
foreach chain [dict get $target chains] {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend broken "scan_in\[$chain\] missing or open"
    continue
  }
  set net [$port getNet]
  set elements {}
  set end ""
  while {1} {
    lassign [chain_sinks $net] primary secondary
    if {[llength $primary] == 0 && [llength $secondary] == 1} {
      set primary $secondary
    }
    if {[llength $primary] != 1} {
      set last [expr {[llength $elements] > 0 ? [[lindex $elements end] getName] : "scan_in\[$chain\]"}]
      lappend broken "chain $chain: [llength $primary] next elements after $last"
      break
    }
    lassign [lindex $primary 0] type object
    if {$type eq "port"} {
      set end [$object getName]
      break
    }
    if {$type eq "partition"} {
      lappend broken "chain $chain: runs into [[$object getInst] getName]"
      break
    }
    if {[dict exists $in_chain $object]} {
      lappend broken "chain $chain: meets [$object getName] a second time"
      break
    }
    dict set in_chain $object $chain
    lappend elements $object
    if {$type eq "other"} {
      lappend passed_sync [$object getName]
    }
    set net [expr {$type eq "flop" ? [[$object findITerm QN] getNet] : [output_net $object]}]
    if {$net eq "NULL"} {
      lappend broken "chain $chain: [$object getName] drives nothing"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend broken "chain $chain ends at [expr {$end eq "" ? "no port" : $end}]"
  }

  # Domains along the chain, and a lockup latch at every change
  set flops 0
  set chain_latches 0
  set domains {}
  set launch ""
  set guard ""
  foreach element $elements {
    set type [kind_of $element]
    if {$type eq "latch"} {
      incr chain_latches
      set guard $element
      if {![string match $lockup_pattern [$element getName]] || ![string match $lockup_master [[$element getMaster] getName]]} {
        lappend wrong_latches "[$element getName] ([[$element getMaster] getName])"
      }
      continue
    }
    if {$type eq "flop"} {
      incr flops
    }
    set domain [clock_domain $element]
    if {$launch ne "" && $domain ne [clock_domain $launch]} {
      if {$guard eq "" || [clock_domain $guard] ne [clock_domain $launch]} {
        lappend unguarded "chain $chain: [$launch getName] ([clock_domain $launch]) to [$element getName] ($domain)"
      }
    } elseif {$guard ne "" && $launch ne ""} {
      lappend wrong_latches "[$guard getName] inside one domain"
    }
    if {[lindex $domains end] ne $domain} {
      lappend domains $domain
    }
    set launch $element
    set guard ""
  }
  dict set lengths $chain $flops
  lappend rows [format "  %-6s %6d %8d  %s" $chain $flops $chain_latches [join $domains " > "]]
}

# CHAINS THROUGH THE PARTITIONS
set index 0
foreach partition [dict get $target partitions] {
  set inst [$block findInst $partition]
  for {set bit 0} {$bit < $partition_chains} {incr bit} {
    set chain [expr {$index * $partition_chains + $bit}]
    if {$inst eq "NULL"} {
      lappend broken "chain $chain: $partition not found"
      continue
    }
    set port [$block findBTerm "scan_in\[$chain\]"]
    set reached ""
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lassign [chain_sinks [$port getNet]] primary secondary
      if {[llength $primary] == 1 && [lindex $primary 0 0] eq "partition"} {
        set iterm [lindex $primary 0 1]
        set reached "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set out_net [[$inst findITerm "scan_out\[$bit\]"] getNet]
    set end ""
    if {$out_net ne "NULL"} {
      lassign [chain_sinks $out_net] primary secondary
      if {[llength $primary] == 1 && [lindex $primary 0 0] eq "port"} {
        set end [[lindex $primary 0 1] getName]
      }
    }
    if {$reached ne "$partition/scan_in\[$bit\]" || $end ne "scan_out\[$chain\]"} {
      lappend broken "chain $chain: scan_in\[$chain\] reaches [expr {$reached eq "" ? "nothing" : $reached}], $partition/scan_out\[$bit\] reaches [expr {$end eq "" ? "nothing" : $end}]"
    }
    lappend rows [format "  %-6s %6s %8s  %s" $chain - - "through $partition, chain $bit"]
  }
  incr index
}

# RESULTS
puts [format "  %-6s %6s %8s  %s" chain flops latches domains]
puts [join $rows "\n"]

result [expr {[llength $broken] == 0}] "chain ends" \
  "[llength $broken] chains broken or misrouted[first_names $broken 3]"

set left_out {}
foreach inst $scan_flops {
  if {![dict exists $in_chain $inst]} {
    lappend left_out [$inst getName]
  }
}
foreach inst $other_flops {
  if {[synchronizer_of [$inst getName]] eq "" && ![dict exists $in_chain $inst]} {
    lappend left_out "[$inst getName] (no scan)"
  }
}
set total [llength $scan_flops]
set chained [llength [lmap inst $scan_flops {if {[dict exists $in_chain $inst]} {set inst} else continue}]]
result [expr {[llength $left_out] == 0}] "flops in chains" \
  "$chained of $total scan flops chained, [llength $left_out] left out[first_names $left_out 3]"

set chained_sync {}
set first_stages 0
foreach inst $other_flops {
  if {[first_stage $inst]} {
    incr first_stages
  }
  if {[dict exists $in_chain $inst]} {
    lappend chained_sync "[$inst getName][expr {[first_stage $inst] ? " (first stage)" : ""}]"
  }
}
result [expr {[llength $chained_sync] == 0 && [llength $passed_sync] == 0}] "synchronizers" \
  "[llength $other_flops] flops in [llength $synchronizers] synchronizers ($first_stages first stages), [llength $chained_sync] in a chain[first_names $chained_sync 3]"

result [expr {[llength $unguarded] == 0}] "domain changes" \
  "[llength $unguarded] without a lockup latch[first_names $unguarded 2]"

set stray {}
foreach inst $latches {
  if {![dict exists $in_chain $inst]} {
    lappend stray [$inst getName]
  }
}
result [expr {[llength $wrong_latches] == 0 && [llength $stray] == 0}] "lockup latches" \
  "[llength $latches] latches named $lockup_pattern, [llength $wrong_latches] wrong[first_names $wrong_latches 2], [llength $stray] outside a chain[first_names $stray 2]"

if {[dict size $lengths] > 0} {
  set values [dict values $lengths]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  result [expr {$spread <= 1}] "chain balance" "lengths [join $values {, }], spread $spread"
}

if {$failures > 0} {
  puts "check_scan: $failures checks failed"
  exit 1
}
puts "check_scan: all checks passed"
