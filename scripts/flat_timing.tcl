# ============================================================================
# flat_timing.tcl            Flat timing of dog_top and its partitions
# ============================================================================

set platform   $::env(FLAT_PLATFORM)
set macro_libs $::env(FLAT_MACRO_LIBS)
set corner     $::env(FLAT_CORNER)

proc fail {message} {
  puts stderr "FLAT FAIL: $message"
  exit 1
}

proc rounded {value} {
  if {$value eq "nan"} {
    return -
  }
  return [format %.1f $value]
}

# Loads are searched across the hierarchy
proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set pins [$pin connected_pin_iterator]
  set found 0
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

# Library releases and Vt flavours as in the platform configuration
proc read_libraries {platform corner macro_libs} {
  set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  foreach flavour {L R SL} {
    dict for {group release} $releases {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${release}.lib*]
      if {[llength $found] != 1} {
        fail "no single $group ${flavour}VT library of $release at $corner: $found"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

if {$corner ni {SS FF}} {
  fail "FLAT_CORNER is $corner, not SS or FF"
}

# Timing groups on output pins in the kit's Liberty
suppress_msg 1212

# ============================================================================
# Placed stand-ins
# ============================================================================

# Before the levels are routed, openroad writes a netlist and an estimated
# SPEF of a placed database in their place, and exits.
if {[info exists ::env(FLAT_STAND_IN_ODB)]} {
  read_libraries $platform $corner $macro_libs
  read_db $::env(FLAT_STAND_IN_ODB)
  source $::env(FLAT_WIRE_RC)
  estimate_parasitics -placement -spef_file $::env(FLAT_STAND_IN).spef
  write_verilog -remove_cells {TAPCELL*} $::env(FLAT_STAND_IN).v
  exit 0
}

# ============================================================================
# Inputs
# ============================================================================

set mode    $::env(SIGNOFF_MODE)
set out_dir $::env(FLAT_OUT)
set run     ${mode}_$corner
set dry_run [expr {[info exists ::env(FLAT_DRY_RUN)] && $::env(FLAT_DRY_RUN)}]

if {$mode ni {func shift}} {
  fail "SIGNOFF_MODE is $mode, not func or shift"
}

set stripe_netlist $::env(FLAT_STRIPE_NETLIST)
set top_netlist    $::env(FLAT_TOP_NETLIST)
set stripe_spef    $::env(FLAT_STRIPE_SPEF)
set top_spef       $::env(FLAT_TOP_SPEF)
set top_sdc        $::env(FLAT_TOP_SDC)

set missing {}
foreach path [list $stripe_netlist $top_netlist $stripe_spef $top_spef $top_sdc {*}$macro_libs] {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  fail "$run: missing [join $missing {, }]"
}

file mkdir $out_dir
set report $out_dir/$run.rpt
set start  [clock seconds]

# ============================================================================
# Libraries and netlists
# ============================================================================

read_libraries $platform $corner $macro_libs

# No Liberty of dog_stripe is read, so each copy links to its netlist and
# the whole hierarchy is timed down to its leaf cells.
read_verilog $stripe_netlist
read_verilog $top_netlist
link_design dog_top

set instances {u_stripe0 u_stripe1 u_stripe2 u_stripe3}
foreach instance $instances {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    fail "$run: $instance has no cells; dog_top does not link to the partition netlist"
  }
}

# ============================================================================
# Parasitics
# ============================================================================

read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $stripe_spef
}

# A driver with no load has no net in any SPEF (an SRAM's unused read
# bits), so only drivers with a load count as unannotated.
set annotation $out_dir/${run}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation

set stream [open $annotation]
set lines [split [read $stream] \n]
close $stream

set unannotated {}
set partial {}
set list none
foreach line $lines {
  if {[regexp {Found \d+ unannotated} $line]} {
    set list unannotated
  } elseif {[regexp {Found \d+ partially unannotated} $line]} {
    set list partial
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $list ne "none"} {
    lappend $list $name
  }
}

set loaded [lmap name $unannotated {
  if {![has_load $name]} continue
  set name
}]

if {[llength $loaded] || [llength $partial]} {
  set examples [lrange [concat $loaded $partial] 0 4]
  fail "$run: [llength $loaded] loaded drivers unannotated and [llength $partial] partially annotated ($examples); see $annotation"
}

# ============================================================================
# Constraints
# ============================================================================

# Flat, the spine buffers are leaf cells, so clk reaches each copy's tree
# through the spines with their extracted delay. The top SDC's clk_fwd0 to
# clk_fwd2 stand in for that path at the top level alone and are deleted.
# The partition SDC is not read, since its clk_fwd and port budgets model
# a boundary that now lies inside the design.
set ::clock_tree_built [expr {!$dry_run}]

# The top's stream and ring ports count from the mean clock arrival of the
# top's own registers, as at its sign-off. The clock is held out of the
# partitions while the SDC measures it. OpenSTA then warns that clk_fwd0
# has no path from clk (STA-1062), which is harmless here.
set partition_clock [get_pins -quiet -of_objects [get_nets u_stripe0/w_clk] -filter "direction == input"]
if {$partition_clock eq ""} {
  fail "$run: u_stripe0/w_clk drives no cell"
}

set_disable_timing $partition_clock
if {[catch {read_sdc $top_sdc} error]} {
  fail "$run: $top_sdc: $error"
}
unset_disable_timing $partition_clock

# Outside shift the top SDC drops setup to the partitions' scan inputs
# (set_false_path -setup -to, with its reason there). At the top's
# sign-off those are pins of the partition macros. Flat, they are
# hierarchical pins, which OpenSTA does not take as endpoints (warning
# 1551), so the exception is lost and the flat session timed the scan
# legs at the functional clock (-195.6 ps at SS on runs s15 and t13). Each
# of these pins reaches only the scan input of its segment's first flop,
# through the partition's input buffer and hold cells (6_final.v of s15:
# w_scan_in[0] to hold15803, scan_east0_in_buffer and on to SI), so the
# same paths are named here with -through.
set scan_inputs [get_pins -quiet {u_stripe*/w_scan_in[*] u_stripe0/e_scan_in[*]
                                  u_stripe1/e_scan_in[*] u_stripe2/e_scan_in[*]}]
if {$mode ne "shift" && [llength [get_cells -quiet {scan_chain*_lockup}]]} {
  if {[llength $scan_inputs] != 7 * 16} {
    fail "$run: [llength $scan_inputs] partition scan inputs found, not 112"
  }
  set_false_path -setup -through $scan_inputs
}

set forwarded [get_clocks -quiet clk_fwd*]
if {[llength $forwarded]} {
  delete_generated_clock $forwarded
}

if {!$dry_run} {
  set_propagated_clock [all_clocks]
}

# Every SRAM has a typical view only and keeps the derate of its level's SDC
foreach lib $macro_libs {
  set macro [file rootname [file tail $lib]]
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ============================================================================
# Clocks
# ============================================================================

# Expected clocks
foreach clock {clk ring_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "$run: the top SDC creates no clock $clock"
  }
}

# Registers without a clock
set unclocked $out_dir/${run}_unclocked.rpt
check_setup -verbose -no_clock > $unclocked
if {[file size $unclocked] > 0} {
  fail "$run: registers without a clock; see $unclocked"
}

# Registers on clk at every level
set clocked [dict create top 0]
foreach instance $instances {
  dict set clocked $instance 0
}
foreach cell [all_registers -clock clk -cells] {
  set level [lindex [split [get_full_name $cell] /] 0]
  if {![dict exists $clocked $level]} {
    set level top
  }
  dict incr clocked $level
}
dict for {level count} $clocked {
  if {$count == 0} {
    fail "$run: no register of $level is clocked by clk"
  }
}

# ============================================================================
# Slack
# ============================================================================

# Whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

# Every partition port is registered inside, so each crossing is a path
# from a register in one level to a register in the next. The west pins of
# each copy carry all of its crossings, since its east pins face the next
# copy's west pins.
set west_pins {w_rst_n w_scan_in* w_scan_out* w_dn_* w_up_* w_x_*}

set crossings {}
set neighbour top
foreach instance $instances {
  set pins [get_pins [lmap name $west_pins { string cat $instance/ $name }]]
  lappend crossings "$neighbour to $instance" [get_pins -filter "direction == input" $pins]
  lappend crossings "$instance to $neighbour" [get_pins -filter "direction == output" $pins]
  set neighbour $instance
}

# Slack table
set stream [open $report w]
puts $stream "Flat timing of dog_top at $corner in $mode"
puts $stream "Partition netlist  $stripe_netlist"
puts $stream "Top netlist        $top_netlist"
puts $stream "Partition SPEF     $stripe_spef"
puts $stream "Top SPEF           $top_spef"
if {$dry_run} {
  puts $stream "Dry run: no clock tree and estimated parasitics, so it cannot pass"
}
puts $stream ""
puts $stream [format "%-12s %10s %12s" check "wns (ps)" "tns (ps)"]
puts $stream [format "%-12s %10.1f %12.1f" setup $setup_wns $setup_tns]
puts $stream [format "%-12s %10.1f %12.1f" hold $hold_wns $hold_tns]
puts $stream ""
puts $stream [format "%-26s %12s %12s" crossing "setup (ps)" "hold (ps)"]

# Worst slack of each crossing
set crossing_setup {}
set crossing_hold {}
set untimed {}
foreach {crossing pins} $crossings {
  set worst {}
  foreach side {max min} {
    set slacks {}
    foreach path_end [find_timing_paths -path_delay $side -through $pins -group_path_count 1] {
      lappend slacks [get_property $path_end slack]
    }
    if {![llength $slacks]} {
      lappend untimed "$crossing ($side)"
      lappend worst nan
      continue
    }
    lappend worst [tcl::mathfunc::min {*}$slacks]
  }
  lassign $worst setup hold
  puts $stream [format "%-26s %12s %12s" $crossing [rounded $setup] [rounded $hold]]
  if {$setup ne "nan"} {
    lappend crossing_setup $setup
  }
  if {$hold ne "nan"} {
    lappend crossing_hold $hold
  }
}
close $stream

# Worst paths of the design and of each crossing
foreach {side check} {max setup min hold} {
  set stream [open $report a]
  puts $stream "\n=== whole design, $check\n"
  close $stream
  report_checks -path_delay $side -format full_clock_expanded \
    -fields {slew cap input_pin} -digits 1 >> $report
}
foreach {crossing pins} $crossings {
  foreach {side check} {max setup min hold} {
    set stream [open $report a]
    puts $stream "\n=== $crossing, $check\n"
    close $stream
    report_checks -path_delay $side -through $pins -format full_clock_expanded \
      -fields {slew cap input_pin} -digits 1 >> $report
  }
}

# ============================================================================
# Verdict
# ============================================================================

set crossing_setup [expr {[llength $crossing_setup] ? [tcl::mathfunc::min {*}$crossing_setup] : "nan"}]
set crossing_hold  [expr {[llength $crossing_hold] ? [tcl::mathfunc::min {*}$crossing_hold] : "nan"}]

# Misses
set misses {}
if {[llength $untimed]} {
  lappend misses "no timed path for [join $untimed {, }]"
}
if {$setup_wns < 0} {
  lappend misses [format "setup slack %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
  lappend misses [format "hold slack %.1f ps" $hold_wns]
}

if {$dry_run} {
  set verdict "DRY RUN"
} elseif {[llength $misses]} {
  set verdict FAIL
} else {
  set verdict PASS
}

# Summary line
set stream [open $out_dir/$run.sum w]
puts $stream [format "%-6s %-6s %9.1f %10.1f %9.1f %10.1f %14s %14s %7d  %s" \
  $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns \
  [rounded $crossing_setup] [rounded $crossing_hold] [expr {[clock seconds] - $start}] $verdict]
close $stream

# A dry run never passes, whatever its slack
if {$dry_run} {
  puts stderr "FLAT DRY RUN: $run on placed stand-ins without a clock tree [join [concat {{cannot pass}} $misses] {; }]"
  exit 1
}
if {[llength $misses]} {
  fail "$run: [join $misses {; }]"
}
puts "FLAT PASS: $run"
