// AXI4 context memory model

`timescale 1ns / 1ps

module tcc_axi_memory
  import tcc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [3:0]   arid,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [3:0]   rid,
  output logic [1:0]   rresp,
  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [3:0]   awid,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp
);

  typedef struct {
    logic [3:0]      id;
    logic [19:0]     dest;
    logic [127:0]    data;
    logic [1:0]      resp;
    longint unsigned due;
  } reply_t;

  typedef struct {
    logic [3:0]  id;
    logic [39:0] addr;
  } address_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strb;
  } beat_t;

  // Settings
  bit          enable            = 1'b0;
  int          read_latency_min  = 6;
  int          read_latency_max  = 6;
  int          write_latency_min = 6;
  int          write_latency_max = 6;
  int          ready_percent     = 100;
  bit          reorder           = 1'b0;
  bit          hold_writes       = 1'b0;
  int          writes_to_release = 0;
  logic [39:0] base              = '0;
  bit          any_base          = 1'b0;
  logic [1:0]  read_error[logic [19:0]];
  logic [1:0]  read_error_always[logic [19:0]];
  logic [1:0]  write_error[logic [19:0]];
  int          write_latency_of[logic [19:0]];

  // Run-wide memory timing from the plusargs, which replaces the latencies that tests set. A test sets pinned
  // around a part whose premise is a given latency, and its own range is then a floor under the forced one.
  bit          forced_read       = 1'b0;
  bit          forced_write      = 1'b0;
  int          forced_read_min   = 0;
  int          forced_read_max   = 0;
  int          forced_write_min  = 0;
  int          forced_write_max  = 0;
  int          late_percent      = 0;
  int          late_cycles       = 0;
  bit          pinned            = 1'b0;
  bit          trace             = 1'b0;

  // Activity
  reply_t   reads[$];
  reply_t   writes[$];
  address_t write_addresses[$];
  beat_t    write_beats[$];
  int       writes_pending[logic [19:0]];
  int       fetch_count;
  int       writeback_count;
  int       fetches_of[logic [19:0]];
  bit       read_id_busy[16];
  bit       write_id_busy[16];
  int       writes_open;
  int       writes_open_most;
  int       write_response_count;
  logic [19:0] last_write_response_dest;
  longint unsigned last_write_response_cycle;
  longint unsigned last_read_cycle;
  logic [39:0] address_of_fetch[logic [19:0]];
  logic [39:0] last_write_address;
  bit       read_busy;
  bit       write_busy;

  // Previous cycle of the master's channels
  logic        last_arvalid;
  logic        last_arready;
  logic [39:0] last_araddr;
  logic [3:0]  last_arid;
  logic        last_awvalid;
  logic        last_awready;
  logic [39:0] last_awaddr;
  logic        last_wvalid;
  logic        last_wready;
  logic [127:0] last_wdata;

  initial begin
    arready = 1'b0;
    rvalid  = 1'b0;
    rdata   = '0;
    rid     = '0;
    rresp   = '0;
    awready = 1'b0;
    wready  = 1'b0;
    bvalid  = 1'b0;
    bid     = '0;
    bresp   = '0;
    fetch_count = 0;
    writeback_count = 0;
    writes_open = 0;
    writes_open_most = 0;
    write_response_count = 0;
    last_write_response_dest = '0;
    last_write_response_cycle = 0;
    last_read_cycle = 0;
    last_write_address = '0;
    read_busy = 1'b0;
    write_busy = 1'b0;
    last_arvalid = 1'b0;
    last_arready = 1'b0;
    last_awvalid = 1'b0;
    last_awready = 1'b0;
    last_wvalid = 1'b0;
    last_wready = 1'b0;
  end

  // Read a latency plusarg, N or LOW:HIGH in clk edges from the request to the earliest edge that can take the
  // response, into the model's count of cycles before the response is offered
  function automatic bit latency_plusarg(string name, output int low, output int high);
    string text;
    int    first;
    int    last;
    if (!$value$plusargs({name, "=%s"}, text)) return 1'b0;
    if ($sscanf(text, "%d:%d", first, last) != 2) last = first;
    if (first < 1 || last < first) begin
      fail($sformatf("+%s=%s: give N or LOW:HIGH with 1 <= LOW <= HIGH", name, text));
      first = 1;
      last = 1;
    end
    low = first - 1;
    high = last - 1;
    return 1'b1;
  endfunction

  initial begin
    trace = $test$plusargs("trace");
    forced_read = latency_plusarg("axi_read_latency", forced_read_min, forced_read_max);
    forced_write = latency_plusarg("axi_write_latency", forced_write_min, forced_write_max);
    void'($value$plusargs("axi_ready_percent=%d", ready_percent));
    void'($value$plusargs("axi_late_percent=%d", late_percent));
    void'($value$plusargs("axi_late_cycles=%d", late_cycles));
    if (ready_percent < 1 || ready_percent > 100) fail("+axi_ready_percent must be 1 to 100");
    if (late_percent > 0 && late_cycles < 1) fail("+axi_late_percent needs +axi_late_cycles of 1 or more");
    if (forced_read || forced_write || ready_percent < 100 || late_percent > 0) begin
      $display("memory: read latency %s, write latency %s, AR/AW/W ready %0d%%, R and B late %0d%% by up to %0d",
               forced_read ? $sformatf("%0d:%0d", forced_read_min + 1, forced_read_max + 1) : "as the test sets",
               forced_write ? $sformatf("%0d:%0d", forced_write_min + 1, forced_write_max + 1) : "as the test sets",
               ready_percent, late_percent, late_cycles);
    end
  end

  function automatic int latency(int low, int high);
    return (high > low) ? int'($urandom_range(high, low)) : low;
  endfunction

  // Hold some responses beyond their latency
  function automatic int lateness();
    if (late_percent == 0 || int'($urandom_range(99, 0)) >= late_percent) return 0;
    return int'($urandom_range(late_cycles, 1));
  endfunction

  function automatic int read_delay();
    if (!forced_read) return latency(read_latency_min, read_latency_max);
    if (!pinned) return latency(forced_read_min, forced_read_max);
    return latency(forced_read_min > read_latency_min ? forced_read_min : read_latency_min,
                   forced_read_max > read_latency_max ? forced_read_max : read_latency_max);
  endfunction

  function automatic int write_delay(logic [19:0] dest);
    if (write_latency_of.exists(dest)) return write_latency_of[dest];
    if (!forced_write) return latency(write_latency_min, write_latency_max);
    if (!pinned) return latency(forced_write_min, forced_write_max);
    return latency(forced_write_min > write_latency_min ? forced_write_min : write_latency_min,
                   forced_write_max > write_latency_max ? forced_write_max : write_latency_max);
  endfunction

  // Longest a transfer can take beyond the defaults, which the testbench's waits are scaled by
  function automatic int slowest();
    int most;
    most = forced_read ? forced_read_max : 0;
    if (forced_write && forced_write_max > most) most = forced_write_max;
    if (late_percent > 0) most += late_cycles;
    if (ready_percent < 100) most += 20;
    return most;
  endfunction

  function automatic bit timing_forced();
    return forced_read || forced_write || late_percent > 0 || ready_percent < 100;
  endfunction

  function automatic bit ready_now();
    return (ready_percent >= 100) || (int'($urandom_range(99, 0)) < ready_percent);
  endfunction

  // Check the address of a context and return its destination. With any_base set the test checks the table base
  // itself, because it moves the table while contexts are cached.
  function automatic logic [19:0] dest_of_address(logic [39:0] addr, string channel);
    if (addr[2:0] != 3'd0 || (!any_base && addr[39:23] != base[39:23])) begin
      fail($sformatf("%s address %010h is outside the context table at %010h", channel, addr, base));
    end
    return addr[22:3];
  endfunction

  // Pick the next reply: the oldest one due, or with reordering any due reply that no older one of its ID precedes
  function automatic int next_reply(ref reply_t replies[$]);
    int chosen;
    int candidates[$];
    chosen = -1;
    foreach (replies[index]) begin
      bit older_same_id;
      older_same_id = 1'b0;
      for (int earlier = 0; earlier < index; earlier++) begin
        if (replies[earlier].id == replies[index].id) older_same_id = 1'b1;
      end
      if (replies[index].due <= cycle && !older_same_id) candidates.push_back(index);
    end
    if (candidates.size() == 0) return -1;
    chosen = reorder ? candidates[$urandom_range(candidates.size() - 1, 0)] : candidates[0];
    return chosen;
  endfunction

  // Make every write response waiting now due at once
  function automatic void make_writes_due();
    foreach (writes[index]) writes[index].due = cycle;
  endfunction

  // Make the read data of one destination's fetch, or every write response, due on a given cycle
  function automatic void make_read_due_at(logic [19:0] dest, longint unsigned due);
    foreach (reads[index]) if (reads[index].dest == dest) reads[index].due = due;
  endfunction

  function automatic void make_writes_due_at(longint unsigned due);
    foreach (writes[index]) writes[index].due = due;
  endfunction

  function automatic bit idle();
    return reads.size() == 0 && writes.size() == 0 && write_addresses.size() == 0 && write_beats.size() == 0
           && !read_busy && !write_busy;
  endfunction

  // Take one address and one beat as a write
  task automatic take_write();
    address_t   address;
    beat_t      beat;
    logic [19:0] dest;
    logic [63:0] value;
    reply_t     reply;
    address = write_addresses.pop_front();
    beat = write_beats.pop_front();
    dest = dest_of_address(address.addr, "AW");
    if (beat.strb !== (address.addr[3] ? 16'hFF00 : 16'h00FF)) begin
      fail($sformatf("write-back of dest %05h has wstrb %04h for address %010h", dest, beat.strb, address.addr));
    end
    if (beat.data[127:64] !== beat.data[63:0]) begin
      fail($sformatf("write-back of dest %05h carries two different lanes %h", dest, beat.data));
    end
    value = address.addr[3] ? beat.data[127:64] : beat.data[63:0];
    if (value[7:1] != 7'd0) begin
      fail($sformatf("write-back of dest %05h has undefined flags %02h", dest, value[7:0]));
    end
    reply.id = address.id;
    reply.dest = dest;
    reply.data = '0;
    reply.resp = write_error.exists(dest) ? write_error[dest] : 2'b00;
    reply.due = cycle + longint'(write_delay(dest) + lateness());
    if (reply.resp == 2'b00) begin
      memory_store.poke(dest, context_t'(value));
    end else begin
      write_error.delete(dest);
    end
    memory_store.written_last[dest] = 1'b1;
    if (trace) $display("cycle %0d: AW dest %05h id %0d %s", cycle, dest, address.id, context_text(context_t'(value)));
    writes.push_back(reply);
    writeback_count++;
  endtask

  // Clear every transfer while the port is in reset
  task automatic clear_channels();
    reads.delete();
    writes.delete();
    write_addresses.delete();
    write_beats.delete();
    writes_pending.delete();
    read_id_busy  = '{default: 1'b0};
    write_id_busy = '{default: 1'b0};
    writes_open = 0;
    read_busy  = 1'b0;
    write_busy = 1'b0;
    arready <= 1'b0;
    awready <= 1'b0;
    wready  <= 1'b0;
    rvalid  <= 1'b0;
    bvalid  <= 1'b0;
    last_arvalid <= 1'b0;
    last_awvalid <= 1'b0;
    last_wvalid  <= 1'b0;
  endtask

  always @(posedge clk) begin
    if (!rst_n || !enable) begin
      clear_channels();
    end else begin
      // Check that a waiting master holds its request
      if (last_arvalid && !last_arready && (!arvalid || araddr !== last_araddr || arid !== last_arid)) begin
        fail("m_axi_arvalid or its address changed before arready");
      end
      if (last_awvalid && !last_awready && (!awvalid || awaddr !== last_awaddr)) begin
        fail("m_axi_awvalid or its address changed before awready");
      end
      if (last_wvalid && !last_wready && (!wvalid || wdata !== last_wdata)) begin
        fail("m_axi_wvalid or its data changed before wready");
      end
      last_arvalid <= arvalid;
      last_arready <= arready;
      last_araddr  <= araddr;
      last_arid    <= arid;
      last_awvalid <= awvalid;
      last_awready <= awready;
      last_awaddr  <= awaddr;
      last_wvalid  <= wvalid;
      last_wready  <= wready;
      last_wdata   <= wdata;

      // Accept a fetch
      if (arvalid && arready) begin
        reply_t      reply;
        logic [19:0] dest;
        context_t    value;
        dest = dest_of_address(araddr, "AR");
        if (read_id_busy[arid]) fail($sformatf("AR for dest %05h reuses read ID %0d before its R", dest, arid));
        read_id_busy[arid] = 1'b1;
        fetches_of[dest] = fetches_of.exists(dest) ? fetches_of[dest] + 1 : 1;
        address_of_fetch[dest] = araddr;
        if (writes_pending.exists(dest) && writes_pending[dest] > 0) begin
          fail($sformatf("fetch of dest %05h issued while its write-back has no B response", dest));
        end
        value = memory_store.peek(dest);
        reply.id = arid;
        reply.dest = dest;
        if (read_error_always.exists(dest)) begin
          reply.resp = read_error_always[dest];
        end else begin
          reply.resp = read_error.exists(dest) ? read_error[dest] : 2'b00;
          if (reply.resp != 2'b00) read_error.delete(dest);
        end
        reply.data = araddr[3] ? {value, ~value} : {~value, value};
        reply.due = cycle + longint'(read_delay() + lateness());
        memory_store.written_last.delete(dest);
        model.observe_fetch(dest, reply.resp);
        if (trace) begin
          $display("cycle %0d: AR dest %05h id %0d rresp %b due %0d", cycle, dest, arid, reply.resp, reply.due);
        end
        reads.push_back(reply);
        fetch_count++;
      end

      // Accept write addresses and beats, which may come in either order
      if (awvalid && awready) begin
        address_t address;
        logic [19:0] dest;
        address.id = awid;
        address.addr = awaddr;
        dest = awaddr[22:3];
        last_write_address = awaddr;
        if (write_id_busy[awid]) fail($sformatf("AW for dest %05h reuses write ID %0d before its B", dest, awid));
        write_id_busy[awid] = 1'b1;
        writes_open++;
        if (writes_open > writes_open_most) writes_open_most = writes_open;
        writes_pending[dest] = writes_pending.exists(dest) ? writes_pending[dest] + 1 : 1;
        write_addresses.push_back(address);
      end
      if (wvalid && wready) begin
        beat_t beat;
        beat.data = wdata;
        beat.strb = wstrb;
        write_beats.push_back(beat);
      end
      while (write_addresses.size() > 0 && write_beats.size() > 0) take_write();

      // Retire read data and write responses
      if (rvalid && rready) begin
        if (trace) $display("cycle %0d: R id %0d rresp %b", cycle, rid, rresp);
        read_busy = 1'b0;
        read_id_busy[rid] = 1'b0;
        last_read_cycle = cycle;
      end
      if (bvalid && bready) begin
        if (trace) $display("cycle %0d: B dest %05h id %0d bresp %b", cycle, writes[0].dest, bid, bresp);
        write_busy = 1'b0;
        write_id_busy[bid] = 1'b0;
        writes_open--;
        if (writes_pending.exists(writes[0].dest)) writes_pending[writes[0].dest]--;
        if (writes[0].resp != 2'b00) model.observe_write_error(writes[0].dest);
        last_write_response_dest = writes[0].dest;
        last_write_response_cycle = cycle;
        write_response_count++;
        void'(writes.pop_front());
      end

      // Offer the next read data
      if (!read_busy) begin
        int chosen;
        chosen = next_reply(reads);
        if (chosen >= 0) begin
          rid   <= reads[chosen].id;
          rdata <= reads[chosen].data;
          rresp <= reads[chosen].resp;
          reads.delete(chosen);
          read_busy = 1'b1;
        end
      end
      rvalid <= read_busy;

      // Offer the next write response, moved to the head of the list while it is offered; with writes held, only
      // as many as writes_to_release
      if (!write_busy && (!hold_writes || writes_to_release > 0)) begin
        int chosen;
        chosen = next_reply(writes);
        if (chosen >= 0) begin
          reply_t reply;
          reply = writes[chosen];
          writes.delete(chosen);
          writes.push_front(reply);
          bid   <= reply.id;
          bresp <= reply.resp;
          write_busy = 1'b1;
          if (hold_writes) writes_to_release--;
        end
      end
      bvalid <= write_busy;

      arready <= ready_now();
      awready <= ready_now();
      wready  <= ready_now() && (write_beats.size() < 4);
    end
  end

endmodule
