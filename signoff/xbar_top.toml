# Top level

include = "signoff/xbar_top.limits.toml"
design = "designs/xbar_top.json"
patience = 6

[files]
synth = "build/xbar_top/synth/netlist.v"
def = "build/xbar_top/6_final.def"
gds = "build/xbar_top/results/asap7/xbar_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "xbar_port"
lef = "build/xbar_port/views/xbar_port.lef"
gds = "build/xbar_port/results/asap7/xbar_port/base/6_final.gds"
lib = { slow = "build/xbar_port/views/xbar_port_slow.lib", typical = "build/xbar_port/views/xbar_port_typical.lib", fast = "build/xbar_port/views/xbar_port_fast.lib" }

# Scan chains are stitched after the first global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained by location after global placement"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axil_aresetn", "mgmt_rst_n"]
reason = "the core, AXI4-Lite and management resets arrive asynchronously and each enters a two-flop synchronizer on core_clk"

# Scan inputs in the functional mode, which have no setup check there
[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func"]
reason = "a scan flop reads its scan input only with scan_en high, and the functional mode holds scan_en low, so no register samples scan_in; the shift mode times every scan path at 10 ns"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch sits where a scan chain passes from one clock tree to another, so that shift keeps its hold margin"

# AXI4-Lite inputs that the register file does not read
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_awprot*", "axil_arprot*"]
reason = "the registers are 32-bit words at word addresses, so the two low byte-address bits are ignored, and the protection attributes are accepted and not used, as the interface specification states"

# The dividers launch the forwarded clocks, and so start port paths
[[timing.offset]]
name = ["u_reset_control.u_cfg_divider.stages*", "u_reset_control.u_mgmt_divider.stages*"]
reason = "the cfg_clk and mgmt_clk dividers are clocked at the core_clk port, ahead of the tree, so that the divided trees can reach their registers at core_clk's arrival; they launch the forwarded cfg_clk and mgmt_clk, which are timed at their ports as data of core_clk, and their early clock is the design's, not skew"
