# ------------------------------------------------------------------
# slice_clock_trunk.tcl   clock trunk, binary distribution and taps
# ------------------------------------------------------------------

# The bank clock pins stand on the banks' north edges, at the quarter and
# three-quarter points of each half of the slice. The trunk runs in the
# north spine from the west pin to the middle, and a binary distribution
# of equal runs and matched buffers reaches a point above each bank pin,
# which feeds the bank's tap and the taps of the spine quarters above and
# below the bank. The tree builder builds only the leaves below the taps.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster $::env(SLICE_TRUNK_BUFFER)]
set pitch  [expr {$::env(SLICE_TRUNK_PITCH_UM) * $dbu}]

# ---- banks and spines ----------------------------------------------

set banks {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] ne "dir_bank"} {
    continue
  }
  lassign [[$inst findITerm $pin_name] getAvgXY] found x y
  lappend banks [list $inst_name $x $y]
}
set banks [lsort -integer -index 1 $banks]
if {[llength $banks] == 0 || ([llength $banks] & ([llength $banks] - 1)) != 0} {
  error "slice_clock_trunk: [llength $banks] bank clock pins, a binary distribution needs a power of two"
}

set bank_top    [$core yMin]
set bank_bottom [$core yMax]
foreach entry $banks {
  set box [[$block findInst [lindex $entry 0]] getBBox]
  set bank_top    [expr {max($bank_top, [$box yMax])}]
  set bank_bottom [expr {min($bank_bottom, [$box yMin])}]
}
set north_y [expr {($bank_top + [$core yMax]) / 2}]
set south_y [expr {([$core yMin] + $bank_bottom) / 2}]

# ---- buffers and wires ---------------------------------------------

# A cell named like a wire stops the netlist reader, so the buffers are
# named clktrunk_* and clktap_* and their nets clktrunknet_* and clktapnet_*.
proc clock_buffer {block master prefix name input x y} {
  set buffer [odb::dbInst_create $block $master "${prefix}_$name"]
  set output [odb::dbNet_create $block "${prefix}net_$name"]
  $output setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
      $pin connect $input
    } elseif {[$pin isOutputSignal]} {
      $pin connect $output
    }
  }
  $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# A run along the spine in equal stages, each ending in a buffer.
proc trunk_run {block master pitch name input from to y} {
  set stages [expr {max(1, int(ceil(abs($to - $from) / double($pitch))))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$from + ($to - $from) * $stage / double($stages)}]
    set net [clock_buffer $block $master clktrunk "${name}_$stage" $net $x $y]
  }
  return $net
}

# Both branches below a branch point have the same length.
proc branch_x {xs} {
  if {[llength $xs] == 1} {
    return [lindex $xs 0]
  }
  set half [expr {[llength $xs] / 2}]
  return [expr {([branch_x [lrange $xs 0 $half-1]] + [branch_x [lrange $xs $half end]]) / 2.0}]
}

# The nets that arrive above the banks, in bank order.
proc distribute {block master pitch name input xs y} {
  if {[llength $xs] == 1} {
    return [list $input]
  }
  set half   [expr {[llength $xs] / 2}]
  set from   [branch_x $xs]
  set nets   {}
  foreach side {west east} group [list [lrange $xs 0 $half-1] [lrange $xs $half end]] {
    set net [trunk_run $block $master $pitch "${name}_$side" $input $from [branch_x $group] $y]
    lappend nets {*}[distribute $block $master $pitch "${name}_$side" $net $group $y]
  }
  return $nets
}

# ---- sinks ---------------------------------------------------------

set port  [lindex [get_property [lindex [all_clocks] 0] sources] 0]
set bterm [$block findBTerm [get_full_name $port]]
set clock_net [$bterm getNet]
set sinks [$clock_net getITerms]

# ---- trunk ---------------------------------------------------------

# The pin buffer stays in the north spine where the pin faces bank 0.
set pin_box [$bterm getBBox]
set pin_x   [expr {[$core xMin] + [$master getWidth]}]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set pin_y   [expr {min(max($pin_y, $bank_top + [$master getHeight]), [$core yMax] - [$master getHeight])}]
set net     [clock_buffer $block $master clktrunk pin $clock_net $pin_x $pin_y]

set xs     [lmap entry $banks {lindex $entry 1}]
set middle [branch_x $xs]
set net    [trunk_run $block $master $pitch trunk $net $pin_x $middle $north_y]
set ends   [distribute $block $master $pitch branch $net $xs $north_y]

# ---- taps ----------------------------------------------------------

