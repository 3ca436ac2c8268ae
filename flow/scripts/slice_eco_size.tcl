# ------------------------------------------------------------------
# slice_eco_size.tcl   the slice's third ECO round: sizes and thresholds
# ------------------------------------------------------------------
# Runs in the slice's ECO stage after the two rounds of eco_route.tcl,
# on the second round's result (ECO_SOURCE) timed on the parasitics
# extracted from its wires (ECO_SPEF, by eco_extract.tcl), and writes
# 5_route.odb for the finish.
#
# Why a third round, and why this one makes no net: on run 60 the second
# round read +11.0 ps after its repairs, with the nets that its buffers
# made timed without parasitics (EST-0027); one of those buffers, a
# BUFx2 driving 39 fF, gave 350 ps of slew at its load on the routed
# wire, and sign-off read setup -44.8 ps and 8 slew misses. Its route
# then stopped on DRT-1231 and every net was routed again, so no round
# timed the final wires. A round that only changes the masters of
# existing cells times every net that it changes on extracted wires,
# except for the few resized cells' short moves, and its route is small:
#
# 1. The port budgets are read again on the extracted wires, as in the
#    other rounds (slice_eco_repair.tcl, item 2).
# 2. Slew and capacitance: the driver of each net that has a pin over its
#    limit (less ECO_SLEW_MARGIN percent) takes the first of its
#    equivalent cells, in order of area and then of threshold (the lower
#    one first), that brings every pin of the net and of the driver's own
#    inputs under that limit. Equivalent cells that the flow bars
#    (DONT_USE_CELLS) are left out.
# 3. Setup: repair_timing with threshold swaps and upsizing alone, no
#    buffering, cloning, pin swaps or buffer removal.
# 4. Hold is repaired only if these changes left a miss, with the
#    stock hold repair at ECO_HOLD_MARGIN (its buffers' nets then are the
#    only unextracted ones, and the log says how many there are).
#
# The repairs run in one session (ECO_SIZE_PHASE=choose), which writes
# the list of changes (5_6_eco_changes.txt) and no database; a second
# session (ECO_SIZE_PHASE=apply) makes them on the second round's
# database. Cells whose master changed only its threshold keep their
# place and their wires, since the kit's three threshold flavours of a
# cell have the same size and pin shapes (checked for each pair of
# masters). Resized and moved cells are legalized with every other cell
# locked, and the nets on them lose their wires. Every other net must
# keep its wire. The nets that lost wires are routed globally
# (incrementally) and then in detail; the database before the detailed
# route is written as 5_eco_round3_grt.odb.
#
# A retry (ECO_RETRY=1) starts from that database when the detailed
# route stopped on a pin without an access point (DRT-1231, as the
# second round's did on run 60 at a scan input that it had not
# touched): the nets on the pins listed in 5_6_eco_no_access.txt, which
# flow_stage.py writes from the log, lose their wires too, and are
# routed again from their guides. On run 61 each of three such tries
# stopped at another untouched scan pin, so after them the last try
# (ECO_REROUTE_ALL=1) routes every net again from its guides, as
# eco_reroute_all.tcl does for the other rounds.
#

source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
set results $::env(RESULTS_DIR)
set pre_route 5_eco_round${round}_grt.odb
set change_list 5_6_eco_changes.txt
set retry [expr {[env_var_exists_and_non_empty ECO_RETRY] && $::env(ECO_RETRY) == 1}]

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

# A net's signature: the name, pin and place of every instance on it.
proc net_signature {net} {
  set parts {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend parts "[$inst getName]/[[$iterm getMTerm] getName]/$x/$y/[$inst getOrient]"
  }
  return [lsort $parts]
}

proc wire_length {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? -1 : [$wire length]}]
}

# The detailed route and what follows it, as in eco_route.tcl.
proc eco_detailed_route {block round} {
  set arguments ""
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_drc.rpt {*}$arguments -verbose 1
  if {![design_is_routed]} {
    error "slice_eco_size: the design has unrouted nets after round $round."
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}

# A master's size and pin shapes: equal for the kit's three threshold
# flavours of one cell, so a swap between them keeps the cell's wires.
proc pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# The round's readings.
proc eco_summary {when} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps  [sta::max_capacitance_violation_count]
  puts [format "ECO %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" \
    $when $setup $hold $slews $caps]
  return [list $setup $hold $slews $caps]
}

