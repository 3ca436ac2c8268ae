# ------------------------------------------------------------------
# flat_timing.tcl   flat slice timing, one mode and corner
# ------------------------------------------------------------------

# Run in sta by flat_timing.py, which sets FLAT_* in the environment.
# The bank netlist is read once and linked under every bank instance,
# so the paths through the banks' port registers are timed flat.

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# A bank instance that the netlist did not fill stays a black box.
foreach instance $::env(FLAT_INSTANCES) {
  puts "INSTANCE $instance [llength [get_cells -quiet $instance/*]]"
}

# ---- parasitics ----------------------------------------------------

if {$::env(FLAT_SPEF) ne ""} {
  read_spef $::env(FLAT_SPEF)
}
foreach {instance spef} $::env(FLAT_INSTANCE_SPEFS) {
  read_spef -path $instance $spef
}

# The port delays count from the mean clock arrival of the built tree.
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ---- bank macro derates --------------------------------------------

# The slice's SDC derates only the top's register files. The banks'
# SRAMs take the derates that the bank's SDC of the same mode gives
# them, read from that file so that the figure stands in one place.
if {$::env(FLAT_INSTANCE_SDC) ne ""} {
  set stream [open $::env(FLAT_INSTANCE_SDC)]
  set command ""
  foreach line [split [read $stream] \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^\s*set_timing_derate\s.*\[get_lib_cells\s} $command]} {
      eval $command
      puts "DERATE [string trim $command]"
    }
    set command ""
  }
  close $stream
}

# ---- netlist queries -----------------------------------------------

proc pin_net {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return [sta::Term_net [sta::Pin_term $pin]]
  }
  return [sta::Pin_net $pin]
}

proc liberty_cell {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return ""
  }
  set cell [sta::Instance_liberty_cell [sta::Pin_instance $pin]]
  return [expr {$cell eq "NULL" ? "" : $cell}]
}

proc is_buffer_or_inverter {cell} {
  expr {$cell ne "" && ([sta::LibertyCell_is_buffer $cell] || [sta::LibertyCell_is_inverter $cell])}
}

proc input_pins {instance} {
  set pins {}
  foreach pin [get_pins -of_objects $instance] {
    if {[sta::pin_direction $pin] eq "input"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc output_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[sta::pin_direction $pin] eq "output"} {
      return $pin
    }
  }
  return ""
}

proc single_driver {pin} {
  set net [pin_net $pin]
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}

# Roles of a cell's arcs from one input port to one output port.
proc arc_roles {cell from to} {
  set roles {}
  foreach set [sta::LibertyCell_timing_arc_sets $cell] {
    if {[get_name [sta::TimingArcSet_from $set]] eq $from && [get_name [sta::TimingArcSet_to $set]] eq $to} {
      lappend roles [sta::TimingArcSet_role $set]
    }
  }
  return $roles
}

# Clock edges on which a register or latch launches, from its Liberty.
set launch_edges [dict create]
proc launch_edges {cell} {
  global launch_edges
  set name [get_name $cell]
  if {![dict exists $launch_edges $name]} {
    set edges {}
    foreach set [sta::LibertyCell_timing_arc_sets $cell] {
      if {[sta::TimingArcSet_role $set] in {{Reg Clk to Q} {Latch En to Q}}} {
        foreach arc [sta::TimingArcSet_timing_arcs $set] {
          lappend edges [sta::TimingArc_from_edge_name $arc]
        }
      }
    }
    dict set launch_edges $name [lsort -unique $edges]
  }
  return [dict get $launch_edges $name]
}

# ---- clock gates held open -----------------------------------------

# OpenSTA passes no rising edge through an integrated clock gate whose
# enable or test pin is held at 1, because that value switches off the
# cell's unconditional clock arc, so the registers behind it go untimed.
# Case analysis that holds such a pin through buffers and inverters is
# therefore moved onto the other loads of its tree. Generated clocks at
# the gate outputs are not used, since sta 3.1 hung on one made
# -combinational and crashed on one made -divide_by 1.
set gates [get_cells -hierarchical -quiet -filter "is_clock_gate == 1" *]
set held {}
foreach gate $gates {
  foreach pin [input_pins $gate] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held $pin
    }
  }
}

set sources [dict create]
foreach pin $held {
  set at $pin
  while {[sta::pin_case_logic_value $at] ni {0 1}} {
    set driver [single_driver $at]
    if {$driver eq "" || [sta::Pin_is_top_level_port $driver]} {
      set at $driver
      break
    }
    set instance [sta::Pin_instance $driver]
    set inputs [input_pins $instance]
    if {![is_buffer_or_inverter [liberty_cell $driver]] || [llength $inputs] != 1} {
      set at ""
      break
    }
    set at [lindex $inputs 0]
  }
  if {$at ne "" && [sta::pin_case_logic_value $at] in {0 1}} {
    dict lappend sources $at $pin
  }
}

