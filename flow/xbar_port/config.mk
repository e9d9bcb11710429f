# Port partition

LEVEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export FLOW_COMMON := $(abspath $(LEVEL_DIR)/../common)
export REPO_ROOT := $(abspath $(LEVEL_DIR)/../..)

export DESIGN_NAME = xbar_port
export DESIGN_NICKNAME = xbar_port
export PLATFORM = asap7

# Libraries
# The first threshold gives the flops, ties, taps and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(REPO_ROOT)/rtl/*.sv))
export SDC_FILE = $(REPO_ROOT)/constraints/xbar_port_func.sdc
# The flow unsets SDC_FILE after synthesis, so hooks read the constraints
# under a name of their own
export FLOW_SDC_FILE = $(SDC_FILE)
export MODE_SDC_FILES = $(REPO_ROOT)/constraints/xbar_port_func.sdc $(REPO_ROOT)/constraints/xbar_port_shift.sdc
export FLOW_SHIFT_SDC_FILE = $(REPO_ROOT)/constraints/xbar_port_shift.sdc

# Outline
# The core holds the globally placed cells at staging depth 6 (4,227 um2 with
# scan flops, port buffers and taps) at 62%, with the die at 3:1 on the site
# and row grid: a core of 145.26 x 46.98 um. The die adds 1.08 um on each
# side, which keeps the pin shapes clear of the rows and of the M5 straps.
export DIE_AREA = 0 0 147.42 49.14
export CORE_AREA = 1.08 1.08 146.34 48.06

# Floorplan
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_COMMON)/place_repair.tcl

# Equivalence
# Both resets are held while the dividers run on, so that the layout's
# registers start from the states that the RTL reaches.
export EQUIVALENCE_RESET = rst_n=0 port_rst_n=0
export EQUIVALENCE_RESET_CYCLES = 24

# Scan
export SCAN_CHAINS = 8
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_ENABLE_PORT = scan_en
export SCAN_SYNCHRONIZER_FIRST = *first_stage*
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L
export SCAN_ENABLE_BUFFER_CELL = BUFx4f_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 24

# Corners
# Repair from the clock tree on times setup and hold at SS and FF.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Clock tree
export CLOCK_PORT = core_clk
export CLOCK_CORE = core_clk
export CLOCK_DIVIDED = port_clk
export CLOCK_FORWARDED = port_clk_out
export CLOCK_FORWARDED_WITH = tx_valid
export CLOCK_FORWARDED_CELL = BUFx12f_ASAP7_75t_SL
export CLOCK_BUFFER_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_DIVIDER_CELL = SDFHx4_ASAP7_75t_SL
export CLOCK_INVERTER_CELL = INVx5_ASAP7_75t_SL
export PRE_CTS_TCL = $(LEVEL_DIR)/cts.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl

# Hold in both modes again on global-route wires
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/post_global_route.tcl

# Hold ECO after detailed routing, on extracted wires (see the hook): run 5
# missed hold by up to 2.8 ps on four endpoints after routing. The target
# leaves 5 ps for the wires that the ECO routes again.
export POST_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/post_detail_route.tcl
export ECO_HOLD_CELL = HB1xp67_ASAP7_75t_R
export ECO_HOLD_TARGET = 5
export ECO_HOLD_SETUP_KEEP = 40
# The divided tree is aimed at the core tree's crossing registers at SS, one
# delay buffer (about 16 ps) at a time. Its rx registers lead the rest by
# about 50 ps, because they take data at the pin against the forwarded
# clock, and the forwarded clock leaves the pin with the other registers'
# clock, inside the 70 ps that its window against the mean core arrival
# leaves once uncertainty is taken off. The lead comes first from the rx
# branch's gate and buffers on SLVT, and delay buffers on the rest of the
# tree only make up what that leaves, because every such buffer also delays
# the core tree at its root (3 buffers and 372 ps of core insertion at SS in
# the release run of commit c5651ca, against the 350 ps share).
export CLOCK_ALIGN_CORNER = slow
export CLOCK_ALIGN_OFFSET = 12
export CLOCK_ALIGN_STEP = 16
export CLOCK_ALIGN_MAX_BUFFERS = 12
export CLOCK_LEAD_GROUP = u_rx_gearbox.word_*
export CLOCK_LEAD = 50
export CLOCK_FORWARDED_LAG = 0

# Repair after the tree
# The flow's own repair would run before the constraints are read again, so
# the hook repairs instead. The hold margin covers flat timing at the top,
# which read hold inside a block a few ps worse than the block alone. The
# setup margin covers the partition's timing view, whose minimum period of
# core_clk read 1,006.3 ps where the partition's own sign-off read +4.4 ps of
# slack (second sign-off run).
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_DELAY_CELLS = HB*_ASAP7_75t_*
export HOLD_SLACK_MARGIN = 3
export SETUP_SLACK_MARGIN = 20

# Clock targets, in ps, checked by the clock report. The partition's part of
# the insertion delay is 350 ps for core_clk and 460 ps for port_clk (710 ps
# at the top pin less the top's 250 ps).
export CLOCK_INSERTION_LIMITS = core_clk 350 port_clk 460
export CLOCK_SKEW_LIMIT = 100
export CLOCK_CROSSING_LIMIT = 80
export CLOCK_CROSSINGS = core_clk port_clk
export CLOCK_GROUPS = rx u_rx_gearbox.word_* tx u_tx_gearbox.tx_* gearbox u_rx_gearbox.buf_* staging u_staging.g_entry*
