// Port partition reset sequencing

module xbar_port_reset (
  input logic core_clk,
  input logic rst_n,
  input logic port_rst_n,
  input logic port_edge,
  input logic drain_done,
  input logic xbar_valid,
  input logic rx_closed,
  output logic divider_run,
  output logic logic_reset,
  output logic port_reset,
  output logic pins_open,
  output logic port_open,
  output logic port_side_open,

  // Copies for port_clk registers, changed only on edges where port_clk does not rise
  output logic port_side_logic_reset,
  output logic port_side_port_reset,
  output logic port_side_rx_stop
);

  localparam int RUN_ON_STAGES = 16;
  localparam int LOGIC_RESET_STAGES = 8;
  localparam int RELEASE_STAGES = 8;

  logic [RUN_ON_STAGES-1:0] reset_history;
  logic [RELEASE_STAGES-1:0] release_stages;
  logic port_sync_n;
  logic [1:0] port_edges_seen;
  logic [1:0] quiet_cycles;
  logic drain_seen_low;
  logic port_release;
  logic rx_stop;

  // Run the divider on for RUN_ON_STAGES edges after rst_n falls
  // Every port_clk register needs an edge under the published resets before the clock parks,
  // because the controller samples them at R. The run-on is a plain shift of rst_n with no
  // feedback, so a power-up state cannot hold the divider parked, and it always parks
  // RUN_ON_STAGES + 2 edges after rst_n falls. It starts again one stage after rst_n rises.
  always_ff @(posedge core_clk) begin
    reset_history <= {reset_history[RUN_ON_STAGES-2:0], rst_n};
    divider_run <= rst_n || reset_history != '0;
  end

  // Reset the logic LOGIC_RESET_STAGES edges after rst_n falls and release it at R+8
  // The first stages match the top, which resets its own logic as late, so the partition
  // and the core enter reset on the same edge.
  always_ff @(posedge core_clk) begin
    if (!rst_n && !reset_history[LOGIC_RESET_STAGES-1]) begin
      release_stages <= '0;
    end else begin
      release_stages <= {release_stages[RELEASE_STAGES-2:0], divider_run};
    end
  end

  assign logic_reset = !release_stages[RELEASE_STAGES-1];

  // Synchronize the port reset
  xbar_reset_sync u_port_reset_sync (
    .clk(core_clk),
    .async_reset_n(port_rst_n),
    .sync_reset_n(port_sync_n)
  );

  // Count port_clk edges that the port side sees under the port reset, restarting whenever the divider is held
  always_ff @(posedge core_clk) begin
    if (!divider_run || !port_side_port_reset) begin
      port_edges_seen <= 2'd0;
    end else if (port_edge && port_edges_seen != 2'd2) begin
      port_edges_seen <= port_edges_seen + 2'd1;
    end
  end

  // Wait for grants in flight to land
  always_ff @(posedge core_clk) begin
    if (logic_reset || xbar_valid) begin
      quiet_cycles <= 2'd0;
    end else if (quiet_cycles != 2'd3) begin
      quiet_cycles <= quiet_cycles + 2'd1;
    end
  end

  // Track the drain handshake
  always_ff @(posedge core_clk) begin
    if (!port_reset) begin
      drain_seen_low <= 1'b0;
    end else if (!drain_done) begin
      drain_seen_low <= 1'b1;
    end
  end

  assign port_release = port_sync_n && !logic_reset && port_edges_seen == 2'd2 && drain_seen_low && drain_done && quiet_cycles == 2'd3 && rx_closed;

  // Hold the port flag through core resets so that a port reset released early still takes effect
  always_ff @(posedge core_clk) begin
    if (!port_sync_n) begin
      port_reset <= 1'b1;
    end else if (port_reset && port_release) begin
      port_reset <= 1'b0;
    end
  end

  // Stop the receiver ahead of any reset, before the divider halts
  assign rx_stop = !rst_n || logic_reset || port_reset || !port_sync_n;

  // Open the controller's ready and valid pins
  // rx_ready and tx_valid are port_clk registers, which take their reset only at port_clk edges. A
  // power-up state whose run-on history starts at zero parks the divider with no edge under reset,
  // and the controller would sample those registers' power-up values at R. The flag is cleared
  // while the divider is parked under rst_n low, which every start state reaches before R because
  // rst_n comes from a register that the top's asynchronous core reset clears. It rises on a quiet
  // edge after the logic release at R+8 and reaches the pins through a port_clk copy.
  always_ff @(posedge core_clk) begin
    if (!rst_n && !divider_run) begin
      pins_open <= 1'b0;
    end else if (!port_edge && !logic_reset) begin
      pins_open <= 1'b1;
    end
  end

  // Close the controller's handshake as soon as the port reset is seen
  // The port_clk registers take the port reset only through the quiet-edge copies below, several
  // core cycles later, and a short reset can end before that. The flag hides rx_ready and tx_valid,
  // and stops both handshakes, from the first port_clk edge after the synchronizer output falls
  // until the port side has left the port reset. It changes only where port_clk rises.
  always_ff @(posedge core_clk) begin
    if (port_edge) begin
      port_open <= port_sync_n && !port_reset && !port_side_port_reset;
    end
  end

  // Publish to the port side on quiet edges only
  // The port side takes the logic reset only once rst_n is high again. Under it the transmitter
  // closes an open TLP, and that word must not reach the link while the core reset holds.
  // port_side_open gates the controller's valid and ready one quiet edge after port_open moves the
  // pins, so the port_clk registers take a transfer that the pins showed at that port_clk edge.
  always_ff @(posedge core_clk) begin
    if (!port_edge) begin
      port_side_logic_reset <= logic_reset && rst_n;
      port_side_port_reset <= port_reset;
      port_side_rx_stop <= rx_stop;
      port_side_open <= port_open;
    end
  end

`ifndef SYNTHESIS
  // The flag crosses to port_clk on quiet edges only, as every crossing register does
  pins_open_on_quiet_edges : assert property (@(posedge core_clk) disable iff (logic_reset !== 1'b0)
    port_edge |=> $stable(pins_open));
  port_open_on_port_edges : assert property (@(posedge core_clk) disable iff (logic_reset !== 1'b0)
    !port_edge |=> $stable(port_open));
`endif

endmodule
