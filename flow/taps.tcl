source flow/load.tcl
load_stage 2_3_macros

# TAPS
# Rows are cut round the macros, and pieces under 14 um are dropped rather than left without a tap,
# so the narrow pin channels between macros hold no cells.
tapcell -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -distance 25 -halo_width_x 0.54 -halo_width_y 0.54 -row_min_width 14

# ROOT ROWS
source flow/root_rows.tcl
make_root_rows
puts "root rows: [fill_root_rows] fillers"

save_stage 2_4_taps
