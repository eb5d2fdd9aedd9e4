# ============================================================================
# route_eco.tcl              Cell and clock ECO on the routed partition
# ============================================================================

# The post-route stage mends by Vt swaps alone, which keep every wire. What
# a swap cannot mend needs cells, so a new route: a path that is short with
# no cell left to slow (a west input through one port buffer to its
# register), a net whose loads lie too far apart for its driver, a clock
# leaf whose sinks see too slow an edge, and a clock branch that a delay
# buffer of the tree builder makes late. The session times the routed
# layout at the slow corner with its own extraction, as the post-route
# stage does, makes those edits with every other cell locked, and routes
# again as ROUTE_ECO_REROUTE says.

source $::env(SCRIPTS_DIR)/load.tcl

# One corner a session. The slow session mends every kind; a fast
# session (a top, whose forwarded clocks must be timed one corner at a
# time) places delay cells alone and reads setup at SS from the slack
# list that the post-route stage's slow session wrote.
set corner [string trim $::env(CORNERS)]
if {$corner ni {slow fast}} {
  utl::error FLW 1140 "route_eco.tcl takes CORNERS=slow or CORNERS=fast, not '$corner'"
}
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ne "func"} {
  utl::error FLW 1141 "route_eco.tcl needs SIGNOFF_MODE=func"
}
foreach name {ROUTE_ECO_START ROUTE_ECO_HOLD_MARGIN ROUTE_ECO_SETUP_MARGIN ROUTE_ECO_CLOCK_SLEW
              ROUTE_ECO_SPLIT_LOADS ROUTE_ECO_SPLIT_SLEW ROUTE_ECO_ITERATIONS ROUTE_ECO_REROUTE
              ROUTE_ECO_LATE_CLOCK} {
  if {![info exists ::env($name)]} {
    utl::error FLW 1142 "route_eco.tcl needs $name"
  }
}
set ::env(SIGNOFF_CORNER) [dict get {slow SS fast FF} $corner]
set mode func

source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries $corner
read_db $::env(RESULTS_DIR)/$::env(ROUTE_ECO_START)
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Parasitics from the routed wires
# ----------------------------------------------------------------------------

if {![info exists ::env(RCX_RULES)] || ![file exists $::env(RCX_RULES)]} {
  utl::error FLW 1143 "no extraction rules (RCX_RULES)"
}
# Extracted in a session of its own (extract_spef.tcl), since the
# extractor reorders the wires of the database that it reads, and a held
# route gives the untouched nets back the wires that this session holds
set spef $::env(OBJECTS_DIR)/5_5_route_eco_slow.spef
set ::env(EXTRACT_ODB)  $::env(RESULTS_DIR)/$::env(ROUTE_ECO_START)
set ::env(EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] extract_spef.tcl] > $::env(LOG_DIR)/5_5_route_eco_extract.log 2>@1
read_spef $spef

proc ps {value} { return [sta::time_sta_ui $value] }

proc report_session {label} {
  utl::info FLW 1144 [format "%s: setup %.1f ps (%d endpoints below 0), hold %.1f ps (%d endpoints below 0), %d slew violations" \
    $label [ps [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [ps [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] [sta::max_slew_violation_count]]
}
report_session "before the ECO"
report_checks -path_delay min -group_path_count 10 -format end

# ----------------------------------------------------------------------------
# Bookkeeping
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [lsort $pins]
}
foreach inst [$block getInsts] { set frozen_cell([$inst getName]) 1 }
foreach net [$block getNets] { set frozen_pins([$net getName]) [net_pins $net] }

set added   {}
set resized {}
set record  [open $::env(REPORTS_DIR)/5_5_route_eco_cells.txt w]

remove_fillers
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -start_incremental

proc location_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# insert_buffer may number the names that it is given, so a new buffer is
# found as the driver of a load that it took
proc driver_cell_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  utl::error FLW 1158 "no driver on [$net getName] after a buffer insertion"
}

proc master_named {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 1145 "no cell $name" }
  return $master
}

# ----------------------------------------------------------------------------
# Late clock branches
# ----------------------------------------------------------------------------

