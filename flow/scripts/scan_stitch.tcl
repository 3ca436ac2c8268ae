# ------------------------------------------------------------------
# scan_stitch.tcl   scan chains stitched by location
# ------------------------------------------------------------------

# Runs after the placement without pins, so the flops have their rough
# places. A level's own chains are the scan_in bits that drive nothing
# yet, each paired with the scan_out bit of the same index, which the
# RTL ties low. Bits wired through to a hardened block stay as they are.

set block [ord::get_db_block]

# ---- own chain ports -----------------------------------------------

set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    continue
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $bterm connect $net
  }
  lappend chains [list $index $net [$block findBTerm "scan_out\[$index\]"]]
}
set chains [lsort -integer -index 0 $chains]
set count [llength $chains]
if {$count == 0} {
  utl::error FLW 940 "No free scan_in bits to stitch."
}

# ---- flops in stripes ----------------------------------------------

# The core is cut into as many vertical stripes of equal flop count as
# there are chains. Each chain runs down the west half of its stripe
# and back up the east half, so both ends lie near the north edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($count)))}]

set chain_index 0
foreach chain $chains {
  lassign $chain index scan_in scan_out
  set stripe [lrange $flops [expr {$chain_index * $per_chain}] [expr {($chain_index + 1) * $per_chain - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set up   [lsort -integer -increasing -index 2 [lrange $stripe $half end]]

  set previous $scan_in
  foreach entry [concat $down $up] {
    set flop [lindex $entry 0]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The scan_out bit leaves its tie cell for the chain's last output.
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[llength [$tied getITerms]] == 1 && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  puts "Scan chain $index: [expr {[llength $down] + [llength $up]}] flops"
  incr chain_index
}
