# ============================================================================
# top_macro_placement.tcl    Partitions in a row, measurement SRAMs stacked
# ============================================================================

set block      [ord::get_db_block]
set units      [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set core       [$block getCoreArea]
set row        [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set top_region [expr {round($::env(TOP_REGION_UM) * $units)}]
set channel    [expr {round($::env(PARTITION_CHANNEL) * $units)}]
set east_gap   [expr {round($::env(EAST_MARGIN_UM) * $units)}]
set keepout    [expr {round($::env(PIN_KEEPOUT_UM) * $units)}]
set sram_gap   [expr {round($::env(MEASURE_SRAM_GAP_UM) * $units)}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Partitions
# ============================================================================

# u_stripeK at a pitch of its width plus one channel, all R0, so that each
# east edge faces the next west edge at identical pin offsets.
set partitions [macros_of dog_stripe]
if {[llength $partitions] != 4} {
  utl::error FLW 961 "found [llength $partitions] partitions, not 4"
}

foreach inst $partitions {
  if {![regexp {u_stripe([0-9])$} [$inst getName] -> index]} {
    utl::error FLW 962 "partition [$inst getName] has no index"
  }
  set width [[$inst getMaster] getWidth]
  set x [expr {$top_region + $channel + $index * ($width + $channel)}]
  place_at $inst $x [$core yMin] R0
  set east_end($index) [expr {$x + $width}]
}

set margin [expr {[$die xMax] - $east_end(3)}]
if {$margin < $east_gap} {
  utl::error FLW 963 "u_stripe3 leaves [expr {$margin / double($units)}] um to the east edge"
}

# Nets from one partition to the next cross a channel as plain wires, which
# the partition budgets assume, so the top's repair leaves them alone.
set crossings 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]]} continue
  set between 1
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getName] ne "dog_stripe"} { set between 0 }
  }
  if {$between} {
    $net setDoNotTouch 1
    incr crossings
  }
}
utl::info FLW 966 "$crossings nets between partitions held as plain wires"

# ============================================================================
# Measurement grid
# ============================================================================

# mg0 and mg1 stand at the north and south edges, pins facing west to the
# loader, far enough from the channel to leave a full-height column for the
# channel buffers in front of u_stripe0's pins. mg1 is mirrored so that both
# read ports lie near the centre; their control pins lie at the die edges.
set srams [macros_of fakeram7_256x256]
if {[llength $srams] != 2} {
  utl::error FLW 964 "found [llength $srams] measurement SRAMs, not 2"
}

foreach inst $srams {
  set master [$inst getMaster]
  set x [expr {(($top_region - $sram_gap - [$master getWidth]) / $site_width) * $site_width}]
  if {[string match *u_mg0* [$inst getName]]} {
    set y [expr {(([$core yMax] - [$master getHeight]) / $row_height) * $row_height}]
    set orientation R0
  } elseif {[string match *u_mg1* [$inst getName]]} {
    set y [$core yMin]
    set orientation MX
  } else {
    utl::error FLW 965 "SRAM [$inst getName] is neither mg0 nor mg1"
  }
  # place_macro moves the macro onto the routing tracks. Its 525 M4 pins
  # stand 0.144 um apart, and placed off track (run t3) none of them had a
  # track through its centre (DRT-0419), so the router found no path to
  # 22 of them (DRT-0255).
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM

  # Keep-out strip in front of the pins, for pin access and hold buffers
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]
}
