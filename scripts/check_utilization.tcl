# STARTING UTILIZATION
# The specification's figures are starting values, which the floorplan check
# holds at placement. They are printed beside the final figures here, and
# only unreadable or inconsistent databases fail.
set starting {partition 0.52 top 0.54}
set fill_masters {FILLER* DECAP*}

set lines [list \
  [format "The specification's %.0f%% (partition) and %.0f%% (top) are starting utilizations, which the floorplan" \
     [expr {100 * [dict get $starting partition]}] [expr {100 * [dict get $starting top]}]] \
  "check holds at placement. The final figures below grow with the clock tree and repair and have no" \
  "bar of their own, so they are reported, and only unreadable or inconsistent databases fail." ""]
set failures 0
set misses {}
set complete 1

# A failure without a figure is a database that could not be judged. It
# keeps DONE off the report, so no pending row can pass it.
proc result {ok item detail {miss {}}} {
  lappend ::lines "[expr {$ok ? "PASS" : "FAIL"}]  $item: $detail"
  incr ::failures [expr {!$ok}]
  if {!$ok && [llength $miss]} {
    lappend ::misses "MISS utilization [join $miss]"
  } elseif {!$ok} {
    set ::complete 0
  }
}

proc finish {} {
  if {[llength $::misses]} {
    lappend ::lines "" {*}$::misses
  }
  lappend ::lines "" "utilization: [expr {$::failures ? "FAIL" : "PASS"}] ($::failures failing items)"
  if {$::complete} {
    lappend ::lines "DONE utilization"
  }
  set channel [open $::env(CHECK_REPORT) w]
  puts $channel [join $::lines "\n"]
  close $channel
  puts [join $::lines "\n"]
  exit [expr {$::failures ? 1 : 0}]
}

proc um2 {block box} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}

proc inside {inner outer} {
  return [expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin] &&
                [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}]
}

