# ============================================================================
# guides_cover_selftest.tcl  held_route::guides_cover and held_route::eco_cells
#                            on bad and good inputs
# ============================================================================

# The ECO route and its mending stop when a net's new guides miss one of
# its pins (FLW-1180, FLW-1193), by held_route::guides_cover. This test
# gives it the net of tests/cases/guides_cover: guides over the first
# inverter alone must be found to miss a pin, guides over both must not.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_def $::env(PROJECT_ROOT)/tests/cases/guides_cover/two_inverters.def
source $::env(PROJECT_ROOT)/flow/scripts/held_route.tcl

set block [ord::get_db_block]
set net [$block findNet mid]
if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
  puts "guides_cover_selftest: FAIL: the case has no net mid with two pins"
  exit 1
}

# One M2 guide box a pin (2 um about each cell), in database units
set first  {M2 NULL 0 0 2500 2700}
set second {M2 NULL 7000 0 10000 2700}

set failed 0
if {[held_route::guides_cover $net [list $first]]} {
  puts "guides_cover_selftest: FAIL: guides over the first inverter alone pass as covering both pins"
  set failed 1
} else {
  puts "guides_cover_selftest: guides over the first inverter alone miss a pin, as they must"
}
if {![held_route::guides_cover $net [list $first $second]]} {
  puts "guides_cover_selftest: FAIL: guides over both inverters count as missing a pin"
  set failed 1
} else {
  puts "guides_cover_selftest: guides over both inverters cover both pins, as they must"
}

# The ECO's record names new registers with escaped brackets; eco_cells
# must find such a cell and must stop on a cell that the design lacks
set cases $::env(PROJECT_ROOT)/tests/cases/guides_cover
set found [held_route::eco_cells $cases/eco_cells_escaped.txt]
if {[llength $found] != 1 || [[lindex $found 0] getName] ne {eco_reg\[3\]$_DFF_P_}} {
  puts "guides_cover_selftest: FAIL: eco_cells found [llength $found] cells in eco_cells_escaped.txt, not the one listed"
  set failed 1
} else {
  puts "guides_cover_selftest: eco_cells finds the cell with escaped brackets, as it must"
}
if {![catch {held_route::eco_cells $cases/eco_cells_missing.txt} message]} {
  puts "guides_cover_selftest: FAIL: eco_cells passes a record that lists a cell the design lacks"
  set failed 1
} elseif {![string match *FLW-1199* $message]} {
  puts "guides_cover_selftest: FAIL: eco_cells stops on the missing cell with another error: $message"
  set failed 1
} else {
  puts "guides_cover_selftest: eco_cells stops on a cell that the design lacks, as it must"
}
exit $failed
