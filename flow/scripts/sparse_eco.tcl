# ------------------------------------------------------------------
# sparse_eco.tcl   sparse-victim change on the closed bank
# ------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_base_final.odb 5_route.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set physical [find_physical_only_masters]

# ==================================================================
# Base database
# ==================================================================

# ---- places and nets as closed -------------------------------------

proc physical_only {inst} {
  global physical
  return [expr {[lsearch -exact $physical [[$inst getMaster] getName]] >= 0}]
}

set base_places [dict create]
foreach inst [$block getInsts] {
  if {![physical_only $inst]} {
    dict set base_places [$inst getName] "[$inst getLocation] [$inst getOrient]"
  }
}

# A net's signature is the master, the place and the pin of every
# instance on it. A net whose signature changes is routed again.
proc net_signature {net} {
  set parts {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend parts "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
  }
  return [lsort $parts]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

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

# The global router follows every edit from here on.
global_route -start_incremental

# ---- cell count ----------------------------------------------------

# Fill is left out of the count, which follows the 400-cell limit on
# added and moved cells. The run stops well short of the limit, so that
# the repair rounds keep room.
proc eco_count {step} {
  global block base_places
  set added 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[physical_only $inst]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $base_places $name]} {
      incr added
    } elseif {[dict get $base_places $name] ne "[$inst getLocation] [$inst getOrient]"} {
      incr moved
    }
  }
  puts [format "SPARSE %s: %d cells added, %d moved, %d in all" $step $added $moved [expr {$added + $moved}]]
  if {$added + $moved > 350} {
    error "sparse_eco: $step leaves [expr {$added + $moved}] cells added or moved, over 350."
  }
}

# ==================================================================
# Objects by name
# ==================================================================

# The database escapes the brackets of flattened names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Registers go by their RTL name, without the suffix that synthesis
# appends to the instance.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first {$} $name]
  if {$cut > 0 && [[$inst getMaster] isSequential]} {
    dict set registers [string map {\\ ""} [string range $name 0 [expr {$cut - 1}]]] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "sparse_eco: register $name is not in the base database."
  }
  return [dict get $registers $name]
}

proc register_net {name pin} {
  return [[[register $name] findITerm $pin] getNet]
}

proc named_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "sparse_eco: net $name is not in the base database."
  }
  return $net
}

# A net that synthesis named can lose its name in the physical repairs:
# this OpenROAD build's repairs kept the names of two of the eight
# u_select.live nets of run 62. Such a net is found from the register
# that captures it with no logic between (b3_live_q <= live): the net at
# its D pin, traced back through buffers to the gate that drives it.
# The check of the base rule below reads its value, so a wrong net
# fails the stage there.
proc captured_net {name register} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net ne "NULL"} {
    return $net
  }
  set net [register_net $register D]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      break
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      error "sparse_eco: the buffer [[$driver getInst] getName] before $register has no input net."
    }
    set net $input
  }
  puts "SPARSE $name: not in the base database; [$net getName], captured by $register, stands for it"
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Codeword position of an entry bit, as the bank's (64,57) code lays
# it out: positions 3 to 63 that are not powers of two.
proc data_position {index} {
  set position [expr {$index + 3}]
  foreach power {4 8 16 32} {
    if {$position >= $power} {
      incr position
    }
  }
  return $position
}

set ways 8
set entry_width 57
set word_width 64
set present_low 30
set nru_bit 56

# ==================================================================
# Base victim cone
# ==================================================================

# The candidate vector of the victim choice has no name in the base
# netlist. The cone of the eight victim registers is simulated on
# random register values, next to the base rule written over named
# nets, and the net that carries busy_way, way_en & ~busy_way, the
# candidate or the NRU candidate of each way (either polarity) is
# tapped. Only the proof further down makes a match certain.

set sim_words 128
set sim_mask [expr {(1 << (31 * $sim_words)) - 1}]
expr {srand(47)}

proc random_word {} {
  global sim_words
  set word 0
  for {set i 0} {$i < $sim_words} {incr i} {
    set word [expr {($word << 31) | int(rand() * 2147483648)}]
  }
  return $word
}

proc cell_function {master pin} {
  global cell_functions
  set key $master/$pin
  if {![info exists cell_functions($key)]} {
    set cell [lindex [get_lib_cells $master] 0]
    set text [[$cell find_liberty_port $pin] function]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$v(&)} text
    set cell_functions($key) [string map {* & + | ! ~} $text]
  }
  return $cell_functions($key)
}

