// Reset sequencing and divided clocks

module xbar_reset_control (
  input logic core_clk,
  input logic scan_mode,

  // Reset inputs
  input logic core_rst_n,
  input logic axil_aresetn,
  input logic mgmt_rst_n,

  // Core reset
  output logic port_rst_n,
  output logic logic_rst_n,
  output logic logic_open,

  // Divided clocks
  output logic cfg_clk,
  output logic mgmt_clk,
  output logic cfg_update_enable,
  output logic mgmt_update_enable,
  output logic mgmt_capture_enable,
  output logic cfg_pins_open,
  output logic mgmt_pins_open,

  // AXI4-Lite domain
  output logic axil_rst_n,
  output logic axil_open,
  output logic axil_side_open,

  // Management domain
  output logic mgmt_reset,
  input logic mgmt_drain_done,
  output logic mgmt_domain_rst_n,
  output logic mgmt_link_rst_n,
  output logic mgmt_open,
  output logic mgmt_side_open
);

  localparam int LOGIC_RELEASE_DELAY = 8;
  localparam int DOMAIN_RESET_EDGES = 2;
  localparam int LOGIC_RESET_DELAY = 8;
  localparam int RUN_ON_STAGES = 16;
  localparam int PORT_RESET_CYCLES = 12;
  localparam logic [3:0] RELEASE_LAST = 4'(LOGIC_RELEASE_DELAY - 1);
  localparam logic [1:0] EDGES_NEEDED = 2'(DOMAIN_RESET_EDGES);

  logic core_sync_n;
  logic axil_sync_n;
  logic mgmt_sync_n;
  logic reset_active;
  logic ports_open;
  logic [LOGIC_RESET_DELAY-1:0] active_history;
  logic [PORT_RESET_CYCLES-3:0] port_low_history;
  logic [RUN_ON_STAGES-1:0] divider_history;
  logic divider_rst_n;
  logic [3:0] release_count;
  logic cfg_divided;
  logic mgmt_divided;
  logic cfg_rises_next;
  logic mgmt_rises_next;
  logic axil_request;
  logic mgmt_request;
  logic [1:0] axil_edges;
  logic [1:0] mgmt_edges;

  // Synchronize the reset inputs
  xbar_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .async_reset_n(core_rst_n),
    .sync_reset_n(core_sync_n)
  );

  xbar_reset_sync u_axil_reset_sync (
    .clk(core_clk),
    .async_reset_n(axil_aresetn),
    .sync_reset_n(axil_sync_n)
  );

  xbar_reset_sync u_mgmt_reset_sync (
    .clk(core_clk),
    .async_reset_n(mgmt_rst_n),
    .sync_reset_n(mgmt_sync_n)
  );

  // Track the core reset
  // The reset stays active until the partitions have had rst_n low for PORT_RESET_CYCLES
  // and the top's dividers have stopped, so a short pulse still runs the whole sequence.
  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      reset_active <= 1'b1;
    end else if (&port_low_history && !divider_rst_n) begin
      reset_active <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      active_history <= {active_history[LOGIC_RESET_DELAY-2:0], 1'b1};
    end else begin
      active_history <= '0;
    end
  end

  // Close the ports and lower the partitions' rst_n together
  // logic_open takes the synchronizer output directly, so the divided-clock readies at the top
  // fall one edge sooner. That is what keeps mgmt_rx_ready within eight cycles of core_rst_n.
  always_ff @(posedge core_clk) begin
    ports_open <= core_sync_n & ~reset_active & logic_rst_n;
  end

  assign logic_open = ports_open & core_sync_n;

  always_ff @(posedge core_clk) begin
    port_rst_n <= core_sync_n & ~reset_active;
  end

  // Hold the partitions' rst_n low for PORT_RESET_CYCLES
  always_ff @(posedge core_clk) begin
    port_low_history <= {port_low_history[PORT_RESET_CYCLES-4:0], ~port_rst_n};
  end

  // Run the top's dividers on for RUN_ON_STAGES edges after the close
  // The AXI4-Lite and management readies and valids are divided-clock registers, so cfg_clk
  // and mgmt_clk must rise after they see the close, and at power-up after the domain resets.
  // The run-on shifts the partitions' rst_n with no feedback, as each partition does, so a
  // power-up state cannot hold the dividers parked, and all six park and start on the same edges.
  always_ff @(posedge core_clk) begin
    divider_history <= {divider_history[RUN_ON_STAGES-2:0], port_rst_n};
    divider_rst_n <= port_rst_n | (divider_history != '0);
  end

  // Release the logic for edge R+8
  always_ff @(posedge core_clk) begin
    if (!divider_rst_n) begin
      release_count <= '0;
    end else if (release_count != RELEASE_LAST) begin
      release_count <= release_count + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    logic_rst_n <= ~active_history[LOGIC_RESET_DELAY-1] & divider_rst_n & (release_count == RELEASE_LAST);
  end

  // Divide core_clk and bypass in scan
  xbar_clock_divider #(
    .DIVIDE(2)
  ) u_cfg_divider (
    .clk(core_clk),
    .run(divider_rst_n),
    .divided_clk(cfg_divided),
    .rising_next(cfg_rises_next)
  );

  xbar_clock_divider #(
    .DIVIDE(4)
  ) u_mgmt_divider (
    .clk(core_clk),
    .run(divider_rst_n),
    .divided_clk(mgmt_divided),
    .rising_next(mgmt_rises_next)
  );

  xbar_clock_mux u_cfg_clock_mux (
    .divided_clk(cfg_divided),
    .bypass_clk(core_clk),
    .bypass(scan_mode),
    .clk(cfg_clk)
  );

  xbar_clock_mux u_mgmt_clock_mux (
    .divided_clk(mgmt_divided),
    .bypass_clk(core_clk),
    .bypass(scan_mode),
    .clk(mgmt_clk)
  );

  // Update crossing registers on quiet edges
  // Registers that feed a divided-clock register change only on edges where that clock does not
  // rise, so every crossing is a single-cycle path and no multicycle exception is needed.
  assign cfg_update_enable = ~cfg_rises_next;
  assign mgmt_update_enable = ~mgmt_rises_next;

  always_ff @(posedge core_clk) begin
    mgmt_capture_enable <= mgmt_rises_next;
  end

  // Open the AXI4-Lite and management ready and valid pins
  // Those outputs are cfg_clk and mgmt_clk registers, which take their reset only at edges of their
  // clocks. A power-up state whose run-on history starts at zero parks the dividers with no edge
  // under reset, and the AXI4-Lite master and the management side would sample the registers'
  // power-up values at R. Each flag is cleared while the dividers are parked in the core reset,
  // which every start state reaches before R since reset_active is set by the asynchronous core
  // reset. It rises on a quiet edge of its clock after the logic release at R+8, and reaches the
  // pins through a copy on that clock in xbar_top.
  always_ff @(posedge core_clk) begin
    if (reset_active && !divider_rst_n) begin
      cfg_pins_open <= 1'b0;
    end else if (cfg_update_enable && logic_rst_n) begin
      cfg_pins_open <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_active && !divider_rst_n) begin
      mgmt_pins_open <= 1'b0;
    end else if (mgmt_update_enable && logic_rst_n) begin
      mgmt_pins_open <= 1'b1;
    end
  end

  // Hold the AXI4-Lite domain for two cfg_clk edges
  // The core reset does not clear this flag, so a domain whose reset ended while its clock
  // was stopped is still reset once the dividers run.
  always_ff @(posedge core_clk) begin
    if (!axil_sync_n) begin
      axil_request <= 1'b1;
      axil_edges <= '0;
    end else begin
      if (cfg_rises_next && !axil_rst_n && axil_edges != EDGES_NEEDED) begin
        axil_edges <= axil_edges + 2'd1;
      end
      if (cfg_update_enable && axil_edges == EDGES_NEEDED) begin
        axil_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_update_enable) begin
      axil_rst_n <= ~axil_request;
    end
  end

  // Hold the management domain until it is drained
  always_ff @(posedge core_clk) begin
    if (!mgmt_sync_n) begin
      mgmt_request <= 1'b1;
      mgmt_edges <= '0;
    end else begin
      if (mgmt_rises_next && !mgmt_link_rst_n && mgmt_edges != EDGES_NEEDED) begin
        mgmt_edges <= mgmt_edges + 2'd1;
      end
      if (mgmt_update_enable && logic_rst_n && mgmt_drain_done && mgmt_edges == EDGES_NEEDED) begin
        mgmt_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (mgmt_update_enable) begin
      mgmt_link_rst_n <= ~mgmt_request;
      mgmt_domain_rst_n <= ~mgmt_request & logic_rst_n;
    end
  end

  // Keep the core draining until the management domain is released
  // The core reloads its management slot count while mgmt_reset is high, so a beat it sends
  // afterwards must find the staging out of reset.
  assign mgmt_reset = mgmt_request | ~mgmt_link_rst_n;

  // Close each domain's handshake as soon as its reset is seen
  // The domain registers take their reset several core cycles later, at edges of their own clock,
  // and a short reset can end before that. These flags hide the readies and valids, and stop the
  // handshakes, from the first edge of the domain's clock after the synchronizer output falls
  // until the domain has run out of its reset. They change only where their clock rises.
  always_ff @(posedge core_clk) begin
    if (cfg_rises_next) begin
      axil_open <= axil_sync_n & ~axil_request & axil_rst_n;
    end
  end

  always_ff @(posedge core_clk) begin
    if (mgmt_rises_next) begin
      mgmt_open <= mgmt_sync_n & ~mgmt_reset;
    end
  end

  // Gate the master's valids and readies one quiet edge later
  // A divided-clock register must see a transfer that the pins showed at its edge, and takes only
  // core registers that change on quiet edges.
  always_ff @(posedge core_clk) begin
    if (cfg_update_enable) begin
      axil_side_open <= axil_open;
    end
  end

  always_ff @(posedge core_clk) begin
    if (mgmt_update_enable) begin
      mgmt_side_open <= mgmt_open;
    end
  end

