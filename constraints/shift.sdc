# Scan shift mode: both clocks at 100 MHz from the tester, scan_en and scan_mode high. Times in ps, loads in fF.

# Clocks
# The tester drives both clocks in phase from one 100 MHz source, so paths between them are timed as ordinary
# single-cycle paths here. That only adds hold work on the functional crossings, which no shift cycle captures.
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

# Chain ends, against both clocks because each chain keeps to one clock that the stitching picks
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 3000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_input_delay {*}$fabric -max 3000 -add_delay $scan_inputs
set_input_delay {*}$fabric -min 0 -add_delay $scan_inputs
set_output_delay {*}$core -max 3000 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_output_delay {*}$fabric -max 3000 -add_delay $scan_outputs
set_output_delay {*}$fabric -min 0 -add_delay $scan_outputs