# The tree builder balances a gated branch against the rest with delay
# buffers ahead of its gate, and can overshoot: on run s18 delaybuf_13_clk
# fed three gates whose registers, the east receiver's inputs among them,
# came 60 to 90 ps after the mean (port skew 61.9 ps at SS). Such a buffer
# is taken out, its loads joined to its input net, where some sink below
# it lies more than ROUTE_ECO_LATE_CLOCK ps after the mean register clock
# and none would then lie more than that ahead of it. The deepest buffers
# go first.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set next [[$load findITerm GCLK] getNet]
    } elseif {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
      set next [[$load findITerm Y] getNet]
    } else {
      lappend sinks $iterm
      continue
    }
    if {$next ne "NULL"} { lappend sinks {*}[clock_sinks $next] }
  }
  return $sinks
}
proc pin_arrival {iterm} {
  return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
}

set late_limit $::env(ROUTE_ECO_LATE_CLOCK)
set bypassed {}
if {$corner eq "slow"} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  set mean [expr {$total / max(1, $count)}]
  utl::info FLW 1176 [format "mean register clock %.1f ps at SS over %d registers" $mean $count]

  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend candidates [list $inst [pin_arrival [$inst findITerm A]]]
  }
  foreach entry [lsort -real -decreasing -index 1 $candidates] {
    set inst [lindex $entry 0]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set sinks [clock_sinks $output]
    if {![llength $sinks]} continue
    set arrivals [lmap iterm $sinks { pin_arrival $iterm }]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set shift [expr {[pin_arrival [lindex $loads 0]] - [pin_arrival [$inst findITerm A]]}]
    if {$latest <= $mean + $late_limit || $earliest - $shift < $mean - $late_limit} continue
    set name [$inst getName]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend bypassed $name
    set after [tcl::mathfunc::max {*}[lmap iterm $sinks { pin_arrival $iterm }]]
    puts $record "removed $name clock [$input getName] [llength $loads] loads"
    utl::info FLW 1177 [format "%s taken out: %d loads to %s, %d sinks from %.1f to %.1f ps, latest %.1f to %.1f ps" \
      $name [llength $loads] [$input getName] [llength $sinks] $earliest $latest $latest $after]
  }
}

# ----------------------------------------------------------------------------
# Clock leaf drivers
# ----------------------------------------------------------------------------

# A register clock pin whose edge is slower than ROUTE_ECO_CLOCK_SLEW (ps,
# slow corner) takes a larger driver on its leaf, one size a round, in
# the same flavour, so that the leaf's arrival moves as little as it can.
# Inputs of the tree's own buffers and gates are not judged: on run s18b
# a branch net fed ten leaf buffers at 90.5 ps, and sign-off judges
# register and SRAM clock pins.
set leaf_sizes {BUFx12 BUFx16f BUFx24}
proc slowest_sink {net} {
  set worst 0.0
  set where ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} continue
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where [$iterm getName]
    }
  }
  return [list $worst $where]
}

