// Transport context cache slice

module tcc_slice
  import tcc_slice_pkg::*;
#(
  parameter int SLOTS = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,
  output logic         init_done,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [77:0]  req_data,

  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [59:0]  rsp_data,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [2:0]   fill_mshr,
  input  logic [63:0]  fill_context,
  input  logic         fill_error,

  input  logic         replay_valid,
  output logic         replay_ready,
  input  logic [2:0]   replay_mshr,
  input  logic         replay_kind,
  input  logic [77:0]  replay_data,

  input  logic         age_tick,
  input  logic [3:0]   cfg_age_limit,
  input  logic [1:0]   cfg_retry_limit,

  output logic         issue_valid,
  output logic [109:0] issue_data,
  output logic         cpl_valid,
  output logic [63:0]  cpl_data,

  output logic         miss_valid,
  output logic         miss_park,
  output logic         miss_park_kind,
  output logic [77:0]  miss_park_data,
  output logic [2:0]   miss_mshr,
  output logic         miss_fetch,
  output logic [19:0]  miss_fetch_dest,
  output logic         miss_writeback,
  output logic [19:0]  miss_wb_dest,
  output logic [63:0]  miss_wb_context,

  output logic         done_req,
  output logic         done_rsp,
  output logic         mshr_free,
  output logic [2:0]   mshr_free_id,

  input  logic         issue_credit,
  input  logic         cpl_credit,
  input  logic         miss_credit,

  output logic         ev_hit,
  output logic         ev_miss,
  output logic         ev_retry,
  output logic         ev_drop,
  output logic         ev_reissue,
  output logic         ev_timeout
);

  // Chains are stitched after synthesis
  assign scan_out = 5'd0;

  // Port heads
  logic        request_valid;
  logic [77:0] request_data;
  logic        request_take;
  logic        response_valid;
  logic [59:0] response_data;
  logic        response_take;
  logic        fill_head_valid;
  logic [67:0] fill_word;
  logic        fill_take;
  logic        fill_release;
  logic        replay_head_valid;
  logic [81:0] replay_word;
  logic        replay_take;

  // Scheduler and engine
  logic        start;
  operation_t  operation;
  logic        tag_read;
  logic        context_read;
  logic        row_read;
  logic        read_ready;
  logic        read_entry;
  logic        read_take;
  logic        lookup_ready;
  logic        lookup_entry;
  logic [7:0]  lookup_slot;
  row_t        lookup_row;
  logic        lookup_take;
  logic        row_capture;
  logic        row_entry;
  logic        row_keep;
  row_t        captured_row;
  logic        lookup_done;
  logic        done_entry;

  // Credits
  logic        issue_available;
  logic        cpl_available;
  logic        miss_available;
  logic        issue_take;
  logic        cpl_take;
  logic        miss_take;
  logic        issue_give_back;
  logic        cpl_give_back;
  logic        miss_give_back;

  // MSHR file
  logic [19:0] fill_dest;
  logic [7:0]  fill_owner;
  logic [7:0]  check_set;
  logic [3:0]  check_pinned;
  logic        mshr_free_any;
  logic        mshr_free_two;
  logic [2:0]  mshr_free_index;
  logic [19:0] query_dest;
  logic [7:0]  query_set;
  logic [2:0]  query_index;
  logic        query_live;
  logic [2:0]  query_live_index;
  logic [3:0]  query_pinned;
  logic [1:0]  query_state;
  logic        query_count_zero;
  logic        query_count_one;
  logic [1:0]  query_way;
  logic        query_held;
  logic        allocate_load;
  logic        allocate;
  logic [2:0]  allocate_index;
  logic [19:0] allocate_dest;
  logic [1:0]  allocate_way;
  logic        allocate_parked;
  logic        allocate_held;
  logic [7:0]  allocate_slot;
  logic        park_load;
  logic        park;
  logic [2:0]  park_index;
  logic        replay_done;
  logic        fill;
  logic        fill_failed;
  logic [2:0]  entry_index;
  logic        release_entry;
  logic        mshr_free_failed;
  logic [19:0] request_head_dest;
  logic        request_head_filled;

  // Slot table
  logic         free_found;
  logic [7:0]   free_slot;
  logic         pending_found;
  logic [7:0]   pending_slot;
  logic [7:0]   slot_read;
  logic         slot_valid;
  logic [1:0]   slot_retry;
  logic         slot_failed;
  logic         slot_parked;
  slot_update_t slot_update;

  // SRAM ports
  logic             walk_write;
  logic [7:0]       walk_set;
  logic             tag_write;
  logic [7:0]       write_set;
  logic [63:0]      tag_wdata;
  logic [3:0]       context_write;
  logic [63:0]      context_wdata;
  logic             row_write;
  logic [7:0]       write_slot;
  logic [63:0]      row_wdata;
  logic             tag_read_enable;
  logic             context_read_enable;
  logic             row_read_enable;
  logic             tag_write_enable;
  logic [3:0]       context_write_enable;
  logic             row_write_enable;
  logic [7:0]       set_address;
  logic [7:0]       slot_address;
  logic [63:0]      tag_rdata;
  logic [3:0][63:0] context_rdata;
  logic [63:0]      row_rdata;

  // Input ports
  tcc_request_port u_request_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .head_valid (request_valid),
    .head_data  (request_data),
    .take       (request_take)
  );

  tcc_port_register #(
    .WIDTH (60),
    .HOLD  (1'b0)
  ) u_response_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (rsp_valid),
    .in_ready     (rsp_ready),
    .in_data      (rsp_data),
    .head_valid   (response_valid),
    .head_data    (response_data),
    .take         (response_take),
    .release_word (1'b0)
  );

  // The fill word stays in its port until P2 writes its context.
  tcc_port_register #(
    .WIDTH (68),
    .HOLD  (1'b1)
  ) u_fill_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (fill_valid),
    .in_ready     (fill_ready),
    .in_data      ({fill_mshr, fill_error, fill_context}),
    .head_valid   (fill_head_valid),
    .head_data    (fill_word),
    .take         (fill_take),
    .release_word (fill_release)
  );

  tcc_port_register #(
    .WIDTH (82),
    .HOLD  (1'b0)
  ) u_replay_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (replay_valid),
    .in_ready     (replay_ready),
    .in_data      ({replay_mshr, replay_kind, replay_data}),
    .head_valid   (replay_head_valid),
    .head_data    (replay_word),
    .take         (replay_take),
    .release_word (1'b0)
  );

  // Tag walk after reset
  tcc_tag_walk u_tag_walk (
    .clk        (clk),
    .rst_n      (rst_n),
    .walk_write (walk_write),
    .walk_set   (walk_set),
    .init_done  (init_done)
  );

  // P0
  tcc_slice_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .init_done         (init_done),
    .request_valid     (request_valid),
    .request_data      (request_data),
    .request_take      (request_take),
    .response_valid    (response_valid),
    .response_data     (response_data),
    .response_take     (response_take),
    .fill_valid        (fill_head_valid),
    .fill_mshr         (fill_word[67:65]),
    .fill_take         (fill_take),
    .replay_valid      (replay_head_valid),
    .replay_mshr       (replay_word[81:79]),
    .replay_kind       (replay_word[78]),
    .replay_data       (replay_word[77:0]),
    .replay_take       (replay_take),
    .read_ready        (read_ready),
    .read_entry        (read_entry),
    .pending_slot      (pending_slot),
    .read_take         (read_take),
    .lookup_ready      (lookup_ready),
    .lookup_entry      (lookup_entry),
    .lookup_slot       (lookup_slot),
    .lookup_row        (lookup_row),
    .lookup_take       (lookup_take),
    .issue_available   (issue_available),
    .cpl_available     (cpl_available),
    .miss_available    (miss_available),
    .issue_take        (issue_take),
    .cpl_take          (cpl_take),
    .miss_take         (miss_take),
    .fill_dest         (fill_dest),
    .fill_owner        (fill_owner),
    .check_set         (check_set),
    .check_pinned      (check_pinned),
    .mshr_free_any     (mshr_free_any),
    .mshr_free_two     (mshr_free_two),
    .request_dest      (request_head_dest),
    .request_filled    (request_head_filled),
    .start             (start),
    .operation         (operation),
    .tag_read          (tag_read),
    .context_read      (context_read),
    .row_read          (row_read)
  );

  // P1 to P3
  tcc_slice_pipeline u_pipeline (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg_age_limit       (cfg_age_limit),
    .cfg_retry_limit     (cfg_retry_limit),
    .start               (start),
    .operation           (operation),
    .tag_rdata           (tag_rdata),
    .context_rdata       (context_rdata),
    .row_rdata           (row_rdata),
    .query_dest          (query_dest),
    .query_set           (query_set),
    .query_index         (query_index),
    .query_live          (query_live),
    .query_live_index    (query_live_index),
    .query_pinned        (query_pinned),
    .query_state         (query_state),
    .query_count_zero    (query_count_zero),
    .query_count_one     (query_count_one),
    .query_way           (query_way),
    .query_held          (query_held),
    .mshr_free_any       (mshr_free_any),
    .mshr_free_index     (mshr_free_index),
    .allocate_load       (allocate_load),
    .allocate            (allocate),
    .allocate_index      (allocate_index),
    .allocate_dest       (allocate_dest),
    .allocate_way        (allocate_way),
    .allocate_parked     (allocate_parked),
    .allocate_held       (allocate_held),
    .allocate_slot       (allocate_slot),
    .park_load           (park_load),
    .park                (park),
    .park_index          (park_index),
    .replay_done         (replay_done),
    .fill                (fill),
    .fill_failed         (fill_failed),
    .entry_index         (entry_index),
    .release_entry       (release_entry),
    .slot_read           (slot_read),
    .slot_valid          (slot_valid),
    .slot_retry          (slot_retry),
    .slot_failed         (slot_failed),
    .slot_parked         (slot_parked),
    .free_found          (free_found),
    .free_slot           (free_slot),
    .slot_update         (slot_update),
    .row_capture         (row_capture),
    .row_entry           (row_entry),
    .row_keep            (row_keep),
    .captured_row        (captured_row),
    .lookup_done         (lookup_done),
    .done_entry          (done_entry),
    .fill_context        (fill_word[63:0]),
    .fill_error          (fill_word[64]),
    .fill_release        (fill_release),
    .tag_write           (tag_write),
    .write_set           (write_set),
    .tag_wdata           (tag_wdata),
    .context_write       (context_write),
    .context_wdata       (context_wdata),
    .row_write           (row_write),
    .write_slot          (write_slot),
    .row_wdata           (row_wdata),
    .issue_give_back     (issue_give_back),
    .cpl_give_back       (cpl_give_back),
    .miss_give_back      (miss_give_back),
    .issue_valid         (issue_valid),
    .issue_data          (issue_data),
    .cpl_valid           (cpl_valid),
    .cpl_data            (cpl_data),
    .miss_valid          (miss_valid),
    .miss_park           (miss_park),
    .miss_park_kind      (miss_park_kind),
    .miss_park_data      (miss_park_data),
    .miss_mshr           (miss_mshr),
    .miss_fetch          (miss_fetch),
    .miss_fetch_dest     (miss_fetch_dest),
    .miss_writeback      (miss_writeback),
    .miss_wb_dest        (miss_wb_dest),
    .miss_wb_context     (miss_wb_context),
    .done_req            (done_req),
    .done_rsp            (done_rsp),
    .mshr_free           (mshr_free),
    .mshr_free_id        (mshr_free_id),
    .mshr_free_failed    (mshr_free_failed),
    .ev_hit              (ev_hit),
    .ev_miss             (ev_miss),
    .ev_retry            (ev_retry),
    .ev_drop             (ev_drop),
    .ev_reissue          (ev_reissue),
    .ev_timeout          (ev_timeout)
  );

  // MSHRs
  tcc_mshr_file u_mshr_file (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .fill_index          (fill_word[67:65]),
    .fill_dest           (fill_dest),
    .fill_owner          (fill_owner),
    .check_set           (check_set),
    .check_pinned        (check_pinned),
    .free_any            (mshr_free_any),
    .free_two            (mshr_free_two),
    .free_index          (mshr_free_index),
    .request_dest        (request_head_dest),
    .request_filled      (request_head_filled),
    .query_dest          (query_dest),
    .query_set           (query_set),
    .query_index         (query_index),
    .query_live          (query_live),
    .query_live_index    (query_live_index),
    .query_pinned        (query_pinned),
    .query_state         (query_state),
    .query_count_zero    (query_count_zero),
    .query_count_one     (query_count_one),
    .query_way           (query_way),
    .query_held          (query_held),
    .allocate_load       (allocate_load),
    .allocate            (allocate),
    .allocate_index      (allocate_index),
    .allocate_dest       (allocate_dest),
    .allocate_way        (allocate_way),
    .allocate_parked     (allocate_parked),
    .allocate_held       (allocate_held),
    .allocate_slot       (allocate_slot),
    .park_load           (park_load),
    .park                (park),
    .park_index          (park_index),
    .replay_done         (replay_done),
    .fill                (fill),
    .fill_error          (fill_failed),
    .entry_index         (entry_index),
    .release_entry       (release_entry)
  );

  // Slots and reissue
  tcc_slot_table #(
    .SLOTS (SLOTS)
  ) u_slot_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .age_tick           (age_tick),
    .update             (slot_update),
    .free_event         (mshr_free),
    .free_mshr          (mshr_free_id),
    .free_failed        (mshr_free_failed),
    .hold               (read_take),
    .read_slot          (slot_read),
    .read_valid         (slot_valid),
    .read_retry         (slot_retry),
    .read_failed        (slot_failed),
    .read_parked        (slot_parked),
    .free_found         (free_found),
    .free_slot          (free_slot),
    .pending_found      (pending_found),
    .pending_slot       (pending_slot)
  );

  tcc_reissue_engine u_reissue_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pending_found (pending_found),
    .pending_slot  (pending_slot),
    .read_take     (read_take),
    .lookup_take   (lookup_take),
    .row_capture   (row_capture),
    .row_entry     (row_entry),
    .row_keep      (row_keep),
    .row_in        (captured_row),
    .lookup_done   (lookup_done),
    .done_entry    (done_entry),
    .read_ready    (read_ready),
    .read_entry    (read_entry),
    .lookup_ready  (lookup_ready),
    .lookup_entry  (lookup_entry),
    .lookup_slot   (lookup_slot),
    .lookup_row    (lookup_row)
  );

  // Credits of the top's FIFOs
  tcc_credit_counter u_issue_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .take      (issue_take),
    .give_back (issue_give_back),
    .credit    (issue_credit),
    .available (issue_available)
  );

  tcc_credit_counter u_cpl_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .take      (cpl_take),
    .give_back (cpl_give_back),
    .credit    (cpl_credit),
    .available (cpl_available)
  );

  tcc_credit_counter u_miss_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .take      (miss_take),
    .give_back (miss_give_back),
    .credit    (miss_credit),
    .available (miss_available)
  );

  // Keep the SRAMs idle in reset, before the pipeline strobes are cleared
  assign tag_read_enable = rst_n && tag_read;
  assign context_read_enable = rst_n && context_read;
  assign row_read_enable = rst_n && row_read;
  assign tag_write_enable = rst_n && (walk_write || tag_write);
  assign context_write_enable = {4{rst_n}} & context_write;
  assign row_write_enable = rst_n && row_write;

  // Share one set address; a P3 write never meets a P0 read
  assign set_address = walk_write ? walk_set : (tag_write ? write_set : operation.index[7:0]);
  assign slot_address = row_write ? write_slot : operation.slot;

  // SRAMs
  tcc_sram_256x64 u_tag_sram (
    .clk   (clk),
    .read  (tag_read_enable),
    .write (tag_write_enable),
    .addr  (set_address),
    .wdata (walk_write ? 64'd0 : tag_wdata),
    .rdata (tag_rdata)
  );

  tcc_sram_256x64 u_context_sram0 (
    .clk   (clk),
    .read  (context_read_enable),
    .write (context_write_enable[0]),
    .addr  (set_address),
    .wdata (context_wdata),
    .rdata (context_rdata[0])
  );

  tcc_sram_256x64 u_context_sram1 (
    .clk   (clk),
    .read  (context_read_enable),
    .write (context_write_enable[1]),
    .addr  (set_address),
    .wdata (context_wdata),
    .rdata (context_rdata[1])
  );

  tcc_sram_256x64 u_context_sram2 (
    .clk   (clk),
    .read  (context_read_enable),
    .write (context_write_enable[2]),
    .addr  (set_address),
    .wdata (context_wdata),
    .rdata (context_rdata[2])
  );

  tcc_sram_256x64 u_context_sram3 (
    .clk   (clk),
    .read  (context_read_enable),
    .write (context_write_enable[3]),
    .addr  (set_address),
    .wdata (context_wdata),
    .rdata (context_rdata[3])
  );

  tcc_sram_256x64 u_request_sram (
    .clk   (clk),
    .read  (row_read_enable),
    .write (row_write_enable),
    .addr  (slot_address),
    .wdata (row_wdata),
    .rdata (row_rdata)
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

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(tag_read_enable && tag_write_enable)) else $error("tcc_slice: tag SRAM read and write");
      assert (!(context_read_enable && |context_write_enable)) else $error("tcc_slice: context SRAM read and write");
      assert (!(row_read_enable && row_write_enable)) else $error("tcc_slice: request SRAM read and write");
      assert (!(start && !init_done)) else $error("tcc_slice: start before the tag walk ended");
    end
  end
  // synopsys translate_on

endmodule
