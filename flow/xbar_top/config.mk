# Crossbar top level

export DESIGN_NAME = xbar_top
export DESIGN_NICKNAME = xbar_top
export PLATFORM = asap7

TOP_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW_DIR := $(TOP_DIR)/flow/xbar_top

# Partition views and macros
export PORT_VIEWS ?= $(TOP_DIR)/build/xbar_port/views
export PORT_LEF ?= $(PORT_VIEWS)/xbar_port.lef
export PORT_SLOW_LIB ?= $(PORT_VIEWS)/xbar_port_slow.lib
export PORT_FAST_LIB ?= $(PORT_VIEWS)/xbar_port_fast.lib
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS = $(SRAM_LEF) $(PORT_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(PORT_SLOW_LIB)
export GDS_ALLOW_EMPTY = fakeregfile.*

# Synthesis
export VERILOG_FILES = $(TOP_DIR)/rtl/xbar_pkg.sv $(filter-out %/xbar_pkg.sv,$(wildcard $(TOP_DIR)/rtl/*.sv))
export SYNTH_BLACKBOXES = xbar_port
export SDC_FILE = $(TOP_DIR)/constraints/xbar_top_func.sdc
export MODE_SDC_FILES = $(TOP_DIR)/constraints/xbar_top_func.sdc $(TOP_DIR)/constraints/xbar_top_shift.sdc
export FLOW_COMMON = $(TOP_DIR)/flow/common
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PORT_FAST_LIB)

# Floorplan
# The die follows from the partition outline and these channels and gaps, in um
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl
export TOP_OUTER_CHANNEL = 8.1
export TOP_SIDE_MARGIN = 5.76
export TOP_PARTITION_GAP = 8.064
export TOP_MACRO_GAP = 4.32
# The band between the macro rows carries most of the crossbar's east-west
# traffic. At 41 um the global route overflowed by 3,800 tracks over the
# macro rows next to the die centre, at 53 um by 1,360 and at 60 um by 250.
export TOP_BAND_HEIGHT = 60.48
export TOP_PIN_CHANNEL = 10.08
export TOP_CORE_MARGIN = 1.08
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl

# Macro placement, pins and taps
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_placement.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACE_HALO = 1.08 1.08
# Half the pin channel, so that the channels keep no cell rows
export MACRO_ROWS_HALO_X = 5.04
export MACRO_ROWS_HALO_Y = 1.08
# Place the partitions' tap master, the first threshold of their
# ASAP7_USE_VT. Sign-off takes a cell inside a partition for a tap only if the
# top's own rows place the same master, and with the RVT tap it read every
# n-well of the four partitions as untied.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Scan
# The top's own flops form chains 0 to 7, and the partitions' chains keep
# the other 32 port pairs. Every chain ends in a retiming flop beside its
# scan_out port.
export SCAN_CHAINS = 8
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_ENABLE_PORT = scan_en
export SCAN_SYNCHRONIZER_FIRST = *first_stage*
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L
export SCAN_RETIME_CELL = DFFHQNx1_ASAP7_75t_R
export SCAN_ENABLE_BUFFER_CELL = BUFx4f_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 24

# Placement
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/keep_port_buffers.tcl
export PRE_RESIZE_TCL = $(FLOW_COMMON)/keep_port_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_COMMON)/place_repair.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree
# The dividers and the clock mux bypass inputs take the first core_clk
# buffer, the partitions' clock pins a branch of their own, and every other
# sink the root buffer below it. The after-tree hook balances the top's
# registers, with the SRAMs hung on their leaves, to the partitions'
# internal arrival, the mean from the partition's clock report at SS.
export CLOCK_PORT = core_clk
export CLOCK_DIVIDED = cfg_clk mgmt_clk
export CLOCK_SRAM_MASTER = fakeregfile_128x64
export CLOCK_PARTITION_MASTER = xbar_port
export CLOCK_PARTITION_REPORT ?= $(TOP_DIR)/build/xbar_port/reports/clock_6_final_slow.txt
export CLOCK_BUFFER_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_DIVIDER_CELL = SDFHx4_ASAP7_75t_L
export CLOCK_INVERTER_CELL = INVx5_ASAP7_75t_L
export CLOCK_ALIGN_CORNER = slow
export CLOCK_ALIGN_STEP = 16
export CLOCK_ALIGN_MAX_BUFFERS = 40
# The top's registers are aimed a little before the partitions' mean core
# arrival. They meet each partition's rx group, which leads the divided tree
# by about 50 ps, at the scan-out retiming registers, and landing up to half
# a step after the mean put that crossing over 80 ps at SS.
export CLOCK_REGISTER_OFFSET = -4
# The forwarded clocks leave 100 ps after the core registers' mean arrival,
# inside the half cycle that their ports are given. Their hold check takes
# them early and the reference register late, which 20 ps missed by 72 ps
# on cfg_clk. p<N>_port_clk leaves its partition with the partition's
# registers, and missed by 141 ps in flat timing without a delay at the top.
export CLOCK_FORWARDED_PORTS = cfg_clk mgmt_clk p0_port_clk p1_port_clk p2_port_clk p3_port_clk
export CLOCK_FORWARDED_LAG = 100
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl

# Repair after the tree
# The flow's own repair would run before the constraints are read again, so
# the hook repairs instead, and hold again in both modes after global route.
export FLOW_SDC_FILE = $(SDC_FILE)
export FLOW_SHIFT_SDC_FILE = $(TOP_DIR)/constraints/xbar_top_shift.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_DELAY_CELLS = HB*_ASAP7_75t_*
export HOLD_SLACK_MARGIN = 3
# Setup repair after the tree ended at +2.7 ps and the routed layout at
# -18.1 ps (top run 4), so the repair keeps 30 ps in hand.
export SETUP_SLACK_MARGIN = 30
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/post_global_route.tcl
# Hold misses that repair leaves after global route get a delay cell ahead of
# the load where setup has room (see the hook)
export HOLD_MEND_CELL = HB4xp67_ASAP7_75t_R
export HOLD_MEND_EXTRA = 5
export HOLD_MEND_SETUP_KEEP = 100
export HOLD_MEND_ROUNDS = 4
# Hold ECO after detailed routing, on extracted wires (see the hook): the
# write-data inputs of an SRAM missed hold by 32 ps at the fast corner after
# routing (top run 4), which the longer delay cell covers
export POST_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/post_detail_route.tcl
export ECO_HOLD_CELL = HB1xp67_ASAP7_75t_R
export ECO_HOLD_BIG_CELL = HB4xp67_ASAP7_75t_R
export ECO_HOLD_BIG_BELOW = -8
export ECO_HOLD_TARGET = 3
export ECO_HOLD_SETUP_KEEP = 100
# Flat timing takes the input budgets from the mean arrival of every
# register, the partitions' included, which is 19 to 21 ps earlier than the
# top's own reference (top run 7), so that axil_wdata[31] held at +18.5 ps
# here missed by 0.8 ps there in scan shift at FF. With the partition's rx
# branch on SLVT the gap grew to about 38 ps at FF in scan shift
# (axil_aresetn at +29.6 ps here and -8.1 ps flat). Paths from the inputs
# into the top's own cells keep 45 ps.
export ECO_HOLD_INPUT_TARGET = 45
# Run 5's routed layout, timed one corner at a time, left the forwarded
# clocks' hold check against the core registers at -9.5 ps (SS), -16.3 ps
# (TT) and -8.8 ps (FF) at worst, with the controller outputs' hold against
# them at +19.0 ps (FF): one HB1xp67 ahead of each port buffer brought the
# ports to +1.4 ps (TT) and the outputs to +3.6 ps (FF). mgmt_clk, which met
# its functional check without one, then missed by 7.7 ps in scan shift (TT).
# Three xbar_data inputs of port 1 missed setup by up to 4.5 ps (SS), which
# sizing takes on in the functional mode.
export ECO_FORWARDED_PORTS = p0_port_clk p1_port_clk p2_port_clk p3_port_clk cfg_clk mgmt_clk
export ECO_FORWARDED_CELL = HB1xp67_ASAP7_75t_R
# The controller outputs' hold against their forwarded clocks missed by
# 1.1 ps at FF on port 0 once the partition's scan order changed (top run 9),
# and they have about 800 ps of setup slack, so they take delay cells too.
export ECO_HOLD_OUTPUTS = p*_tx_* p*_rx_* axil_* mgmt_*
export ECO_SETUP_MARGIN = 10
# axil_aresetn's 2 ns bound from the pin leaves 258 ps at SS after the
# forwarded cfg_clk's latency and its input delay, and the two HB4xp67 cells
# that its shift-mode hold took at FF cost 215 ps there (-11.7 ps in the
# release run). A BUFx2 on that path gives about 12 ps at FF and 25 ps at
# SS on a rising edge, which its hold checks see.
export ECO_PLAIN_HOLD_INPUTS = axil_aresetn
export ECO_PLAIN_HOLD_CELL = BUFx2_ASAP7_75t_R
export ECO_PLAIN_HOLD_DELAY = slow 25 fast 12
# The flow's own repair after global routing ran for over 20 minutes in its
# first step, buffering for slew on global-route wires, without printing a
# row, in two runs. Setup is repaired after the tree and hold by the hook.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed routing
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_detail_route.tcl

# Final layout
# The partition's layout is merged into the top's. The SRAMs have none.
export PORT_GDS ?= $(TOP_DIR)/build/xbar_port/results/asap7/xbar_port/base/6_final.gds
export ADDITIONAL_GDS = $(PORT_GDS)