set slow_leaves {}
set macro_clock_count 0
foreach net [expr {$corner eq "slow" ? [$block getNets] : {}}] {
  if {[$net getSigType] ne "CLOCK"} continue
  lassign [slowest_sink $net] worst where
  if {$worst > $::env(ROUTE_ECO_CLOCK_SLEW)} { lappend slow_leaves $net }
}
foreach net $slow_leaves {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} {
    utl::error FLW 1146 "clock net [$net getName] has no driving cell"
  }
  lassign [slowest_sink $net] before where
  set before_master [[$driver getMaster] getName]

  # SRAM clock pins are the heaviest loads on a leaf (25 fF each on a
  # fakeregfile) and stand at the macro's pin edge, away from the
  # registers: on run s12 a BUFx16f leaf with two of them and eight
  # registers still gave 69.1 ps at TT at its farthest register, since the
  # registers' branch shares the wire to the macro. Such a leaf's macro
  # pins get a buffer of their own beside them, fed from the net that
  # feeds the leaf driver, so that the macro stays at the same depth of
  # the tree and the leaf keeps only its registers. The extracted wire to
  # the macro stays on the old leaf until the route, so its slew is not
  # estimated again here; the sessions after the route read it.
  set macro_pins {}
  set register_pins 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_pins $iterm } else { incr register_pins }
  }
  if {[llength $macro_pins] && $register_pins} {
    incr macro_clock_count
    set name "route_eco_macro_clock$macro_clock_count"
    set pins {}
    set sx 0
    set sy 0
    foreach iterm $macro_pins {
      lappend pins [sta::find_pin [$iterm getName]]
      lassign [location_of [lindex $pins end]] x y
      incr sx $x
      incr sy $y
    }
    set x [expr {double($sx) / [llength $pins] / $dbu}]
    set y [expr {double($sy) / [llength $pins] / $dbu}]
    insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    set inst [driver_cell_of [lindex $pins 0]]
    set parent [[$driver findITerm A] getNet]
    set input [$inst findITerm A]
    $input disconnect
    $input connect $parent
    set macro_net [[lindex $macro_pins 0] getNet]
    $macro_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $macro_net setNonDefaultRule [$net getNonDefaultRule] }
    lappend added $inst
    puts $record "added [[$inst getMaster] getName] [$inst getName] macro clock [$net getName] [llength $pins] pins from [$parent getName]"
    utl::info FLW 1163 [format "clock leaf %s: %d macro clock pins to %s on %s, %d registers stay; slowest sink %.1f ps (%s) before" \
      [$net getName] [llength $pins] [$inst getName] [$parent getName] $register_pins $before $where]
    continue
  }

  set after $before
  while {$after > $::env(ROUTE_ECO_CLOCK_SLEW)} {
    if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([A-Z]+)$} [[$driver getMaster] getName] -> size flavour]} {
      utl::error FLW 1147 "clock leaf [$net getName] is driven by [[$driver getMaster] getName], not a buffer"
    }
    set index [lsearch -exact $leaf_sizes $size]
    if {$index < 0 || $index + 1 >= [llength $leaf_sizes]} {
      utl::error FLW 1148 "clock leaf [$net getName]: no buffer larger than $size"
    }
    $driver swapMaster [master_named "[lindex $leaf_sizes [expr {$index + 1}]]_ASAP7_75t_$flavour"]
    lassign [slowest_sink $net] after where
  }
  lappend resized $driver
  puts $record "resized $before_master [[$driver getMaster] getName] [$driver getName] clock [$net getName]"
  utl::info FLW 1149 [format "clock leaf %s: %s to %s, slowest sink %.1f to %.1f ps (%s)" \
    [$net getName] $before_master [[$driver getMaster] getName] $before $after $where]
}

# ----------------------------------------------------------------------------
# Slow nets split
# ----------------------------------------------------------------------------

# A net with a slew violation and more than ROUTE_ECO_SPLIT_LOADS loads is
# split among buffers by place: its loads are cut into groups of that size
# at most, along the net's longer side, and each group gets a buffer at
# its centre. A net with fewer loads is left to the post-route stage's
# faster flavours. The nets are found against ROUTE_ECO_SPLIT_SLEW, below
# the kit's 320 ps, because a long net reads more slew at FF than at SS
# (run s18: net13129, 141 loads, 316 ps at SS and 345 ps at FF), and the
# session's later slew counts use that limit too.
set_max_transition $::env(ROUTE_ECO_SPLIT_SLEW) [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slow_nets {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[lsearch -exact $slow_nets $net] < 0 && [$net getSigType] ne "CLOCK"} { lappend slow_nets $net }
}

