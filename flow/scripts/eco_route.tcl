# ============================================================================
# eco_route.tcl              Routing of the ECO's changed nets on the patched
#                            partition, fill, and the routed database
# ============================================================================

# eco_patch.tcl saves the patched, legalised and globally routed partition
# ahead of detailed routing (6_0_eco_placed.odb) with the names of the
# changed nets (6_0_eco_touched.txt), and then sources this script. It
# also runs on its own from those two files (make eco-route), so that a
# change to the route is judged without patching again.

if {![info exists ::eco_patched]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
}
set block [ord::get_db_block]
foreach name {ECO_ROUTE_ITERATIONS ECO_FREE_ROUNDS ECO_FREE_CROSSING ROUTE_ECO_REROUTE} {
  if {![info exists ::env($name)]} {
    utl::error FLW 1176 "eco_route.tcl needs $name"
  }
}

# The nets to route: the changed ones, and the held nets that the
# router's markers free later
set stream [open $::env(RESULTS_DIR)/6_0_eco_touched.txt]
set eco_route_names [split [string trim [read $stream]] "\n"]
close $stream
proc eco_route_nets {} {
  set nets {}
  foreach name $::eco_route_names {
    set net [$::block findNet $name]
    if {$net ne "NULL"} { lappend nets $net }
  }
  return $nets
}
utl::info FLW 1177 "[llength [eco_route_nets]] changed nets to route"

# Cells that the antenna repair adds belong to the ECO: they take its
# prefix and are added to its record
foreach inst [$block getInsts] { set eco_route_start([$inst getName]) 1 }
set eco_route_added {}
proc eco_route_claim {} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[info exists ::eco_route_start($name)]} continue
    if {![string match eco_* $name]} {
      $inst rename "eco_$name"
    }
    set ::eco_route_start([$inst getName]) 1
    lappend ::eco_route_added $inst
  }
}

# The router keeps untouched wires only in name (route_eco.tcl on run
# s11s: a million violations in the first iteration), so with
# ROUTE_ECO_REROUTE = all the partition is routed again from its guides
set eco_route_all [expr {$::env(ROUTE_ECO_REROUTE) eq "all"}]
if {$eco_route_all} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 1129 "$cleared nets lose their wires; the partition is routed again from its guides"
}

# With ROUTE_ECO_REROUTE = held every other routed net is held as special
# metal for the route (held_route.tcl), and the router routes the changed
# nets alone
set held_mode [expr {$::env(ROUTE_ECO_REROUTE) eq "held"}]
if {$held_mode} {
  source [file join [file dirname [info script]] held_route.tcl]
}

# Attempt 8 (run s15) ended its first 16 iterations at 201 violations,
# 180 of them in one 5 um window beside new cells, 150 between two changed
# nets and 48 between a changed net and a held net whose metal lies over
# a new cell: the held wires over the change's cells leave their pins too
# little room. With ECO_FREE_CROSSING = 1 every held net with M1 or M2
# metal or a V1 cut over a new or resized cell (or within 0.054 um of it)
# loses its wire and is routed with the changed nets. The global router
# routes them again in its incremental mode, so that their guides are new
# and join their pins (saved guides stopped the router with DRT-0218 in
# attempt 8). A net is marked for it by taking one pin off and back on.
# Taking in also the frozen cells on changed nets (1,920 nets) made the
# router's first iteration outgrow 18 GB at a fifth of its windows at 3
# threads (attempt 9's first run, ended by the kernel).
if {$held_mode && $::env(ECO_FREE_CROSSING) && $::env(ECO_ROUTE_ITERATIONS) >= 0} {
  set cells [held_route::eco_cells $::env(RESULTS_DIR)/eco_cells.txt]
  set margin [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
  set crossing [held_route::crossing_nets $eco_route_names $cells $margin]
  global_route -start_incremental
  foreach name $crossing {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} {
      utl::error FLW 1179 "net $name crosses a changed cell but has no cell pin to mark it by"
    }
    # odb refuses to take a pin off a do-not-touch net (ODB-0372, the scan
    # enable tree's nets): the flag is lifted for the step
    set inst [$iterm getInst]
    set untouchable [list [$net isDoNotTouch] [$inst isDoNotTouch]]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch [lindex $untouchable 0]
    $inst setDoNotTouch [lindex $untouchable 1]
  }
  global_route -end_incremental
  set uncovered 0
  foreach name $crossing {
    set net [$block findNet $name]
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![held_route::guides_cover $net $guides]} { incr uncovered }
  }
  if {$uncovered > 0} {
    utl::error FLW 1180 "$uncovered of [llength $crossing] nets routed again by the global router have guides that miss a pin"
  }
  set eco_route_names [lsort -unique [concat $eco_route_names $crossing]]
  set record [open $::env(RESULTS_DIR)/6_0_eco_crossing.txt w]
  foreach name $crossing { puts $record $name }
  close $record
  utl::info FLW 1181 "[llength $crossing] held nets over [llength $cells] cells of the change are routed again with the changed nets"
}

# ============================================================================
# Detailed routing
# ============================================================================

source [file join [file dirname [info script]] incremental_route.tcl]
set route_args [incremental_route_arguments $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt \
                  $::env(ECO_ROUTE_ITERATIONS)]

proc route_eco {} {
  incremental_route $::route_args $::env(LOG_DIR)/6_0_eco_route.log
}

# A trial can leave the changed nets globally routed (ECO_ROUTE_ITERATIONS
# below 0), since the router needs far more memory than the rest.
if {$::env(ECO_ROUTE_ITERATIONS) >= 0} {
  if {$held_mode} {
    set held_nets [held_route::hold $eco_route_names]
  }
  route_eco

  # Among held metal the router stalls: attempt 7 (763 changed nets on
  # run s14) fell to 146 violations after 16 iterations, mostly M2 shorts
  # and end-of-line keep-outs at pins beside held wires, and then rose
  # again in its rip-up iterations. After each round the held nets that
  # its markers name are freed and routed again with the changed nets.
  if {$held_mode} {
    for {set round 1} {$round <= $::env(ECO_FREE_ROUNDS)} {incr round} {
      set named [held_route::marker_nets $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt]
      if {[llength $named] == 0} break
      file copy -force $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt \
        $::env(REPORTS_DIR)/6_0_eco_route_drc_round$round.rpt
      set held_nets [held_route::free $held_nets $named]
      set eco_route_names [lsort -unique [concat $eco_route_names $named]]
      route_eco
    }
  }

  # Rerouted nets can break the antenna rule again. Only the routed nets
  # are checked, and the repair is run where one of them fails.
  proc antenna_violations {} {
    if {$::eco_route_all} {
      return [check_antennas]
    }
    set count 0
    foreach net [eco_route_nets] {
      if {[$net getSigType] eq "SIGNAL"} { incr count [check_antennas -net [$net getName]] }
    }
    return $count
  }

  for {set round 0} {$round < 3 && [antenna_violations] > 0} {incr round} {
    repair_antennas
    eco_route_claim
    route_eco
  }
  if {$held_mode} {
    held_route::release $held_nets
  }
} else {
  utl::warn FLW 1128 "detailed routing left out; the changed nets are globally routed only"
}

# ============================================================================
# Fill and results
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set record [open $::env(RESULTS_DIR)/eco_cells.txt a]
foreach inst $eco_route_added { puts $record "added    [$inst getName] [[$inst getMaster] getName]" }
close $record
utl::info FLW 1178 "[llength $eco_route_added] cells added by antenna repair"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
