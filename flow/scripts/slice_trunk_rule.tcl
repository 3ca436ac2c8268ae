# ------------------------------------------------------------------
# slice_trunk_rule.tcl   the trunk rule's widths for detailed routing
# ------------------------------------------------------------------

# Every ASAP7 routing layer is rect-only. The trunk's rule of double
# width and spacing left 83 violations on the trunk nets alone in the
# detailed route of run 51: L and T shapes where a wide wire met a via
# landing on M2, M4 and M5, and M4 spacing to the VSS rails. The tree's
# wire model is M5 at the rule's width (slice_clock_trunk.tcl says why
# it stays double until here), so before the detailed route M2 to M5
# return to each layer's own width and spacing (so do M1, M8 and M9,
# which the slice does not route on); M6 and M7 keep the three times
# minimum width and double spacing that the tree and the global route
# were built on.
#
# The route then stops if the rule would draw, on any routing layer, a
# width that is an even multiple of the layer's minimum (the kit's
# M4.W.3 to M7.W.3).

set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  error "slice_trunk_rule: the block has no clock_trunk rule"
}
set narrowed {}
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
  if {$name ni {M6 M7}} {
    $rule setWidth [$layer getWidth]
    $rule setSpacing [$layer getSpacing]
    lappend narrowed $name
  }
  set width [$rule getWidth]
  set minimum [$layer getWidth]
  if {$width % $minimum == 0 && ($width / $minimum) % 2 == 0} {
    error "slice_trunk_rule: the trunk rule draws $name at $width, an even multiple of its minimum $minimum"
  }
  lappend widths "$name $width"
}
puts "Trunk rule at the default width and spacing on: $narrowed"
puts "Trunk rule widths (database units): [join $widths {, }]"
