# TRUNK RULE WIDTHS
# M5 takes only rectangles, and the trunk rule's double-width wires on M5
# broke that at their jogs and vias: 120 to 170 "Rect Only" violations, all
# on the trunk and splitter nets, were left after 18 passes of detailed
# routing. On M6 and M7 a width of twice the minimum is itself barred (M6.W.3
# and M7.W.3), and sign-off's deck marked the ends of the wider jogs. The
# rule's wires therefore take each layer's own width on M5 to M7 and keep
# the rule's double spacing.
set tech [[ord::get_db] getTech]
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  error "no clock_trunk rule in the database"
}
foreach name {M5 M6 M7} {
  set layer [$tech findLayer $name]
  [$trunk_rule getLayerRule $layer] setWidth [$layer getWidth]
  puts "clock_trunk: $name width [$layer getWidth] dbu, the layer's own"
}

# CLOCK NET GUIDES
# Global routing clears its overflow in the SRAM row and beside the
# partitions' pins by detours, and it moves clock nets as readily as any
# other. In the build of commit ffd033c, 11 clock nets left the box of their
# pins by 7 to 124 um: clk_core_center_net, whose pins lie within 7 um of
# y = 118 um, ran down to the south edge and back (438 um of wire for a
# 142 um box), the H's east splitter read a slew of 309 ps and
# u_chbuf0's gated leaf net 393 ps against the library's 320. A clock net
# whose guides leave its pins' box by more than clock_detour_um is
# therefore given new guides: the box, one global-routing cell wider on
# each side, on M5 to M7 (the clock layers), and a stack from M2 to M5 over
# each pin. The detailed router then lays it inside that box.
set clock_detour_um 5.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_layers {M5 M6 M7}
set pin_layers {M2 M3 M4 M5}

proc snapped_box {xlo ylo xhi yhi cell} {
  set box [odb::Rect]
  $box init [expr {($xlo / $cell - 1) * $cell}] [expr {($ylo / $cell - 1) * $cell}] \
    [expr {($xhi / $cell + 2) * $cell}] [expr {($yhi / $cell + 2) * $cell}]
  return $box
}

# A guide on each layer of a stack, each but the last marked for vias to
# the layer above.
proc guide_stack {net layers box} {
  set tech [[ord::get_db] getTech]
  for {set i 0} {$i < [llength $layers]} {incr i} {
    set layer [$tech findLayer [lindex $layers $i]]
    set above [$tech findLayer [lindex $layers [expr {min($i + 1, [llength $layers] - 1)}]]]
    odb::dbGuide_create $net $layer $above $box 0
  }
}

set new_guides 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  set pins [$net getTermBBox]
  set x0 [$pins xMin]
  set y0 [$pins yMin]
  set x1 [$pins xMax]
  set y1 [$pins yMax]
  set out 0
  set cell 1000000
  foreach guide $guides {
    set box [$guide getBox]
    set out [expr {max($out, $x0 - [$box xMin], [$box xMax] - $x1, $y0 - [$box yMin], [$box yMax] - $y1)}]
    set cell [expr {min($cell, [$box dx], [$box dy])}]
  }
  if {$out <= $clock_detour_um * $dbu} {
    continue
  }
  $net clearGuides
  guide_stack $net $clock_layers [snapped_box $x0 $y0 $x1 $y1 $cell]
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    guide_stack $net $pin_layers [snapped_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cell]
  }
  puts [format "clock net %s: guides %.1f um outside its pins' box, new guides over %.1f x %.1f um" \
    [$net getName] [expr {double($out) / $dbu}] [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
  incr new_guides
}
puts "clock nets with new guides: $new_guides"
