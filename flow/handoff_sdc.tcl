source flow/common.tcl

# One mode and one corner a session. The SDC picks its hold window by
# SIGNOFF_ROLE and its reference registers by the corner's clock arrival, so
# both are resolved here against that corner's libraries and parasitics.
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
set ::env(MODE) $::env(HANDOFF_MODE)
set ::env(SIGNOFF_ROLE) $corner

# The SDC leaves the clock ports without a driving cell in a view session,
# as the timing models were written, so that the chip reads both alike.
set ::env(VIEW_CORNER) $corner
read_constraints

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
puts "handoff_sdc: $::env(HANDOFF_MODE) at $corner written to $::env(HANDOFF_SDC)"
