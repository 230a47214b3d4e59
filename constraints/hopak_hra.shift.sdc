# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK EDGES
# The tree is built for 50 ps at its register pins at SS (see the plan, Clocking). Every pin of both
# trees is held to 60 ps, the limit that sign-off sets for register clock pins at TT.
set_max_transition -clock_path 60 [all_clocks]

# TEST CONTROLS
# Scan shift runs with scan_en held high and the reset synchronizers bypassed by test_mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/hopak_hra.boundary.sdc
source constraints/hopak_hra.crossings.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# CORE DOMAIN PORTS
# Every port gets 30% of its clock. With test_mode set the resets pass their synchronizers and are timed as data.
set core_in [get_ports {hp_t* nt_tvalid nt_tdata* nt_tkeep* nt_tlast nt_tuser* mo_tready core_rst_n scan_en test_mode}]
set core_out [get_ports {hp_credit_valid nt_tready mo_tvalid mo_tdata* mo_tkeep* mo_tlast mo_tuser* mo_tag* mo_recirculated}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 3000 [concat $core_in $core_scan_in]
set_input_delay {*}$core -min 0 [concat $core_in $core_scan_in]
set_output_delay {*}$core -max 3000 [concat $core_out $core_scan_out]
set_output_delay {*}$core -min 0 [concat $core_out $core_scan_out]

# FABRIC DOMAIN PORTS
set fabric_in [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn scan_in[15]}]
set fabric_out [get_ports {hrdata* hreadyout hresp bist_done bist_fail scan_out[15]}]
set_input_delay {*}$fabric -max 3000 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set_input_delay {*}$fabric -max 3000 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports {scan_en test_mode}]
set_output_delay {*}$fabric -max 3000 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out
