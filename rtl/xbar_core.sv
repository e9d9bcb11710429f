// Crossbar data path core

module xbar_core
  import xbar_pkg::*;
(
  // Clock, reset and scan
  input logic core_clk,
  input logic rst_n,
  // Scan is stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input logic scan_en,
  input logic scan_mode,
  /* verilator lint_on UNUSEDSIGNAL */

  // Beats and route from the partitions
  input logic [NUM_PORTS-1:0] buf_valid,
  input logic [NUM_PORTS-1:0][BEAT_BITS-1:0] buf_data,
  input logic [NUM_PORTS-1:0] buf_sop,
  input logic [NUM_PORTS-1:0] buf_eop,
  input logic [NUM_PORTS-1:0] buf_err,
  input logic [NUM_PORTS-1:0][1:0] buf_fc_class,
  input logic [NUM_PORTS-1:0] buf_fc_header,
  input logic [NUM_PORTS-1:0][4:0] buf_fc_data,
  input logic [NUM_PORTS-1:0] route_valid,
  input logic [NUM_PORTS-1:0][NUM_DESTS-1:0] route_dest,

  // Chunk releases to the partitions
  output logic [NUM_PORTS-1:0] free_valid,
  output logic [NUM_PORTS-1:0][1:0] free_class,
  output logic [NUM_PORTS-1:0] free_header,
  output logic [NUM_PORTS-1:0][4:0] free_data,

  // Beats to the partitions
  output logic [NUM_PORTS-1:0] xbar_valid,
  output logic [NUM_PORTS-1:0][BEAT_BITS-1:0] xbar_data,
  output logic [NUM_PORTS-1:0] xbar_sop,
  output logic [NUM_PORTS-1:0] xbar_eop,
  output logic [NUM_PORTS-1:0] xbar_err,
  input logic [NUM_PORTS-1:0][1:0] slot_return,
  input logic [NUM_PORTS-1:0] xbar_fc_free,

  // Port reset handshake
  input logic [NUM_PORTS-1:0] drain_request,
  output logic [NUM_PORTS-1:0] drain_done,

  // Beats to the management stream
  output logic mgmt_out_valid,
  output logic [BEAT_BITS-1:0] mgmt_out_data,
  output logic mgmt_out_sop,
  output logic mgmt_out_eop,
  output logic mgmt_out_err,
  output logic [1:0] mgmt_out_source,
  input logic mgmt_slot_return,

  // Injection from the management stream
  input logic inject_valid,
  input logic [1:0] inject_dest,
  input logic inject_two_beats,
  input logic [MGMT_INJECT_BEATS-1:0][BEAT_BITS-1:0] inject_data,
  output logic inject_started,
  output logic inject_done,

  // Management reset handshake
  input logic mgmt_reset,
  output logic mgmt_drain_done,

  // Status
  output logic [NUM_PORTS-1:0][5:0] chunks_held
);

  // Chunk sequence numbers that order the heads of one buffer
  localparam int SEQ_BITS = 6;

  // Writer state and commits
  logic [NUM_PORTS-1:0] write_enable;
  logic [NUM_PORTS-1:0][BEAT_ADDR_BITS-1:0] write_address;
  logic [NUM_PORTS-1:0] open_valid;
  logic [NUM_PORTS-1:0][CHUNK_BITS-1:0] open_chunk;
  logic [NUM_PORTS-1:0][CHUNK_BITS-1:0] open_previous;
  logic [NUM_PORTS-1:0] open_linked;
  logic [NUM_PORTS-1:0][CHUNK_BITS-1:0] last_chunk;
  logic [NUM_PORTS-1:0] tlp_open;
  logic [NUM_PORTS-1:0][CHUNKS-1:0][CHUNK_BITS-1:0] table_next;
  logic [NUM_PORTS-1:0][CHUNKS-1:0] table_eop;
  logic [NUM_PORTS-1:0][CHUNKS-1:0][1:0] table_last;
  logic [NUM_PORTS-1:0][CHUNKS-1:0] table_err;
  logic [NUM_PORTS-1:0] table_write_valid;
  logic [NUM_PORTS-1:0][CHUNK_BITS-1:0] table_write_chunk;
  logic [NUM_PORTS-1:0] table_write_eop;
  logic [NUM_PORTS-1:0][1:0] table_write_last;
  logic [NUM_PORTS-1:0] commit_valid;
  logic [NUM_PORTS-1:0][CHUNK_BITS-1:0] commit_chunk;
  logic [NUM_PORTS-1:0][SEQ_BITS-1:0] commit_seq;
  logic [NUM_PORTS-1:0][NUM_DESTS-1:0] commit_dest;
  logic [NUM_DESTS-1:0] drain_mask;

  // Reads
  logic [NUM_PORTS-1:0] read_enable;
  logic [NUM_PORTS-1:0][BEAT_ADDR_BITS-1:0] read_address;
  logic [NUM_PORTS-1:0] read_last;
  logic [NUM_PORTS-1:0][2:0] read_copies;
  logic [NUM_PORTS-1:0][BEAT_BITS-1:0] read_data;

  // Queues
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] queue_push;
  logic [NUM_PORTS-1:0] front_valid;
  logic [NUM_PORTS-1:0][1:0] front_port;
  logic [NUM_PORTS-1:0][CHUNK_BITS-1:0] front_chunk;
  logic [NUM_PORTS-1:0][SEQ_BITS-1:0] front_seq;
  logic [NUM_PORTS-1:0] front_eop;
  logic [NUM_PORTS-1:0][1:0] front_last;
  logic [NUM_PORTS-1:0][6:0] queue_count;
  logic [NUM_PORTS-1:0][6:0] queue_count_next;
  logic [NUM_PORTS-1:0] front_pop;
  logic [NUM_PORTS-1:0] mgmt_push;
  logic mgmt_front_valid;
  logic [1:0] mgmt_front_port;
  logic [CHUNK_BITS-1:0] mgmt_front_chunk;
  logic [NUM_PORTS-1:0][CHUNK_BITS-1:0] mgmt_port_chunk;
  logic mgmt_front_pop;
  logic mgmt_queue_empty;

  // Crossbar control
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] output_select;
  logic [NUM_PORTS-1:0] mgmt_select;
  logic inject_beat;

  // Ingress side of each port
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_ingress
    xbar_chunk_allocator #(
      .SEQ_BITS(SEQ_BITS)
    ) u_allocator (
      .clk(core_clk),
      .rst_n(rst_n),
      .buf_valid(buf_valid[p]),
      .buf_sop(buf_sop[p]),
      .buf_eop(buf_eop[p]),
      .buf_err(buf_err[p]),
      .buf_fc_class(buf_fc_class[p]),
      .buf_fc_header(buf_fc_header[p]),
      .buf_fc_data(buf_fc_data[p]),
      .route_valid(route_valid[p]),
      .route_dest(route_dest[p]),
      .drain_mask(drain_mask),
      .write_enable(write_enable[p]),
      .write_address(write_address[p]),
      .writer_open_valid(open_valid[p]),
      .writer_open_chunk(open_chunk[p]),
      .writer_open_previous(open_previous[p]),
      .writer_open_linked(open_linked[p]),
      .writer_last_chunk(last_chunk[p]),
      .writer_tlp_open(tlp_open[p]),
      .table_next(table_next[p]),
      .table_eop(table_eop[p]),
      .table_last(table_last[p]),
      .table_err(table_err[p]),
      .table_write_valid(table_write_valid[p]),
      .table_write_chunk(table_write_chunk[p]),
      .table_write_eop(table_write_eop[p]),
      .table_write_last(table_write_last[p]),
      .commit_valid(commit_valid[p]),
      .commit_chunk(commit_chunk[p]),
      .commit_seq(commit_seq[p]),
      .commit_dest(commit_dest[p]),
      .read_valid(read_enable[p]),
      .read_chunk(read_address[p][BEAT_ADDR_BITS-1:2]),
      .read_last(read_last[p]),
      .read_copies(read_copies[p]),
      .free_valid(free_valid[p]),
      .free_class(free_class[p]),
      .free_header(free_header[p]),
      .free_data(free_data[p]),
      .chunks_held(chunks_held[p])
    );

    xbar_buffer u_buffer (
      .clk(core_clk),
      .write_enable(write_enable[p]),
      .write_address(write_address[p]),
      .write_data(buf_data[p]),
      .read_enable(read_enable[p]),
      .read_address(read_address[p]),
      .read_data(read_data[p])
    );
  end

  // Route each commit to the queues of its destinations; the ingress port's
  // own slot never fills because its bit is always clear
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int s = 0; s < NUM_PORTS; s++) begin
        queue_push[o][s] = commit_valid[s] & commit_dest[s][o] & (s != o);
      end
    end
    for (int s = 0; s < NUM_PORTS; s++) begin
      mgmt_push[s] = commit_valid[s] & commit_dest[s][MGMT_DEST];
    end
  end

  // Egress queues of each port. A commit comes in the cycle in which the
  // allocator holds the first chunk's end fields for its table write, so the
  // entry takes them from there.
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_egress
    xbar_copy_queue #(
      .SEQ_BITS(SEQ_BITS)
    ) u_queue (
      .clk(core_clk),
      .rst_n(rst_n),
      .push_valid(queue_push[o]),
      .push_chunk(commit_chunk),
      .push_seq(commit_seq),
      .push_eop(table_write_eop),
      .push_last(table_write_last),
      .front_valid(front_valid[o]),
      .front_port(front_port[o]),
      .front_chunk(front_chunk[o]),
      .front_seq(front_seq[o]),
      .front_eop(front_eop[o]),
      .front_last(front_last[o]),
      .pop(front_pop[o]),
      .entry_count(queue_count[o]),
      .entry_count_next(queue_count_next[o])
    );
  end

  xbar_mgmt_queue u_mgmt_queue (
    .clk(core_clk),
    .rst_n(rst_n),
    .push_valid(mgmt_push),
    .push_chunk(commit_chunk),
    .front_valid(mgmt_front_valid),
    .front_port(mgmt_front_port),
    .front_chunk(mgmt_front_chunk),
    .port_chunk(mgmt_port_chunk),
    .pop(mgmt_front_pop),
    .empty(mgmt_queue_empty)
  );

  xbar_fanout_arbiter #(
    .SEQ_BITS(SEQ_BITS)
  ) u_arbiter (
    .clk(core_clk),
    .rst_n(rst_n),
    .open_valid(open_valid),
    .open_chunk(open_chunk),
    .open_previous(open_previous),
    .open_linked(open_linked),
    .last_chunk(last_chunk),
    .tlp_open(tlp_open),
    .table_next(table_next),
    .table_eop(table_eop),
    .table_last(table_last),
    .table_err(table_err),
    .table_write_valid(table_write_valid),
    .table_write_chunk(table_write_chunk),
    .table_write_eop(table_write_eop),
    .table_write_last(table_write_last),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_last(read_last),
    .read_copies(read_copies),
    .front_valid(front_valid),
    .front_port(front_port),
    .front_chunk(front_chunk),
    .front_seq(front_seq),
    .front_eop(front_eop),
    .front_last(front_last),
    .queue_count(queue_count),
    .queue_count_next(queue_count_next),
    .front_pop(front_pop),
    .mgmt_front_valid(mgmt_front_valid),
    .mgmt_front_port(mgmt_front_port),
    .mgmt_front_chunk(mgmt_front_chunk),
    .mgmt_port_chunk(mgmt_port_chunk),
    .mgmt_queue_empty(mgmt_queue_empty),
    .mgmt_front_pop(mgmt_front_pop),
    .slot_return(slot_return),
    .mgmt_slot_return(mgmt_slot_return),
    .xbar_fc_free(xbar_fc_free),
    .inject_valid(inject_valid),
    .inject_dest(inject_dest),
    .inject_two_beats(inject_two_beats),
    .inject_started(inject_started),
    .inject_done(inject_done),
    .drain_request(drain_request),
    .drain_done(drain_done),
    .mgmt_reset(mgmt_reset),
    .mgmt_drain_done(mgmt_drain_done),
    .drain_mask(drain_mask),
    .output_select(output_select),
    .mgmt_select(mgmt_select),
    .inject_beat(inject_beat),
    .xbar_valid(xbar_valid),
    .xbar_sop(xbar_sop),
    .xbar_eop(xbar_eop),
    .xbar_err(xbar_err),
    .mgmt_out_valid(mgmt_out_valid),
    .mgmt_out_sop(mgmt_out_sop),
    .mgmt_out_eop(mgmt_out_eop),
    .mgmt_out_err(mgmt_out_err),
    .mgmt_out_source(mgmt_out_source)
  );

  xbar_crossbar u_crossbar (
    .buffer_data(read_data),
    .inject_data(inject_data),
    .inject_beat(inject_beat),
    .output_select(output_select),
    .mgmt_select(mgmt_select),
    .output_data(xbar_data),
    .mgmt_data(mgmt_out_data)
  );

endmodule
