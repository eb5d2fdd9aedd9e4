# ============================================================================
# top_cells_west.tcl         Top cells inside partition outlines moved west
# ============================================================================

# Global placement starts every cell at the core centre, inside u_stripe1,
# and stops at 10% overflow, so a few hundred top cells stay inside
# u_stripe0's outline. The legalizer takes each to the nearest free rows,
# which for cells past the outline's middle are those of the channel east
# of u_stripe0 (run t14: 30 cells, and 21 nets over the partition's
# blocked M2 and M4). Such cells are moved to the top region's east edge
# at their own height before repair and legalization. Cells that connect
# to another partition, such as the ties of the far ends' unused inputs,
# stay where they are.

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set x_edge [expr {round($::env(TOP_REGION_UM) * $units)}]

set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_stripe* [$inst getName]]} {
    lappend outlines [$inst getBBox]
  }
}

proc inside_any {boxes x y} {
  foreach box $boxes {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
  }
  return 0
}

proc reaches_east {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {[[$owner getMaster] isBlock] && [$owner getName] ne "u_stripe0"} { return 1 }
    }
  }
  return 0
}

set moved 0
set distance 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced] || [$inst getGroup] ne "NULL"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {![inside_any $outlines $x $y] || [reaches_east $inst]} continue

  set west [expr {$x_edge - [$master getWidth]}]
  set distance [expr {$distance + ([$box xMin] - $west) / double($units)}]
  $inst setLocation $west [$box yMin]
  incr moved
}

utl::info FLW 1051 [format "%d top cells moved from partition outlines to x = %.1f um, %.0f um in all" \
  $moved [expr {$x_edge / double($units)}] $distance]
