# ============================================================================
# hold_repair.tcl            Hold repair at one corner and mode (both levels)
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# ----------------------------------------------------------------------------
# Corner and mode
# ----------------------------------------------------------------------------

# With both corners loaded the forwarded clocks mix them, and repair chased
# misses that sign-off, one corner at a time, does not see. The fast corner
# repairs, the slow corner checks and mends what is left there.
set corner [string trim $::env(CORNERS)]
if {$corner ni {fast slow}} {
  utl::error FLW 971 "hold_repair.tcl takes CORNERS=fast or CORNERS=slow, not '$corner'"
}
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func shift}} {
  utl::error FLW 972 "hold_repair.tcl needs SIGNOFF_MODE=func or SIGNOFF_MODE=shift"
}
set mode   $::env(SIGNOFF_MODE)
set design $::env(RESULTS_DIR)/4_cts.odb

# The partition's SDC takes the spine delay d_ft of the corner that sign-off
# names; in a session of one corner the flow names it the same way, so that
# the fast session repairs hold against the fast corner's d_ft alone.
set ::env(SIGNOFF_CORNER) [dict get {slow SS fast FF} $corner]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL

source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $corner

read_db $design
source $::env(LAYER_PARASITICS_FILE)

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# The stage's own 4_cts.sdc is not read: it holds input delays with
# reference pins, which the project SDC would replace, and OpenSTA fails
# some time after such a delay is replaced.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_hold {label corner mode} {
  set hold  [sta::worst_slack_cmd min]
  set setup [sta::worst_slack_cmd max]
  utl::info FLW 974 [format "%s %s %s: hold %.1f ps, %d hold endpoints below 0; setup %.1f ps, %d setup endpoints below 0" \
    $label $corner $mode [sta::time_sta_ui $hold] [sta::endpoint_violation_count min] \
    [sta::time_sta_ui $setup] [sta::endpoint_violation_count max]]
  return [sta::time_sta_ui $hold]
}

report_hold before $corner $mode
report_checks -path_delay min -group_path_count 3 -format end

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The fast corner repairs with the flow's margin. The slow corner mends
# only what is still below zero, and its session guards setup at SS.
set_dont_use $::env(DONT_USE_CELLS)

# The platform bars the HB delay cells with every *xp* cell. The misses
# here are mostly scan inputs 60 to 90 ps short behind the clock gates'
# branches, and one delay cell covers what takes several BUFx2.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Nets on paths with little setup slack at SS take no hold buffer. The
# slow session lists them for the fast one, which cannot see them: on run
# t6 the fast session put two hold buffers on nets that carried 949 setup
# misses at SS.
set guard_file $::env(RESULTS_DIR)/4_3_setup_critical_pins.txt
set guard_ps   [expr {[info exists ::env(HOLD_SETUP_GUARD_PS)] ? $::env(HOLD_SETUP_GUARD_PS) : 60.0}]
if {$corner eq "slow" && $mode eq "func"} {
  set critical {}
  foreach path [sta::find_timing_paths -path_delay max -slack_max $guard_ps \
                  -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port]} continue
      lappend critical [get_full_name $pin]
    }
  }
  set stream [open $guard_file w]
  puts $stream [join [lsort -unique $critical] "\n"]
  close $stream
  utl::info FLW 979 "[llength [lsort -unique $critical]] pins on paths within $guard_ps ps of setup at SS"
}
set guarded {}
if {$corner eq "fast" && [file exists $guard_file]} {
  set stream [open $guard_file]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  if {$names ne {}} {
    set guarded [get_nets -quiet -of_objects [get_pins -quiet $names]]
    set_dont_touch $guarded
  }
  utl::info FLW 980 "[llength $guarded] nets held from hold repair"
}

# One call gives each failing endpoint about one buffer, so the call is
# repeated until it adds nothing. The nets between partitions are held as
# plain wires and keep their misses.
set margin [expr {$corner eq "fast" ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
set cells_before [llength [[ord::get_db_block] getInsts]]
for {set round 0} {$round < 6} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $margin} break
  set count [llength [[ord::get_db_block] getInsts]]
  repair_timing -hold -hold_margin $margin -verbose
  if {[llength [[ord::get_db_block] getInsts]] == $count} break
}
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
if {$guarded ne {}} {
  unset_dont_touch $guarded
}

if {$added > 0} {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
utl::info FLW 975 "$added cells added at $corner in $mode"
set hold [report_hold after $corner $mode]
report_checks -path_delay min -group_path_count 3 -format end

# ----------------------------------------------------------------------------
# Checks at the slow corner
# ----------------------------------------------------------------------------

# A setup miss at SS must not pass through a hold buffer. The sign-off
# figure has setup misses of its own, so their count alone proves nothing.
if {$corner eq "slow"} {
  set through 0
  set buffers {}
  foreach path [sta::find_timing_paths -path_delay max -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[string match hold* [$inst getName]]} {
        incr through
        dict incr buffers [$inst getName]
        break
      }
    }
  }
  dict for {name count} $buffers {
    utl::warn FLW 976 "$count setup misses at SS pass hold buffer $name"
  }

  # The fast session guards the pins of each endpoint's worst path at SS
  # alone. On run t12 it put one delay cell on a net that fed 16 other
  # endpoints' side paths (-69.9 ps at SS). With HOLD_REMOVE_PASSED = 1
  # such buffers are taken out again, the pins of every path that passed
  # them join the guard, and the fast session runs again.
  set removing [expr {[info exists ::env(HOLD_REMOVE_PASSED)] && $::env(HOLD_REMOVE_PASSED)}]
  if {$removing} {
    set stream [open $::env(RESULTS_DIR)/4_3_hold_removed.txt w]
    puts $stream [dict size $buffers]
    close $stream
  }
  if {$through > 0 && $removing} {
    set pins {}
    foreach path [sta::find_timing_paths -path_delay max -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1] {
      foreach pin [[$path path] pins] {
        if {[$pin is_top_level_port]} continue
        lappend pins [get_full_name $pin]
      }
    }
    set stream [open $guard_file a]
    puts $stream [join [lsort -unique $pins] "\n"]
    close $stream
    set names [dict keys $buffers]
    foreach name $names {
      if {[[ord::get_db_block] findInst $name] eq "NULL"} {
        utl::error FLW 982 "hold buffer $name not found"
      }
    }
    # remove_buffers strips every buffer when its list is empty
    if {[llength $names] > 0} {
      remove_buffers {*}$names
    }
    estimate_parasitics -placement
    utl::info FLW 981 "[llength $names] hold buffers removed, [llength [lsort -unique $pins]] pins added to the guard"
    set through 0
    foreach path [sta::find_timing_paths -path_delay max -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1] {
      foreach pin [[$path path] pins] {
        if {[$pin is_top_level_port]} continue
        if {[string match hold* [[sta::sta_to_db_inst [$pin instance]] getName]]} {
          incr through
          break
        }
      }
    }
    set hold [report_hold "after removal" $corner $mode]
    set added [llength $names]
  }
  if {$through > 0} {
    utl::error FLW 977 "$through setup misses at SS pass through hold buffers in $mode"
  }
  # What repair leaves below zero is reported here and judged at sign-off
  if {$hold < 0.0} {
    utl::warn FLW 978 [format "hold at SS in %s still %.1f ps after repair" $mode $hold]
  }
}

if {$added > 0} {
  orfs_write_db $design
}