# Register outputs, macro outputs and ports take random values.
proc net_value {net} {
  global values sim_mask
  set name [$net getName]
  if {[info exists values($name)]} {
    return $values($name)
  }
  set driver [driver_of $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] isSequential] || [[$driver getInst] isBlock]} {
    set values($name) [random_word]
    return $values($name)
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set v([[$iterm getMTerm] getName]) [net_value [$iterm getNet]]
    }
  }
  set function [cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
  set values($name) [expr "($function) & \$sim_mask"]
  return $values($name)
}

# The flops have QN only, so a register's value is its output inverted.
proc register_value {name} {
  global sim_mask
  return [expr {~[net_value [register_net $name QN]] & $sim_mask}]
}

set victim_nets {}
for {set w 0} {$w < $ways} {incr w} {
  set net [register_net "u_select.b3_victim\[$w\]" D]
  lappend victim_nets $net
  net_value $net
}
set cone [array names values]

# ---- base rule over named nets -------------------------------------

for {set w 0} {$w < $ways} {incr w} {
  set busy_way($w) 0
}
for {set e 0} {$e < 32} {incr e} {
  set busy [net_value [named_net "u_busy.busy\[$e\]"]]
  for {set w 0} {$w < $ways} {incr w} {
    set term $busy
    for {set k 0} {$k < 3} {incr k} {
      set bit [register_value "u_busy.g_entry\[$e\].way_q\[$k\]"]
      set term [expr {($w >> $k) & 1 ? $term & $bit : $term & ~$bit}]
    }
    set busy_way($w) [expr {($busy_way($w) | $term) & $sim_mask}]
  }
}

set any_preferred 0
for {set w 0} {$w < $ways} {incr w} {
  set enabled($w) [register_value "u_cfg.way_en\[$w\]"]
  set live($w) [net_value [captured_net "u_select.live\[$w\]" "u_select.b3_live\[$w\]"]]
  set nru($w) [net_value [named_net "u_select.entry\[[expr {$entry_width * $w + $nru_bit}]\]"]]
  set form(busy,$w)      $busy_way($w)
  set form(free,$w)      [expr {$enabled($w) & ~$busy_way($w) & $sim_mask}]
  set form(candidate,$w) [expr {$live($w) & $form(free,$w)}]
  set form(preferred,$w) [expr {$nru($w) & $form(candidate,$w)}]
  set any_preferred [expr {$any_preferred | $form(preferred,$w)}]
}

# ---- victim D polarity ---------------------------------------------

# The base pick at each victim register's D pin must carry the victim
# bit itself, since the new mux replaces it there.
set below_preferred 0
set below_candidate 0
for {set w 0} {$w < $ways} {incr w} {
  set lowest_preferred [expr {$form(preferred,$w) & ~$below_preferred}]
  set lowest_candidate [expr {$form(candidate,$w) & ~$below_candidate}]
  set pick [expr {(($any_preferred & $lowest_preferred) | (~$any_preferred & $lowest_candidate)) & $sim_mask}]
  set below_preferred [expr {$below_preferred | $form(preferred,$w)}]
  set below_candidate [expr {$below_candidate | $form(candidate,$w)}]
  set seen $values([[lindex $victim_nets $w] getName])
  if {$seen == $pick} {
    puts "SPARSE u_select.b3_victim\[$w\] D: [[lindex $victim_nets $w] getName], the victim bit, true polarity"
  } elseif {$seen == (~$pick & $sim_mask)} {
    error "sparse_eco: u_select.b3_victim\[$w\] stores the victim bit inverted."
  } else {
    error "sparse_eco: the base rule does not explain u_select.b3_victim\[$w\] D."
  }
}

# ---- taps ----------------------------------------------------------

# The earliest form wins, since the busy table is the late arrival, and
# among equal nets the one driven nearest to the way's register.
foreach name $cone {
  set value $values($name)
  set inverse [expr {~$value & $sim_mask}]
  foreach key [array names form] {
    if {$form($key) == $value} {
      lappend matches($key) [list $name 0]
    } elseif {$form($key) == $inverse} {
      lappend matches($key) [list $name 1]
    }
  }
}

