// Slice pipeline P1 to P3

module tcc_slice_pipeline
  import tcc_slice_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        cfg_age_limit,
  input  logic [1:0]        cfg_retry_limit,

  // Operation leaving P0
  input  logic              start,
  input  operation_t        operation,

  // SRAM read data in P1
  input  logic [63:0]       tag_rdata,
  input  logic [3:0][63:0]  context_rdata,
  input  logic [63:0]       row_rdata,

  // MSHR lookup in P1
  output logic [19:0]       query_dest,
  output logic [7:0]        query_set,
  output logic [2:0]        query_index,
  input  logic              query_live,
  input  logic [2:0]        query_live_index,
  input  logic [3:0]        query_pinned,
  input  logic [1:0]        query_state,
  input  logic              query_count_zero,
  input  logic              query_count_one,
  input  logic [1:0]        query_way,
  input  logic              query_held,
  input  logic              mshr_free_any,
  input  logic [2:0]        mshr_free_index,

  // MSHR updates at the end of P2
  output logic              allocate_load,
  output logic              allocate,
  output logic [2:0]        allocate_index,
  output logic [19:0]       allocate_dest,
  output logic [1:0]        allocate_way,
  output logic              allocate_parked,
  output logic              allocate_held,
  output logic [7:0]        allocate_slot,
  output logic              park_load,
  output logic              park,
  output logic [2:0]        park_index,
  output logic              replay_done,
  output logic              fill,
  output logic              fill_failed,
  output logic [2:0]        entry_index,
  output logic              release_entry,

  // Slot table
  output logic [7:0]        slot_read,
  input  logic              slot_valid,
  input  logic [1:0]        slot_retry,
  input  logic              slot_failed,
  input  logic              slot_parked,
  input  logic              free_found,
  input  logic [7:0]        free_slot,
  output slot_update_t      slot_update,

  // Reissue engine
  output logic              row_capture,
  output logic              row_entry,
  output logic              row_keep,
  output row_t              captured_row,
  output logic              lookup_done,
  output logic              done_entry,

  // Fill port word, held until P2
  input  logic [63:0]       fill_context,
  input  logic              fill_error,
  output logic              fill_release,

  // SRAM writes in P3
  output logic              tag_write,
  output logic [7:0]        write_set,
  output logic [63:0]       tag_wdata,
  output logic [3:0]        context_write,
  output logic [63:0]       context_wdata,
  output logic              row_write,
  output logic [7:0]        write_slot,
  output logic [63:0]       row_wdata,

  // Credits given back
  output logic              issue_give_back,
  output logic              cpl_give_back,
  output logic              miss_give_back,

  // Slice outputs
  output logic              issue_valid,
  output logic [109:0]      issue_data,
  output logic              cpl_valid,
  output logic [63:0]       cpl_data,
  output logic              miss_valid,
  output logic              miss_park,
  output logic              miss_park_kind,
  output logic [77:0]       miss_park_data,
  output logic [2:0]        miss_mshr,
  output logic              miss_fetch,
  output logic [19:0]       miss_fetch_dest,
  output logic              miss_writeback,
  output logic [19:0]       miss_wb_dest,
  output logic [63:0]       miss_wb_context,
  output logic              done_req,
  output logic              done_rsp,
  output logic              mshr_free,
  output logic [2:0]        mshr_free_id,
  output logic              mshr_free_failed,
  output logic              ev_hit,
  output logic              ev_miss,
  output logic              ev_retry,
  output logic              ev_drop,
  output logic              ev_reissue,
  output logic              ev_timeout
);

  // Point the root away from the used half and the pair bit away from the used way
  function automatic logic [2:0] lru_touch(input logic [2:0] lru, input logic [1:0] way);
    logic [2:0] touched;
    touched = lru;
    touched[0] = !way[1];
    if (way[1]) begin
      touched[2] = !way[0];
    end else begin
      touched[1] = !way[0];
    end
    return touched;
  endfunction

  // Lowest set way among 0 to 2, else way 3
  function automatic logic [1:0] first_way(input logic [2:0] ways);
    if (ways[0]) begin
      return 2'd0;
    end else if (ways[1]) begin
      return 2'd1;
    end else if (ways[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // P3 registers, declared first because P1 and P2 forward from them
  logic         p3_valid;
  logic         p3_tag_written;
  logic         p3_context_written;
  logic         p3_row_written;
  tag_word_t    p3_tag_word;
  logic [7:0]   p3_set;
  logic [1:0]   p3_way;
  context_t     p3_context;
  logic [19:0]  p3_dest;
  logic [3:0]   p3_opcode;
  logic [15:0]  p3_host_tag;
  logic [36:0]  p3_msg_info;
  logic         p3_resend;
  logic [23:0]  p3_seq;
  logic [7:0]   p3_slot;
  logic [7:0]   p3_status;
  logic [2:0]   p3_mshr;
  logic [19:0]  p3_wb_dest;
  logic         p3_reissue;
  logic         p3_park_kind;
  logic         p3_engine_entry;
  row_t         p3_row;
  logic         p3_touch;
  logic         p3_write_valid;
  logic         p3_new_valid;
  logic         p3_write_parked;
  logic         p3_new_parked;
  logic         p3_write_retry;
  logic [1:0]   p3_new_retry;
  logic         p3_write_timer;
  logic [1:0]   p3_new_wait;
  logic [3:0]   p3_new_timer;

  assign p3_row = '{seq: p3_seq, dest: p3_dest, host_tag: p3_host_tag, opcode: p3_opcode};

  // P1 lookup

  logic       p1_valid;
  operation_t p1;
  tag_word_t  sram_tag_word;
  row_t       sram_row;
  logic [3:0] hit_sram;
  logic [3:0] hit_forward;
  logic       forward_tag;
  logic [3:0] forward_context;
  logic       forward_row;
  logic       slot_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    p1 <= operation;
  end

  assign query_dest = p1.dest;
  assign query_set = p1.index[7:0];
  assign query_index = p1.mshr;
  assign slot_read = p1.slot;
  assign sram_tag_word = tag_rdata[50:0];
  assign sram_row = row_rdata;

  // The op two starts ahead writes after this op read, so its P3 write data stands in for the SRAM word.
  assign forward_tag = p3_tag_written && p3_set == p1.index[7:0];
  assign forward_row = p3_row_written && p3_slot == p1.slot;

  // The slot change of the op in P3 lands at the end of this cycle, so apply it to the slot read here.
  assign slot_changed = p3_touch && p3_slot == p1.slot;

  // Compare tags of the SRAM word and of the forwarded word
  for (genvar way = 0; way < 4; way++) begin : g_way_compare
    assign hit_sram[way] = sram_tag_word.ways[way].valid && sram_tag_word.ways[way].tag == p1.dest[19:10];
    assign hit_forward[way] = p3_tag_word.ways[way].valid && p3_tag_word.ways[way].tag == p1.dest[19:10];
    assign forward_context[way] = p3_context_written && p3_set == p1.index[7:0] && p3_way == 2'(way);
  end

  // P2 update

  logic             p2_valid;
  operation_t       p2;
  tag_word_t        p2_tag_word;
  logic [3:0]       p2_hit;
  context_t [3:0]   p2_contexts;
  logic [3:0]       p2_forward_context;
  row_t             p2_row;
  logic             p2_forward_row;
  logic             p2_dest_match;
  logic             p2_seq_match;
  logic             p2_live;
  logic [2:0]       p2_live_index;
  logic [3:0]       p2_pinned;
  logic [1:0]       p2_state;
  logic             p2_count_zero;
  logic             p2_count_one;
  logic [1:0]       p2_way;
  logic             p2_held;
  logic             p2_free_any;
  logic [2:0]       p2_free_index;
  logic             p2_slot_valid;
  logic [1:0]       p2_slot_retry;
  logic             p2_slot_failed;
  logic             p2_slot_parked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  // Select forwarded tag word and row compares here, contexts in P2
  always_ff @(posedge clk) begin
    p2 <= p1;
    p2_tag_word <= forward_tag ? p3_tag_word : sram_tag_word;
    p2_hit <= forward_tag ? hit_forward : hit_sram;
    p2_contexts <= context_rdata;
    p2_forward_context <= forward_context;
    p2_row <= sram_row;
    p2_forward_row <= forward_row;
    p2_dest_match <= forward_row ? p3_dest == p1.dest : sram_row.dest == p1.dest;
    p2_seq_match <= forward_row ? p3_seq == p1.seq : sram_row.seq == p1.seq;
    p2_live <= query_live;
    p2_live_index <= query_live_index;
    p2_pinned <= query_pinned;
    p2_state <= query_state;
    p2_count_zero <= query_count_zero;
    p2_count_one <= query_count_one;
    p2_way <= query_way;
    p2_held <= query_held;
    p2_free_any <= mshr_free_any;
    p2_free_index <= mshr_free_index;
    p2_slot_valid <= (slot_changed && p3_write_valid) ? p3_new_valid : slot_valid;
    p2_slot_retry <= (slot_changed && p3_write_retry) ? p3_new_retry : slot_retry;
    p2_slot_failed <= !(slot_changed && p3_write_timer) && slot_failed;
    p2_slot_parked <= (slot_changed && p3_write_parked) ? p3_new_parked : slot_parked;
  end

  // Forward contexts by set and way
  context_t [3:0] contexts;
  context_t       hit_context;
  logic [1:0]     hit_way;
  logic           hit;
  row_t           row_current;

  logic fill_lookup;

  always_comb begin
    hit_context = fill_lookup ? fill_context : '0;
    for (int way = 0; way < 4; way++) begin
      contexts[way] = p2_forward_context[way] ? p3_context : p2_contexts[way];
      hit_context |= p2_hit[way] ? contexts[way] : '0;
    end
  end

  assign hit = |p2_hit;
  assign hit_way = {p2_hit[3] || p2_hit[2], p2_hit[3] || p2_hit[1]};
  assign row_current = p2_forward_row ? p3_row : p2_row;

  // Choose a victim among the unpinned ways
  logic [3:0] valid_ways;
  logic [3:0] unpinned;
  logic [3:0] free_ways;
  logic [1:0] lru_way;
  logic [1:0] victim_way;
  logic       way_available;
  way_entry_t victim;
  context_t   victim_context;

  for (genvar way = 0; way < 4; way++) begin : g_valid_way
    assign valid_ways[way] = p2_tag_word.ways[way].valid;
  end

  assign unpinned = ~p2_pinned;
  assign free_ways = ~valid_ways & unpinned;
  assign way_available = |unpinned;
  assign lru_way = p2_tag_word.lru[0] ? {1'b1, p2_tag_word.lru[2]} : {1'b0, p2_tag_word.lru[1]};

  always_comb begin
    if (|free_ways) begin
      victim_way = first_way(free_ways[2:0]);
    end else if (unpinned[lru_way]) begin
      victim_way = lru_way;
    end else begin
      victim_way = first_way(unpinned[2:0]);
    end
  end

  assign victim = p2_tag_word.ways[victim_way];
  assign victim_context = contexts[victim_way];

  // Decide the outcome
  logic is_fill;
  logic is_request;
  logic is_response;
  logic is_read_row;
  logic is_lookup;
  logic replay_error;
  logic live;
  logic request_fill_error;
  logic request_park;
  logic request_hit;
  logic request_miss;
  logic request_issue;
  logic request_retry;
  logic response_error;
  logic response_park;
  logic response_hit;
  logic response_retire;
  logic response_miss;
  logic response_fetch;
  logic response_drop;
  logic response_mark;
  logic lookup_go;
  logic lookup_on;
  logic lookup_fill_error;
  logic fill_timeout;
  logic fill_reissue;
  logic lookup_hit;
  logic lookup_timeout;
  logic lookup_reissue;
  logic lookup_miss;
  logic lookup_fetch;
  logic lookup_wait_mshr;
  logic lookup_wait_free;
  logic read_cancel;
  logic fill_write;
  logic parks;
  logic writeback;
  logic context_update;
  logic bump;
  logic issue_out;
  logic cpl_out;
  logic miss_out;

  assign is_fill = p2_valid && p2.kind.fill;
  assign is_request = p2_valid && p2.kind.request;
  assign is_response = p2_valid && p2.kind.response;
  assign is_read_row = p2_valid && p2.kind.read_row;
  assign is_lookup = p2_valid && p2.kind.lookup;
  assign replay_error = p2.replay && p2_state == MSHR_ERROR;
  assign live = p2_live && !p2.replay;

  assign request_fill_error = is_request && replay_error;
  assign request_park = is_request && !replay_error && live;
  assign request_hit = is_request && !replay_error && !live && hit;
  assign request_miss = is_request && !replay_error && !live && !hit;
  assign request_issue = request_hit
                      && !(hit_context.flags[0] && !p2.resend)
                      && hit_context.credits != 8'd0
                      && free_found;
  assign request_retry = request_hit && !request_issue;

  // A response that misses allocates only for the destination of its own slot, so a response routed here by
  // its slot_id never brings another slice's context into this one.
  assign response_error = is_response && replay_error;
  assign response_park = is_response && !replay_error && live;
  assign response_hit = is_response && !replay_error && !live && hit;
  assign response_retire = response_hit && p2_slot_valid && p2_dest_match && p2_seq_match;
  assign response_miss = is_response && !replay_error && !live && !hit;
  assign response_fetch = response_miss && p2_free_any && way_available && p2_slot_valid && p2_dest_match;
  assign response_drop = response_error || (response_hit && !response_retire) || (response_miss && !response_fetch);
  assign response_mark = (response_park && p2_slot_valid && p2_dest_match) || response_fetch;

  // Pass 2 goes on only if the slot still holds the row read by pass 1
  assign lookup_go = is_lookup && p2_slot_valid && p2_dest_match && p2_seq_match;
  assign lookup_fill_error = lookup_go && p2_slot_failed;
  assign lookup_on = lookup_go && !p2_slot_failed;
  assign lookup_hit = lookup_on && !p2_live && hit;
  assign lookup_timeout = lookup_hit && p2_slot_retry >= cfg_retry_limit;
  assign lookup_reissue = lookup_hit && !lookup_timeout;
  assign lookup_miss = lookup_on && !p2_live && !hit;
  assign lookup_fetch = lookup_miss && p2_free_any && way_available;
  assign lookup_wait_mshr = (lookup_on && p2_live) || lookup_fetch;
  assign lookup_wait_free = lookup_miss && !lookup_fetch;
  assign read_cancel = is_read_row && !p2_slot_valid;

  // A good fill of an MSHR that pass 2 allocated finishes that pass 2 on the filled context, with the row
  // read at the slot kept in the MSHR. Left to a later pass 2, the context could be evicted by another due
  // slot's fetch first, and such slots could evict each other's contexts for ever. A slot whose own response
  // is parked on that MSHR is left to the replay of the response, which retires it; if the replay drops the
  // response, the MSHR free makes the slot due again.
  assign fill_lookup = is_fill && !fill_error && p2_held && p2_slot_valid && p2_dest_match && !p2_slot_parked;
  assign fill_timeout = fill_lookup && p2_slot_retry >= cfg_retry_limit;
  assign fill_reissue = fill_lookup && !fill_timeout;

  assign fill_write = is_fill && !fill_error;
  assign allocate = request_miss || response_fetch || lookup_fetch;
  assign parks = request_park || response_park || request_miss || response_fetch;
  assign writeback = allocate && victim.valid && victim.dirty;
  assign context_update = request_issue || request_retry || response_hit || lookup_hit;
  assign bump = request_issue || lookup_reissue || fill_reissue;
  assign issue_out = bump;
  assign cpl_out = request_retry || request_fill_error || response_retire || lookup_timeout || fill_timeout
                || lookup_fill_error;
  assign miss_out = parks || allocate;

  // An age limit of 0 acts as 1
  logic [3:0] age_limit;

  assign age_limit = (cfg_age_limit == 4'd0) ? 4'd1 : cfg_age_limit;

  // Update the context of the hit way
  context_t updated_context;

  always_comb begin
    updated_context = hit_context;
    if (bump) begin
      updated_context.next_seq = hit_context.next_seq + 24'd1;
    end
    if (response_retire) begin
      updated_context.acked_seq = p2.seq;
    end
    if (request_issue) begin
      updated_context.credits = hit_context.credits - 8'd1;
    end else if ((response_retire || lookup_timeout || fill_timeout) && hit_context.credits != 8'hFF) begin
      updated_context.credits = hit_context.credits + 8'd1;
    end
    if (request_issue) begin
      updated_context.flags[0] = 1'b0;
    end else if (request_retry) begin
      updated_context.flags[0] = 1'b1;
    end
  end

  // Update the tag word
  tag_word_t updated_tag_word;

  always_comb begin
    updated_tag_word = p2_tag_word;
    if (fill_write) begin
      updated_tag_word.ways[p2_way] = '{valid: 1'b1, dirty: fill_lookup, tag: p2.dest[19:10]};
      updated_tag_word.lru = lru_touch(p2_tag_word.lru, p2_way);
    end
    if (context_update) begin
      updated_tag_word.ways[hit_way].dirty = 1'b1;
      updated_tag_word.lru = lru_touch(p2_tag_word.lru, hit_way);
    end
    if (allocate) begin
      updated_tag_word.ways[victim_way].valid = 1'b0;
      updated_tag_word.ways[victim_way].dirty = 1'b0;
    end
  end

  // Completion status
  logic [3:0] cpl_status;

  always_comb begin
    if (request_retry) begin
      cpl_status = STATUS_RETRY;
    end else if (request_fill_error || lookup_fill_error) begin
      cpl_status = STATUS_FILL_ERROR;
    end else if (lookup_timeout || fill_timeout) begin
      cpl_status = STATUS_TIMEOUT;
    end else if (p2.status == 8'd0) begin
      cpl_status = STATUS_OK;
    end else begin
      cpl_status = STATUS_FABRIC_ERROR;
    end
  end

  // MSHR updates
  assign allocate_load = p2_valid && !p2.replay && p2_free_any
                      && (p2.kind.request || p2.kind.response || p2.kind.lookup);
  assign allocate_index = p2_free_index;
  assign allocate_dest = p2.dest;
  assign allocate_way = victim_way;
  assign allocate_parked = request_miss || response_fetch;
  assign allocate_held = lookup_fetch;
  assign allocate_slot = p2.slot;
  assign park_load = p2_valid && !p2.replay && p2_live && (p2.kind.request || p2.kind.response);
  assign park = request_park || response_park;
  assign park_index = p2_live_index;
  assign replay_done = p2_valid && p2.replay;
  assign fill = is_fill;
  assign fill_failed = fill_error;
  assign entry_index = p2.mshr;
  assign release_entry = (is_fill && p2_count_zero) || (replay_done && p2_count_one);

  // Slot table and reissue engine
  assign row_capture = is_read_row;
  assign row_entry = p2.engine_entry;
  assign row_keep = p2_slot_valid;
  assign captured_row = row_current;
  assign fill_release = is_fill;

  // P3 write

  logic         p3_issue_valid;
  logic         p3_cpl_valid;
  logic         p3_miss_valid;
  logic         p3_miss_park;
  logic         p3_miss_fetch;
  logic         p3_miss_writeback;
  logic         p3_done_req;
  logic         p3_done_rsp;
  logic         p3_mshr_free;
  logic         p3_mshr_failed;
  logic         p3_lookup;
  logic [5:0]   p3_events;
  logic [2:0]   p3_give_back;
  logic         data_gated_clk;

  // Pulses for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p3_issue_valid <= 1'b0;
      p3_cpl_valid <= 1'b0;
      p3_miss_valid <= 1'b0;
      p3_miss_park <= 1'b0;
      p3_miss_fetch <= 1'b0;
      p3_miss_writeback <= 1'b0;
      p3_done_req <= 1'b0;
      p3_done_rsp <= 1'b0;
      p3_mshr_free <= 1'b0;
      p3_mshr_failed <= 1'b0;
      p3_lookup <= 1'b0;
      p3_touch <= 1'b0;
      p3_events <= 6'd0;
      p3_give_back <= 3'd0;
    end else begin
      p3_valid <= p2_valid;
      p3_issue_valid <= issue_out;
      p3_cpl_valid <= cpl_out;
      p3_miss_valid <= miss_out;
      p3_miss_park <= parks;
      p3_miss_fetch <= allocate;
      p3_miss_writeback <= writeback;
      p3_done_req <= is_request && !p2.replay && !request_park && !request_miss;
      p3_done_rsp <= is_response && !p2.replay && !response_park && !response_fetch;
      p3_mshr_free <= release_entry;
      p3_mshr_failed <= (is_fill && fill_error) || (replay_done && replay_error);
      p3_lookup <= is_lookup;
      p3_touch <= request_issue || response_retire || response_mark || (is_response && p2.replay)
               || is_lookup || read_cancel || fill_lookup;
      p3_events <= {lookup_timeout || fill_timeout, lookup_reissue || fill_reissue, response_drop, request_retry,
                    allocate, request_issue};
      p3_give_back[0] <= (is_request || is_lookup || is_fill) && !issue_out;
      p3_give_back[1] <= (is_request || is_response || is_lookup || is_fill) && !cpl_out;
      p3_give_back[2] <= (((is_request || is_response) && !p2.replay) || is_lookup) && !miss_out;
    end
  end

  // Keep the SRAM write of the last operation for forwarding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_tag_written <= 1'b0;
      p3_context_written <= 1'b0;
      p3_row_written <= 1'b0;
    end else if (p2_valid) begin
      p3_tag_written <= !is_read_row && !(is_fill && fill_error);
      p3_context_written <= fill_write || context_update;
      p3_row_written <= bump;
    end
  end

  // Load the operation's data; it stays until the next operation reaches P3
  tcc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (p2_valid),
    .test_enable (scan_en),
    .gated_clk   (data_gated_clk)
  );

  always_ff @(posedge data_gated_clk) begin
    if (p2_valid) begin
      p3_tag_word <= updated_tag_word;
      p3_set <= p2.index[7:0];
      p3_way <= fill_write ? p2_way : hit_way;
      p3_context <= (context_update || fill_lookup) ? updated_context : (fill_write ? fill_context : victim_context);
      p3_dest <= p2.dest;
      p3_opcode <= p2.kind.fill ? row_current.opcode : p2.opcode;
      p3_host_tag <= (p2.kind.response || p2.kind.fill) ? row_current.host_tag : p2.host_tag;
      p3_msg_info <= p2.msg_info;
      p3_resend <= p2.resend;
      p3_seq <= bump ? hit_context.next_seq
              : ((request_retry || request_fill_error) ? 24'd0 : (p2.kind.fill ? row_current.seq : p2.seq));
      p3_slot <= request_issue ? free_slot : p2.slot;
      p3_status <= (response_park || response_fetch) ? p2.status : {4'd0, cpl_status};
      p3_mshr <= allocate ? p2_free_index : (park ? p2_live_index : p2.mshr);
      p3_wb_dest <= {victim.tag, p2.index ^ fold_tag(victim.tag)};
      p3_reissue <= p2.kind.lookup || p2.kind.fill;
      p3_engine_entry <= p2.engine_entry;
      p3_park_kind <= p2.kind.response;
      p3_write_valid <= request_issue || response_retire || lookup_timeout || fill_timeout || lookup_fill_error;
      p3_new_valid <= request_issue;
      p3_write_parked <= request_issue || response_mark || (p2.kind.response && p2.replay && p2_dest_match);
      p3_new_parked <= response_mark;
      p3_write_retry <= request_issue || lookup_reissue || fill_reissue;
      p3_new_retry <= request_issue ? 2'd0 : p2_slot_retry + 2'd1;
      p3_write_timer <= request_issue || p2.kind.lookup || p2.kind.read_row || p2.kind.fill;
      p3_new_wait <= lookup_wait_mshr ? WAIT_MSHR : (lookup_wait_free ? WAIT_FREE : WAIT_NONE);
      p3_new_timer <= (request_issue || lookup_reissue || fill_reissue) ? age_limit
                    : (lookup_wait_mshr ? {1'b0, lookup_fetch ? p2_free_index : p2_live_index} : 4'd0);
    end
  end

  assign slot_update = '{
    touch:        p3_touch,
    slot:         p3_slot,
    write_valid:  p3_write_valid,
    valid:        p3_new_valid,
    write_parked: p3_write_parked,
    parked:       p3_new_parked,
    write_retry:  p3_write_retry,
    retry:        p3_new_retry,
    write_timer:  p3_write_timer,
    wait_state:   p3_new_wait,
    timer:        p3_new_timer
  };

  assign lookup_done = p3_lookup;
  assign done_entry = p3_engine_entry;

  // Write the SRAMs
  assign tag_write = p3_valid && p3_tag_written;
  assign write_set = p3_set;
  assign tag_wdata = {13'd0, p3_tag_word};
  assign row_write = p3_valid && p3_row_written;
  assign write_slot = p3_slot;
  assign row_wdata = p3_row;
  assign context_wdata = p3_context;

  for (genvar way = 0; way < 4; way++) begin : g_context_write
    assign context_write[way] = p3_valid && p3_context_written && p3_way == 2'(way);
  end

  // Drive the slice outputs from P3
  assign issue_valid = p3_issue_valid;
  assign issue_data = {p3_dest, p3_opcode, p3_host_tag, p3_msg_info, p3_seq, p3_slot, p3_reissue};
  assign cpl_valid = p3_cpl_valid;
  assign cpl_data = {p3_host_tag, p3_dest, p3_seq, p3_status[3:0]};
  assign miss_valid = p3_miss_valid;
  assign miss_park = p3_miss_park;
  assign miss_park_kind = p3_park_kind;
  assign miss_park_data = p3_park_kind ? {18'd0, p3_dest, p3_slot, p3_seq, p3_status}
                                       : {p3_dest, p3_opcode, p3_host_tag, p3_msg_info, p3_resend};
  assign miss_mshr = p3_mshr;
  assign miss_fetch = p3_miss_fetch;
  assign miss_fetch_dest = p3_dest;
  assign miss_writeback = p3_miss_writeback;
  assign miss_wb_dest = p3_wb_dest;
  assign miss_wb_context = p3_context;
  assign done_req = p3_done_req;
  assign done_rsp = p3_done_rsp;
  assign mshr_free = p3_mshr_free;
  assign mshr_free_id = p3_mshr;
  assign mshr_free_failed = p3_mshr_failed;
  assign {ev_timeout, ev_reissue, ev_drop, ev_retry, ev_miss, ev_hit} = p3_events;
  assign {miss_give_back, cpl_give_back, issue_give_back} = p3_give_back;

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
      assert (!(p2_valid && p2.replay && p2_live && p2_live_index != p2.mshr))
        else $error("tcc_slice_pipeline: replay finds another live MSHR");
      assert (!(p2_valid && p2.replay && !replay_error && !hit)) else $error("tcc_slice_pipeline: replay misses");
      assert (!(request_miss && !(p2_free_any && way_available)))
        else $error("tcc_slice_pipeline: request miss without an MSHR or a way");
      assert (!(allocate && !allocate_load)) else $error("tcc_slice_pipeline: allocation without a free MSHR");
      assert (!(is_fill && !fill_error && p2_held && !(p2_slot_valid && p2_dest_match)))
        else $error("tcc_slice_pipeline: fill for a reissue whose slot changed");
    end
  end
  // synopsys translate_on

endmodule
