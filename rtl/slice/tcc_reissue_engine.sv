// Reissue engine

module tcc_reissue_engine
  import tcc_slice_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // Lowest due slot from the slot table
  input  logic       pending_found,
  input  logic [7:0] pending_slot,

  // Pass starts in P0
  input  logic       read_take,
  input  logic       lookup_take,

  // Pass 1 in P2 and pass 2 in P3
  input  logic       row_capture,
  input  logic       row_entry,
  input  logic       row_keep,
  input  row_t       row_in,
  input  logic       lookup_done,
  input  logic       done_entry,

  output logic       read_ready,
  output logic       read_entry,
  output logic       lookup_ready,
  output logic       lookup_entry,
  output logic [7:0] lookup_slot,
  output row_t       lookup_row
);

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_READY,
    ENGINE_LOOKUP
  } engine_state_t;

  engine_state_t state [2];
  logic [7:0]    slot  [2];
  row_t          row   [2];
  logic [1:0]    idle;
  logic [1:0]    ready;

  // Two entries let pass 1 of one slot run while the other waits for pass 2
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic          slot_gated_clk;
    logic          row_gated_clk;
    logic          row_load;
    engine_state_t entry_state;
    row_t          entry_row;
    logic [7:0]    entry_slot;

    assign idle[entry] = state[entry] == ENGINE_IDLE;
    assign ready[entry] = state[entry] == ENGINE_READY;
    assign row_load = row_capture && row_entry == entry[0];
    assign state[entry] = entry_state;
    assign slot[entry] = entry_slot;
    assign row[entry] = entry_row;

    // Step through the two passes
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_state <= ENGINE_IDLE;
      end else begin
        case (entry_state)
          ENGINE_IDLE: begin
            if (read_take && read_entry == entry[0]) begin
              entry_state <= ENGINE_READ;
            end
          end
          ENGINE_READ: begin
            if (row_load) begin
              entry_state <= row_keep ? ENGINE_READY : ENGINE_IDLE;
            end
          end
          ENGINE_READY: begin
            if (lookup_take && lookup_entry == entry[0]) begin
              entry_state <= ENGINE_LOOKUP;
            end
          end
          default: begin
            if (lookup_done && done_entry == entry[0]) begin
              entry_state <= ENGINE_IDLE;
            end
          end
        endcase
      end
    end

    // Follow the due slot while idle, so the slot is the one pass 1 started with
    tcc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (idle[entry]),
      .test_enable (scan_en),
      .gated_clk   (slot_gated_clk)
    );

    always_ff @(posedge slot_gated_clk) begin
      if (idle[entry]) begin
        entry_slot <= pending_slot;
      end
    end

    // Keep the row read by pass 1
    tcc_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_load),
      .test_enable (scan_en),
      .gated_clk   (row_gated_clk)
    );

    always_ff @(posedge row_gated_clk) begin
      if (row_load) begin
        entry_row <= row_in;
      end
    end
  end

  // Offer the lowest idle entry to pass 1 and the lowest ready entry to pass 2
  assign read_ready = |idle && pending_found;
  assign read_entry = !idle[0];
  assign lookup_ready = |ready;
  assign lookup_entry = !ready[0];
  assign lookup_slot = slot[lookup_entry];
  assign lookup_row = row[lookup_entry];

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
      assert (!(read_take && !read_ready)) else $error("tcc_reissue_engine: pass 1 without an idle entry");
      assert (!(lookup_take && !lookup_ready)) else $error("tcc_reissue_engine: pass 2 without a row");
      assert (!(row_capture && state[row_entry] != ENGINE_READ)) else $error("tcc_reissue_engine: row without pass 1");
      assert (!(lookup_done && state[done_entry] != ENGINE_LOOKUP))
        else $error("tcc_reissue_engine: pass 2 ended twice");
      assert (!(!idle[0] && !idle[1] && slot[0] == slot[1])) else $error("tcc_reissue_engine: one slot in both entries");
    end
  end
  // synopsys translate_on

endmodule
