// Context write-back engine

module tcc_writeback_engine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,
  input  logic [16:0]       ctx_base,
  input  logic              request_valid,
  output logic              request_ready,
  output logic              request_taken,
  input  logic [19:0]       request_dest,
  input  logic [63:0]       request_context,
  output logic [15:0]       pending,
  output logic [15:0][19:0] pending_dest,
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
  output logic              writeback_error_event
);

  logic         id_available;
  logic [3:0]   free_id;
  logic         skid_ready;
  logic         accept;
  logic         ready_q;
  logic         accept_q;
  logic         word_valid;
  logic [104:0] word;
  logic         aw_sent_q;
  logic         w_sent_q;
  logic         aw_done;
  logic         w_done;
  logic         retire;
  logic         b_valid_q;
  logic [3:0]   b_id_q;
  logic         b_error_q;

  // Write IDs, each held with its destination until the B response
  tcc_id_pool u_id_pool (
    .clk          (clk),
    .rst_n        (rst_n),
    .take         (accept),
    .give_back    (b_valid_q),
    .give_back_id (b_id_q),
    .available    (id_available),
    .free_id      (free_id),
    .busy         (pending)
  );

  // Offer readiness from a register. Without an accept, IDs and skid space only come free, so the registered value
  // still holds one cycle later; after an accept the engine waits a cycle for its new state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q  <= 1'b0;
      accept_q <= 1'b0;
    end else begin
      ready_q  <= id_available & skid_ready;
      accept_q <= accept;
    end
  end

  assign request_ready = ready_q & ~accept_q;
  assign request_taken = accept_q;
  assign accept        = request_valid & request_ready;

  for (genvar id = 0; id < 16; id++) begin : g_entry
    logic        entry_clk;
    logic [19:0] dest_q;

    tcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && free_id == 4'(id)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      dest_q <= request_dest;
    end

    assign pending_dest[id] = dest_q;
  end


  // Offer AW and W from one register so that W never leads its address
  tcc_skid_buffer #(
    .WIDTH (105)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_gate_n  (1'b1),
    .out_gate_n (port_rst_n),
    .scan_en    (scan_en),
    .in_valid   (accept),
    .in_ready   (skid_ready),
    .in_data    ({ctx_base, request_dest, free_id, request_context}),
    .out_valid  (word_valid),
    .out_ready  (retire),
    .out_data   (word)
  );

  assign m_axi_awvalid = word_valid & ~aw_sent_q;
  assign m_axi_awaddr  = {word[104:68], 3'b000};
  assign m_axi_awid    = word[67:64];
  assign m_axi_wvalid  = word_valid & ~w_sent_q;
  assign m_axi_wdata   = {word[63:0], word[63:0]};
  assign m_axi_wstrb   = word[68] ? 16'hFF00 : 16'h00FF;

  assign aw_done = aw_sent_q | m_axi_awready;
  assign w_done  = w_sent_q | m_axi_wready;
  assign retire  = word_valid & aw_done & w_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_sent_q <= 1'b0;
      w_sent_q  <= 1'b0;
    end else begin
      aw_sent_q <= word_valid & aw_done & ~retire;
      w_sent_q  <= word_valid & w_done & ~retire;
    end
  end

  // Register the write response
  assign m_axi_bready = port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= m_axi_bvalid;
    end
  end

  always_ff @(posedge clk) begin
    b_id_q    <= m_axi_bid;
    b_error_q <= (m_axi_bresp != 2'b00);
  end

  assign writeback_error_event = b_valid_q & b_error_q;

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

  // AXI4 write rules
  aw_held : assert property (@(posedge clk) disable iff (!reset_seen || port_rst_n !== 1'b1 || rst_n !== 1'b1)
    m_axi_awvalid && !m_axi_awready |=> m_axi_awvalid && $stable(m_axi_awaddr) && $stable(m_axi_awid))
    else $error("tcc_writeback_engine: AW dropped or changed before awready");
  w_held : assert property (@(posedge clk) disable iff (!reset_seen || port_rst_n !== 1'b1 || rst_n !== 1'b1)
    m_axi_wvalid && !m_axi_wready |=> m_axi_wvalid && $stable(m_axi_wdata) && $stable(m_axi_wstrb))
    else $error("tcc_writeback_engine: W dropped or changed before wready");
  b_known_id : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    b_valid_q |-> pending[b_id_q])
    else $error("tcc_writeback_engine: write response for an ID with no write-back outstanding");
  // synopsys translate_on

endmodule
