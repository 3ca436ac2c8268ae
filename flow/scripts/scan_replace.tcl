# ------------------------------------------------------------------
# scan_replace.tcl   swap every plain flop for its scan twin
# ------------------------------------------------------------------

# The kit's scan_replace crashes on ASAP7, so the swap is done in the
# database. SDFHx* has QN only, like DFFHQNx*, so the data path keeps
# its polarity and the chains invert at every stage. Flops with an
# asynchronous reset (the reset synchronizer) have no scan twin and
# stay as they are.

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_master [$db findMaster [string map {DFFHQN SDFH} [$master getName]]]
  if {![string match DFFHQN* [$master getName]] || $scan_master eq "NULL"} {
    continue
  }

  set name  [$inst getName]
  set nets  {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable

  # Each flop scans its own output until the chains are stitched.
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SI] connect $output
  incr swapped
}

puts "Scan replacement: $swapped flops now SDFH"
