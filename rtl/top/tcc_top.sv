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
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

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
  logic [3:0]           fill_valid;
  logic [3:0]           fill_ready;
  logic [3:0][2:0]      fill_mshr;
  logic [3:0][63:0]     fill_context;
  logic [3:0]           fill_error;
  logic [3:0]           replay_valid;
  logic [3:0]           replay_ready;
  logic [3:0][2:0]      replay_mshr;
  logic [3:0]           replay_kind;
  logic [3:0][77:0]     replay_data;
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
  logic [3:0][5:0]      slice_event;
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

  // Host requests to the north queues
  tcc_link_dispatch #(
    .WIDTH         (78),
    .LINK_WIDTH    (78),
    .ROUTE_BY_HASH (1'b1)
  ) u_request_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .link_valid     (host_req_valid),
    .link_ready     (host_req_ready),
    .link_data      (host_req_data[95:18]),
    .queue_valid    (north_valid),
    .queue_ready    (north_ready),
    .queue_data     (north_data),
    .done           (done_req),
    .replay_release (release_request)
  );

  // Fabric responses to the south queues, routed by the slice field of slot_id
  tcc_link_dispatch #(
    .WIDTH         (60),
    .LINK_WIDTH    (62),
    .ROUTE_BY_HASH (1'b0)
  ) u_response_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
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

  // Slices

  tcc_slice u_slice0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:0]),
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
    .fill_mshr       (fill_mshr[0]),
    .fill_context    (fill_context[0]),
    .fill_error      (fill_error[0]),
    .replay_valid    (replay_valid[0]),
    .replay_ready    (replay_ready[0]),
    .replay_mshr     (replay_mshr[0]),
    .replay_kind     (replay_kind[0]),
    .replay_data     (replay_data[0]),
    .age_tick        (age_tick),
    .cfg_age_limit   (age_limit),
    .cfg_retry_limit (retry_limit),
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
    .miss_credit     (miss_credit[0]),
    .ev_hit          (slice_event[0][0]),
    .ev_miss         (slice_event[0][1]),
    .ev_retry        (slice_event[0][2]),
    .ev_drop         (slice_event[0][3]),
    .ev_reissue      (slice_event[0][4]),
    .ev_timeout      (slice_event[0][5])
  );

  tcc_slice u_slice1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:4]),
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
    .fill_mshr       (fill_mshr[1]),
    .fill_context    (fill_context[1]),
    .fill_error      (fill_error[1]),
    .replay_valid    (replay_valid[1]),
    .replay_ready    (replay_ready[1]),
    .replay_mshr     (replay_mshr[1]),
    .replay_kind     (replay_kind[1]),
    .replay_data     (replay_data[1]),
    .age_tick        (age_tick),
    .cfg_age_limit   (age_limit),
    .cfg_retry_limit (retry_limit),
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
    .miss_credit     (miss_credit[1]),
    .ev_hit          (slice_event[1][0]),
    .ev_miss         (slice_event[1][1]),
    .ev_retry        (slice_event[1][2]),
    .ev_drop         (slice_event[1][3]),
    .ev_reissue      (slice_event[1][4]),
    .ev_timeout      (slice_event[1][5])
  );

  tcc_slice u_slice2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:8]),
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
    .fill_mshr       (fill_mshr[2]),
    .fill_context    (fill_context[2]),
    .fill_error      (fill_error[2]),
    .replay_valid    (replay_valid[2]),
    .replay_ready    (replay_ready[2]),
    .replay_mshr     (replay_mshr[2]),
    .replay_kind     (replay_kind[2]),
    .replay_data     (replay_data[2]),
    .age_tick        (age_tick),
    .cfg_age_limit   (age_limit),
    .cfg_retry_limit (retry_limit),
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
    .miss_credit     (miss_credit[2]),
    .ev_hit          (slice_event[2][0]),
    .ev_miss         (slice_event[2][1]),
    .ev_retry        (slice_event[2][2]),
    .ev_drop         (slice_event[2][3]),
    .ev_reissue      (slice_event[2][4]),
    .ev_timeout      (slice_event[2][5])
  );

  tcc_slice u_slice3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:12]),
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
    .fill_mshr       (fill_mshr[3]),
    .fill_context    (fill_context[3]),
    .fill_error      (fill_error[3]),
    .replay_valid    (replay_valid[3]),
    .replay_ready    (replay_ready[3]),
    .replay_mshr     (replay_mshr[3]),
    .replay_kind     (replay_kind[3]),
    .replay_data     (replay_data[3]),
    .age_tick        (age_tick),
    .cfg_age_limit   (age_limit),
    .cfg_retry_limit (retry_limit),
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
    .miss_credit     (miss_credit[3]),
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
    .rst_n       (core_rst_n),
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
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .slice_valid (cpl_valid),
    .slice_data  (cpl_data),
    .credit      (cpl_credit),
    .link_valid  (host_cpl_valid),
    .link_ready  (host_cpl_ready),
    .link_data   (host_cpl_data)
  );

  // Misses, park lists and the AXI4 fill port
  tcc_miss_handler u_miss_handler (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .ctx_base              (ctx_base),
    .miss_valid            (miss_valid),
    .miss_park             (miss_park),
    .miss_park_kind        (miss_park_kind),
    .miss_park_data        (miss_park_data),
    .miss_mshr             (miss_mshr),
    .miss_fetch            (miss_fetch),
    .miss_fetch_dest       (miss_fetch_dest),
    .miss_writeback        (miss_writeback),
    .miss_wb_dest          (miss_wb_dest),
    .miss_wb_context       (miss_wb_context),
    .miss_credit           (miss_credit),
    .mshr_free             (mshr_free),
    .mshr_free_id          (mshr_free_id),
    .fill_valid            (fill_valid),
    .fill_ready            (fill_ready),
    .fill_mshr             (fill_mshr),
    .fill_context          (fill_context),
    .fill_error            (fill_error),
    .replay_valid          (replay_valid),
    .replay_ready          (replay_ready),
    .replay_mshr           (replay_mshr),
    .replay_kind           (replay_kind),
    .replay_data           (replay_data),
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
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .slice_event           (slice_event),
    .fill_error            (fill_error_event),
    .writeback_error       (writeback_error_event),
    .event_count           (event_count),
    .fill_error_count      (fill_error_count),
    .writeback_error_count (writeback_error_count)
  );

  tcc_age_tick u_age_tick (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .interval (age_interval),
    .age_tick (age_tick)
  );

endmodule
