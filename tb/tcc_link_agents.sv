// Host and fabric link agents

`timescale 1ns / 1ps

module tcc_host_agent
  import tcc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        active,
  output logic        host_req_valid,
  input  logic        host_req_ready,
  output logic [95:0] host_req_data,
  input  logic        host_cpl_valid,
  output logic        host_cpl_ready,
  input  logic [63:0] host_cpl_data
);

  typedef struct {
    request_t        desc;
    longint unsigned due;
    bit              again;
  } pending_t;

  // Settings
  int cpl_ready_percent = 100;
  bit auto_resend       = 1'b1;
  int resend_delay      = 4;
  bit trace = 1'b0;

  // Activity
  pending_t        queue[$];
  pending_t        presented;
  logic [15:0]     next_tag;
  int              next_order;
  int              order_of[logic [15:0]];
  logic [15:0]     refused_of[logic [19:0]][$];
  request_t        sent_of[logic [15:0]];
  int              resend_count;
  longint unsigned accept_cycle_of[logic [15:0]];
  completion_t     completion_of[logic [15:0]];
  longint unsigned completion_cycle_of[logic [15:0]];
  int              completion_count_of[logic [15:0]];
  int              accepted_count;
  int              completed_count;
  int              lost_count;
  longint unsigned last_accept_cycle;
  logic            last_cpl_valid;
  logic            last_cpl_ready;
  logic [63:0]     last_cpl_data;

  initial begin
    host_req_valid = 1'b0;
    host_req_data  = '0;
    host_cpl_ready = 1'b0;
    next_tag = 16'd1;
    next_order = 0;
    resend_count = 0;
    accepted_count = 0;
    completed_count = 0;
    lost_count = 0;
    last_accept_cycle = 0;
    last_cpl_valid = 1'b0;
    last_cpl_ready = 1'b0;
    last_cpl_data = '0;
  end

  // Queue a request and return its host_tag. A given tag is a resend of that refused request, and the resend bit
  // is chosen when it is presented.
  function automatic logic [15:0] send(logic [19:0] dest, logic [3:0] opcode = 4'h1, longint unsigned due = 0,
                                       logic [15:0] tag = 16'd0);
    pending_t entry;
    entry.again = (tag != 16'd0);
    if (!entry.again) begin
      tag = next_tag;
      next_tag = (next_tag == 16'hFFFF) ? 16'd1 : next_tag + 16'd1;
      order_of[tag] = next_order++;
    end else if (sent_of.exists(tag)) begin
      opcode = sent_of[tag].opcode;
    end
    entry.desc.dest     = dest;
    entry.desc.opcode   = opcode;
    entry.desc.host_tag = tag;
    entry.desc.msg_info = {tag[4:0], dest, 12'(tag * 16'd37)};
    entry.desc.resend   = 1'b0;
    entry.desc.reserved = 18'(tag * 16'd11);
    entry.due = due;
    sent_of[tag] = entry.desc;
    queue.push_back(entry);
    return tag;
  endfunction

  // A destination is refused while it has a live request that has had a RETRY
  function automatic bit refused(logic [19:0] dest);
    return refused_of.exists(dest) && refused_of[dest].size() > 0;
  endfunction

  function automatic bit oldest_refused(logic [19:0] dest, logic [15:0] tag);
    return refused(dest) && refused_of[dest][0] == tag;
  endfunction

  function automatic void note_retry(logic [19:0] dest, logic [15:0] tag);
    int place;
    if (!refused_of.exists(dest)) refused_of[dest] = {};
    foreach (refused_of[dest][index]) if (refused_of[dest][index] == tag) return;
    place = refused_of[dest].size();
    while (place > 0 && order_of[refused_of[dest][place - 1]] > order_of[tag]) place--;
    refused_of[dest].insert(place, tag);
  endfunction

  function automatic void note_final(logic [19:0] dest, logic [15:0] tag);
    if (!refused_of.exists(dest)) return;
    foreach (refused_of[dest][index]) begin
      if (refused_of[dest][index] == tag) begin
        refused_of[dest].delete(index);
        break;
      end
    end
    if (refused_of[dest].size() == 0) refused_of.delete(dest);
  endfunction

  // Take the next request that may go: resends pass the new requests held behind a refusal, and a request that
  // is not due yet stops the queue
  function automatic int next_presentable();
    foreach (queue[index]) begin
      if (queue[index].due > cycle) return -1;
      if (queue[index].again || !refused(queue[index].desc.dest)) return index;
    end
    return -1;
  endfunction

  // Forget refusals and pending resends, as after a core reset
  function automatic void forget();
    for (int index = queue.size() - 1; index >= 0; index--) if (queue[index].again) queue.delete(index);
    refused_of.delete();
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !host_req_valid;
  endfunction

  function automatic bit queued(logic [15:0] tag);
    if (host_req_valid && presented.desc.host_tag == tag) return 1'b1;
    foreach (queue[index]) if (queue[index].desc.host_tag == tag) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int completions(logic [15:0] tag);
    return completion_count_of.exists(tag) ? completion_count_of[tag] : 0;
  endfunction

  // Drop what has not been presented yet
  function automatic void clear();
    queue.delete();
  endfunction

  always @(posedge clk) begin
    // Request handshake; one taken during a reset is lost with the rest of the state
    if (host_req_valid && host_req_ready) begin
      pending_t taken;
      taken = presented;
      if (active) begin
        if (trace) begin
          $display("cycle %0d: request tag %04h dest %05h resend %0d", cycle, taken.desc.host_tag, taken.desc.dest,
                   taken.desc.resend);
        end
        if (taken.again) resend_count++;
        model.accept_request(taken.desc, order_of[taken.desc.host_tag]);
        accept_cycle_of[taken.desc.host_tag] = cycle;
        last_accept_cycle = cycle;
        accepted_count++;
      end else begin
        lost_count++;
      end
    end

    // Present the next request, holding one that waits for ready; resend goes only on the oldest refused request
    if (!(host_req_valid && !host_req_ready)) begin
      int chosen;
      chosen = next_presentable();
      if (chosen >= 0) begin
        presented = queue[chosen];
        queue.delete(chosen);
        presented.desc.resend = presented.again && oldest_refused(presented.desc.dest, presented.desc.host_tag);
        host_req_valid <= 1'b1;
        host_req_data  <= presented.desc;
      end else begin
        host_req_valid <= 1'b0;
      end
    end

    // Completion handshake
    if (active) begin
      if ($isunknown(host_cpl_valid)) fail("host_cpl_valid is unknown");
      if (last_cpl_valid && !last_cpl_ready && (!host_cpl_valid || host_cpl_data !== last_cpl_data)) begin
        fail("host_cpl_valid or its data changed before ready");
      end
      if (host_cpl_valid && host_cpl_ready) begin
        completion_t word;
        word = host_cpl_data;
        if (trace) begin
          $display("cycle %0d: completion tag %04h dest %05h seq %06h status %0d", cycle, word.host_tag, word.dest,
                   word.seq, word.status);
        end
        model.observe_completion(word);
        if (word.status == STATUS_RETRY) begin
          note_retry(word.dest, word.host_tag);
          if (auto_resend) void'(send(word.dest, 4'h0, cycle + longint'(resend_delay), word.host_tag));
        end else begin
          note_final(word.dest, word.host_tag);
        end
        completion_of[word.host_tag] = word;
        completion_cycle_of[word.host_tag] = cycle;
        completion_count_of[word.host_tag] = completions(word.host_tag) + 1;
        completed_count++;
      end
    end
    last_cpl_valid <= host_cpl_valid && active;
    last_cpl_ready <= host_cpl_ready;
    last_cpl_data  <= host_cpl_data;
    host_cpl_ready <= (cpl_ready_percent >= 100) || (int'($urandom_range(99, 0)) < cpl_ready_percent);
  end

endmodule

module tcc_fabric_agent
  import tcc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         active,
  input  logic         fab_tx_valid,
  output logic         fab_tx_ready,
  input  logic [111:0] fab_tx_data,
  output logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  output logic [63:0]  fab_rsp_data
);

  typedef struct {
    response_t       word;
    longint unsigned due;
  } scheduled_t;

  // Settings
  int tx_ready_percent = 100;
  bit auto_respond     = 1'b1;
  int delay_min        = 20;
  int delay_max        = 20;
  int drop_percent     = 0;
  int error_percent    = 0;
  int lose[logic [15:0]];
  bit trace = 1'b0;

  // Activity
  scheduled_t      schedule[$];
  transmit_t       tx_of[logic [15:0]];
  longint unsigned tx_cycle_of[logic [15:0]];
  int              tx_count_of[logic [15:0]];
  int              tx_count;
  int              response_count;
  longint unsigned last_response_cycle;
  response_t       last_response;
  logic            last_tx_valid;
  logic            last_tx_ready;
  logic [111:0]    last_tx_data;
  bit              withdraw;

  initial begin
    fab_tx_ready  = 1'b0;
    fab_rsp_valid = 1'b0;
    fab_rsp_data  = '0;
    tx_count = 0;
    response_count = 0;
    last_response_cycle = 0;
    last_response = '0;
    last_tx_valid = 1'b0;
    last_tx_ready = 1'b0;
    last_tx_data = '0;
    withdraw = 1'b0;
  end

  // Schedule a response, after those due at the same time
  function automatic void respond(response_t word, longint unsigned due);
    scheduled_t entry;
    int place;
    entry.word = word;
    entry.due = due;
    place = schedule.size();
    while (place > 0 && schedule[place - 1].due > due) place--;
    schedule.insert(place, entry);
  endfunction

  function automatic response_t answer(transmit_t word, logic [7:0] status = 8'd0);
    response_t reply;
    reply.dest     = word.dest;
    reply.slot_id  = word.slot_id;
    reply.seq      = word.seq;
    reply.status   = status;
    reply.reserved = 2'b11;
    return reply;
  endfunction

  // Forget every response not yet taken, as after a core reset
  function automatic void flush();
    schedule.delete();
    lose.delete();
    withdraw = 1'b1;
  endfunction

  function automatic bit idle();
    return schedule.size() == 0 && !fab_rsp_valid;
  endfunction

  function automatic int issues(logic [15:0] tag);
    return tx_count_of.exists(tag) ? tx_count_of[tag] : 0;
  endfunction

  always @(posedge clk) begin
    // Transmit handshake, answered after a delay unless the response is to be lost
    if (active) begin
      if ($isunknown(fab_tx_valid)) fail("fab_tx_valid is unknown");
      if (last_tx_valid && !last_tx_ready && (!fab_tx_valid || fab_tx_data !== last_tx_data)) begin
        fail("fab_tx_valid or its data changed before ready");
      end
      if (fab_tx_valid && fab_tx_ready) begin
        transmit_t word;
        word = fab_tx_data;
        if (trace) begin
          $display("cycle %0d: transmit tag %04h dest %05h seq %06h slot %03h reissue %0d", cycle, word.host_tag,
                   word.dest, word.seq, word.slot_id, word.reissue);
        end
        model.observe_issue(word);
        tx_of[word.host_tag] = word;
        tx_cycle_of[word.host_tag] = cycle;
        tx_count_of[word.host_tag] = issues(word.host_tag) + 1;
        tx_count++;
        if (auto_respond) begin
          if (lose.exists(word.host_tag) && lose[word.host_tag] > 0) begin
            lose[word.host_tag]--;
          end else if (drop_percent == 0 || int'($urandom_range(99, 0)) >= drop_percent) begin
            logic [7:0] status;
            status = (error_percent > 0 && int'($urandom_range(99, 0)) < error_percent) ? 8'h5A : 8'h00;
            respond(answer(word, status), cycle + longint'($urandom_range(delay_max, delay_min)));
          end
        end
      end
    end
    last_tx_valid <= fab_tx_valid && active;
    last_tx_ready <= fab_tx_ready;
    last_tx_data  <= fab_tx_data;
    fab_tx_ready  <= (tx_ready_percent >= 100) || (int'($urandom_range(99, 0)) < tx_ready_percent);

    // Response handshake
    if (fab_rsp_valid && fab_rsp_ready) begin
      if (active) model.observe_response(response_t'(fab_rsp_data));
      if (trace) begin
        $display("cycle %0d: response dest %05h slot %03h seq %06h status %0d", cycle, fab_rsp_data[63:44],
                 fab_rsp_data[43:34], fab_rsp_data[33:10], fab_rsp_data[9:2]);
      end
      last_response = fab_rsp_data;
      last_response_cycle = cycle;
      response_count++;
    end

    // Present the next response that is due
    if (withdraw) begin
      fab_rsp_valid <= 1'b0;
      withdraw = 1'b0;
    end else if (!(fab_rsp_valid && !fab_rsp_ready)) begin
      if (schedule.size() > 0 && schedule[0].due <= cycle) begin
        scheduled_t entry;
        entry = schedule.pop_front();
        fab_rsp_valid <= 1'b1;
        fab_rsp_data  <= entry.word;
      end else begin
        fab_rsp_valid <= 1'b0;
      end
    end
  end

endmodule
