// AXI4-Lite master

`timescale 1ns / 1ps

module tcc_axil_master
  import tcc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        aclk,
  input  logic        csr_rst_n,
  input  logic        active,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // Order of the write channels
  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_AW_FIRST = 1;
  localparam int ORDER_W_FIRST  = 2;

  localparam int TIMEOUT_CYCLES = 200;

  // Drive this long after an aclk edge, so the slave never races the master on a zero-delay edge
  localparam real DRIVE_DELAY_NS = 0.1;

  bit write_open;
  bit read_open;
  bit aborted;

  // Finished writes, each with the clk edge of its later AW or W handshake
  csr_write_t      finished_writes[$];
  longint unsigned completed_cycle;
  bit              completion_seen;

  // A write sent in two halves
  bit split_address_sent;
  bit split_data_sent;

  // Slave outputs as they stood before the current aclk edge
  logic        awready_seen;
  logic        wready_seen;
  logic        bvalid_seen;
  logic [1:0]  bresp_seen;
  logic        arready_seen;
  logic        rvalid_seen;
  logic [31:0] rdata_seen;
  logic [1:0]  rresp_seen;

  // Sample the slave in the middle of the clk cycle. s_axil_aclk is made from a flop on clk, so without delays
  // its rising edge comes after the slave's outputs have already moved on that same clk edge.
  always @(negedge clk) begin
    awready_seen <= awready;
    wready_seen  <= wready;
    bvalid_seen  <= bvalid;
    bresp_seen   <= bresp;
    arready_seen <= arready;
    rvalid_seen  <= rvalid;
    rdata_seen   <= rdata;
    rresp_seen   <= rresp;
  end

  initial begin
    awvalid = 1'b0;
    awaddr  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b0;
    arvalid = 1'b0;
    araddr  = '0;
    rready  = 1'b0;
    write_open = 1'b0;
    read_open = 1'b0;
    aborted = 1'b0;
  end

  // Wait one clock edge, or give up when the port is reset
  task automatic step(ref int waited, input string what);
    @(posedge aclk or negedge csr_rst_n);
    if (!csr_rst_n) aborted = 1'b1;
    else #(DRIVE_DELAY_NS);
    waited++;
    if (waited > TIMEOUT_CYCLES) begin
      fail($sformatf("AXI4-Lite %s got no answer in %0d cycles", what, TIMEOUT_CYCLES));
      aborted = 1'b1;
    end
  endtask

  task automatic drop_all();
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    bready  <= 1'b0;
    arvalid <= 1'b0;
    rready  <= 1'b0;
    write_open <= 1'b0;
    read_open <= 1'b0;
  endtask

  // Note the AW and W handshakes of the edge just passed and drop their valids
  task automatic note_write_channels(ref bit address_sent, ref bit data_sent);
    if (awvalid && awready_seen) begin
      address_sent = 1'b1;
      awvalid <= 1'b0;
    end
    if (wvalid && wready_seen) begin
      data_sent = 1'b1;
      wvalid <= 1'b0;
    end
  endtask

  // Note the edge that completed the write, once both channels are taken. The step has just passed that edge, and
  // cycle has already moved on from it.
  task automatic note_completion(bit address_sent, bit data_sent);
    if (address_sent && data_sent && !completion_seen) begin
      completed_cycle = cycle - 1;
      completion_seen = 1'b1;
    end
  endtask

  function automatic void record_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, logic [1:0] resp);
    csr_write_t record;
    record.cycle = completed_cycle;
    record.addr = addr;
    record.data = data;
    record.strb = strb;
    record.resp = resp;
    finished_writes.push_back(record);
  endfunction

  // Present a write on AW, W or both
  task automatic open_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input bit address_now, input bit data_now, input bit take_response);
    write_open <= 1'b1;
    awaddr  <= addr;
    wdata   <= data;
    wstrb   <= strb;
    awvalid <= address_now;
    wvalid  <= data_now;
    bready  <= take_response;
  endtask

  // Write one register; resp is 2'bxx when a reset cut the transfer
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       input int order, output logic [1:0] resp);
    int waited;
    bit address_sent;
    bit data_sent;
    #(DRIVE_DELAY_NS);
    waited = 0;
    aborted = 1'b0;
    resp = 2'bxx;
    address_sent = 1'b0;
    data_sent = 1'b0;
    completion_seen = 1'b0;
    open_write(addr, data, strb, order != ORDER_W_FIRST, order != ORDER_AW_FIRST, 1'b1);
    while (!aborted) begin
      step(waited, $sformatf("write of %03h", addr));
      if (aborted) break;
      if (awvalid && awready_seen && order == ORDER_W_FIRST && !data_sent) begin
        fail("AXI4-Lite AW taken before W in a W-first write");
      end
      note_write_channels(address_sent, data_sent);
      note_completion(address_sent, data_sent);
      if (order == ORDER_AW_FIRST && address_sent && !data_sent) wvalid <= 1'b1;
      if (order == ORDER_W_FIRST && data_sent && !address_sent) awvalid <= 1'b1;
      if (bvalid_seen && bready) begin
        if (!(address_sent && data_sent)) fail($sformatf("AXI4-Lite B for %03h before its AW and W", addr));
        resp = bresp_seen;
        bready <= 1'b0;
        record_write(addr, data, strb, resp);
        break;
      end
    end
    if (aborted) drop_all();
    write_open <= 1'b0;
  endtask

  // Write one register and hold its B for hold edges while a second write to next_addr is offered; the slave
  // must take neither AW nor W of the second write before the first B
  task automatic write_behind_held_b(input logic [11:0] addr, input logic [31:0] data, input logic [11:0] next_addr,
                                     input logic [31:0] next_data, input int hold, output logic [1:0] resp,
                                     output logic [1:0] next_resp);
    int waited;
    int held;
    bit address_sent;
    bit data_sent;
    #(DRIVE_DELAY_NS);
    waited = 0;
    aborted = 1'b0;
    resp = 2'bxx;
    next_resp = 2'bxx;
    address_sent = 1'b0;
    data_sent = 1'b0;
    completion_seen = 1'b0;
    open_write(addr, data, 4'hF, 1'b1, 1'b1, 1'b0);

    // Send the first write and wait for its B without taking it
    while (!aborted && !(address_sent && data_sent && bvalid_seen)) begin
      step(waited, $sformatf("held write of %03h", addr));
      if (aborted) break;
      note_write_channels(address_sent, data_sent);
      note_completion(address_sent, data_sent);
    end

    // Offer the second write with the first B still held
    if (!aborted) record_write(addr, data, 4'hF, bresp_seen);
    address_sent = 1'b0;
    data_sent = 1'b0;
    completion_seen = 1'b0;
    if (!aborted) open_write(next_addr, next_data, 4'hF, 1'b1, 1'b1, 1'b0);
    for (held = 0; held < hold && !aborted; held++) begin
      waited = 0;
      step(waited, "write behind a held B");
      if (aborted) break;
      if (wvalid && wready_seen) fail("s_axil_wready high while a write is held with its B not taken");
      if (awvalid && awready_seen) fail("s_axil_awready high while a write is held with its B not taken");
      if (!bvalid_seen) fail("s_axil_bvalid fell before bready");
    end

    // Take the first B, then finish the second write
    if (!aborted) begin
      resp = bresp_seen;
      bready <= 1'b1;
      waited = 0;
    end
    while (!aborted) begin
      step(waited, $sformatf("write of %03h", next_addr));
      if (aborted) break;
      note_write_channels(address_sent, data_sent);
      note_completion(address_sent, data_sent);
      if (bvalid_seen && bready && address_sent && data_sent) begin
        next_resp = bresp_seen;
        bready <= 1'b0;
        record_write(next_addr, next_data, 4'hF, next_resp);
        break;
      end
    end
    if (aborted) drop_all();
    write_open <= 1'b0;
  endtask

  // Send one channel of a write, address or data, and return once it is taken
  task automatic start_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input bit address_first);
    int waited;
    #(DRIVE_DELAY_NS);
    waited = 0;
    aborted = 1'b0;
    split_address_sent = 1'b0;
    split_data_sent = 1'b0;
    completion_seen = 1'b0;
    open_write(addr, data, strb, address_first, !address_first, 1'b1);
    while (!aborted && !(split_address_sent || split_data_sent)) begin
      step(waited, $sformatf("first half of the write of %03h", addr));
      if (aborted) break;
      note_write_channels(split_address_sent, split_data_sent);
    end
    if (aborted) drop_all();
  endtask

  // Send the other channel of a write that start_write began, and wait for its B
  task automatic finish_write(output logic [1:0] resp);
    int waited;
    #(DRIVE_DELAY_NS);
    waited = 0;
    resp = 2'bxx;
    if (!aborted) begin
      if (!split_address_sent) awvalid <= 1'b1;
      if (!split_data_sent) wvalid <= 1'b1;
    end
    while (!aborted) begin
      step(waited, $sformatf("second half of the write of %03h", awaddr));
      if (aborted) break;
      note_write_channels(split_address_sent, split_data_sent);
      note_completion(split_address_sent, split_data_sent);
      if (bvalid_seen && bready) begin
        if (!(split_address_sent && split_data_sent)) begin
          fail($sformatf("AXI4-Lite B for %03h before its AW and W", awaddr));
        end
        resp = bresp_seen;
        bready <= 1'b0;
        record_write(awaddr, wdata, wstrb, resp);
        break;
      end
    end
    if (aborted) drop_all();
    write_open <= 1'b0;
  endtask

  // Read one register; resp is 2'bxx when a reset cut the transfer
  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    bit address_sent;
    #(DRIVE_DELAY_NS);
    waited = 0;
    aborted = 1'b0;
    resp = 2'bxx;
    data = 'x;
    address_sent = 1'b0;
    read_open <= 1'b1;
    araddr  <= addr;
    arvalid <= 1'b1;
    rready  <= 1'b1;
    while (!aborted) begin
      step(waited, $sformatf("read of %03h", addr));
      if (aborted) break;
      if (arvalid && arready_seen) begin
        address_sent = 1'b1;
        arvalid <= 1'b0;
      end
      if (rvalid_seen && rready) begin
        if (!address_sent) fail($sformatf("AXI4-Lite R for %03h before its AR", addr));
        data = rdata_seen;
        resp = rresp_seen;
        rready <= 1'b0;
        break;
      end
    end
    if (aborted) drop_all();
    read_open <= 1'b0;
  endtask

  // Answers that no transfer asked for
  always @(posedge aclk) begin
    if (active && csr_rst_n) begin
      if ($isunknown({bvalid_seen, rvalid_seen, awready_seen, wready_seen, arready_seen})) begin
        fail("an s_axil_ ready or valid output is unknown");
      end
      if (bvalid_seen && !write_open) fail("s_axil_bvalid with no write open");
      if (rvalid_seen && !read_open) fail("s_axil_rvalid with no read open");
    end
  end

endmodule
