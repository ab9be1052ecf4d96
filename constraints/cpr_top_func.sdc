source /opt/signoff/sdc.tcl

set_units -time ps -capacitance fF

# MODE
# Function keeps both clock roots on their own clocks and every scan flop on its data input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# CLOCK CLK_CORE
# The PLL has no arc from ref_clk, so its output pin is the source of the core clock.
create_clock -name clk_core -period 1000 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 40 [get_clocks clk_core]                 ;# 30 ps margin and 10 ps PLL period jitter
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Forwarded copies for the equalizer and the demapper
create_generated_clock -name clk_to_eq -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports clk_to_eq]
create_generated_clock -name clk_to_dm -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports clk_to_dm]

# CLOCK HCLK
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# CLOCK REF_CLK
create_clock -name ref_clk -period 6400 [get_ports ref_clk]
set_clock_uncertainty -setup 30 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SYMBOL LANES
set core_edge [at_mean_arrival clk_core]
set lanes_in [get_ports {sym_in_valid[*] sym_in_pilot[*] sym_in_data[*]}]
set lanes_out [get_ports {sym_out_valid[*] sym_out_data[*] core_ready}]
set_input_delay {*}$core_edge -max 450 $lanes_in
set_input_delay {*}$core_edge -min 0 $lanes_in
set_output_delay {*}$core_edge -max 400 $lanes_out
set_output_delay {*}$core_edge -min 0 $lanes_out

# AHB-LITE SLAVE
set bus_edge [at_mean_arrival hclk]
set bus_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready hresetn}]
set bus_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$bus_edge -max 1000 $bus_in
set_input_delay {*}$bus_edge -min 0 $bus_in
set_output_delay {*}$bus_edge -max 900 $bus_out
set_output_delay {*}$bus_edge -min 0 $bus_out

# SCAN PORTS
# Chain 32 holds the top's hclk flops, so its two ports take the bus budget. Every other chain is on clk_core.
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    if {$chain == 32} continue
    lappend core_chain_in "scan_in\[$chain\]"
    lappend core_chain_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 450 [get_ports $core_chain_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_chain_in]
set_output_delay {*}$core_edge -max 400 [get_ports $core_chain_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_chain_out]
set_input_delay {*}$bus_edge -max 1000 [get_ports {scan_in[32]}]
set_input_delay {*}$bus_edge -min 0 [get_ports {scan_in[32]}]
set_output_delay {*}$bus_edge -max 900 [get_ports {scan_out[32]}]
set_output_delay {*}$bus_edge -min 0 [get_ports {scan_out[32]}]
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

# The chains carry no data while scan_en is low. The shift mode times these ports.
set_false_path -from $scan_in
set_false_path -to $scan_out

# CROSSINGS BETWEEN HCLK AND CLK_CORE
# Every crossing passes a two-flop synchronizer or carries a word that a synchronized handshake holds still. The bound
# keeps the bits of a word within one core cycle of each other. Hold is left out because the clocks are asynchronous.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# ASYNCHRONOUS PINS
# rst_n resets the core domain and the PLL at once and is released through a synchronizer in each domain. The hclk
# registers sample it through a synchronizer in both directions. The PLL lock is synchronized in both domains and
# leaves on pll_lock without a register. The PLL settings and its reset are held still while it runs. Each
# of these only needs its wires kept short.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_pins u_pll/lock]
set_max_delay 1000 -to [get_pins {u_pll/setting[*] u_pll/reset_n}]