set split_buffer BUFx6f_ASAP7_75t_L
set split_count 0
foreach net $slow_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set limit $::env(ROUTE_ECO_SPLIT_LOADS)
  if {[llength $loads] <= $limit} {
    utl::info FLW 1150 "[$net getName]: [llength $loads] loads, left to the driver's flavour"
    continue
  }
  set placed {}
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [location_of [sta::find_pin [$iterm getName]]] x y
    lappend placed [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set wide [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set placed [lsort -integer -index [expr {$wide ? 1 : 2}] $placed]
  set groups [expr {([llength $placed] + $limit - 1) / $limit}]
  set size   [expr {([llength $placed] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set pins {}
    set sx 0
    set sy 0
    foreach member $members {
      lassign $member iterm x y
      lappend pins [sta::find_pin [$iterm getName]]
      incr sx $x
      incr sy $y
    }
    incr split_count
    set name "route_eco_split$split_count"
    set x [expr {double($sx) / [llength $members] / $dbu}]
    set y [expr {double($sy) / [llength $members] / $dbu}]
    insert_buffer -buffer_cell $split_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    set inst [driver_cell_of [lindex $pins 0]]
    lappend added $inst
    puts $record "added $split_buffer [$inst getName] split [$net getName] [llength $members] loads"
  }
  utl::info FLW 1151 "[$net getName]: [llength $loads] loads split among $groups buffers"
}

# ----------------------------------------------------------------------------
# Delay cells on short paths
# ----------------------------------------------------------------------------

# An endpoint whose hold slack at the slow corner lies under
# ROUTE_ECO_HOLD_MARGIN (ps) gets a delay cell ahead of its pin, the
# smallest that reaches the margin, and a second one if the largest does
# not, while its setup slack stays above ROUTE_ECO_SETUP_MARGIN. The new
# net is short and has no extracted wire; the margin covers it.
set delay_sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set delay_flavour R
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
proc hold_slack {pin} {
  set paths [sta::find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {$paths eq ""} { return 1e9 }
  return [ps [[lindex $paths 0] slack]]
}
# At the fast corner, setup at SS is the listed slack of the cell that
# drives the pin, less what the largest delay cell costs there
if {$corner eq "fast"} {
  set slack_file $::env(REPORTS_DIR)/5_4_setup_slack.txt
  if {![file exists $slack_file] || ![info exists ::env(ROUTE_ECO_FAST_SETUP_COST)]} {
    utl::error FLW 1159 "a fast session needs $slack_file and ROUTE_ECO_FAST_SETUP_COST"
  }
  set stream [open $slack_file]
  foreach line [split [string trim [read $stream]] "\n"] {
    set split [string last " " $line]
    set listed_slack([string range $line 0 [expr {$split - 1}]]) [string range $line [expr {$split + 1}] end]
  }
  close $stream
}
proc setup_slack {pin} {
  if {$::corner eq "fast"} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set name [[$iterm getInst] getName]
        if {![info exists ::listed_slack($name)]} { return -1e9 }
        return [expr {$::listed_slack($name) - $::env(ROUTE_ECO_FAST_SETUP_COST)}]
      }
    }
    return -1e9
  }
  set paths [sta::find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {$paths eq ""} { return 1e9 }
  return [ps [[lindex $paths 0] slack]]
}

set delay_count 0
set short_ends {}
foreach path [sta::find_timing_paths -path_delay min -slack_max $::env(ROUTE_ECO_HOLD_MARGIN) \
                -group_path_count 100000 -endpoint_path_count 1] {
  lappend short_ends [get_full_name [$path pin]]
}
foreach name $short_ends {
  set pin [get_pins $name]
  set before [hold_slack $pin]
  set setup_before [setup_slack $pin]
  if {$corner eq "fast" && $setup_before < $::env(ROUTE_ECO_SETUP_MARGIN)} {
    utl::warn FLW 1160 [format "%s: hold %.1f ps, no delay cell: setup at SS after one would be %.1f ps" \
      $name $before $setup_before]
    continue
  }
  for {set stage 0} {$stage < 2 && [hold_slack $pin] < $::env(ROUTE_ECO_HOLD_MARGIN)} {incr stage} {
    incr delay_count
    set cell_name "route_eco_delay$delay_count"
    lassign [location_of $pin] x y
    insert_buffer -buffer_cell [lindex $delay_sizes 0]_ASAP7_75t_$delay_flavour -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $cell_name -net_name ${cell_name}_net
    set inst [driver_cell_of $pin]
    lappend added $inst
    foreach size [lrange $delay_sizes 1 end] {
      if {[hold_slack $pin] >= $::env(ROUTE_ECO_HOLD_MARGIN)} break
      $inst swapMaster [master_named ${size}_ASAP7_75t_$delay_flavour]
    }
    if {[setup_slack $pin] < $::env(ROUTE_ECO_SETUP_MARGIN)} {
      utl::warn FLW 1152 [format "%s: setup slack %.1f ps after %s, under the margin" $name [setup_slack $pin] $cell_name]
    }
    puts $record "added [[$inst getMaster] getName] [$inst getName] hold $name"
  }
  utl::info FLW 1153 [format "%s: hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
    $name $before [hold_slack $pin] $setup_before [setup_slack $pin]]
}
utl::info FLW 1154 "[llength $short_ends] short endpoints, $delay_count delay cells"
report_session "after the edits (new nets unextracted)"
close $record

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set moving {}
foreach inst [concat $added $resized] { set moving_cell([$inst getName]) 1 }
set held {}
foreach inst [$block getInsts] {
  if {[info exists moving_cell([$inst getName])]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets whose pins changed, and every net of a cell that was added or
# resized, are routed again from scratch
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists frozen_pins($name)] || $frozen_pins($name) ne [net_pins $net]} {
    set touched_net($name) $net
  }
}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { set touched_net([$net getName]) $net }
  }
}
# Nets named in ROUTE_ECO_EXTRA_NETS are routed again as well: a
# violation that sign-off's routing group finds between a held route's
# wire and a held net (run s14) is routed again with both nets free
if {[info exists ::env(ROUTE_ECO_EXTRA_NETS)]} {
  foreach name $::env(ROUTE_ECO_EXTRA_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1164 "ROUTE_ECO_EXTRA_NETS names $name, which is no net"
    }
    set touched_net($name) $net
    utl::info FLW 1165 "$name is routed again as named"
  }
}
set rerouted 0
foreach name [array names touched_net] {
  set net $touched_net($name)
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 1155 "[llength $added] cells added, [llength $resized] resized; [array size touched_net] nets to route again ($rerouted had wires)"
global_route -end_incremental

# The router keeps the wires of untouched nets only in its first three
# iterations, and still visits every window in them: on run s11s (51
# touched nets, 14 threads) its first iteration read 1,042,657 violations
# at 30% and held 40 GB, against 23,801 at its end and 31 GB for the
# whole partition from its guides in run s11. With ROUTE_ECO_REROUTE = all
# every signal wire goes, the guides stay, and the partition is routed
# again in full from them.
if {$::env(ROUTE_ECO_REROUTE) eq "all"} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::info FLW 1161 "$cleared nets lose their wires; the partition is routed again from its guides"
} elseif {$::env(ROUTE_ECO_REROUTE) eq "held"} {
  # Every other routed net is held as special metal for the route
  # (held_route.tcl), so that the router routes the touched nets alone
  source [file join [file dirname [info script]] held_route.tcl]
} elseif {$::env(ROUTE_ECO_REROUTE) ne "touched"} {
  utl::error FLW 1162 "ROUTE_ECO_REROUTE is all, held or touched, not '$::env(ROUTE_ECO_REROUTE)'"
}

