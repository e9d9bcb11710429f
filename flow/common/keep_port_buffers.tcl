# Keep every port's buffer through repair
# Sign-off wants a buffer at each port. Timing-driven global placement
# repairs the design for real, and took the buffers of five management
# inputs away after buffer_ports had put them in (top run 5), so the setting
# comes ahead of global placement and ahead of the repair after it.
set_opt_config -keep_port_buffers 1
