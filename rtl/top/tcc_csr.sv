// Configuration and status registers

module tcc_csr (
  input  logic                  csr_clk,
  input  logic                  domain_rst_n,
  input  logic                  port_release,
  input  logic                  port_gate_n,
  input  logic                  scan_en,
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [11:0]           s_axil_awaddr,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  output logic [1:0]            s_axil_bresp,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  input  logic [11:0]           s_axil_araddr,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  input  logic [3:0][5:0][31:0] event_count,
  input  logic [15:0]           fill_error_count,
  input  logic [15:0]           writeback_error_count,
  output logic [19:0]           age_interval,
  output logic [3:0]            age_limit,
  output logic [1:0]            retry_limit,
  output logic [16:0]           ctx_base
);

  localparam logic [31:0] BLOCK_ID       = 32'h7CC0_0100;
  localparam logic [9:0]  AGE_TICK_WORD  = 10'h001;
  localparam logic [9:0]  LIMITS_WORD    = 10'h002;
  localparam logic [9:0]  BASE_LOW_WORD  = 10'h003;
  localparam logic [9:0]  BASE_HIGH_WORD = 10'h004;

  logic        port_open_q;
  logic        port_enable;
  logic        aw_ready;
  logic        w_ready;
  logic        ar_ready;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        aw_held_q;
  logic        w_held_q;
  logic [9:0]  aw_word_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strobe_q;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_now;
  logic        write_mapped;
  logic        write_done_q;
  logic        write_error_q;
  logic        b_valid_q;
  logic        read_taken_q;
  logic        read_event_q;
  logic [4:0]  read_event_index_q;
  logic [31:0] config_value_q;
  logic        r_valid_q;
  logic        r_error_q;
  logic [31:0] r_data_q;
  logic        read_event;
  logic        read_error;
  logic [31:0] config_value;
  logic [31:0] event_value;
  logic [31:0] age_merged;
  logic [31:0] base_low_merged;
  logic [31:0] base_high_merged;
  logic [19:0] age_interval_q;
  logic [5:0]  limits_q;
  logic [8:0]  base_low_q;
  logic [7:0]  base_high_q;
  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;
  logic        r_clk;
  logic        age_clk;
  logic        base_low_clk;
  logic        base_high_clk;

  // Keep every handshake off from the reset edge until the domain has been cleared
  always_ff @(posedge csr_clk) begin
    port_open_q <= port_release;
  end

  assign port_enable = port_open_q & port_gate_n;

  // The handshakes take port_open_q alone: it equals port_enable on every csr_clk edge where the domain is out of
  // reset, and this keeps the clk-domain gate off the slave's own registers.
  assign aw_ready = port_open_q & ~aw_held_q & ~write_done_q & ~b_valid_q;
  assign w_ready  = port_open_q & ~w_held_q & ~write_done_q & ~b_valid_q;
  assign ar_ready = port_open_q & ~read_taken_q & ~r_valid_q;

  assign s_axil_awready = port_gate_n & aw_ready;
  assign s_axil_wready  = port_gate_n & w_ready;
  assign s_axil_bvalid  = port_enable & b_valid_q;
  assign s_axil_bresp   = {write_error_q, 1'b0};
  assign s_axil_arready = port_gate_n & ar_ready;
  assign s_axil_rvalid  = port_enable & r_valid_q;
  assign s_axil_rdata   = r_data_q;
  assign s_axil_rresp   = {r_error_q, 1'b0};

  assign aw_fire = s_axil_awvalid & aw_ready;
  assign w_fire  = s_axil_wvalid & w_ready;
  assign ar_fire = s_axil_arvalid & ar_ready;

  // Hold an address or data that arrives alone
  tcc_clock_gate u_aw_gate (
    .clk         (csr_clk),
    .enable      (aw_fire),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_word_q <= s_axil_awaddr[11:2];
  end

  tcc_clock_gate u_w_gate (
    .clk         (csr_clk),
    .enable      (w_fire),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data_q   <= s_axil_wdata;
    w_strobe_q <= s_axil_wstrb;
  end

  assign write_word   = aw_held_q ? aw_word_q : s_axil_awaddr[11:2];
  assign write_data   = w_held_q ? w_data_q : s_axil_wdata;
  assign write_strobe = w_held_q ? w_strobe_q : s_axil_wstrb;
  assign write_now    = (aw_held_q | aw_fire) & (w_held_q | w_fire);
  assign write_mapped = write_word inside {AGE_TICK_WORD, LIMITS_WORD, BASE_LOW_WORD, BASE_HIGH_WORD};

  // Sequence the write and its response
  always_ff @(posedge csr_clk) begin
    if (!domain_rst_n) begin
      aw_held_q    <= 1'b0;
      w_held_q     <= 1'b0;
      write_done_q <= 1'b0;
      b_valid_q    <= 1'b0;
    end else begin
      aw_held_q    <= (aw_held_q | aw_fire) & ~write_now;
      w_held_q     <= (w_held_q | w_fire) & ~write_now;
      write_done_q <= write_now;
      b_valid_q    <= (b_valid_q & ~s_axil_bready) | write_done_q;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (write_now) begin
      write_error_q <= ~write_mapped;
    end
  end

  // Merge the written bytes
  function automatic logic [31:0] merge(input logic [31:0] current, input logic [31:0] data,
                                        input logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++) begin
      merge[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : current[8*lane +: 8];
    end
  endfunction

  assign age_merged       = merge({12'd0, age_interval_q}, write_data, write_strobe);
  assign base_low_merged  = merge({base_low_q, 23'd0}, write_data, write_strobe);
  assign base_high_merged = merge({24'd0, base_high_q}, write_data, write_strobe);

  // Configuration registers
  tcc_clock_gate u_age_gate (
    .clk         (csr_clk),
    .enable      ((write_now && write_word == AGE_TICK_WORD) || !domain_rst_n),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    age_interval_q <= domain_rst_n ? age_merged[19:0] : 20'h00400;
  end

  always_ff @(posedge csr_clk) begin
    if (!domain_rst_n) begin
      limits_q <= 6'h28;
    end else if (write_now && write_word == LIMITS_WORD) begin
      limits_q <= write_strobe[0] ? write_data[5:0] : limits_q;
    end
  end

  tcc_clock_gate u_base_low_gate (
    .clk         (csr_clk),
    .enable      ((write_now && write_word == BASE_LOW_WORD) || !domain_rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_low_clk)
  );

  always_ff @(posedge base_low_clk) begin
    base_low_q <= domain_rst_n ? base_low_merged[31:23] : '0;
  end

  tcc_clock_gate u_base_high_gate (
    .clk         (csr_clk),
    .enable      ((write_now && write_word == BASE_HIGH_WORD) || !domain_rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_high_clk)
  );

  always_ff @(posedge base_high_clk) begin
    base_high_q <= domain_rst_n ? base_high_merged[7:0] : '0;
  end

  assign age_interval = age_interval_q;
  assign age_limit    = limits_q[3:0];
  assign retry_limit  = limits_q[5:4];
  assign ctx_base     = {base_high_q, base_low_q};

  // Take configuration values on the address handshake, so a write on the same edge is not seen
  always_comb begin
    config_value = '0;
    read_event   = (s_axil_araddr[11:8] == 4'h1);
    read_error   = 1'b0;
    if (read_event) begin
      read_error = s_axil_araddr[7] || s_axil_araddr[4:2] > 3'd5;
    end else begin
      case (s_axil_araddr[11:2])
        10'h000: config_value = BLOCK_ID;
        10'h001: config_value = {12'd0, age_interval_q};
        10'h002: config_value = {26'd0, limits_q};
        10'h003: config_value = {base_low_q, 23'd0};
        10'h004: config_value = {24'd0, base_high_q};
        10'h005: config_value = {writeback_error_count, fill_error_count};
        default: read_error = 1'b1;
      endcase
    end
  end

  tcc_clock_gate u_ar_gate (
    .clk         (csr_clk),
    .enable      (ar_fire),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    config_value_q     <= config_value;
    read_event_q       <= read_event & ~read_error;
    read_event_index_q <= {s_axil_araddr[6:5], s_axil_araddr[4:2]};
    r_error_q          <= read_error;
  end

  // Select an event counter in the second cycle, where its value may be a cycle newer.
  // Events 6 and 7 do not exist, so their offsets select 0 and the decode has no unknown leg.
  tcc_clock_gate u_r_gate (
    .clk         (csr_clk),
    .enable      (read_taken_q),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_comb begin
    event_value = '0;
    for (int event_index = 0; event_index < 6; event_index++) begin
      if (read_event_index_q[2:0] == 3'(event_index)) begin
        event_value = event_count[read_event_index_q[4:3]][event_index];
      end
    end
  end

  always_ff @(posedge r_clk) begin
    r_data_q <= read_event_q ? event_value : config_value_q;
  end

  // Raise rvalid on the edge after the address handshake
  always_ff @(posedge csr_clk) begin
    if (!domain_rst_n) begin
      read_taken_q <= 1'b0;
      r_valid_q    <= 1'b0;
    end else begin
      read_taken_q <= ar_fire;
      r_valid_q    <= (r_valid_q & ~s_axil_rready) | read_taken_q;
    end
  end

  // synopsys translate_off
  // Check nothing until the reset has been low on two edges in a row. The copies of the synchronized reset start
  // random, so one low sample does not show that the reset has acted.
  logic reset_low  = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge csr_clk) begin
    reset_low <= !domain_rst_n;
    if (reset_low && !domain_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // AXI4-Lite handshake rules. An AXI4-Lite reset drops an open transfer, so the checks stay off through it.
  logic transfer_checked;

  assign transfer_checked = reset_seen && domain_rst_n === 1'b1 && port_enable === 1'b1;

  b_held : assert property (@(posedge csr_clk) disable iff (!transfer_checked)
    s_axil_bvalid && !s_axil_bready |=> s_axil_bvalid && $stable(s_axil_bresp))
    else $error("tcc_csr: B response dropped before bready");
  r_held : assert property (@(posedge csr_clk) disable iff (!transfer_checked)
    s_axil_rvalid && !s_axil_rready |=> s_axil_rvalid && $stable(s_axil_rdata) && $stable(s_axil_rresp))
    else $error("tcc_csr: R data dropped or changed before rready");
  handshakes_match_port : assert property (@(posedge csr_clk) disable iff (!reset_seen || domain_rst_n !== 1'b1)
    port_open_q |-> port_gate_n)
    else $error("tcc_csr: port register open while the port gate is closed");
  // synopsys translate_on

endmodule