# The standard cells' pins over a slew limit, from sta's own report.
proc slew_violators {target unbound} {
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      error "slice_eco_size: cannot read the violator line '$line'"
    }
  }
  set_max_transition $unbound [current_design]
  set kept {}
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "slice_eco_size: $name near its limit is a port; left as it is"
      continue
    }
    if {![standard_cell [get_cells -of_objects $pin]]} {
      continue
    }
    lappend kept $name
  }
  return $kept
}

proc standard_cell {inst} {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  return [expr {![$master isBlock] && [$master getType] eq "CORE"}]
}

# ---- retry after DRT-1231 ------------------------------------------

if {$retry} {
  load_design $pre_route 5_route.sdc
  set block [ord::get_db_block]
  set list_file $results/5_6_eco_no_access.txt
  if {![file exists $list_file]} {
    error "slice_eco_size: a retry needs $list_file"
  }
  set fh [open $list_file]
  set pins [split [string trim [read $fh]] "\n"]
  close $fh
  set cleared 0
  foreach pin $pins {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set term [string range $pin [expr {$slash + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "slice_eco_size: no instance $inst_name for the pin $pin without access"
    }
    set net [[$inst findITerm $term] getNet]
    if {$net eq "NULL"} {
      error "slice_eco_size: the pin $pin without access is on no net"
    }
    if {[llength [$net getGuides]] == 0} {
      error "slice_eco_size: [$net getName] has no guides; it cannot be routed again"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
    puts "slice_eco_size: round $round again: [$net getName] on $pin loses its wire"
  }
  puts "slice_eco_size: round $round again with $cleared more nets routed anew"
  # The last try routes every net again from its guides.
  if {[env_var_exists_and_non_empty ECO_REROUTE_ALL]} {
    source $::env(FLOW_SCRIPTS)/eco_reroute_all.tcl
  }
  eco_detailed_route $block $round
  exit 0
}

# ---- apply the chosen changes --------------------------------------

# The repairs run in a session of their own (ECO_SIZE_PHASE=choose) and
# write the list of changes. The resizer's replace_cell, run there with
# the incremental global route started (without which it stops in the
# global router's callback), took the wires off every net of each cell
# that it touched, 47 nets of cells that only changed threshold; odb's
# own swapMaster, run here on the database as the second round left it,
# keeps them. Threshold swaps are made before the incremental global
# route starts; resized and moved cells after it, so that their nets
# get new guides.
if {$::env(ECO_SIZE_PHASE) eq "apply"} {
  load_design $::env(ECO_SOURCE) 5_route.sdc
  set block [ord::get_db_block]
  set db [ord::get_db]
  set signatures [dict create]
  set lengths [dict create]
  foreach net [signal_nets $block] {
    dict set signatures [$net getName] [net_signature $net]
    dict set lengths [$net getName] [wire_length $net]
  }
  set fh [open $results/$change_list]
  # An empty list (the choice found nothing to change) has no lines.
  set lines [lsearch -all -inline -not -exact [split [string trim [read $fh]] "\n"] {}]
  close $fh
  set late {}
  foreach line $lines {
    lassign [split $line "\t"] kind name old new x y
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      error "slice_eco_size: the change list does not fit this database at $name ($old)"
    }
    set master [$db findMaster $new]
    if {$master eq "NULL"} {
      error "slice_eco_size: no master $new for $name"
    }
    if {$kind eq "threshold"} {
      if {[pin_shapes [$inst getMaster]] ne [pin_shapes $master]} {
        error "slice_eco_size: $old and $new differ in their pins"
      }
      $inst swapMaster $master
    } else {
      lappend late [list $inst $master $x $y $kind]
    }
  }
  puts "slice_eco_size: [expr {[llength $lines] - [llength $late]}] threshold swaps made with their wires kept"
  # With no cell resized or moved, every net keeps its wire and its pins,
  # so there is nothing to route: the database is written as it stands,
  # with its fillers, and no detailed route goes over the die.
  if {[llength $late] == 0} {
    puts "ECO round $round: 0 nets to route again; no cell resized or moved"
    orfs_write_db $results/5_route.odb
    exit 0
  }
  remove_fillers
  if {[env_var_exists_and_non_empty ECO_ROUTE_LAYERS_TCL]} {
    source $::env(ECO_ROUTE_LAYERS_TCL)
  }
  global_route -start_incremental
  set sized {}
  foreach change $late {
    lassign $change inst master x y kind
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
    }
    if {$kind eq "moved"} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    lappend sized $inst
  }
  puts "slice_eco_size: [llength $sized] cells resized or moved"

  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $sized && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed 0
  set altered 0
  foreach net [signal_nets $block] {
    set name [$net getName]
    set touched [expr {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]}]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] in $sized} {
        set touched 1
      }
    }
    if {!$touched} {
      if {[dict get $lengths $name] != [wire_length $net]} {
        puts "slice_eco_size: [$net getName] lost part of its wire"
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
  puts "ECO round $round: $changed nets to route again"
  if {$altered > 0} {
    error "slice_eco_size: $altered unchanged nets lost part of their wires before detailed routing."
  }
  global_route -end_incremental
  if {[env_var_exists_and_non_empty ECO_ROUTE_LAYERS_TCL]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  orfs_write_db $results/$pre_route
  eco_detailed_route $block $round
  exit 0
}
# ---- threshold swaps on the routed result -------------------------

# The last route of every net (run 61) left three pins at 325 ps on one
# net that the choice had timed at 305 ps, under the limit, on the wires
# before it. This phase (ECO_SIZE_PHASE=threshold) times the routed
# result on its own extraction and gives the driver of each net with a
# standard cell's pin over the library's limit the lower-threshold
# flavour of its own size (SLVT, then LVT), by odb's swapMaster, which
# keeps every wire; no net is routed. A miss that no flavour mends, or a
# setup or hold miss that the swaps leave, stops the stage.
if {$::env(ECO_SIZE_PHASE) eq "threshold"} {
  load_design $::env(ECO_SOURCE) 5_route.sdc
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set db [ord::get_db]
  set spef $results/$::env(ECO_SPEF)
  if {![file exists $spef]} {
    error "slice_eco_size: $spef is missing; eco_extract.tcl runs first."
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_SDC)
  set before [eco_summary "round $round on its routed result"]
  set lengths [dict create]
  foreach net [signal_nets $block] {
    dict set lengths [$net getName] [wire_length $net]
  }
  set swaps 0
  set drivers {}
  foreach pin_name [slew_violators $::env(ECO_SLEW_LIMIT) 100000] {
    set pin [get_pins $pin_name]
    set driver ""
    foreach p [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver [sta::sta_to_db_inst [get_cells -of_objects $p]]
    }
    if {$driver eq ""} {
      error "slice_eco_size: $pin_name is over its limit and has no driving cell"
    }
    if {$driver in $drivers} {
      continue
    }
    lappend drivers $driver
    set master [[$driver getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $master -> stem flavour]} {
      error "slice_eco_size: $pin_name is over its limit and its driver's master $master has no threshold flavour"
    }
    set mended 0
    foreach lower {SL L} {
      if {$lower eq $flavour || ($flavour eq "SL")} {
        break
      }
      set other [$db findMaster ${stem}_ASAP7_75t_$lower]
      if {$other eq "NULL" || [pin_shapes $other] ne [pin_shapes [$driver getMaster]]} {
        continue
      }
      $driver swapMaster $other
      incr swaps
      puts [format "slice_eco_size: %s %s -> %s for %s, now %.1f ps" [$driver getName] $master \
        [$other getName] $pin_name [get_property $pin slew_max]]
      set mended 1
      break
    }
    if {!$mended} {
      error "slice_eco_size: $pin_name is over its limit and its driver $master has no lower threshold"
    }
  }
  set after [eco_summary "round $round after $swaps threshold swaps"]
  foreach net [signal_nets $block] {
    if {[dict get $lengths [$net getName]] != [wire_length $net]} {
      error "slice_eco_size: [$net getName] lost part of its wire in a threshold swap"
    }
  }
  if {[lindex $after 0] < 0 || [lindex $after 1] < 0 || [lindex $after 2] > 0 || [lindex $after 3] > 0} {
    error "slice_eco_size: misses remain after the threshold swaps: $after"
  }
  if {$swaps > 0} {
    orfs_write_db $results/5_route.odb
  }
  exit 0
}
if {$::env(ECO_SIZE_PHASE) ne "choose"} {
  error "slice_eco_size: ECO_SIZE_PHASE is choose or apply, not $::env(ECO_SIZE_PHASE)"
}

# ---- the round's timing --------------------------------------------

load_design $::env(ECO_SOURCE) 5_route.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set spef $results/$::env(ECO_SPEF)
if {![file exists $spef]} {
  error "slice_eco_size: $spef is missing; eco_extract.tcl runs first."
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}


eco_summary "round $round before, routed parasitics"
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
eco_summary "round $round, port references measured on the routed wires"

# The repairs' routing set-up, as in eco_route.tcl: the fillers leave and
# the global router follows the changes.
remove_fillers
if {[env_var_exists_and_non_empty ECO_ROUTE_LAYERS_TCL]} {
  source $::env(ECO_ROUTE_LAYERS_TCL)
}
global_route -start_incremental

# Each cell's master before the changes, fillers aside.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# ---- 2. slew and capacitance by the driver's master ----------------

# The slew limit of the slice's cells is their library's default
# (ECO_SLEW_LIMIT, 320 ps); the round works to it less ECO_SLEW_MARGIN
# percent on standard cells' pins. The banks' and register files' pins
# keep their own views' limits: the tighter limit is set on the design
# only to find the pins near theirs, and a design limit far above every
# library's afterwards leaves each pin its library's again (sta takes
# the tighter of the two).
set slew_target [expr {$::env(ECO_SLEW_LIMIT) * (100.0 - $::env(ECO_SLEW_MARGIN)) / 100.0}]
set slew_unbound 100000


# The worst slew on any standard cell's pin of any net of an instance,
# in ps.
proc worst_slew {inst} {
  set worst 0.0
  foreach ipin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $ipin]
    if {$net eq ""} {
      continue
    }
    foreach p [get_pins -of_objects $net] {
      if {![standard_cell [get_cells -of_objects $p]]} {
        continue
      }
      set slew [get_property $p slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# The kit's name of a cell is FAMILYxDRIVE_ASAP7_75t_FLAVOUR. Its
# equivalents are the same family's other drives and flavours with the
# same pins, less the barred ones, in order of area and then of
# threshold (SL, L, R: the lower one first).
proc drive_candidates {master_name} {
  if {![regexp {^(.+?)x([0-9p]+f?)_ASAP7_75t_(SL|L|R)$} $master_name -> family drive flavour]} {
    return {}
  }
  set pins [lsort [lmap p [get_lib_pins */$master_name/*] {get_property $p name}]]
  set rank {SL 0 L 1 R 2}
  set candidates {}
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_*] {
    set name [get_property $cell name]
    if {![regexp {^(.+?)x([0-9p]+f?)_ASAP7_75t_(SL|L|R)$} $name -> other_family - other_flavour]
        || $other_family ne $family || [get_property $cell dont_use]} {
      continue
    }
    if {[lsort [lmap p [get_lib_pins */$name/*] {get_property $p name}]] ne $pins} {
      continue
    }
    lappend candidates [list [get_property $cell area] [dict get $rank $other_flavour] $name]
  }
  return [lsort -unique -index 2 $candidates]
}

proc by_area {a b} {
  set d [expr {[lindex $a 0] - [lindex $b 0]}]
  if {$d != 0} {
    return [expr {$d < 0 ? -1 : 1}]
  }
  return [expr {[lindex $a 1] - [lindex $b 1]}]
}

set drivers {}
foreach pin_name [slew_violators $slew_target $slew_unbound] {
  set pin [get_pins $pin_name]
  set net [get_nets -quiet -of_objects $pin]
  set driver ""
  foreach p [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set driver [get_cells -of_objects $p]
  }
  if {$driver eq ""} {
    puts "slice_eco_size: the net of $pin_name has no driving cell; left as it is"
    continue
  }
  lappend drivers [get_full_name $driver]
}
set drivers [lsort -unique $drivers]
# The count must be the libraries' again once the design limit is lifted.
eco_summary "round $round, the libraries' slew limits again"
puts "slice_eco_size: [llength $drivers] drivers of nets with a pin over [format %.0f $slew_target] ps"
set resized 0
foreach name $drivers {
  set inst [get_cells $name]
  set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
  set before [worst_slew $inst]
  set own_area [get_property [lindex [get_lib_cells */$master] 0] area]
  set best [list $before $master]
  set chosen ""
  foreach candidate [lsort -command by_area [drive_candidates $master]] {
    lassign $candidate area - cell
    if {$cell eq $master || $area < $own_area} {
      continue
    }
    replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    set slew [worst_slew $inst]
    if {$slew < [lindex $best 0]} {
      set best [list $slew $cell]
    }
    if {$slew <= $slew_target} {
      set chosen $cell
      break
    }
  }
  # Short of the target, a stronger master is kept only where the net
  # is over the library's limit itself.
  if {$chosen eq "" && $before > $::env(ECO_SLEW_LIMIT)} {
    set chosen [lindex $best 1]
  } elseif {$chosen eq ""} {
    set chosen $master
  }
  replace_cell $inst [lindex [get_lib_cells */$chosen] 0]
  if {$chosen ne $master} {
    incr resized
  }
  puts [format "slice_eco_size: %s %s -> %s, worst slew on its nets %.1f -> %.1f ps" \
    $name $master $chosen $before [worst_slew $inst]]
}
puts "slice_eco_size: $resized drivers changed for slew and capacitance"
eco_summary "round $round after the drivers' masters"

# ---- 2b. repeaters across the bank row into a channel's gap ---------

# A buffer whose input is still over the library's limit, on a net that
# its driver sends across the bank row, stands at the far end of one
# long wire through a channel between banks (run 60: wire21699, 143 um
# from its driver, 336 ps at its input). It moves into that channel's
# gap, the rows that the first round opened for the channels' buffers,
# which splits the wire into two shorter ones; where its own master does
# not fit a free place there, an equivalent buffer that fits is taken,
# the strongest first. Its nets are then timed on their old wires until
# the finish extracts them again.
proc bank_row {block} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dir_bank"} {
      lappend banks [$inst getBBox]
    }
  }
  return [list [tcl::mathfunc::min {*}[lmap b $banks {$b yMin}]] \
    [tcl::mathfunc::max {*}[lmap b $banks {$b yMax}]]]
}

# The channels' gaps, as {x0 y0 x1 y1}: two hard blockages over one
# channel's width with a space between them.
proc channel_gaps {block} {
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set gaps {}
  foreach low $boxes {
    foreach high $boxes {
      lassign $low lx0 ly0 lx1 ly1
      lassign $high hx0 hy0 hx1 hy1
      if {$lx0 == $hx0 && $lx1 == $hx1 && $hy0 > $ly1} {
        lappend gaps [list $lx0 $ly1 $lx1 $hy0]
      }
    }
  }
  return $gaps
}

# The free places in a gap's rows, as {x0 x1 y}.
proc gap_free {block gap} {
  lassign $gap gx0 gy0 gx1 gy1
  set free {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] < $gy0 || [$rbox yMax] > $gy1} {
      continue
    }
    set taken {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box yMin] < [$rbox yMax] && [$box yMax] > [$rbox yMin]
          && [$box xMin] < $gx1 && [$box xMax] > $gx0} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
    set x $gx0
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span s0 s1
      if {$s0 > $x} {
        lappend free [list $x $s0 [$rbox yMin]]
      }
      set x [expr {max($x, $s1)}]
    }
    if {$x < $gx1} {
      lappend free [list $x $gx1 [$rbox yMin]]
    }
  }
  return $free
}

