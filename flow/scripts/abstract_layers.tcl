# ------------------------------------------------------------------
# abstract_layers.tcl   abstract open to the top on its shared layer
# ------------------------------------------------------------------

# The abstract writer obstructs every layer that holds a shape, so the
# bank's M6 supply straps closed M6 over the whole bank, and the top had
# no east-west layer over the banks at all. The bank's signals use the
# shared layer (TOP_SHARED_LAYER) only up to the top of its macro row and
# keep-out, so the obstruction on that layer is cut back to that line,
# after a check that no signal wire of the bank crosses it. The supply
# straps stay as pins.

# A level that shares no layer with the one above keeps its abstract.
if {![info exists ::env(TOP_SHARED_LAYER)]} {
  puts "Abstract obstructions kept: no layer shared with the level above"
  return
}

set stem [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stem.odb
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set shared $::env(TOP_SHARED_LAYER)

# ---- the line ------------------------------------------------------

source $::env(FLOW_SCRIPTS)/macro_row_line.tcl
set line [macro_row_line $block]

# ---- signal wires across it ----------------------------------------

set path_itr [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set shape    [odb::dbWirePathShape]
set across   0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $shape]} {
      if {[[$shape cget -layer] getName] eq $shared && [[$shape cget -shape] yMax] > $line} {
        incr across
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $shared} {
        incr across
      }
    }
  }
}
if {$across > 0} {
  error "abstract_layers: $across signal shapes on $shared above [expr {$line / double($dbu)}] um, abstract left as written"
}

# ---- obstruction cut back ------------------------------------------

set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
set stream [open $lef_file]
set lines [split [read $stream] "\n"]
close $stream

set top [format "%.3f" [expr {$line / double($dbu)}]]
set kept {}
set in_obs 0
set layer ""
set cut 0
foreach text $lines {
  set words [string trim $text " ;"]
  if {$words eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $words eq "END"} {
    set in_obs 0
  }
  if {$in_obs && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
  }
  if {$in_obs && $layer eq $shared && [lindex $words 0] eq "RECT"} {
    lassign [lrange $words 1 4] x0 y0 x1 y1
    if {$y0 >= $top} {
      continue
    }
    set text [format "     RECT  %s %s %s %s ;" $x0 $y0 $x1 [expr {min($y1, $top)}]]
    incr cut
  }
  lappend kept $text
}
if {$cut == 0} {
  error "abstract_layers: no obstruction on $shared in $lef_file"
}

set stream [open $lef_file w]
puts -nonewline $stream [join $kept "\n"]
close $stream
puts "Abstract obstruction on $shared cut back to $top um: no signal wire of the bank above it"
