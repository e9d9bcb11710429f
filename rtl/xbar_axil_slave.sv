// AXI4-Lite handshake

module xbar_axil_slave (
  input logic clk,
  input logic rst_n,

  // AXI4-Lite slave
  input logic awvalid,
  output logic awready,
  input logic [11:0] awaddr,
  input logic wvalid,
  output logic wready,
  input logic [31:0] wdata,
  input logic [3:0] wstrb,
  output logic bvalid,
  input logic bready,
  output logic [1:0] bresp,
  input logic arvalid,
  output logic arready,
  input logic [11:0] araddr,
  output logic rvalid,
  input logic rready,
  output logic [31:0] rdata,
  output logic [1:0] rresp,

  // Requests to the register file
  output logic request_toggle,
  output logic request_write,
  output logic [9:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0] request_strobe,
  input logic response_toggle,
  input logic [31:0] response_data,
  input logic core_ready
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic write_address_held;
  logic [9:0] write_address;
  logic write_data_held;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic read_address_held;
  logic [9:0] read_address;
  logic busy;
  logic response_arrived;
  logic [1:0] response_code;
  logic issue_write;
  logic issue_read;
  logic write_finished;
  logic read_finished;
  logic write_address_held_next;
  logic write_data_held_next;
  logic read_address_held_next;
  logic write_cut;
  logic read_cut;
  logic cut_write;
  logic cut_read;
  logic [1:0] write_responses;
  logic [1:0] write_responses_next;
  logic [1:0] write_responses_kept;
  logic [1:0] bresp_next;
  logic write_room_next;
  logic [1:0] bresp_waiting;
  logic read_response_owed;
  logic read_response_owed_next;

  // Issue and completion
  // An access that was partly or wholly accepted while the core closed for a reset is answered
  // SLVERR here and never reaches the register file, even when it completes after the release.
  // A write whose address and data are both held goes first, whatever responses wait for BREADY,
  // so a later read never passes it. Its response has room because a write is taken only while
  // fewer than two write responses are owed.
  assign response_arrived = busy & (response_toggle == request_toggle);
  assign response_code = core_ready ? RESP_OKAY : RESP_SLVERR;
  assign issue_write = ~busy & write_address_held & write_data_held & ~write_cut;
  assign issue_read = ~busy & ~issue_write & read_address_held & ~read_response_owed & ~read_cut;
  assign cut_write = ~busy & write_address_held & write_data_held & write_cut;
  assign cut_read = ~busy & ~issue_write & read_address_held & ~read_response_owed & read_cut;
  assign write_finished = (response_arrived & request_write) | cut_write;
  assign read_finished = (response_arrived & ~request_write) | cut_read;

  // Holding register occupancy
  assign write_address_held_next = (write_address_held & ~write_finished) | (awvalid & awready);
  assign write_data_held_next = (write_data_held & ~write_finished) | (wvalid & wready);
  assign read_address_held_next = (read_address_held & ~read_finished) | (arvalid & arready);

  // Take a new write only with room for its response
  // A write stays held from its first handshake to its response, so at most one is in progress.
  assign write_room_next = write_responses_next != 2'd2;

  // Accept addresses and data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;
      awready <= core_ready & ~write_address_held_next & write_room_next;
      wready <= core_ready & ~write_data_held_next & write_room_next;
      arready <= core_ready & ~read_address_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (awvalid && awready) begin
      write_address <= awaddr[11:2];
    end
    if (wvalid && wready) begin
      write_data <= wdata;
      write_strobe <= wstrb;
    end
    if (arvalid && arready) begin
      read_address <= araddr[11:2];
    end
  end

  // Pass one access at a time to the register file
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      busy <= 1'b0;
    end else if (issue_write || issue_read) begin
      request_toggle <= ~request_toggle;
      request_write <= issue_write;
      busy <= 1'b1;
    end else if (response_arrived) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      request_address <= write_address;
      request_data <= write_data;
      request_strobe <= write_strobe;
    end else if (issue_read) begin
      request_address <= read_address;
    end
  end

  // Mark accesses held while the core is closed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_cut <= 1'b0;
      read_cut <= 1'b0;
    end else begin
      write_cut <= (write_cut & ~write_finished) | (~core_ready & (write_address_held_next | write_data_held_next));
      read_cut <= (read_cut & ~read_finished) | (~core_ready & read_address_held_next);
    end
  end

  // Keep each response owed until the master takes it
  // Up to two write responses wait in order, the oldest on bresp.
  assign write_responses_kept = write_responses - 2'(bvalid & bready);
  assign write_responses_next = write_responses_kept + 2'(write_finished);
  assign bresp_next = cut_write ? RESP_SLVERR : response_code;
  assign read_response_owed_next = (read_response_owed & ~(rvalid & rready)) | read_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_responses <= 2'd0;
      read_response_owed <= 1'b0;
    end else begin
      write_responses <= write_responses_next;
      read_response_owed <= read_response_owed_next;
    end
  end

  // Write response
  // A core reset withdraws the responses that are waiting for BREADY. They are offered again as
  // SLVERR once the core is back, because the accesses were cut by the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid <= 1'b0;
      bresp <= RESP_OKAY;
      bresp_waiting <= RESP_OKAY;
    end else begin
      bvalid <= write_responses_next != 2'd0 && core_ready;
      if (!core_ready) begin
        bresp <= RESP_SLVERR;
        bresp_waiting <= RESP_SLVERR;
      end else begin
        if (write_responses_kept == 2'd0) begin
          if (write_finished) begin
            bresp <= bresp_next;
          end
        end else if (bvalid && bready) begin
          bresp <= bresp_waiting;
        end
        if (write_finished && write_responses_kept == 2'd1) begin
          bresp_waiting <= bresp_next;
        end
      end
    end
  end

  // Read response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
      rresp <= RESP_OKAY;
      rdata <= '0;
    end else begin
      rvalid <= read_response_owed_next & core_ready;
      if (read_finished) begin
        rresp <= cut_read ? RESP_SLVERR : response_code;
        rdata <= core_ready && !cut_read ? response_data : '0;
      end else if (!core_ready && read_response_owed_next) begin
        rresp <= RESP_SLVERR;
        rdata <= '0;
      end
    end
  end

`ifndef SYNTHESIS
  // Arm the checks after three cycles in reset
  // A random start can show a reset for a cycle or two and can hold any count, so the first
  // clock tick clears the count and starts no attempt. $past of a constant is not yet 1 on that
  // tick, in two-state and four-state simulation alike.
  logic [1:0] reset_cycles;

  always @(posedge clk) begin
    if ($past(1'b1) !== 1'b1) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= rst_n === 1'b0 ? reset_cycles + 2'd1 : 2'd0;
    end
  end

  // Handshake rules
  response_held_until_ready : assert property (@(posedge clk) disable iff (reset_cycles !== 2'd3 || rst_n !== 1'b1)
    $past(1'b1) |-> bvalid && !bready && core_ready |=> bvalid && $stable(bresp));
  read_held_until_ready : assert property (@(posedge clk) disable iff (reset_cycles !== 2'd3 || rst_n !== 1'b1)
    $past(1'b1) |-> rvalid && !rready && core_ready |=> rvalid && $stable(rdata) && $stable(rresp));
  write_response_room : assert property (@(posedge clk) disable iff (reset_cycles !== 2'd3 || rst_n !== 1'b1)
    $past(1'b1) |-> write_finished |-> write_responses_kept != 2'd2);
  one_access_in_flight : assert property (@(posedge clk) disable iff (reset_cycles !== 2'd3 || rst_n !== 1'b1)
    $past(1'b1) |-> busy |-> !(issue_write || issue_read));
  request_stable_while_busy : assert property (@(posedge clk) disable iff (reset_cycles !== 2'd3 || rst_n !== 1'b1)
    $past(1'b1) |-> busy && !response_arrived |=> $stable(request_address) && $stable(request_write));
`endif

endmodule
