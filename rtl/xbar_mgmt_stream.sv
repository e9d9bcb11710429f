// Management TLP stream

module xbar_mgmt_stream
  import xbar_pkg::*;
(
  input logic core_clk,
  input logic mgmt_clk,
  input logic logic_rst_n,
  input logic logic_open,
  input logic domain_rst_n,
  input logic link_rst_n,
  input logic mgmt_update_enable,
  input logic mgmt_capture_enable,

  // Words from management
  input logic rx_valid,
  output logic rx_ready,
  input logic [MGMT_BITS-1:0] rx_data,
  input logic rx_sop,
  input logic rx_eop,
  input logic [1:0] rx_dest,

  // Words to management
  output logic tx_valid,
  input logic tx_ready,
  output logic [MGMT_BITS-1:0] tx_data,
  output logic tx_sop,
  output logic tx_eop,
  output logic tx_err,
  output logic [1:0] tx_source,

  // Beats from the core
  input logic out_valid,
  input logic [BEAT_BITS-1:0] out_data,
  input logic out_sop,
  input logic out_eop,
  input logic out_err,
  input logic [1:0] out_source,
  output logic slot_return,

  // Injection register
  output logic inject_valid,
  output logic [1:0] inject_dest,
  output logic [1:0] inject_class,
  output logic [8:0] inject_credits,
  output logic inject_two_beats,
  output logic [MGMT_INJECT_BEATS-1:0][BEAT_BITS-1:0] inject_data,
  input logic inject_started,
  input logic inject_done
);

  localparam int WORDS_PER_BEAT = BEAT_BITS / MGMT_BITS;
  localparam int INJECT_WORDS = MGMT_INJECT_BEATS * WORDS_PER_BEAT;
  localparam int POINTER_BITS = $clog2(MGMT_STAGING_DEPTH);
  localparam logic [3:0] SLOTS = 4'(INJECT_WORDS);
  localparam logic [3:0] BEAT_SLOTS = 4'(WORDS_PER_BEAT);
  localparam logic [POINTER_BITS:0] DEPTH = (POINTER_BITS + 1)'(MGMT_STAGING_DEPTH);

  // Receive word register, mgmt_clk
  logic word_valid;
  logic [MGMT_BITS-1:0] word_data;
  logic word_sop;
  logic word_eop;
  logic [1:0] word_dest;
  logic word_accepted;

  // Gathering, core_clk
  logic in_tlp;
  logic overflow;
  logic [3:0] word_count;
  logic [3:0] word_slot;
  logic word_taken;
  logic word_stored;
  logic receive_space;
  logic transmit_open;
  logic [4:0] header_type;
  logic header_with_data;
  logic [1:0] header_class;
  logic [8:0] header_credits;

  // Staging, core_clk
  logic [BEAT_BITS-1:0] staging_data [MGMT_STAGING_DEPTH];
  logic [MGMT_STAGING_DEPTH-1:0] staging_sop;
  logic [MGMT_STAGING_DEPTH-1:0] staging_eop;
  logic [MGMT_STAGING_DEPTH-1:0] staging_err;
  logic [1:0] staging_source [MGMT_STAGING_DEPTH];
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] published_pointer;
  logic [POINTER_BITS:0] return_pointer;

  // Transmit, mgmt_clk
  logic [POINTER_BITS:0] read_pointer;
  logic [POINTER_BITS-1:0] head;
  logic [1:0] word_index;
  logic beat_available;
  logic load;
  logic tx_open;
  logic tx_open_next;
  logic close_pending;

  // Receive one word per mgmt_clk cycle
  assign word_accepted = rx_valid & rx_ready;

  always_ff @(posedge mgmt_clk) begin
    if (!domain_rst_n) begin
      word_valid <= 1'b0;
      rx_ready <= 1'b0;
    end else begin
      word_valid <= word_accepted;
      rx_ready <= receive_space & ~(word_accepted & rx_eop);
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (word_accepted) begin
      word_data <= rx_data;
      word_sop <= rx_sop;
      word_eop <= rx_eop;
      word_dest <= rx_dest;
    end
  end

  // Classify the header in the first word
  assign header_with_data = word_data[FMT_LSB + 1];
  assign header_type = word_data[TYPE_MSB:TYPE_LSB];

  xbar_header_decode u_header_decode (
    .header(word_data),
    .fc_class(),
    .data_credits(header_credits),
    .data_dwords(),
    .memory_write(),
    .address()
  );

  always_comb begin
    if (header_type == TYPE_CPL || header_type == TYPE_CPL_LOCKED) begin
      header_class = FC_COMPLETION;
    end else if (header_type[4:3] == 2'b10) begin
      header_class = FC_POSTED;
    end else if (header_type == TYPE_MEM && header_with_data) begin
      header_class = FC_POSTED;
    end else begin
      header_class = FC_NONPOSTED;
    end
  end

  // Gather words into the injection register
  assign word_taken = mgmt_capture_enable & word_valid & domain_rst_n;
  assign word_slot = word_sop ? 4'd0 : word_count;
  assign word_stored = word_taken & (word_sop | in_tlp) & (word_slot < SLOTS);

  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      in_tlp <= 1'b0;
      overflow <= 1'b0;
      word_count <= '0;
      inject_valid <= 1'b0;
    end else begin
      if (!domain_rst_n) begin
        in_tlp <= 1'b0;
        overflow <= 1'b0;
        word_count <= '0;
      end else if (word_taken && word_sop) begin
        in_tlp <= ~word_eop;
        overflow <= 1'b0;
        word_count <= 4'd1;
      end else if (word_taken && in_tlp) begin
        in_tlp <= ~word_eop;
        if (word_count == SLOTS) begin
          overflow <= 1'b1;
        end else begin
          word_count <= word_count + 4'd1;
        end
      end

      // An injection falls only when done or not yet started
      if (inject_done) begin
        inject_valid <= 1'b0;
      end else if (!domain_rst_n && !inject_started) begin
        inject_valid <= 1'b0;
      end else if (word_taken && word_eop && (word_sop || in_tlp)) begin
        inject_valid <= word_slot < SLOTS && !(overflow && !word_sop);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_taken && word_sop) begin
      inject_dest <= word_dest;
      inject_class <= header_class;
      inject_credits <= header_credits;
    end
    if (word_taken && word_eop) begin
      inject_two_beats <= word_slot >= BEAT_SLOTS;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < INJECT_WORDS; slot++) begin
      if (word_stored && word_slot == 4'(slot)) begin
        inject_data[slot / WORDS_PER_BEAT][MGMT_BITS * (slot % WORDS_PER_BEAT) +: MGMT_BITS] <= word_data;
      end
    end
  end

  // Report free space and an open core on quiet edges
  always_ff @(posedge core_clk) begin
    if (mgmt_update_enable) begin
      receive_space <= logic_open & domain_rst_n & ~inject_valid;
      transmit_open <= logic_open;
    end
  end

  // Stage beats from the core
  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      write_pointer <= '0;
    end else if (out_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (out_valid) begin
      staging_data[write_pointer[POINTER_BITS-1:0]] <= out_data;
      staging_sop[write_pointer[POINTER_BITS-1:0]] <= out_sop;
      staging_eop[write_pointer[POINTER_BITS-1:0]] <= out_eop;
      staging_err[write_pointer[POINTER_BITS-1:0]] <= out_err;
      staging_source[write_pointer[POINTER_BITS-1:0]] <= out_source;
    end
  end

  always_ff @(posedge core_clk) begin
    if (mgmt_update_enable) begin
      published_pointer <= logic_rst_n ? write_pointer : '0;
    end
  end

  // Return one slot per beat drained
  // Beats flushed by a management reset are not returned, because the core reloads its count
  // while the domain is in reset.
  always_ff @(posedge core_clk) begin
    if (!logic_rst_n) begin
      return_pointer <= '0;
      slot_return <= 1'b0;
    end else if (!domain_rst_n) begin
      return_pointer <= read_pointer;
      slot_return <= 1'b0;
    end else begin
      slot_return <= return_pointer != read_pointer;
      if (return_pointer != read_pointer) begin
        return_pointer <= return_pointer + 1'b1;
      end
    end
  end

  // Send four words per beat
  assign head = read_pointer[POINTER_BITS-1:0];
  assign beat_available = read_pointer != published_pointer;
  assign load = ~tx_valid | tx_ready;

  // Withdraw the word when the core closes, so that mgmt_tx_valid is low before mgmt_clk stops
  // A withdrawn word was never taken, so tx_open still tells whether a close word is owed.
  always_ff @(posedge mgmt_clk) begin
    if (!domain_rst_n) begin
      tx_valid <= 1'b0;
      word_index <= '0;
      read_pointer <= published_pointer;
    end else if (!transmit_open) begin
      tx_valid <= 1'b0;
    end else if (load) begin
      if (close_pending) begin
        tx_valid <= 1'b1;
      end else if (beat_available) begin
        tx_valid <= 1'b1;
        word_index <= word_index + 2'd1;
        if (word_index == 2'd3) begin
          read_pointer <= read_pointer + 1'b1;
        end
      end else begin
        tx_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (!domain_rst_n) begin
      tx_sop <= 1'b0;
      tx_eop <= 1'b0;
      tx_err <= 1'b0;
      tx_source <= 2'd0;
    end else if (transmit_open && load) begin
      if (close_pending) begin
        tx_data <= '0;
        tx_sop <= 1'b0;
        tx_eop <= 1'b1;
        tx_err <= 1'b1;
      end else if (beat_available) begin
        tx_data <= staging_data[head][MGMT_BITS * word_index +: MGMT_BITS];
        tx_sop <= staging_sop[head] && word_index == 2'd0;
        tx_eop <= staging_eop[head] && word_index == 2'd3;
        tx_err <= staging_err[head] && word_index == 2'd3;
        tx_source <= staging_source[head];
      end
    end
  end

  // Close a TLP cut by a core reset with eop and err
  assign tx_open_next = (tx_valid && tx_ready) ? ~tx_eop : tx_open;

  always_ff @(posedge mgmt_clk) begin
    if (!link_rst_n) begin
      tx_open <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      tx_open <= tx_open_next;
      if (!domain_rst_n) begin
        close_pending <= tx_open_next;
      end else if (transmit_open && load) begin
        close_pending <= 1'b0;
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
      reset_cycles <= logic_rst_n === 1'b0 ? reset_cycles + 2'd1 : 2'd0;
    end
  end

  // Staging and injection rules
  staging_never_overflows : assert property (@(posedge core_clk) disable iff (reset_cycles !== 2'd3 || logic_rst_n !== 1'b1)
    $past(1'b1) |-> out_valid |-> (write_pointer - return_pointer) < DEPTH);
  injection_drops_only_unstarted : assert property (@(posedge core_clk) disable iff (reset_cycles !== 2'd3 || logic_rst_n !== 1'b1)
    $past(1'b1) |-> inject_valid && !inject_done && inject_started |=> inject_valid);
  injection_stable_while_valid : assert property (@(posedge core_clk) disable iff (reset_cycles !== 2'd3 || logic_rst_n !== 1'b1)
    $past(1'b1) |-> inject_valid |=> !inject_valid || $stable(inject_data));
  tx_held_until_ready : assert property (@(posedge mgmt_clk) disable iff (reset_cycles !== 2'd3 || domain_rst_n !== 1'b1)
    $past(1'b1) |-> tx_valid && !tx_ready && transmit_open |=> tx_valid && $stable(tx_data) && $stable(tx_eop) && $stable(tx_sop));
  published_on_quiet_edge : assert property (@(posedge core_clk) disable iff (reset_cycles !== 2'd3)
    $past(1'b1) |-> !mgmt_update_enable |=> $stable(published_pointer) && $stable(receive_space) && $stable(transmit_open));
`endif

endmodule
