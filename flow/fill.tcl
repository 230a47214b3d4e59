set two_corners 1
set tree_built 1
source flow/load.tcl
load_stage 5_2_detail_route

# FILL
# Every gap in every row gets a filler, so that the wells and implants run unbroken between the taps.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

save_stage 6_1_fill
