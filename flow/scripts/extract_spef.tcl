# ============================================================================
# extract_spef.tcl           Extraction of a routed database in a session of
#                            its own
# ============================================================================

# The extractor orders every wire that it reads, in the database: a
# segment a path, as the router writes them, becomes one chained path a
# net. The session that holds wires for a route ECO (held_route.tcl) must
# give them back as they were, since the GDS of chained paths lost 28
# wire ends of a few nm on M2 against the database (run s13, sign-off
# lvs gds/wires). This session reads the database, extracts and writes
# the SPEF, and writes no database.

foreach name {EXTRACT_ODB EXTRACT_SPEF RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "extract_spef.tcl needs $name"
  }
}
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