lassign [bank_row $block] row_south row_north
set gaps [channel_gaps $block]
set moved {}
foreach pin_name [slew_violators $::env(ECO_SLEW_LIMIT) $slew_unbound] {
  set pin [get_pins $pin_name]
  set inst [get_cells -of_objects $pin]
  set db_inst [sta::sta_to_db_inst $inst]
  set master [[$db_inst getMaster] getName]
  if {![string match BUF* $master] || [get_property $pin direction] ne "input"} {
    puts "slice_eco_size: $pin_name is no buffer's input; left over its limit"
    continue
  }
  set driver ""
  foreach p [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set driver [sta::sta_to_db_inst [get_cells -of_objects $p]]
  }
  lassign [$db_inst getLocation] bx by
  if {$driver eq ""} {
    puts "slice_eco_size: $pin_name has no driving cell; left over its limit"
    continue
  }
  lassign [$driver getLocation] dx dy
  if {!(($dy < $row_south && $by > $row_north) || ($dy > $row_north && $by < $row_south)) || $gaps eq ""} {
    puts "slice_eco_size: $pin_name is not on a net across the bank row; left over its limit"
    continue
  }
  set gap ""
  foreach candidate $gaps {
    lassign $candidate gx0 - gx1
    set distance [expr {abs(($gx0 + $gx1) / 2 - ($bx + $dx) / 2)}]
    if {$gap eq "" || $distance < $gap_distance} {
      set gap $candidate
      set gap_distance $distance
    }
  }
  set place ""
  foreach candidate [concat [list [list 0 0 $master]] [lsort -decreasing -command by_area [drive_candidates $master]]] {
    set cell [lindex $candidate 2]
    set width [[[ord::get_db] findMaster $cell] getWidth]
    foreach span [gap_free $block $gap] {
      lassign $span x0 x1 y
      if {$x1 - $x0 >= $width} {
        set place [list $cell $x0 $y]
        break
      }
    }
    if {$place ne ""} {
      break
    }
  }
  if {$place eq ""} {
    puts "slice_eco_size: no free place in the gap for $pin_name; left over its limit"
    continue
  }
  lassign $place cell x y
  if {$cell ne $master} {
    replace_cell $inst [lindex [get_lib_cells */$cell] 0]
  }
  $db_inst setLocation $x $y
  $db_inst setPlacementStatus PLACED
  lappend moved $db_inst
  puts [format "slice_eco_size: %s (%s -> %s) moved from (%.2f, %.2f) into the channel's gap at (%.2f, %.2f) um; its driver stands at (%.2f, %.2f) um" \
    [$db_inst getName] $master $cell [expr {$bx / 1000.0}] [expr {$by / 1000.0}] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$dx / 1000.0}] [expr {$dy / 1000.0}]]
}
puts "slice_eco_size: [llength $moved] repeaters moved into a channel's gap"

