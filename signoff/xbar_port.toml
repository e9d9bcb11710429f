# Port partition

include = "signoff/xbar_port.limits.toml"
design = "designs/xbar_port.json"

[files]
synth = "build/xbar_port/synth/netlist.v"
def = "build/xbar_port/6_final.def"
gds = "build/xbar_port/results/asap7/xbar_port/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_port_shift.sdc"]

# Scan chains are stitched after the first global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained by location after global placement"

# Controller side, against the forwarded port_clk
[[timing.port]]
name = ["rx_valid", "rx_data*", "rx_sop*", "rx_eop*", "rx_err*", "tx_ready", "tx_fc_*"]
modes = ["func"]
input_ns = [0.0, 0.96]
against = "pin"

[[timing.port]]
name = ["rx_ready", "tx_valid", "tx_data*", "tx_sop*", "tx_eop*", "tx_err*", "rx_fc_*"]
modes = ["func"]
output_ns = [-0.01, 0.91]
against = "pin"

# Forwarded clock, within 100 ps of the mean core_clk arrival
[[timing.port]]
name = ["port_clk"]
modes = ["func"]
output_ns = [0.1, 0.9]

# The divider launches the forwarded clock, and so starts a port path
[[timing.offset]]
name = ["u_divider.stages*"]
reason = "the port_clk divider is clocked from the partition's first core_clk buffer, ahead of the tree, so that the divided tree can reach the crossing registers at core_clk's arrival (plan review R11); it launches the forwarded port_clk, which is timed at its port as data of core_clk, and its early clock is the design's, not skew"

# Beats from the crossbar, combinational from the buffer macros
[[timing.port]]
name = ["xbar_data*"]
modes = ["func"]
input_ns = [0.04, 0.55]

[[timing.port]]
name = ["xbar_valid", "xbar_sop", "xbar_eop", "xbar_err", "drain_done", "rst_n"]
modes = ["func"]
input_ns = [0.04, 0.30]

[[timing.port]]
name = ["free_*", "reg_*", "xbar_inject_*"]
modes = ["func"]
input_ns = [0.04, 0.40]

[[timing.port]]
name = ["port_index*", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.04, 0.50]

[[timing.port]]
name = ["slot_return*"]
modes = ["func"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["xbar_fc_free*", "buf_valid", "buf_sop", "buf_eop", "buf_err", "buf_fc_*", "route_*", "drain_request"]
modes = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["buf_data*"]
modes = ["func"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.50]

# Scan shift, inputs from the top's registers and macros
# These change no earlier in shift than in the functional mode, 40 ps after
# the edge, and the top's shift timing holds them to the partition's view.
[[timing.port]]
name = ["xbar_data*", "xbar_valid", "xbar_sop", "xbar_eop", "xbar_err", "xbar_inject_*", "free_*", "reg_*", "drain_done", "rst_n"]
modes = ["shift"]
input_ns = [0.04, 5.0]

# Scan shift, every other port at half of the 10 ns cycle
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["port_rst_n"]
reason = "the port reset arrives asynchronously from the controller side and enters a two-flop synchronizer on core_clk"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch sits where a scan chain passes from one clock tree to another, so that shift keeps its hold margin"
