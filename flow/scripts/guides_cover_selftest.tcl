# ============================================================================
# guides_cover_selftest.tcl  held_route::guides_cover on a bad and a good input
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
exit $failed
