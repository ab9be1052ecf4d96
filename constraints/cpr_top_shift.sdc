source /opt/signoff/sdc.tcl

set_units -time ps -capacitance fF

# MODE
# Shift selects scan_clk at both clock roots, holds the PLL in reset and shifts every chain.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# CLOCK SCAN_CLK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The neighbours shift on the forwarded root clock too.
create_generated_clock -name clk_to_eq -source [get_ports scan_clk] -divide_by 1 [get_ports clk_to_eq]
create_generated_clock -name clk_to_dm -source [get_ports scan_clk] -divide_by 1 [get_ports clk_to_dm]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DATA PORTS
# The neighbours shift on the same clock, so every data port keeps a budget of a fifth of the period.
set shift_edge [at_mean_arrival scan_clk]
set data_in [get_ports {sym_in_valid[*] sym_in_pilot[*] sym_in_data[*] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn scan_in[*]}]
set data_out [get_ports {sym_out_valid[*] sym_out_data[*] core_ready ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[*]}]
set_input_delay {*}$shift_edge -max 2000 $data_in
set_input_delay {*}$shift_edge -min 0 $data_in
set_output_delay {*}$shift_edge -max 2000 $data_out
set_output_delay {*}$shift_edge -min 0 $data_out

# ASYNCHRONOUS PINS
# rst_n asserts at once and is released through a synchronizer. The PLL lock and its control pins are static in
# shift, because the PLL is held in reset. Each of these only needs its wires kept short.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_pins u_pll/lock]
set_max_delay 1000 -to [get_pins {u_pll/setting[*] u_pll/reset_n}]
