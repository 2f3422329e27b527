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
