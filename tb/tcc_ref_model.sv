// Transaction-level reference model

`timescale 1ns / 1ps

package tcc_tb_pkg;

  // Completion status
  localparam logic [3:0] STATUS_OK           = 4'd0;
  localparam logic [3:0] STATUS_FABRIC_ERROR = 4'd1;
  localparam logic [3:0] STATUS_RETRY        = 4'd2;
  localparam logic [3:0] STATUS_TIMEOUT      = 4'd3;
  localparam logic [3:0] STATUS_FILL_ERROR   = 4'd4;

  // CSR offsets
  localparam logic [11:0] CSR_ID          = 12'h000;
  localparam logic [11:0] CSR_AGE_TICK    = 12'h004;
  localparam logic [11:0] CSR_LIMITS      = 12'h008;
  localparam logic [11:0] CSR_CTX_BASE_LO = 12'h00C;
  localparam logic [11:0] CSR_CTX_BASE_HI = 12'h010;
  localparam logic [11:0] CSR_AXI_ERRORS  = 12'h014;
  localparam logic [11:0] CSR_EVENTS      = 12'h100;

  // Reset values. ID[7:0] is the metal revision.
`ifdef TCC_METAL_REVISION
  localparam logic [31:0] RESET_ID       = 32'h7CC0_0101;
