# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk_core]                 ;# 30 ps margin and 10 ps PLL period jitter
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
# Scan shift is off in function: the scan flops take their D inputs.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they take twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# symbol lanes, north edge
set_input_delay {*}$outside -max 500 [get_ports {sym_in_valid sym_in_pilot sym_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {sym_in_valid sym_in_pilot sym_in_data[*]}]
set_output_delay {*}$outside -max 450 [get_ports {sym_out_valid sym_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sym_out_valid sym_out_data[*]}]

# estimates, block strobe, settings, status and reset, south edge
set south_inputs [get_ports {rst_n blk_strobe blk_index[*] est_in_valid est_in_block[*] est_in_data[*] cfg_*}]
set south_outputs [get_ports {est_out_valid est_out_block[*] est_out_data[*] status_*}]
set_input_delay {*}$outside -max 200 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 150 $south_outputs
set_output_delay {*}$outside -min -20 $south_outputs

# Scan pins carry no function here. They take the south budgets so that no port is left open.
set_input_delay {*}$outside -max 200 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 150 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -20 [get_ports {scan_out[*]}]