for {set w 0} {$w < $ways} {incr w} {
  set register_place [inst_center [register "u_select.b3_victim\[$w\]"]]
  set tap($w) ""
  foreach kind {busy free candidate preferred} {
    if {![info exists matches($kind,$w)]} {
      continue
    }
    set best ""
    foreach match $matches($kind,$w) {
      set net [$block findNet [lindex $match 0]]
      set span [distance [inst_center [[driver_of $net] getInst]] $register_place]
      if {$best eq "" || $span < [lindex $best 0]} {
        set best [list $span $net [lindex $match 1]]
      }
    }
    set tap($w) [list $kind [lindex $best 1] [lindex $best 2]]
    break
  }
  if {$tap($w) eq ""} {
    error "sparse_eco: no net of the victim cone carries the candidate of way $w."
  }
  lassign $tap($w) kind net inverted
  puts "SPARSE way $w tap: $kind[expr {$inverted ? " inverted" : ""}] on [$net getName]"
}

# ==================================================================
# Delta netlist
# ==================================================================

# The new logic is written over the tapped nets and synthesized alone.
# Each way's at-most-one test is made on the B2 and the B4 registers'
# present bits at their outputs and picked by the forwarding select, so
# that it stays off the path through the forwarding mux.

set ports {}
proc port {name net} {
  global ports port_nets
  lappend ports "  input  wire $name"
  set port_nets($name) $net
}

set body {}
port near_select_n [register_net u_correct.b2_near QN]
lappend body "  wire near_select_buffered_n;"
lappend body "  BUFx2_ASAP7_75t_L near_buffer (.A(near_select_n), .Y(near_select_buffered_n));"
lappend body "  wire near_select = ~near_select_buffered_n;"
port sparse_n ""

for {set w 0} {$w < $ways} {incr w} {
  set read_bits {}
  set near_bits {}
  for {set k 3} {$k >= 0} {incr k -1} {
    set bit [expr {$word_width * $w + [data_position [expr {$present_low + $k}]]}]
    port read_present_n_${w}_$k [register_net "u_correct.b2_word\[$bit\]" QN]
    port near_present_n_${w}_$k [register_net "u_update.b4_word\[$bit\]" QN]
    lappend read_bits read_present_n_${w}_$k
    lappend near_bits near_present_n_${w}_$k
  }
  port mask_n_$w [register_net "u_update.b4_mask\[$w\]" QN]
  port nru_$w [named_net "u_select.entry\[[expr {$entry_width * $w + $nru_bit}]\]"]
  port base_$w [lindex $victim_nets $w]

  lassign $tap($w) kind net inverted
  port tap_$w $net
  set factors [list sparse single_$w nru_$w]
  set term [expr {$inverted ? "~tap_$w" : "tap_$w"}]
  switch $kind {
    busy {
      port live_$w [captured_net "u_select.live\[$w\]" "u_select.b3_live\[$w\]"]
      port enabled_n_$w [register_net "u_cfg.way_en\[$w\]" QN]
      lappend factors live_$w ~enabled_n_$w "~($term)"
    }
    free {
      port live_$w [captured_net "u_select.live\[$w\]" "u_select.b3_live\[$w\]"]
      lappend factors live_$w "($term)"
    }
    candidate -
    preferred {
      lappend factors "($term)"
    }
  }
  if {$kind eq "preferred"} {
    set factors [lsearch -all -inline -not -exact $factors nru_$w]
  }

  lappend body "  wire \[3:0\] read_present_$w = ~{[join $read_bits {, }]};"
  lappend body "  wire \[3:0\] near_present_$w = ~{[join $near_bits {, }]};"
  lappend body "  wire read_single_$w = (read_present_$w & (read_present_$w - 4'd1)) == 4'd0;"
  lappend body "  wire near_single_$w = (near_present_$w & (near_present_$w - 4'd1)) == 4'd0;"
  lappend body "  wire single_$w = (near_select & ~mask_n_$w) ? near_single_$w : read_single_$w;"
  lappend body "  wire ready_$w = [join $factors { & }];"
}

set ready_bits {}
for {set w [expr {$ways - 1}]} {$w >= 0} {incr w -1} {
  lappend ready_bits ready_$w
}
lappend body "  wire sparse = ~sparse_n;"
lappend body "  wire \[[expr {$ways - 1}]:0\] ready = {[join $ready_bits {, }]};"
lappend body "  wire none_ready_raw = ~|ready;"
lappend body "  wire none_ready;"
lappend body "  BUFx4f_ASAP7_75t_L none_buffer (.A(none_ready_raw), .Y(none_ready));"

