# Flat clocks of the top, functional mode

# Create the divided clock of each partition copy
# The top's constraints see a partition as a box, so each copy's port_clk is
# created here, on the bypass mux output that the partition's own
# constraints name. It must exist before the top's constraints are read,
# because core_clk otherwise reaches the port_clk registers through the
# divider, and at_mean_arrival would count them as core_clk sinks.
foreach port {0 1 2 3} {
  create_generated_clock -name u_port$port/port_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_port$port/u_port_clock_mux.u_cell/Y]
}
