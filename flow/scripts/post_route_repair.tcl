# ============================================================================
# post_route_repair.tcl      Timing on the routed partition, one corner and
#                            mode a session, with extracted parasitics
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# A slow session may repair setup; every session reports, and fails on
# what it cannot read. Hold is judged at the fast corner and setup at the
# slow one, each with its own mode, as sign-off does.
set corner [string trim $::env(CORNERS)]
if {$corner ni {fast slow}} {
  utl::error FLW 990 "post_route_repair.tcl takes CORNERS=fast or CORNERS=slow, not '$corner'"
}
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func shift}} {
  utl::error FLW 991 "post_route_repair.tcl needs SIGNOFF_MODE=func or SIGNOFF_MODE=shift"
}
set mode   $::env(SIGNOFF_MODE)
set action [expr {[info exists ::env(POST_ROUTE_ACTION)] ? $::env(POST_ROUTE_ACTION) : "check"}]
if {$action ni {repair hold slew check}} {
  utl::error FLW 992 "POST_ROUTE_ACTION is repair, hold, slew or check, not '$action'"
}
if {$action eq "repair" && $corner ne "slow"} {
  utl::error FLW 993 "only a slow session repairs setup: it swaps Vt flavours"
}
set design $::env(RESULTS_DIR)/5_4_post_route.odb
set ::env(SIGNOFF_CORNER) [dict get {slow SS fast FF} $corner]

source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $corner
read_db $design
set block [ord::get_db_block]
# The resizer reads the wire model for its length limits, even for a swap
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics from the routed wires
# ----------------------------------------------------------------------------

if {![info exists ::env(RCX_RULES)] || ![file exists $::env(RCX_RULES)]} {
  utl::error FLW 994 "no extraction rules (RCX_RULES)"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1 \
        && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 995 "$unrouted signal nets have no routed wire"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_4_${corner}_${mode}.spef
write_spef $spef
read_spef $spef

proc report_session {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 996 [format "%s %s %s: setup %.1f ps (%d endpoints below 0, total %.1f ps), hold %.1f ps (%d endpoints below 0)" \
    $label $::corner $::mode $setup [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold [sta::endpoint_violation_count min]]
  return [list $setup $hold]
}

lassign [report_session before] setup_before hold_before
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1

# ----------------------------------------------------------------------------
# Swaps of flavour
# ----------------------------------------------------------------------------

# On a database read from disk, the global router's callback crashes on
# the first swap (segmentation fault in addDirtyNet) unless its
# incremental mode has been started, and in that mode a swap takes the
# wires off the cell's nets (64 nets for 23 swaps in a trial on run s11).
# The swaps are therefore timed here and then made again on a second copy
# of the database, which no tool watches and which keeps every wire.
proc start_swaps {} {
  source $::env(FASTROUTE_TCL)
  source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
  global_route -start_incremental
}

proc apply_swaps {swaps record} {
  set stream [open $record w]
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $::design
  set copy_block [[$copy getChip] getBlock]
  set open_supplies [connect_held_supplies $copy_block]
  foreach {name master_name} $swaps {
    set inst   [$copy_block findInst $name]
    set before [$inst getMaster]
    set after  [$copy findMaster $master_name]
    regsub {_ASAP7_75t_[A-Z]+$} [$before getName] {} base_before
    regsub {_ASAP7_75t_[A-Z]+$} $master_name {} base_after
    if {$base_before ne $base_after || [$before getWidth] != [$after getWidth]
        || [$before getHeight] != [$after getHeight]} {
      utl::error FLW 998 "$name would change from [$before getName] to $master_name, not a Vt swap"
    }
    $inst swapMaster $after
    puts $stream "$name [$before getName] $master_name"
  }
  close $stream
  if {$swaps ne {} || $open_supplies > 0} {
    odb::write_db $copy $::design
  }
}

# global_connect skips do-not-touch cells, and the scan enable tree's
# buffers of runs up to s11 reached the routed layout with open supply pins
proc connect_held_supplies {block} {
  set open 0
  set held {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
    }
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  $block globalConnect 0 0
  foreach inst $held { $inst setDoNotTouch 1 }
  if {$open > 0} {
    utl::info FLW 979 "$open open supply pins tied"
  }
  return $open
}

# A hold path begins at the clock source, and a tree cell slowed for one
# endpoint delays the capture clock of others (hold went from -12.8 to
# -34.1 ps at FF in a trial on run s11)
proc is_clock_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The fastest flavour of a cell
proc fastest_master {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base flavour]} { return "" }
  set fastest [[ord::get_db] findMaster ${base}SL]
  if {$fastest eq "NULL"} { return "" }
  return $fastest
}

# Flavours from fast to slow
proc slower_master {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> base flavour]} { return "" }
  set next [dict get {SL L L R} $flavour]
  set slower [[ord::get_db] findMaster $base$next]
  if {$slower eq "NULL"} { return "" }
  return $slower
}