dict for {source gate_pins} $sources {
  set value [sta::pin_case_logic_value $source]
  set kept_off [dict create]
  foreach pin $gate_pins {
    dict set kept_off $pin 1
  }
  set loads {}
  set front [list $source $value]
  if {![sta::Pin_is_top_level_port $source] && [sta::pin_direction $source] eq "input"} {
    set cell [liberty_cell $source]
    if {![is_buffer_or_inverter $cell]} {
      continue
    }
    set front [list [output_pin [sta::Pin_instance $source]] [expr {[sta::LibertyCell_is_inverter $cell] ? 1 - $value : $value}]]
  }
  while {[llength $front] > 0} {
    set next {}
    foreach {driver level} $front {
      foreach load [sta::net_load_pins [pin_net $driver]] {
        set cell [liberty_cell $load]
        if {[is_buffer_or_inverter $cell]} {
          set inverted [sta::LibertyCell_is_inverter $cell]
          lappend next [output_pin [sta::Pin_instance $load]] [expr {$inverted ? 1 - $level : $level}]
        } elseif {![dict exists $kept_off $load]} {
          lappend loads $load $level
        }
      }
    }
    set front $next
  }
  unset_case_analysis $source
  foreach level {0 1} {
    set pins {}
    foreach {load load_level} $loads {
      if {$load_level == $level} {
        lappend pins $load
      }
    }
    if {[llength $pins] > 0} {
      set_case_analysis $level $pins
    }
  }
  puts "MOVED [get_full_name $source] [llength $gate_pins] [expr {[llength $loads] / 2}]"
}

# ---- results -------------------------------------------------------

# Only drivers with loads need parasitics. Clock tree load cells and
# unused ports have none and are listed by the report all the same.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set unannotated 0
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "unannotated $name"
    incr unannotated
  }
}
puts "UNANNOTATED $unannotated"

report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1

# ---- unclocked registers -------------------------------------------

# A clock gate that passes only the falling edge leaves its registers
# in the clock network, so check_setup neither calls them unclocked nor
# lists the inputs that registers outside the gate drive. Each register
# must see its clock on the edge that it launches on.
proc clock_cause {pin} {
  set at $pin
  while {1} {
    set driver [single_driver $at]
    if {$driver eq ""} {
      return "clock pin without a single driver"
    }
    if {[sta::Pin_is_top_level_port $driver]} {
      if {[get_property $driver clocks] eq ""} {
        return "clocked from port [get_full_name $driver], which carries no clock"
      }
      return "clocked from port [get_full_name $driver] without its launch edge"
    }
    set instance [sta::Pin_instance $driver]
    set cell [liberty_cell $driver]
    if {[is_buffer_or_inverter $cell]} {
      set at [lindex [input_pins $instance] 0]
      continue
    }
    if {[get_property $instance is_clock_gate]} {
      foreach input [input_pins $instance] {
        if {[sta::pin_sim_logic_value $input] eq "1"} {
          return "behind a clock gate with [get_name [sta::Pin_liberty_port $input]] held at 1"
        }
      }
    }
    set clock_input ""
    foreach input [input_pins $instance] {
      set roles [arc_roles $cell [get_name [sta::Pin_liberty_port $input]] [get_name [sta::Pin_liberty_port $driver]]]
      if {{Reg Clk to Q} in $roles || {Latch En to Q} in $roles} {
        return "clocked from a register output"
      }
      if {"combinational" in $roles && [get_property $input clocks] ne ""} {
        set clock_input $input
      }
    }
    if {$clock_input eq ""} {
      return "clocked through logic that no clock reaches"
    }
    set at $clock_input
  }
}

set unclocked [dict create]
set cause_of [dict create]
set registers 0
foreach pin [all_registers -clock_pins] {
  set edges [launch_edges [liberty_cell $pin]]
  if {$edges eq ""} {
    continue
  }
  incr registers
  set clocked 0
  if {[get_property $pin clocks] ne ""} {
    foreach edge $edges {
      set arrival [get_property $pin arrival_max_$edge]
      if {[string is double -strict $arrival] && ![string match -nocase *inf* $arrival]} {
        set clocked 1
      }
    }
  }
  if {!$clocked} {
    set cause [clock_cause $pin]
    dict lappend unclocked $cause [get_full_name $pin]
    dict set cause_of [get_full_name [sta::Pin_instance $pin]] $cause
  }
}
puts "REGISTERS $registers"
dict for {cause pins} $unclocked {
  puts "UNCLOCKED [llength $pins] [lindex $pins 0] $cause"
}

# ---- unconstrained endpoints ---------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
puts $listing

# The fan-in of each endpoint off an unclocked register is traced for
# its cause, up to a bound that keeps a broken run within minutes.
set classes [dict create]
set listed 0
set traces 0
foreach line [split $listing \n] {
  if {[regexp {unconstrained endpoints?\.$} $line]} {
    set listed 1
    continue
  }
  if {!$listed || ![regexp {^\s+(\S+)$} $line -> name]} {
    set listed 0
    continue
  }
  set pin [lindex [get_pins -quiet $name] 0]
  if {$pin eq ""} {
    set pin [sta::get_port_pin [get_ports $name]]
    set kind "output port"
  } else {
    set owner [get_full_name [sta::Pin_instance $pin]]
    if {[dict exists $cause_of $owner]} {
      dict lappend classes "input of a register [dict get $cause_of $owner]" $name
      continue
    }
    set kind "input"
  }
  set class "$kind with no clocked path"
  if {[incr traces] > 500} {
    dict lappend classes "$kind with no clocked path, not traced" $name
    continue
  }
  foreach start [get_fanin -to $pin -flat -startpoints_only] {
    set start_owner [expr {[sta::Pin_is_top_level_port $start] ? "" : [get_full_name [sta::Pin_instance $start]]}]
    if {[dict exists $cause_of $start_owner]} {
      set class "$kind fed by a register [dict get $cause_of $start_owner]"
      break
    }
  }
  dict lappend classes $class $name
}
dict for {class pins} $classes {
  puts "UNCONSTRAINED [llength $pins] [lindex $pins 0] $class"
}

foreach {side word} {max SETUP min HOLD} {
  set worst [expr {1e12 * [sta::worst_slack_cmd $side]}]
  set total [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
  puts [format "%s %.2f %.2f" $word $worst $total]
}
