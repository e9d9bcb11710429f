// Receive credit counters

module xbar_rx_credits
  import xbar_pkg::*;
(
  input logic port_clk,
  input logic core_clk,
  input logic port_edge,
  input logic logic_reset,
  input logic port_reset,
  input logic port_side_logic_reset,
  input logic port_side_port_reset,

  // Headers of the registered word
  input logic word_valid,
  input logic [1:0] word_sop,
  input logic [1:0][1:0] word_class,
  input logic [1:0][8:0] word_data_credits,

  // Chunk returns announced with beats
  input logic buf_valid,
  input logic [1:0] buf_fc_class,
  input logic buf_fc_header,
  input logic [4:0] buf_fc_data,

  // Chunk releases and credits that no chunk returns
  input logic free_valid,
  input logic [1:0] free_class,
  input logic free_header,
  input logic [4:0] free_data,
  input logic excess_valid,
  input logic [1:0] excess_class,
  input logic [8:0] excess_data,

  output logic [HEADER_CREDIT_BITS-1:0] rx_fc_ph,
  output logic [DATA_CREDIT_BITS-1:0] rx_fc_pd,
  output logic [HEADER_CREDIT_BITS-1:0] rx_fc_nph,
  output logic [DATA_CREDIT_BITS-1:0] rx_fc_npd,
  output logic [HEADER_CREDIT_BITS-1:0] rx_fc_cplh,
  output logic [DATA_CREDIT_BITS-1:0] rx_fc_cpld
);

  localparam int CLASSES = 3;
  localparam int HB = HEADER_CREDIT_BITS;
  localparam int DB = DATA_CREDIT_BITS;

  // Hold the pools to the buffer
  if (POSTED_HEADER_CHUNKS + POSTED_DATA_CHUNKS + NONPOSTED_HEADER_CHUNKS + NONPOSTED_DATA_CHUNKS
      + COMPLETION_HEADER_CHUNKS + COMPLETION_DATA_CHUNKS > CHUNKS) begin : g_pool_size_check
    $error("the receive pools hold more chunks than the buffer");
  end

  localparam logic [CLASSES-1:0][HB-1:0] HEADER_POOL = {
    HB'(COMPLETION_HEADER_CHUNKS),
    HB'(NONPOSTED_HEADER_CHUNKS),
    HB'(POSTED_HEADER_CHUNKS)
  };
  localparam logic [CLASSES-1:0][DB-1:0] DATA_POOL = {
    DB'(COMPLETION_DATA_CHUNKS * DATA_CREDITS_PER_CHUNK),
    DB'(NONPOSTED_DATA_CHUNKS * DATA_CREDITS_PER_CHUNK),
    DB'(POSTED_DATA_CHUNKS * DATA_CREDITS_PER_CHUNK)
  };

  logic [CLASSES-1:0][HB-1:0] consumed_header;
  logic [CLASSES-1:0][DB-1:0] consumed_data;
  logic [CLASSES-1:0][HB-1:0] consumed_header_next;
  logic [CLASSES-1:0][DB-1:0] consumed_data_next;
  logic [CLASSES-1:0][HB-1:0] limit_header;
  logic [CLASSES-1:0][DB-1:0] limit_data;
  logic [CLASSES-1:0][HB-1:0] held_header;
  logic [CLASSES-1:0][DB-1:0] held_data;
  logic [CLASSES-1:0][HB-1:0] held_header_next;
  logic [CLASSES-1:0][DB-1:0] held_data_next;
  logic [CLASSES-1:0][HB-1:0] held_header_published;
  logic [CLASSES-1:0][DB-1:0] held_data_published;
  logic [CLASSES-1:0][1:0] pending_header;
  logic [CLASSES-1:0][9:0] pending_data;
  logic [CLASSES-1:0][1:0] returned_header;
  logic [CLASSES-1:0][9:0] returned_data;

  logic [CLASSES-1:0] header_now;
  logic [CLASSES-1:0][9:0] data_now;

  // Count consumption from the headers of each accepted word
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      consumed_header_next[c] = consumed_header[c];
      consumed_data_next[c] = consumed_data[c];
      for (int half = 0; half < 2; half++) begin
        if (word_valid && word_sop[half] && word_class[half] == 2'(c)) begin
          consumed_header_next[c] = consumed_header_next[c] + 1'b1;
          consumed_data_next[c] = consumed_data_next[c] + DB'(word_data_credits[half]);
        end
      end
    end
  end

  // Restart from the held chunks after a port reset, and from the consumed count after a core reset
  always_ff @(posedge port_clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (port_side_port_reset) begin
        consumed_header[c] <= '0;
        consumed_data[c] <= '0;
        limit_header[c] <= HEADER_POOL[c] - held_header_published[c];
        limit_data[c] <= DATA_POOL[c] - held_data_published[c];
      end else begin
        consumed_header[c] <= consumed_header_next[c];
        consumed_data[c] <= consumed_data_next[c];
        if (port_side_logic_reset) begin
          limit_header[c] <= consumed_header_next[c] + HEADER_POOL[c];
          limit_data[c] <= consumed_data_next[c] + DATA_POOL[c];
        end else begin
          limit_header[c] <= limit_header[c] + HB'(returned_header[c]);
          limit_data[c] <= limit_data[c] + DB'(returned_data[c]);
        end
      end
    end
  end

  assign rx_fc_ph = limit_header[FC_POSTED];
  assign rx_fc_pd = limit_data[FC_POSTED];
  assign rx_fc_nph = limit_header[FC_NONPOSTED];
  assign rx_fc_npd = limit_data[FC_NONPOSTED];
  assign rx_fc_cplh = limit_header[FC_COMPLETION];
  assign rx_fc_cpld = limit_data[FC_COMPLETION];

  // Sum the returns of this cycle; excess from before a port reset is discarded with the consumed count.
  // Releases come straight from the top's register, which leaves 600 ps for the sum.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      header_now[c] = free_valid && free_class == 2'(c) && free_header;
      data_now[c] = '0;
      if (free_valid && free_class == 2'(c)) begin
        data_now[c] = 10'(free_data);
      end
      if (excess_valid && excess_class == 2'(c) && !port_reset) begin
        data_now[c] = data_now[c] + 10'(excess_data);
      end
    end
  end

  // Gather returns and hand them to the port side on the edge before each port_clk edge
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (logic_reset) begin
        pending_header[c] <= '0;
        pending_data[c] <= '0;
        returned_header[c] <= '0;
        returned_data[c] <= '0;
      end else if (port_edge) begin
        pending_header[c] <= pending_header[c] + 2'(header_now[c]);
        pending_data[c] <= pending_data[c] + data_now[c];
      end else begin
        pending_header[c] <= '0;
        pending_data[c] <= '0;
        returned_header[c] <= pending_header[c] + 2'(header_now[c]);
        returned_data[c] <= pending_data[c] + data_now[c];
      end
    end
  end

  // Keep what the held chunks will return
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      held_header_next[c] = held_header[c] + HB'(buf_valid && buf_fc_class == 2'(c) && buf_fc_header) - HB'(header_now[c]);
      held_data_next[c] = held_data[c] + DB'(buf_valid && buf_fc_class == 2'(c) ? buf_fc_data : 5'd0) - DB'(free_valid && free_class == 2'(c) ? free_data : 5'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (logic_reset) begin
      held_header <= '0;
      held_data <= '0;
      held_header_published <= '0;
      held_data_published <= '0;
    end else begin
      held_header <= held_header_next;
      held_data <= held_data_next;
      if (!port_edge) begin
        held_header_published <= held_header_next;
        held_data_published <= held_data_next;
      end
    end
  end

`ifndef SYNTHESIS
  // Arm the checks after three cycles in reset
  // A random start can show a reset for a cycle or two and can hold any count, so the first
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

  // Never advertise more than the pool less what the held chunks will return
  // The limits restart at port_clk edges while the port side holds its copy of a reset, so the
  // checks wait for that copy to clear as well as the core-side flags.
  for (genvar c = 0; c < CLASSES; c++) begin : g_pool_check
    logic [HB-1:0] header_open;
    logic [DB-1:0] data_open;

    assign header_open = limit_header[c] - consumed_header[c];
    assign data_open = limit_data[c] - consumed_data[c];

    header_within_pool : assert property (@(posedge core_clk)
      disable iff (reset_cycles !== 2'd3 || logic_reset !== 1'b0 || port_reset !== 1'b0
                   || port_side_logic_reset !== 1'b0 || port_side_port_reset !== 1'b0)
      $past(1'b1) |-> 32'(header_open) + 32'(held_header[c]) <= 32'(HEADER_POOL[c]));
    data_within_pool : assert property (@(posedge core_clk)
      disable iff (reset_cycles !== 2'd3 || logic_reset !== 1'b0 || port_reset !== 1'b0
                   || port_side_logic_reset !== 1'b0 || port_side_port_reset !== 1'b0)
      $past(1'b1) |-> 32'(data_open) + 32'(held_data[c]) <= 32'(DATA_POOL[c]));
  end
`endif

endmodule
