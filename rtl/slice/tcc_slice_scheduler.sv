// Operation scheduler

module tcc_slice_scheduler
  import tcc_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  // Port heads
  input  logic        request_valid,
  input  logic [77:0] request_data,
  output logic        request_take,
  input  logic        response_valid,
  input  logic [59:0] response_data,
  output logic        response_take,
  input  logic        fill_valid,
  input  logic [2:0]  fill_mshr,
  output logic        fill_take,
  input  logic        replay_valid,
  input  logic [2:0]  replay_mshr,
  input  logic        replay_kind,
  input  logic [77:0] replay_data,
  output logic        replay_take,

  // Reissue engine
  input  logic        read_ready,
  input  logic        read_entry,
  input  logic [7:0]  pending_slot,
  output logic        read_take,
  input  logic        lookup_ready,
  input  logic        lookup_entry,
  input  logic [7:0]  lookup_slot,
  input  row_t        lookup_row,
  output logic        lookup_take,

  // Credits of the top's FIFOs
  input  logic        issue_available,
  input  logic        cpl_available,
  input  logic        miss_available,
  output logic        issue_take,
  output logic        cpl_take,
  output logic        miss_take,

  // MSHR state
  input  logic [19:0] fill_dest,
  input  logic [7:0]  fill_owner,
  output logic [7:0]  check_set,
  input  logic [3:0]  check_pinned,
  input  logic        mshr_free_any,
  input  logic        mshr_free_two,
  output logic [19:0] request_dest,
  input  logic        request_filled,

  // Operation entering P1
  output logic        start,
  output operation_t  operation,
  output logic        tag_read,
  output logic        context_read,
  output logic        row_read
);

  logic       started_1;
  logic       started_2;
  logic       started_3;
  logic       allocating_1;
  logic       allocating_2;
  logic [7:0] set_1;
  logic [7:0] set_2;
  logic       request_clear;
  logic       request_clear_next;
  logic       prefer_response;
  logic       allowed;
  logic       fill_eligible;
  logic       replay_eligible;
  logic       lookup_eligible;
  logic       request_eligible;
  logic       response_eligible;
  logic       shared_turn;
  logic       may_allocate;
  logic [9:0] request_index;
  logic       in_flight;
  logic [7:0] in_flight_set;
  logic [3:0] unpinned;
  logic       free_ok;
  logic       way_ok;
  operation_t fill_operation;
  operation_t replay_operation;
  operation_t lookup_operation;
  operation_t read_operation;
  operation_t request_operation;
  operation_t response_operation;

  // A start one or three cycles after the previous one would meet its SRAM write.
  assign allowed = init_done && !started_1 && !started_3;

  // Check credits per source. A fill can complete the reissue of the slot whose pass 2 fetched the context.
  // Replays wait while a fill waits in its port. The top sends an MSHR's replays once the port has taken its fill,
  // and a response replay needs no issue credit, so it could otherwise start before a fill that lacks one.
  assign fill_eligible = fill_valid && issue_available && cpl_available;
  assign replay_eligible = replay_valid && !fill_valid && cpl_available && (replay_kind || issue_available);
  assign lookup_eligible = lookup_ready && issue_available && cpl_available && miss_available;
  assign request_eligible = request_clear && issue_available && cpl_available && miss_available;
  assign response_eligible = response_valid && cpl_available && miss_available;

  // Pick by priority, then requests and responses in turn
  assign fill_take = allowed && fill_eligible;
  assign replay_take = allowed && replay_eligible;
  assign lookup_take = allowed && !fill_eligible && !replay_eligible && lookup_eligible;
  assign read_take = allowed && !fill_eligible && !replay_eligible && !lookup_eligible && read_ready;
  assign shared_turn = allowed && !fill_eligible && !replay_eligible && !lookup_eligible && !read_ready;
  assign request_take = shared_turn && request_eligible && !(response_eligible && prefer_response);
  assign response_take = shared_turn && response_eligible && !(request_eligible && !prefer_response);
  assign start = fill_take || replay_take || lookup_take || read_take || request_take || response_take;
  assign may_allocate = request_take || response_take || lookup_take;

  // Take credits for every FIFO the operation may write
  assign issue_take = fill_take || request_take || lookup_take || (replay_take && !replay_kind);
  assign cpl_take = fill_take || request_take || response_take || lookup_take || replay_take;
  assign miss_take = request_take || response_take || lookup_take;

  // Check MSHR and way space for the request at the head, one cycle ahead. An op started one or two cycles
  // earlier has not yet updated the MSHRs, so it is counted as taking an MSHR and a way of its set.
  assign request_index = hash_index(request_data[77:58]);
  assign check_set = request_index[7:0];
  assign in_flight = (started_1 && allocating_1) || (started_2 && allocating_2);
  assign in_flight_set = started_1 ? set_1 : set_2;
  assign unpinned = ~check_pinned;
  assign free_ok = in_flight ? mshr_free_two : mshr_free_any;
  assign way_ok = (in_flight && in_flight_set == check_set) ? |(unpinned & (unpinned - 4'd1)) : |unpinned;
  assign request_clear_next = request_valid && !request_take && free_ok && way_ok && !request_filled;

  // Hold the request head while its destination's MSHR has its fill or error and is replaying. A park takes
  // longer from its start to its replay than the request spacing of a stream to one destination, so without
  // the hold each new request of the stream would park on the same MSHR and keep it live. The hold is one cycle
  // old: a request that starts in the cycle the entry fills parks, as it would without the hold.
  assign request_dest = request_data[77:58];

  // Track recent starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_1 <= 1'b0;
      started_2 <= 1'b0;
      started_3 <= 1'b0;
      allocating_1 <= 1'b0;
      allocating_2 <= 1'b0;
      request_clear <= 1'b0;
      prefer_response <= 1'b0;
    end else begin
      started_1 <= start;
      started_2 <= started_1;
      started_3 <= started_2;
      allocating_1 <= may_allocate;
      allocating_2 <= allocating_1;
      request_clear <= request_clear_next;
      if (request_take) begin
        prefer_response <= 1'b1;
      end else if (response_take) begin
        prefer_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    set_1 <= operation.index[7:0];
    set_2 <= set_1;
  end

  // Build each source's record
  always_comb begin
    fill_operation = '0;
    fill_operation.kind.fill = 1'b1;
    fill_operation.mshr = fill_mshr;
    fill_operation.dest = fill_dest;
    fill_operation.index = hash_index(fill_dest);
    fill_operation.slot = fill_owner;

    replay_operation = '0;
    replay_operation.kind.request = !replay_kind;
    replay_operation.kind.response = replay_kind;
    replay_operation.replay = 1'b1;
    replay_operation.mshr = replay_mshr;
    replay_operation.dest = replay_kind ? replay_data[59:40] : replay_data[77:58];
    replay_operation.index = hash_index(replay_operation.dest);
    replay_operation.opcode = replay_data[57:54];
    replay_operation.host_tag = replay_data[53:38];
    replay_operation.msg_info = replay_data[37:1];
    replay_operation.resend = replay_data[0];
    replay_operation.slot = replay_data[39:32];
    replay_operation.seq = replay_data[31:8];
    replay_operation.status = replay_data[7:0];

    lookup_operation = '0;
    lookup_operation.kind.lookup = 1'b1;
    lookup_operation.engine_entry = lookup_entry;
    lookup_operation.dest = lookup_row.dest;
    lookup_operation.index = hash_index(lookup_row.dest);
    lookup_operation.opcode = lookup_row.opcode;
    lookup_operation.host_tag = lookup_row.host_tag;
    lookup_operation.slot = lookup_slot;
    lookup_operation.seq = lookup_row.seq;

    read_operation = '0;
    read_operation.kind.read_row = 1'b1;
    read_operation.engine_entry = read_entry;
    read_operation.slot = pending_slot;

    request_operation = '0;
    request_operation.kind.request = 1'b1;
    request_operation.dest = request_data[77:58];
    request_operation.index = request_index;
    request_operation.opcode = request_data[57:54];
    request_operation.host_tag = request_data[53:38];
    request_operation.msg_info = request_data[37:1];
    request_operation.resend = request_data[0];

    response_operation = '0;
    response_operation.kind.response = 1'b1;
    response_operation.dest = response_data[59:40];
    response_operation.index = hash_index(response_data[59:40]);
    response_operation.slot = response_data[39:32];
    response_operation.seq = response_data[31:8];
    response_operation.status = response_data[7:0];
  end

  // Select the chosen record
  assign operation = ({$bits(operation_t){fill_take}} & fill_operation)
                   | ({$bits(operation_t){replay_take}} & replay_operation)
                   | ({$bits(operation_t){lookup_take}} & lookup_operation)
                   | ({$bits(operation_t){read_take}} & read_operation)
                   | ({$bits(operation_t){request_take}} & request_operation)
                   | ({$bits(operation_t){response_take}} & response_operation);

  // Read the SRAMs that the operation needs
  assign tag_read = start && !read_take;
  assign context_read = start && !read_take && !fill_take;
  assign row_read = fill_take || response_take || (replay_take && replay_kind) || read_take || lookup_take;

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
      assert ($onehot0({fill_take, replay_take, lookup_take, read_take, request_take, response_take}))
        else $error("tcc_slice_scheduler: two sources in one start");
      assert (!(start && (started_1 || started_3))) else $error("tcc_slice_scheduler: start spacing of 1 or 3");
    end
  end
  // synopsys translate_on

endmodule
