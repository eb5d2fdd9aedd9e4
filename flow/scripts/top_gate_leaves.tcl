# ============================================================================
# top_gate_leaves.tcl        Small clock gates drive their registers
# ============================================================================

# The tree builder hangs every clock gate on the macro tree and builds a
# tree of its own below each gate. A gate copy with a few registers in a
# small box then drives them through two buffers, the balance pads below
# the gate, and the gate's clock pin stays up to 170 ps ahead of the
# registers that launch its enable. The buffers below such a gate are taken
# out after the tree stage, and the balance runs again, finding the gate
# itself as a leaf and delaying its clock pin. The edits come before any
# timing in a session of its own: made inside the tree stage, the balance
# after them stopped on STA-2300 (a lockup latch's level differed from its
# search queue's).

source $::env(SCRIPTS_DIR)/load.tcl
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_MODE)   func
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] corner_libraries.tcl]
read_corner_libraries slow
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(LAYER_PARASITICS_FILE)

set block     [ord::get_db_block]
set units     [$block getDbUnitsPerMicron]
set max_sinks $::env(GATE_LEAF_SINKS)
set max_span  [expr {$::env(GATE_LEAF_SPAN_UM) * $units}]

# Buffers and registers below a gate, or {} when anything else is there
proc gate_fanout {net} {
  set buffers {}
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
          lappend buffers $inst
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend next $output }
        } elseif {[$master isBlock] || [[$iterm getMTerm] getName] ne "CLK"} {
          return {}
        } else {
          lappend registers $iterm
        }
      }
    }
    set nets $next
  }
  return [list $buffers $registers]
}

# ----------------------------------------------------------------------------
# Gates with few registers in a small box
# ----------------------------------------------------------------------------

set gate_count   0
set buffer_count 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set fanout [gate_fanout $gated]
  if {$fanout eq {}} continue
  lassign $fanout buffers registers
  if {$buffers eq {} || $registers eq {} || [llength $registers] > $max_sinks} continue

  set xs {}
  set ys {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) > $max_span} continue

  # Every pin is disconnected before its net or cell goes
  set outputs {}
  foreach iterm $registers {
    $iterm disconnect
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL"} { lappend outputs $output }
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
  }
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach iterm $registers {
    $iterm connect $gated
  }
  incr gate_count
  incr buffer_count [llength $buffers]
}

utl::info FLW 1061 "$gate_count clock gates drive their registers directly, $buffer_count tree buffers removed"

# ----------------------------------------------------------------------------
# Balance again
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The tree stage's pads keep their names, so new ones are numbered on
set ::clock_balance_count 0
foreach inst [$block getInsts] {
  if {[regexp {^clkbalance_([0-9]+)$} [$inst getName] -> index]} {
    set ::clock_balance_count [expr {max($::clock_balance_count, $index)}]
  }
}
source $::env(CLOCK_BALANCE_TCL)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end

write_db $::env(RESULTS_DIR)/4_cts.odb