# The next faster flavour of a cell
proc faster_master {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base flavour]} { return "" }
  set next [dict get {R L L SL} $flavour]
  set faster [[ord::get_db] findMaster $base$next]
  if {$faster eq "NULL"} { return "" }
  return $faster
}

# ----------------------------------------------------------------------------
# Setup by Vt swap
# ----------------------------------------------------------------------------

# A flavour of the same cell has the same outline and pins, so the swap
# needs no new placement or wire: the routed layout stays as it is. Hold
# delay cells stay barred from the swap, which would shorten them.
if {$action eq "repair"} {
  set_dont_use $::env(DONT_USE_CELLS)
  # The resizer counts a buffer of the same outline as a flavour of a
  # delay cell (HB4xp67 to BUFx4 in a trial on run s11), so the delay
  # cells are held
  set delay_cells {}
  foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} { lappend delay_cells [$inst getName] }
  }
  if {$delay_cells ne {}} { set_dont_touch [get_cells $delay_cells] }
  # An ECO repairs only the cells of its patch (POST_ROUTE_CELLS, a name
  # pattern such as eco_*): every other cell is held for this session.
  # The flag is set in this session's database only; the swaps go to a
  # fresh copy read from disk (apply_swaps).
  # With POST_ROUTE_FAILING = 1 the logic cells on the worst path to each
  # endpoint that misses setup in this session may be swapped as well: the
  # first ECO's last ten misses at SS (-14.7 ps) ran through frozen cells
  # alone. A swap keeps a cell's place and outline, which the frozen check
  # allows, and counts as a resized instance against the ECO's 3%.
  if {[info exists ::env(POST_ROUTE_CELLS)] && $::env(POST_ROUTE_CELLS) ne ""} {
    set on_failing {}
    if {[info exists ::env(POST_ROUTE_FAILING)] && $::env(POST_ROUTE_FAILING)} {
      set endpoints 0
      foreach path [sta::find_timing_paths -path_delay max -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        incr endpoints
        foreach pin [[$path path] pins] {
          if {[$pin is_top_level_port]} continue
          set inst [sta::sta_to_db_inst [$pin instance]]
          if {[is_clock_cell $inst] || [[$inst getMaster] isBlock]} continue
          dict set on_failing [$inst getName] 1
        }
      }
      utl::info FLW 986 "[dict size $on_failing] cells on the worst paths of $endpoints endpoints below zero setup slack may be swapped"
    }
    set free 0
    foreach inst [$block getInsts] {
      if {[string match $::env(POST_ROUTE_CELLS) [$inst getName]] || [dict exists $on_failing [$inst getName]]} {
        incr free
      } else {
        $inst setDoNotTouch 1
      }
    }
    utl::info FLW 988 "$free cells match $::env(POST_ROUTE_CELLS) or lie on a failing path and may be swapped; the rest are held"
  }
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [$inst getMaster]
  }
  set margin [expr {[info exists ::env(POST_ROUTE_SETUP_MARGIN)] ? $::env(POST_ROUTE_SETUP_MARGIN) : 0}]

  start_swaps
  repair_timing -setup -setup_margin $margin -repair_tns 100 -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering \
    -skip_buffer_removal -skip_last_gasp -verbose

  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)]} {
      utl::error FLW 997 "repair added $name; only Vt swaps keep the routed layout"
    }
    if {$master_before($name) ne [$inst getMaster]} {
      lappend swaps $name [[$inst getMaster] getName]
    }
  }
  if {[llength [$block getInsts]] != [array size master_before]} {
    utl::error FLW 999 "repair removed cells; only Vt swaps keep the routed layout"
  }
  utl::info FLW 989 "[expr {[llength $swaps] / 2}] cells swapped to a faster flavour in $mode"

  # A delay cell on a path that still misses setup takes the next faster
  # flavour when the fast sessions of both modes left it more hold slack
  # than the swap can cost there. Run s18's last miss at SS (-0.7 ps) ran
  # through a delay cell with 54 ps of hold slack at FF, and no other cell
  # of it had a faster flavour.
  set hold_files [list $::env(REPORTS_DIR)/5_4_hold_slack_func.txt $::env(REPORTS_DIR)/5_4_hold_slack_shift.txt]
  if {[file exists [lindex $hold_files 0]] && [file exists [lindex $hold_files 1]]} {
    foreach file $hold_files {
      set stream [open $file]
      foreach line [split [string trim [read $stream]] "\n"] {
        lassign $line name slack
        if {![info exists hold_slack($name)] || $slack < $hold_slack($name)} { set hold_slack($name) $slack }
      }
      close $stream
    }
    set delay_cost_ps 30.0
    set delay_swaps {}
    foreach path [sta::find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      foreach pin [[$path path] pins] {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set name [$inst getName]
        if {![string match HB* [[$inst getMaster] getName]] || [info exists delay_done($name)]} continue
        set delay_done($name) 1
        if {![info exists hold_slack($name)] || $hold_slack($name) < $delay_cost_ps} continue
        set faster [faster_master [$inst getMaster]]
        if {$faster eq ""} continue
        $inst setDoNotTouch 0
        $inst swapMaster $faster
        lappend delay_swaps $name [$faster getName]
      }
    }
    utl::info FLW 968 "[expr {[llength $delay_swaps] / 2}] delay cells on setup misses swapped to a faster flavour"
    lappend swaps {*}$delay_swaps
  } else {
    utl::info FLW 969 "no hold slacks from the fast sessions yet; delay cells stay as they are"
  }
  lassign [report_session after] setup_after hold_after
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1
  apply_swaps $swaps $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_swaps.txt
}