# ----------------------------------------------------------------------------
# Detailed routing, antennas, fill
# ----------------------------------------------------------------------------

# A trial can stop here (ROUTE_ECO_ITERATIONS below 0) and keep the edits
# globally routed, since the router needs far more memory than the rest
if {$::env(ROUTE_ECO_ITERATIONS) < 0} {
  write_db $::env(RESULTS_DIR)/5_5_route_eco_placed.odb
  utl::warn FLW 1157 "detailed routing left out; the edits are globally routed only"
  exit
}

if {$::env(ROUTE_ECO_REROUTE) eq "held"} {
  set held_nets [held_route::hold [array names touched_net]]
}
source [file join [file dirname [info script]] incremental_route.tcl]
set route_args [incremental_route_arguments $::env(REPORTS_DIR)/5_5_route_eco_drc.rpt \
                  $::env(ROUTE_ECO_ITERATIONS)]
incremental_route $route_args $::env(LOG_DIR)/5_5_route_eco_router.log

proc antenna_violations {} {
  if {$::env(ROUTE_ECO_REROUTE) eq "all"} {
    return [check_antennas]
  }
  set count 0
  foreach name [array names ::touched_net] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { incr count [check_antennas -net $name] }
  }
  return $count
}
for {set round 0} {$round < 3 && [antenna_violations] > 0} {incr round} {
  repair_antennas
  incremental_route $route_args $::env(LOG_DIR)/5_5_route_eco_router.log
}

if {$::env(ROUTE_ECO_REROUTE) eq "held"} {
  held_route::release $held_nets
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1 \
        && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 1156 "$unrouted signal nets have no routed wire after the ECO route"
}
write_db $::env(RESULTS_DIR)/5_5_route_eco.odb

# A violation between a touched net and a held wire can stay to the last
# iteration, since the router cannot move the held wire (run s18: an M2
# short with a split net). Its held net is then named in
# ROUTE_ECO_EXTRA_NETS and the stage is run again. Freeing it here with
# its saved guides stopped the router (DRT-0218).
set stream [open $::env(REPORTS_DIR)/5_5_route_eco_drc.rpt]
set markers [regexp -all {violation type:} [read $stream]]
close $stream
if {$markers > 0} {
  utl::error FLW 1167 "$markers router violations remain after the ECO route (5_5_route_eco_drc.rpt)"
}
