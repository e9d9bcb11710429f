// Transmit credit counters

module xbar_tx_credits
  import xbar_pkg::*;
(
  input logic port_clk,
  input logic core_clk,
  input logic logic_reset,
  input logic port_reset,
  input logic port_side_port_reset,

  // Controller limits
  input logic [HEADER_CREDIT_BITS-1:0] tx_fc_ph,
  input logic [DATA_CREDIT_BITS-1:0] tx_fc_pd,
  input logic [HEADER_CREDIT_BITS-1:0] tx_fc_nph,
  input logic [DATA_CREDIT_BITS-1:0] tx_fc_npd,
  input logic [HEADER_CREDIT_BITS-1:0] tx_fc_cplh,
  input logic [DATA_CREDIT_BITS-1:0] tx_fc_cpld,

  // Headers at the head of staging
  input logic low_sop,
  input logic low_eop,
  input logic low_err,
  input logic [1:0] low_class,
  input logic [8:0] low_credits,
  input logic [10:0] low_dwords,
  input logic high_sop,
  input logic high_eop,
  input logic high_err,
  input logic [1:0] high_class,
  input logic [8:0] high_credits,
  output logic low_ok,
  output logic pair_ok,

  // Sent and closed TLPs
  input logic [1:0] dequeue,
  input logic load_low_sop,
  input logic load_high_sop,
  input logic close_now,
  input logic withdraw,

  // Credits of the TLP that management injects next
  input logic [1:0] inject_class,
  input logic [8:0] inject_credits,
  output logic xbar_fc_free
);

  localparam int CLASSES = 3;
  localparam int HB = HEADER_CREDIT_BITS;
  localparam int DB = DATA_CREDIT_BITS;

  logic [CLASSES-1:0][HB-1:0] limit_header;
  logic [CLASSES-1:0][DB-1:0] limit_data;
  logic [CLASSES-1:0][HB-1:0] sent_header;
  logic [CLASSES-1:0][DB-1:0] sent_data;
  logic [CLASSES-1:0][HB-1:0] free_header;
  logic [CLASSES-1:0][DB-1:0] free_data;
  logic [CLASSES-1:0] class_pair_ok;
  logic [CLASSES-1:0][HB-1:0] sent_header_low;
  logic [CLASSES-1:0][DB-1:0] sent_data_low;
  logic [CLASSES-1:0][HB-1:0] sent_header_pair;
  logic [CLASSES-1:0][DB-1:0] sent_data_pair;
  logic [CLASSES-1:0][HB-1:0] sent_header_next;
  logic [CLASSES-1:0][DB-1:0] sent_data_next;
  logic [CLASSES-1:0][HB-1:0] sent_header_before;
  logic [CLASSES-1:0][DB-1:0] sent_data_before;
  logic [1:0] open_class;
  logic [8:0] open_credits;
  logic [1:0] open_class_before;
  logic [8:0] open_credits_before;
  logic [1:0] low_tlp_class;
  logic [8:0] low_tlp_credits;
  logic [1:0] high_tlp_class;
  logic [8:0] high_tlp_credits;
  logic low_discarded;
  logic high_discarded;

  // Register the controller limits at the outer edge
  always_ff @(posedge port_clk) begin
    limit_header[FC_POSTED] <= tx_fc_ph;
    limit_data[FC_POSTED] <= tx_fc_pd;
    limit_header[FC_NONPOSTED] <= tx_fc_nph;
    limit_data[FC_NONPOSTED] <= tx_fc_npd;
    limit_header[FC_COMPLETION] <= tx_fc_cplh;
    limit_data[FC_COMPLETION] <= tx_fc_cpld;
  end

  // Compare what is left under each limit with the head TLPs
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [1:0] need_header;
      logic [9:0] need_data;
      free_header[c] = limit_header[c] - sent_header[c];
      free_data[c] = limit_data[c] - sent_data[c];
      need_header = 2'(high_class == 2'(c));
      need_data = high_class == 2'(c) ? 10'(high_credits) : 10'd0;
      if (low_sop && low_class == 2'(c)) begin
        need_header = need_header + 2'd1;
        need_data = need_data + 10'(low_credits);
      end
      class_pair_ok[c] = free_header[c] >= HB'(need_header) && free_data[c] >= DB'(need_data);
    end
  end

  // Compare dwords with four per free credit, which is the same test without the rounding adder
  always_comb begin
    low_ok = 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      if (low_class == 2'(c)) begin
        low_ok = free_header[c] != '0 && {free_data[c], 2'b00} >= (DB + 2)'(low_dwords);
      end
    end
  end

  assign pair_ok = &class_pair_ok;

  // Add the head TLPs ahead of the decision, which then only selects
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic low_counts;
      logic high_counts;
      low_counts = low_sop && low_class == 2'(c);
      high_counts = high_sop && high_class == 2'(c);
      sent_header_low[c] = sent_header[c] + HB'(low_counts);
      sent_data_low[c] = sent_data[c] + (low_counts ? DB'(low_credits) : '0);
      sent_header_pair[c] = sent_header_low[c] + HB'(high_counts);
      sent_data_pair[c] = sent_data_low[c] + (high_counts ? DB'(high_credits) : '0);
    end
  end

  // Name the TLP that each half of the word ends
  always_comb begin
    low_tlp_class = low_sop ? low_class : open_class;
    low_tlp_credits = low_sop ? low_credits : open_credits;
    high_tlp_class = high_sop ? high_class : low_tlp_class;
    high_tlp_credits = high_sop ? high_credits : low_tlp_credits;
    low_discarded = dequeue != 2'd0 && low_eop && low_err;
    high_discarded = dequeue == 2'd2 && high_eop && high_err;
  end

  // Add the TLPs the word starts and take back those it ends with err
  // The link partner discards a TLP that ends with err, so it consumes no transmit credit.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic low_back;
      logic high_back;
      low_back = low_discarded && low_tlp_class == 2'(c);
      high_back = high_discarded && high_tlp_class == 2'(c);
      sent_header_next[c] = dequeue == 2'd2 ? sent_header_pair[c] : sent_header_low[c];
      sent_data_next[c] = dequeue == 2'd2 ? sent_data_pair[c] : sent_data_low[c];
      sent_header_next[c] = sent_header_next[c] - HB'(low_back) - HB'(high_back);
      sent_data_next[c] = sent_data_next[c] - (low_back ? DB'(low_tlp_credits) : '0)
                          - (high_back ? DB'(high_tlp_credits) : '0);
    end
  end

  // Count sent TLPs
  // A word withdrawn by a core reset never reached the link, so the counts and the open TLP
  // go back to what they were before it was loaded.
  always_ff @(posedge port_clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (port_side_port_reset) begin
        sent_header[c] <= '0;
        sent_data[c] <= '0;
      end else if (withdraw) begin
        sent_header[c] <= sent_header_before[c];
        sent_data[c] <= sent_data_before[c];
      end else if (close_now) begin
        if (open_class == 2'(c)) begin
          sent_header[c] <= sent_header[c] - 1'b1;
          sent_data[c] <= sent_data[c] - DB'(open_credits);
        end
      end else if (dequeue != 2'd0) begin
        sent_header[c] <= sent_header_next[c];
        sent_data[c] <= sent_data_next[c];
      end
    end
  end

  // Remember the last TLP started, which is the one left open
  always_ff @(posedge port_clk) begin
    if (withdraw) begin
      open_class <= open_class_before;
      open_credits <= open_credits_before;
    end else if (load_high_sop) begin
      open_class <= high_class;
      open_credits <= high_credits;
    end else if (load_low_sop) begin
      open_class <= low_class;
      open_credits <= low_credits;
    end
  end

  // Keep the state from before the word in the tx register
  always_ff @(posedge port_clk) begin
    if (dequeue != 2'd0) begin
      sent_header_before <= sent_header;
      sent_data_before <= sent_data;
      open_class_before <= open_class;
      open_credits_before <= open_credits;
    end
  end

  // Report room for the injected TLP
  // The top lets an injection start only once the staging FIFO holds no earlier injected TLP, so
  // the free counts then include every non-posted request and completion sent before it.
  always_ff @(posedge core_clk) begin
    if (logic_reset || port_reset) begin
      xbar_fc_free <= 1'b0;
    end else begin
      xbar_fc_free <= 1'b0;
      for (int c = 0; c < CLASSES; c++) begin
        if (inject_class == 2'(c)) begin
          xbar_fc_free <= free_header[c] != '0 && free_data[c] >= DB'(inject_credits);
        end
      end
    end
  end

endmodule
