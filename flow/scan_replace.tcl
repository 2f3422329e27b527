# SYNCHRONIZER INSTANCES
# Flops inside the modules named by SCAN_EXCLUDE_MODULES keep no scan twin.
# The netlist keeps the hierarchy, so their instance paths are found by
# walking its module tree from the top.
proc netlist_modules {file} {
  set modules [dict create]
  set channel [open $file r]
  set module ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^module\s+(\\\S+|[\w$]+)} $line -> name]} {
      set module [string trimleft $name \\]
      dict set modules $module {}
    } elseif {$module ne "" && [regexp {^\s+(\\\S+|\S+)\s+(\\\S+|\S+)\s*\($} $line -> type instance]} {
      dict lappend modules $module [list [string trimleft $type \\] [string trimleft $instance \\]]
    }
  }
  close $channel
  return $modules
}

proc excluded_paths {modules module prefix patterns} {
  set paths {}
  foreach child [dict get $modules $module] {
    lassign $child type instance
    if {![dict exists $modules $type]} {
      continue
    }
    set path $prefix$instance
    set excluded 0
    foreach pattern $patterns {
      if {[regexp "^${pattern}(\\\$|\$)" $type]} {
        set excluded 1
      }
    }
    if {$excluded} {
      lappend paths $path/
    } else {
      lappend paths {*}[excluded_paths $modules $type $path/ $patterns]
    }
  }
  return $paths
}

set modules [netlist_modules $design_dir/synth.v]
set excluded [excluded_paths $modules $design "" $::env(SCAN_EXCLUDE_MODULES)]

# SWAP
# Each DFFHQN outside them becomes the SDFH of the same drive and threshold
# voltage (QN, CLK and D keep their nets). SE goes to the scan enable port.
# SI takes the flop's own QN until the chains are stitched after global
# placement: that loads every QN as a chain will and leaves placement free.
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set swapped 0
set kept 0
set other_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend other_flops $inst
    }
    continue
  }
  set name [$inst getName]
  set in_synchronizer 0
  foreach path $excluded {
    if {[string first $path $name] == 0} {
      set in_synchronizer 1
      break
    }
  }
  if {$in_synchronizer} {
    incr kept
    continue
  }

  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  foreach pin {CLK D QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Any other flop (an asynchronous one outside a reset synchronizer, say)
# would have no scan twin.
set unexpected {}
foreach inst $other_flops {
  set name [$inst getName]
  set in_synchronizer 0
  foreach path $excluded {
    if {[string first $path $name] == 0} {
      set in_synchronizer 1
    }
  }
  if {!$in_synchronizer && ![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    lappend unexpected "$name ([[$inst getMaster] getName])"
  }
}
if {[llength $unexpected] > 0} {
  error "flops without a scan twin:\n[join $unexpected \n]"
}

set report [open $reports/scan_replace.txt w]
puts $report "scan flops      $swapped"
puts $report "synchronizer    $kept"
puts $report "excluded units  [llength $excluded]"
close $report
puts "scan replace: $swapped flops swapped, $kept synchronizer flops kept"
