// Crossbar top level

module xbar_top
  import xbar_pkg::*;
(
  // Clock, reset and scan
  input logic core_clk,
  input logic core_rst_n,
  input logic scan_en,
  input logic scan_mode,
  input logic [39:0] scan_in,
  output logic [39:0] scan_out,

  // AXI4-Lite slave, cfg_clk
  output logic cfg_clk,
  input logic axil_aresetn,
  input logic axil_awvalid,
  output logic axil_awready,
  input logic [11:0] axil_awaddr,
  input logic [2:0] axil_awprot,
  input logic axil_wvalid,
  output logic axil_wready,
  input logic [31:0] axil_wdata,
  input logic [3:0] axil_wstrb,
  output logic axil_bvalid,
  input logic axil_bready,
  output logic [1:0] axil_bresp,
  input logic axil_arvalid,
  output logic axil_arready,
  input logic [11:0] axil_araddr,
  input logic [2:0] axil_arprot,
  output logic axil_rvalid,
  input logic axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0] axil_rresp,

  // Management stream, mgmt_clk
  output logic mgmt_clk,
  input logic mgmt_rst_n,
  input logic mgmt_rx_valid,
  output logic mgmt_rx_ready,
  input logic [MGMT_BITS-1:0] mgmt_rx_data,
  input logic mgmt_rx_sop,
  input logic mgmt_rx_eop,
  input logic [1:0] mgmt_rx_dest,
  output logic mgmt_tx_valid,
  input logic mgmt_tx_ready,
  output logic [MGMT_BITS-1:0] mgmt_tx_data,
  output logic mgmt_tx_sop,
  output logic mgmt_tx_eop,
  output logic mgmt_tx_err,
  output logic [1:0] mgmt_tx_source,

  // Controller 0, port_clk
  output logic p0_port_clk,
  input logic p0_rst_n,
  input logic p0_rx_valid,
  output logic p0_rx_ready,
  input logic [WORD_BITS-1:0] p0_rx_data,
  input logic [1:0] p0_rx_sop,
  input logic [1:0] p0_rx_eop,
  input logic [1:0] p0_rx_err,
  output logic p0_tx_valid,
  input logic p0_tx_ready,
  output logic [WORD_BITS-1:0] p0_tx_data,
  output logic [1:0] p0_tx_sop,
  output logic [1:0] p0_tx_eop,
  output logic [1:0] p0_tx_err,
  output logic [HEADER_CREDIT_BITS-1:0] p0_rx_fc_ph,
  output logic [DATA_CREDIT_BITS-1:0] p0_rx_fc_pd,
  output logic [HEADER_CREDIT_BITS-1:0] p0_rx_fc_nph,
  output logic [DATA_CREDIT_BITS-1:0] p0_rx_fc_npd,
  output logic [HEADER_CREDIT_BITS-1:0] p0_rx_fc_cplh,
  output logic [DATA_CREDIT_BITS-1:0] p0_rx_fc_cpld,
  input logic [HEADER_CREDIT_BITS-1:0] p0_tx_fc_ph,
  input logic [DATA_CREDIT_BITS-1:0] p0_tx_fc_pd,
  input logic [HEADER_CREDIT_BITS-1:0] p0_tx_fc_nph,
  input logic [DATA_CREDIT_BITS-1:0] p0_tx_fc_npd,
  input logic [HEADER_CREDIT_BITS-1:0] p0_tx_fc_cplh,
  input logic [DATA_CREDIT_BITS-1:0] p0_tx_fc_cpld,

  // Controller 1, port_clk
  output logic p1_port_clk,
  input logic p1_rst_n,
  input logic p1_rx_valid,
  output logic p1_rx_ready,
  input logic [WORD_BITS-1:0] p1_rx_data,
  input logic [1:0] p1_rx_sop,
  input logic [1:0] p1_rx_eop,
  input logic [1:0] p1_rx_err,
  output logic p1_tx_valid,
  input logic p1_tx_ready,
  output logic [WORD_BITS-1:0] p1_tx_data,
  output logic [1:0] p1_tx_sop,
  output logic [1:0] p1_tx_eop,
  output logic [1:0] p1_tx_err,
  output logic [HEADER_CREDIT_BITS-1:0] p1_rx_fc_ph,
  output logic [DATA_CREDIT_BITS-1:0] p1_rx_fc_pd,
  output logic [HEADER_CREDIT_BITS-1:0] p1_rx_fc_nph,
  output logic [DATA_CREDIT_BITS-1:0] p1_rx_fc_npd,
  output logic [HEADER_CREDIT_BITS-1:0] p1_rx_fc_cplh,
  output logic [DATA_CREDIT_BITS-1:0] p1_rx_fc_cpld,
  input logic [HEADER_CREDIT_BITS-1:0] p1_tx_fc_ph,
  input logic [DATA_CREDIT_BITS-1:0] p1_tx_fc_pd,
  input logic [HEADER_CREDIT_BITS-1:0] p1_tx_fc_nph,
  input logic [DATA_CREDIT_BITS-1:0] p1_tx_fc_npd,
  input logic [HEADER_CREDIT_BITS-1:0] p1_tx_fc_cplh,
  input logic [DATA_CREDIT_BITS-1:0] p1_tx_fc_cpld,

  // Controller 2, port_clk
  output logic p2_port_clk,
  input logic p2_rst_n,
  input logic p2_rx_valid,
  output logic p2_rx_ready,
  input logic [WORD_BITS-1:0] p2_rx_data,
  input logic [1:0] p2_rx_sop,
  input logic [1:0] p2_rx_eop,
  input logic [1:0] p2_rx_err,
  output logic p2_tx_valid,
  input logic p2_tx_ready,
  output logic [WORD_BITS-1:0] p2_tx_data,
  output logic [1:0] p2_tx_sop,
  output logic [1:0] p2_tx_eop,
  output logic [1:0] p2_tx_err,
  output logic [HEADER_CREDIT_BITS-1:0] p2_rx_fc_ph,
  output logic [DATA_CREDIT_BITS-1:0] p2_rx_fc_pd,
  output logic [HEADER_CREDIT_BITS-1:0] p2_rx_fc_nph,
  output logic [DATA_CREDIT_BITS-1:0] p2_rx_fc_npd,
  output logic [HEADER_CREDIT_BITS-1:0] p2_rx_fc_cplh,
  output logic [DATA_CREDIT_BITS-1:0] p2_rx_fc_cpld,
  input logic [HEADER_CREDIT_BITS-1:0] p2_tx_fc_ph,
  input logic [DATA_CREDIT_BITS-1:0] p2_tx_fc_pd,
  input logic [HEADER_CREDIT_BITS-1:0] p2_tx_fc_nph,
  input logic [DATA_CREDIT_BITS-1:0] p2_tx_fc_npd,
  input logic [HEADER_CREDIT_BITS-1:0] p2_tx_fc_cplh,
  input logic [DATA_CREDIT_BITS-1:0] p2_tx_fc_cpld,

  // Controller 3, port_clk
  output logic p3_port_clk,
  input logic p3_rst_n,
  input logic p3_rx_valid,
  output logic p3_rx_ready,
  input logic [WORD_BITS-1:0] p3_rx_data,
  input logic [1:0] p3_rx_sop,
  input logic [1:0] p3_rx_eop,
  input logic [1:0] p3_rx_err,
  output logic p3_tx_valid,
  input logic p3_tx_ready,
  output logic [WORD_BITS-1:0] p3_tx_data,
  output logic [1:0] p3_tx_sop,
  output logic [1:0] p3_tx_eop,
  output logic [1:0] p3_tx_err,
  output logic [HEADER_CREDIT_BITS-1:0] p3_rx_fc_ph,
  output logic [DATA_CREDIT_BITS-1:0] p3_rx_fc_pd,
  output logic [HEADER_CREDIT_BITS-1:0] p3_rx_fc_nph,
  output logic [DATA_CREDIT_BITS-1:0] p3_rx_fc_npd,
  output logic [HEADER_CREDIT_BITS-1:0] p3_rx_fc_cplh,
  output logic [DATA_CREDIT_BITS-1:0] p3_rx_fc_cpld,
  input logic [HEADER_CREDIT_BITS-1:0] p3_tx_fc_ph,
  input logic [DATA_CREDIT_BITS-1:0] p3_tx_fc_pd,
  input logic [HEADER_CREDIT_BITS-1:0] p3_tx_fc_nph,
  input logic [DATA_CREDIT_BITS-1:0] p3_tx_fc_npd,
  input logic [HEADER_CREDIT_BITS-1:0] p3_tx_fc_cplh,
  input logic [DATA_CREDIT_BITS-1:0] p3_tx_fc_cpld
);

  // Partition and core buses
  logic [NUM_PORTS-1:0] buf_valid;
  logic [NUM_PORTS-1:0][BEAT_BITS-1:0] buf_data;
  logic [NUM_PORTS-1:0] buf_sop;
  logic [NUM_PORTS-1:0] buf_eop;
  logic [NUM_PORTS-1:0] buf_err;
  logic [NUM_PORTS-1:0][1:0] buf_fc_class;
  logic [NUM_PORTS-1:0] buf_fc_header;
  logic [NUM_PORTS-1:0][4:0] buf_fc_data;
  logic [NUM_PORTS-1:0] route_valid;
  logic [NUM_PORTS-1:0][NUM_DESTS-1:0] route_dest;
  logic [NUM_PORTS-1:0] free_valid;
  logic [NUM_PORTS-1:0][1:0] free_class;
  logic [NUM_PORTS-1:0] free_header;
  logic [NUM_PORTS-1:0][4:0] free_data;
  logic [NUM_PORTS-1:0] xbar_valid;
  logic [NUM_PORTS-1:0][BEAT_BITS-1:0] xbar_data;
  logic [NUM_PORTS-1:0] xbar_sop;
  logic [NUM_PORTS-1:0] xbar_eop;
  logic [NUM_PORTS-1:0] xbar_err;
  logic [NUM_PORTS-1:0][1:0] slot_return;
  logic [NUM_PORTS-1:0] xbar_fc_free;
  logic [NUM_PORTS-1:0] drain_request;
  logic [NUM_PORTS-1:0] drain_done;
  logic [NUM_PORTS-1:0][5:0] chunks_held;

  // Routing-register broadcast
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_data;

  // Resets and phase enables
  logic port_rst_n;
  logic logic_rst_n;
  logic logic_open;
  logic cfg_update_enable;
  logic cfg_pins_open;
  logic mgmt_pins_open;
  logic cfg_pins_open_port;
  logic mgmt_pins_open_port;
  logic cfg_pins_both;
  logic mgmt_pins_both;
  logic axil_open;
  logic mgmt_open;
  logic axil_side_open;
  logic mgmt_side_open;
  logic cfg_handshake_open;
  logic mgmt_handshake_open;
  logic axil_awready_q;
  logic axil_wready_q;
  logic axil_bvalid_q;
  logic axil_arready_q;
  logic axil_rvalid_q;
  logic mgmt_rx_ready_q;
  logic mgmt_tx_valid_q;
  logic axil_awvalid_open;
  logic axil_wvalid_open;
  logic axil_bready_open;
  logic axil_arvalid_open;
  logic axil_rready_open;
  logic mgmt_rx_valid_open;
  logic mgmt_tx_ready_open;
  logic mgmt_update_enable;
  logic mgmt_capture_enable;
  logic axil_rst_n;
  logic mgmt_reset;
  logic mgmt_drain_done;
  logic mgmt_domain_rst_n;
  logic mgmt_link_rst_n;

  // AXI4-Lite requests
  logic request_toggle;
  logic request_write;
  logic [9:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  logic response_toggle;
  logic [31:0] response_data;
  logic core_ready;

  // Management beats and injection
  logic mgmt_out_valid;
  logic [BEAT_BITS-1:0] mgmt_out_data;
  logic mgmt_out_sop;
  logic mgmt_out_eop;
  logic mgmt_out_err;
  logic [1:0] mgmt_out_source;
  logic mgmt_slot_return;
  logic inject_valid;
  logic [1:0] inject_dest;
  logic [1:0] inject_class;
  logic [8:0] inject_credits;
  logic inject_two_beats;
  logic [MGMT_INJECT_BEATS-1:0][BEAT_BITS-1:0] inject_data;
  logic inject_started;
  logic inject_done;

  // Top scan chains are stitched in the layout
  assign scan_out[7:0] = '0;

  // Resets and divided clocks
  xbar_reset_control u_reset_control (
    .core_clk(core_clk),
    .scan_mode(scan_mode),
    .core_rst_n(core_rst_n),
    .axil_aresetn(axil_aresetn),
    .mgmt_rst_n(mgmt_rst_n),
    .port_rst_n(port_rst_n),
    .logic_rst_n(logic_rst_n),
    .logic_open(logic_open),
    .cfg_clk(cfg_clk),
    .mgmt_clk(mgmt_clk),
    .cfg_update_enable(cfg_update_enable),
    .mgmt_update_enable(mgmt_update_enable),
    .cfg_pins_open(cfg_pins_open),
    .mgmt_pins_open(mgmt_pins_open),
    .mgmt_capture_enable(mgmt_capture_enable),
    .axil_rst_n(axil_rst_n),
    .axil_open(axil_open),
    .axil_side_open(axil_side_open),
    .mgmt_reset(mgmt_reset),
    .mgmt_drain_done(mgmt_drain_done),
    .mgmt_domain_rst_n(mgmt_domain_rst_n),
    .mgmt_link_rst_n(mgmt_link_rst_n),
    .mgmt_open(mgmt_open),
    .mgmt_side_open(mgmt_side_open)
  );

  // Copy the pin flags to their clocks
  always_ff @(posedge cfg_clk) begin
    cfg_pins_open_port <= cfg_pins_open;
  end

  always_ff @(posedge mgmt_clk) begin
    mgmt_pins_open_port <= mgmt_pins_open;
  end

  // Gate the AXI4-Lite and management handshakes until the logic release
  // The ready and valid pins pass their registers only once a flag and its copy are set, so no
  // power-up value reaches them. The master's valids and readies are gated by the copies, so a
  // response that the pins hide is held and not counted as taken. A flag rises while its copy is
  // low and falls with the dividers parked, so the pins change only on edges of their clocks.
  // axil_open and mgmt_open close a domain's pins from its reset and change only where its clock
  // rises. Their quiet-edge copies gate the master's valids and readies.
  assign cfg_handshake_open = cfg_pins_open_port & axil_side_open;
  assign mgmt_handshake_open = mgmt_pins_open_port & mgmt_side_open;
  assign cfg_pins_both = cfg_pins_open_port & cfg_pins_open & axil_open;
  assign mgmt_pins_both = mgmt_pins_open_port & mgmt_pins_open & mgmt_open;
  assign axil_awready = axil_awready_q & cfg_pins_both;
  assign axil_wready = axil_wready_q & cfg_pins_both;
  assign axil_bvalid = axil_bvalid_q & cfg_pins_both;
  assign axil_arready = axil_arready_q & cfg_pins_both;
  assign axil_rvalid = axil_rvalid_q & cfg_pins_both;
  assign mgmt_rx_ready = mgmt_rx_ready_q & mgmt_pins_both;
  assign mgmt_tx_valid = mgmt_tx_valid_q & mgmt_pins_both;
  assign axil_awvalid_open = axil_awvalid & cfg_handshake_open;
  assign axil_wvalid_open = axil_wvalid & cfg_handshake_open;
  assign axil_bready_open = axil_bready & cfg_handshake_open;
  assign axil_arvalid_open = axil_arvalid & cfg_handshake_open;
  assign axil_rready_open = axil_rready & cfg_handshake_open;
  assign mgmt_rx_valid_open = mgmt_rx_valid & mgmt_handshake_open;
  assign mgmt_tx_ready_open = mgmt_tx_ready & mgmt_handshake_open;

  // AXI4-Lite and register file
  xbar_axil_slave u_axil_slave (
    .clk(cfg_clk),
    .rst_n(axil_rst_n),
    .awvalid(axil_awvalid_open),
    .awready(axil_awready_q),
    .awaddr(axil_awaddr),
    .wvalid(axil_wvalid_open),
    .wready(axil_wready_q),
    .wdata(axil_wdata),
    .wstrb(axil_wstrb),
    .bvalid(axil_bvalid_q),
    .bready(axil_bready_open),
    .bresp(axil_bresp),
    .arvalid(axil_arvalid_open),
    .arready(axil_arready_q),
    .araddr(axil_araddr),
    .rvalid(axil_rvalid_q),
    .rready(axil_rready_open),
    .rdata(axil_rdata),
    .rresp(axil_rresp),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .response_toggle(response_toggle),
    .response_data(response_data),
    .core_ready(core_ready)
  );

  xbar_register_file u_register_file (
    .clk(core_clk),
    .rst_n(logic_rst_n),
    .logic_open(logic_open),
    .axil_reset(~axil_rst_n),
    .cfg_update_enable(cfg_update_enable),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .response_toggle(response_toggle),
    .response_data(response_data),
    .core_ready(core_ready),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_data(reg_data),
    .port_in_reset(drain_request),
    .mgmt_in_reset(mgmt_reset),
    .chunks_held(chunks_held)
  );

  // Management stream
  xbar_mgmt_stream u_mgmt_stream (
    .core_clk(core_clk),
    .mgmt_clk(mgmt_clk),
    .logic_rst_n(logic_rst_n),
    .logic_open(logic_open),
    .domain_rst_n(mgmt_domain_rst_n),
    .link_rst_n(mgmt_link_rst_n),
    .mgmt_update_enable(mgmt_update_enable),
    .mgmt_capture_enable(mgmt_capture_enable),
    .rx_valid(mgmt_rx_valid_open),
    .rx_ready(mgmt_rx_ready_q),
    .rx_data(mgmt_rx_data),
    .rx_sop(mgmt_rx_sop),
    .rx_eop(mgmt_rx_eop),
    .rx_dest(mgmt_rx_dest),
    .tx_valid(mgmt_tx_valid_q),
    .tx_ready(mgmt_tx_ready_open),
    .tx_data(mgmt_tx_data),
    .tx_sop(mgmt_tx_sop),
    .tx_eop(mgmt_tx_eop),
    .tx_err(mgmt_tx_err),
    .tx_source(mgmt_tx_source),
    .out_valid(mgmt_out_valid),
    .out_data(mgmt_out_data),
    .out_sop(mgmt_out_sop),
    .out_eop(mgmt_out_eop),
    .out_err(mgmt_out_err),
    .out_source(mgmt_out_source),
    .slot_return(mgmt_slot_return),
    .inject_valid(inject_valid),
    .inject_dest(inject_dest),
    .inject_class(inject_class),
    .inject_credits(inject_credits),
    .inject_two_beats(inject_two_beats),
    .inject_data(inject_data),
    .inject_started(inject_started),
    .inject_done(inject_done)
  );

  // Shared buffer, queues, arbiter and crossbar
  xbar_core u_core (
    .core_clk(core_clk),
    .rst_n(logic_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .buf_valid(buf_valid),
    .buf_data(buf_data),
    .buf_sop(buf_sop),
    .buf_eop(buf_eop),
    .buf_err(buf_err),
    .buf_fc_class(buf_fc_class),
    .buf_fc_header(buf_fc_header),
    .buf_fc_data(buf_fc_data),
    .route_valid(route_valid),
    .route_dest(route_dest),
    .free_valid(free_valid),
    .free_class(free_class),
    .free_header(free_header),
    .free_data(free_data),
    .xbar_valid(xbar_valid),
    .xbar_data(xbar_data),
    .xbar_sop(xbar_sop),
    .xbar_eop(xbar_eop),
    .xbar_err(xbar_err),
    .slot_return(slot_return),
    .xbar_fc_free(xbar_fc_free),
    .drain_request(drain_request),
    .drain_done(drain_done),
    .mgmt_out_valid(mgmt_out_valid),
    .mgmt_out_data(mgmt_out_data),
    .mgmt_out_sop(mgmt_out_sop),
    .mgmt_out_eop(mgmt_out_eop),
    .mgmt_out_err(mgmt_out_err),
    .mgmt_out_source(mgmt_out_source),
    .mgmt_slot_return(mgmt_slot_return),
    .inject_valid(inject_valid),
    .inject_dest(inject_dest),
    .inject_two_beats(inject_two_beats),
    .inject_data(inject_data),
    .inject_started(inject_started),
    .inject_done(inject_done),
    .mgmt_reset(mgmt_reset),
    .mgmt_drain_done(mgmt_drain_done),
    .chunks_held(chunks_held)
  );

  // Port partition 0
  xbar_port u_port0 (
    .port_clk(p0_port_clk),
    .port_rst_n(p0_rst_n),
    .rx_valid(p0_rx_valid),
    .rx_ready(p0_rx_ready),
    .rx_data(p0_rx_data),
    .rx_sop(p0_rx_sop),
    .rx_eop(p0_rx_eop),
    .rx_err(p0_rx_err),
    .tx_valid(p0_tx_valid),
    .tx_ready(p0_tx_ready),
    .tx_data(p0_tx_data),
    .tx_sop(p0_tx_sop),
    .tx_eop(p0_tx_eop),
    .tx_err(p0_tx_err),
    .rx_fc_ph(p0_rx_fc_ph),
    .rx_fc_pd(p0_rx_fc_pd),
    .rx_fc_nph(p0_rx_fc_nph),
    .rx_fc_npd(p0_rx_fc_npd),
    .rx_fc_cplh(p0_rx_fc_cplh),
    .rx_fc_cpld(p0_rx_fc_cpld),
    .tx_fc_ph(p0_tx_fc_ph),
    .tx_fc_pd(p0_tx_fc_pd),
    .tx_fc_nph(p0_tx_fc_nph),
    .tx_fc_npd(p0_tx_fc_npd),
    .tx_fc_cplh(p0_tx_fc_cplh),
    .tx_fc_cpld(p0_tx_fc_cpld),
    .core_clk(core_clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[8 +: 8]),
    .scan_out(scan_out[8 +: 8]),
    .buf_valid(buf_valid[0]),
    .buf_data(buf_data[0]),
    .buf_sop(buf_sop[0]),
    .buf_eop(buf_eop[0]),
    .buf_err(buf_err[0]),
    .buf_fc_class(buf_fc_class[0]),
    .buf_fc_header(buf_fc_header[0]),
    .buf_fc_data(buf_fc_data[0]),
    .route_valid(route_valid[0]),
    .route_dest(route_dest[0]),
    .free_valid(free_valid[0]),
    .free_class(free_class[0]),
    .free_header(free_header[0]),
    .free_data(free_data[0]),
    .xbar_valid(xbar_valid[0]),
    .xbar_data(xbar_data[0]),
    .xbar_sop(xbar_sop[0]),
    .xbar_eop(xbar_eop[0]),
    .xbar_err(xbar_err[0]),
    .slot_return(slot_return[0]),
    .xbar_inject_class(inject_class),
    .xbar_inject_credits(inject_credits),
    .xbar_fc_free(xbar_fc_free[0]),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_data(reg_data),
    .drain_request(drain_request[0]),
    .drain_done(drain_done[0]),
    .port_index(2'd0)
  );

  // Port partition 1
  xbar_port u_port1 (
    .port_clk(p1_port_clk),
    .port_rst_n(p1_rst_n),
    .rx_valid(p1_rx_valid),
    .rx_ready(p1_rx_ready),
    .rx_data(p1_rx_data),
    .rx_sop(p1_rx_sop),
    .rx_eop(p1_rx_eop),
    .rx_err(p1_rx_err),
    .tx_valid(p1_tx_valid),
    .tx_ready(p1_tx_ready),
    .tx_data(p1_tx_data),
    .tx_sop(p1_tx_sop),
    .tx_eop(p1_tx_eop),
    .tx_err(p1_tx_err),
    .rx_fc_ph(p1_rx_fc_ph),
    .rx_fc_pd(p1_rx_fc_pd),
    .rx_fc_nph(p1_rx_fc_nph),
    .rx_fc_npd(p1_rx_fc_npd),
    .rx_fc_cplh(p1_rx_fc_cplh),
    .rx_fc_cpld(p1_rx_fc_cpld),
    .tx_fc_ph(p1_tx_fc_ph),
    .tx_fc_pd(p1_tx_fc_pd),
    .tx_fc_nph(p1_tx_fc_nph),
    .tx_fc_npd(p1_tx_fc_npd),
    .tx_fc_cplh(p1_tx_fc_cplh),
    .tx_fc_cpld(p1_tx_fc_cpld),
    .core_clk(core_clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[16 +: 8]),
    .scan_out(scan_out[16 +: 8]),
    .buf_valid(buf_valid[1]),
    .buf_data(buf_data[1]),
    .buf_sop(buf_sop[1]),
    .buf_eop(buf_eop[1]),
    .buf_err(buf_err[1]),
    .buf_fc_class(buf_fc_class[1]),
    .buf_fc_header(buf_fc_header[1]),
    .buf_fc_data(buf_fc_data[1]),
    .route_valid(route_valid[1]),
    .route_dest(route_dest[1]),
    .free_valid(free_valid[1]),
    .free_class(free_class[1]),
    .free_header(free_header[1]),
    .free_data(free_data[1]),
    .xbar_valid(xbar_valid[1]),
    .xbar_data(xbar_data[1]),
    .xbar_sop(xbar_sop[1]),
    .xbar_eop(xbar_eop[1]),
    .xbar_err(xbar_err[1]),
    .slot_return(slot_return[1]),
    .xbar_inject_class(inject_class),
    .xbar_inject_credits(inject_credits),
    .xbar_fc_free(xbar_fc_free[1]),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_data(reg_data),
    .drain_request(drain_request[1]),
    .drain_done(drain_done[1]),
    .port_index(2'd1)
  );

  // Port partition 2
  xbar_port u_port2 (
    .port_clk(p2_port_clk),
    .port_rst_n(p2_rst_n),
    .rx_valid(p2_rx_valid),
    .rx_ready(p2_rx_ready),
    .rx_data(p2_rx_data),
    .rx_sop(p2_rx_sop),
    .rx_eop(p2_rx_eop),
    .rx_err(p2_rx_err),
    .tx_valid(p2_tx_valid),
    .tx_ready(p2_tx_ready),
    .tx_data(p2_tx_data),
    .tx_sop(p2_tx_sop),
    .tx_eop(p2_tx_eop),
    .tx_err(p2_tx_err),
    .rx_fc_ph(p2_rx_fc_ph),
    .rx_fc_pd(p2_rx_fc_pd),
    .rx_fc_nph(p2_rx_fc_nph),
    .rx_fc_npd(p2_rx_fc_npd),
    .rx_fc_cplh(p2_rx_fc_cplh),
    .rx_fc_cpld(p2_rx_fc_cpld),
    .tx_fc_ph(p2_tx_fc_ph),
    .tx_fc_pd(p2_tx_fc_pd),
    .tx_fc_nph(p2_tx_fc_nph),
    .tx_fc_npd(p2_tx_fc_npd),
    .tx_fc_cplh(p2_tx_fc_cplh),
    .tx_fc_cpld(p2_tx_fc_cpld),
    .core_clk(core_clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[24 +: 8]),
    .scan_out(scan_out[24 +: 8]),
    .buf_valid(buf_valid[2]),
    .buf_data(buf_data[2]),
    .buf_sop(buf_sop[2]),
    .buf_eop(buf_eop[2]),
    .buf_err(buf_err[2]),
    .buf_fc_class(buf_fc_class[2]),
    .buf_fc_header(buf_fc_header[2]),
    .buf_fc_data(buf_fc_data[2]),
    .route_valid(route_valid[2]),
    .route_dest(route_dest[2]),
    .free_valid(free_valid[2]),
    .free_class(free_class[2]),
    .free_header(free_header[2]),
    .free_data(free_data[2]),
    .xbar_valid(xbar_valid[2]),
    .xbar_data(xbar_data[2]),
    .xbar_sop(xbar_sop[2]),
    .xbar_eop(xbar_eop[2]),
    .xbar_err(xbar_err[2]),
    .slot_return(slot_return[2]),
    .xbar_inject_class(inject_class),
    .xbar_inject_credits(inject_credits),
    .xbar_fc_free(xbar_fc_free[2]),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_data(reg_data),
    .drain_request(drain_request[2]),
    .drain_done(drain_done[2]),
    .port_index(2'd2)
  );

  // Port partition 3
  xbar_port u_port3 (
    .port_clk(p3_port_clk),
    .port_rst_n(p3_rst_n),
    .rx_valid(p3_rx_valid),
    .rx_ready(p3_rx_ready),
    .rx_data(p3_rx_data),
    .rx_sop(p3_rx_sop),
    .rx_eop(p3_rx_eop),
    .rx_err(p3_rx_err),
    .tx_valid(p3_tx_valid),
    .tx_ready(p3_tx_ready),
    .tx_data(p3_tx_data),
    .tx_sop(p3_tx_sop),
    .tx_eop(p3_tx_eop),
    .tx_err(p3_tx_err),
    .rx_fc_ph(p3_rx_fc_ph),
    .rx_fc_pd(p3_rx_fc_pd),
    .rx_fc_nph(p3_rx_fc_nph),
    .rx_fc_npd(p3_rx_fc_npd),
    .rx_fc_cplh(p3_rx_fc_cplh),
    .rx_fc_cpld(p3_rx_fc_cpld),
    .tx_fc_ph(p3_tx_fc_ph),
    .tx_fc_pd(p3_tx_fc_pd),
    .tx_fc_nph(p3_tx_fc_nph),
    .tx_fc_npd(p3_tx_fc_npd),
    .tx_fc_cplh(p3_tx_fc_cplh),
    .tx_fc_cpld(p3_tx_fc_cpld),
    .core_clk(core_clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[32 +: 8]),
    .scan_out(scan_out[32 +: 8]),
    .buf_valid(buf_valid[3]),
    .buf_data(buf_data[3]),
    .buf_sop(buf_sop[3]),
    .buf_eop(buf_eop[3]),
    .buf_err(buf_err[3]),
    .buf_fc_class(buf_fc_class[3]),
    .buf_fc_header(buf_fc_header[3]),
    .buf_fc_data(buf_fc_data[3]),
    .route_valid(route_valid[3]),
    .route_dest(route_dest[3]),
    .free_valid(free_valid[3]),
    .free_class(free_class[3]),
    .free_header(free_header[3]),
    .free_data(free_data[3]),
    .xbar_valid(xbar_valid[3]),
    .xbar_data(xbar_data[3]),
    .xbar_sop(xbar_sop[3]),
    .xbar_eop(xbar_eop[3]),
    .xbar_err(xbar_err[3]),
    .slot_return(slot_return[3]),
    .xbar_inject_class(inject_class),
    .xbar_inject_credits(inject_credits),
    .xbar_fc_free(xbar_fc_free[3]),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_data(reg_data),
    .drain_request(drain_request[3]),
    .drain_done(drain_done[3]),
    .port_index(2'd3)
  );

`ifndef SYNTHESIS
  // Arm the checks after three cycles of logic reset
  // A random start can show the logic out of reset before any reset has reached it, so the first
  // clock tick clears the count and starts no attempt.
  logic [1:0] reset_cycles;

  always @(posedge core_clk) begin
    if ($past(1'b1) !== 1'b1) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= logic_rst_n === 1'b0 ? reset_cycles + 2'd1 : 2'd0;
    end
  end

  // The multicycle paths from the pin flags: the pins change only where their clocks rise
  axil_pins_on_cfg_edges : assert property (@(posedge core_clk)
    disable iff (reset_cycles !== 2'd3 || logic_rst_n !== 1'b1 || scan_mode !== 1'b0)
    cfg_update_enable |=> $stable({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}));
  mgmt_pins_on_mgmt_edges : assert property (@(posedge core_clk)
    disable iff (reset_cycles !== 2'd3 || logic_rst_n !== 1'b1 || scan_mode !== 1'b0)
    mgmt_update_enable |=> $stable({mgmt_rx_ready, mgmt_tx_valid}));
`endif

endmodule
