// Port partition

module xbar_port
  import xbar_pkg::*;
(
  // Controller side, port_clk
  output logic port_clk,
  input logic port_rst_n,
  input logic rx_valid,
  output logic rx_ready,
  input logic [WORD_BITS-1:0] rx_data,
  input logic [1:0] rx_sop,
  input logic [1:0] rx_eop,
  input logic [1:0] rx_err,
  output logic tx_valid,
  input logic tx_ready,
  output logic [WORD_BITS-1:0] tx_data,
  output logic [1:0] tx_sop,
  output logic [1:0] tx_eop,
  output logic [1:0] tx_err,
  output logic [HEADER_CREDIT_BITS-1:0] rx_fc_ph,
  output logic [DATA_CREDIT_BITS-1:0] rx_fc_pd,
  output logic [HEADER_CREDIT_BITS-1:0] rx_fc_nph,
  output logic [DATA_CREDIT_BITS-1:0] rx_fc_npd,
  output logic [HEADER_CREDIT_BITS-1:0] rx_fc_cplh,
  output logic [DATA_CREDIT_BITS-1:0] rx_fc_cpld,
  input logic [HEADER_CREDIT_BITS-1:0] tx_fc_ph,
  input logic [DATA_CREDIT_BITS-1:0] tx_fc_pd,
  input logic [HEADER_CREDIT_BITS-1:0] tx_fc_nph,
  input logic [DATA_CREDIT_BITS-1:0] tx_fc_npd,
  input logic [HEADER_CREDIT_BITS-1:0] tx_fc_cplh,
  input logic [DATA_CREDIT_BITS-1:0] tx_fc_cpld,

  // Clock, reset and scan
  input logic core_clk,
  input logic rst_n,
  input logic scan_en,
  input logic scan_mode,
  input logic [7:0] scan_in,
  output logic [7:0] scan_out,

  // Beats and route to the buffer
  output logic buf_valid,
  output logic [BEAT_BITS-1:0] buf_data,
  output logic buf_sop,
  output logic buf_eop,
  output logic buf_err,
  output logic [1:0] buf_fc_class,
  output logic buf_fc_header,
  output logic [4:0] buf_fc_data,
  output logic route_valid,
  output logic [NUM_DESTS-1:0] route_dest,

  // Chunk releases
  input logic free_valid,
  input logic [1:0] free_class,
  input logic free_header,
  input logic [4:0] free_data,

  // Beats from the crossbar
  input logic xbar_valid,
  input logic [BEAT_BITS-1:0] xbar_data,
  input logic xbar_sop,
  input logic xbar_eop,
  input logic xbar_err,
  output logic [1:0] slot_return,
  input logic [1:0] xbar_inject_class,
  input logic [8:0] xbar_inject_credits,
  output logic xbar_fc_free,

  // Routing-register broadcast
  input logic reg_write,
  input logic [7:0] reg_addr,
  input logic [31:0] reg_data,

  // Port reset handshake
  output logic drain_request,
  input logic drain_done,

  // Port number strap, tied per instance
  input logic [1:0] port_index
);

  logic divider_run;
  logic divided_clk;
  logic port_edge;
  logic logic_reset;
  logic pins_open;
  logic pins_open_port;
  logic port_open;
  logic port_side_open;
  logic rx_ready_q;
  logic tx_valid_q;
  logic rx_valid_open;
  logic tx_ready_open;
  logic port_reset;
  logic port_side_logic_reset;
  logic port_side_port_reset;
  logic port_side_rx_stop;
  logic rx_closed;

  logic word_valid;
  logic [1:0] word_sop;
  logic [1:0][1:0] word_class;
  logic [1:0][8:0] word_data_credits;
  logic header_load;
  logic header_memory_write;
  logic [63:0] header_address;
  logic excess_valid;
  logic [1:0] excess_class;
  logic [8:0] excess_data;

  logic [2:0] staged;
  logic [BEAT_BITS-1:0] low_data;
  logic low_sop;
  logic low_eop;
  logic low_err;
  logic [BEAT_BITS-1:0] high_data;
  logic high_sop;
  logic high_eop;
  logic high_err;
  logic [1:0] low_class;
  logic [8:0] low_credits;
  logic [10:0] low_dwords;
  logic [1:0] high_class;
  logic [8:0] high_credits;
  logic low_ok;
  logic pair_ok;
  logic [1:0] dequeue;
  logic load_low_sop;
  logic load_high_sop;
  logic close_now;
  logic withdraw;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  xbar_port_reset u_reset (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .port_edge(port_edge),
    .drain_done(drain_done),
    .xbar_valid(xbar_valid),
    .rx_closed(rx_closed),
    .divider_run(divider_run),
    .logic_reset(logic_reset),
    .port_reset(port_reset),
    .pins_open(pins_open),
    .port_open(port_open),
    .port_side_open(port_side_open),
    .port_side_logic_reset(port_side_logic_reset),
    .port_side_port_reset(port_side_port_reset),
    .port_side_rx_stop(port_side_rx_stop)
  );

  assign drain_request = port_reset;

  // Gate the controller handshakes until the logic release
  // The ready and valid pins pass their registers only once pins_open and its port_clk copy are
  // set, so no power-up value reaches them: the copy holds its own power-up value at R, and the
  // core_clk flag is low there. The controller's valid and ready are gated by the copy, so a word
  // that the pins hide, such as the closing word that tx offers before R+8, is held and not
  // counted as taken. The flag rises while the copy is low and falls with the divider parked, so
  // the pins change only on port_clk edges. port_open closes the pins from a port reset and also
  // changes only where port_clk rises. Its quiet-edge copy gates the controller's valid and ready.
  assign rx_ready = rx_ready_q & pins_open_port & pins_open & port_open;
  assign tx_valid = tx_valid_q & pins_open_port & pins_open & port_open;
  assign rx_valid_open = rx_valid & pins_open_port & port_side_open;
  assign tx_ready_open = tx_ready & pins_open_port & port_side_open;

  // Port clock, bypassed in scan shift
  xbar_clock_divider #(
    .DIVIDE(2)
  ) u_divider (
    .clk(core_clk),
    .run(divider_run),
    .divided_clk(divided_clk),
    .rising_next(port_edge)
  );

  xbar_clock_mux u_port_clock_mux (
    .divided_clk(divided_clk),
    .bypass_clk(core_clk),
    .bypass(scan_mode),
    .clk(port_clk)
  );

  // Copy the pin flag to port_clk
  always_ff @(posedge port_clk) begin
    pins_open_port <= pins_open;
  end

  // Receive path
  xbar_rx_gearbox u_rx_gearbox (
    .port_clk(port_clk),
    .rx_valid(rx_valid_open),
    .rx_ready(rx_ready_q),
    .rx_data(rx_data),
    .rx_sop(rx_sop),
    .rx_eop(rx_eop),
    .rx_err(rx_err),
    .core_clk(core_clk),
    .scan_en(scan_en),
    .port_edge(port_edge),
    .logic_reset(logic_reset),
    .port_reset(port_reset),
    .port_side_rx_stop(port_side_rx_stop),
    .word_valid(word_valid),
    .word_sop(word_sop),
    .word_class(word_class),
    .word_data_credits(word_data_credits),
    .header_load(header_load),
    .header_memory_write(header_memory_write),
    .header_address(header_address),
    .buf_valid(buf_valid),
    .buf_data(buf_data),
    .buf_sop(buf_sop),
    .buf_eop(buf_eop),
    .buf_err(buf_err),
    .buf_fc_class(buf_fc_class),
    .buf_fc_header(buf_fc_header),
    .buf_fc_data(buf_fc_data),
    .excess_valid(excess_valid),
    .excess_class(excess_class),
    .excess_data(excess_data),
    .rx_closed(rx_closed)
  );

  xbar_route u_route (
    .core_clk(core_clk),
    .logic_reset(logic_reset),
    .port_index(port_index),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_data(reg_data),
    .header_load(header_load),
    .header_memory_write(header_memory_write),
    .header_address(header_address),
    .route_valid(route_valid),
    .route_dest(route_dest)
  );

  xbar_rx_credits u_rx_credits (
    .port_clk(port_clk),
    .core_clk(core_clk),
    .port_edge(port_edge),
    .logic_reset(logic_reset),
    .port_reset(port_reset),
    .port_side_logic_reset(port_side_logic_reset),
    .port_side_port_reset(port_side_port_reset),
    .word_valid(word_valid),
    .word_sop(word_sop),
    .word_class(word_class),
    .word_data_credits(word_data_credits),
    .buf_valid(buf_valid),
    .buf_fc_class(buf_fc_class),
    .buf_fc_header(buf_fc_header),
    .buf_fc_data(buf_fc_data),
    .free_valid(free_valid),
    .free_class(free_class),
    .free_header(free_header),
    .free_data(free_data),
    .excess_valid(excess_valid),
    .excess_class(excess_class),
    .excess_data(excess_data),
    .rx_fc_ph(rx_fc_ph),
    .rx_fc_pd(rx_fc_pd),
    .rx_fc_nph(rx_fc_nph),
    .rx_fc_npd(rx_fc_npd),
    .rx_fc_cplh(rx_fc_cplh),
    .rx_fc_cpld(rx_fc_cpld)
  );

  // Transmit path
  xbar_egress_staging u_staging (
    .core_clk(core_clk),
    .port_clk(port_clk),
    .scan_en(scan_en),
    .port_edge(port_edge),
    .flush(logic_reset || port_reset),
    .port_side_flush(port_side_logic_reset || port_side_port_reset),
    .xbar_valid(xbar_valid),
    .xbar_data(xbar_data),
    .xbar_sop(xbar_sop),
    .xbar_eop(xbar_eop),
    .xbar_err(xbar_err),
    .count(staged),
    .low_data(low_data),
    .low_sop(low_sop),
    .low_eop(low_eop),
    .low_err(low_err),
    .high_data(high_data),
    .high_sop(high_sop),
    .high_eop(high_eop),
    .high_err(high_err),
    .dequeue(dequeue),
    .slot_return(slot_return)
  );

  xbar_header_decode u_low_decode (
    .header(low_data[127:0]),
    .fc_class(low_class),
    .data_credits(low_credits),
    .data_dwords(low_dwords),
    .memory_write(),
    .address()
  );

  xbar_header_decode u_high_decode (
    .header(high_data[127:0]),
    .fc_class(high_class),
    .data_credits(high_credits),
    .data_dwords(),
    .memory_write(),
    .address()
  );

  xbar_tx_credits u_tx_credits (
    .port_clk(port_clk),
    .core_clk(core_clk),
    .logic_reset(logic_reset),
    .port_reset(port_reset),
    .port_side_port_reset(port_side_port_reset),
    .tx_fc_ph(tx_fc_ph),
    .tx_fc_pd(tx_fc_pd),
    .tx_fc_nph(tx_fc_nph),
    .tx_fc_npd(tx_fc_npd),
    .tx_fc_cplh(tx_fc_cplh),
    .tx_fc_cpld(tx_fc_cpld),
    .low_sop(low_sop),
    .low_eop(low_eop),
    .low_err(low_err),
    .low_class(low_class),
    .low_credits(low_credits),
    .low_dwords(low_dwords),
    .high_sop(high_sop),
    .high_eop(high_eop),
    .high_err(high_err),
    .high_class(high_class),
    .high_credits(high_credits),
    .low_ok(low_ok),
    .pair_ok(pair_ok),
    .dequeue(dequeue),
    .load_low_sop(load_low_sop),
    .load_high_sop(load_high_sop),
    .close_now(close_now),
    .withdraw(withdraw),
    .inject_class(xbar_inject_class),
    .inject_credits(xbar_inject_credits),
    .xbar_fc_free(xbar_fc_free)
  );

  xbar_tx_gearbox u_tx_gearbox (
    .port_clk(port_clk),
    .scan_en(scan_en),
    .port_side_logic_reset(port_side_logic_reset),
    .port_side_port_reset(port_side_port_reset),
    .port_side_rx_stop(port_side_rx_stop),
    .tx_valid(tx_valid_q),
    .tx_ready(tx_ready_open),
    .tx_data(tx_data),
    .tx_sop(tx_sop),
    .tx_eop(tx_eop),
    .tx_err(tx_err),
    .count(staged),
    .low_data(low_data),
    .low_sop(low_sop),
    .low_eop(low_eop),
    .low_err(low_err),
    .high_data(high_data),
    .high_sop(high_sop),
    .high_eop(high_eop),
    .high_err(high_err),
    .low_ok(low_ok),
    .pair_ok(pair_ok),
    .dequeue(dequeue),
    .load_low_sop(load_low_sop),
    .load_high_sop(load_high_sop),
    .close_now(close_now),
    .withdraw(withdraw)
  );

`ifndef SYNTHESIS
  // Arm the check after three cycles of logic reset
  // A random start can show the logic out of reset before any reset has reached it, so the first
  // clock tick clears the count and starts no attempt. $past of a constant is not yet 1 on that
  // tick, in two-state and four-state simulation alike.
  logic [1:0] reset_cycles;

  always @(posedge core_clk) begin
    if ($past(1'b1) !== 1'b1) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= logic_reset === 1'b1 ? reset_cycles + 2'd1 : 2'd0;
    end
  end

  // The multicycle path from pins_open: the controller pins change only where port_clk rises
  controller_pins_on_port_edges : assert property (@(posedge core_clk)
    disable iff (reset_cycles !== 2'd3 || logic_reset !== 1'b0)
    !port_edge |=> $stable(rx_ready) && $stable(tx_valid));
`endif

endmodule
