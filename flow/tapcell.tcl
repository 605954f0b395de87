source flow/common.tcl

read_stage scan

# ROWS
# The kit has no tap or end-cap cells. Rows are only cut back to the SRAM
# halo, so that no rail or cell lands in a keep-out.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

write_db $stage_dir/tapcell.odb
