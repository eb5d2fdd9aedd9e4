# ============================================================================
# scan_reorder.tcl           Scan segments reordered by clock-tree leaf
# ============================================================================

# Each segment keeps its flops, its port buffer and its lockup latch. Its
# last flop stays last, so the latch keeps its clock and its place.

set block [ord::get_db_block]

# Clock leaves far apart in the tree see the on-chip variation of every
# level below the net they share, and that counts against hold. The group
# order adds SCAN_TREE_WEIGHT um per such level to the distance between
# two groups. At 0 the groups are ordered by distance alone.
set ::tree_weight 0.0
if {[info exists ::env(SCAN_TREE_WEIGHT)]} {
  set ::tree_weight [expr {$::env(SCAN_TREE_WEIGHT) * [$block getDbUnitsPerMicron]}]
}
set ::tree_paths {}

# ----------------------------------------------------------------------------
# Segment walk
# ----------------------------------------------------------------------------

# Scan inputs and lockup latch inputs on a net, through buffers that the
# placement repair put on flop outputs
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend loads $iterm
    } elseif {[string match scan_*_lockup [$inst getName]] && $pin eq "D"} {
      lappend loads $iterm
    } elseif {[string match BUF* $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_loads $output]
      }
    }
  }
  return $loads
}

# A net that reaches the output port named port, directly or through
# buffers
proc scan_reaches_port {net port depth} {
  if {$port eq "" || $depth > 8} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [scan_reaches_port $output $port [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}

# A segment is given by the net into its first scan input (head), the
# point that its order starts from, and its end: a lockup latch, or an
# output port that the last flop reaches (the top's return legs). Each
# level describes its segments in ::scan_specs, a dict by segment name of
# dicts with the keys head, start, latch, latch_leaf and port; with
# latch_leaf the latch must hang on its last flop's leaf. The partition's
# are found by name below, where the level has not given its own (a
# procedure scan_level_specs).
proc scan_walk {name} {
  set spec  [dict get $::scan_specs $name]
  set net   [dict get $spec head]
  set latch [dict get $spec latch]
  set port  [dict get $spec port]
  set flops {}
  set seen  {}
  while 1 {
    set loads [scan_loads $net]
    if {$latch eq "NULL" && [llength $loads] == 0 && [llength $flops] > 0 && [scan_reaches_port $net $port 0]} break
    if {[llength $loads] != 1} {
      utl::error FLW 1002 "segment $name: [$net getName] feeds [llength $loads] scan inputs after [llength $flops] flops"
    }
    set inst [[lindex $loads 0] getInst]
    if {$inst eq $latch} break
    if {[dict exists $seen [$inst getName]]} {
      utl::error FLW 1003 "segment $name visits [$inst getName] twice"
    }
    dict set seen [$inst getName] 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 1004 "segment $name ends at [$inst getName], which drives no net"
    }
  }
  return $flops
}

proc leaf_changes {flops} {
  set changes 0
  set previous {}
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne {} && $leaf ne $previous} { incr changes }
    set previous $leaf
  }
  return $changes
}

proc scan_length {flops} {
  set length 0
  set previous {}
  foreach flop $flops {
    set point [$flop getLocation]
    if {$previous ne {}} { incr length [distance $previous $point] }
    set previous $point
  }
  return $length
}

# Net that a leaf's buffers hang from: the clock port or a clock gate
proc clock_root {net} {
  for {set level 0} {$level < 64} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 1017 "clock tree deeper than 64 levels above [$net getName]"
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Cost of a step between groups {x y leaf}
proc step {a b} {
  expr {[distance $a $b] + $::tree_weight * [tree_levels [lindex $a 2] [lindex $b 2]]}
}

# Nets from a leaf up to the clock port, through buffers and clock gates
proc leaf_ancestry {net} {
  if {[dict exists $::tree_paths $net]} { return [dict get $::tree_paths $net] }
  set leaf $net
  set path [list $net]
  for {set level 0} {$level < 64} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
    lappend path $net
  }
  dict set ::tree_paths $leaf $path
  return $path
}

# Tree levels between two leaves, up from each to the net they share
proc tree_levels {a b} {
  if {$a eq {} || $b eq {} || $a eq $b} { return 0 }
  set up_a [leaf_ancestry $a]
  set up_b [leaf_ancestry $b]
  set index_b 0
  foreach net $up_b {
    set index_a [lsearch -exact $up_a $net]
    if {$index_a >= 0} { return [expr {$index_a + $index_b}] }
    incr index_b
  }
  return [expr {[llength $up_a] + [llength $up_b]}]
}

