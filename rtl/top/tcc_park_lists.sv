// Park lists of the miss handler

module tcc_park_lists #(
  parameter int LISTS = 32
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            append,
  input  logic [4:0]      append_list,
  input  logic            append_kind,
  output logic [1:0]      append_ready,
  output logic [8:0]      append_entry,
  output logic [15:0]     append_links,
  input  logic            replay,
  input  logic [4:0]      replay_list,
  output logic [8:0]      replay_entry,
  input  logic [15:0]     request_links,
  input  logic [15:0]     response_links,
  input  logic [3:0]      fill_done,
  input  logic [3:0][2:0] fill_mshr,
  input  logic [3:0]      mshr_free,
  input  logic [3:0][2:0] mshr_free_id,
  output logic [31:0]     list_ready
);

  logic [8:0]      head [LISTS];
  logic [8:0]      last [LISTS];
  logic [7:0]      spare [2][LISTS];
  logic [511:0]    next_kind_q;
  logic            kind_write_q;
  logic [8:0]      kind_entry_q;
  logic            kind_value_q;
  logic            advance_kind;
  logic [8:0]      advance_from_q;
  logic [31:0]     occupied_q;
  logic [31:0]     filled_q;
  logic [1:0]      candidate_valid;
  logic [7:0]      candidate [2];
  logic [7:0]      append_slot;
  logic [7:0]      append_new;
  logic            replay_last;
  logic            advance_q;
  logic [4:0]      advance_list_q;
  logic            read_kind_q;
  logic [15:0]     read_links;
  logic [8:0]      advance_entry;

  // Write into the list's spare slot of the kind and take a new spare for the list
  assign append_ready = candidate_valid;
  assign append_slot  = spare[append_kind][append_list];
  assign append_new   = candidate[append_kind];
  assign append_entry = {append_kind, append_slot};

  // Each entry carries both spare slots of its list, so its successor is found in either SRAM
  assign append_links[7:0]  = append_kind ? spare[0][append_list] : append_new;
  assign append_links[15:8] = append_kind ? append_new : spare[1][append_list];

  // Read the head for replay and step to its successor when the SRAM data returns
  assign replay_entry = head[replay_list];
  assign replay_last  = (replay_entry == last[replay_list]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance_q <= 1'b0;
    end else begin
      advance_q <= replay & ~replay_last;
    end
  end

  always_ff @(posedge clk) begin
    if (replay) begin
      advance_list_q <= replay_list;
      advance_from_q <= replay_entry;
      read_kind_q    <= replay_entry[8];
    end
  end

  // Look up the successor's kind with the SRAM read, a cycle after the head was chosen
  assign read_links    = read_kind_q ? response_links : request_links;
  assign advance_entry = {advance_kind, advance_kind ? read_links[15:8] : read_links[7:0]};

  // Heads, last entries and spare slots
  for (genvar list = 0; list < LISTS; list++) begin : g_list
    logic       head_clk;
    logic       last_clk;
    logic [1:0] spare_clk;
    logic       advance_here;
    logic [8:0] head_q;
    logic [8:0] last_q;

    assign advance_here = advance_q && advance_list_q == 5'(list);

    tcc_clock_gate u_head_gate (
      .clk         (clk),
      .enable      ((append && append_list == 5'(list) && !occupied_q[list])
                    || advance_here),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    // An advance and an append never meet on one list, because the list still holds the successor
    always_ff @(posedge head_clk) begin
      head_q <= advance_here ? advance_entry : append_entry;
    end

    tcc_clock_gate u_last_gate (
      .clk         (clk),
      .enable      (append && append_list == 5'(list)),
      .test_enable (scan_en),
      .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk) begin
      last_q <= append_entry;
    end

    assign head[list] = head_q;
    assign last[list] = last_q;

    // Start list n with slot n of each SRAM as its spares
    for (genvar kind = 0; kind < 2; kind++) begin : g_spare
      logic [7:0] spare_q;

      tcc_clock_gate u_gate (
        .clk         (clk),
        .enable      ((append && append_list == 5'(list) && append_kind == 1'(kind)) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (spare_clk[kind])
      );

      always_ff @(posedge spare_clk[kind]) begin
        spare_q <= rst_n ? append_new : 8'(list);
      end

      assign spare[kind][list] = spare_q;
    end
  end

  // Record the kind of each entry's successor a cycle late.
  // An advance reads it two cycles after the successor's append at the earliest, since appends and replays take turns.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_write_q <= 1'b0;
    end else begin
      kind_write_q <= append & occupied_q[append_list];
    end
  end

  always_ff @(posedge clk) begin
    kind_entry_q <= last[append_list];
    kind_value_q <= append_kind;
  end

  always_ff @(posedge clk) begin
    if (kind_write_q) begin
      next_kind_q[kind_entry_q] <= kind_value_q;
    end
  end

  assign advance_kind = next_kind_q[advance_from_q];

  // List state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied_q <= '0;
      filled_q   <= '0;
    end else begin
      for (int list = 0; list < LISTS; list++) begin
        if (append && append_list == 5'(list)) begin
          occupied_q[list] <= 1'b1;
        end else if (replay && replay_list == 5'(list) && replay_last) begin
          occupied_q[list] <= 1'b0;
        end
        if (fill_done[list / 8] && fill_mshr[list / 8] == 3'(list % 8)) begin
          filled_q[list] <= 1'b1;
        end else if (mshr_free[list / 8] && mshr_free_id[list / 8] == 3'(list % 8)) begin
          filled_q[list] <= 1'b0;
        end
      end
    end
  end

  assign list_ready = occupied_q & filled_q;

  // Free slots of each SRAM, with one taken ahead as the next spare
  for (genvar kind = 0; kind < 2; kind++) begin : g_free
    logic [255:0] free_q;
    logic         candidate_valid_q;
    logic [7:0]   candidate_q;
    logic         take;
    logic         refill;
    logic [15:0]  group_any;
    logic [3:0]   group;
    logic [3:0]   offset [16];
    logic [7:0]   first;

    assign take   = append && append_kind == 1'(kind);
    assign refill = (~candidate_valid_q | take) & (|group_any);

    // Find the lowest free slot in two levels of sixteen
    always_comb begin
      for (int index = 0; index < 16; index++) begin
        group_any[index] = |free_q[16*index +: 16];
        offset[index]    = '0;
        for (int bit_index = 15; bit_index >= 0; bit_index--) begin
          if (free_q[16*index + bit_index]) begin
            offset[index] = 4'(bit_index);
          end
        end
      end
      group = '0;
      for (int index = 15; index >= 0; index--) begin
        if (group_any[index]) begin
          group = 4'(index);
        end
      end
      first = {group, offset[group]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_q            <= {{(256 - LISTS){1'b1}}, {LISTS{1'b0}}};
        candidate_valid_q <= 1'b0;
      end else begin
        if (refill) begin
          free_q[first] <= 1'b0;
        end
        if (replay && replay_entry[8] == 1'(kind)) begin
          free_q[replay_entry[7:0]] <= 1'b1;
        end
        if (refill) begin
          candidate_valid_q <= 1'b1;
        end else if (take) begin
          candidate_valid_q <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (refill) begin
        candidate_q <= first;
      end
    end

    assign candidate_valid[kind] = candidate_valid_q;
    assign candidate[kind]       = candidate_q;
  end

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

  // One SRAM operation per cycle, and an append only with a spare to take
  single_operation : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(append && replay))
    else $error("tcc_park_lists: append and replay in one cycle");
  spare_available : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    append |-> append_ready[append_kind])
    else $error("tcc_park_lists: append without a free slot");
  replay_from_ready_list : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    replay |-> list_ready[replay_list])
    else $error("tcc_park_lists: replay from a list that is empty or not filled");

  for (genvar slice = 0; slice < 4; slice++) begin : g_close
    close_empty_list : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      mshr_free[slice] |-> !occupied_q[{2'(slice), mshr_free_id[slice]}])
      else $error("tcc_park_lists: MSHR freed with parked entries");
  end
  // synopsys translate_on

endmodule
