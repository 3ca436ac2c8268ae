# ------------------------------------------------------------------
# slice_regions.tcl   north spine fence for the request side
# ------------------------------------------------------------------

# Requests enter at the north pins and leave through the north edges of
# the banks, so the ingress, the request queues, the north spine
# registers, the configuration decoder and the response generator are
# fenced into the north spine. Everything else stays outside it, in the
# south spine beside the register files.

set block [ord::get_db_block]
set north_units {^u_ingress\. ^g_bank\[[0-9]+\]\.u_request_queue\. ^g_bank\[[0-9]+\]\.u_spine_north\.
                 ^u_cfg_decoder\. ^u_response_gen\.}

# ---- sides of registers and pins -----------------------------------

# A flat netlist keeps the unit in the names of its flops alone. A gate
# takes the side of the registers and pins that its output reaches
# through other gates, and joins the fence only when all of them are
# north. The sides found so far are kept in a global table, because ORFS
# sources this file inside a procedure.
proc register_side {inst north_units} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $north_units {
    if {[regexp $pattern $name]} {
      return north
    }
  }
  return south
}

proc is_register {master} {
  return [expr {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]}]
}

proc gate_sides {inst north_units} {
  upvar #0 gate_side_table table
  set name [$inst getName]
  if {[dict exists $table $name]} {
    return [dict get $table $name]
  }
  dict set table $name {}
  set found {}
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend found [expr {[string match ring_* [$bterm getName]] ? "north" : "south"}]
    }
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal] || $sink eq $inst} {
        continue
      }
      if {[[$sink getMaster] isBlock]} {
        lappend found [expr {[regexp {^(req|cfg)_} [[$iterm getMTerm] getName]] ? "north" : "south"}]
      } elseif {[is_register [$sink getMaster]]} {
        lappend found [register_side $sink $north_units]
      } else {
        lappend found {*}[gate_sides $sink $north_units]
      }
    }
  }
  set found [lsort -unique $found]
  dict set table $name $found
  return $found
}

set ::gate_side_table [dict create]
set members {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[is_register $master]} {
    set side [register_side $inst $north_units]
  } else {
    set side [gate_sides $inst $north_units]
  }
  if {$side eq "north"} {
    lappend members $inst
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
}

# ---- fence ---------------------------------------------------------

# The fence spans the slice above the banks' keep-out.
set core [$block getCoreArea]
set bank_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dir_bank"} {
    set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
  }
}
set bottom [expr {$bank_top + round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]

set region [odb::dbRegion_create $block north_spine]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] $bottom [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region north_spine]
foreach inst $members {
  $group addInst $inst
}
set fence_area [expr {double([$core dx]) * ([$core yMax] - $bottom)}]
puts [format "North spine fence: %d cells, %.0f um2 in %.0f um2 (%.0f%%)" [llength $members] \
  [expr {$area / 1e6}] [expr {$fence_area / 1e6}] [expr {100.0 * $area / $fence_area}]]