# The base pick is the latest input, so each way ends in one AO21 of its
# own beside its register, with the base pick on the AO21's first input.
# The select crosses all eight registers and gets a buffer of its own.
set outputs {}
for {set w 0} {$w < $ways} {incr w} {
  set lower [expr {$w == 0 ? "1'b0" : "|ready\[[expr {$w - 1}]:0\]"}]
  lappend outputs "  output wire victim_$w"
  lappend body "  wire pick_$w = ready_$w & ~($lower);"
  lappend body "  AO21x2_ASAP7_75t_L final_$w (.A1(base_$w), .A2(none_ready), .B(pick_$w), .Y(victim_$w));"
}

# ---- SPARSE and its read-back --------------------------------------

# BANK_CTRL is bank register 0. SPARSE is set by the bank's synchronous
# reset and loaded from data bit 1 by a BANK_CTRL write, and a BANK_CTRL
# read returns it in bit 1 of the read data register.
port reset_n [register_net rst_n_q QN]
port valid_n [register_net u_cfg.valid_q QN]
port write_n [register_net u_cfg.write_q QN]
port data_n [register_net "u_cfg.wdata_q\[1\]" QN]
port read_base [register_net "u_cfg.cfg_rdata\[1\]" D]
for {set k 0} {$k < 3} {incr k} {
  port address_n_$k [register_net "u_cfg.addr_q\[$k\]" QN]
}
lappend outputs "  output wire sparse_next" "  output wire read_next"
lappend body "  wire control = address_n_0 & address_n_1 & address_n_2 & ~valid_n;"
lappend body "  assign sparse_next = reset_n | (control & ~write_n ? ~data_n : sparse);"
lappend body "  assign read_next = read_base | (control & write_n & sparse);"

set delta_source $::env(RESULTS_DIR)/5_3_sparse_delta.v
set delta_netlist $::env(RESULTS_DIR)/5_3_sparse_delta_mapped.v
set stream [open $delta_source w]
puts $stream "module sparse_delta ("
puts $stream [join [concat $ports $outputs] ",\n"]
puts $stream ");"
puts $stream [join $body "\n"]
puts $stream "endmodule"
close $stream

# ---- synthesis of the delta ----------------------------------------

# The delta is mapped to the slow corner's libraries without the cells
# that synthesis of the bank bars, SLVT included, since repair brings
# SLVT in only where a path needs it.
set liberty_args {}
set blackbox_args {}
foreach lib $::env(SLOW_LIB_FILES) {
  if {[string match *fakeram* $lib]} {
    continue
  }
  append liberty_args " -liberty $lib"
  append blackbox_args "read_liberty -lib $lib; "
}
set dont_use_args ""
foreach pattern [concat $::env(DONT_USE_CELLS) *_ASAP7_75t_SL] {
  append dont_use_args " -dont_use $pattern"
}
exec yosys -q -l $::env(LOG_DIR)/5_3_sparse_delta.log -p "
  $blackbox_args
  read_verilog -sv $delta_source
  synth -flatten -top sparse_delta
  abc -script $::env(SCRIPTS_DIR)/abc_speed.script -D $::env(ABC_CLOCK_PERIOD_IN_PS) -constr $::env(OBJECTS_DIR)/abc.constr $liberty_args $dont_use_args
  opt_clean -purge
  write_verilog -noattr -noexpr -nohex -nodec $delta_netlist
" 2>@1

# ==================================================================
# New cells
# ==================================================================

set stream [open $delta_netlist]
set text [read $stream]
close $stream
if {[regexp {\n\s*assign\s} $text]} {
  error "sparse_eco: the delta netlist holds an assignment; only cells can be placed."
}

# ---- SPARSE flop ---------------------------------------------------

# It joins the clock leaf of u_select.b3_victim_any, which must be
# ungated: buffers and inverters only, back to the clock port.
set anchor [register u_select.b3_victim_any]
set leaf [[$anchor findITerm CLK] getNet]
set net $leaf
while {[$net getBTerms] eq ""} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "sparse_eco: clock net [$net getName] has no driver."
  }
  set inst [$driver getInst]
  set function [cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
  if {$function ni {{$v(A)} {~$v(A)}}} {
    error "sparse_eco: clock leaf [$leaf getName] is gated at [$inst getName]."
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
    }
  }
}
puts "SPARSE clock leaf [$leaf getName], ungated back to [[lindex [$net getBTerms] 0] getName]"