proc overlap {first second} {
  return [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
                [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}

proc fill_master {name} {
  foreach pattern $::fill_masters {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Cell areas of one block by kind: standard cells, taps, fill, blocks.
# Cells outside the core or not placed are listed, since they make the
# figure meaningless.
proc survey {block} {
  set core [$block getCoreArea]
  set areas [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0]
  set counts [dict create cells 0 taps 0 fill 0 macros 0]
  set stray {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[string match TAPCELL* [$master getName]]} {
      set kind taps
    } elseif {[fill_master [$master getName]]} {
      set kind fill
    } else {
      set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
    if {![$inst isPlaced] || ![inside [$inst getBBox] $core]} {
      lappend stray [$inst getName]
    }
  }
  return [list $areas $counts $stray]
}

# PARTITION
foreach name {CHECK_PARTITION_ODB CHECK_TOP_ODB} {
  if {![file readable $::env($name)]} {
    result 0 "input $name" "$::env($name) cannot be read"
    finish
  }
}
# Each level is read into a database of its own.
proc load {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    result 0 "input" "$file holds no design"
    finish
  }
  return [$chip getBlock]
}

set block [load $::env(CHECK_PARTITION_ODB)]
set partition [$block getName]
set partition_core [um2 $block [$block getCoreArea]]
set partition_die [$block getDieArea]
set partition_size [list [expr {[$partition_die xMax] - [$partition_die xMin]}] \
  [expr {[$partition_die yMax] - [$partition_die yMin]}]]
lassign [survey $block] areas counts stray
set partition_used [expr {[dict get $areas cells] + [dict get $areas taps]}]
set partition_utilization [expr {$partition_core > 0 ? $partition_used / $partition_core : 0}]
lappend lines "$partition ($::env(CHECK_PARTITION_ODB))" \
  [format "  core                %10.1f um2" $partition_core] \
  [format "  standard cells      %10.1f um2, %d cells" [dict get $areas cells] [dict get $counts cells]] \
  [format "  taps                %10.1f um2, %d cells" [dict get $areas taps] [dict get $counts taps]] \
  [format "  fill, not counted   %10.1f um2, %d cells" [dict get $areas fill] [dict get $counts fill]] \
  [format "  utilization         %10.1f%%, starting figure %.0f%%" [expr {100 * $partition_utilization}] \
     [expr {100 * [dict get $starting partition]}]] ""
result [expr {$partition_core > 0 && $partition_utilization > 0 && $partition_utilization <= 1}] \
  "utilization $partition" [format "%.1f%% of %.1f um2 of core" [expr {100 * $partition_utilization}] $partition_core] \
  [expr {$partition_utilization > 1 ? [list utilization_$partition [format %.1f [expr {100 * $partition_utilization}]] % <=100] : {}}]
result [expr {[dict get $counts macros] == 0}] "macros $partition" "[dict get $counts macros] blocks inside the partition" \
  [list macros_$partition [dict get $counts macros] blocks <=0]
result [expr {[llength $stray] == 0}] "placement $partition" \
  [string trim "[llength $stray] cells unplaced or outside the core [lrange $stray 0 2]"] \
  [list placement_$partition [llength $stray] cells <=0]
lappend lines ""

# TOP
set block [load $::env(CHECK_TOP_ODB)]
set top [$block getName]
set core [$block getCoreArea]
set core_area [um2 $block $core]
set footprints {}
set footprint_area 0.0
set sram_area 0.0
set srams 0
set mismatched {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition} {
    lappend footprints $inst
    set footprint_area [expr {$footprint_area + [um2 $block [$inst getBBox]]}]
    if {[list [$master getWidth] [$master getHeight]] ne $partition_size} {
      lappend mismatched [$inst getName]
    }
  } elseif {[$master isBlock]} {
    incr srams
    set sram_area [expr {$sram_area + [um2 $block [$inst getBBox]]}]
  }
}
lassign [survey $block] areas counts stray
set own_area [expr {$core_area - $footprint_area}]
set top_used [expr {[dict get $areas cells] + [dict get $areas taps] + $sram_area}]
set top_utilization [expr {$own_area > 0 ? $top_used / $own_area : 0}]
lappend lines "$top ($::env(CHECK_TOP_ODB))" \
  [format "  die core            %10.1f um2" $core_area] \
  [format "  footprints          %10.1f um2, %d copies of %s" $footprint_area [llength $footprints] $partition] \
  [format "  own area            %10.1f um2" $own_area] \
  [format "  standard cells      %10.1f um2, %d cells" [dict get $areas cells] [dict get $counts cells]] \
  [format "  taps                %10.1f um2, %d cells" [dict get $areas taps] [dict get $counts taps]] \
  [format "  SRAMs               %10.1f um2, %d macros" $sram_area $srams] \
  [format "  fill, not counted   %10.1f um2, %d cells" [dict get $areas fill] [dict get $counts fill]] \
  [format "  utilization         %10.1f%%, starting figure %.0f%%" [expr {100 * $top_utilization}] \
     [expr {100 * [dict get $starting top]}]] ""

result [expr {[llength $footprints] > 0}] "partitions in $top" "[llength $footprints] instances of $partition"
result [expr {[llength $mismatched] == 0}] "footprint" \
  [string trim "[llength $mismatched] instances whose master differs in size from the die of $::env(CHECK_PARTITION_ODB) [lrange $mismatched 0 3]"] \
  [list footprint_$top [llength $mismatched] instances <=0]
set clashes {}
foreach inst $footprints {
  if {![inside [$inst getBBox] $core]} {
    lappend clashes "[$inst getName] outside the core"
  }
  foreach other [$block getInsts] {
    if {$other ne $inst && [[$other getMaster] isBlock] && [overlap [$inst getBBox] [$other getBBox]]} {
      lappend clashes "[$inst getName] overlaps [$other getName]"
    }
  }
}
result [expr {[llength $clashes] == 0}] "footprints in $top" [string trim "[llength $clashes] clashes [lrange $clashes 0 1]"] \
  [list clashes_$top [llength $clashes] clashes <=0]
result [expr {$own_area > 0 && $top_utilization > 0 && $top_utilization <= 1}] "utilization $top" \
  [format "%.1f%% of %.1f um2 of own area" [expr {100 * $top_utilization}] $own_area] \
  [expr {$top_utilization > 1 ? [list utilization_$top [format %.1f [expr {100 * $top_utilization}]] % <=100] : {}}]
result [expr {[llength $stray] == 0}] "placement $top" \
  [string trim "[llength $stray] cells unplaced or outside the core [lrange $stray 0 2]"] \
  [list placement_$top [llength $stray] cells <=0]

finish
