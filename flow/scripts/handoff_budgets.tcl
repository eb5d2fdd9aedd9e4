# ============================================================================
# handoff_budgets.tcl        Partition port budgets from written SDC
# ============================================================================

# tclsh handoff_budgets.tcl TABLE.csv PARTITION.lef LEVEL_MODE_CORNER.sdc ...
#
# Each SDC is one that openroad wrote after sourcing the partition SDC, so
# every delay is a plain number on a single port. The files are evaluated
# in a safe interpreter whose SDC commands only record what they are given.

lassign $argv table lef
set sdc_files [lrange $argv 2 end]

if {![llength $sdc_files]} {
  puts stderr "usage: handoff_budgets.tcl TABLE.csv PARTITION.lef SDC..."
  exit 1
}

proc fail {message} {
  puts stderr "BUDGETS FAIL: $message"
  exit 1
}

# ============================================================================
# Ports
# ============================================================================

# Signal pins of the partition's LEF, with their direction
set stream [open $lef]
set pin ""
set ports [dict create]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    set direction ""
  } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> found]} {
    set direction [string tolower $found]
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
    if {$use ni {POWER GROUND}} {
      dict set ports $pin $direction
    }
    set pin ""
  }
}
close $stream

if {![dict size $ports]} {
  fail "$lef lists no signal pin"
}

# ============================================================================
# Recording commands
# ============================================================================

# Budgets by session and port: {max value min value clock name}
set budgets [dict create]
set untimed [dict create]
set held    [dict create]
set clock_ports {}
set session ""

proc objects {kind names} {
  return [lmap name $names { list $kind $name }]
}

# Objects arrive in lists nested as deep as the SDC wrote them
proc port_names {objects} {
  set names {}
  foreach item $objects {
    if {[llength $item] == 2 && [lindex $item 0] in {port pin cell net clock lib_cell}} {
      if {[lindex $item 0] eq "port"} { lappend names [lindex $item 1] }
    } elseif {[llength $item] > 1 || $item ne [lindex $item 0]} {
      lappend names {*}[port_names $item]
    }
  }
  return $names
}

proc record_delay {command args} {
  set value ""
  set clock ""
  set sides {max min}
  for {set i 0} {$i < [llength $args] - 1} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock         { set clock [lindex $args [incr i] 0 1] }
      -reference_pin { incr i }
      -max           { set sides max }
      -min           { set sides min }
      -rise - -fall - -add_delay - -clock_fall - -source_latency_included - -network_latency_included {}
      default {
        if {[string is double -strict $word] && $value eq ""} {
          set value $word
        } else {
          fail "$::session: $command with an unknown word $word"
        }
      }
    }
  }
  if {$value eq "" || $clock eq ""} {
    fail "$::session: $command without a value or a clock"
  }

  foreach name [port_names [list [lindex $args end]]] {
    foreach side $sides {
      if {[dict exists $::budgets $::session $name $side]
          && [dict get $::budgets $::session $name $side] != $value} {
        fail "$::session: $name has two $side delays"
      }
      dict set ::budgets $::session $name $side $value
    }
    dict set ::budgets $::session $name clock $clock
  }
}

proc record_false_path {args} {
  set sides {max min}
  set targets {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    switch -- [lindex $args $i] {
      -setup { set sides max }
      -hold  { set sides min }
      -from - -to - -through { lappend targets [lindex $args [incr i]] }
    }
  }
  foreach name [port_names $targets] {
    foreach side $sides { dict set ::untimed $::session $name $side 1 }
  }
}

proc record_case {value objects} {
  foreach name [port_names [list $objects]] {
    dict set ::held $::session $name $value
  }
}

proc record_clock {args} {
  lappend ::clock_ports {*}[port_names [list [lindex $args end]]]
}

# A path exception on a port would change its budget in a way that the
# table cannot show, so it stops the table.
proc refuse_exception {command args} {
  if {[llength [port_names $args]]} {
    fail "$::session: $command on a port is not tabulated"
  }
}

# ============================================================================
# Sessions
# ============================================================================

set sessions {}
foreach file $sdc_files {
  if {![regexp {_(func|shift)_(SS|TT|FF)\.sdc$} $file -> mode corner]} {
    fail "$file is not named LEVEL_MODE_CORNER.sdc"
  }
  set session ${mode}_$corner
  lappend sessions $session
  dict set budgets $session {}

  set reader [interp create -safe]
  $reader alias get_ports     objects port
  $reader alias get_pins      objects pin
  $reader alias get_cells     objects cell
  $reader alias get_nets      objects net
  $reader alias get_clocks    objects clock
  $reader alias get_lib_cells objects lib_cell
  $reader alias set_input_delay  record_delay set_input_delay
  $reader alias set_output_delay record_delay set_output_delay
  $reader alias set_false_path   record_false_path
  $reader alias set_case_analysis record_case
  $reader alias create_clock     record_clock
  foreach command {set_multicycle_path set_max_delay set_min_delay set_disable_timing} {
    $reader alias $command refuse_exception $command
  }

  # Clocks, loads, drivers and derates carry no budget
  foreach command {current_design set_clock_uncertainty set_propagated_clock
                   create_generated_clock set_timing_derate set_load set_driving_cell
                   set_clock_latency set_max_transition set_max_fanout set_max_capacitance
                   set_units set_input_transition} {
    $reader alias $command list
  }

  set stream [open $file]
  set text [read $stream]
  close $stream
  if {[catch {$reader eval $text} message]} {
    fail "$file: $message"
  }
  interp delete $reader
}

# ============================================================================
# Table
# ============================================================================

# Every signal port outside the clock sources has a budget in each session
set clock_ports [lsort -unique $clock_ports]
foreach session $sessions {
  set missing {}
  dict for {name direction} $ports {
    if {$name in $clock_ports} continue
    if {![dict exists $budgets $session $name max] || ![dict exists $budgets $session $name min]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    fail "$session: [llength $missing] ports without a budget ([lrange $missing 0 4])"
  }
}

proc cell {session name side} {
  if {[dict exists $::untimed $session $name $side]} {
    return "false path"
  }
  return [format %.1f [dict get $::budgets $session $name $side]]
}

# Bits of one bus with equal budgets share a row
set rows [dict create]
dict for {name direction} $ports {
  if {$name in $clock_ports} continue
  regexp {^([^\[]+)} $name -> base
  set values {}
  set clocks {}
  foreach session $sessions {
    lappend values [cell $session $name max] [cell $session $name min]
    lappend clocks [dict get $budgets $session $name clock]
  }
  set holds {}
  foreach session $sessions {
    if {[dict exists $held $session $name]} {
      lappend holds "[lindex [split $session _] 0] [dict get $held $session $name]"
    }
  }
  set clock [join [lsort -unique $clocks] +]
  set key [list $base $direction $clock $values [lsort -unique $holds]]
  dict incr rows $key
}

set stream [open $table w]
set header {port direction bits clock}
foreach session $sessions {
  lappend header "${session}_max_ps" "${session}_min_ps"
}
lappend header held
puts $stream [join $header ,]
foreach key [lsort -index 0 [dict keys $rows]] {
  lassign $key base direction clock values holds
  puts $stream [join [list $base $direction [dict get $rows $key] $clock {*}$values [join $holds {; }]] ,]
}
close $stream

puts "budgets: [dict size $rows] rows for [expr {[dict size $ports] - [llength $clock_ports]}] ports in [llength $sessions] sessions, $table"
