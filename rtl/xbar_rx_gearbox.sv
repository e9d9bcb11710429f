// Receive gearbox

module xbar_rx_gearbox
  import xbar_pkg::*;
(
  // Controller side
  input logic port_clk,
  input logic rx_valid,
  output logic rx_ready,
  input logic [WORD_BITS-1:0] rx_data,
  input logic [1:0] rx_sop,
  input logic [1:0] rx_eop,
  input logic [1:0] rx_err,

  // Core side
  input logic core_clk,
  input logic scan_en,
  input logic port_edge,
  input logic logic_reset,
  input logic port_reset,
  input logic port_side_rx_stop,

  // Headers of the registered word, for consumption
  output logic word_valid,
  output logic [1:0] word_sop,
  output logic [1:0][1:0] word_class,
  output logic [1:0][8:0] word_data_credits,

  // Header of the beat being loaded, for the route stage
  output logic header_load,
  output logic header_memory_write,
  output logic [63:0] header_address,

  // Beats to the buffer
  output logic buf_valid,
  output logic [BEAT_BITS-1:0] buf_data,
  output logic buf_sop,
  output logic buf_eop,
  output logic buf_err,
  output logic [1:0] buf_fc_class,
  output logic buf_fc_header,
  output logic [4:0] buf_fc_data,

  // Data credits that no chunk will return
  output logic excess_valid,
  output logic [1:0] excess_class,
  output logic [8:0] excess_data,

  output logic rx_closed
);

  localparam int HALF_BITS = WORD_BITS / 2;

  logic rx_accept;
  logic rx_gated_clk;
  logic [WORD_BITS-1:0] word_data;
  logic [1:0] word_eop;
  logic [1:0] word_err;
  logic high_present;
  logic [1:0][1:0] header_class;
  logic [1:0][8:0] header_credits;
  logic [1:0] header_write;
  logic [1:0][63:0] address;

  logic port_edge_previous;
  logic take_high;
  logic beat_present;
  logic beat_sop;
  logic beat_eop;
  logic beat_err;
  logic dropping;
  logic take_beat;
  logic closing;
  logic take;
  logic gearbox_gated_clk;

  logic packet_open;
  logic first_chunk;
  logic [1:0] chunk_position;
  logic [8:0] data_left;
  logic [1:0] packet_class;

  logic next_sop;
  logic next_eop;
  logic next_err;
  logic [1:0] next_class;
  logic next_first;
  logic [1:0] next_position;
  logic [8:0] next_left;
  logic chunk_end;
  logic return_header;
  logic [8:0] return_data;
  logic [8:0] remainder;
  logic [8:0] left_after;
  logic first_after;

  // Accept words only while all logic behind the port runs
  always_ff @(posedge port_clk) begin
    rx_ready <= !port_side_rx_stop;
  end

  assign rx_accept = rx_valid && rx_ready;

  // Register the word at the outer edge
  xbar_clock_gate u_rx_gate (
    .clk(port_clk),
    .enable(rx_accept),
    .test_enable(scan_en),
    .gated_clk(rx_gated_clk)
  );

  always_ff @(posedge rx_gated_clk) begin
    word_data <= rx_data;
    word_sop <= rx_sop;
    word_eop <= rx_eop;
    word_err <= rx_err;
  end

  always_ff @(posedge port_clk) begin
    word_valid <= rx_accept;
  end

  assign high_present = !(word_eop[0] && !word_sop[1]);

  // Decode both halves once for consumption, gearbox and route
  for (genvar half = 0; half < 2; half++) begin : g_decode
    xbar_header_decode u_decode (
      .header(word_data[half*HALF_BITS +: 128]),
      .fc_class(header_class[half]),
      .data_credits(header_credits[half]),
      .data_dwords(),
      .memory_write(header_write[half]),
      .address(address[half])
    );
  end

  assign word_class = header_class;
  assign word_data_credits = header_credits;

  // Take the low beat after a port_clk edge and the high beat at the next one
  always_ff @(posedge core_clk) begin
    port_edge_previous <= port_edge;
  end

  assign take_high = port_edge;
  assign beat_present = word_valid && (take_high ? high_present : port_edge_previous);
  assign beat_sop = take_high ? word_sop[1] : word_sop[0];
  assign beat_eop = take_high ? word_eop[1] : word_eop[0];
  assign beat_err = take_high ? word_err[1] : word_err[0];

  // Drop beats after a core reset until a TLP starts
  always_ff @(posedge core_clk) begin
    if (logic_reset) begin
      dropping <= 1'b1;
    end else if (beat_present && beat_sop) begin
      dropping <= 1'b0;
    end
  end

  assign take_beat = beat_present && (!dropping || beat_sop);

  // Close a TLP cut by a port reset once the receiver has stopped
  assign closing = port_reset && packet_open && !rx_ready && !word_valid;
  assign take = take_beat || closing;

  assign header_load = take_beat && beat_sop;
  assign header_memory_write = header_write[take_high];
  assign header_address = address[take_high];

  // Follow the chunk position and credits of the TLP
  always_comb begin
    next_sop = beat_sop;
    next_eop = beat_eop;
    next_err = beat_err && beat_eop;
    if (closing) begin
      next_sop = 1'b0;
      next_eop = 1'b1;
      next_err = 1'b1;
    end
    if (next_sop) begin
      next_class = header_class[take_high];
      next_first = 1'b1;
      next_position = 2'd0;
      next_left = header_credits[take_high];
    end else begin
      next_class = packet_class;
      next_first = first_chunk;
      next_position = chunk_position + 2'd1;
      next_left = data_left;
    end
    chunk_end = next_eop || next_position == 2'd3;
  end

  // Split the returns: header with the first chunk, 16 data credits with each later chunk, the rest at eop
  always_comb begin
    return_header = 1'b0;
    return_data = 9'd0;
    remainder = 9'd0;
    left_after = next_left;
    first_after = next_first;
    if (chunk_end) begin
      if (next_eop) begin
        return_header = next_first;
        return_data = next_left > 9'd31 ? 9'd31 : next_left;
        remainder = next_left - return_data;
        left_after = 9'd0;
      end else if (next_first) begin
        return_header = 1'b1;
        first_after = 1'b0;
      end else begin
        return_data = next_left > 9'd16 ? 9'd16 : next_left;
        left_after = next_left - return_data;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (logic_reset) begin
      packet_open <= 1'b0;
      first_chunk <= 1'b0;
      chunk_position <= 2'd0;
      data_left <= 9'd0;
      packet_class <= 2'd0;
    end else if (take) begin
      packet_open <= !next_eop;
      first_chunk <= first_after;
      chunk_position <= next_position;
      data_left <= left_after;
      packet_class <= next_class;
    end
  end

  // Register the beat at the inner edge
  xbar_clock_gate u_gearbox_gate (
    .clk(core_clk),
    .enable(take_beat),
    .test_enable(scan_en),
    .gated_clk(gearbox_gated_clk)
  );

  always_ff @(posedge gearbox_gated_clk) begin
    buf_data <= take_high ? word_data[WORD_BITS-1:HALF_BITS] : word_data[HALF_BITS-1:0];
  end

  always_ff @(posedge core_clk) begin
    if (logic_reset) begin
      buf_valid <= 1'b0;
      buf_sop <= 1'b0;
      buf_eop <= 1'b0;
      buf_err <= 1'b0;
      buf_fc_class <= 2'd0;
      buf_fc_header <= 1'b0;
      buf_fc_data <= 5'd0;
      excess_valid <= 1'b0;
      excess_class <= 2'd0;
      excess_data <= 9'd0;
    end else begin
      buf_valid <= take;
      buf_sop <= take && next_sop;
      buf_eop <= take && next_eop;
      buf_err <= take && next_err;
      buf_fc_class <= next_class;
      buf_fc_header <= take && return_header;
      buf_fc_data <= take ? return_data[4:0] : 5'd0;
      excess_valid <= take && remainder != 9'd0;
      excess_class <= next_class;
      excess_data <= remainder;
    end
  end

  assign rx_closed = !packet_open && !word_valid;

endmodule
