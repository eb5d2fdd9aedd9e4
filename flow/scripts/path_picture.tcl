# ============================================================================
# path_picture.tcl           Layout picture of a database with its worst
#                            setup path at the slow corner in func
# ============================================================================

# Run inside the flow's environment (make ... run), which names the slow
# corner's Liberty, so that the path is the one that the flow's timing
# reads on the database's own extracted parasitics (PICTURE_SPEF).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] corner_libraries.tcl]
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
read_corner_libraries slow
read_db $::env(PICTURE_ODB)
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(PICTURE_SPEF)]} {
  utl::error FLW 1170 "no parasitics $::env(PICTURE_SPEF)"
}
read_spef $::env(PICTURE_SPEF)
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
gui::show "source [file join [file dirname [info script]] path_picture_view.tcl]" false