# Every segment walks to its latch through exactly the planned flops, the
# latch is on the last flop's clock, and synchronizer stages are adjacent.
proc scan_check {plan} {
  set total 0
  set seen  {}
  dict for {name planned} $plan {
    set walked [scan_walk $name]
    if {[llength $walked] != [llength $planned]} {
      utl::error FLW 1005 "segment $name walks [llength $walked] flops, [llength $planned] planned"
    }
    foreach flop $walked expected $planned {
      if {$flop ne $expected} {
        utl::error FLW 1006 "segment $name has [$flop getName] where [$expected getName] is planned"
      }
      if {[dict exists $seen [$flop getName]]} {
        utl::error FLW 1007 "[$flop getName] sits in two segments"
      }
      dict set seen [$flop getName] 1
    }
    set latch [dict get $::scan_specs $name latch]
    if {$latch ne "NULL" && [dict get $::scan_specs $name latch_leaf]
        && [[$latch findITerm CLK] getNet] ne [[[lindex $walked end] findITerm CLK] getNet]} {
      utl::error FLW 1008 "lockup latch of $name is off the leaf of its last flop"
    }
    set position {}
    set index 0
    foreach flop $walked {
      dict set position [$flop getName] $index
      incr index
    }
    dict for {first second} $::sync_pairs {
      if {![dict exists $position $first]} continue
      if {![dict exists $position $second] || [dict get $position $second] != [dict get $position $first] + 1} {
        utl::error FLW 1009 "synchronizer $first is not followed by $second in $name"
      }
    }
    incr total [llength $walked]
  }
  return $total
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

# A first stage keeps its second stage right behind it, as in the top's
# stitching, so that no segment enters a synchronizer from another flop.
set ::sync_pairs {}
set sync_firsts  {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![string match *.stage1_q* [$inst getName]]} continue
  set followers {}
  foreach load [[[$inst findITerm QN] getNet] getITerms] {
    set cell [$load getInst]
    set master [[$cell getMaster] getName]
    if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
      lappend followers $cell
    } elseif {[regexp {^(BUF|INV)} $master] && [[$load getMTerm] getName] eq "A"} {
      foreach next [[[$cell findITerm Y] getNet] getITerms] {
        if {[[$next getMTerm] getName] eq "D" && [string match SDFH* [[[$next getInst] getMaster] getName]]} {
          lappend followers [$next getInst]
        }
      }
    }
  }
  if {[llength $followers] != 1} {
    utl::error FLW 1010 "synchronizer [$inst getName] feeds [llength $followers] flops"
  }
  dict set ::sync_pairs [$inst getName] [[lindex $followers 0] getName]
  dict set sync_firsts [[lindex $followers 0] getName] [$inst getName]
}

# ----------------------------------------------------------------------------
# Segments as stitched
# ----------------------------------------------------------------------------

if {[llength [info procs ::scan_level_specs]]} {
  scan_level_specs
} else {
  set ::scan_specs {}
  foreach inst [$block getInsts] {
    if {![regexp {^(scan_(east|west)[0-9]+)_in_buffer$} [$inst getName] -> name]} continue
    set latch [$block findInst "${name}_lockup"]
    if {$latch eq "NULL"} {
      utl::error FLW 1001 "segment $name has no port buffer or lockup latch"
    }
    dict set ::scan_specs $name [dict create head [[$inst findITerm Y] getNet] \
                                   start [$inst getLocation] latch $latch latch_leaf 1 port ""]
  }
}
set names [lsort -dictionary [dict keys $::scan_specs]]
if {$names eq {}} {
  utl::error FLW 1011 "no scan segments to reorder"
}

set stitched {}
foreach name $names {
  dict set stitched $name [scan_walk $name]
}

# ----------------------------------------------------------------------------
# Order by leaf
# ----------------------------------------------------------------------------

set plan     {}
set report   {}
set before   0
set after    0
set rewired  0
set shifted  0
set removed  0
set rehung   0
set length_before 0
set length_after  0

