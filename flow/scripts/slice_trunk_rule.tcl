# ------------------------------------------------------------------
# slice_trunk_rule.tcl   the trunk rule's widths before detailed routing
# ------------------------------------------------------------------

# The trunk's rule is set once, where the trunk is drawn
# (slice_clock_trunk.tcl): three times the minimum width and double
# spacing on M6 and M7, each layer's own width and spacing below. The
# tree is built and balanced on those widths, so nothing may change them
# before the detailed route draws them. This hook stops the route stage
# if the rule draws, on any routing layer, a width that is an even
# multiple of the layer's minimum (the kit's M4.W.3 to M7.W.3), or a
# wide wire below M6 (L and T shapes at via landings, run 51).

set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  error "slice_trunk_rule: the block has no clock_trunk rule"
}
set widths {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set rule [$trunk_rule getLayerRule $layer]
  if {$rule eq "NULL"} {
    continue
  }
  set name [$layer getName]
  set width [$rule getWidth]
  set minimum [$layer getWidth]
  if {$width % $minimum == 0 && ($width / $minimum) % 2 == 0} {
    error "slice_trunk_rule: the trunk rule draws $name at $width, an even multiple of its minimum $minimum"
  }
  if {$name ni {M6 M7} && $width != $minimum} {
    error "slice_trunk_rule: the trunk rule draws $name at $width, wider than its minimum $minimum"
  }
  lappend widths "$name $width"
}
puts "Trunk rule widths (database units): [join $widths {, }]"
