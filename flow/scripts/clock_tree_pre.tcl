# ------------------------------------------------------------------
# clock_tree_pre.tcl   clock wire model and macro clock pins
# ------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the tree is
# routed on M5 at 19, so the tree is built and balanced against M5.
set_wire_rc -clock -layer M5

# ---- macro clock pins ----------------------------------------------

# The tree builder balances macros on a tree of their own, which clocked
# them well ahead of the flops. Each macro's clock pin is taken off the
# net here and hung on the nearest leaf of the register tree afterwards.
# The clock nets are those of the constraints' clock sources: the net's
# CLOCK type is set only by the global placer's routability passes.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend clock_nets [[$bterm getNet] getName]
    }
  }
}
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact $clock_nets [$net getName]] < 0} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off the tree: [llength $::macro_clock_pins]"
if {[llength $::macro_clock_pins] == 0} {
  error "clock_tree_pre: no macro clock pin found"
}
