// Context fetch engine

module tcc_fetch_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [16:0]      ctx_base,
  input  logic             request_valid,
  output logic             request_ready,
  input  logic [1:0]       request_slice,
  input  logic [2:0]       request_mshr,
  input  logic [19:0]      request_dest,
  input  logic [15:0]      writeback_pending,
  input  logic [15:0][19:0] writeback_dest,
  output logic             m_axi_arvalid,
  input  logic             m_axi_arready,
  output logic [39:0]      m_axi_araddr,
  output logic [3:0]       m_axi_arid,
  input  logic             m_axi_rvalid,
  output logic             m_axi_rready,
  input  logic [127:0]     m_axi_rdata,
  input  logic [3:0]       m_axi_rid,
  input  logic [1:0]       m_axi_rresp,
  output logic [3:0]       fill_valid,
  input  logic [3:0]       fill_ready,
  output logic [3:0][2:0]  fill_mshr,
  output logic [3:0][63:0] fill_context,
  output logic [3:0]       fill_error,
  output logic             fill_error_event
);

  logic             queue_full;
  logic             queue_valid;
  logic [1:0]       head_slice;
  logic [2:0]       head_mshr;
  logic [19:0]      head_dest;
  logic             hold;
  logic [15:0]      id_busy;
  logic [5:0]       id_owner_q [16];
  logic             id_available;
  logic [3:0]       free_id;
  logic             ar_ready;
  logic             issue;
  logic [40:0]      ar_word;
  logic             r_valid;
  logic             r_take;
  logic [133:0]     r_word;
  logic [127:0]     r_data;
  logic [3:0]       r_id;
  logic [1:0]       r_resp;
  logic [5:0]       r_owner;
  logic [1:0]       r_slice;
  logic [3:0]       fill_valid_q;
  logic [3:0]       fill_open;

  // Queue the fetches of accepted miss records
  tcc_fifo #(
    .WIDTH (25),
    .DEPTH (4)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (request_valid),
    .write_data ({request_slice, request_mshr, request_dest}),
    .full       (queue_full),
    .read       (issue),
    .valid      (queue_valid),
    .read_data  ({head_slice, head_mshr, head_dest})
  );

  assign request_ready = ~queue_full;

  // Hold a fetch behind an unanswered write-back of the same context
  always_comb begin
    hold = 1'b0;
    for (int id = 0; id < 16; id++) begin
      hold = hold | (writeback_pending[id] && writeback_dest[id] == head_dest);
    end
  end

  // Read IDs, each held until its data returns
  tcc_id_pool u_id_pool (
    .clk          (clk),
    .rst_n        (rst_n),
    .take         (issue),
    .give_back    (r_take),
    .give_back_id (r_id),
    .available    (id_available),
    .free_id      (free_id),
    .busy         (id_busy)
  );

  assign issue = queue_valid & ~hold & id_available & ar_ready;

  tcc_skid_buffer #(
    .WIDTH (41)
  ) u_ar_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (issue),
    .in_ready  (ar_ready),
    .in_data   ({ctx_base, head_dest, free_id}),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  (ar_word)
  );

  assign m_axi_araddr = {ar_word[40:4], 3'b000};
  assign m_axi_arid   = ar_word[3:0];

  // Note the slice, MSHR and lane of each read
  always_ff @(posedge clk) begin
    if (issue) begin
      id_owner_q[free_id] <= {head_slice, head_mshr, head_dest[0]};
    end
  end

  // Register the read data at the port
  tcc_skid_buffer #(
    .WIDTH (134)
  ) u_r_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (m_axi_rvalid),
    .in_ready  (m_axi_rready),
    .in_data   ({m_axi_rdata, m_axi_rid, m_axi_rresp}),
    .out_valid (r_valid),
    .out_ready (r_take),
    .out_data  (r_word)
  );

  assign {r_data, r_id, r_resp} = r_word;
  assign r_owner                = id_owner_q[r_id];
  assign r_slice                = r_owner[5:4];

  // Pass the context to its slice when that slice's fill register is free
  assign fill_open        = ~fill_valid_q | fill_ready;
  assign r_take           = r_valid & fill_open[r_slice];
  assign fill_error_event = r_take & (r_resp != 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (r_take && r_slice == 2'(slice)) begin
          fill_valid_q[slice] <= 1'b1;
        end else if (fill_ready[slice]) begin
          fill_valid_q[slice] <= 1'b0;
        end
      end
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_fill
    logic        fill_clk;
    logic [2:0]  mshr_q;
    logic [63:0] context_q;
    logic        error_q;

    tcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (r_take && r_slice == 2'(slice)),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      mshr_q    <= r_owner[3:1];
      context_q <= r_owner[0] ? r_data[127:64] : r_data[63:0];
      error_q   <= (r_resp != 2'b00);
    end

    assign fill_mshr[slice]    = mshr_q;
    assign fill_context[slice] = context_q;
    assign fill_error[slice]   = error_q;
  end

  assign fill_valid = fill_valid_q;

  // Read IDs are never reused before their data returns
  r_known_id : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) r_valid |-> id_busy[r_id])
    else $error("tcc_fetch_engine: read data for an ID with no fetch outstanding");

endmodule
