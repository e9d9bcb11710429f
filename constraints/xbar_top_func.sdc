# Crossbar top, functional mode

# Core clock at the west-edge port
create_clock -name core_clk -period 1000 [get_ports core_clk]

# Divided clocks at the top's dividers
# They are created on the bypass mux outputs, after the divider registers,
# because a generated clock on a divider's own output stops the tree builder.
set cfg_clock_pin [get_pins u_reset_control.u_cfg_clock_mux.u_cell/Y]
set mgmt_clock_pin [get_pins u_reset_control.u_mgmt_clock_mux.u_cell/Y]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 $cfg_clock_pin
create_generated_clock -name mgmt_clk -source [get_ports core_clk] -divide_by 4 $mgmt_clock_pin

# Forwarded clocks on the output ports
create_generated_clock -name cfg_clk_port -source $cfg_clock_pin -master_clock cfg_clk \
  -divide_by 1 [get_ports cfg_clk]
create_generated_clock -name mgmt_clk_port -source $mgmt_clock_pin -master_clock mgmt_clk \
  -divide_by 1 [get_ports mgmt_clk]
foreach port {0 1 2 3} {
  create_generated_clock -name p${port}_port_clk -source [get_ports core_clk] -divide_by 2 \
    [get_ports p${port}_port_clk]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Functional mode
# Hold the divider bypass off so that the clock muxes pass the divided clocks,
# and hold scan_en low. Scan shift runs only at the 10 ns shift cycle, where
# the shift mode times every scan path, and no capture at the core period is
# specified. The partitions take scan_en about 390 ps ahead of their
# registers, which the top's half-cycle input budget and its own enable tree
# could not both leave within one core period.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM further, since its Liberty is typical only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Controller TLP streams and credit limits, against the forwarded port clocks
foreach port {0 1 2 3} {
  set stream [list p${port}_rx_* p${port}_tx_*]
  set inputs [get_ports $stream -filter "direction == input"]
  set outputs [get_ports $stream -filter "direction == output"]
  set_input_delay -clock p${port}_port_clk -max 900 $inputs
  set_input_delay -clock p${port}_port_clk -min 0 $inputs
  set_output_delay -clock p${port}_port_clk -max 900 $outputs
  set_output_delay -clock p${port}_port_clk -min 0 $outputs
}

# Controller pins of the partitions
# A partition's timing view relates its controller pins to its core_clk pin,
# since port_clk is divided inside it. The registers behind those pins run on
# port_clk, which rises only on the core edge after the divider's enable
# (u_port<N>.u_divider.rising_next, the partition's port_edge), so on every
# second core edge and in phase with p<N>_port_clk. A transfer between the
# controller and a partition therefore has two core cycles. The testbench
# assertion port_clk_every_second_edge checks the spacing at every
# p<N>_port_clk output.
foreach port {0 1 2 3} {
  set_multicycle_path 2 -setup -end -from [get_clocks p${port}_port_clk] -to [get_clocks core_clk]
  set_multicycle_path 1 -hold -end -from [get_clocks p${port}_port_clk] -to [get_clocks core_clk]
  set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_clocks p${port}_port_clk]
  set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to [get_clocks p${port}_port_clk]
}

# AXI4-Lite, against the forwarded cfg_clk
set axil_inputs [get_ports axil_* -filter "direction == input"]
set axil_outputs [get_ports axil_* -filter "direction == output"]
set_input_delay -clock cfg_clk_port -max 1000 $axil_inputs
set_input_delay -clock cfg_clk_port -min 0 $axil_inputs
set_output_delay -clock cfg_clk_port -max 1000 $axil_outputs
set_output_delay -clock cfg_clk_port -min 0 $axil_outputs

# axil_aresetn is asynchronous and enters a two-flop synchronizer on core_clk, so
# the next core edge after the cfg_clk edge leaves it no time. Bound it to one
# cfg_clk cycle from the pin instead; its hold check stays.
set_max_delay 2000 -ignore_clock_latency -from [get_ports axil_aresetn]

# Management stream, against the forwarded mgmt_clk
set mgmt_inputs [get_ports {mgmt_rx_* mgmt_tx_*} -filter "direction == input"]
set mgmt_outputs [get_ports {mgmt_rx_* mgmt_tx_*} -filter "direction == output"]
set_input_delay -clock mgmt_clk_port -max 1600 $mgmt_inputs
set_input_delay -clock mgmt_clk_port -min 0 $mgmt_inputs
set_output_delay -clock mgmt_clk_port -max 1600 $mgmt_outputs
set_output_delay -clock mgmt_clk_port -min 0 $mgmt_outputs

# Pin flags of the AXI4-Lite and management ports
# cfg_pins_open and mgmt_pins_open run on core_clk and gate the readies and
# valids with their copies on cfg_clk and mgmt_clk. Each rises while its copy
# is low and falls with the dividers parked, so it never moves a pin. The
# domain flags axil_open and mgmt_open, also on core_clk, change only on edges
# where their clocks rise (assertions axil_open_on_cfg_edges and
# mgmt_open_on_mgmt_edges in xbar_reset_control). The pins therefore change
# only where their clocks rise (assertions axil_pins_on_cfg_edges and
# mgmt_pins_on_mgmt_edges in xbar_top), and the flags' paths to the pins take
# the cycle of a cfg_clk or mgmt_clk launch. These flags are the only core_clk
# registers behind the pins, and the exceptions name the clock because the
# scan swap replaces every register instance.
set cfg_gated_pins [get_ports {axil_awready axil_wready axil_bvalid axil_arready axil_rvalid}]
set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to $cfg_gated_pins
set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to $cfg_gated_pins
set mgmt_gated_pins [get_ports {mgmt_rx_ready mgmt_tx_valid}]
set_multicycle_path 4 -setup -start -from [get_clocks core_clk] -to $mgmt_gated_pins
set_multicycle_path 3 -hold -start -from [get_clocks core_clk] -to $mgmt_gated_pins

# Resets and scan, half the core period from the mean register arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n p*_rst_n mgmt_rst_n scan_en scan_mode scan_in*}]
set_input_delay {*}$outside -max 500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Scan inputs in the functional mode
# A scan flop reads its scan input only with scan_en high, which this mode
# holds low, and the shift mode times every scan path at its 10 ns cycle.
# The chains of the far partitions start up to 300 um from these ports.
set_false_path -setup -from [get_ports scan_in*]

# Forwarded clocks, timed as data of the core clock
# Each leaves within half a cycle after the core registers' mean arrival.
set forwarded [get_ports {cfg_clk mgmt_clk p*_port_clk}]
set_output_delay {*}$outside -max 500 $forwarded
set_output_delay {*}$outside -min 0 $forwarded
