// Miss handler

module tcc_miss_handler #(
  parameter int REPLAY_CREDITS = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              lists_rst_n,
  input  logic              replay_rst_n,
  input  logic              fetch_rst_n,
  input  logic              writeback_rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,
  input  logic [16:0]       ctx_base,
  input  logic [3:0]        beat_first,
  input  logic [3:0]        beat_second,
  input  logic [3:0][94:0]  beat_data,
  output logic [3:0]        miss_credit,
  input  logic [3:0]        mshr_free,
  input  logic [3:0][2:0]   mshr_free_id,
  output logic              fill_send,
  output logic [1:0]        fill_slice,
  output logic [67:0]       fill_bus,
  input  logic [3:0]        fill_taken,
  output logic              replay_send,
  output logic [1:0]        replay_slice,
  output logic [81:0]       replay_bus,
  input  logic [3:0]        replay_taken,
  output logic              release_request,
  output logic              release_response,
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  output logic [39:0]       m_axi_araddr,
  output logic [3:0]        m_axi_arid,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready,
  input  logic [127:0]      m_axi_rdata,
  input  logic [3:0]        m_axi_rid,
  input  logic [1:0]        m_axi_rresp,
  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,
  output logic [39:0]       m_axi_awaddr,
  output logic [3:0]        m_axi_awid,
  output logic              m_axi_wvalid,
  input  logic              m_axi_wready,
  output logic [127:0]      m_axi_wdata,
  output logic [15:0]       m_axi_wstrb,
  input  logic              m_axi_bvalid,
  output logic              m_axi_bready,
  input  logic [3:0]        m_axi_bid,
  input  logic [1:0]        m_axi_bresp,
  output logic              fill_error_event,
  output logic              writeback_error_event
);

  typedef struct packed {
    logic        park;
    logic        kind;
    logic [77:0] park_data;
    logic [2:0]  mshr;
    logic        fetch;
    logic [19:0] fetch_dest;
    logic        writeback;
    logic [19:0] wb_dest;
    logic [63:0] wb_context;
  } miss_record_t;

  miss_record_t [3:0] fifo_data;
  miss_record_t       record;
  logic [3:0]         fifo_valid;
  logic [3:0]         fifo_full;
  logic               grant_valid;
  logic [1:0]         grant;
  logic               take;
  logic               record_valid_q;
  logic [1:0]         record_slice;
  logic               record_clk;
  logic               fetch_ready;
  logic               writeback_ready;
  logic               writeback_taken;
  logic               fetch_clear;
  logic               writeback_clear;
  logic               park_clear;
  logic [1:0]         append_ready;
  logic [15:0]        append_links;
  logic               append_want;
  logic               append_grant;
  logic               replay_request;
  logic [4:0]         replay_list;
  logic               replay_grant;
  logic               prefer_replay_q;
  logic               record_fire;
  logic [8:0]         append_entry;
  logic [8:0]         replay_entry;
  logic [31:0]        list_ready;
  logic [3:0]         fill_done;
  logic [3:0][2:0]    fill_mshr;
  logic [3:0]         mshr_free_q;
  logic [3:0][2:0]    mshr_free_id_q;
  logic [7:0]         park_address;
  logic [127:0]       park_wdata;
  logic [127:0]       request_rdata;
  logic [127:0]       response_rdata;
  logic [15:0]        writeback_pending;
  logic [15:0][19:0]  writeback_dest;

  // Land the slices' MSHR releases before the list logic decodes them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mshr_free_q <= '0;
    end else begin
      mshr_free_q <= mshr_free;
    end
  end

  always_ff @(posedge clk) begin
    mshr_free_id_q <= mshr_free_id;
  end

  // Miss FIFOs, credited so they never overflow, written when the second beat of a record lands
  for (genvar slice = 0; slice < 4; slice++) begin : g_fifo
    logic        landing_clk;
    logic [94:0] landing_q;

    tcc_clock_gate u_landing_gate (
      .clk         (clk),
      .enable      (beat_first[slice]),
      .test_enable (scan_en),
      .gated_clk   (landing_clk)
    );

    always_ff @(posedge landing_clk) begin
      landing_q <= beat_data[slice];
    end

    tcc_fifo #(
      .WIDTH ($bits(miss_record_t)),
      .DEPTH (4)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (beat_second[slice]),
      .write_data ({landing_q, beat_data[slice][93:0]}),
      .full       (fifo_full[slice]),
      .read       (take && grant == 2'(slice)),
      .valid      (fifo_valid[slice]),
      .read_data  (fifo_data[slice])
    );
  end

  // Move a slice's oldest record into the record register
  tcc_round_robin #(
    .COUNT (4)
  ) u_record_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (fifo_valid),
    .advance     (take),
    .grant_valid (grant_valid),
    .grant_index (grant)
  );

  assign take = grant_valid & (~record_valid_q | record_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
    end else if (take) begin
      record_valid_q <= 1'b1;
    end else if (record_fire) begin
      record_valid_q <= 1'b0;
    end
  end

  tcc_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record       <= fifo_data[grant];
    record_slice <= grant;
  end

  // Take a record only when every engine it needs can take its part
  assign fetch_clear     = ~record.fetch | fetch_ready;
  assign writeback_clear = ~record.writeback | writeback_ready;
  assign park_clear      = ~record.park | append_ready[record.kind];
  assign append_want     = record_valid_q & record.park & park_clear & fetch_clear & writeback_clear;

  // Alternate the park SRAMs between appends and replay reads when both wait
  assign replay_grant = replay_request & (prefer_replay_q | ~append_want);
  assign append_grant = append_want & ~replay_grant;
  assign record_fire  = record_valid_q & fetch_clear & writeback_clear & park_clear & (~record.park | append_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_replay_q <= 1'b0;
    end else if (append_grant) begin
      prefer_replay_q <= 1'b1;
    end else if (replay_grant) begin
      prefer_replay_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_credit      <= '0;
      release_request  <= 1'b0;
      release_response <= 1'b0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        miss_credit[slice] <= take && grant == 2'(slice);
      end
      release_request  <= replay_grant & ~replay_entry[8];
      release_response <= replay_grant & replay_entry[8];
    end
  end

  // Lists
  tcc_park_lists u_park_lists (
    .clk            (clk),
    .rst_n          (lists_rst_n),
    .scan_en        (scan_en),
    .append         (append_grant),
    .append_list    ({record_slice, record.mshr}),
    .append_kind    (record.kind),
    .append_ready   (append_ready),
    .append_entry   (append_entry),
    .append_links   (append_links),
    .replay         (replay_grant),
    .replay_list    (replay_list),
    .replay_entry   (replay_entry),
    .request_links  (request_rdata[93:78]),
    .response_links (response_rdata[93:78]),
    .fill_done      (fill_done),
    .fill_mshr      (fill_mshr),
    .mshr_free      (mshr_free_q),
    .mshr_free_id   (mshr_free_id_q),
    .list_ready     (list_ready)
  );

  // Park SRAMs
  assign park_address = append_grant ? append_entry[7:0] : replay_entry[7:0];
  assign park_wdata   = {34'd0, append_links, record.park_data};

  tcc_sram_256x128 u_park_req (
    .clk   (clk),
    .read  (replay_grant & ~replay_entry[8]),
    .write (append_grant & ~record.kind),
    .addr  (park_address),
    .wdata (park_wdata),
    .rdata (request_rdata)
  );

  tcc_sram_256x128 u_park_rsp (
    .clk   (clk),
    .read  (replay_grant & replay_entry[8]),
    .write (append_grant & record.kind),
    .addr  (park_address),
    .wdata (park_wdata),
    .rdata (response_rdata)
  );

  // Replays
  tcc_replay_engine #(
    .CREDITS (REPLAY_CREDITS)
  ) u_replay_engine (
    .clk            (clk),
    .rst_n          (replay_rst_n),
    .scan_en        (scan_en),
    .list_ready     (list_ready),
    .request        (replay_request),
    .request_list   (replay_list),
    .grant          (replay_grant),
    .grant_kind     (replay_entry[8]),
    .request_rdata  (request_rdata[77:0]),
    .response_rdata (response_rdata[77:0]),
    .replay_send    (replay_send),
    .replay_slice   (replay_slice),
    .replay_bus     (replay_bus),
    .replay_taken   (replay_taken)
  );

  // Fetches and fills
  tcc_fetch_engine u_fetch_engine (
    .clk               (clk),
    .rst_n             (fetch_rst_n),
    .port_rst_n        (port_rst_n),
    .scan_en           (scan_en),
    .ctx_base          (ctx_base),
    .request_valid     (record_fire & record.fetch),
    .request_ready     (fetch_ready),
    .request_slice     (record_slice),
    .request_mshr      (record.mshr),
    .request_dest      (record.fetch_dest),
    .writeback_pending (writeback_pending),
    .writeback_taken   (writeback_taken),
    .writeback_dest    (writeback_dest),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arid        (m_axi_arid),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rresp       (m_axi_rresp),
    .fill_send         (fill_send),
    .fill_slice        (fill_slice),
    .fill_bus          (fill_bus),
    .fill_taken        (fill_taken),
    .fill_done         (fill_done),
    .fill_mshr         (fill_mshr),
    .fill_error_event  (fill_error_event)
  );

  // Write-backs
  tcc_writeback_engine u_writeback_engine (
    .clk                   (clk),
    .rst_n                 (writeback_rst_n),
    .port_rst_n            (port_rst_n),
    .scan_en               (scan_en),
    .ctx_base              (ctx_base),
    .request_valid         (record_fire & record.writeback),
    .request_ready         (writeback_ready),
    .request_taken         (writeback_taken),
    .request_dest          (record.wb_dest),
    .request_context       (record.wb_context),
    .pending               (writeback_pending),
    .pending_dest          (writeback_dest),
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
    .writeback_error_event (writeback_error_event)
  );

  // synopsys translate_off
  // Check nothing until the reset has been low on two edges in a row. The copies of the synchronized reset start
  // random, so one low sample does not show that the reset has acted.
  logic reset_low  = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_low <= !rst_n;
    if (reset_low && !rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Credit discipline
  no_overrun : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    (beat_second & fifo_full) == '0)
    else $error("tcc_miss_handler: slice wrote a miss record beyond its credits");
  // synopsys translate_on

endmodule
