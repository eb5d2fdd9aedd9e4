# ============================================================================
# handoff_sdc.tcl            Flat SDC of one level, mode and corner
# ============================================================================

set level    $::env(HANDOFF_LEVEL)
set corner   $::env(SIGNOFF_CORNER)
set mode     $::env(SIGNOFF_MODE)
set platform $::env(PLATFORM_DIR)
set output   $::env(HANDOFF_OUTPUT)

if {$level ni {dog_stripe dog_top}} {
  error "HANDOFF_LEVEL is $level, not dog_stripe or dog_top"
}
if {$corner ni {SS TT FF}} {
  error "SIGNOFF_CORNER is $corner, not one of SS TT FF"
}
if {$mode ni {func shift}} {
  error "SIGNOFF_MODE is $mode, not func or shift"
}

# ============================================================================
# Libraries and layout
# ============================================================================

# Timing groups on output pins in the kit's Liberty
suppress_message STA 1212

# Library releases as in the platform configuration
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

foreach flavour {R L SL} {
  dict for {group release} $releases {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      error "no single $group ${flavour}VT library of $release at $corner: $found"
    }
    read_liberty [lindex $found 0]
  }
}

read_db $::env(HANDOFF_ODB)

# SRAMs have a typical view only. At the top the partition is read by its
# own view of this corner, written from the same hand-off's database.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend masters [[$inst getMaster] getName] }
}
foreach master [lsort -unique $masters] {
  if {$master eq "dog_stripe"} {
    set view $::env(HANDOFF_VIEW)
    if {![file readable $view]} {
      error "no partition view $view"
    }
    read_liberty $view
  } else {
    read_liberty $platform/lib/NLDM/$master.lib
  }
}

# The reference pins are chosen on the extracted clock tree, as at sign-off
read_spef $::env(HANDOFF_SPEF)

# ============================================================================
# Constraints
# ============================================================================

# The project SDC, sourced from the project root as sign-off sources it
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
source $::env(HANDOFF_SDC)

foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

write_sdc -no_timestamp -digits 3 $output

# ============================================================================
# Spine delay
# ============================================================================

# The partition budgets hold for any spine up to the d_ft that the SDC
# takes at this corner, so a longer spine in the handed-off database stops
# the hand-off. The measured figure is the one in this corner's view.
if {$level eq "dog_stripe"} {
  if {![info exists spine_delay]} {
    error "the partition SDC sets no spine_delay"
  }
  set stream [open $::env(HANDOFF_CLOCK)]
  set figures [read $stream]
  close $stream
  if {![regexp {(?n)^spine_ps\s+([0-9.]+)$} $figures -> measured]} {
    error "no spine_ps in $::env(HANDOFF_CLOCK)"
  }
  if {$measured > $spine_delay} {
    error "$corner: the spine measures $measured ps and the budgets allow $spine_delay ps"
  }
  utl::info FLW 1042 "$corner: spine $measured ps within the budgets' $spine_delay ps"
}

# ============================================================================
# Written file
# ============================================================================

# The written file must carry the clocks and port delays that were read
set stream [open $output]
set text [read $stream]
close $stream

set clocks [regexp -all {(?n)^create_clock } $text]
set delays [regexp -all {(?n)^set_(input|output)_delay } $text]
if {$clocks == 0 || $delays == 0} {
  error "$output holds $clocks clocks and $delays port delays"
}
if {[llength [all_clocks]] == 0} {
  error "$level: the SDC creates no clock"
}

utl::info FLW 1041 "$level $mode $corner: [llength [all_clocks]] clocks and $delays port delays written"
