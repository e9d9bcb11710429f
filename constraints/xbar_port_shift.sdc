# Port partition, scan shift

# Clocks
# With scan_mode high the divider is bypassed, so every register and the
# forwarded port_clk run on core_clk.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_generated_clock -name port_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports port_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Bypass the divider and hold the chains in shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Controller side
# Every port takes half of the 10 ns shift cycle.
set controller_inputs [get_ports {rx_valid rx_data[*] rx_sop[*] rx_eop[*] rx_err[*] tx_ready tx_fc_*}]
set controller_outputs [get_ports {rx_ready tx_valid tx_data[*] tx_sop[*] tx_eop[*] tx_err[*] rx_fc_*}]
set_input_delay -clock port_clk_out -max 5000 $controller_inputs
set_input_delay -clock port_clk_out -min 0 $controller_inputs
set_output_delay -clock port_clk_out -max 5000 $controller_outputs
set_output_delay -clock port_clk_out -min 0 $controller_outputs

# Port reset
# port_rst_n is asynchronous and enters a two-flop synchronizer, as in the
# functional mode.
set_input_delay 0 -clock core_clk [get_ports port_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports port_rst_n]
set_false_path -hold -from [get_ports port_rst_n]

# Top side, on core_clk from the mean register arrival
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set top_inputs [get_ports {xbar_data[*] xbar_valid xbar_sop xbar_eop xbar_err xbar_inject_* free_* reg_* drain_done rst_n port_index[*] scan_in[*]}]
set top_outputs [get_ports {slot_return[*] xbar_fc_free buf_* route_* drain_request scan_out[*]}]
set_input_delay {*}$core_side -max 5000 $top_inputs
# The top's registers launch these in shift as in the functional mode, so
# none changes earlier than 40 ps after the edge, their fastest
# clock-to-output; scan_in and the tied port_index keep 0.
set_input_delay {*}$core_side -min 0 $top_inputs
set_input_delay {*}$core_side -min 40 [get_ports {xbar_data[*] xbar_valid xbar_sop xbar_eop xbar_err xbar_inject_* free_* reg_* drain_done rst_n}]
set_output_delay {*}$core_side -max 5000 $top_outputs
set_output_delay {*}$core_side -min 0 $top_outputs

# Forwarded clock
set_output_delay {*}$core_side -max 5000 [get_ports port_clk]
set_output_delay {*}$core_side -min 0 [get_ports port_clk]