`ifndef SYNTHESIS
  // Arm the checks after three cycles with the dividers held
  // A random start can show a reset for a cycle or two and can hold any count, so the first
  // clock tick clears the count and starts no attempt. $past of a constant is not yet 1 on that
  // tick, in two-state and four-state simulation alike.
  logic [1:0] reset_cycles;

  always @(posedge core_clk) begin
    if ($past(1'b1) !== 1'b1) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= divider_rst_n === 1'b0 ? reset_cycles + 2'd1 : 2'd0;
    end
  end

  // Phase enables match the divided clocks
  cfg_rise_predicted : assert property (@(posedge core_clk) disable iff (reset_cycles !== 2'd3 || scan_mode)
    $past(1'b1) |-> $past(cfg_rises_next) == (cfg_divided && !$past(cfg_divided)));
  mgmt_rise_predicted : assert property (@(posedge core_clk) disable iff (reset_cycles !== 2'd3 || scan_mode)
    $past(1'b1) |-> $past(mgmt_rises_next) == (mgmt_divided && !$past(mgmt_divided)));

  // Domain resets change only on quiet edges
  axil_reset_quiet : assert property (@(posedge core_clk) disable iff (reset_cycles !== 2'd3)
    $past(1'b1) |-> !cfg_update_enable |=> $stable(axil_rst_n));
  mgmt_reset_quiet : assert property (@(posedge core_clk) disable iff (reset_cycles !== 2'd3)
    $past(1'b1) |-> !mgmt_update_enable |=> $stable(mgmt_domain_rst_n) && $stable(mgmt_link_rst_n));

  // The core sees the management reset end only with the domain running
  mgmt_released_in_order : assert property (@(posedge core_clk) disable iff (reset_cycles !== 2'd3)
    $past(1'b1) |-> !mgmt_reset && logic_rst_n && $past(logic_rst_n, 4) |-> mgmt_domain_rst_n);

  // The pin flags cross on quiet edges only, as every crossing register does
  cfg_pins_on_quiet_edges : assert property (@(posedge core_clk) disable iff (reset_cycles !== 2'd3 || scan_mode)
    $past(1'b1) |-> !cfg_update_enable && divider_rst_n |=> $stable(cfg_pins_open));
  mgmt_pins_on_quiet_edges : assert property (@(posedge core_clk) disable iff (reset_cycles !== 2'd3 || scan_mode)
    $past(1'b1) |-> !mgmt_update_enable && divider_rst_n |=> $stable(mgmt_pins_open));

  // The domain flags move only where their clocks rise
  axil_open_on_cfg_edges : assert property (@(posedge core_clk) disable iff (reset_cycles !== 2'd3 || scan_mode)
    $past(1'b1) |-> !cfg_rises_next |=> $stable(axil_open));
  mgmt_open_on_mgmt_edges : assert property (@(posedge core_clk) disable iff (reset_cycles !== 2'd3 || scan_mode)
    $past(1'b1) |-> !mgmt_rises_next |=> $stable(mgmt_open));

  // Logic first runs on edge R+8
  logic_after_dividers : assert property (@(posedge core_clk) disable iff (reset_cycles !== 2'd3)
    $past(1'b1) |-> $rose(logic_rst_n) |-> $past(divider_rst_n, LOGIC_RELEASE_DELAY) && !$past(divider_rst_n, LOGIC_RELEASE_DELAY + 1));
`endif

endmodule
