// Transport context cache top

module tcc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         csr_rst_n,
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [95:0]  host_req_data,
  output logic         host_cpl_valid,
  input  logic         host_cpl_ready,
  output logic [63:0]  host_cpl_data,
  output logic         fab_tx_valid,
  input  logic         fab_tx_ready,
  output logic [111:0] fab_tx_data,
  input  logic         fab_rsp_valid,
  output logic         fab_rsp_ready,
  input  logic [63:0]  fab_rsp_data,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [3:0]   m_axi_arid,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [3:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [39:0]  m_axi_awaddr,
  output logic [3:0]   m_axi_awid,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  output logic         s_axil_aclk,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  localparam int SLICE_CHAINS = 5;
  localparam int REPLAY_DEPTH = 3;

  logic                 core_rst_n;
  logic                 csr_domain_rst_n;
  logic                 csr_port_release;
  logic                 csr_port_gate_n;
  logic                 csr_clk;
  logic [3:0]           init_done;
  logic [3:0]           north_valid;
  logic [3:0]           north_ready;
  logic [3:0][77:0]     north_data;
  logic [3:0]           south_valid;
  logic [3:0]           south_ready;
  logic [3:0][59:0]     south_data;
  logic [3:0]           slice_rst_n;
  logic [3:0]           fill_valid;
  logic [3:0]           fill_ready;
  logic [3:0][67:0]     fill_word;
  logic [3:0]           replay_valid;
  logic [3:0]           replay_ready;
  logic [3:0][81:0]     replay_word;
  logic [3:0]           slice_age_tick;
  logic [3:0][5:0]      slice_limits;
  logic [3:0]           issue_valid;
  logic [3:0][109:0]    issue_data;
  logic [3:0]           cpl_valid;
  logic [3:0][63:0]     cpl_data;
  logic [3:0]           miss_valid;
  logic [3:0]           miss_park;
  logic [3:0]           miss_park_kind;
  logic [3:0][77:0]     miss_park_data;
  logic [3:0][2:0]      miss_mshr;
  logic [3:0]           miss_fetch;
  logic [3:0][19:0]     miss_fetch_dest;
  logic [3:0]           miss_writeback;
  logic [3:0][19:0]     miss_wb_dest;
  logic [3:0][63:0]     miss_wb_context;
  logic [3:0]           done_req;
  logic [3:0]           done_rsp;
  logic [3:0]           mshr_free;
  logic [3:0][2:0]      mshr_free_id;
  logic [3:0]           issue_credit;
  logic [3:0]           cpl_credit;
  logic [3:0]           miss_credit;
  logic [3:0]           slice_miss_credit;
  logic [3:0][5:0]      slice_event;
  logic [3:0]           beat_first;
  logic [3:0]           beat_second;
  logic [3:0][94:0]     beat_data;
  logic [3:0]           edge_mshr_free;
  logic [3:0][2:0]      edge_mshr_free_id;
  logic [3:0]           edge_done_req;
  logic [3:0][5:0]      edge_event;
  logic                 fill_send;
  logic [1:0]           fill_slice;
  logic [67:0]          fill_bus;
  logic [3:0]           fill_taken;
  logic                 replay_send;
  logic [1:0]           replay_slice;
  logic [81:0]          replay_bus;
  logic [3:0]           replay_taken;
  logic                 request_rst_n;
  logic                 response_rst_n;
  logic                 issue_rst_n;
  logic                 completion_rst_n;
  logic [4:0]           miss_rst_n;
  logic                 counter_rst_n;
  logic                 age_rst_n;
  logic [5:0]           core_limits;
  logic                 release_request;
  logic                 release_response;
  logic                 age_tick;
  logic [19:0]          age_interval;
  logic [3:0]           age_limit;
  logic [1:0]           retry_limit;
  logic [16:0]          ctx_base;
  logic                 fill_error_event;
  logic                 writeback_error_event;
  logic [3:0][5:0][31:0] event_count;
  logic [15:0]          fill_error_count;
  logic [15:0]          writeback_error_count;

  // Clocks and resets
  tcc_clock_reset u_clock_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .csr_rst_n        (csr_rst_n),
    .scan_mode        (scan_mode),
    .core_rst_n       (core_rst_n),
    .csr_domain_rst_n (csr_domain_rst_n),
    .csr_port_release (csr_port_release),
    .csr_port_gate_n  (csr_port_gate_n),
    .csr_clk          (csr_clk),
    .s_axil_aclk      (s_axil_aclk)
  );

  // Copy the core reset next to each unit, so no reset net spans the die in one cycle.
  // The ports' own registers and gates take core_rst_n itself, so they still close on the edge after the reset
  // is registered, while the units behind them clear one edge later.
  always_ff @(posedge clk) begin
    request_rst_n    <= core_rst_n;
    response_rst_n   <= core_rst_n;
    issue_rst_n      <= core_rst_n;
    completion_rst_n <= core_rst_n;
    miss_rst_n       <= {5{core_rst_n}};
    counter_rst_n    <= core_rst_n;
    age_rst_n        <= core_rst_n;
  end

  // Host requests to the north queues
  tcc_link_dispatch #(
    .WIDTH         (78),
    .LINK_WIDTH    (78),
    .ROUTE_BY_HASH (1'b1)
  ) u_request_dispatch (
    .clk            (clk),
    .rst_n          (request_rst_n),
    .port_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .link_valid     (host_req_valid),
    .link_ready     (host_req_ready),
    .link_data      (host_req_data[95:18]),
    .queue_valid    (north_valid),
    .queue_ready    (north_ready),
    .queue_data     (north_data),
    .done           (edge_done_req),
    .replay_release (release_request)
  );

  // Fabric responses to the south queues, routed by the slice field of slot_id
  tcc_link_dispatch #(
    .WIDTH         (60),
    .LINK_WIDTH    (62),
    .ROUTE_BY_HASH (1'b0)
  ) u_response_dispatch (
    .clk            (clk),
    .rst_n          (response_rst_n),
    .port_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .link_valid     (fab_rsp_valid),
    .link_ready     (fab_rsp_ready),
    .link_data      ({fab_rsp_data[43:42], fab_rsp_data[63:44], fab_rsp_data[41:2]}),
    .queue_valid    (south_valid),
    .queue_ready    (south_ready),
    .queue_data     (south_data),
    .done           (done_rsp),
    .replay_release (release_response)
  );

  // Slice edges
  for (genvar slice = 0; slice < 4; slice++) begin : g_edge
    tcc_slice_edge #(
      .REPLAY_DEPTH (REPLAY_DEPTH),
      .SLICE        (slice)
    ) u_edge (
      .clk            (clk),
      .core_rst_n     (core_rst_n),
      .scan_en        (scan_en),
      .slice_rst_n    (slice_rst_n[slice]),
      .miss_valid     (miss_valid[slice]),
      .miss_record    ({miss_park[slice], miss_park_kind[slice], miss_park_data[slice], miss_mshr[slice],
                        miss_fetch[slice], miss_fetch_dest[slice], miss_writeback[slice], miss_wb_dest[slice],
                        miss_wb_context[slice]}),
      .mshr_free      (mshr_free[slice]),
      .mshr_free_id   (mshr_free_id[slice]),
      .done_req       (done_req[slice]),
      .slice_event    (slice_event[slice]),
      .fill_valid     (fill_valid[slice]),
      .fill_ready     (fill_ready[slice]),
      .fill_word      (fill_word[slice]),
      .replay_valid   (replay_valid[slice]),
      .replay_ready   (replay_ready[slice]),
      .replay_word    (replay_word[slice]),
      .miss_credit    (slice_miss_credit[slice]),
      .age_tick       (slice_age_tick[slice]),
      .limits         (slice_limits[slice]),
      .beat_first     (beat_first[slice]),
      .beat_second    (beat_second[slice]),
      .beat_data      (beat_data[slice]),
      .mshr_free_q    (edge_mshr_free[slice]),
      .mshr_free_id_q (edge_mshr_free_id[slice]),
      .done_req_q     (edge_done_req[slice]),
      .slice_event_q  (edge_event[slice]),
      .fill_send      (fill_send),
      .fill_slice     (fill_slice),
      .fill_bus       (fill_bus),
      .fill_taken     (fill_taken[slice]),
      .replay_send    (replay_send),
      .replay_slice   (replay_slice),
      .replay_bus     (replay_bus),
      .replay_taken   (replay_taken[slice]),
      .miss_credit_in (miss_credit[slice]),
      .age_tick_in    (age_tick),
      .limits_in      (core_limits)
    );
  end

  // Slices

  tcc_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .scan_out        (),
    .init_done       (init_done[0]),
    .req_valid       (north_valid[0]),
    .req_ready       (north_ready[0]),
    .req_data        (north_data[0]),
    .rsp_valid       (south_valid[0]),
    .rsp_ready       (south_ready[0]),
    .rsp_data        (south_data[0]),
    .fill_valid      (fill_valid[0]),
    .fill_ready      (fill_ready[0]),
    .fill_mshr       (fill_word[0][67:65]),
    .fill_context    (fill_word[0][63:0]),
    .fill_error      (fill_word[0][64]),
    .replay_valid    (replay_valid[0]),
    .replay_ready    (replay_ready[0]),
    .replay_mshr     (replay_word[0][81:79]),
    .replay_kind     (replay_word[0][78]),
    .replay_data     (replay_word[0][77:0]),
    .age_tick        (slice_age_tick[0]),
    .cfg_age_limit   (slice_limits[0][3:0]),
    .cfg_retry_limit (slice_limits[0][5:4]),
    .issue_valid     (issue_valid[0]),
    .issue_data      (issue_data[0]),
    .cpl_valid       (cpl_valid[0]),
    .cpl_data        (cpl_data[0]),
    .miss_valid      (miss_valid[0]),
    .miss_park       (miss_park[0]),
    .miss_park_kind  (miss_park_kind[0]),
    .miss_park_data  (miss_park_data[0]),
    .miss_mshr       (miss_mshr[0]),
    .miss_fetch      (miss_fetch[0]),
    .miss_fetch_dest (miss_fetch_dest[0]),
    .miss_writeback  (miss_writeback[0]),
    .miss_wb_dest    (miss_wb_dest[0]),
    .miss_wb_context (miss_wb_context[0]),
    .done_req        (done_req[0]),
    .done_rsp        (done_rsp[0]),
    .mshr_free       (mshr_free[0]),
    .mshr_free_id    (mshr_free_id[0]),
    .issue_credit    (issue_credit[0]),
    .cpl_credit      (cpl_credit[0]),
    .miss_credit     (slice_miss_credit[0]),
    .ev_hit          (slice_event[0][0]),
    .ev_miss         (slice_event[0][1]),
    .ev_retry        (slice_event[0][2]),
    .ev_drop         (slice_event[0][3]),
    .ev_reissue      (slice_event[0][4]),
    .ev_timeout      (slice_event[0][5])
  );

  tcc_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .scan_out        (),
    .init_done       (init_done[1]),
    .req_valid       (north_valid[1]),
    .req_ready       (north_ready[1]),
    .req_data        (north_data[1]),
    .rsp_valid       (south_valid[1]),
    .rsp_ready       (south_ready[1]),
    .rsp_data        (south_data[1]),
    .fill_valid      (fill_valid[1]),
    .fill_ready      (fill_ready[1]),
    .fill_mshr       (fill_word[1][67:65]),
    .fill_context    (fill_word[1][63:0]),
    .fill_error      (fill_word[1][64]),
    .replay_valid    (replay_valid[1]),
    .replay_ready    (replay_ready[1]),
    .replay_mshr     (replay_word[1][81:79]),
    .replay_kind     (replay_word[1][78]),
    .replay_data     (replay_word[1][77:0]),
    .age_tick        (slice_age_tick[1]),
    .cfg_age_limit   (slice_limits[1][3:0]),
    .cfg_retry_limit (slice_limits[1][5:4]),
    .issue_valid     (issue_valid[1]),
    .issue_data      (issue_data[1]),
    .cpl_valid       (cpl_valid[1]),
    .cpl_data        (cpl_data[1]),
    .miss_valid      (miss_valid[1]),
    .miss_park       (miss_park[1]),
    .miss_park_kind  (miss_park_kind[1]),
    .miss_park_data  (miss_park_data[1]),
    .miss_mshr       (miss_mshr[1]),
    .miss_fetch      (miss_fetch[1]),
    .miss_fetch_dest (miss_fetch_dest[1]),
    .miss_writeback  (miss_writeback[1]),
    .miss_wb_dest    (miss_wb_dest[1]),
    .miss_wb_context (miss_wb_context[1]),
    .done_req        (done_req[1]),
    .done_rsp        (done_rsp[1]),
    .mshr_free       (mshr_free[1]),
    .mshr_free_id    (mshr_free_id[1]),
    .issue_credit    (issue_credit[1]),
    .cpl_credit      (cpl_credit[1]),
    .miss_credit     (slice_miss_credit[1]),
    .ev_hit          (slice_event[1][0]),
    .ev_miss         (slice_event[1][1]),
    .ev_retry        (slice_event[1][2]),
    .ev_drop         (slice_event[1][3]),
    .ev_reissue      (slice_event[1][4]),
    .ev_timeout      (slice_event[1][5])
  );

  tcc_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .scan_out        (),
    .init_done       (init_done[2]),
    .req_valid       (north_valid[2]),
    .req_ready       (north_ready[2]),
    .req_data        (north_data[2]),
    .rsp_valid       (south_valid[2]),
    .rsp_ready       (south_ready[2]),
    .rsp_data        (south_data[2]),
    .fill_valid      (fill_valid[2]),
    .fill_ready      (fill_ready[2]),
    .fill_mshr       (fill_word[2][67:65]),
    .fill_context    (fill_word[2][63:0]),
    .fill_error      (fill_word[2][64]),
    .replay_valid    (replay_valid[2]),
    .replay_ready    (replay_ready[2]),
    .replay_mshr     (replay_word[2][81:79]),
    .replay_kind     (replay_word[2][78]),
    .replay_data     (replay_word[2][77:0]),
    .age_tick        (slice_age_tick[2]),
    .cfg_age_limit   (slice_limits[2][3:0]),
    .cfg_retry_limit (slice_limits[2][5:4]),
    .issue_valid     (issue_valid[2]),
    .issue_data      (issue_data[2]),
    .cpl_valid       (cpl_valid[2]),
    .cpl_data        (cpl_data[2]),
    .miss_valid      (miss_valid[2]),
    .miss_park       (miss_park[2]),
    .miss_park_kind  (miss_park_kind[2]),
    .miss_park_data  (miss_park_data[2]),
    .miss_mshr       (miss_mshr[2]),
    .miss_fetch      (miss_fetch[2]),
    .miss_fetch_dest (miss_fetch_dest[2]),
    .miss_writeback  (miss_writeback[2]),
    .miss_wb_dest    (miss_wb_dest[2]),
    .miss_wb_context (miss_wb_context[2]),
    .done_req        (done_req[2]),
    .done_rsp        (done_rsp[2]),
    .mshr_free       (mshr_free[2]),
    .mshr_free_id    (mshr_free_id[2]),
    .issue_credit    (issue_credit[2]),
    .cpl_credit      (cpl_credit[2]),
    .miss_credit     (slice_miss_credit[2]),
    .ev_hit          (slice_event[2][0]),
    .ev_miss         (slice_event[2][1]),
    .ev_retry        (slice_event[2][2]),
    .ev_drop         (slice_event[2][3]),
    .ev_reissue      (slice_event[2][4]),
    .ev_timeout      (slice_event[2][5])
  );

  tcc_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .scan_out        (),
    .init_done       (init_done[3]),
    .req_valid       (north_valid[3]),
    .req_ready       (north_ready[3]),
    .req_data        (north_data[3]),
    .rsp_valid       (south_valid[3]),
    .rsp_ready       (south_ready[3]),
    .rsp_data        (south_data[3]),
    .fill_valid      (fill_valid[3]),
    .fill_ready      (fill_ready[3]),
    .fill_mshr       (fill_word[3][67:65]),
    .fill_context    (fill_word[3][63:0]),
    .fill_error      (fill_word[3][64]),
    .replay_valid    (replay_valid[3]),
    .replay_ready    (replay_ready[3]),
    .replay_mshr     (replay_word[3][81:79]),
    .replay_kind     (replay_word[3][78]),
    .replay_data     (replay_word[3][77:0]),
    .age_tick        (slice_age_tick[3]),
    .cfg_age_limit   (slice_limits[3][3:0]),
    .cfg_retry_limit (slice_limits[3][5:4]),
    .issue_valid     (issue_valid[3]),
    .issue_data      (issue_data[3]),
    .cpl_valid       (cpl_valid[3]),
    .cpl_data        (cpl_data[3]),
    .miss_valid      (miss_valid[3]),
    .miss_park       (miss_park[3]),
    .miss_park_kind  (miss_park_kind[3]),
    .miss_park_data  (miss_park_data[3]),
    .miss_mshr       (miss_mshr[3]),
    .miss_fetch      (miss_fetch[3]),
    .miss_fetch_dest (miss_fetch_dest[3]),
    .miss_writeback  (miss_writeback[3]),
    .miss_wb_dest    (miss_wb_dest[3]),
    .miss_wb_context (miss_wb_context[3]),
    .done_req        (done_req[3]),
    .done_rsp        (done_rsp[3]),
    .mshr_free       (mshr_free[3]),
    .mshr_free_id    (mshr_free_id[3]),
    .issue_credit    (issue_credit[3]),
    .cpl_credit      (cpl_credit[3]),
    .miss_credit     (slice_miss_credit[3]),
    .ev_hit          (slice_event[3][0]),
    .ev_miss         (slice_event[3][1]),
    .ev_retry        (slice_event[3][2]),
    .ev_drop         (slice_event[3][3]),
    .ev_reissue      (slice_event[3][4]),
    .ev_timeout      (slice_event[3][5])
  );

  assign scan_out = '0;

  // Issues to the transmit link, with the slice number in slot_id
  tcc_link_merge #(
    .WIDTH      (110),
    .LINK_WIDTH (112),
    .SLICE_LSB  (9)
  ) u_issue_merge (
    .clk         (clk),
    .rst_n       (issue_rst_n),
    .port_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .slice_valid (issue_valid),
    .slice_data  (issue_data),
    .credit      (issue_credit),
    .link_valid  (fab_tx_valid),
    .link_ready  (fab_tx_ready),
    .link_data   (fab_tx_data)
  );

  // Completions to the host
  tcc_link_merge #(
    .WIDTH      (64),
    .LINK_WIDTH (64)
  ) u_completion_merge (
    .clk         (clk),
    .rst_n       (completion_rst_n),
    .port_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .slice_valid (cpl_valid),
    .slice_data  (cpl_data),
    .credit      (cpl_credit),
    .link_valid  (host_cpl_valid),
    .link_ready  (host_cpl_ready),
    .link_data   (host_cpl_data)
  );

  // Misses, park lists and the AXI4 fill port
  tcc_miss_handler #(
    .REPLAY_CREDITS (REPLAY_DEPTH)
  ) u_miss_handler (
    .clk                   (clk),
    .rst_n                 (miss_rst_n[0]),
    .lists_rst_n           (miss_rst_n[1]),
    .replay_rst_n          (miss_rst_n[2]),
    .fetch_rst_n           (miss_rst_n[3]),
    .writeback_rst_n       (miss_rst_n[4]),
    .port_rst_n            (core_rst_n),
    .scan_en               (scan_en),
    .ctx_base              (ctx_base),
    .beat_first            (beat_first),
    .beat_second           (beat_second),
    .beat_data             (beat_data),
    .miss_credit           (miss_credit),
    .mshr_free             (edge_mshr_free),
    .mshr_free_id          (edge_mshr_free_id),
    .fill_send             (fill_send),
    .fill_slice            (fill_slice),
    .fill_bus              (fill_bus),
    .fill_taken            (fill_taken),
    .replay_send           (replay_send),
    .replay_slice          (replay_slice),
    .replay_bus            (replay_bus),
    .replay_taken          (replay_taken),
    .release_request       (release_request),
    .release_response      (release_response),
    .m_axi_arvalid         (m_axi_arvalid),
    .m_axi_arready         (m_axi_arready),
    .m_axi_araddr          (m_axi_araddr),
    .m_axi_arid            (m_axi_arid),
    .m_axi_rvalid          (m_axi_rvalid),
    .m_axi_rready          (m_axi_rready),
    .m_axi_rdata           (m_axi_rdata),
    .m_axi_rid             (m_axi_rid),
    .m_axi_rresp           (m_axi_rresp),
    .m_axi_awvalid         (m_axi_awvalid),
    .m_axi_awready         (m_axi_awready),
    .m_axi_awaddr          (m_axi_awaddr),
    .m_axi_awid            (m_axi_awid),
    .m_axi_wvalid          (m_axi_wvalid),
    .m_axi_wready          (m_axi_wready),
    .m_axi_wdata           (m_axi_wdata),
    .m_axi_wstrb           (m_axi_wstrb),
    .m_axi_bvalid          (m_axi_bvalid),
    .m_axi_bready          (m_axi_bready),
    .m_axi_bid             (m_axi_bid),
    .m_axi_bresp           (m_axi_bresp),
    .fill_error_event      (fill_error_event),
    .writeback_error_event (writeback_error_event)
  );

  // Configuration registers on csr_clk
  tcc_csr u_csr (
    .csr_clk               (csr_clk),
    .domain_rst_n          (csr_domain_rst_n),
    .port_release          (csr_port_release),
    .port_gate_n           (csr_port_gate_n),
    .scan_en               (scan_en),
    .s_axil_awvalid        (s_axil_awvalid),
    .s_axil_awready        (s_axil_awready),
    .s_axil_awaddr         (s_axil_awaddr),
    .s_axil_wvalid         (s_axil_wvalid),
    .s_axil_wready         (s_axil_wready),
    .s_axil_wdata          (s_axil_wdata),
    .s_axil_wstrb          (s_axil_wstrb),
    .s_axil_bvalid         (s_axil_bvalid),
    .s_axil_bready         (s_axil_bready),
    .s_axil_bresp          (s_axil_bresp),
    .s_axil_arvalid        (s_axil_arvalid),
    .s_axil_arready        (s_axil_arready),
    .s_axil_araddr         (s_axil_araddr),
    .s_axil_rvalid         (s_axil_rvalid),
    .s_axil_rready         (s_axil_rready),
    .s_axil_rdata          (s_axil_rdata),
    .s_axil_rresp          (s_axil_rresp),
    .event_count           (event_count),
    .fill_error_count      (fill_error_count),
    .writeback_error_count (writeback_error_count),
    .age_interval          (age_interval),
    .age_limit             (age_limit),
    .retry_limit           (retry_limit),
    .ctx_base              (ctx_base)
  );

  // Counters and the age tick on clk
  tcc_event_counters u_event_counters (
    .clk                   (clk),
    .rst_n                 (counter_rst_n),
    .scan_en               (scan_en),
    .slice_event           (edge_event),
    .fill_error            (fill_error_event),
    .writeback_error       (writeback_error_event),
    .event_count           (event_count),
    .fill_error_count      (fill_error_count),
    .writeback_error_count (writeback_error_count)
  );

  // Retime the limits onto clk beside the CSR, so that only clk registers drive the long wires to the slices
  always_ff @(posedge clk) begin
    core_limits <= {retry_limit, age_limit};
  end

  tcc_age_tick u_age_tick (
    .clk      (clk),
    .rst_n    (age_rst_n),
    .interval (age_interval),
    .age_tick (age_tick)
  );

endmodule
