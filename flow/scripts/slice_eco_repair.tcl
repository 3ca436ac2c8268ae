# ------------------------------------------------------------------
# slice_eco_repair.tcl   the slice's own repairs in each ECO round
# ------------------------------------------------------------------
# Sourced by eco_route.tcl (ECO_REPAIR_TCL) after its incremental global
# route has started and before its stock repairs, with the round's
# database timed on the parasitics extracted from its wires. It mends
# what sign-off read on run 58 and the stock repairs cannot reach:
#
# 1. The placed bank's abstract stayed in the database as an unused
#    library beside the routed one that every bank instance uses
#    (slice_bank_views.tcl), and sign-off's macro check read the first
#    master named dir_bank: twelve obstruction differences. The unused
#    library is removed once no instance refers to it.
# 2. The ports' budgets count from the register whose clock arrives
#    nearest the tree's mean, which the flow measured after the tree on
#    estimated wires; sign-off measures it on the routed wires and read
#    setup -17.1 ps from link_ack1_flit[13] where the flow read +3.0 ps.
#    Each round reads the SDC again on the extracted wires, so that its
#    setup repair works to sign-off's budgets.
# 3. In the first round only, nets that cross the bank row in a channel
#    between banks, on about 104 um of M3 between two buffers (up to
#    699 ps of slew against 320 ps), take a buffer at the middle of the
#    channel nearest their driver. The channels are kept free of logic
#    by a hard placement blockage; a gap of a few rows at the channel's
#    middle is opened for these buffers alone. (After the first round
#    the opened channel's blockage no longer spans the bank row, so a
#    second round could not find it.)
# 4. repair_design then repairs the other slew and capacitance misses
#    with buffers and sizes free (long nets in the bands, inverters
#    driving bank inputs 176 to 187 um away), which the stock repair
#    keeps to each cell's footprint.
#
# These were first a stage of their own after the ECO stage (run 59).
# That stage's route, like the ECO's second round, stopped on DRT-1231
# and routed every net again, an hour and a half more; in the first
# round, which routes every net again in any case (slice_eco_pre.tcl),
# they cost no route of their own.

# ---- 1. one abstract of the bank -----------------------------------

set db [ord::get_db]
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "dir_bank"} {
    dict set used [[$master getLib] getName] 1
  }
}
if {[dict size $used] != 1} {
  error "slice_eco_repair: the bank instances use [dict size $used] libraries: [dict keys $used]"
}
set kept [lindex [dict keys $used] 0]
foreach lib [$db getLibs] {
  if {[$lib getName] ne $kept && [$lib findMaster dir_bank] ne "NULL"} {
    puts "slice_eco_repair: library [$lib getName] holds an unused dir_bank; removed"
    odb::dbLib_destroy $lib
  }
}
set masters_named 0
foreach lib [$db getLibs] {
  if {[$lib findMaster dir_bank] ne "NULL"} {
    incr masters_named
  }
}
if {$masters_named != 1} {
  error "slice_eco_repair: $masters_named masters named dir_bank remain"
}

# ---- 2. the port budgets on the routed wires -----------------------

eco_summary "round $round, port references from the flow"
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
eco_summary "round $round, port references measured on the routed wires"

# ---- 3. the channels' crossing nets (first round) ------------------

proc slice_channel_buffers {block} {
  # The bank row, from the bank instances.
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dir_bank"} {
      lappend banks [$inst getBBox]
    }
  }
  set row_south [tcl::mathfunc::min {*}[lmap b $banks {$b yMin}]]
  set row_north [tcl::mathfunc::max {*}[lmap b $banks {$b yMax}]]

  # The channels: hard placement blockages that span the bank row
  # between two banks, as {x0 y0 x1 y1 blockage}.
  set channels {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box yMin] > $row_south || [$box yMax] < $row_north} {
      continue
    }
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $blockage]
  }
  if {[llength $channels] == 0} {
    error "slice_eco_repair: no channel blockage spans the bank row"
  }

  # A load pin whose slew is over SLICE_CHANNEL_SLEW_LIMIT (ps), on a
  # net whose driver and load lie on opposite sides of the bank row.
  set limit $::env(SLICE_CHANNEL_SLEW_LIMIT)
  set crossings {}
  foreach net [signal_nets $block] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set over {}
    foreach load $loads {
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] lx ly
      if {!(($dy < $row_south && $ly > $row_north) || ($dy > $row_north && $ly < $row_south))} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$load getMTerm] getName]]
      if {[get_property $pin slew_max] > $limit} {
        lappend over [$inst getName]/[[$load getMTerm] getName]
      }
    }
    if {[llength $over]} {
      lappend crossings [list $net $dx $over]
    }
  }
  puts "slice_eco_repair: [llength $crossings] nets cross the bank row with a load over $limit ps"

  # Each net takes its buffer in the channel nearest its driver's x. The
  # channel's blockage leaves a gap of SLICE_CHANNEL_GAP_ROWS rows at the
  # middle of the bank row.
  set gap_rows $::env(SLICE_CHANNEL_GAP_ROWS)
  set middle [expr {($row_south + $row_north) / 2}]
  set nearest ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $row_south || [$box yMax] > $row_north} {
      continue
    }
    set distance [expr {abs([$box yMin] - $middle)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $row
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "slice_eco_repair: no row lies in the bank row's channels"
  }
  set row_height [[$nearest getBBox] dy]
  set gap_low [expr {[[$nearest getBBox] yMin] - ($gap_rows / 2) * $row_height}]
  set gap_high [expr {$gap_low + $gap_rows * $row_height}]
  set opened [dict create]
  set count 0
  foreach crossing $crossings {
    lassign $crossing net dx over
    set best ""
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      set distance [expr {abs(($x0 + $x1) / 2 - $dx)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $channel
        set best_distance $distance
      }
    }
    lassign $best x0 y0 x1 y1 blockage
    if {![dict exists $opened $x0]} {
      odb::dbBlockage_destroy $blockage
      odb::dbBlockage_create $block $x0 $y0 $x1 $gap_low
      odb::dbBlockage_create $block $x0 $gap_high $x1 $y1
      dict set opened $x0 0
      puts [format "slice_eco_repair: channel x %.2f to %.2f um opened from y %.2f to %.2f um" \
        [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$gap_low / 1000.0}] [expr {$gap_high / 1000.0}]]
    }
    # Buffers in one channel stand at successive rows of its gap.
    set slot [dict get $opened $x0]
    dict incr opened $x0
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {$gap_low + ($slot % $gap_rows) * $row_height}]
    incr count
    set name [$net getName]
    insert_buffer -buffer_cell $::env(SLICE_CHANNEL_BUFFER) -net [get_nets $name] -load_pins [get_pins $over] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name slice_channel_$count -net_name slice_channel_net_$count
    puts "slice_eco_repair: $name: buffer slice_channel_$count in the channel for [llength $over] loads ([join $over {, }])"
  }
}

if {$round == 1} {
  slice_channel_buffers $block
  eco_summary "round $round after the channel buffers, their nets unrouted"
}

# ---- 4. slew and capacitance with buffers and sizes free -----------

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
eco_summary "round $round after the free repair_design"
