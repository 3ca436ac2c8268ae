# ------------------------------------------------------------------
# eco_route.tcl   last repairs on the routed database
# ------------------------------------------------------------------
# Runs as its own stage between detailed routing and finishing, after
# eco_extract.tcl, in two rounds. Each reads a routed database
# (ECO_SOURCE), times it on the parasitics extracted from its wires
# (ECO_SPEF) at both corners, and repairs slew, capacitance, setup and
# hold in place. Cells that the repairs add, resize or move lose their
# nets' wires, and only those nets are routed again, first globally and
# then in detail; every other net must keep its wire as it was. Each
# round writes 5_route.odb, which the next round and the finishing stage
# read.
#
# The repairs time the nets that they create without parasitics (a wire
# load with no wire, EST-0027). On the slice's run 43 a buffer that the
# first round inserted drove 40 fF at 517 ps of slew, and the finish
# read setup -94.5 ps and 110 slew misses against +5.2 ps and none at
# the first round. The second round therefore extracts the first one's
# result again and repairs what its new wires show.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE) 5_route.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]

# ---- parasitics from the routed wires ------------------------------

set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
if {![file exists $spef]} {
  error "eco_route: $spef is missing; eco_extract.tcl runs first."
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc eco_summary {when} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps  [sta::max_capacitance_violation_count]
  puts [format "ECO %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
    $when $setup $hold $slews $caps]
}

set round $::env(ECO_ROUND)
eco_summary "round $round before, routed parasitics"

# ---- what each net touches -----------------------------------------

# A net's signature is the master, the place and the pin of every
# instance on it. A net whose signature changes is routed again.
proc net_signature {net} {
  set parts {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend parts "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/$x/$y/[$inst getOrient]"
  }
  return [lsort $parts]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

# The size of a net's wire encoding, or -1 without a wire.
proc wire_length {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? -1 : [$wire length]}]
}

set signatures [dict create]
set lengths [dict create]
foreach net [signal_nets $block] {
  dict set signatures [$net getName] [net_signature $net]
  dict set lengths [$net getName] [wire_length $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ---- repairs -------------------------------------------------------

# The fillers leave, so that new and resized cells find room, and the
# global router follows the changes. The nets keep the parasitics
# extracted above: estimating them from global routing instead read hold
# 33 ps worse on the same database and hid every slew miss.
remove_fillers
if {[env_var_exists_and_non_empty ECO_ROUTE_LAYERS_TCL]} {
  source $::env(ECO_ROUTE_LAYERS_TCL)
}
global_route -start_incremental

# A level's own repairs before the stock ones (ECO_REPAIR_TCL), after the
# incremental global route has started, so that the nets they create get
# guides; the slice's are in slice_eco_repair.tcl.
if {[env_var_exists_and_non_empty ECO_REPAIR_TCL]} {
  source $::env(ECO_REPAIR_TCL)
}

repair_design -match_cell_footprint
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
eco_summary "round $round after repairs, new nets unrouted"

# Only the cells that the repairs added or resized move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A round run again after its detailed route stopped on a pin without
# an access point (DRT-1231) also routes anew the nets on the pins that
# the failed tries named (ECO_NO_ACCESS_LIST, one pin a line, written
# by scripts/flow_stage.py).
set again {}
if {[env_var_exists_and_non_empty ECO_NO_ACCESS_LIST]} {
  set fh [open $::env(RESULTS_DIR)/$::env(ECO_NO_ACCESS_LIST)]
  set pins [split [string trim [read $fh]] "\n"]
  close $fh
  if {[llength $pins] == 0} {
    error "eco_route: $::env(ECO_NO_ACCESS_LIST) names no pin."
  }
  foreach pin $pins {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco_route: no instance $inst_name for the pin $pin without access"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_route: the pin $pin without access is on no net"
    }
    set net_name [[$iterm getNet] getName]
    dict set again $net_name 1
    puts "ECO round $round again: $net_name on $pin is routed anew"
  }
}

# Hold repair can take the whole wire off a net whose pins it leaves as
# they were: on the sparse-victim bank of run 66 a scan link between two
# write-queue flops kept its four pins and lost its wire in
# repair_timing -hold, and in no step before it. Such a net is routed
# again with the changed ones. A net that keeps its pins and only part
# of its wire stops the round.
set changed 0
set altered 0
set unwired {}
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![dict exists $again $name] && [dict exists $signatures $name]
      && [dict get $signatures $name] eq [net_signature $net]} {
    set before [dict get $lengths $name]
    set now [wire_length $net]
    if {$before >= 0 && $now < 0} {
      lappend unwired $name
      incr changed
    } elseif {$before != $now} {
      incr altered
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
if {[llength $unwired] > 0} {
  puts "ECO round $round: [llength $unwired] nets with their pins unchanged lost their whole wires in the repairs and are routed again: [join $unwired { }]"
}
puts "ECO round $round: $changed nets to route again"
if {$altered > 0} {
  error "eco_route: $altered unchanged nets lost part of their wires before detailed routing."
}
global_route -end_incremental
if {[env_var_exists_and_non_empty ECO_ROUTE_LAYERS_TCL]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# ---- detailed route of the changed nets ----------------------------

# ECO_REROUTE_ALL routes every net again instead (eco_reroute_all.tcl
# says when and why).
if {[env_var_exists_and_non_empty ECO_REROUTE_ALL]} {
  source $::env(FLOW_SCRIPTS)/eco_reroute_all.tcl
}

set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$arguments -verbose 1
if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets after the ECO."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
