// Miss status holding registers

module tcc_mshr_file
  import tcc_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Fill address in P0
  input  logic [2:0]  fill_index,
  output logic [19:0] fill_dest,
  output logic [7:0]  fill_owner,

  // Request start check
  input  logic [7:0]  check_set,
  output logic [3:0]  check_pinned,
  output logic        free_any,
  output logic        free_two,
  output logic [2:0]  free_index,

  // Request head whose destination has a fetched entry still replaying
  input  logic [19:0] request_dest,
  output logic        request_filled,

  // Lookup in P1
  input  logic [19:0] query_dest,
  input  logic [7:0]  query_set,
  input  logic [2:0]  query_index,
  output logic        query_live,
  output logic [2:0]  query_live_index,
  output logic [3:0]  query_pinned,
  output logic [1:0]  query_state,
  output logic        query_count_zero,
  output logic        query_count_one,
  output logic [1:0]  query_way,
  output logic        query_held,

  // Updates at the end of P2
  input  logic        allocate_load,
  input  logic        allocate,
  input  logic [2:0]  allocate_index,
  input  logic [19:0] allocate_dest,
  input  logic [1:0]  allocate_way,
  input  logic        allocate_parked,
  input  logic        allocate_held,
  input  logic [7:0]  allocate_slot,
  input  logic        park_load,
  input  logic        park,
  input  logic [2:0]  park_index,
  input  logic        replay_done,
  input  logic        fill,
  input  logic        fill_error,
  input  logic [2:0]  entry_index,
  input  logic        release_entry
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] held;
  logic [7:0]         owner       [ENTRIES];
  logic [1:0]         state       [ENTRIES];
  logic [19:0]        dest        [ENTRIES];
  logic [1:0]         way         [ENTRIES];
  logic [9:0]         count       [ENTRIES];
  logic [7:0]         entry_set   [ENTRIES];
  logic [ENTRIES-1:0] check_match;
  logic [ENTRIES-1:0] query_set_match;
  logic [ENTRIES-1:0] dest_match;
  logic [ENTRIES-1:0] invalid;
  logic [ENTRIES-1:0] request_filled_match;

  assign invalid = ~valid;

  // Find the lowest free entry
  tcc_first_set #(
    .WIDTH       (ENTRIES),
    .INDEX_WIDTH (3)
  ) u_free (
    .candidates (invalid),
    .found      (free_any),
    .index      (free_index)
  );

  assign free_two = |(invalid & (invalid - ENTRIES'(1)));

  // Compare sets and destinations
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_compare
    assign entry_set[entry] = 8'(hash_index(dest[entry]));
    assign check_match[entry] = valid[entry] && entry_set[entry] == check_set;
    assign query_set_match[entry] = valid[entry] && entry_set[entry] == query_set;
    assign dest_match[entry] = valid[entry] && dest[entry] == query_dest;
    assign request_filled_match[entry] = valid[entry] && state[entry] != MSHR_FETCH && dest[entry] == request_dest;
  end

  assign request_filled = |request_filled_match;

  // Collect pinned ways and the live entry
  always_comb begin
    check_pinned = 4'b0000;
    query_pinned = 4'b0000;
    query_live_index = 3'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      check_pinned[way[entry]] |= check_match[entry];
      query_pinned[way[entry]] |= query_set_match[entry];
      query_live_index |= dest_match[entry] ? 3'(entry) : 3'd0;
    end
  end

  assign query_live = |dest_match;

  // Read the entry of a fill or replay
  assign fill_dest = dest[fill_index];
  assign fill_owner = owner[fill_index];
  assign query_state = state[query_index];
  assign query_count_zero = count[query_index] == 10'd0;
  assign query_count_one = count[query_index] == 10'd1;
  assign query_way = way[query_index];
  assign query_held = held[query_index];

  // Update each entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_allocate_load;
    logic        entry_count_load;
    logic        allocate_gated_clk;
    logic        count_gated_clk;
    logic [19:0] entry_dest;
    logic [1:0]  entry_way;
    logic [7:0]  entry_owner;
    logic [9:0]  entry_count;

    assign dest[entry] = entry_dest;
    assign way[entry] = entry_way;
    assign owner[entry] = entry_owner;
    assign count[entry] = entry_count;

    assign entry_allocate_load = allocate_load && allocate_index == 3'(entry);
    assign entry_count_load = entry_allocate_load
                           || (park_load && park_index == 3'(entry))
                           || (replay_done && entry_index == 3'(entry));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[entry] <= 1'b0;
        held[entry] <= 1'b0;
        state[entry] <= MSHR_FETCH;
      end else begin
        if (allocate && allocate_index == 3'(entry)) begin
          valid[entry] <= 1'b1;
          held[entry] <= allocate_held;
          state[entry] <= MSHR_FETCH;
        end
        if (fill && entry_index == 3'(entry)) begin
          state[entry] <= fill_error ? MSHR_ERROR : MSHR_FILLED;
        end
        if (release_entry && entry_index == 3'(entry)) begin
          valid[entry] <= 1'b0;
        end
      end
    end

    tcc_clock_gate u_allocate_gate (
      .clk         (clk),
      .enable      (entry_allocate_load),
      .test_enable (scan_en),
      .gated_clk   (allocate_gated_clk)
    );

    always_ff @(posedge allocate_gated_clk) begin
      if (entry_allocate_load) begin
        entry_dest <= allocate_dest;
        entry_way <= allocate_way;
        entry_owner <= allocate_slot;
      end
    end

    tcc_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (entry_count_load),
      .test_enable (scan_en),
      .gated_clk   (count_gated_clk)
    );

    always_ff @(posedge count_gated_clk) begin
      if (entry_count_load) begin
        if (allocate && allocate_index == 3'(entry)) begin
          entry_count <= allocate_parked ? 10'd1 : 10'd0;
        end else if (park && park_index == 3'(entry)) begin
          entry_count <= entry_count + 10'd1;
        end else if (replay_done && entry_index == 3'(entry)) begin
          entry_count <= entry_count - 10'd1;
        end
      end
    end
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

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(allocate && valid[allocate_index])) else $error("tcc_mshr_file: allocation of a live MSHR");
      assert (!(allocate && !allocate_load)) else $error("tcc_mshr_file: allocation without its load");
      assert (!(park && !(park_load && valid[park_index]))) else $error("tcc_mshr_file: park on a free MSHR");
      assert (!(park && count[park_index] == 10'h3FF)) else $error("tcc_mshr_file: parked count overflow");
      assert (!(replay_done && !valid[entry_index])) else $error("tcc_mshr_file: replay of a free MSHR");
      assert (!(replay_done && state[entry_index] == MSHR_FETCH)) else $error("tcc_mshr_file: replay before fill");
      assert (!(replay_done && count[entry_index] == 10'd0)) else $error("tcc_mshr_file: parked count below zero");
      assert (!(fill && !(valid[entry_index] && state[entry_index] == MSHR_FETCH)))
        else $error("tcc_mshr_file: fill of an MSHR that is not fetching");
    end
  end
  // synopsys translate_on

endmodule
