// Fan-out arbiter, output heads and staging slot counts

module xbar_fanout_arbiter
  import xbar_pkg::*;
#(
  parameter int SEQ_BITS = 6
) (
  input logic clk,
  input logic rst_n,

  // Writer state of each buffer and the link and end-of-chunk fields of its chunks
  input logic [NUM_PORTS-1:0] open_valid,
  input logic [NUM_PORTS-1:0][CHUNK_BITS-1:0] open_chunk,
  input logic [NUM_PORTS-1:0][CHUNK_BITS-1:0] open_previous,
  input logic [NUM_PORTS-1:0] open_linked,
  input logic [NUM_PORTS-1:0][CHUNK_BITS-1:0] last_chunk,
  input logic [NUM_PORTS-1:0] tlp_open,
  input logic [NUM_PORTS-1:0][CHUNKS-1:0][CHUNK_BITS-1:0] table_next,
  input logic [NUM_PORTS-1:0][CHUNKS-1:0] table_eop,
  input logic [NUM_PORTS-1:0][CHUNKS-1:0][1:0] table_last,
  input logic [NUM_PORTS-1:0][CHUNKS-1:0] table_err,
  input logic [NUM_PORTS-1:0] table_write_valid,
  input logic [NUM_PORTS-1:0][CHUNK_BITS-1:0] table_write_chunk,
  input logic [NUM_PORTS-1:0] table_write_eop,
  input logic [NUM_PORTS-1:0][1:0] table_write_last,

  // One read per buffer
  output logic [NUM_PORTS-1:0] read_enable,
  output logic [NUM_PORTS-1:0][BEAT_ADDR_BITS-1:0] read_address,
  output logic [NUM_PORTS-1:0] read_last,
  output logic [NUM_PORTS-1:0][2:0] read_copies,

  // Copy-pointer queues
  input logic [NUM_PORTS-1:0] front_valid,
  input logic [NUM_PORTS-1:0][1:0] front_port,
  input logic [NUM_PORTS-1:0][CHUNK_BITS-1:0] front_chunk,
  input logic [NUM_PORTS-1:0][SEQ_BITS-1:0] front_seq,
  input logic [NUM_PORTS-1:0] front_eop,
  input logic [NUM_PORTS-1:0][1:0] front_last,
  input logic [NUM_PORTS-1:0][6:0] queue_count,
  input logic [NUM_PORTS-1:0][6:0] queue_count_next,
  output logic [NUM_PORTS-1:0] front_pop,

  // Management queue
  input logic mgmt_front_valid,
  input logic [1:0] mgmt_front_port,
  input logic [CHUNK_BITS-1:0] mgmt_front_chunk,
  input logic [NUM_PORTS-1:0][CHUNK_BITS-1:0] mgmt_port_chunk,
  input logic mgmt_queue_empty,
  output logic mgmt_front_pop,

  // Staging slots and transmit credits
  input logic [NUM_PORTS-1:0][1:0] slot_return,
  input logic mgmt_slot_return,
  input logic [NUM_PORTS-1:0] xbar_fc_free,

  // Injection
  input logic inject_valid,
  input logic [1:0] inject_dest,
  input logic inject_two_beats,
  output logic inject_started,
  output logic inject_done,

  // Port and management resets
  input logic [NUM_PORTS-1:0] drain_request,
  output logic [NUM_PORTS-1:0] drain_done,
  input logic mgmt_reset,
  output logic mgmt_drain_done,
  output logic [NUM_DESTS-1:0] drain_mask,

  // Crossbar control, registered with the read
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0] output_select,
  output logic [NUM_PORTS-1:0] mgmt_select,
  output logic inject_beat,
  output logic [NUM_PORTS-1:0] xbar_valid,
  output logic [NUM_PORTS-1:0] xbar_sop,
  output logic [NUM_PORTS-1:0] xbar_eop,
  output logic [NUM_PORTS-1:0] xbar_err,
  output logic mgmt_out_valid,
  output logic mgmt_out_sop,
  output logic mgmt_out_eop,
  output logic mgmt_out_err,
  output logic [1:0] mgmt_out_source
);

  localparam int POSITION_BITS = SEQ_BITS + 2;
  localparam int MGMT_COUNT_BITS = 3;

  // Output heads: the beat each output takes next
  logic [NUM_DESTS-1:0] head_valid;
  logic [NUM_DESTS-1:0][1:0] head_buffer;
  logic [NUM_DESTS-1:0][CHUNK_BITS-1:0] head_chunk;
  logic [NUM_DESTS-1:0][1:0] head_beat;
  logic [NUM_DESTS-1:0] head_sop;
  logic [NUM_PORTS-1:0][SEQ_BITS-1:0] head_seq;
  logic [NUM_DESTS-1:0] head_eligible;
  logic [NUM_DESTS-1:0] head_eop;
  logic [NUM_DESTS-1:0][1:0] head_last;

  // Staging slots and resets
  logic [NUM_PORTS-1:0][SLOT_COUNT_BITS-1:0] slot_count;
  logic [MGMT_COUNT_BITS-1:0] mgmt_slot_count;
  logic [NUM_PORTS-1:0] drain_active;
  logic mgmt_drain_active;
  logic [NUM_DESTS-1:0][1:0] drain_age;

  // Injection
  logic [NUM_PORTS-1:0] inject_active;
  logic [NUM_PORTS-1:0][SLOT_COUNT_BITS-1:0] inject_lead;
  logic inject_armed;
  logic [6:0] inject_ahead;
  logic inject_busy;
  logic inject_arrive;
  logic [NUM_PORTS-1:0] inject_ready;
  logic [NUM_PORTS-1:0] inject_first;
  logic [NUM_PORTS-1:0] inject_second;
  logic [NUM_PORTS-1:0] inject_finish;

  // Fields of each head's chunk and its state after each kind of move
  logic [NUM_DESTS-1:0][CHUNK_BITS-1:0] head_next;
  logic [NUM_DESTS-1:0] head_chunk_end;
  logic [NUM_DESTS-1:0] head_tlp_end;
  logic [NUM_DESTS-1:0] head_err;
  logic [NUM_DESTS-1:0] load;
  logic [NUM_DESTS-1:0] at_boundary;
  logic [NUM_DESTS-1:0][1:0] load_buffer;
  logic [NUM_DESTS-1:0][CHUNK_BITS-1:0] load_chunk;
  logic [NUM_DESTS-1:0] load_eop;
  logic [NUM_DESTS-1:0][1:0] load_last;
  logic [NUM_DESTS-1:0] next_table_eop;
  logic [NUM_DESTS-1:0][1:0] next_table_last;
  logic [NUM_DESTS-1:0] next_eop;
  logic [NUM_DESTS-1:0][1:0] next_last;
  logic [NUM_PORTS-1:0] mgmt_port_eop;
  logic [NUM_PORTS-1:0][1:0] mgmt_port_last;
  logic [NUM_DESTS-1:0] stay_eop;
  logic [NUM_DESTS-1:0][1:0] stay_last;
  logic [NUM_DESTS-1:0] eligible_stay;
  logic [NUM_DESTS-1:0] eligible_beat;
  logic [NUM_DESTS-1:0] eligible_chunk;

  // Arbitration
  logic [NUM_DESTS-1:0] can_take;
  logic [NUM_DESTS-1:0] head_ready;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] older;
  logic [NUM_DESTS-1:0][NUM_DESTS-1:0] same_beat;
  logic [NUM_PORTS-1:0][NUM_DESTS-1:0] candidate;
  logic [NUM_PORTS-1:0][NUM_DESTS-1:0] select;
  logic [NUM_PORTS-1:0][NUM_DESTS-1:0] served;
  logic [NUM_PORTS-1:0][CHUNK_BITS-1:0] read_chunk;
  logic [NUM_PORTS-1:0][1:0] read_beat;

  // Per output view of its read
  logic [NUM_DESTS-1:0] granted;
  logic [NUM_PORTS-1:0] idle;
  logic [NUM_PORTS-1:0] boundary;
  logic [NUM_PORTS-1:0] hold_for_inject;
  logic [NUM_PORTS-1:0] take_slot;
  logic [NUM_PORTS-1:0] send;
  logic mgmt_boundary;
  logic mgmt_send;

  // Find the outputs that can take their head beat now
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      can_take[o] = (slot_count[o] != '0) | (slot_return[o] != 2'd0) | drain_active[o];
    end
    can_take[MGMT_DEST] = (mgmt_slot_count != '0) | mgmt_slot_return | mgmt_drain_active;
  end

  // Find the end of the head's chunk and TLP from the registered end fields
  always_comb begin
    for (int o = 0; o < NUM_DESTS; o++) begin
      head_tlp_end[o] = head_eop[o] & (head_beat[o] == head_last[o]);
      head_chunk_end[o] = head_eop[o] ? (head_beat[o] == head_last[o]) : (head_beat[o] == 2'd3);
    end
  end

  // Look up the link and err of each head's chunk, and the end fields of the
  // chunk after it, from the head registers beside the pick. A port output
  // never reads its own buffer.
  always_comb begin
    for (int o = 0; o < NUM_DESTS; o++) begin
      head_next[o] = '0;
      head_err[o] = 1'b0;
      for (int b = 0; b < NUM_PORTS; b++) begin
        if ((o == MGMT_DEST || b != o) && head_buffer[o] == 2'(b)) begin
          head_next[o] = table_next[b][head_chunk[o]];
          head_err[o] = table_err[b][head_chunk[o]];
        end
      end
      next_table_eop[o] = 1'b0;
      next_table_last[o] = '0;
      for (int b = 0; b < NUM_PORTS; b++) begin
        if ((o == MGMT_DEST || b != o) && head_buffer[o] == 2'(b)) begin
          next_table_eop[o] = table_eop[b][table_next[b][head_chunk[o]]];
          next_table_last[o] = table_last[b][table_next[b][head_chunk[o]]];
        end
      end
    end
  end

  // Look up the first chunk at the head of each management queue, before the
  // round robin picks one
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      mgmt_port_eop[p] = table_eop[p][mgmt_port_chunk[p]];
      mgmt_port_last[p] = table_last[p][mgmt_port_chunk[p]];
    end
  end

  // Keep each head's end fields one cycle ahead. A TLP's first chunk brings
  // them in its queue entry (management looks them up), the next chunk's are
  // looked up, and a chunk that is still being written takes them from the
  // table write. That write lands at the same edge, so it also overrides the
  // lookup of the next chunk.
  always_comb begin
    load_eop = {mgmt_port_eop[mgmt_front_port], front_eop};
    load_last = {mgmt_port_last[mgmt_front_port], front_last};
    for (int o = 0; o < NUM_DESTS; o++) begin
      logic [1:0] b;
      b = head_buffer[o];
      next_eop[o] = next_table_eop[o];
      next_last[o] = next_table_last[o];
      if (table_write_valid[b] & (table_write_chunk[b] == head_next[o])) begin
        next_eop[o] = table_write_eop[b];
        next_last[o] = table_write_last[b];
      end
      stay_eop[o] = head_eop[o];
      stay_last[o] = head_last[o];
      if (table_write_valid[b] & (table_write_chunk[b] == head_chunk[o])) begin
        stay_eop[o] = table_write_eop[b];
        stay_last[o] = table_write_last[b];
      end
    end
  end

  // Work out each head's eligibility for the next cycle from the writer state
  // of this cycle, for every way the head can move, so that the grant only
  // selects one. A chunk is complete once the writer has left it, and the
  // link of a chunk exists once the writer has allocated past it. A new TLP
  // is always eligible, because its entry is pushed only after its first
  // chunk is complete and the chunk stays held while the entry waits.
  always_comb begin
    load = {mgmt_front_pop, front_pop};
    at_boundary = {mgmt_boundary, boundary};
    load_buffer = {mgmt_front_port, front_port};
    load_chunk = {mgmt_front_chunk, front_chunk};
    for (int o = 0; o < NUM_DESTS; o++) begin
      logic [1:0] b;
      logic open_here;
      logic last_here;
      logic successor_open;
      b = head_buffer[o];
      open_here = open_valid[b] & (open_chunk[b] == head_chunk[o]);
      last_here = tlp_open[b] & (last_chunk[b] == head_chunk[o]);
      successor_open = open_valid[b] & open_linked[b] & (open_previous[b] == head_chunk[o]);
      eligible_stay[o] = head_valid[o] & ~open_here & ~((head_beat[o] == 2'd3) & last_here);
      eligible_beat[o] = ~open_here & ~((head_beat[o] == 2'd2) & last_here);
      eligible_chunk[o] = ~successor_open;
    end
  end

  // Compare the ages of the port heads by chunk sequence and beat
  always_comb begin
    older = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int q = p + 1; q < NUM_PORTS; q++) begin
        logic [POSITION_BITS-1:0] difference;
        difference = {head_seq[p], head_beat[p]} - {head_seq[q], head_beat[q]};
        older[p][q] = difference[POSITION_BITS-1];
        older[q][p] = ~difference[POSITION_BITS-1] & (difference != '0);
      end
    end
  end

  // Mark heads that point at one beat
  always_comb begin
    for (int o = 0; o < NUM_DESTS; o++) begin
      for (int p = 0; p < NUM_DESTS; p++) begin
        same_beat[o][p] = (head_buffer[o] == head_buffer[p]) & (head_chunk[o] == head_chunk[p])
                          & (head_beat[o] == head_beat[p]);
      end
    end
  end

  // Pick one beat per buffer: management first, then the oldest port head
  always_comb begin
    for (int o = 0; o < NUM_DESTS; o++) begin
      head_ready[o] = head_eligible[o] & can_take[o];
    end
    for (int b = 0; b < NUM_PORTS; b++) begin
      logic [NUM_PORTS-1:0] winner;
      logic [NUM_PORTS-1:0] pick;
      for (int o = 0; o < NUM_DESTS; o++) begin
        candidate[b][o] = head_ready[o] & (head_buffer[o] == 2'(b)) & (o != b);
      end
      for (int o = 0; o < NUM_PORTS; o++) begin
        winner[o] = candidate[b][o];
        for (int q = 0; q < NUM_PORTS; q++) begin
          if (q != o && candidate[b][q] && older[q][o]) begin
            winner[o] = 1'b0;
          end
        end
      end
      pick = (winner != '0) ? winner : candidate[b][NUM_PORTS-1:0];
      select[b] = '0;
      if (candidate[b][MGMT_DEST]) begin
        select[b][MGMT_DEST] = 1'b1;
      end else begin
        for (int o = NUM_PORTS - 1; o >= 0; o--) begin
          if (pick[o]) begin
            select[b] = '0;
            select[b][o] = 1'b1;
          end
        end
      end
      read_chunk[b] = '0;
      read_beat[b] = '0;
      for (int o = 0; o < NUM_DESTS; o++) begin
        read_chunk[b] = read_chunk[b] | ({CHUNK_BITS{select[b][o]}} & head_chunk[o]);
        read_beat[b] = read_beat[b] | ({2{select[b][o]}} & head_beat[o]);
      end
      for (int o = 0; o < NUM_DESTS; o++) begin
        served[b][o] = candidate[b][o] & ((select[b] & same_beat[o]) != '0);
      end
    end
  end

  // Drive the reads and the copy count decrements
  always_comb begin
    for (int b = 0; b < NUM_PORTS; b++) begin
      read_enable[b] = candidate[b] != '0;
      read_address[b] = {read_chunk[b], read_beat[b]};
      read_last[b] = read_enable[b] & ((select[b] & head_chunk_end) != '0);
      read_copies[b] = '0;
      for (int o = 0; o < NUM_DESTS; o++) begin
        read_copies[b] = read_copies[b] + 3'(served[b][o]);
      end
    end
  end

  // Give each output its grant
  always_comb begin
    for (int o = 0; o < NUM_DESTS; o++) begin
      granted[o] = served[head_buffer[o]][o];
    end
  end

  // Decide injection: only at a TLP boundary of its output, with its credits
  // free, after every entry queued ahead of it has left, and once the staging
  // FIFO has sent the previous injected TLP, whose credits the partition counts
  // only when it leaves
  assign inject_busy = (inject_active != '0) | inject_started | inject_done;
  assign inject_arrive = inject_valid & ~inject_armed & ~inject_busy;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      inject_ready[o] = inject_valid & inject_armed & ~inject_busy & (inject_dest == 2'(o))
                        & (inject_ahead == '0) & xbar_fc_free[o] & (inject_lead[o] == '0)
                        & ~drain_active[o] & ~mgmt_reset;
      idle[o] = ~head_valid[o] & ~inject_active[o];
      inject_first[o] = idle[o] & inject_ready[o] & can_take[o];
      inject_second[o] = inject_active[o] & can_take[o];
      inject_finish[o] = (inject_first[o] & ~inject_two_beats) | inject_second[o];
      boundary[o] = (idle[o] & ~inject_first[o]) | (granted[o] & head_tlp_end[o]) | inject_finish[o];
      hold_for_inject[o] = inject_ready[o] & ~inject_first[o];
      front_pop[o] = boundary[o] & front_valid[o] & ~hold_for_inject[o];
      take_slot[o] = granted[o] | inject_first[o] | inject_second[o];
      send[o] = take_slot[o] & ~drain_active[o];
    end
  end

  assign mgmt_boundary = ~head_valid[MGMT_DEST] | (granted[MGMT_DEST] & head_tlp_end[MGMT_DEST]);
  assign mgmt_front_pop = mgmt_boundary & mgmt_front_valid;
  assign mgmt_send = granted[MGMT_DEST] & ~mgmt_drain_active;

  // Advance the port heads: next beat, next chunk, or next TLP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      head_buffer <= '0;
      head_chunk <= '0;
      head_beat <= '0;
      head_sop <= '0;
      head_seq <= '0;
      head_eligible <= '0;
      head_eop <= '0;
      head_last <= '0;
      inject_active <= '0;
    end else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (front_pop[o]) begin
          head_valid[o] <= 1'b1;
          head_buffer[o] <= front_port[o];
          head_chunk[o] <= front_chunk[o];
          head_beat[o] <= '0;
          head_sop[o] <= 1'b1;
          head_seq[o] <= front_seq[o];
        end else if (boundary[o]) begin
          head_valid[o] <= 1'b0;
        end else if (granted[o]) begin
          head_sop[o] <= 1'b0;
          if (head_chunk_end[o]) begin
            head_chunk[o] <= head_next[o];
            head_beat[o] <= '0;
            head_seq[o] <= head_seq[o] + SEQ_BITS'(1);
          end else begin
            head_beat[o] <= head_beat[o] + 2'd1;
          end
        end
        if (inject_first[o] & inject_two_beats) begin
          inject_active[o] <= 1'b1;
        end else if (inject_second[o]) begin
          inject_active[o] <= 1'b0;
        end
      end
      if (mgmt_front_pop) begin
        head_valid[MGMT_DEST] <= 1'b1;
        head_buffer[MGMT_DEST] <= mgmt_front_port;
        head_chunk[MGMT_DEST] <= mgmt_front_chunk;
        head_beat[MGMT_DEST] <= '0;
        head_sop[MGMT_DEST] <= 1'b1;
      end else if (mgmt_boundary) begin
        head_valid[MGMT_DEST] <= 1'b0;
      end else if (granted[MGMT_DEST]) begin
        head_sop[MGMT_DEST] <= 1'b0;
        if (head_chunk_end[MGMT_DEST]) begin
          head_chunk[MGMT_DEST] <= head_next[MGMT_DEST];
          head_beat[MGMT_DEST] <= '0;
        end else begin
          head_beat[MGMT_DEST] <= head_beat[MGMT_DEST] + 2'd1;
        end
      end
      for (int o = 0; o < NUM_DESTS; o++) begin
        if (load[o]) begin
          head_eligible[o] <= 1'b1;
        end else if (at_boundary[o]) begin
          head_eligible[o] <= 1'b0;
        end else if (granted[o]) begin
          head_eligible[o] <= head_chunk_end[o] ? eligible_chunk[o] : eligible_beat[o];
        end else begin
          head_eligible[o] <= eligible_stay[o];
        end
        if (load[o]) begin
          head_eop[o] <= load_eop[o];
          head_last[o] <= load_last[o];
        end else if (granted[o] & head_chunk_end[o]) begin
          head_eop[o] <= next_eop[o];
          head_last[o] <= next_last[o];
        end else begin
          head_eop[o] <= stay_eop[o];
          head_last[o] <= stay_last[o];
        end
      end
    end
  end

  // Count the staging beats up to the last injected one until they have left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_lead <= '0;
    end else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (drain_active[o]) begin
          inject_lead[o] <= '0;
        end else if (inject_finish[o]) begin
          inject_lead[o] <= SLOT_COUNT_BITS'(EGRESS_STAGING_DEPTH) - slot_count[o] + SLOT_COUNT_BITS'(take_slot[o])
                            - SLOT_COUNT_BITS'(slot_return[o]);
        end else if (inject_lead[o] > SLOT_COUNT_BITS'(slot_return[o])) begin
          inject_lead[o] <= inject_lead[o] - SLOT_COUNT_BITS'(slot_return[o]);
        end else begin
          inject_lead[o] <= '0;
        end
      end
    end
  end

  // Count staging slots; a drained output is reloaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '{default: SLOT_COUNT_BITS'(EGRESS_STAGING_DEPTH)};
      mgmt_slot_count <= MGMT_COUNT_BITS'(MGMT_STAGING_DEPTH);
    end else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (drain_active[o]) begin
          slot_count[o] <= SLOT_COUNT_BITS'(EGRESS_STAGING_DEPTH);
        end else begin
          slot_count[o] <= slot_count[o] - SLOT_COUNT_BITS'(take_slot[o]) + SLOT_COUNT_BITS'(slot_return[o]);
        end
      end
      if (mgmt_drain_active) begin
        mgmt_slot_count <= MGMT_COUNT_BITS'(MGMT_STAGING_DEPTH);
      end else begin
        mgmt_slot_count <= mgmt_slot_count - MGMT_COUNT_BITS'(granted[MGMT_DEST])
                           + MGMT_COUNT_BITS'(mgmt_slot_return);
      end
    end
  end

  // Register the crossbar selects and beat flags with the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_select <= '0;
      xbar_valid <= '0;
      xbar_sop <= '0;
      xbar_eop <= '0;
      xbar_err <= '0;
      inject_beat <= 1'b0;
      mgmt_select <= '0;
      mgmt_out_valid <= 1'b0;
      mgmt_out_sop <= 1'b0;
      mgmt_out_eop <= 1'b0;
      mgmt_out_err <= 1'b0;
      mgmt_out_source <= '0;
    end else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        output_select[o] <= '0;
        if (send[o] & granted[o]) begin
          output_select[o][head_buffer[o]] <= 1'b1;
        end
        if (send[o] & ~granted[o]) begin
          output_select[o][o] <= 1'b1;
        end
        xbar_valid[o] <= send[o];
        xbar_sop[o] <= send[o] & (granted[o] ? head_sop[o] : inject_first[o]);
        xbar_eop[o] <= send[o] & (granted[o] ? head_tlp_end[o] : inject_finish[o]);
        xbar_err[o] <= send[o] & granted[o] & head_tlp_end[o] & head_err[o];
      end
      inject_beat <= inject_second != '0;
      mgmt_select <= '0;
      if (mgmt_send) begin
        mgmt_select[head_buffer[MGMT_DEST]] <= 1'b1;
      end
      mgmt_out_valid <= mgmt_send;
      mgmt_out_sop <= mgmt_send & head_sop[MGMT_DEST];
      mgmt_out_eop <= mgmt_send & head_tlp_end[MGMT_DEST];
      mgmt_out_err <= mgmt_send & head_tlp_end[MGMT_DEST] & head_err[MGMT_DEST];
      mgmt_out_source <= head_buffer[MGMT_DEST];
    end
  end

  // Record the queue depth ahead of an arriving injection, then count it down
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
      inject_ahead <= '0;
      inject_started <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      if (inject_arrive) begin
        inject_armed <= 1'b1;
        inject_ahead <= queue_count_next[inject_dest];
      end else if (!inject_valid || inject_done) begin
        inject_armed <= 1'b0;
      end else if (front_pop[inject_dest] && inject_ahead != '0) begin
        inject_ahead <= inject_ahead - 7'd1;
      end
      if (inject_done) begin
        inject_started <= 1'b0;
      end else if (inject_first != '0) begin
        inject_started <= 1'b1;
      end
      inject_done <= inject_finish != '0;
    end
  end

  // Drain an output in reset: its reads go on unsent until its queue is empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= '0;
      mgmt_drain_active <= 1'b0;
      drain_age <= '0;
      drain_done <= '0;
      mgmt_drain_done <= 1'b0;
    end else begin
      drain_active <= drain_request;
      mgmt_drain_active <= mgmt_reset;
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (!drain_active[o]) begin
          drain_age[o] <= '0;
        end else if (drain_age[o] != 2'd3) begin
          drain_age[o] <= drain_age[o] + 2'd1;
        end
        drain_done[o] <= drain_active[o] & drain_request[o] & drain_age[o][1] & (queue_count[o] == '0) & idle[o];
      end
      if (!mgmt_drain_active) begin
        drain_age[MGMT_DEST] <= '0;
      end else if (drain_age[MGMT_DEST] != 2'd3) begin
        drain_age[MGMT_DEST] <= drain_age[MGMT_DEST] + 2'd1;
      end
      mgmt_drain_done <= mgmt_drain_active & mgmt_reset & drain_age[MGMT_DEST][1] & mgmt_queue_empty
                         & ~head_valid[MGMT_DEST];
    end
  end

  assign drain_mask = {mgmt_drain_active, drain_active};

  // Checks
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

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_check
    slot_count_bound : assert property (@(posedge clk) disable iff (reset_cycles !== 2'd3 || rst_n !== 1'b1)
      $past(1'b1) |-> slot_count[o] <= SLOT_COUNT_BITS'(EGRESS_STAGING_DEPTH));
    inject_lead_bound : assert property (@(posedge clk) disable iff (reset_cycles !== 2'd3 || rst_n !== 1'b1)
      $past(1'b1) |-> inject_lead[o] <= SLOT_COUNT_BITS'(EGRESS_STAGING_DEPTH) - slot_count[o]);
    grant_has_slot : assert property (@(posedge clk) disable iff (reset_cycles !== 2'd3 || rst_n !== 1'b1)
      $past(1'b1) |-> !take_slot[o] || can_take[o]);
    front_pop_has_entry : assert property (@(posedge clk) disable iff (reset_cycles !== 2'd3 || rst_n !== 1'b1)
      $past(1'b1) |-> !front_pop[o] || front_valid[o]);
  end
  for (genvar o = 0; o < NUM_DESTS; o++) begin : g_load_check
    load_chunk_complete : assert property (@(posedge clk) disable iff (reset_cycles !== 2'd3 || rst_n !== 1'b1)
      $past(1'b1) |-> !load[o] || !(open_valid[load_buffer[o]] && open_chunk[load_buffer[o]] == load_chunk[o]));
  end
  mgmt_slot_count_bound : assert property (@(posedge clk) disable iff (reset_cycles !== 2'd3 || rst_n !== 1'b1)
    $past(1'b1) |-> mgmt_slot_count <= MGMT_COUNT_BITS'(MGMT_STAGING_DEPTH));
  one_injection : assert property (@(posedge clk) disable iff (reset_cycles !== 2'd3 || rst_n !== 1'b1)
    $past(1'b1) |-> ((inject_first | inject_second) & ((inject_first | inject_second) - 4'd1)) == '0);
`endif

endmodule
