# Flat exceptions of the top, functional mode

foreach port {0 1 2 3} {
  set copy u_port$port

  # Derive the forwarded clock from the copy's divided clock
  # p<N>_port_clk is defined again, as the partition defines its own
  # port_clk_out, so that paths against it share the divider and mux with
  # their launch clock and get the common-path credit. The delays and
  # exceptions set against it by the top's constraints stay.
  set divider_pin [get_pins $copy/u_port_clock_mux.u_cell/Y]
  create_generated_clock -name p${port}_port_clk -source $divider_pin -master_clock $copy/port_clk \
    -divide_by 1 [get_ports p${port}_port_clk]
  set_clock_uncertainty -setup 30 [get_clocks p${port}_port_clk]
  set_clock_uncertainty -hold 10 [get_clocks p${port}_port_clk]

  # Keep the partition's multicycle path to slot_return
  # It loads only on core edges where port_clk also rises (enable
  # port_edge), from the copy's port_clk registers and from the controller
  # inputs, which arrive against p<N>_port_clk at the top.
  set port_clocks [get_clocks "$copy/port_clk p${port}_port_clk"]
  set slot_return_registers [get_cells $copy/u_staging.slot_return*]
  set_multicycle_path 2 -setup -end -from $port_clocks -to $slot_return_registers
  set_multicycle_path 1 -hold -end -from $port_clocks -to $slot_return_registers
}

# Keep the partitions' asynchronous port reset
# Each copy takes port_rst_n into its own two-flop synchronizer; the
# partition's constraints bound that input by set_max_delay and give it no
# hold check, and its timing view has none, so the top's check of the same
# path stays as the partition left it.
set_false_path -hold -from [get_ports {p0_rst_n p1_rst_n p2_rst_n p3_rst_n}]
