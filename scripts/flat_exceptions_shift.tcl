# Flat exceptions of the top, scan shift mode

# Time each forwarded clock by its rising edge
# In shift the forwarded clocks follow core_clk undivided, and the ports are
# timed as data of core_clk at half the cycle. The rising edge is the one the
# interfaces' data counts from; the falling edge leaves half a cycle later by
# the clock's own duty cycle, and the timing views of the levels carry the
# rising edge alone.
set_false_path -fall_to [get_ports {cfg_clk mgmt_clk p0_port_clk p1_port_clk p2_port_clk p3_port_clk}]

# Keep the partitions' asynchronous port reset, as in the functional mode
set_false_path -hold -from [get_ports {p0_rst_n p1_rst_n p2_rst_n p3_rst_n}]