# The chain link cut is the one between two flops of that leaf, the
# second shifting straight from the first's QN, nearest to the anchor.
set anchor_place [inst_center $anchor]
set link ""
foreach iterm [$leaf getITerms] {
  set second [$iterm getInst]
  set scan_in [$second findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  set driver [driver_of [$scan_in getNet]]
  if {$driver eq "" || [[$driver getMTerm] getName] ne "QN"
      || [[[$driver getInst] findITerm CLK] getNet] ne $leaf} {
    continue
  }
  set first [$driver getInst]
  set span [expr {[distance [inst_center $first] $anchor_place] + [distance [inst_center $second] $anchor_place]}]
  if {$link eq "" || $span < [lindex $link 0]} {
    set link [list $span $first $second]
  }
}
if {$link eq ""} {
  error "sparse_eco: no scan link between two flops of [$leaf getName]."
}
lassign $link span first second
puts "SPARSE scan link [$first getName] -> [$second getName]"

set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] {u_cfg.sparse$_SDFFE_PN1P_}]
set sparse_net [odb::dbNet_create $block sparse_eco_sparse_n]
set sparse_next [odb::dbNet_create $block sparse_eco_sparse_next]
set port_nets(sparse_n) $sparse_net
set port_nets(sparse_next) $sparse_next
[$flop findITerm CLK] connect $leaf
[$flop findITerm D] connect $sparse_next
[$flop findITerm SE] connect [[$second findITerm SE] getNet]
[$flop findITerm SI] connect [[$second findITerm SI] getNet]
[$second findITerm SI] disconnect
[$second findITerm SI] connect $sparse_net
[$flop findITerm QN] connect $sparse_net

# ---- outputs to the registers --------------------------------------

proc move_d_pin {inst name} {
  global block port_nets
  set iterm [$inst findITerm D]
  set net [odb::dbNet_create $block sparse_eco_$name]
  $iterm disconnect
  $iterm connect $net
  set port_nets($name) $net
}

for {set w 0} {$w < $ways} {incr w} {
  move_d_pin [register "u_select.b3_victim\[$w\]"] victim_$w
}
move_d_pin [register "u_cfg.cfg_rdata\[1\]"] read_next

# ---- delta cells ---------------------------------------------------

set new_insts [list $flop]
foreach {match master name pins} [regexp -all -inline {\n\s*(\w+)\s+(\S+)\s*\(((?:\s*\.\w+\([^()]*\),?)+)\s*\);} $text] {
  set inst [odb::dbInst_create $block [$db findMaster $master] sparse_eco_[string trim $name _]]
  if {$inst eq "NULL"} {
    error "sparse_eco: cannot create $name of $master."
  }
  lappend new_insts $inst
  foreach {pin_match pin net_name} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    set net_name [string trim $net_name]
    if {![info exists port_nets($net_name)]} {
      set port_nets($net_name) [odb::dbNet_create $block sparse_eco_[string trim $net_name _]]
    }
    [$inst findITerm $pin] connect $port_nets($net_name)
  }
}
global_connect
eco_count "cells created"

# ==================================================================
# Placement
# ==================================================================

# Each new cell goes to the centre of the pins that it connects, new
# cells included, in a few passes. The tap buffer stays at its driver.
proc pin_places {inst} {
  global place
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[info exists place([$neighbour getName])]} {
        lappend points $place([$neighbour getName])
      } else {
        lappend points [inst_center $neighbour]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [$box xCenter] [$box yCenter]]
    }
  }
  return $points
}

# A cell that drives a base register stands beside it, and the tap
# buffer beside the driver of its tap.
proc fixed_place {inst} {
  global new_insts
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set neighbour [$load getInst]
      if {[lsearch -exact $new_insts $neighbour] < 0 && [[$neighbour getMaster] isSequential]} {
        return [inst_center $neighbour]
      }
    }
  }
  if {[$inst getName] eq "sparse_eco_near_buffer"} {
    return [inst_center [[driver_of [[$inst findITerm A] getNet]] getInst]]
  }
  return ""
}

