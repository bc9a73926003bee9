// Request slot state

module tcc_slot_table
  import tcc_slice_pkg::*;
#(
  parameter int SLOTS = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         age_tick,

  // Changes from P3 and MSHR frees
  input  slot_update_t update,
  input  logic         free_event,
  input  logic [2:0]   free_mshr,
  input  logic         free_failed,

  // Pass 1 starts on the due slot in P0
  input  logic         hold,

  // Read for the operation in P1
  input  logic [7:0]   read_slot,
  output logic         read_valid,
  output logic [1:0]   read_retry,
  output logic         read_failed,
  output logic         read_parked,

  // Lowest free slot after the coming edge, and lowest due slot
  output logic         free_found,
  output logic [7:0]   free_slot,
  output logic         pending_found,
  output logic [7:0]   pending_slot
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  logic [SLOTS-1:0] valid;
  logic [SLOTS-1:0] parked;
  logic [1:0]       retry      [SLOTS];
  logic [1:0]       wait_state [SLOTS];
  logic [3:0]       timer      [SLOTS];
  logic [SLOTS-1:0] free_candidates;
  logic [SLOTS-1:0] pending_candidates;
  logic             tick;
  logic             update_held;
  logic             pending_touched;
  logic             free_found_next;
  logic [7:0]       free_slot_next;
  logic             pending_found_next;
  logic [7:0]       pending_slot_next;

  // Register the age tick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick <= 1'b0;
    end else begin
      tick <= age_tick;
    end
  end

  assign update_held = update.wait_state == WAIT_HELD;

  // Update each slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic       touch;
    logic       held;
    logic       due;
    logic       wake;
    logic       wake_mshr;
    logic       advance;
    logic       load;
    logic       valid_next;
    logic       held_next;
    logic       parked_next;
    logic [1:0] retry_next;
    logic [1:0] wait_next;
    logic [3:0] timer_next;
    logic       gated_clk;
    logic       slot_valid;
    logic       slot_parked;
    logic [1:0] slot_retry;
    logic [1:0] slot_wait;
    logic [3:0] slot_timer;

    assign valid[slot] = slot_valid;
    assign parked[slot] = slot_parked;
    assign retry[slot] = slot_retry;
    assign wait_state[slot] = slot_wait;
    assign timer[slot] = slot_timer;

    assign touch = update.touch && update.slot == 8'(slot);
    assign held = hold && pending_slot == 8'(slot);
    assign due = timer[slot] == 4'd0;
    assign wake_mshr = wait_state[slot] == WAIT_MSHR && !timer[slot][3] && free_event
                    && timer[slot][2:0] == free_mshr;
    assign wake = wake_mshr || (wait_state[slot] == WAIT_FREE && free_event);
    assign advance = tick && valid[slot] && !parked[slot] && wait_state[slot] == WAIT_NONE && !due;
    assign load = !rst_n || touch || held || wake || advance;

    assign valid_next = (touch && update.write_valid) ? update.valid : valid[slot];
    assign parked_next = (touch && update.write_parked) ? update.parked : parked[slot];
    assign retry_next = (touch && update.write_retry) ? update.retry : retry[slot];

    // The timer counts ticks down to the reissue. While a slot waits for one MSHR, the timer holds its
    // number, and waking makes the slot due at once. If that MSHR failed its fetch, the slot keeps waiting
    // for it with timer bit 3 set, which makes it due for a FILL_ERROR completion in pass 2.
    always_comb begin
      wait_next = wait_state[slot];
      timer_next = timer[slot];
      if (touch && update.write_timer) begin
        wait_next = update.wait_state;
        timer_next = update.timer;
      end else if (held) begin
        wait_next = WAIT_HELD;
      end else if (wake_mshr && free_failed) begin
        timer_next[3] = 1'b1;
      end else if (wake) begin
        wait_next = WAIT_NONE;
        timer_next = 4'd0;
      end else if (advance) begin
        timer_next = timer[slot] - 4'd1;
      end
    end

    tcc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        slot_valid <= 1'b0;
        slot_wait <= WAIT_NONE;
      end else if (load) begin
        slot_valid <= valid_next;
        slot_wait <= wait_next;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (load) begin
        slot_parked <= parked_next;
        slot_retry <= retry_next;
        slot_timer <= timer_next;
      end
    end

    // Find free slots in the state after the coming edge, so the op in P2 next cycle sees every slot that
    // the op in P3 frees or takes now. Keep slots held by the reissue engine out. Waking and aging never hold
    // a slot. The hold that pass 1 takes now is left out: pass 1 starts only two or more cycles after the
    // previous start, so no op is in P2 next cycle to use this finding, and the slot is held in the flops by
    // the finding after. An op in P2 never meets one in P2 a cycle later, so its allocation needs no exclusion.
    assign held_next = (touch && update.write_timer) ? update_held : wait_state[slot] == WAIT_HELD;
    assign free_candidates[slot] = !valid_next && !held_next;
    assign pending_candidates[slot] = valid[slot] && !parked[slot]
                                   && ((wait_state[slot] == WAIT_NONE && due)
                                       || (wait_state[slot] == WAIT_MSHR && timer[slot][3]));
  end

  // Find the next free and pending slots
  tcc_first_set #(
    .WIDTH       (SLOTS),
    .INDEX_WIDTH (8)
  ) u_free (
    .candidates (free_candidates),
    .found      (free_found_next),
    .index      (free_slot_next)
  );

  tcc_first_set #(
    .WIDTH       (SLOTS),
    .INDEX_WIDTH (8)
  ) u_pending (
    .candidates (pending_candidates),
    .found      (pending_found_next),
    .index      (pending_slot_next)
  );

  // The due slot comes from the slot flops as they stand. Withhold it for a cycle when the op in P3
  // changes that slot, since it may free the slot for the op in P2 or make it no longer due.
  assign pending_touched = update.touch && update.slot == pending_slot_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_found <= 1'b0;
      pending_found <= 1'b0;
    end else begin
      free_found <= free_found_next;
      pending_found <= pending_found_next && !pending_touched;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= free_slot_next;
    pending_slot <= pending_slot_next;
  end

  // Read the slot of the operation in P1
  if (SLOTS < 256) begin : g_partial
    logic in_range;

    assign in_range = {1'b0, read_slot} < 9'(SLOTS);
    assign read_valid = in_range && valid[read_slot[SLOT_BITS-1:0]];
    assign read_retry = in_range ? retry[read_slot[SLOT_BITS-1:0]] : 2'd0;
    assign read_failed = in_range && timer[read_slot[SLOT_BITS-1:0]][3];
    assign read_parked = in_range && parked[read_slot[SLOT_BITS-1:0]];
  end else begin : g_full
    assign read_valid = valid[read_slot];
    assign read_retry = retry[read_slot];
    assign read_failed = timer[read_slot][3];
    assign read_parked = parked[read_slot];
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
      assert (!(update.touch && update.write_valid && update.valid && {1'b0, update.slot} >= 9'(SLOTS)))
        else $error("tcc_slot_table: allocation beyond the last slot");
      assert (!(update.touch && update.write_valid && update.valid && valid[update.slot[SLOT_BITS-1:0]]))
        else $error("tcc_slot_table: slot %0d allocated twice", update.slot);
      assert (!(update.touch && update.write_valid && update.valid
                && wait_state[update.slot[SLOT_BITS-1:0]] == WAIT_HELD))
        else $error("tcc_slot_table: held slot %0d allocated", update.slot);
    end
  end
  // synopsys translate_on

endmodule
