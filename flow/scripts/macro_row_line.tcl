# ------------------------------------------------------------------
# macro_row_line.tcl   top of a bank's macro row and keep-out
# ------------------------------------------------------------------

# The bank's signals use TOP_SHARED_LAYER only below this line, and the
# top has the layer above it.
proc macro_row_line {block} {
  set line [[$block getDieArea] yMin]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set keep_out [expr {[$inst getHalo] eq "NULL" ? 0 : [[$inst getHalo] yMax]}]
    set line [expr {max($line, [[$inst getBBox] yMax] + $keep_out)}]
  }
  return $line
}
