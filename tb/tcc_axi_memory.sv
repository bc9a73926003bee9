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
  logic [1:0]  read_error[logic [19:0]];
  logic [1:0]  write_error[logic [19:0]];
  int          write_latency_of[logic [19:0]];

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
  longint unsigned last_read_cycle;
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
    last_read_cycle = 0;
    read_busy = 1'b0;
    write_busy = 1'b0;
    last_arvalid = 1'b0;
    last_arready = 1'b0;
    last_awvalid = 1'b0;
    last_awready = 1'b0;
    last_wvalid = 1'b0;
    last_wready = 1'b0;
  end

  function automatic int latency(int low, int high);
    return (high > low) ? int'($urandom_range(high, low)) : low;
  endfunction

  function automatic bit ready_now();
    return (ready_percent >= 100) || (int'($urandom_range(99, 0)) < ready_percent);
  endfunction

  // Check the address of a context and return its destination
  function automatic logic [19:0] dest_of_address(logic [39:0] addr, string channel);
    if (addr[2:0] != 3'd0 || addr[39:23] != base[39:23]) begin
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
    reply.due = cycle + longint'(write_latency_of.exists(dest) ? write_latency_of[dest]
                                 : latency(write_latency_min, write_latency_max));
    if (reply.resp == 2'b00) begin
      memory_store.poke(dest, context_t'(value));
    end else begin
      write_error.delete(dest);
    end
    memory_store.written_last[dest] = 1'b1;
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
        if (writes_pending.exists(dest) && writes_pending[dest] > 0) begin
          fail($sformatf("fetch of dest %05h issued while its write-back has no B response", dest));
        end
        value = memory_store.peek(dest);
        reply.id = arid;
        reply.dest = dest;
        reply.resp = read_error.exists(dest) ? read_error[dest] : 2'b00;
        reply.data = araddr[3] ? {value, ~value} : {~value, value};
        reply.due = cycle + longint'(latency(read_latency_min, read_latency_max));
        if (reply.resp != 2'b00) read_error.delete(dest);
        memory_store.written_last.delete(dest);
        model.observe_fetch(dest, reply.resp);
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
        read_busy = 1'b0;
        read_id_busy[rid] = 1'b0;
        last_read_cycle = cycle;
      end
      if (bvalid && bready) begin
        write_busy = 1'b0;
        write_id_busy[bid] = 1'b0;
        writes_open--;
        if (writes_pending.exists(writes[0].dest)) writes_pending[writes[0].dest]--;
        if (writes[0].resp != 2'b00) model.observe_write_error(writes[0].dest);
        last_write_response_dest = writes[0].dest;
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