# ----------------------------------------------------------------------------
# Setup slack for the hold sessions
# ----------------------------------------------------------------------------

# The fast sessions cannot see setup at SS, so the slow session lists the
# worst setup slack at each cell's output there
set slack_file $::env(REPORTS_DIR)/5_4_setup_slack.txt
if {$corner eq "slow" && $mode eq "func" && $action eq "repair"} {
  set stream [open $slack_file w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set worst 1e9
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set slack [get_property [sta::find_pin [$iterm getName]] slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    if {$worst < 1e9} { puts $stream "[$inst getName] $worst" }
  }
  close $stream
}

# ----------------------------------------------------------------------------
# Hold by slower flavours
# ----------------------------------------------------------------------------

# A short path is lengthened by giving its cells a slower flavour, which
# keeps the wires. A cell is slowed only while its setup slack at SS, as
# the slow session listed it, exceeds what the swap may cost there.
if {$action eq "hold" && $hold_before < $::env(POST_ROUTE_HOLD_MARGIN)} {
  if {![file exists $slack_file]} {
    utl::error FLW 985 "no setup slacks from the slow session ($slack_file)"
  }
  set stream [open $slack_file]
  foreach line [split [string trim [read $stream]] "\n"] {
    set split [string last " " $line]
    set setup_slack([string range $line 0 [expr {$split - 1}]]) [string range $line [expr {$split + 1}] end]
  }
  close $stream
  set cost_ps 30.0

  start_swaps
  set margin $::env(POST_ROUTE_HOLD_MARGIN)
  set swaps {}
  for {set round 0} {$round < 4} {incr round} {
    set swapped 0
    foreach path [sta::find_timing_paths -path_delay min -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set end_inst [[$path pin] instance]
      foreach pin [[$path path] pins] {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set name [$inst getName]
        if {[$pin instance] eq $end_inst || [info exists done($name)]} continue
        if {![info exists setup_slack($name)] || $setup_slack($name) < $cost_ps} continue
        if {[is_clock_cell $inst]} continue
        set slower [slower_master [$inst getMaster]]
        if {$slower eq ""} continue
        set done($name) 1
        set setup_slack($name) [expr {$setup_slack($name) - $cost_ps}]
        $inst swapMaster $slower
        lappend swaps $name [$slower getName]
        incr swapped
      }
    }
    if {$swapped == 0} break
    array unset done
  }
  utl::info FLW 980 "[expr {[llength $swaps] / 2}] cells swapped to a slower flavour at $corner in $mode"
  lassign [report_session "after swaps"] setup_after hold_after
  report_checks -path_delay min -group_path_count 5 -format end
  apply_swaps $swaps $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_swaps.txt
}

# ----------------------------------------------------------------------------
# Slew by faster drivers
# ----------------------------------------------------------------------------

# A net whose loads see too slow a transition gets the fastest flavour of
# its driver, which keeps the wires as the other swaps do
if {$action eq "slew"} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set swaps {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {[info exists done([$inst getName])] || [is_clock_cell $inst]} continue
      set done([$inst getName]) 1
      set fastest [fastest_master [$inst getMaster]]
      if {$fastest eq ""} continue
      lappend swaps [$inst getName] [$fastest getName]
    }
  }
  start_swaps
  foreach {name master_name} $swaps {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $master_name]
  }
  utl::info FLW 978 "[expr {[llength $swaps] / 2}] drivers of slow nets swapped to their fastest flavour"
  utl::info FLW 977 "[sta::max_slew_violation_count] slew violations left at $corner"
  report_session "after slew swaps"
  apply_swaps $swaps $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_swaps.txt
}

# ----------------------------------------------------------------------------
# Hold slack of the delay cells for the slow session
# ----------------------------------------------------------------------------

if {$corner eq "fast"} {
  set stream [open $::env(REPORTS_DIR)/5_4_hold_slack_$mode.txt w]
  set listed 0
  foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set slack [get_property [sta::find_pin [$iterm getName]] slack_min]
      if {$slack ne "" && $slack ne "INF"} {
        puts $stream "[$inst getName] $slack"
        incr listed
      }
    }
  }
  close $stream
  utl::info FLW 970 "hold slack of $listed delay cells listed for the slow session"
}
