# REPLY CAPTURE
# The four partitions' cfg_rdata replies meet in fbc_regs' read-data
# register, under a 1,000 ps bound that includes about 365 ps inside the
# partition. Left to the placer, the register sits with fbc_regs at the east
# end, and the western replies cross the band and come back through the read
# multiplexer. The register is held above the middle of the partition row
# for global placement, so that the multiplexer gathers between the reply
# pins and it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set partitions [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $::env(PARTITION) ? $inst : [continue]}}]
set reply_x {}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if {[string match {cfg_rdata*} [[$iterm getMTerm] getName]]} {
      lappend reply_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    }
  }
}
if {[llength $reply_x] == 0} {
  error "no cfg_rdata pins on the partitions"
}
set center_x [expr {([tcl::mathfunc::min {*}$reply_x] + [tcl::mathfunc::max {*}$reply_x]) / 2}]
set north [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]

# Bus bits keep their escaped brackets in the database's names.
set anchors [lmap inst [$block getInsts] {
  expr {[regexp {^u_regs/reg_rdata\\?\[[0-9]+\\?\]_reg$} [$inst getName]] ? $inst : [continue]}
}]
if {[llength $anchors] == 0} {
  error "no read-data register in u_regs"
}

# Rows from 4 um above the partitions, in columns of eight, centred on
# the reply pins' midpoint. A place that overlaps a fixed cell is skipped.
set fixed [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} ? [$inst getBBox] : [continue]}}]
proc overlaps {x1 y1 x2 y2 boxes} {
  foreach box $boxes {
    if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
      return 1
    }
  }
  return 0
}
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
  set box [$row getBBox]
  expr {[$box yMin] >= $north + 4 * $dbu && [$box xMin] < $center_x && [$box xMax] > $center_x ? [list [$box yMin] $row] : [continue]}
}]]
set width [[[lindex $anchors 0] getMaster] getWidth]
set site [[[lindex $rows 0 1] getSite] getWidth]
set span [expr {8 * ($width + 2 * $site)}]
set placed 0
foreach entry $rows {
  lassign $entry y row
  set origin_x [[$row getBBox] xMin]
  set x [expr {$origin_x + (($center_x - $span / 2 - $origin_x) / $site) * $site}]
  set in_row 0
  while {$in_row < 8 && $placed < [llength $anchors] && $x + $width <= [[$row getBBox] xMax]} {
    set inst [lindex $anchors $placed]
    set height [[$inst getMaster] getHeight]
    if {[overlaps $x $y [expr {$x + $width}] [expr {$y + $height}] $fixed]} {
      incr x $site
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed
    incr in_row
    incr x [expr {$width + 2 * $site}]
  }
  if {$placed == [llength $anchors]} {
    break
  }
}
if {$placed < [llength $anchors]} {
  error "only $placed of [llength $anchors] read-data registers found a place"
}
puts [format "anchors: %d read-data registers at x = %.1f um, from y = %.1f um" \
  $placed [expr {double($center_x) / $dbu}] [expr {double($north) / $dbu + 4}]]