foreach name $names {
  set flops [dict get $stitched $name]
  set start [dict get $::scan_specs $name start]

  # Units of one flop, or a synchronizer's two stages
  set members {}
  foreach flop $flops { dict set members [$flop getName] $flop }
  set units {}
  foreach flop $flops {
    set flop_name [$flop getName]
    if {[dict exists $::sync_pairs $flop_name]} {
      set second [dict get $::sync_pairs $flop_name]
      if {[dict exists $members $second]} {
        lappend units [list $flop [dict get $members $second]]
        continue
      }
    }
    if {[dict exists $sync_firsts $flop_name]} {
      if {[dict exists $members [dict get $sync_firsts $flop_name]]} continue
    }
    lappend units [list $flop]
  }

  # The unit that holds the last flop stays last
  set last_unit {}
  foreach unit $units {
    if {[lindex $unit end] eq [lindex $flops end]} { set last_unit $unit }
  }
  if {$last_unit eq {}} {
    utl::error FLW 1012 "segment $name ends inside a synchronizer"
  }

  # Groups by leaf net, with centroids
  set groups {}
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend groups $leaf $unit
  }
  set last_leaf [[[lindex $last_unit 0] findITerm CLK] getNet]
  set centroid {}
  dict for {leaf members_of_leaf} $groups {
    set sum_x 0
    set sum_y 0
    foreach unit $members_of_leaf {
      lassign [[lindex $unit 0] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set size [llength $members_of_leaf]
    dict set centroid $leaf [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] $leaf]
  }
  lappend start {}

  # Group path from the port buffer by nearest neighbour, then 2-opt, with
  # the last flop's group held at the end
  set open  [lsearch -all -inline -not -exact [dict keys $groups] $last_leaf]
  set path  {}
  set point $start
  while {[llength $open] > 0} {
    set best {}
    foreach leaf $open {
      set d [step $point [dict get $centroid $leaf]]
      if {$best eq {} || $d < $best_distance} {
        set best $leaf
        set best_distance $d
      }
    }
    lappend path $best
    set open  [lsearch -all -inline -not -exact $open $best]
    set point [dict get $centroid $best]
  }
  set points [list $start]
  foreach leaf $path { lappend points [dict get $centroid $leaf] }
  lappend points [dict get $centroid $last_leaf]
  set count [llength $path]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $count} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        set a [lindex $points [expr {$i - 1}]]
        set b [lindex $points $i]
        set c [lindex $points $j]
        set d [lindex $points [expr {$j + 1}]]
        if {[step $a $c] + [step $b $d] < [step $a $b] + [step $c $d] - 1e-6} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set path   [lreplace $path [expr {$i - 1}] [expr {$j - 1}] \
                        {*}[lreverse [lrange $path [expr {$i - 1}] [expr {$j - 1}]]]]
          set improved 1
        }
      }
    }
  }
  lappend path $last_leaf

  # Units of each group by nearest neighbour from the flop before
  set order {}
  set point $start
  foreach leaf $path {
    set open [dict get $groups $leaf]
    if {$leaf eq $last_leaf} {
      set open [lsearch -all -inline -not -exact $open $last_unit]
    }
    while {[llength $open] > 0} {
      set best {}
      foreach unit $open {
        set d [distance $point [[lindex $unit 0] getLocation]]
        if {$best eq {} || $d < $best_distance} {
          set best $unit
          set best_distance $d
        }
      }
      lappend order {*}$best
      set open  [lsearch -all -inline -not -exact $open $best]
      set point [[lindex $best end] getLocation]
    }
  }
  lappend order {*}$last_unit
  dict set plan $name $order

  # Scan inputs reconnected in the new order
  set previous [dict get $::scan_specs $name head]
  set index 0
  foreach flop $order {
    set scan_in [$flop findITerm SI]
    set old_net [$scan_in getNet]
    if {$old_net ne $previous} {
      $scan_in disconnect
      $scan_in connect $previous
      incr rewired
      # A repair buffer that fed this scan input alone is left without loads
      set driver [$old_net getFirstOutput]
      if {$driver ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set cell [$driver getInst]
        if {[string match BUF* [[$cell getMaster] getName]] && ![string match scan_* [$cell getName]]
            && ![$cell isDoNotTouch]} {
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $old_net
          incr removed
        }
      }
    }
    if {$flop ne [lindex $flops $index]} { incr shifted }
    set previous [[$flop findITerm QN] getNet]
    incr index
  }

  # The tree builder may have put the latch on another leaf of the same
  # clock. It goes onto its last flop's leaf, which gives the latch exactly
  # the half cycle behind that flop.
  set latch [dict get $::scan_specs $name latch]
  if {$latch ne "NULL" && [dict get $::scan_specs $name latch_leaf]} {
    set latch_pin [$latch findITerm CLK]
    set last_clock [[[lindex $order end] findITerm CLK] getNet]
    if {[$latch_pin getNet] ne $last_clock} {
      if {[clock_root [$latch_pin getNet]] ne [clock_root $last_clock]} {
        utl::error FLW 1018 "lockup latch of $name and its last flop hang from different clocks"
      }
      $latch_pin disconnect
      $latch_pin connect $last_clock
      incr rehung
    }
  }

  incr length_before [scan_length $flops]
  incr length_after  [scan_length $order]
  set changes_before [leaf_changes $flops]
  set changes_after  [leaf_changes $order]
  incr before $changes_before
  incr after  $changes_after
  lappend report "$name=$changes_before>$changes_after/[dict size $groups]"
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set ::scan_plan $plan
set stitched_count 0
dict for {name flops} $stitched { incr stitched_count [llength $flops] }
set walked_count [scan_check $plan]
if {$walked_count != $stitched_count} {
  utl::error FLW 1013 "segments walk $walked_count flops after reordering, $stitched_count before"
}

utl::info FLW 1014 "reordered $walked_count scan flops in [llength $names] segments: $shifted moved, $rewired scan inputs rewired, $removed buffers removed, $rehung lockup latches moved to their last flop's leaf, [dict size $::sync_pairs] synchronizers kept in pairs"
utl::info FLW 1015 "leaf changes along the segments: $before before, $after after; flop to flop distance [expr {$length_before / [$block getDbUnitsPerMicron]}] um before, [expr {$length_after / [$block getDbUnitsPerMicron]}] um after"
utl::info FLW 1016 "leaf changes by segment (before>after/leaves): $report"