# ---- 3. setup by thresholds and sizes ------------------------------

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "vt_swap,sizeup" \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
eco_summary "round $round after setup repair by thresholds and sizes"

# ---- 4. hold --------------------------------------------------------

# The round makes no net, so it repairs no hold miss: one left here
# stops the stage.
set summary [eco_summary "round $round after repairs, moved cells' nets on their old wires"]
if {[lindex $summary 1] < 0} {
  error "slice_eco_size: the changes leave a hold miss ([lindex $summary 1] ps), which this round cannot repair without a net."
}

# ---- the list of changes -------------------------------------------

set changes {}
set swapped 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "slice_eco_size: the repairs made the cell $name"
  }
  set old [dict get $masters $name]
  set new [$inst getMaster]
  set move [expr {$inst in $moved}]
  if {$old eq $new && !$move} {
    continue
  }
  if {[pin_shapes $old] eq [pin_shapes $new] && !$move} {
    set kind threshold
    incr swapped
  } else {
    set kind [expr {$move ? "moved" : "resized"}]
    incr resized
  }
  lassign [$inst getLocation] x y
  lappend changes [join [list $kind $name [$old getName] [$new getName] $x $y] "\t"]
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "slice_eco_size: the repairs removed or added cells"
}
set fh [open $results/$change_list w]
puts $fh [join $changes "\n"]
close $fh
puts "slice_eco_size: $resized cells resized or moved, $swapped changed only their threshold; written to $change_list"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators
