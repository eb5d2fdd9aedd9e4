# ============================================================================
# cts_finish.tcl             Spine and SRAM clocks joined, timing repaired
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock spine
# ----------------------------------------------------------------------------

if {$::spine_input ne {}} {
  lassign $::spine_input spine_name root_name
  set spine [$block findInst $spine_name]
  $spine setDoNotTouch 0
  [$spine findITerm A] connect [$block findNet $root_name]
  $spine setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Nets from a leaf buffer up through the tree's buffers to the net that
# the tree was built on
proc tree_path {net} {
  set path [list [$net getName]]
  for {set level 0} {$level < 64} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $path }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $path }
    set net [[$inst findITerm A] getNet]
    lappend path [$net getName]
  }
  utl::error FLW 953 "clock tree deeper than 64 levels at [lindex $path 0]"
}

# Leaf buffers of each original clock net, with their places
set originals [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 2}]]
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf* [$net getName]]} continue
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  foreach name [tree_path $net] {
    if {$name in $originals} {
      dict lappend leaves $name [list $net $x $y]
      break
    }
  }
}
dict for {name found} $leaves {
  utl::info FLW 955 "[llength $found] tree leaves below $name"
}

foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {![dict exists $leaves $net_name]} {
    # A net without a tree, such as one clock gate's output
    $iterm connect [$block findNet $net_name]
    continue
  }
  set best {}
  set best_distance {}
  foreach leaf [dict get $leaves $net_name] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 954 "$inst_name/$pin_name on [$best getName], [expr {$best_distance / 1000.0}] um away"
}

# Level-specific clock work, such as the top's offset to its partitions
if {[info exists ::env(CLOCK_FINISH_TCL)]} {
  source $::env(CLOCK_FINISH_TCL)
}

# ----------------------------------------------------------------------------
# Timing repair against the built tree
# ----------------------------------------------------------------------------

# The port budgets follow the tree's mean arrival, so the constraints are
# read again now that it exists.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  source $::env(CLOCK_BALANCE_TCL)
}

# Scan order by clock leaf and the scan enable tree, ahead of repair
if {[info exists ::env(SCAN_REORDER_TCL)]} {
  source $::env(SCAN_REORDER_TCL)
}
if {[info exists ::env(SCAN_ENABLE_TCL)]} {
  source $::env(SCAN_ENABLE_TCL)
  detailed_placement
  estimate_parasitics -placement
}

# Split clock gates share their enable, whose net then needs buffering
if {[info exists ::env(CTS_REPAIR_DESIGN)]} {
  repair_design
  detailed_placement
  estimate_parasitics -placement
}

report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# The platform bars the HB delay cells with every *xp* cell. Hold repair
# here sees setup at both corners, so a delay cell goes only where SS setup
# allows it, and one covers what takes several BUFx2 (7,660 hold buffers
# in run s10).
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}

# A level may restrict repair to setup (REPAIR_AFTER_CTS = -setup)
if {[info exists ::env(REPAIR_AFTER_CTS)]} {
  repair_timing_helper {*}$::env(REPAIR_AFTER_CTS)
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
