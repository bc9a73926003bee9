// Slice edge registers

module tcc_slice_edge #(
  parameter int RECORD_WIDTH = 189,
  parameter int BEAT_WIDTH   = 95,
  parameter int FILL_WIDTH   = 68,
  parameter int REPLAY_WIDTH = 82,
  parameter int REPLAY_DEPTH = 3,
  parameter int SLICE        = 0
) (
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  output logic                    slice_rst_n,

  // Slice outputs
  input  logic                    miss_valid,
  input  logic [RECORD_WIDTH-1:0] miss_record,
  input  logic                    mshr_free,
  input  logic [2:0]              mshr_free_id,
  input  logic                    done_req,
  input  logic [5:0]              slice_event,

  // Slice inputs
  output logic                    fill_valid,
  input  logic                    fill_ready,
  output logic [FILL_WIDTH-1:0]   fill_word,
  output logic                    replay_valid,
  input  logic                    replay_ready,
  output logic [REPLAY_WIDTH-1:0] replay_word,
  output logic                    miss_credit,
  output logic                    age_tick,
  output logic [5:0]              limits,

  // Miss records to the miss handler, in two beats
  output logic                    beat_first,
  output logic                    beat_second,
  output logic [BEAT_WIDTH-1:0]   beat_data,

  // Events to the miss handler, the request dispatch and the counters
  output logic                    mshr_free_q,
  output logic [2:0]              mshr_free_id_q,
  output logic                    done_req_q,
  output logic [5:0]              slice_event_q,

  // Words from the miss handler, on buses shared by the four slices
  input  logic                    fill_send,
  input  logic [1:0]              fill_slice,
  input  logic [FILL_WIDTH-1:0]   fill_bus,
  output logic                    fill_taken,
  input  logic                    replay_send,
  input  logic [1:0]              replay_slice,
  input  logic [REPLAY_WIDTH-1:0] replay_bus,
  output logic                    replay_taken,
  input  logic                    miss_credit_in,
  input  logic                    age_tick_in,
  input  logic [5:0]              limits_in
);

  localparam int LOW_WIDTH = RECORD_WIDTH - BEAT_WIDTH;

  logic                    rst_n;
  logic                    low_clk;
  logic                    beat_clk;
  logic [LOW_WIDTH-1:0]    low_q;
  logic [BEAT_WIDTH-1:0]   beat_q;
  logic                    first_q;
  logic                    fill_load;
  logic                    fill_clk;
  logic                    replay_load;
  logic                    replay_pop;
  logic [REPLAY_DEPTH-1:0] replay_held_q;
  logic [REPLAY_DEPTH:0]   replay_below;
  logic [REPLAY_DEPTH:0]   replay_above;
  logic [REPLAY_DEPTH:0][REPLAY_WIDTH-1:0] replay_stage;

  // Copy the core reset for the slice and this edge
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  assign slice_rst_n = rst_n;

  // Register each slice output where it leaves the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q       <= 1'b0;
      beat_first    <= 1'b0;
      beat_second   <= 1'b0;
      mshr_free_q   <= 1'b0;
      done_req_q    <= 1'b0;
      slice_event_q <= '0;
    end else begin
      first_q       <= miss_valid;
      beat_first    <= miss_valid;
      beat_second   <= first_q;
      mshr_free_q   <= mshr_free;
      done_req_q    <= done_req;
      slice_event_q <= slice_event;
    end
  end

  always_ff @(posedge clk) begin
    mshr_free_id_q <= mshr_free_id;
  end

  // Send the upper part of a record first and the lower part on the next cycle, each from a register that drives
  // only the wire to the miss handler
  tcc_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (miss_valid),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_q <= miss_record[LOW_WIDTH-1:0];
  end

  tcc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (miss_valid | first_q),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_q <= miss_valid ? miss_record[RECORD_WIDTH-1 -: BEAT_WIDTH] : BEAT_WIDTH'(low_q);
  end

  assign beat_data = beat_q;

  // Hold a fill for the slice's fill port
  assign fill_load = fill_send && fill_slice == 2'(SLICE);

  tcc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_load),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_word <= fill_bus;
  end

  // Queue replays for the slice's replay port, oldest in entry 0, which drives the port.
  // The replay engine holds a credit for each entry, so the queue never overflows and the next word is already here
  // when the slice takes one.
  assign replay_load = replay_send && replay_slice == 2'(SLICE);
  assign replay_pop  = replay_held_q[0] & replay_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_held_q <= '0;
    end else if (replay_load && !replay_pop) begin
      replay_held_q <= {replay_held_q[REPLAY_DEPTH-2:0], 1'b1};
    end else if (replay_pop && !replay_load) begin
      replay_held_q <= {1'b0, replay_held_q[REPLAY_DEPTH-1:1]};
    end
  end

  assign replay_valid = replay_held_q[0];
  assign replay_word  = replay_stage[0];

  // Shift down on a pop, and take the bus into the first entry that is free after it
  assign replay_stage[REPLAY_DEPTH] = replay_bus;
  assign replay_below = {replay_held_q, 1'b1};
  assign replay_above = {1'b0, replay_held_q};

  for (genvar entry = 0; entry < REPLAY_DEPTH; entry++) begin : g_replay
    logic                    shift;
    logic                    load;
    logic                    entry_clk;
    logic [REPLAY_WIDTH-1:0] word_q;

    assign shift = replay_pop & replay_above[entry + 1];
    assign load  = replay_load & (replay_pop ? replay_held_q[entry] & ~replay_above[entry + 1]
                                             : ~replay_held_q[entry] & replay_below[entry]);

    tcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (shift | load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= shift ? replay_stage[entry + 1] : replay_bus;
    end

    assign replay_stage[entry] = word_q;
  end

  // Report each word that the slice took, so the miss handler can send the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid   <= 1'b0;
      fill_taken   <= 1'b0;
      replay_taken <= 1'b0;
      miss_credit  <= 1'b0;
      age_tick     <= 1'b0;
    end else begin
      fill_valid   <= fill_load | (fill_valid & ~fill_ready);
      fill_taken   <= fill_valid & fill_ready;
      replay_taken <= replay_pop;
      miss_credit  <= miss_credit_in;
      age_tick     <= age_tick_in;
    end
  end

  always_ff @(posedge clk) begin
    limits <= limits_in;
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

  // One fill at a time, room for every replay, and a record at most every other cycle
  one_fill : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) fill_load |-> !fill_valid)
    else $error("tcc_slice_edge: fill sent while the slice port holds one");
  replay_room : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    replay_load |-> !replay_held_q[REPLAY_DEPTH-1])
    else $error("tcc_slice_edge: replay sent while the replay queue is full");
  record_spacing : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) miss_valid |-> !first_q)
    else $error("tcc_slice_edge: miss records on consecutive cycles");
  // synopsys translate_on

endmodule
