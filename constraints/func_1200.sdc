# Functional mode of the 1.2 GHz grade: both clocks at speed, scan off. Times in ps, loads in fF.

# Clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are one typical table each, so their cells take 10% both ways
# (the bank's 218 ps clock-to-output counts as 240 ps at the slow corner).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]

# Mode
# Scan shift is off in this mode, so the chains' shift paths are not timed here.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off: the reset synchronizer and the clock gates' test enables work as in the chip.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Ingress link
set ingress [get_ports {in_valid in_vc[*] in_head in_tail in_len[*] in_mask[*] in_data[*]}]
set_input_delay {*}$core -max 425 $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max 375 [get_ports {in_credit[*]}]
set_output_delay {*}$core -min 0 [get_ports {in_credit[*]}]

# Egress links
set egress_credits [get_ports {eg*_credit[*]}]
set egress_flits [get_ports {eg*_valid eg*_vc[*] eg*_head eg*_tail eg*_len[*] eg*_mask[*] eg*_data[*]}]
set_input_delay {*}$core -max 470 $egress_credits
set_input_delay {*}$core -min 0 $egress_credits
set_output_delay {*}$core -max 375 $egress_flits
set_output_delay {*}$core -min 0 $egress_flits

# AHB-Lite, with hresetn timed as one of its inputs
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports
# The chains stand still here, but their ends are still wired to registers, so they keep the ingress and egress
# link budgets. Chain 1 holds the hclk flops and the other fifteen the clk flops (the stitching stops otherwise),
# so each end is timed against its own chain's clock.
set fabric_scan_inputs [get_ports {scan_in[1]}]
set fabric_scan_outputs [get_ports {scan_out[1]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 425 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$fabric -max 425 $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$core -max 375 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$fabric -max 375 $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs

# Core reset
# rst_n sets both stages of the reset synchronizer asynchronously, and the assertion then runs on through the second
# stage to the synchronous reset of every core register. It must arrive everywhere within one core period. The
# release is retimed by the two stages.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves a release that lands near the edge, so removal is not checked against rst_n.
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# Each path from one clock to the other ends at the first stage of an mcr_sync, or at a register of held handshake
# data that the receiver loads only after the request has passed both synchronizer stages. Data leaves no later
# than its request, and the load comes at least two receiving periods after the request's launch (1,666 ps into
# clk, 5,000 ps into hclk). Any bound below that, less setup, keeps the held data safe. We use one core period,
# 833 ps, both ways: a request then settles within one cycle of the faster clock, so no crossing gains a cycle of
# latency and the bits of a crossing word arrive within one receiving cycle of each other.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hresetn also reaches a core-side synchronizer straight from its port, where it arrives 1,250 ps after the hclk
# edge. From there it gets the same one core period.
set_max_delay 2083 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning. Synchronizers absorb either edge order.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
