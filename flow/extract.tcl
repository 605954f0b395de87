source flow/common.tcl

set ::clock_tree_built 1
read_libraries
read_db $stage_dir/detail_route.odb

# Extraction drops the router's patches and leaves wires that the router
# cannot take up again, so the database is written first and the ECO reads
# the parasitics from SPEF files.
write_db $stage_dir/extract.odb

# The platform's rules are nominal. Sign-off times the slow corner with 12%
# more wire capacitance and the fast corner with 12% less, and so do the ECO,
# its clock trim and the clock-tree script.
extract_corners $stage_dir/extract $::env(CORNERS)

# EXTRACTED TIMING
read_extracted_constraints $stage_dir/extract $::env(CORNERS)
report_stage_timing extract
