# Scan shift mode of release 1.3: both clocks at 100 MHz from the tester, scan_en and scan_mode high. Times in
# ps, loads in fF. Release 1.2's shift mode with the 1.2 GHz grade's exception added at the end: the functional
# crossings between the two clocks keep their setup check here and lose their hold check.

# Clocks
# The tester drives both clocks in phase from one 100 MHz source, so paths between them are timed as ordinary
# single-cycle paths here, for setup. Their hold check is taken off the functional crossings, which no shift cycle
# captures (below).
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are one typical table each, so their cells take 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]

# Mode
# Every scan flop takes its scan input, so this mode times the chains from register to register.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds every clock gate open and takes the core reset straight from rst_n, so the tester controls both.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Tester ports on clk, with rst_n as a plain tester input behind the reset bypass
set core_inputs [get_ports {in_valid in_vc[*] in_head in_tail in_len[*] in_mask[*] in_data[*] eg*_credit[*] rst_n}]
set core_outputs [get_ports {in_credit[*] eg*_valid eg*_vc[*] eg*_head eg*_tail eg*_len[*] eg*_mask[*] eg*_data[*]}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Tester ports on hclk
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Chain ends, each against its own chain's clock: chain 1 holds the hclk flops and the other fifteen the clk flops
set fabric_scan_inputs [get_ports {scan_in[1]}]
set fabric_scan_outputs [get_ports {scan_out[1]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_input_delay {*}$fabric -max 3000 $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_output_delay {*}$fabric -max 3000 $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs

# Functional crossings between the two clocks
# In this mode every scan flop takes its scan input, and no shift cycle captures a path that crosses from one clock
# to the other: chain 1 holds only the hclk flops and the other fifteen only the clk flops, so every chain link
# starts and ends on one clock, and the pins named below are functional data and enable pins, never a scan input.
# The tester's one edge would otherwise make hclk's tree, which is shorter than clk's, pad these paths for hold;
# in the functional mode they are bounded by one core period, which that padding breaks (the derivative's first
# routed pass missed that bound by 74 ps on the read data held for the fabric, behind up to 20 hold buffers). So their
# hold check goes in this mode only. Their setup check stays, and the functional mode keeps its bounds unchanged.
# The names are the timer's listing of the crossing endpoints on the routed layout, and make shift-crossings-1.3
# lists them again and fails unless the pins below are exactly those endpoints and none is a chain link.
# Into clk: the synchronizers' first stages, the read data held for the fabric, and the core's registers and
# clock-gate enables written from the held request
set fabric_to_core_ends [get_pins {
    u_config.u_cdc.u_request_sync.stage1*/D
    u_config.u_cdc.u_fabric_reset_sync.stage1*/D
    u_config.u_cdc.held_read_data*/D
    u_config.u_core_registers.enable*/D
    u_config.u_core_registers.error*_SDFF_PP0_/D
    u_config.u_core_registers.g_cap*.limit*/D
    u_config.u_core_registers.g_counter*.count*/D
    u_config.u_core_registers.g_counter*.u_gate.u_icg/ENA
    u_config.u_core_registers.u_control_gate.u_icg/ENA
}]
# No shift cycle captures a path from hclk into these clk pins: no hold check on them in this mode
set_false_path -hold -from [get_clocks hclk] -to $fabric_to_core_ends
# Into hclk: the synchronizers' first stages and the read data that the fabric loads
set core_to_fabric_ends [get_pins {
    u_config.u_cdc.u_acknowledge_sync.stage1*/D
    u_config.u_cdc.u_core_reset_sync.stage1*/D
    u_config.u_cdc.fabric_read_data_q*/D
}]
# No shift cycle captures a path from clk into these hclk pins: no hold check on them in this mode
set_false_path -hold -from [get_clocks clk] -to $core_to_fabric_ends