`else
  localparam logic [31:0] RESET_ID       = 32'h7CC0_0100;
`endif
  localparam logic [31:0] RESET_AGE_TICK = 32'h0000_0400;
  localparam logic [31:0] RESET_LIMITS   = 32'h0000_0028;

  // Event numbers
  localparam int EVENT_HIT     = 0;
  localparam int EVENT_MISS    = 1;
  localparam int EVENT_RETRY   = 2;
  localparam int EVENT_DROP    = 3;
  localparam int EVENT_REISSUE = 4;
  localparam int EVENT_TIMEOUT = 5;

  // Outcome of an accepted request
  localparam int OUTCOME_NONE       = 0;
  localparam int OUTCOME_ISSUED     = 1;
  localparam int OUTCOME_RETRY      = 2;
  localparam int OUTCOME_FILL_ERROR = 3;

  // Slots a slice has at the least, so a RETRY for lack of a slot is possible above this
  localparam int SLOTS_MIN = 128;

  typedef struct packed {
    logic [19:0] dest;
    logic [3:0]  opcode;
    logic [15:0] host_tag;
    logic [36:0] msg_info;
    logic        resend;
    logic [17:0] reserved;
  } request_t;

  typedef struct packed {
    logic [19:0] dest;
    logic [3:0]  opcode;
    logic [15:0] host_tag;
    logic [36:0] msg_info;
    logic [23:0] seq;
    logic [9:0]  slot_id;
    logic        reissue;
  } transmit_t;

  typedef struct packed {
    logic [19:0] dest;
    logic [9:0]  slot_id;
    logic [23:0] seq;
    logic [7:0]  status;
    logic [1:0]  reserved;
  } response_t;

  typedef struct packed {
    logic [15:0] host_tag;
    logic [19:0] dest;
    logic [23:0] seq;
    logic [3:0]  status;
  } completion_t;

  // A finished AXI4-Lite write, with the clk edge of its later AW or W handshake
  typedef struct {
    longint unsigned cycle;
    logic [11:0]     addr;
    logic [31:0]     data;
    logic [3:0]      strb;
    logic [1:0]      resp;
  } csr_write_t;

  typedef struct packed {
    logic [23:0] next_seq;
    logic [23:0] acked_seq;
    logic [7:0]  credits;
    logic [7:0]  flags;
  } context_t;

  // Bench time in clk cycles, advanced with a nonblocking assignment on every rising clk edge
  longint unsigned cycle = 0;

  // Error log
  int    error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Hash of a destination
  function automatic logic [9:0] index_of(logic [19:0] dest);
    return dest[9:0] ^ {dest[14:10], dest[19:15]};
  endfunction

  function automatic int slice_of(logic [19:0] dest);
    logic [9:0] index;
    index = index_of(dest);
    return int'(index[9:8]);
  endfunction

  function automatic int set_of(logic [19:0] dest);
    logic [9:0] index;
    index = index_of(dest);
    return int'(index[7:0]);
  endfunction

  // Destination that lands on a given slice, set and tag
  function automatic logic [19:0] dest_of(int slice, int set, int tag);
    logic [9:0] index;
    logic [9:0] tag_bits;
    index = {slice[1:0], set[7:0]};
    tag_bits = tag[9:0];
    return {tag_bits, index ^ {tag_bits[4:0], tag_bits[9:5]}};
  endfunction

  function automatic string context_text(context_t value);
    return $sformatf("next_seq %06h acked_seq %06h credits %0d flags %02h", value.next_seq, value.acked_seq,
                     value.credits, value.flags);
  endfunction

  // Context table in memory, shared by the AXI4 memory model and the reference model
  class tcc_memory_store;
    logic [63:0] words[logic [19:0]];
    int          full_credits[logic [19:0]];
    bit          written_last[logic [19:0]];
    int          default_credits = 16;

    function context_t default_context(logic [19:0] dest);
      context_t value;
      value.next_seq  = 24'(dest * 40503 + 53);
      value.acked_seq = value.next_seq - 24'd1;
      value.credits   = 8'(full_credits.exists(dest) ? full_credits[dest] : default_credits);
      value.flags     = 8'd0;
      return value;
    endfunction

    function context_t peek(logic [19:0] dest);
      if (words.exists(dest)) return context_t'(words[dest]);
      return default_context(dest);
    endfunction

    function void poke(logic [19:0] dest, context_t value);
      words[dest] = value;
    endfunction

    // Set a destination up with its own credit count
    function void provide(logic [19:0] dest, int credits, logic [23:0] next_seq);
      context_t value;
      full_credits[dest] = credits;
      value.next_seq  = next_seq;
      value.acked_seq = next_seq - 24'd1;
      value.credits   = 8'(credits);
      value.flags     = 8'd0;
      words[dest]     = value;
      written_last.delete(dest);
    endfunction

    // Rewrite every context with full credits, as software must before a core reset ends
    function void refresh();
      foreach (words[dest]) begin
        context_t value;
        value = context_t'(words[dest]);
        value.credits = 8'(full_credits.exists(dest) ? full_credits[dest] : default_credits);
        value.flags = 8'd0;
        words[dest] = value;
      end
      written_last.delete();
    endfunction
  endclass

  // One accepted request
  class tcc_request;
    request_t        desc;
    int              position;
    int              original;
    longint unsigned accept_cycle;
    int              outcome;
    bit              completed;
    logic [9:0]      slot_id;
    logic [23:0]     seq;
    int              reissues;
    longint unsigned issue_cycle;
    longint unsigned last_issue_cycle;
    int              returns_seen;
  endclass

  // One response sent by the fabric
  class tcc_response;
    response_t       word;
    longint unsigned send_cycle;
    bit              used;
  endclass

  // State of one destination
  class tcc_destination;
    logic [19:0] dest;
    context_t    initial_context;
    logic [23:0] next_seq;
    logic [23:0] acked_seq;
    int          issued;
    int          returns;
    int          positions;
    int          last_issued_position;
    int          last_issued_original;
    bit          refused;
    int          decided_issues;
    tcc_request  requests[$];
    longint unsigned return_cycles[$];
    int          fetch_errors;
    longint unsigned fetch_error_cycle;
    int          lapsed;

    function new(logic [19:0] dest_id, context_t start);
      dest                 = dest_id;
      initial_context      = start;
      next_seq             = start.next_seq;
      acked_seq            = start.acked_seq;
      issued               = 0;
      returns              = 0;
      positions            = 0;
      last_issued_position = -1;
      last_issued_original = -1;
      refused              = start.flags[0];
      decided_issues       = 0;
      fetch_errors         = 0;
      fetch_error_cycle    = 0;
      lapsed               = 0;
    endfunction

    // Issues whose slot is still valid; a slot freed by a failed refetch keeps its credit and is not counted
    function int open_issues();
      return issued - returns - lapsed;
    endfunction

    function int credits();
      return int'(initial_context.credits) - issued + returns;
    endfunction

    function context_t current();
      context_t value;
      value.next_seq  = next_seq;
      value.acked_seq = acked_seq;
      value.credits   = 8'(credits());
      value.flags     = {7'd0, refused};
      return value;
    endfunction
  endclass

  // One fetch of a destination, from its AR to its R transfer
  typedef struct {
    longint unsigned address_cycle;
    longint unsigned fill_cycle;
    logic [1:0]      resp;
  } fetch_t;

  // Issue whose credit is checked once late returns have had time to arrive
  typedef struct {
    logic [19:0]     dest;
    int              issued_before;
    longint unsigned seen_cycle;
    logic [15:0]     host_tag;
  } credit_check_t;

  class tcc_ref_model;
    tcc_memory_store store;
    tcc_destination  destinations[logic [19:0]];
    tcc_request      live[logic [15:0]];
    tcc_response     responses[logic [9:0]][$];
    credit_check_t   credit_checks[$];
    fetch_t          open_fetches[logic [19:0]][$];
    fetch_t          fills[logic [19:0]][$];

    // Configuration as the core uses it
    int retry_limit_low  = 2;
    int retry_limit_high = 2;
    int credit_window    = 64;

    // A response taken this many cycles or more before the R transfer of an open fetch of its destination has
    // reached the slice before the fill
    int hold_window      = 100;

    // Counts per slice since the last core reset
    int new_issues[4];
    int reissues[4];
    int retries[4];
    int timeouts[4];
    int fill_errors[4];
    int responses_sent[4];
    int responses_retired[4];
    int outstanding[4];
    int fetches[4];
    int fetch_error_count;
    int write_error_count;

    // Figures of the last transfers
    longint unsigned last_issue_latency;
    longint unsigned last_reissue_cycle;
    longint unsigned last_reissue_interval;
    int              accepted_total;
    int              completed_total;

    function new(tcc_memory_store memory);
      store = memory;
      clear_counts();
    endfunction

    function void clear_counts();
      for (int slice = 0; slice < 4; slice++) begin
        new_issues[slice]        = 0;
        reissues[slice]          = 0;
        retries[slice]           = 0;
        timeouts[slice]          = 0;
        fill_errors[slice]       = 0;
        responses_sent[slice]    = 0;
        responses_retired[slice] = 0;
        outstanding[slice]       = 0;
        fetches[slice]           = 0;
      end
      fetch_error_count = 0;
      write_error_count = 0;
      accepted_total    = 0;
      completed_total   = 0;
    endfunction

    // Forget everything the core held; contexts are read again from memory
    function void core_reset();
      destinations.delete();
      live.delete();
      responses.delete();
      credit_checks.delete();
      open_fetches.delete();
      fills.delete();
      clear_counts();
    endfunction

    function void set_retry_limit(int low, int high);
      retry_limit_low  = low;
      retry_limit_high = high;
    endfunction

    function tcc_destination destination(logic [19:0] dest);
      if (!destinations.exists(dest)) destinations[dest] = new(dest, store.peek(dest));
      return destinations[dest];
    endfunction

    // Host request handshake; original is the host's order of the request's first sending
    function void accept_request(request_t desc, int original = -1);
      tcc_destination state;
      tcc_request     request;
      if (live.exists(desc.host_tag)) begin
        fail($sformatf("host_tag %04h reused while its request is live", desc.host_tag));
      end
      state = destination(desc.dest);
      request = new();
      request.desc             = desc;
      request.position         = state.positions++;
      request.original         = original;
      request.accept_cycle     = cycle;
      request.outcome          = OUTCOME_NONE;
      request.completed        = 1'b0;
      request.reissues         = 0;
      request.returns_seen     = 0;
      state.requests.push_back(request);
      live[desc.host_tag] = request;
      accepted_total++;
    endfunction

    // Transmit handshake
    function void observe_issue(transmit_t word);
      tcc_destination state;
      tcc_request     request;
      int             slice;
      slice = slice_of(word.dest);
      state = destination(word.dest);
      if (int'(word.slot_id[9:8]) != slice) begin
        fail($sformatf("transmit for dest %05h names slice %0d, hash gives %0d", word.dest, word.slot_id[9:8], slice));
      end
      if (word.seq !== state.next_seq) begin
        fail($sformatf("transmit for dest %05h tag %04h has seq %06h, expected %06h", word.dest, word.host_tag,
                       word.seq, state.next_seq));
      end
      state.next_seq = word.seq + 24'd1;
      if (!live.exists(word.host_tag)) begin
        fail($sformatf("transmit for host_tag %04h (dest %05h reissue %0d) with no live request", word.host_tag,
                       word.dest, word.reissue));
        return;
      end
      request = live[word.host_tag];
      if (request.desc.dest !== word.dest || request.desc.opcode !== word.opcode) begin
        fail($sformatf("transmit for host_tag %04h carries dest %05h opcode %0h, request had %05h %0h",
                       word.host_tag, word.dest, word.opcode, request.desc.dest, request.desc.opcode));
      end
      if (!word.reissue) begin
        if (request.outcome != OUTCOME_NONE) begin
          fail($sformatf("second new issue of host_tag %04h", word.host_tag));
          return;
        end
        if (word.msg_info !== request.desc.msg_info) begin
          fail($sformatf("transmit for host_tag %04h has msg_info %h, expected %h", word.host_tag, word.msg_info,
                         request.desc.msg_info));
        end
        if (request.position <= state.last_issued_position) begin
          fail($sformatf("host_tag %04h to dest %05h issued after a request accepted later", word.host_tag, word.dest));
        end
        state.last_issued_position = request.position;
        if (request.original >= 0) begin
          if (request.original < state.last_issued_original) begin
            fail($sformatf("host_tag %04h to dest %05h issued after a request that the host sent later", word.host_tag,
                           word.dest));
          end
          state.last_issued_original = request.original;
        end
        request.outcome          = OUTCOME_ISSUED;
        request.slot_id          = word.slot_id;
        request.seq              = word.seq;
        request.issue_cycle      = cycle;
        request.last_issue_cycle = cycle;
        request.returns_seen     = state.returns;
        state.issued++;
        new_issues[slice]++;
        outstanding[slice]++;
        last_issue_latency = cycle - request.accept_cycle;
        evaluate(state);
      end else begin
        if (request.outcome != OUTCOME_ISSUED) begin
          fail($sformatf("reissue of host_tag %04h, which was never issued", word.host_tag));
          return;
        end
        if (word.slot_id !== request.slot_id) begin
          fail($sformatf("reissue of host_tag %04h in slot %03h, issued in slot %03h", word.host_tag, word.slot_id,
                         request.slot_id));
        end
        if (word.msg_info !== '0) begin
          fail($sformatf("reissue of host_tag %04h carries msg_info %h, not zero", word.host_tag, word.msg_info));
        end
        check_held_response(request, "reissued");
        request.reissues++;
        if (request.reissues > retry_limit_high) begin
          fail($sformatf("host_tag %04h reissued %0d times, retry limit %0d", word.host_tag, request.reissues,
                         retry_limit_high));
        end
        request.seq = word.seq;
        last_reissue_interval = cycle - request.last_issue_cycle;
        last_reissue_cycle = cycle;
        request.last_issue_cycle = cycle;
        reissues[slice]++;
      end
    endfunction

    // Fabric response handshake
    function void observe_response(response_t word);
      tcc_response sent;
      sent = new();
      sent.word       = word;
      sent.send_cycle = cycle;
      sent.used       = 1'b0;
      responses[word.slot_id].push_back(sent);
      responses_sent[word.slot_id[9:8]]++;
    endfunction

    // Completion handshake
    function void observe_completion(completion_t word);
      tcc_request     request;
      tcc_destination state;
      int             slice;
      if (!live.exists(word.host_tag)) begin
        fail($sformatf("completion for host_tag %04h (dest %05h seq %06h status %0d) with no live request",
                       word.host_tag, word.dest, word.seq, word.status));
        return;
      end
      request = live[word.host_tag];
      state = destination(request.desc.dest);
      slice = slice_of(request.desc.dest);
      if (word.dest !== request.desc.dest) begin
        fail($sformatf("completion for host_tag %04h names dest %05h, request had %05h", word.host_tag, word.dest,
                       request.desc.dest));
      end
      case (word.status)
        STATUS_OK, STATUS_FABRIC_ERROR: begin
          if (request.outcome != OUTCOME_ISSUED) begin
            fail($sformatf("completion status %0d for host_tag %04h, which was never issued", word.status,
                           word.host_tag));
            return;
          end
          if (word.seq !== request.seq) begin
            fail($sformatf("completion for host_tag %04h has seq %06h, last issue had %06h", word.host_tag, word.seq,
                           request.seq));
          end
          check_retired_response(request, word);
          state.acked_seq = word.seq;
          finish_issued(state, request, slice);
          responses_retired[slice]++;
        end
        STATUS_TIMEOUT: begin
          if (request.outcome != OUTCOME_ISSUED) begin
            fail($sformatf("TIMEOUT for host_tag %04h, which was never issued", word.host_tag));
            return;
          end
          if (word.seq !== request.seq) begin
            fail($sformatf("TIMEOUT for host_tag %04h has seq %06h, last issue had %06h", word.host_tag, word.seq,
                           request.seq));
          end
          if (request.reissues < retry_limit_low || request.reissues > retry_limit_high) begin
            fail($sformatf("TIMEOUT for host_tag %04h after %0d reissues, retry limit %0d", word.host_tag,
                           request.reissues, retry_limit_low));
          end
          check_held_response(request, "timed out");
          finish_issued(state, request, slice);
          timeouts[slice]++;
        end
        STATUS_FILL_ERROR: begin
          if (request.outcome == OUTCOME_ISSUED) begin
            fail_slot(state, request, word, slice);
            return;
          end
          if (request.outcome != OUTCOME_NONE) begin
            fail($sformatf("FILL_ERROR for host_tag %04h, which had an outcome", word.host_tag));
            return;
          end
          if (word.seq !== 24'd0) begin
            fail($sformatf("FILL_ERROR for host_tag %04h, which was not issued, has seq %06h, not zero", word.host_tag,
                           word.seq));
          end
          if (state.fetch_errors == 0) begin
            fail($sformatf("FILL_ERROR for host_tag %04h, but no fetch of dest %05h had an error", word.host_tag,
                           request.desc.dest));
          end
          request.returns_seen = state.returns;
          request.completed = 1'b1;
          request.outcome = OUTCOME_FILL_ERROR;
          live.delete(word.host_tag);
          completed_total++;
          fill_errors[slice]++;
          evaluate(state);
        end
        STATUS_RETRY: begin
          if (request.outcome != OUTCOME_NONE) begin
            fail($sformatf("completion status %0d for host_tag %04h, which was issued", word.status, word.host_tag));
            return;
          end
          if (word.seq !== 24'd0) begin
            fail($sformatf("completion status %0d for host_tag %04h has seq %06h, not zero", word.status,
                           word.host_tag, word.seq));
          end
          request.returns_seen = state.returns;
          request.completed = 1'b1;
          live.delete(word.host_tag);
          completed_total++;
          request.outcome = OUTCOME_RETRY;
          retries[slice]++;
          evaluate(state);
        end
        default: fail($sformatf("completion for host_tag %04h has undefined status %0d", word.host_tag, word.status));
      endcase
    endfunction

    // Find the response that a retirement answers
    function void check_retired_response(tcc_request request, completion_t word);
      logic [3:0]  expected;
      tcc_response sent[$];
      if (responses.exists(request.slot_id)) sent = responses[request.slot_id];
      for (int index = 0; index < sent.size(); index++) begin
        if (!sent[index].used && sent[index].word.seq == word.seq && sent[index].word.dest == request.desc.dest) begin
          expected = (sent[index].word.status == 8'd0) ? STATUS_OK : STATUS_FABRIC_ERROR;
          if (expected == word.status) begin
            sent[index].used = 1'b1;
            sent.delete(index);
            responses[request.slot_id] = sent;
            return;
          end
        end
      end
      fail($sformatf("completion for host_tag %04h status %0d seq %06h answers no response sent to slot %03h",
                     word.host_tag, word.status, word.seq, request.slot_id));
    endfunction

    // A response to the slot's last issue that was taken while a good fetch of its destination was open, and well
    // before that fetch's R transfer, was held for the fetch. Its replay after the fill retires the slot with its
    // own status, and a due slot waiting for that fetch is neither reissued nor timed out by the fill.
    function void check_held_response(tcc_request request, string outcome);
      tcc_response sent[$];
      fetch_t      fetched[$];
      if (!responses.exists(request.slot_id) || !fills.exists(request.desc.dest)) return;
      sent = responses[request.slot_id];
      fetched = fills[request.desc.dest];
      foreach (sent[index]) begin
        if (sent[index].used || sent[index].word.seq != request.seq || sent[index].word.dest != request.desc.dest
            || sent[index].send_cycle < request.last_issue_cycle) continue;
        foreach (fetched[fill]) begin
          if (fetched[fill].resp == 2'b00 && fetched[fill].address_cycle <= sent[index].send_cycle
              && sent[index].send_cycle + longint'(hold_window) <= fetched[fill].fill_cycle) begin
            fail($sformatf({"host_tag %04h %s with seq %06h, but its response for that seq was taken at cycle %0d ",
                            "during the fetch of dest %05h (AR at cycle %0d, R at %0d) and must retire the slot"},
                           request.desc.host_tag, outcome, request.seq, sent[index].send_cycle, request.desc.dest,
                           fetched[fill].address_cycle, fetched[fill].fill_cycle));
            return;
          end
        end
      end
    endfunction

    // FILL_ERROR of an issued request: its slot fell due uncached and the refetch failed. The slot is freed with
    // the seq of its last issue, and its credit is not returned.
    function void fail_slot(tcc_destination state, tcc_request request, completion_t word, int slice);
      if (word.seq !== request.seq) begin
        fail($sformatf("FILL_ERROR for issued host_tag %04h has seq %06h, last issue had %06h", word.host_tag,
                       word.seq, request.seq));
      end
      if (state.fetch_errors == 0 || state.fetch_error_cycle < request.last_issue_cycle) begin
        fail($sformatf("FILL_ERROR for issued host_tag %04h, but no fetch of dest %05h failed after its last issue",
                       word.host_tag, request.desc.dest));
      end
      request.completed = 1'b1;
      live.delete(request.desc.host_tag);
      state.lapsed++;
      outstanding[slice]--;
      completed_total++;
      fill_errors[slice]++;
    endfunction

    function void finish_issued(tcc_destination state, tcc_request request, int slice);
      request.completed = 1'b1;
      live.delete(request.desc.host_tag);
      state.returns++;
      state.return_cycles.push_back(cycle);
      outstanding[slice]--;
      completed_total++;
    endfunction

    // Replay the outcomes of one destination in acceptance order, as the slice decided them
    function void evaluate(tcc_destination state);
      while (state.requests.size() > 0 && state.requests[0].outcome != OUTCOME_NONE) begin
        tcc_request request;
        bit         blocked;
        int         available;
        request = state.requests.pop_front();
        blocked = state.refused && !request.desc.resend;
        available = int'(state.initial_context.credits) + request.returns_seen - state.decided_issues;
        case (request.outcome)
          OUTCOME_ISSUED: begin
            if (blocked) begin
              fail($sformatf("host_tag %04h issued to refused dest %05h without resend", request.desc.host_tag,
                             state.dest));
            end
            if (available < 1) begin
              credit_check_t check;
              check.dest          = state.dest;
              check.issued_before = state.decided_issues;
              check.seen_cycle    = request.issue_cycle;
              check.host_tag      = request.desc.host_tag;
              credit_checks.push_back(check);
            end
            state.decided_issues++;
            state.refused = 1'b0;
          end
          OUTCOME_RETRY: begin
            if (!blocked && available > 0 && outstanding[slice_of(state.dest)] < SLOTS_MIN - 8) begin
              fail($sformatf("RETRY for host_tag %04h to dest %05h with %0d credits, refused %0d, resend %0d",
                             request.desc.host_tag, state.dest, available, state.refused, request.desc.resend));
            end
            state.refused = 1'b1;
          end
          default: ;
        endcase
      end
    endfunction

    // Check issues that found no credit once the returns decided before them have been seen
    function void sweep(bit all = 1'b0);
      while (credit_checks.size() > 0 && (all || credit_checks[0].seen_cycle + credit_window < cycle)) begin
        credit_check_t  check;
        tcc_destination state;
        int             returned;
        check = credit_checks.pop_front();
        if (!destinations.exists(check.dest)) continue;
        state = destinations[check.dest];
        returned = state.return_cycles.size();
        for (int index = state.return_cycles.size() - 1; index >= 0; index--) begin
          if (state.return_cycles[index] <= check.seen_cycle + credit_window) break;
          returned--;
        end
        if (int'(state.initial_context.credits) + returned - check.issued_before < 1) begin
          fail($sformatf("host_tag %04h issued to dest %05h with no credit left", check.host_tag, check.dest));
        end
      end
    endfunction

    // Memory model events
    function void observe_fetch(logic [19:0] dest, logic [1:0] resp);
      tcc_destination state;
      fetch_t         fetch;
      fetch.address_cycle = cycle;
      fetch.fill_cycle = 0;
      fetch.resp = resp;
      open_fetches[dest].push_back(fetch);
      fetches[slice_of(dest)]++;
      if (resp != 2'b00) begin
        state = destination(dest);
        state.fetch_errors++;
        state.fetch_error_cycle = cycle;
        fetch_error_count++;
      end
    endfunction

    // R transfer of the oldest open fetch of a destination
    function void observe_fill(logic [19:0] dest);
      fetch_t fetch;
      if (!open_fetches.exists(dest) || open_fetches[dest].size() == 0) begin
        fail($sformatf("R transfer for dest %05h, which has no fetch open", dest));
        return;
      end
      fetch = open_fetches[dest].pop_front();
      fetch.fill_cycle = cycle;
      fills[dest].push_back(fetch);
    endfunction

    function int fill_count(logic [19:0] dest);
      return fills.exists(dest) ? fills[dest].size() : 0;
    endfunction

    function void observe_write_error(logic [19:0] dest);
      tcc_destination state;
      write_error_count++;
      if (!destinations.exists(dest)) return;
      state = destinations[dest];
      if (state.open_issues() != 0) begin
        fail($sformatf("write-back of dest %05h failed while it had requests outstanding", dest));
      end
      destinations.delete(dest);
    endfunction

    // Software rewrote the context of an uncached destination, which is read again at its next fetch
    function void rewritten(logic [19:0] dest);
      if (!destinations.exists(dest)) return;
      if (destinations[dest].open_issues() != 0 || destinations[dest].requests.size() != 0) begin
        fail($sformatf("context of dest %05h rewritten while it had requests live", dest));
      end
      destinations.delete(dest);
    endfunction

    // Expected value of one event counter
    function longint unsigned expected_event(int slice, int event_number);
      case (event_number)
        EVENT_RETRY:   return retries[slice];
        EVENT_DROP:    return responses_sent[slice] - responses_retired[slice];
        EVENT_REISSUE: return reissues[slice];
        EVENT_TIMEOUT: return timeouts[slice];
        default:       return 0;
      endcase
    endfunction

    function int live_count();
      return live.num();
    endfunction

    function int unissued_count();
      int count;
      count = 0;
      foreach (live[tag]) if (live[tag].outcome == OUTCOME_NONE) count++;
      return count;
    endfunction

    // Compare evicted contexts with memory once the block is idle
    function void audit_memory();
      foreach (store.written_last[dest]) begin
        context_t expected;
        context_t found;
        if (!destinations.exists(dest)) continue;
        expected = destinations[dest].current();
        found = store.peek(dest);
        if (found !== expected) begin
          fail($sformatf("memory holds dest %05h as %s, expected %s", dest, context_text(found),
                         context_text(expected)));
        end
      end
    endfunction

    // Every accepted request has its outcome at the end
    function void final_check();
      foreach (live[tag]) begin
        fail($sformatf("host_tag %04h to dest %05h accepted at cycle %0d has no completion (outcome %0d)", tag,
                       live[tag].desc.dest, live[tag].accept_cycle, live[tag].outcome));
      end
      sweep(1'b1);
    endfunction
  endclass

  tcc_memory_store memory_store = new();
  tcc_ref_model    model        = new(memory_store);

endpackage
