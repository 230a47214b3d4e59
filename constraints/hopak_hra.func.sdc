# CLOCKS
create_clock -name core_clk -period 680 [get_ports core_clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK EDGES
# The tree is built for 50 ps at its register pins at SS (see the plan, Clocking). Every pin of both
# trees is held to 60 ps, the limit that sign-off sets for register clock pins at TT.
set_max_transition -clock_path 60 [all_clocks]

# TEST CONTROLS
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/hopak_hra.boundary.sdc
source constraints/hopak_hra.crossings.sdc

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# HAIRPIN INPUT
set hairpin_in [get_ports {hp_tvalid hp_tdata* hp_tkeep* hp_tlast hp_tuser*}]
set_input_delay {*}$core -max 360 $hairpin_in
set_input_delay {*}$core -min 0 $hairpin_in
set_output_delay {*}$core -max 360 [get_ports hp_credit_valid]
set_output_delay {*}$core -min 0 [get_ports hp_credit_valid]

# NEW TRAFFIC
set new_traffic_in [get_ports {nt_tvalid nt_tdata* nt_tkeep* nt_tlast nt_tuser*}]
set_input_delay {*}$core -max 310 $new_traffic_in
set_input_delay {*}$core -min 0 $new_traffic_in
set_output_delay {*}$core -max 310 [get_ports nt_tready]
set_output_delay {*}$core -min 0 [get_ports nt_tready]

# MERGED OUTPUT
set merged_out [get_ports {mo_tvalid mo_tdata* mo_tkeep* mo_tlast mo_tuser* mo_tag* mo_recirculated}]
set_output_delay {*}$core -max 270 $merged_out
set_output_delay {*}$core -min 0 $merged_out
set_input_delay {*}$core -max 270 [get_ports mo_tready]
set_input_delay {*}$core -min 0 [get_ports mo_tready]

# AHB-LITE AND BIST STATUS
set ahb_in [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_out [get_ports {hrdata* hreadyout hresp bist_done bist_fail}]
set_input_delay {*}$fabric -max 1250 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1250 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# SCAN AND TEST PORTS
# Chain 15 runs on hclk and the other chains on core_clk. The controls reach both domains.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 204 [concat $core_scan_in $test_controls]
set_input_delay {*}$core -min 0 [concat $core_scan_in $test_controls]
set_input_delay {*}$fabric -max 750 -add_delay $test_controls
set_input_delay {*}$fabric -min 0 -add_delay $test_controls
set_input_delay {*}$fabric -max 750 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core -max 204 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$fabric -max 750 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# RESETS
# Both resets are asserted asynchronously and reach only their synchronizers while test_mode is 0.
# The bound keeps the release within one period of the synchronizer's clock, and removal is met by
# the synchronizer itself.
set_max_delay 680 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2500 -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]
