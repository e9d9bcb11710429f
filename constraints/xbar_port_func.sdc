# Port partition, functional mode

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]

# The divided clock is defined on the bypass mux output, behind the divider
# register, because the tree builder stops on a generated clock at a register
# output.
set divider_pin [get_pins u_port_clock_mux.u_cell/Y]
create_generated_clock -name port_clk -source [get_ports core_clk] -divide_by 2 $divider_pin
create_generated_clock -name port_clk_out -source $divider_pin -master_clock port_clk -divide_by 1 [get_ports port_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# Hold the divider bypass off. scan_en stays free, so that the flow times
# and hold-repairs the shift paths at the functional clock.
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Controller side, against the forwarded port_clk
# The top passes every signal and the forwarded clock through one buffer and
# at most 10 um of channel wire: 30 ps late, 20 ps early. The controller's
# 900 ps at the top pins then reads 900 + 30 + 30 = 960 ps for inputs and
# 900 + 30 - 20 = 910 ps for outputs, and output hold needs 30 - 20 = 10 ps.
set controller_inputs [get_ports {rx_valid rx_data[*] rx_sop[*] rx_eop[*] rx_err[*] tx_ready tx_fc_*}]
set controller_outputs [get_ports {rx_ready tx_valid tx_data[*] tx_sop[*] tx_eop[*] tx_err[*] rx_fc_*}]
set_input_delay -clock port_clk_out -max 960 $controller_inputs
set_input_delay -clock port_clk_out -min 0 $controller_inputs
set_output_delay -clock port_clk_out -max 910 $controller_outputs
set_output_delay -clock port_clk_out -min -10 $controller_outputs

# Controller pin flags
# pins_open runs on core_clk and gates rx_ready and tx_valid with its port_clk
# copy. It rises while the copy is low and falls with the divider parked, so
# it never moves a pin. port_open, also on core_clk, changes only on edges
# where port_clk rises (assertion port_open_on_port_edges in xbar_port_reset).
# The pins therefore change only where port_clk rises (assertion
# controller_pins_on_port_edges in xbar_port), and the flags' paths to the
# pins take the two core cycles of a port_clk launch. They are the only
# core_clk registers behind those pins, and the exception names their clock
# because the scan swap replaces every register instance.
set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_ports {rx_ready tx_valid}]
set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to [get_ports {rx_ready tx_valid}]

# Slot return
# slot_return loads only on core edges where port_clk also rises (enable
# port_edge, checked by the assertion slot_return_enable in
# xbar_egress_staging), so every path from a port_clk launch, tx_ready
# included, has two core cycles to reach it.
set slot_return_registers [get_cells {u_staging.slot_return*}]
set_multicycle_path 2 -setup -end -from [get_clocks {port_clk port_clk_out}] -to $slot_return_registers
set_multicycle_path 1 -hold -end -from [get_clocks {port_clk port_clk_out}] -to $slot_return_registers

# Port reset
# port_rst_n is asynchronous and enters a two-flop synchronizer on core_clk.
# It keeps a bound of one core cycle to the first stage, and has no hold check.
set_input_delay 0 -clock core_clk [get_ports port_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports port_rst_n]
set_false_path -hold -from [get_ports port_rst_n]

# Top side, on core_clk from the mean register arrival
# The cycle leaves 970 ps after uncertainty. Every input may change 40 ps
# after the edge at the earliest, the fastest clock-to-output of a top
# register.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]

# Forwarded clock
# port_clk leaves on a branch of the tx registers' tree, and the tx outputs
# above are timed against it. Its own edge at the pin is held within 100 ps of
# the mean core_clk arrival at the registers: the setup check against the
# next core edge bounds it late, the hold check on the same edge early.
set_output_delay {*}$core_side -max 900 [get_ports port_clk]
set_output_delay {*}$core_side -min 100 [get_ports port_clk]

# Beats from the crossbar
# xbar_data is combinational from the buffer macros: 240 ps clock-to-data
# (218 ps typical with its 10% derate), 80 ps for the crossbar mux, 200 ps of
# wire and repeaters to this partition and 30 ps for the top's buffer. The
# partition keeps 420 ps for its input buffer and staging write select.
set_input_delay {*}$core_side -max 550 [get_ports {xbar_data[*]}]
# The beat flags are registered with the read: 60 ps clock-to-output, 200 ps
# of wire and repeaters, 30 ps buffer.
set_input_delay {*}$core_side -max 300 [get_ports {xbar_valid xbar_sop xbar_eop xbar_err}]
set_input_delay {*}$core_side -min 40 [get_ports {xbar_data[*] xbar_valid xbar_sop xbar_eop xbar_err}]

# Staging slots and management credits
# The arbiter adds slot_return to its slot count in the same cycle: 30 ps
# buffer, 150 ps wire and 470 ps for the add, compare and grant. The
# partition keeps 320 ps from its inner-edge register.
set_output_delay {*}$core_side -max 650 [get_ports {slot_return[*]}]
# Management injection tests its credits in 420 ps after 180 ps of buffer and wire.
set_output_delay {*}$core_side -max 600 [get_ports {xbar_fc_free}]
set_output_delay {*}$core_side -min 0 [get_ports {slot_return[*] xbar_fc_free}]

# Beats and route to the buffer
# buf_data goes straight to the macros' write data: 30 ps buffer, 200 ps of
# wire and repeaters, 55 ps setup (50 ps typical plus 10%), so 300 ps.
set_output_delay {*}$core_side -max 300 [get_ports {buf_data[*]}]
# The flags and the route feed the chunk allocator, the chunk table and the
# queue write: 180 ps of buffer and wire and 420 ps of logic.
set_output_delay {*}$core_side -max 600 [get_ports {buf_valid buf_sop buf_eop buf_err buf_fc_* route_*}]
set_output_delay {*}$core_side -min 0 [get_ports {buf_* route_*}]

# Chunk releases
# A release comes from the copy-count decrement: 60 ps clock-to-output,
# 140 ps decrement and zero test, 150 ps wire, 30 ps buffer, so 400 ps.
set_input_delay {*}$core_side -max 400 [get_ports {free_*}]
set_input_delay {*}$core_side -min 40 [get_ports {free_*}]

# Routing-register broadcast and the injected TLP's credits
# One top register reaches all four partitions: 60 ps clock-to-output, 300 ps
# of wire and repeaters across the die, 30 ps buffer, so 400 ps.
set_input_delay {*}$core_side -max 400 [get_ports {reg_* xbar_inject_*}]
set_input_delay {*}$core_side -min 40 [get_ports {reg_* xbar_inject_*}]

# Port reset handshake and core reset
# Both come from top registers: 60 ps clock-to-output, 200 ps wire, 30 ps buffer.
set_input_delay {*}$core_side -max 300 [get_ports {drain_done rst_n}]
set_input_delay {*}$core_side -min 40 [get_ports {drain_done rst_n}]
set_output_delay {*}$core_side -max 600 [get_ports {drain_request}]
set_output_delay {*}$core_side -min 0 [get_ports {drain_request}]

# Port number strap
# The top ties port_index per instance, so it only needs to settle once.
set_input_delay {*}$core_side -max 500 [get_ports {port_index[*]}]
set_input_delay {*}$core_side -min 40 [get_ports {port_index[*]}]

# Scan
# The scan ports come from the top's west-edge pins and take half the cycle.
set_input_delay {*}$core_side -max 500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_side -min 40 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_side -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out[*]}]
