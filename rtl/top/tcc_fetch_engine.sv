// Context fetch engine

module tcc_fetch_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,
  input  logic [16:0]      ctx_base,
  input  logic             request_valid,
  output logic             request_ready,
  input  logic [1:0]       request_slice,
  input  logic [2:0]       request_mshr,
  input  logic [19:0]      request_dest,
  input  logic [15:0]      writeback_pending,
  input  logic             writeback_taken,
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
  output logic             fill_send,
  output logic [1:0]       fill_slice,
  output logic [67:0]      fill_bus,
  input  logic [3:0]       fill_taken,
  output logic [3:0]       fill_done,
  output logic [3:0][2:0]  fill_mshr,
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
  logic             issue_room_q;
  logic             issue_q;
  logic             hold_q;
  logic             head_valid_q;
  logic [3:0][24:0] queue_entries;
  logic [1:0]       head_index;
  logic [3:0]       entry_hold;
  logic [40:0]      ar_word;
  logic             r_valid;
  logic             r_take;
  logic [133:0]     r_word;
  logic [127:0]     r_data;
  logic [3:0]       r_id;
  logic [1:0]       r_resp;
  logic [5:0]       r_owner;
  logic [1:0]       r_slice;
  logic [3:0]       fill_busy_q;
  logic             send_clk;

  // Queue the fetches of accepted miss records
  tcc_fifo #(
    .WIDTH (25),
    .DEPTH (4)
  ) u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write          (request_valid),
    .write_data     ({request_slice, request_mshr, request_dest}),
    .full           (queue_full),
    .read           (issue),
    .valid          (queue_valid),
    .read_data      ({head_slice, head_mshr, head_dest}),
    .entries        (queue_entries),
    .read_index     (head_index)
  );

  assign request_ready = ~queue_full;

  // Hold a fetch behind an unanswered write-back of the same context
  // Compare every queue entry, all from registers, and select the head's result last, because the head select and the
  // sixteen compares do not fit one cycle in series.
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      entry_hold[entry] = 1'b0;
      for (int id = 0; id < 16; id++) begin
        entry_hold[entry] = entry_hold[entry] | (writeback_pending[id] && writeback_dest[id] == queue_entries[entry][19:0]);
      end
    end
  end

  assign hold = entry_hold[head_index];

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

  // Take the hold and the room for an issue from registers. A head that stays, with no new write-back, can only lose
  // matches, and without an issue read IDs and AR skid space only come free, so the registered values still hold one
  // cycle later. After an issue, a new head or a new write-back the engine waits a cycle for its new state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_room_q <= 1'b0;
      issue_q      <= 1'b0;
      hold_q       <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      issue_room_q <= id_available & ar_ready;
      issue_q      <= issue;
      hold_q       <= hold;
      head_valid_q <= queue_valid;
    end
  end

  assign issue = queue_valid & head_valid_q & ~hold_q & ~writeback_taken & issue_room_q & ~issue_q;

  tcc_skid_buffer #(
    .WIDTH (41)
  ) u_ar_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_gate_n  (1'b1),
    .out_gate_n (port_rst_n),
    .scan_en    (scan_en),
    .in_valid   (issue),
    .in_ready   (ar_ready),
    .in_data    ({ctx_base, head_dest, free_id}),
    .out_valid  (m_axi_arvalid),
    .out_ready  (m_axi_arready),
    .out_data   (ar_word)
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
    .clk        (clk),
    .rst_n      (rst_n),
    .in_gate_n  (port_rst_n),
    .out_gate_n (1'b1),
    .scan_en    (scan_en),
    .in_valid   (m_axi_rvalid),
    .in_ready   (m_axi_rready),
    .in_data    ({m_axi_rdata, m_axi_rid, m_axi_rresp}),
    .out_valid  (r_valid),
    .out_ready  (r_take),
    .out_data   (r_word)
  );

  assign {r_data, r_id, r_resp} = r_word;
  assign r_owner                = id_owner_q[r_id];
  assign r_slice                = r_owner[5:4];

  // Send the context to its slice's edge, one fill in flight per slice
  assign r_take           = r_valid & ~fill_busy_q[r_slice];
  assign fill_error_event = r_take & (r_resp != 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy_q <= '0;
      fill_send   <= 1'b0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (r_take && r_slice == 2'(slice)) begin
          fill_busy_q[slice] <= 1'b1;
        end else if (fill_taken[slice]) begin
          fill_busy_q[slice] <= 1'b0;
        end
      end
      fill_send <= r_take;
    end
  end

  tcc_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (r_take),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    fill_slice <= r_slice;
    fill_bus   <= {r_owner[3:1], r_resp != 2'b00, r_owner[0] ? r_data[127:64] : r_data[63:0]};
  end

  // Keep the MSHR of each fill in flight for the park lists
  for (genvar slice = 0; slice < 4; slice++) begin : g_fill
    logic       mshr_clk;
    logic [2:0] mshr_q;

    tcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (r_take && r_slice == 2'(slice)),
      .test_enable (scan_en),
      .gated_clk   (mshr_clk)
    );

    always_ff @(posedge mshr_clk) begin
      mshr_q <= r_owner[3:1];
    end

    assign fill_mshr[slice] = mshr_q;
  end

  assign fill_done = fill_taken;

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

  // Read IDs are never reused before their data returns
  r_known_id : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) r_valid |-> id_busy[r_id])
    else $error("tcc_fetch_engine: read data for an ID with no fetch outstanding");
  // synopsys translate_on

endmodule