foreach inst $new_insts {
  set place([$inst getName]) $anchor_place
  set fixed([$inst getName]) [fixed_place $inst]
}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_insts {
    set points [pin_places $inst]
    if {$fixed([$inst getName]) ne ""} {
      set points [list $fixed([$inst getName])]
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set place([$inst getName]) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# ---- room ----------------------------------------------------------

# Fill is removed only around the new cells' places, and base cells are
# locked while the new ones are legalized.
set margin_x [expr {round(2.5 * $dbu)}]
set margin_y [expr {round(0.6 * $dbu)}]
set removed 0
foreach inst [$block getInsts] {
  if {![physical_only $inst] || [$inst getPlacementStatus] ni {PLACED LOCKED}
      || ![string match *FILL* [[$inst getMaster] getName]] && ![string match *DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach new $new_insts {
    lassign $place([$new getName]) x y
    if {[$box xMax] > $x - $margin_x && [$box xMin] < $x + $margin_x
        && [$box yMax] > $y - $margin_y && [$box yMin] < $y + $margin_y} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "SPARSE fill: $removed cells removed around the new cells"

foreach inst $new_insts {
  set master [$inst getMaster]
  lassign $place([$inst getName]) x y
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Base cells are locked, so that only new cells move.
proc legalize {} {
  global block base_places
  set locked {}
  foreach inst [$block getInsts] {
    if {([physical_only $inst] || [dict exists $base_places [$inst getName]])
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
}

legalize
set farthest 0
foreach inst $new_insts {
  lassign $place([$inst getName]) x y
  set span [distance [inst_center $inst] [list $x $y]]
  set farthest [expr {max($farthest, $span)}]
}
puts [format "SPARSE legalization: new cells at most %.2f um from their places" [expr {double($farthest) / $dbu}]]
eco_count "after legalization"

# ---- sizing of the new logic ---------------------------------------

# Synthesis of the delta knows neither its wires nor its arrival times,
# so the new logic is sized and buffered here, with every base cell and
# net held. Base nets keep the parasitics extracted from their wires and
# the new nets are estimated from their places.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_base_final.spef
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells {sparse_eco_* u_cfg.sparse$*}]
unset_dont_touch [get_nets sparse_eco_*]
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
legalize
eco_count "after sizing"

# ==================================================================
# Proof
# ==================================================================

# The nine victim registers' next states, SPARSE's and the read data
# bit's are proved against synthesis of the changed RTL before routing.
# Both netlists are cut at their registers, which share names.
set eco_netlist $::env(RESULTS_DIR)/5_3_sparse_eco.v
write_verilog -remove_cells $physical $eco_netlist
set functional_args ""
set register_args ""
foreach lib $::env(SLOW_LIB_FILES) {
  if {[string match *SEQ* $lib] || [string match *fakeram* $lib]} {
    append register_args "read_liberty -lib $lib; "
  } else {
    append functional_args "read_liberty -ignore_miss_func $lib; "
  }
}
exec yosys -q -l $::env(LOG_DIR)/5_3_sparse_proof.log -p "
  $functional_args
  $register_args
  read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
  rename dir_bank gold
  read_verilog $eco_netlist
  rename dir_bank gate
  flatten gold gate
  expose -evert gold gate
  select -set proved o:u_select.b3_victim*.D o:u_cfg.sparse\$*.D o:u_cfg.cfg_rdata?1?\$*.D
  delete -output o:* @proved %d
  opt_clean -purge
  select -assert-count 11 gold/o:*
  select -assert-count 11 gate/o:*
  miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter
  sat -verify -prove-asserts miter
" 2>@1
puts "SPARSE proof: 11 register inputs equal synthesis of the changed RTL"

# ==================================================================
# Routing
# ==================================================================

set changed 0
set altered 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
    if {[dict get $lengths $name] != [wire_length $net]} {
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
puts "SPARSE routing: $changed nets to route"
if {$altered > 0} {
  error "sparse_eco: $altered unchanged nets lost part of their wires before detailed routing."
}
global_route -end_incremental

set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/5_3_sparse_drc.rpt
detailed_route -output_drc $drc_report {*}$arguments -verbose 1
if {![design_is_routed]} {
  error "sparse_eco: the design has unrouted nets after detailed routing."
}
set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
puts "SPARSE detailed route: $violations violations"
eco_count "after routing"

# ==================================================================
# Result
# ==================================================================

filler_placement -prefix SPARSE_FILL_ $::env(FILL_CELLS)
check_placement
global_connect
eco_count "after fill"
write_db $::env(RESULTS_DIR)/5_3_sparse_eco.odb
write_db $::env(RESULTS_DIR)/5_route.odb