# Each spine is cut into quarters midway between bank clock pins. A
# quarter has one tap for its free registers and memories and one for its
# clock gates, since a gated register is clocked a gate and a subtree
# (about 100 ps at SS) after its gate, and the two are padded apart after
# the tree is built (slice_clock_taps.tcl).
set cuts {}
for {set i 1} {$i < [llength $xs]} {incr i} {
  lappend cuts [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
}

proc quarter_of {iterm cuts middle_y} {
  lassign [$iterm getAvgXY] found x y
  set quarter 0
  foreach cut $cuts {
    if {$x > $cut} {
      incr quarter
    }
  }
  return [list [expr {$y > $middle_y ? "north" : "south"}] $quarter]
}

set middle_y [expr {($bank_top + $bank_bottom) / 2}]
set members  [dict create]
foreach iterm $sinks {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
  dict lappend members [list {*}[quarter_of $iterm $cuts $middle_y] $kind] $iterm
}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set key [list {*}[quarter_of $iterm $cuts $middle_y] registers]
  if {[[[$iterm getInst] getMaster] getName] ne "dir_bank" && ![dict exists $members $key]} {
    dict set members $key {}
  }
}

# The spine taps hang on a buffer of their own beside the bank's tap, so
# that every bank tap sees the same load. Hung on the point above the
# bank with the bank tap, they made banks 1 and 2 22 ps later than banks
# 0 and 3. The south taps are reached straight across their bank on M7.
set tap_nets {}
set quarter  0
foreach entry $banks end $ends {
  lassign $entry inst_name x
  clock_buffer $block $master clktap $inst_name $end $x [expr {$bank_top + [$master getHeight]}]
  set spine [clock_buffer $block $master clktrunk spine_$quarter $end $x $north_y]
  foreach side {north south} y [list $north_y $south_y] {
    foreach kind {registers gates} {
      set key [list $side $quarter $kind]
      if {![dict exists $members $key]} {
        continue
      }
      set net [clock_buffer $block $master clktap ${side}_${quarter}_$kind $spine $x $y]
      foreach iterm [dict get $members $key] {
        $iterm disconnect
        $iterm connect $net
      }
      lappend tap_nets [$net getName]
    }
  }
  incr quarter
}
puts [format "Clock trunk: %d buffers, %d sinks on %d spine taps" \
  [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clktrunk_*]] \
  [llength [concat {*}[dict values $members]]] [llength $tap_nets]]

# ---- legal sites ---------------------------------------------------

# The tree builder moves a root buffer to the middle of its leaves, which
# took the south taps of banks 1 and 2 60 um off their wire (102 ps of
# slew at their inputs), so every trunk and tap buffer is held in place.
source $::env(FLOW_SCRIPTS)/slice_reach.tcl
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clktrunk_* [$inst getName]] || [string match clktap_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# ---- wide wires ----------------------------------------------------

set trunk_nets [lmap net [$block getNets] {
  expr {[string match clktrunknet_* [$net getName]] ? [$net getName] : [continue]}
}]
# The trunk's long runs lie on M6 and M7, where the rule draws three
# times the minimum width with double spacing from the tree on: the
# kit's deck forbids a width that is an even multiple of the minimum on
# these layers (M6.W.3 and M7.W.3; double width left six markers in run
# 58), and narrowing them after the tree and the ECO stage had been
# timed on the wide wires read setup -163.6 ps in run 59. The tree
# builder's wire model is M5 at the rule's M5 width (clock_tree_pre.tcl),
# so the rule keeps double width and spacing on M2 to M5 through the
# tree and the global route: at M5's own width the tree came out about
# 100 ps later and read setup -72 ps and hold -98 ps at the global route
# (run 54; run 60's first tree, with M2 to M5 at their own width, came
# out as run 54's, bank pins at 554.5 to 556.3 ps, and was stopped in
# its global route). Before the detailed route slice_trunk_rule.tcl returns M2
# to M5 to their own width and spacing (L and T shapes at via landings
# on the rect-only layers, 83 violations in run 51).
create_ndr -name clock_trunk -spacing *2 -width *2
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach name {M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  set rule [$trunk_rule getLayerRule $layer]
  if {$rule eq "NULL"} {
    error "slice_clock_trunk: the clock_trunk rule has no $name entry"
  }
  $rule setWidth [expr {3 * [$layer getWidth]}]
}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# ---- leaves --------------------------------------------------------

# A net behind a clock gate gets a tree only if it is listed.
set leaf_nets $tap_nets
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend leaf_nets [[$iterm getNet] getName]
    }
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $leaf_nets " "]]]
puts "Leaf trees to build: [llength $leaf_nets] nets"
