// Transport context cache testbench

`timescale 1ns / 1ps

module tcc_tb;
  import tcc_tb_pkg::*;

  // Run settings
  real             period_ns = 1.25;
  string           test      = "workload";
  longint unsigned watchdog  = 60000;

  // Context table base used by most runs
  localparam logic [39:0] TABLE_BASE = 40'hA5_3F80_0000;

  // Write orders of the AXI4-Lite master
  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_AW_FIRST = 1;
  localparam int ORDER_W_FIRST  = 2;

  // Clock, resets and test inputs
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        csr_rst_n = 1'b1;
  logic        active    = 1'b0;
  logic        csr_checks = 1'b0;
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [39:0] scan_in   = '0;
  logic [39:0] scan_out;

  // Links
  logic         host_req_valid;
  logic         host_req_ready;
  logic [95:0]  host_req_data;
  logic         host_cpl_valid;
  logic         host_cpl_ready;
  logic [63:0]  host_cpl_data;
  logic         fab_tx_valid;
  logic         fab_tx_ready;
  logic [111:0] fab_tx_data;
  logic         fab_rsp_valid;
  logic         fab_rsp_ready;
  logic [63:0]  fab_rsp_data;

  // AXI4 fill port
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [3:0]   m_axi_arid;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata;
  logic [3:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [39:0]  m_axi_awaddr;
  logic [3:0]   m_axi_awid;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;

  // AXI4-Lite port
  logic         s_axil_aclk;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  tcc_top dut (.*);

  tcc_host_agent host (
    .clk            (clk),
    .active         (active),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_data  (host_req_data),
    .host_cpl_valid (host_cpl_valid),
    .host_cpl_ready (host_cpl_ready),
    .host_cpl_data  (host_cpl_data)
  );

  tcc_fabric_agent fabric (
    .clk           (clk),
    .active        (active),
    .fab_tx_valid  (fab_tx_valid),
    .fab_tx_ready  (fab_tx_ready),
    .fab_tx_data   (fab_tx_data),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_ready (fab_rsp_ready),
    .fab_rsp_data  (fab_rsp_data)
  );

  tcc_axi_memory memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arid    (m_axi_arid),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rid     (m_axi_rid),
    .rresp   (m_axi_rresp),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awaddr  (m_axi_awaddr),
    .awid    (m_axi_awid),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp)
  );

  tcc_axil_master csr (
    .clk       (clk),
    .aclk      (s_axil_aclk),
    .csr_rst_n (csr_rst_n),
    .active    (csr_checks),
    .awvalid   (s_axil_awvalid),
    .awready   (s_axil_awready),
    .awaddr    (s_axil_awaddr),
    .wvalid    (s_axil_wvalid),
    .wready    (s_axil_wready),
    .wdata     (s_axil_wdata),
    .wstrb     (s_axil_wstrb),
    .bvalid    (s_axil_bvalid),
    .bready    (s_axil_bready),
    .bresp     (s_axil_bresp),
    .arvalid   (s_axil_arvalid),
    .arready   (s_axil_arready),
    .araddr    (s_axil_araddr),
    .rvalid    (s_axil_rvalid),
    .rready    (s_axil_rready),
    .rdata     (s_axil_rdata),
    .rresp     (s_axil_rresp)
  );

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Bench time
  always @(posedge clk) cycle <= cycle + 1;

  // Handshake counts for the throughput figures
  longint unsigned request_handshakes  = 0;
  longint unsigned response_handshakes = 0;

  always @(posedge clk) begin
    if (host_req_valid && host_req_ready) request_handshakes <= request_handshakes + 1;
    if (fab_rsp_valid && fab_rsp_ready) response_handshakes <= response_handshakes + 1;
  end

  // Watchdog, error limit and late credit checks
  always @(posedge clk) begin
    if (active) model.sweep();
    if (error_count > 20) begin
      $display("BENCH FAIL %s", first_error);
      $finish;
    end
    if (cycle > watchdog) begin
      $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test, cycle);
      $finish;
    end
  end

  // Report each R transfer to the model with the destination of its read ID
  logic [19:0] fetch_dest_of_id[16];

  always @(posedge clk) begin
    if (rst_n && memory.enable) begin
      if (m_axi_rvalid && m_axi_rready) model.observe_fill(fetch_dest_of_id[m_axi_rid]);
      if (m_axi_arvalid && m_axi_arready) fetch_dest_of_id[m_axi_arid] = m_axi_araddr[22:3];
    end
  end

`ifdef TCC_METAL_REVISION
  // Table base watch
  // Every AR and AW transfer must use the base that CTX_BASE holds at its edge. A base write takes effect on its
  // completing edge, and the block refuses it while a fetch or write-back is in flight, so no transfer can carry a
  // base older than the last accepted write. An AXI4-Lite reset clears the base whatever is in flight, so until 16
  // edges after its release either base may appear. A write-back must also use the base of its context's fetch when
  // no base change came between them. The watch follows the effect of each write, which is its response except
  // where the test enters the effect in base_effect_of, because on a boundary edge of the window the simulated
  // response can differ from the effect.
  typedef struct {
    longint unsigned cycle;
    logic [19:0]     dest;
    logic [16:0]     base;
    bit              write_back;
  } table_access_t;

  typedef struct {
    longint unsigned cycle;
    longint unsigned settled;
    logic [16:0]     base;
    logic [16:0]     previous;
  } table_change_t;

  table_access_t   table_accesses[$];
  table_change_t   table_changes[$];
  logic [31:0]     table_low          = '0;
  logic [31:0]     table_high         = '0;
  logic [16:0]     table_written      = '0;
  logic [16:0]     table_base         = '0;
  logic [16:0]     table_previous     = '0;
  longint unsigned table_settled      = 0;
  longint unsigned table_change_cycle = 0;
  longint unsigned csr_reset_cycle    = 0;
  logic [16:0]     fetch_base_of[logic [19:0]];
  longint unsigned fetch_cycle_of[logic [19:0]];
  int              table_checks       = 0;
  int              table_pairs        = 0;
  logic [1:0]      base_effect_of[longint unsigned];
  bit              base_effect_pending = 1'b0;

  function automatic void add_table_change(longint unsigned change_cycle, longint unsigned settled, logic [16:0] base);
    table_change_t change;
    change.cycle = change_cycle;
    change.settled = settled;
    change.base = base;
    change.previous = table_written;
    table_changes.push_back(change);
    table_written = base;
  endfunction

  // Take in the base writes that the AXI4-Lite master has finished. Only an accepted write changes the base.
  function automatic void note_base_writes();
    while (csr.finished_writes.size() > 0) begin
      csr_write_t record;
      logic [1:0] effect;
      record = csr.finished_writes.pop_front();
      effect = record.resp;
      if (base_effect_of.exists(record.cycle)) begin
        effect = base_effect_of[record.cycle];
        base_effect_of.delete(record.cycle);
      end
      if (effect === 2'b00 && record.addr[11:2] == CSR_CTX_BASE_LO[11:2]) begin
        table_low = merge_strobes(table_low, record.data, record.strb) & 32'hFF80_0000;
        add_table_change(record.cycle, record.cycle, {table_high[7:0], table_low[31:23]});
      end else if (effect === 2'b00 && record.addr[11:2] == CSR_CTX_BASE_HI[11:2]) begin
        table_high = merge_strobes(table_high, record.data, record.strb) & 32'h0000_00FF;
        add_table_change(record.cycle, record.cycle, {table_high[7:0], table_low[31:23]});
      end
    end
  endfunction

  // Check the transfers seen so far. Call it only with no AXI4-Lite write open, so that every change is known.
  function automatic void check_table_accesses();
    note_base_writes();
    while (table_accesses.size() > 0) begin
      table_access_t access;
      access = table_accesses.pop_front();
      while (table_changes.size() > 0 && table_changes[0].cycle < access.cycle) begin
        table_base = table_changes[0].base;
        table_previous = table_changes[0].previous;
        table_settled = table_changes[0].settled;
        table_change_cycle = table_changes[0].cycle;
        void'(table_changes.pop_front());
      end
      table_checks++;
      if (access.base !== table_base && !(access.cycle <= table_settled && access.base === table_previous)) begin
        fail($sformatf("%s of dest %05h on edge %0d uses table base %010h, CTX_BASE holds %010h",
                       access.write_back ? "AW" : "AR", access.dest, access.cycle, {access.base, 23'd0},
                       {table_base, 23'd0}));
      end
      if (!access.write_back) begin
        fetch_base_of[access.dest] = access.base;
        fetch_cycle_of[access.dest] = access.cycle;
      end else if (fetch_base_of.exists(access.dest) && table_change_cycle < fetch_cycle_of[access.dest]) begin
        table_pairs++;
        if (access.base !== fetch_base_of[access.dest]) begin
          fail($sformatf("write-back of dest %05h uses table base %010h, its fetch on edge %0d used %010h",
                         access.dest, {access.base, 23'd0}, fetch_cycle_of[access.dest],
                         {fetch_base_of[access.dest], 23'd0}));
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && memory.enable) begin
      table_access_t access;
      if (m_axi_arvalid && m_axi_arready) begin
        access.cycle = cycle;
        access.dest = m_axi_araddr[22:3];
        access.base = m_axi_araddr[39:23];
        access.write_back = 1'b0;
        table_accesses.push_back(access);
      end
      if (m_axi_awvalid && m_axi_awready) begin
        access.cycle = cycle;
        access.dest = m_axi_awaddr[22:3];
        access.base = m_axi_awaddr[39:23];
        access.write_back = 1'b1;
        table_accesses.push_back(access);
      end
    end
    if (csr_rst_n && !csr.write_open && !base_effect_pending) check_table_accesses();
  end

  // Fill port activity for the base writes in traffic: whether an AR or AW transfer is open after each edge, and the
  // last edge with an R or B transfer
  localparam int PORT_HISTORY = 64;

  int              open_transfers = 0;
  longint unsigned last_port_done = 0;
  longint unsigned port_edge[PORT_HISTORY];
  bit              port_quiet[PORT_HISTORY];
  longint unsigned port_done[PORT_HISTORY];

  always @(posedge clk) begin
    int slot;
    if (rst_n === 1'b1) begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) open_transfers++;
      if (m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1) open_transfers++;
      if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1) begin
        open_transfers--;
        last_port_done = cycle;
      end
      if (m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1) begin
        open_transfers--;
        last_port_done = cycle;
      end
    end else begin
      open_transfers = 0;
    end
    slot = int'(cycle % PORT_HISTORY);
    port_edge[slot] = cycle;
    port_quiet[slot] = (open_transfers <= 0);
    port_done[slot] = last_port_done;
  end

  // Whether the fill port allows edge k to be a boundary edge of the window. The base comes into use on edge k only
  // if nothing was in use in cycle k - 2, so every fetch and write-back up to edge k - 1 had its R or B transfer by
  // edge k - 3. It goes out of use on edge k only if nothing was in use in cycle k - 1, so the same holds for edge k
  // and edge k - 2. The ports cannot show the slices' records, so this is a bound and not the edge itself.
  function automatic bit boundary_possible(longint unsigned k, bit rising);
    longint unsigned seen;
    int              slot;
    seen = rising ? k - 1 : k;
    slot = int'(seen % PORT_HISTORY);
    if (port_edge[slot] != seen) return 1'b0;
    return port_quiet[slot] && port_done[slot] + 2 <= seen;
  endfunction

  always @(negedge csr_rst_n) csr_reset_cycle = cycle;

  always @(posedge csr_rst_n) begin
    note_base_writes();
    table_low = '0;
    table_high = '0;
    add_table_change(csr_reset_cycle, cycle + 16, '0);
  end
`endif

  // Reissue age
  // Follow AGE_TICK and the age limit from the AXI4-Lite writes. A slot falls due after limit ticks, so a reissue
  // comes at least (limit - 1) * AGE_TICK cycles after the acceptance of its request, and never with aging stopped.
  // A response to the slot can make it due at once, when its replay drops it, so a request whose slot saw a
  // response or whose aging changed after its acceptance is not checked. The changes reach the core within 16 cycles.
  logic [19:0]     aging_tick         = RESET_AGE_TICK[19:0];
  logic [3:0]      aging_limit        = RESET_LIMITS[3:0];
  longint unsigned aging_change_cycle = 0;
  longint unsigned response_cycle[1024] = '{default: 0};
  logic            write_address_seen = 1'b0;
  logic            write_data_seen    = 1'b0;
  logic [11:0]     write_address;
  logic [31:0]     write_data;
  logic [3:0]      write_strobes;

  function automatic logic [31:0] merge_strobes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobes);
    for (int lane = 0; lane < 4; lane++) if (strobes[lane]) old_value[8 * lane +: 8] = data[8 * lane +: 8];
    return old_value;
  endfunction

  function automatic void check_reissue_age(transmit_t word);
    tcc_request      request;
    longint unsigned interval;
    longint unsigned least;
    if (!word.reissue || !model.live.exists(word.host_tag)) return;
    request = model.live[word.host_tag];
    if (response_cycle[word.slot_id] >= request.accept_cycle) return;
    if (aging_change_cycle + 16 >= request.accept_cycle) return;
    interval = cycle - request.accept_cycle;
    least = (aging_limit <= 1) ? 0 : longint'(aging_limit - 1) * longint'(aging_tick);
    if (aging_tick == 0 || interval < least) begin
      fail($sformatf("host_tag %04h reissued in slot %03h %0d cycles after its acceptance, AGE_TICK %0d and limit %0d",
                     word.host_tag, word.slot_id, interval, aging_tick, aging_limit));
    end
  endfunction

  always @(posedge s_axil_aclk) begin
    if (!csr_rst_n) begin
      aging_tick = RESET_AGE_TICK[19:0];
      aging_limit = RESET_LIMITS[3:0];
      aging_change_cycle = cycle;
      write_address_seen = 1'b0;
      write_data_seen = 1'b0;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        write_address = s_axil_awaddr;
        write_address_seen = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        write_data = s_axil_wdata;
        write_strobes = s_axil_wstrb;
        write_data_seen = 1'b1;
      end
      if (write_address_seen && write_data_seen) begin
        if (write_address[11:2] == CSR_AGE_TICK[11:2]) begin
          aging_tick = merge_strobes(32'(aging_tick), write_data, write_strobes) & 32'h000F_FFFF;
          aging_change_cycle = cycle;
        end else if (write_address[11:2] == CSR_LIMITS[11:2]) begin
          aging_limit = merge_strobes(32'(aging_limit), write_data, write_strobes) & 32'h0000_000F;
          aging_change_cycle = cycle;
        end
        write_address_seen = 1'b0;
        write_data_seen = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (fab_rsp_valid && fab_rsp_ready) response_cycle[fab_rsp_data[43:34]] = cycle;
    if (active && rst_n && fab_tx_valid && fab_tx_ready) check_reissue_age(transmit_t'(fab_tx_data));
  end

  // Reset checks

  bit port_checks = 1'b0;
  int core_low_edges  = 0;
  int core_high_edges = 100000;
  int csr_low_edges   = 0;
  int csr_high_edges  = 100000;
  bit request_ready_seen  = 1'b0;
  bit response_ready_seen = 1'b0;
  int aclk_edges = 0;
  realtime aclk_rise_time = -1.0;
  realtime aclk_fall_time = -1.0;

  // Count clk edges since each pin last changed (E1 and R1 are 1), then check the ports: no handshake from E2
  // through R3, and none on the input links during the tag walk
  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      request_ready_seen = 1'b0;
      response_ready_seen = 1'b0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 100000) core_high_edges++;
    end
    if (!csr_rst_n) begin
      csr_low_edges++;
      csr_high_edges = 0;
    end else begin
      csr_low_edges = 0;
      if (csr_high_edges < 100000) csr_high_edges++;
    end

    if (port_checks) begin
      if ((!rst_n && core_low_edges >= 2) || (rst_n && core_high_edges <= 3)) begin
        if (host_req_ready || fab_rsp_ready || host_cpl_valid || fab_tx_valid || m_axi_arvalid || m_axi_awvalid
            || m_axi_wvalid || m_axi_rready || m_axi_bready) begin
          fail($sformatf("a core port is ready or valid in core reset (%s edge %0d)", rst_n ? "release" : "assertion",
                         rst_n ? core_high_edges : core_low_edges));
        end
      end
      if (rst_n && core_high_edges <= 3 + 256 && (host_req_ready || fab_rsp_ready)) begin
        fail($sformatf("host_req_ready or fab_rsp_ready high at R3+%0d, during the tag walk", core_high_edges - 3));
      end
      if (rst_n) begin
        if (host_req_ready) request_ready_seen = 1'b1;
        if (fab_rsp_ready) response_ready_seen = 1'b1;
        if (core_high_edges == 3 + 264 && !(request_ready_seen && response_ready_seen)) begin
          fail("host_req_ready and fab_rsp_ready not both high by R3+264");
        end
      end
      if ((!csr_rst_n && csr_low_edges >= 2) || (csr_rst_n && csr_high_edges <= 3)) begin
        if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
          fail($sformatf("an s_axil_ port is ready or valid in AXI4-Lite reset (%s edge %0d)",
                         csr_rst_n ? "release" : "assertion", csr_rst_n ? csr_high_edges : csr_low_edges));
        end
        if (csr_low_edges >= 3 && s_axil_aclk) fail("s_axil_aclk is high after E2 of the AXI4-Lite reset");
      end
    end
  end

  // The forwarded clock stops low, restarts at R3+1 and never has a phase shorter than one clk period
  always @(posedge s_axil_aclk) begin
    aclk_edges++;
    if (port_checks) begin
      if (aclk_fall_time >= 0.0 && $realtime - aclk_fall_time < period_ns - 0.001) begin
        fail("s_axil_aclk low phase shorter than a clk period");
      end
      if ((!csr_rst_n && csr_low_edges >= 2) || (csr_rst_n && csr_high_edges <= 3)) begin
        fail("s_axil_aclk rises between E1 and R3+1 of the AXI4-Lite reset");
      end
    end
    if (port_checks) aclk_rise_time = $realtime;
  end

  always @(negedge s_axil_aclk) begin
    if (port_checks && aclk_rise_time >= 0.0 && $realtime - aclk_rise_time < period_ns - 0.001) begin
      fail("s_axil_aclk high phase shorter than a clk period");
    end
    if (port_checks) aclk_fall_time = $realtime;
  end

  // Common steps

  logic [31:0] shadow_age_tick = RESET_AGE_TICK;
  logic [31:0] shadow_limits   = RESET_LIMITS;
  logic [31:0] shadow_base_lo  = '0;
  logic [31:0] shadow_base_hi  = '0;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Stretch a wait for the memory timing of the run. Limits stay as written with the memory's defaults. A slow
  // memory can make the block drop a response for lack of a way, which only the reissues recover, so the time to a
  // TIMEOUT at the configured aging is added.
  function automatic int patience(int cycles);
    int age_limit;
    int reissue_horizon;
    if (!memory.timing_forced()) return cycles;
    age_limit = (shadow_limits[3:0] == 0) ? 1 : int'(shadow_limits[3:0]);
    reissue_horizon = (int'(shadow_limits[5:4]) + 1) * (age_limit + 1) * int'(shadow_age_tick[19:0]);
    return cycles * (2 + memory.slowest() / 20) + reissue_horizon;
  endfunction

  // Take the reset pins low for length_ns; a core reset also clears what the system must clear. With both
  // resets, skew_ns moves the core pin after (positive) or before (negative) the AXI4-Lite pin on assertion,
  // and the AXI4-Lite pin is always released first.
  task automatic pulse_reset(bit core, bit csr_domain, real length_ns, real skew_ns = 0.0);
    if (core && skew_ns < 0.0) drop_core();
    if (csr_domain) begin
      csr_checks = 1'b0;
      csr_rst_n = 1'b0;
    end
    if (core && skew_ns < 0.0) #(-skew_ns);
    if (core && skew_ns > 0.0) #(skew_ns);
    if (core && skew_ns >= 0.0) drop_core();
    $display("cycle %0d (%0.3f ns): %0s reset pin low for %0.2f ns", cycle, $realtime,
             core ? (csr_domain ? "core and AXI4-Lite" : "core") : "AXI4-Lite", length_ns);
    #(length_ns);
    if (csr_domain) begin
      csr_rst_n = 1'b1;
      shadow_age_tick = RESET_AGE_TICK;
      shadow_limits = RESET_LIMITS;
      shadow_base_lo = '0;
      shadow_base_hi = '0;
    end
    if (core) begin
      if (skew_ns != 0.0) #(skew_ns < 0.0 ? -skew_ns : skew_ns);
      rst_n = 1'b1;
      active = 1'b1;
    end
  endtask

  task automatic drop_core();
    active = 1'b0;
    model.core_reset();
    host.forget();
    fabric.flush();
    memory_store.refresh();
    rst_n = 1'b0;
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!(host_req_ready && fab_rsp_ready) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!(host_req_ready && fab_rsp_ready)) fail($sformatf("link readies still low %0d cycles after reset", limit));
  endtask

  // Power-up: both resets, taken low before the first clk edge so that no edge sees the start state unreset
  task automatic start_up(bit minimum_length);
    #(0.3 * period_ns);
    port_checks = 1'b1;
    memory.enable = 1'b1;
    pulse_reset(1'b1, 1'b1, (minimum_length ? 4.0 : 6.0) * period_ns);
    wait_ready(300);
    csr_checks = 1'b1;
    $display("cycle %0d: out of reset", cycle);
  endtask

  task automatic csr_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, int order = 0,
                           logic [1:0] expected = 2'b00);
    logic [1:0] resp;
    csr.write(addr, data, strb, order, resp);
    if (resp !== expected) fail($sformatf("AXI4-Lite write of %03h answered %b, expected %b", addr, resp, expected));
  endtask

  task automatic csr_read(logic [11:0] addr, output logic [31:0] data, input logic [1:0] expected = 2'b00);
    logic [1:0] resp;
    csr.read(addr, data, resp);
    if (resp !== expected) fail($sformatf("AXI4-Lite read of %03h answered %b, expected %b", addr, resp, expected));
  endtask

  task automatic csr_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    csr_read(addr, data);
    if (data !== expected) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, expected));
  endtask

  // Configure aging, limits and the context table
  task automatic configure(int age_tick, int age_limit, int retry_limit, logic [39:0] base);
    shadow_age_tick = 32'(age_tick) & 32'h000F_FFFF;
    shadow_limits   = {26'd0, 2'(retry_limit), 4'(age_limit)};
    shadow_base_lo  = {base[31:23], 23'd0};
    shadow_base_hi  = {24'd0, base[39:32]};
    csr_write(CSR_AGE_TICK, shadow_age_tick);
    csr_write(CSR_LIMITS, shadow_limits);
    csr_write(CSR_CTX_BASE_LO, shadow_base_lo);
    csr_write(CSR_CTX_BASE_HI, shadow_base_hi);
    model.set_retry_limit(retry_limit, retry_limit);
    memory.base = base;
    wait_cycles(6);
  endtask

  // Wait until every request has its outcome and nothing moves
  task automatic drain(int limit, string where);
    int waited;
    waited = 0;
    limit = patience(limit);
    while (waited < limit && !(host.idle() && fabric.idle() && model.live_count() == 0 && memory.idle())) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: not idle after %0d cycles, %0d requests live, %0d not issued", where, limit,
                     model.live_count(), model.unissued_count()));
    end
    wait_cycles(16);
    model.audit_memory();
    $display("cycle %0d: %s done, %0d accepted, %0d completed", cycle, where, host.accepted_count,
             host.completed_count);
  endtask

  task automatic await_issue(logic [15:0] tag, int count, output transmit_t word, input int limit = 3000);
    int waited;
    waited = 0;
    limit = patience(limit);
    while (fabric.issues(tag) < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (fabric.issues(tag) < count) fail($sformatf("host_tag %04h: transmit word %0d did not come", tag, count));
    word = fabric.tx_of.exists(tag) ? fabric.tx_of[tag] : '0;
  endtask

  task automatic await_completion(logic [15:0] tag, int count, output completion_t word, input int limit = 3000);
    int waited;
    waited = 0;
    limit = patience(limit);
    while (host.completions(tag) < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (host.completions(tag) < count) fail($sformatf("host_tag %04h: completion %0d did not come", tag, count));
    word = host.completion_of.exists(tag) ? host.completion_of[tag] : '0;
  endtask

  // Wait for the first outcome of a request sent after issues and completions already seen for its tag
  task automatic await_outcome(logic [15:0] tag, int issues_before, int completions_before, output int outcome,
                               input int limit = 3000);
    int waited;
    waited = 0;
    limit = patience(limit);
    outcome = OUTCOME_NONE;
    while (outcome == OUTCOME_NONE && waited < limit) begin
      @(posedge clk);
      waited++;
      if (fabric.issues(tag) > issues_before) begin
        outcome = OUTCOME_ISSUED;
      end else if (host.completions(tag) > completions_before) begin
        outcome = (host.completion_of[tag].status == STATUS_RETRY) ? OUTCOME_RETRY : OUTCOME_FILL_ERROR;
      end
    end
    if (outcome == OUTCOME_NONE) fail($sformatf("host_tag %04h has no outcome", tag));
  endtask

  // Wait for the next AR transfer of a destination
  task automatic await_fetch(logic [19:0] dest, int fetches_before, string what, input int limit = 1000);
    int waited;
    waited = 0;
    limit = patience(limit);
    while ((memory.fetches_of.exists(dest) ? memory.fetches_of[dest] : 0) == fetches_before && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("%s: dest %05h was not fetched within %0d cycles", what, dest, limit));
  endtask

  // Wait for the R transfer of the next fetch of a destination and return its cycle
  task automatic await_fill(logic [19:0] dest, int fills_before, string what, output longint unsigned fill_cycle,
                            input int limit = 1000);
    int waited;
    waited = 0;
    limit = patience(limit);
    while (model.fill_count(dest) == fills_before && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    fill_cycle = cycle;
    if (waited >= limit) fail($sformatf("%s: no R transfer for dest %05h within %0d cycles", what, dest, limit));
    else fill_cycle = model.fills[dest][fills_before].fill_cycle;
  endtask

  function automatic void expect_status(logic [15:0] tag, logic [3:0] status, string what);
    if (!host.completion_of.exists(tag) || host.completion_of[tag].status !== status) begin
      fail($sformatf("%s: host_tag %04h completed with status %0d, expected %0d", what, tag,
                     host.completion_of.exists(tag) ? int'(host.completion_of[tag].status) : -1, status));
    end
  endfunction

  // Check the requests of one destination whose first fetch fails. The failed fill and its replays can pass a
  // request that waits for an MSHR, so a later request may fetch again and complete OK.
  function automatic void expect_fill_errors(logic [19:0] dest, logic [15:0] tags[$], int fetches_before,
                                             string what);
    int fetches;
    int held;
    fetches = (memory.fetches_of.exists(dest) ? memory.fetches_of[dest] : 0) - fetches_before;
    held = tags.size();
    if (fetches == 2) begin
      held = 1;
      while (held < tags.size() - 1 && host.completion_of.exists(tags[held])
             && host.completion_of[tags[held]].status === STATUS_FILL_ERROR) held++;
    end else if (fetches != 1) begin
      fail($sformatf("%s: dest %05h fetched %0d times, expected 1 or 2", what, dest, fetches));
    end
    foreach (tags[index]) expect_status(tags[index], (index < held) ? STATUS_FILL_ERROR : STATUS_OK, what);
  endfunction

  // Answer the latest transmit word of a request
  int answered_of[logic [15:0]];

  task automatic reply(logic [15:0] tag, int delay = 0);
    fabric.respond(fabric.answer(fabric.tx_of[tag]), cycle + longint'(delay));
    answered_of[tag] = fabric.issues(tag);
  endtask

  // Answer every transmit word of a request not answered yet, until it completes
  task automatic serve(logic [15:0] tag, int limit = 3000);
    int waited;
    waited = 0;
    limit = patience(limit);
    while ((host.queued(tag) || model.live.exists(tag)) && waited < limit) begin
      if (fabric.issues(tag) > (answered_of.exists(tag) ? answered_of[tag] : 0)) reply(tag, 3);
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("host_tag %04h never completed", tag));
  endtask

  // Send one request to each destination and let the contexts be fetched
  task automatic warm(logic [19:0] dests[$], string where);
    foreach (dests[index]) void'(host.send(dests[index]));
    drain(4000, where);
  endtask

  task automatic warm_one(logic [19:0] dest, string where);
    logic [19:0] dests[$];
    dests.push_back(dest);
    warm(dests, where);
  endtask

  // Compare every event counter and AXI_ERRORS with the model on an idle block
  task automatic check_counters(string where);
    logic [31:0] data;
    logic [31:0] expected;
    wait_cycles(20);
    for (int slice = 0; slice < 4; slice++) begin
      for (int event_number = 0; event_number < 6; event_number++) begin
        csr_read(CSR_EVENTS + 12'(32 * slice + 4 * event_number), data);
        case (event_number)
          EVENT_HIT:  expected = 32'(model.new_issues[slice]);
          EVENT_MISS: expected = 32'(model.fetches[slice]);
          default:    expected = 32'(model.expected_event(slice, event_number));
        endcase
        if (data !== expected) begin
          fail($sformatf("%s: event %0d of slice %0d counts %0d, expected %0d", where, event_number, slice, data,
                         expected));
        end
      end
    end
    csr_read(CSR_AXI_ERRORS, data);
    expected = {16'(model.write_error_count), 16'(model.fetch_error_count)};
    if (data !== expected) fail($sformatf("%s: AXI_ERRORS reads %08h, expected %08h", where, data, expected));
    $display("cycle %0d: %s counters checked", cycle, where);
  endtask

  // Measure a reissue against the configured age
  task automatic check_reissue_time(logic [19:0] dest, int age_tick, int age_limit, string where);
    logic [15:0] tag;
    transmit_t   word;
    longint unsigned interval;
    int          limit;
    csr_write(CSR_AGE_TICK, 32'(age_tick));
    csr_write(CSR_LIMITS, {26'd0, shadow_limits[5:4], 4'(age_limit)});
    wait_cycles(8);
    limit = (age_limit == 0) ? 1 : age_limit;
    fabric.auto_respond = 1'b0;
    tag = host.send(dest);
    await_issue(tag, 1, word);
    await_issue(tag, 2, word, limit * age_tick + 200);
    interval = model.last_reissue_interval;
    if (interval < longint'((limit - 1) * age_tick) || interval > longint'(limit * age_tick + 20)) begin
      fail($sformatf("%s: reissue came %0d cycles after the issue with AGE_TICK %0d and age limit %0d", where,
                     interval, age_tick, age_limit));
    end
    $display("cycle %0d: %s: reissue after %0d cycles (AGE_TICK %0d, limit %0d)", cycle, where, interval, age_tick,
             age_limit);
    reply(tag, 2);
    serve(tag);
    fabric.auto_respond = 1'b1;
    csr_write(CSR_AGE_TICK, shadow_age_tick);
    csr_write(CSR_LIMITS, shadow_limits);
  endtask

  // Background traffic over a small pool that keeps sets busy with misses and evictions
  bit traffic_on = 1'b0;
  logic [31:0] test_age_tick = RESET_AGE_TICK;
  logic [31:0] test_limits   = RESET_LIMITS;
  int reissues_before = 0;
  int reissues_seen_in_reset = 0;

  task automatic traffic();
    logic [19:0] pool[$];
    for (int slice = 0; slice < 4; slice++) begin
      for (int tag = 0; tag < 6; tag++) pool.push_back(dest_of(slice, 9 + slice, tag));
    end
    while (traffic_on) begin
      if (host.queue.size() < 3) void'(host.send(pool[$urandom_range(pool.size() - 1, 0)]));
      wait_cycles($urandom_range(3, 0));
    end
  endtask

  // Runs

  logic [19:0] pool[4][32];

  // Offer a stream and count handshakes over the steady-state window
  task automatic measure_stream(bit random_dest, string figure);
    longint unsigned requests_start;
    longint unsigned responses_start;
    longint unsigned operations;
    longint unsigned window_start;
    longint unsigned window_end;
    int              index;
    window_start = cycle + 400;
    window_end = window_start + 10000;
    index = 0;
    while (cycle < window_end) begin
      while (host.queue.size() < 8) begin
        int slice;
        int entry;
        slice = random_dest ? int'($urandom_range(3, 0)) : index % 4;
        entry = random_dest ? int'($urandom_range(31, 0)) : (index / 4) % 32;
        void'(host.send(pool[slice][entry]));
        index++;
      end
      if (cycle == window_start) begin
        requests_start = request_handshakes;
        responses_start = response_handshakes;
      end
      @(posedge clk);
    end
    operations = (request_handshakes - requests_start) + (response_handshakes - responses_start);
    $display("FIGURE %s %0.1f", figure, real'(operations) / 10.0);
    if (!random_dest && operations < 20000) begin
      fail($sformatf("%0d handshakes in 10,000 cycles, the specification asks for 20,000", operations));
    end
  endtask

  task automatic test_workload();
    logic [19:0] dests[$];
    watchdog = patience(40000);
    configure(RESET_AGE_TICK, 8, 2, TABLE_BASE);
    fabric.delay_min = 16;
    fabric.delay_max = 16;
    for (int slice = 0; slice < 4; slice++) begin
      for (int entry = 0; entry < 32; entry++) begin
        pool[slice][entry] = dest_of(slice, 7 * entry + 5, 3 + entry);
        dests.push_back(pool[slice][entry]);
      end
    end
    warm(dests, "warm-up");
    measure_stream(1'b0, "ops_per_kcycle");
    drain(2000, "rotation");
    measure_stream(1'b1, "random_ops_per_kcycle");
    drain(2000, "random destinations");
    check_counters("workload");
  endtask

  task automatic test_latency();
    logic [19:0] dests[$];
    longint unsigned hit_most;
    longint unsigned response_most;
    watchdog = patience(20000);
    configure(RESET_AGE_TICK, 8, 2, TABLE_BASE);
    for (int slice = 0; slice < 4; slice++) begin
      dests.push_back(dest_of(slice, 17 + slice, 1));
      dests.push_back(dest_of(slice, 200 - slice, 2));
    end
    warm(dests, "warm-up");
    fabric.auto_respond = 1'b0;
    hit_most = 0;
    response_most = 0;
    for (int round = 0; round < 24; round++) begin
      logic [15:0]     tag;
      transmit_t       word;
      completion_t     done;
      longint unsigned latency;
      wait_cycles(20 + round % 3);
      tag = host.send(dests[round % dests.size()]);
      await_issue(tag, 1, word);
      latency = fabric.tx_cycle_of[tag] - host.accept_cycle_of[tag];
      if (latency > hit_most) hit_most = latency;
      wait_cycles(15 + round % 2);
      fabric.respond(fabric.answer(word, 8'(round % 5 == 4 ? 7 : 0)), cycle);
      await_completion(tag, 1, done);
      latency = host.completion_cycle_of[tag] - fabric.last_response_cycle;
      if (latency > response_most) response_most = latency;
    end
    $display("FIGURE hit_latency_cycles %0d", hit_most);
    $display("FIGURE response_latency_cycles %0d", response_most);
    if (hit_most > 10) fail($sformatf("hit latency %0d edges, limit 10", hit_most));
    if (response_most > 10) fail($sformatf("response latency %0d edges, limit 10", response_most));
    fabric.auto_respond = 1'b1;
    drain(1000, "latency");
  endtask

  // Fill a set with four dirty contexts and leave way `victim` as the pseudo-LRU choice
  task automatic fill_set(logic [19:0] ways[4], int victim);
    logic [19:0] dests[$];
    int partner;
    for (int way = 0; way < 4; way++) dests.push_back(ways[way]);
    warm(dests, "set fill");
    partner = victim ^ 1;
    void'(host.send(ways[partner]));
    drain(1000, "pseudo-LRU set-up");
    void'(host.send(ways[victim < 2 ? 2 : 0]));
    drain(1000, "pseudo-LRU set-up");
  endtask

  task automatic test_ordering();
    logic [19:0] dest;
    logic [19:0] other;
    completion_t done;
    watchdog = patience(60000);
    configure(RESET_AGE_TICK, 8, 2, TABLE_BASE);

    // Operations 1 to 4 cycles apart on one destination, one set and one slot
    $display("cycle %0d: spacing on one slot", cycle);
    dest = dest_of(1, 50, 3);
    other = dest_of(1, 50, 4);
    warm_one(dest, "warm-up");
    fabric.auto_respond = 1'b0;
    for (int spacing = 0; spacing <= 5; spacing++) begin
      logic [15:0]     first;
      logic [15:0]     second;
      transmit_t       word;
      transmit_t       word2;
      longint unsigned start;

      // Retire a slot and allocate it again
      first = host.send(dest);
      await_issue(first, 1, word);
      start = cycle + 4;
      fabric.respond(fabric.answer(word), start);
      second = host.send(dest, 4'h2, start + longint'(spacing) - 1);
      await_issue(second, 1, word2);
      fabric.respond(fabric.answer(word2), cycle + 2);
      await_completion(second, 1, done);

      // Two requests, then two responses
      start = cycle + 4;
      first = host.send(dest, 4'h3, start);
      second = host.send(dest, 4'h4, start + longint'(spacing));
      await_issue(second, 1, word2);
      word = fabric.tx_of[first];
      start = cycle + 4;
      fabric.respond(fabric.answer(word), start);
      fabric.respond(fabric.answer(word2), start + longint'(spacing));
      await_completion(second, 1, done);

      // A hit and a miss on one set
      start = cycle + 4;
      first = host.send(dest, 4'h5, start);
      second = host.send(other, 4'h6, start + longint'(spacing));
      serve(first);
      serve(second);
      drain(1000, $sformatf("spacing %0d", spacing));
    end
    fabric.auto_respond = 1'b1;

    // Miss right after an eviction from a set whose ways are all dirty
    $display("cycle %0d: miss after eviction", cycle);
    for (int victim = 0; victim < 4; victim++) begin
      for (int spacing = 1; spacing <= 4; spacing++) begin
        logic [19:0] ways[4];
        logic [19:0] newcomer;
        int          set;
        longint unsigned start;
        set = 100 + 4 * victim + spacing;
        for (int way = 0; way < 4; way++) ways[way] = dest_of(2, set, 20 + way);
        newcomer = dest_of(2, set, 40);
        fill_set(ways, victim);
        start = cycle + 4;
        void'(host.send(newcomer, 4'h7, start));
        void'(host.send(ways[victim], 4'h8, start + longint'(spacing)));
        drain(2000, $sformatf("eviction race, way %0d, spacing %0d", victim, spacing));
        for (int way = 0; way < 4; way++) void'(host.send(ways[way]));
        void'(host.send(newcomer));
        drain(2000, "refetch after eviction race");
      end
    end

    // Reissue, then the original response around the same operation
    $display("cycle %0d: reissue against the original response", cycle);
    configure(16, 2, 3, TABLE_BASE);
    fabric.auto_respond = 1'b0;
    dest = dest_of(3, 60, 5);
    for (int offset = 0; offset < 36; offset++) begin
      logic [15:0] tag;
      transmit_t   word;
      tag = host.send(dest);
      await_issue(tag, 1, word);
      fabric.respond(fabric.answer(word), fabric.tx_cycle_of[tag] + 4 + longint'(offset));
      answered_of[tag] = 1;
      serve(tag);
      wait_cycles(40);
    end
    drain(1000, "reissue against response");

    // Timeout, reallocation of the slot and the late response
    $display("cycle %0d: timeout, reallocation, late response", cycle);
    configure(16, 2, 1, TABLE_BASE);
    for (int spacing = -2; spacing <= 4; spacing++) begin
      logic [15:0]     lost;
      logic [15:0]     next;
      transmit_t       word;
      transmit_t       late;
      completion_t     done;
      longint unsigned start;
      lost = host.send(dest);
      await_issue(lost, 1, word);
      await_completion(lost, 1, done);
      expect_status(lost, STATUS_TIMEOUT, "lost request");
      late = fabric.tx_of[lost];
      start = cycle + 6;
      next = host.send(dest, 4'h9, start);
      fabric.respond(fabric.answer(late), start + longint'(spacing));
      fabric.respond(fabric.answer(word), start + longint'(spacing) + 2);
      await_issue(next, 1, word);
      if (word.slot_id !== late.slot_id) fail("the freed slot was not allocated to the next request");
      serve(next);
    end
    fabric.auto_respond = 1'b1;
    drain(1000, "timeout and reallocation");
    check_counters("ordering");
  endtask

  // Answer the transmit words of a list of requests until every one has completed
  task automatic serve_all(logic [15:0] tags[$], int limit = 6000);
    int waited;
    int open;
    waited = 0;
    limit = patience(limit);
    do begin
      open = 0;
      foreach (tags[index]) begin
        if (host.queued(tags[index]) || model.live.exists(tags[index])) open++;
        if (fabric.issues(tags[index]) > (answered_of.exists(tags[index]) ? answered_of[tags[index]] : 0)) begin
          reply(tags[index], 3);
        end
      end
      @(posedge clk);
      waited++;
    end while (open > 0 && waited < limit);
    if (open > 0) fail($sformatf("%0d requests still open after %0d cycles", open, limit));
  endtask

  task automatic park_stress();
    logic [19:0] victims[32];
    logic [15:0] firsts[32];
    logic [15:0] tags[$];
    int          fetches_before[32];
    int          written;
    int          base;
    int          last_fill;
    csr_write(CSR_AGE_TICK, 32'd0);
    memory.read_latency_min = 30;
    memory.read_latency_max = 30;
    fabric.auto_respond = 1'b0;

    // Issue one request to each victim, then evict its context with five more tags in its set
    for (int slice = 0; slice < 4; slice++) begin
      for (int set = 0; set < 8; set++) begin
        victims[8 * slice + set] = dest_of(slice, 160 + set, 1);
        firsts[8 * slice + set] = host.send(victims[8 * slice + set]);
      end
    end
    foreach (firsts[index]) begin
      transmit_t word;
      await_issue(firsts[index], 1, word);
    end
    // Send one evictor per set at a time, so that no response of an evictor misses and is dropped
    for (int other = 2; other <= 6; other++) begin
      tags.delete();
      for (int slice = 0; slice < 4; slice++) begin
        for (int set = 0; set < 8; set++) tags.push_back(host.send(dest_of(slice, 160 + set, other)));
      end
      serve_all(tags);
    end
    written = 0;
    foreach (victims[index]) begin
      if (memory_store.written_last.exists(victims[index])) written++;
      fetches_before[index] = memory.fetches_of[victims[index]];
    end
    $display("cycle %0d: park stress: %0d of 32 victims evicted with requests outstanding", cycle, written);
    if (written != 32) fail($sformatf("park stress set-up evicted %0d of the 32 victims", written));

    // Miss on seven victims per slice, with the held response parked before or after the request that misses
    memory.read_latency_min = 500;
    memory.read_latency_max = 900;
    memory.pinned = 1'b1;
    fabric.auto_respond = 1'b1;
    for (int set = 0; set < 7; set++) begin
      for (int slice = 0; slice < 4; slice++) begin
        int index;
        index = 8 * slice + set;
        if (set % 2 == 0) begin
          void'(host.send(victims[index]));
          fabric.respond(fabric.answer(fabric.tx_of[firsts[index]]), cycle + 6);
        end else begin
          fabric.respond(fabric.answer(fabric.tx_of[firsts[index]]), cycle);
          void'(host.send(victims[index], 4'h2, cycle + 3));
        end
        answered_of[firsts[index]] = 1;
        wait_cycles(2);
      end
    end
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 32; index++) if (index % 8 != 7) void'(host.send(victims[index], 4'(4 + round)));
    end

    // The last victim of each slice takes its slice's eighth MSHR with its response
    wait_cycles(100);
    for (int slice = 0; slice < 4; slice++) begin
      fabric.respond(fabric.answer(fabric.tx_of[firsts[8 * slice + 7]]), cycle + longint'(slice));
      answered_of[firsts[8 * slice + 7]] = 1;
    end
    wait_cycles(20);

    // Keep appending to the lists while they replay
    base = host.accepted_count;
    for (int step = 0; step < 700; step++) begin
      if (host.queue.size() < 4) void'(host.send(victims[$urandom_range(31, 0)], 4'(step)));
      wait_cycles($urandom_range(3, 1));
    end
    drain(6000, "park stress");
    foreach (firsts[index]) expect_status(firsts[index], STATUS_OK, "parked response");
    foreach (victims[index]) begin
      if (memory.fetches_of[victims[index]] != fetches_before[index] + 1) begin
        fail($sformatf("park stress: dest %05h fetched %0d times", victims[index],
                       memory.fetches_of[victims[index]] - fetches_before[index]));
      end
    end
    $display("cycle %0d: park stress: %0d requests appended during the replays", cycle, host.accepted_count - base);
    csr_write(CSR_AGE_TICK, shadow_age_tick);

    // The park reservations are all back: 240 requests to 16 destinations behind 1,000-cycle fetches fill
    // u_park_req to its 224 entries, and the rest must wait for the first fill
    $display("cycle %0d: park space after the stress", cycle);
    memory.read_latency_min = 1000;
    memory.read_latency_max = 1000;
    base = host.accepted_count;
    last_fill = int'(memory.last_read_cycle);
    for (int round = 0; round < 15; round++) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int set = 0; set < 4; set++) void'(host.send(dest_of(slice, 230 + set, 11), 4'(round)));
      end
    end
    while (host.accepted_count - base < 240 && int'(memory.last_read_cycle) == last_fill) @(posedge clk);
    $display("cycle %0d: park space: %0d of 240 requests taken before the first fill", cycle,
             host.accepted_count - base);
    if (host.accepted_count - base < 224) begin
      fail($sformatf("only %0d of 224 parked requests were taken before the first fill", host.accepted_count - base));
    end else if (host.accepted_count - base > 226) begin
      fail($sformatf("%0d requests taken before the first fill, beyond the 224 park entries and the input skid buffer",
                     host.accepted_count - base));
    end
    drain(4000, "park space");
    memory.pinned = 1'b0;
    memory.read_latency_min = 40;
    memory.read_latency_max = 40;
  endtask

  // Count the stream requests sent before the checked window. One request parks per 8 cycles of the fetch, which
  // takes about 30 cycles beyond the memory latency, and those beyond the credits complete RETRY, so the host holds
  // the stream until their resends have issued. After the fill the slice takes a request every 4 cycles, in turn
  // with the responses, against a new one every 8. A parked request costs at most two starts (RETRY and resend), so
  // the backlog drains in 16 cycles per parked request, while two more requests per parked request are sent.
  function automatic int stream_settle();
    int fetch;
    int parked;
    fetch = (memory.timing_forced() ? memory.slowest() : memory.read_latency_max) + 30;
    parked = (fetch + 7) / 8;
    return (3 * parked > 32) ? 3 * parked : 32;
  endfunction

  // Check the last 32 requests of the stream: each sent straight on by the host, never refused, and on fab_tx_
  // within 10 cycles of its acceptance
  task automatic check_stream(logic [15:0] tags[$], longint unsigned sent_cycles[$]);
    longint unsigned latency;
    longint unsigned most;
    longint unsigned waited;
    longint unsigned waited_most;
    int              first;
    int              held;
    int              slow;
    first = tags.size() - 32;
    most = 0;
    waited_most = 0;
    held = 0;
    slow = 0;
    for (int index = first; index < tags.size(); index++) begin
      waited = host.accept_cycle_of[tags[index]] - sent_cycles[index];
      if (waited > waited_most) waited_most = waited;
      if (waited > 2) held++;
      if (fabric.issues(tags[index]) == 0 || host.completions(tags[index]) != 1) begin
        slow++;
        continue;
      end
      latency = fabric.tx_cycle_of[tags[index]] - host.accept_cycle_of[tags[index]];
      if (latency > most) most = latency;
      if (latency > 10) slow++;
    end
    $display("cycle %0d: stream requests %0d to %0d waited at most %0d cycles in the host and took at most %0d cycles",
             cycle, first, tags.size() - 1, waited_most, most);

    // Fail a window that the backlog still reaches, since it is not steady
    if (held > 0) begin
      fail({$sformatf("stream of %0d requests not settled: ", tags.size()),
            $sformatf("%0d of the requests %0d to %0d waited in the host (at most %0d cycles)", held, first,
                      tags.size() - 1, waited_most)});
    end
    if (slow > 0) begin
      fail($sformatf("%0d of the stream requests %0d to %0d were refused or took over 10 cycles (at most %0d)", slow,
                     first, tags.size() - 1, most));
    end
  endtask

  // Issue a request that stays unanswered, then evict its destination and wait until the block is idle with only
  // that request live
  task automatic issue_and_evict(logic [19:0] dest, output logic [15:0] held, output transmit_t word);
    int waited;
    fabric.auto_respond = 1'b0;
    held = host.send(dest);
    await_issue(held, 1, word);
    fabric.auto_respond = 1'b1;
    evict(dest, "held fill");
    waited = 0;
    while (!(memory.idle() && host.idle() && fabric.idle() && model.live_count() == 1)
           && waited < patience(2000)) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(16);
  endtask

  // Stop fab_tx_ and send requests of a cached destination until the slice holds no issue credit and the request
  // link has stopped
  task automatic block_issue_path(logic [19:0] busy_dest);
    fabric.tx_ready_percent = 0;
    wait_cycles(2);
    repeat (16) void'(host.send(busy_dest));
    wait_cycles(40);
    if (host.idle()) fail($sformatf("held fill: every request of dest %05h taken with fab_tx_ready low", busy_dest));
  endtask

  // Send the response to a held request and return the cycle of its handshake
  task automatic answer_held(transmit_t word, output longint unsigned answered);
    int responses_before;
    responses_before = fabric.response_count;
    fabric.respond(fabric.answer(word), cycle);
    while (fabric.response_count == responses_before) @(posedge clk);
    answered = fabric.last_response_cycle;
  endtask

  // The held request must complete OK with the seq of its issue, after one fetch of its destination
  task automatic check_held(logic [19:0] dest, logic [15:0] held, transmit_t word, int fetches_before, string where);
    completion_t done;
    await_completion(held, 1, done, 2000);
    expect_status(held, STATUS_OK, where);
    if (done.seq !== word.seq) begin
      fail($sformatf("%s: host_tag %04h completed with seq %06h, its issue had %06h", where, held, done.seq,
                     word.seq));
    end
    drain(3000, where);
    if (memory.fetches_of[dest] != fetches_before + 1) begin
      fail($sformatf("%s: dest %05h fetched %0d times for its held response, expected once", where, dest,
                     memory.fetches_of[dest] - fetches_before));
    end
  endtask

  // Fills held in the fill port of slice 1 while fab_tx_ready is low and 16 requests of another destination hold
  // every issue credit of the slice, with the replay of a response on the same MSHR sent meanwhile. The replay must
  // still come after the fill: one fetch, and the OK completion of the held request once fab_tx_ runs again. Aging
  // is stopped, so that no reissue can recover a response that the slice lost.
  task automatic replay_behind_held_fill();
    logic [19:0]     busy_dest;
    logic [19:0]     dest;
    logic [15:0]     held;
    transmit_t       word;
    longint unsigned answered;
    int              fetches_before;
    int              fills_before;
    int              latencies[4];
    int              stalls[4];
    latencies = '{1, 8, 1, 8};
    stalls = '{30, 30, 80, 160};
    csr_write(CSR_AGE_TICK, 32'd0);
    busy_dest = dest_of(1, 28, 9);
    memory_store.provide(busy_dest, 32, 24'h001000);
    warm_one(busy_dest, "warm-up for the held fills");

    // A response whose destination was evicted allocates the MSHR itself
    foreach (latencies[round]) begin
      dest = dest_of(1, 99 + round, 6);
      memory.read_latency_min = latencies[round];
      memory.read_latency_max = latencies[round];
      issue_and_evict(dest, held, word);
      block_issue_path(busy_dest);
      fetches_before = memory.fetches_of.exists(dest) ? memory.fetches_of[dest] : 0;
      fills_before = model.fill_count(dest);
      answer_held(word, answered);
      wait_cycles(stalls[round]);
      fabric.tx_ready_percent = 100;
      if (model.fill_count(dest) > fills_before) begin
        $display("cycle %0d: held fill: R transfer %0d cycles after the response, fab_tx_ready low for %0d more",
                 cycle, model.fills[dest][fills_before].fill_cycle - answered,
                 cycle - model.fills[dest][fills_before].fill_cycle);
      end else begin
        $display("cycle %0d: held fill: no R transfer within the %0d cycles of fab_tx_ready low", cycle,
                 stalls[round]);
      end
      check_held(dest, held, word, fetches_before, $sformatf("held fill, fab_tx_ready low for %0d cycles",
                                                             stalls[round]));
    end

    // A reissue pass allocates the MSHR. The held slot falls due with its context evicted, and its pass 2 starts a
    // 100-cycle fetch. The response to the slot's issue then parks on that MSHR, so the fill must leave the slot to
    // the replay, which retires it without a reissue.
    dest = dest_of(1, 103, 6);
    issue_and_evict(dest, held, word);
    fetches_before = memory.fetches_of.exists(dest) ? memory.fetches_of[dest] : 0;
    fills_before = model.fill_count(dest);
    memory.pinned = 1'b1;
    memory.read_latency_min = 100;
    memory.read_latency_max = 100;
    csr_write(CSR_AGE_TICK, 32'd16);
    await_fetch(dest, fetches_before, "held fill of a reissue pass", 300);
    csr_write(CSR_AGE_TICK, 32'd0);
    block_issue_path(busy_dest);
    answer_held(word, answered);
    while (model.fill_count(dest) == fills_before && cycle < answered + longint'(patience(400))) @(posedge clk);
    wait_cycles(40);
    fabric.tx_ready_percent = 100;
    if (model.fill_count(dest) > fills_before) begin
      $display("cycle %0d: held fill of a reissue pass: R transfer %0d cycles after the response", cycle,
               model.fills[dest][fills_before].fill_cycle - answered);
    end
    check_held(dest, held, word, fetches_before, "held fill of a reissue pass");
    if (fabric.issues(held) != 1) begin
      fail($sformatf("held fill of a reissue pass: host_tag %04h sent %0d times, its response was held", held,
                     fabric.issues(held)));
    end
    memory.pinned = 1'b0;
    csr_write(CSR_AGE_TICK, shadow_age_tick);
  endtask

  task automatic test_miss();
    logic [19:0] dests[$];
    logic [15:0] tags[$];
    logic [19:0] dest;
    longint unsigned sent_cycles[$];
    int          stream_length;
    watchdog = patience(40000);
    configure(64, 2, 3, TABLE_BASE);
    memory.read_latency_min = 20;
    memory.read_latency_max = 60;
    memory.reorder = 1'b1;
    fabric.delay_min = 5;
    fabric.delay_max = 30;

    // Five, then nine misses on one set
    $display("cycle %0d: five and nine misses on one set", cycle);
`ifdef TCC_METAL_REVISION
    base_traffic_on = 1'b1;
    base_traffic_busy = 1'b1;
    fork
      base_writes_in_traffic();
    join_none
`endif
    for (int tag = 1; tag <= 5; tag++) void'(host.send(dest_of(1, 40, tag)));
    drain(3000, "five misses");
    for (int tag = 10; tag <= 18; tag++) void'(host.send(dest_of(1, 40, tag)));
    drain(3000, "nine misses");
`ifdef TCC_METAL_REVISION
    base_traffic_on = 1'b0;
    wait (!base_traffic_busy);
`endif

    // Nine responses that miss on one set
    $display("cycle %0d: nine response misses", cycle);
    fabric.auto_respond = 1'b0;
    for (int tag = 20; tag <= 28; tag++) tags.push_back(host.send(dest_of(1, 41, tag)));
    foreach (tags[index]) begin
      transmit_t word;
      await_issue(tags[index], 1, word);
    end
    wait_cycles(20);
    foreach (tags[index]) fabric.respond(fabric.answer(fabric.tx_of[tags[index]]), cycle);
    fabric.auto_respond = 1'b1;
    foreach (tags[index]) begin
      completion_t done;
      await_completion(tags[index], 1, done, 6000);
    end
    drain(3000, "nine response misses");

    // A and B to an uncached destination while every MSHR of the slice is busy
    $display("cycle %0d: requests with every MSHR busy", cycle);
    memory.read_latency_min = 120;
    memory.read_latency_max = 120;
    memory.pinned = 1'b1;
    for (int set = 0; set < 8; set++) void'(host.send(dest_of(2, 120 + set, 1)));
    dest = dest_of(2, 130, 1);
    void'(host.send(dest));
    void'(host.send(dest));
    drain(3000, "every MSHR busy");

    // A and B to a set whose four ways are all pinned by fetches
    for (int tag = 2; tag <= 5; tag++) void'(host.send(dest_of(2, 131, tag)));
    dest = dest_of(2, 131, 6);
    void'(host.send(dest));
    void'(host.send(dest));
    drain(3000, "every way pinned");

    // Three ways of a new set pinned by 300-cycle fetches and one way free. Two fast fills take ways 0 and 1, and
    // three slow ones pin ways 2, 3 and 0. A miss to the set must start at once on the free way, so its fetch must
    // leave within 40 cycles of its acceptance.
    begin
      logic [15:0] late;
      int          fetches_before;
      memory.read_latency_min = 10;
      memory.read_latency_max = 10;
      for (int tag = 1; tag <= 2; tag++) warm_one(dest_of(2, 132, tag), "three ways pinned");
      memory.read_latency_min = 300;
      memory.read_latency_max = 300;
      for (int tag = 3; tag <= 5; tag++) begin
        void'(host.send(dest_of(2, 132, tag)));
        wait_cycles(10);
      end
      dest = dest_of(2, 132, 6);
      fetches_before = memory.fetches_of.exists(dest) ? memory.fetches_of[dest] : 0;
      late = host.send(dest);
      await_fetch(dest, fetches_before, "three ways pinned", 600);
      if (!host.accept_cycle_of.exists(late) || cycle > host.accept_cycle_of[late] + 40) begin
        fail($sformatf("three ways pinned: miss to the free way fetched %0d cycles after its acceptance",
                       host.accept_cycle_of.exists(late) ? cycle - host.accept_cycle_of[late] : 0));
      end else begin
        $display("cycle %0d: three ways pinned: miss to the free way fetched %0d cycles after its acceptance", cycle,
                 cycle - host.accept_cycle_of[late]);
      end
      drain(3000, "three ways pinned");
    end
    memory.pinned = 1'b0;
    memory.read_latency_min = 40;
    memory.read_latency_max = 40;

    // A stream to one uncached destination every 8 cycles. Each request is queued when it is due, because the host
    // queue stops at a request that is not due yet, and resends queued behind the whole stream would wait for its end.
    $display("cycle %0d: stream every 8 cycles", cycle);
    dest = dest_of(3, 77, 9);
    fabric.delay_min = 20;
    fabric.delay_max = 20;
    tags.delete();
    sent_cycles.delete();

    // Stop aging while the stream drains. The RETRY completions of a slow fetch hold the responses back for longer
    // than two ticks of 64 cycles, and the reissues that follow supersede them, which drags the drain out.
    csr_write(CSR_AGE_TICK, 32'd0);
    stream_length = stream_settle() + 32;
    for (int index = 0; index < stream_length; index++) begin
      tags.push_back(host.send(dest));
      sent_cycles.push_back(cycle);
      wait_cycles(8);
    end
    drain(3000, "stream");
    csr_write(CSR_AGE_TICK, shadow_age_tick);
    check_stream(tags, sent_cycles);

    // Replay order per destination, with a response held behind the fetch
    $display("cycle %0d: replay order", cycle);
    memory.read_latency_min = 30;
    memory.read_latency_max = 90;
    dests.delete();
    for (int tag = 0; tag < 3; tag++) dests.push_back(dest_of(0, 90 + 7 * tag, 30 + tag));
    for (int round = 0; round < 6; round++) begin
      foreach (dests[index]) void'(host.send(dests[index], 4'(round)));
    end
    drain(3000, "replay order");
    begin
      logic [15:0] held;
      transmit_t   word;
      fabric.auto_respond = 1'b0;
      dest = dest_of(0, 95, 1);
      held = host.send(dest);
      await_issue(held, 1, word);
      fabric.auto_respond = 1'b1;
      for (int tag = 2; tag <= 5; tag++) void'(host.send(dest_of(0, 95, tag)));
      wait_cycles(300);
      fabric.respond(fabric.answer(word), cycle);
      for (int round = 0; round < 4; round++) void'(host.send(dest, 4'(round)));
      drain(3000, "response held behind a fetch");
    end

    // Responses of slice 1 while fab_tx_ready is low and a filled MSHR of slice 0 still has requests to replay.
    // Responses need no transmit word, so they must complete soon after host_cpl_ready rises again.
    // Completions held by host_cpl_ready keep responses to that MSHR's destination at the head of slice 0 for a
    // while first. Aging is stopped, since a reissue would supersede the responses that the case sends.
    $display("cycle %0d: responses while replays wait for fab_tx_", cycle);
    begin
      logic [15:0]     nearby[$];
      logic [15:0]     others[$];
      longint unsigned filled;
      int              fills_before;
      int              waited;
      int              done_count;
      csr_write(CSR_AGE_TICK, 32'd0);
      fabric.auto_respond = 1'b0;
      for (int index = 0; index < 4; index++) others.push_back(host.send(dest_of(1, 20, 3)));
      for (int index = 0; index < 5; index++) nearby.push_back(host.send(dest_of(0, 31, 2)));
      foreach (others[index]) begin
        transmit_t word;
        await_issue(others[index], 1, word);
      end
      foreach (nearby[index]) begin
        transmit_t word;
        await_issue(nearby[index], 1, word);
      end

      // Eight requests park on a 100-cycle fetch and are replayed with the transmit link stopped
      dest = dest_of(0, 30, 7);
      memory.pinned = 1'b1;
      memory.read_latency_min = 100;
      memory.read_latency_max = 100;
      fabric.tx_ready_percent = 0;
      fills_before = model.fill_count(dest);
      for (int index = 0; index < 8; index++) void'(host.send(dest));
      await_fill(dest, fills_before, "replays held by fab_tx_", filled);
      wait_cycles(40);

      // Fill slice 0's completion path, then send responses to free slots of slice 0 and those of slice 1
      host.cpl_ready_percent = 0;
      foreach (nearby[index]) reply(nearby[index]);
      wait_cycles(40);
      for (int index = 0; index < 6; index++) begin
        response_t stray;
        stray.dest = dest;
        stray.slot_id = {2'd0, 8'(200 + index)};
        stray.seq = 24'h000001;
        stray.status = 8'd0;
        stray.reserved = 2'b00;
        fabric.respond(stray, cycle);
      end
      foreach (others[index]) reply(others[index], 1);
      wait_cycles(40);

      // Let the completions go with fab_tx_ready still low
      host.cpl_ready_percent = 100;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
        done_count = 0;
        foreach (others[index]) done_count += host.completions(others[index]);
      end while (done_count < 4 && waited < 500);
      $display("cycle %0d: %0d of 4 responses of slice 1 completed %0d cycles after host_cpl_ready rose, R at %0d",
               cycle, done_count, waited, filled);
      if (done_count < 4 || waited > 20) begin
        fail($sformatf("%0d of 4 responses of slice 1 completed %0d cycles after host_cpl_ready rose, limit 20",
                       done_count, waited));
      end
      fabric.auto_respond = 1'b1;
      fabric.tx_ready_percent = 100;
      memory.pinned = 1'b0;
      drain(3000, "responses while replays wait for fab_tx_");
      csr_write(CSR_AGE_TICK, shadow_age_tick);
    end

    // A fill held in the slice's port by fab_tx_ with the replay of its own response waiting
    $display("cycle %0d: fill held by fab_tx_ before the replay of its response", cycle);
    replay_behind_held_fill();

    // MC-2: two requests to one uncached destination, started two cycles apart on one slice
    $display("cycle %0d: two misses to one destination (MC-2)", cycle);
    memory.read_latency_min = 40;
    memory.read_latency_max = 40;
    for (int round = 0; round < 12; round++) begin
      logic [15:0]     first;
      logic [15:0]     second;
      longint unsigned start;
      int              spacing;
      spacing = round / 4;
      dest = dest_of(round % 4, 60 + round, 7);
      start = cycle + 4;
      first = host.send(dest, 4'h1, start);
      second = host.send(dest, 4'h2, start + longint'(spacing));
      drain(2000, $sformatf("MC-2 spacing %0d", spacing));
      if (!memory.fetches_of.exists(dest) || memory.fetches_of[dest] != 1) begin
        fail($sformatf("MC-2: dest %05h fetched %0d times for two requests %0d cycles apart", dest,
                       memory.fetches_of.exists(dest) ? memory.fetches_of[dest] : 0, spacing));
      end
      if (fabric.issues(first) == 0 || fabric.issues(second) == 0
          || fabric.tx_of[second].seq !== fabric.tx_of[first].seq + 24'd1) begin
        fail($sformatf("MC-2: the two requests to dest %05h did not issue in order", dest));
      end
    end

    // MC-3: a request that arrives just after the replay that frees its MSHR
    $display("cycle %0d: request behind the freeing replay (MC-3)", cycle);
    for (int offset = 0; offset < 32; offset++) begin
      logic [15:0] late;
      int          outcome;
      dest = dest_of(offset % 4, 200 + offset, 9);
      void'(host.send(dest));
      if (offset >= 16) void'(host.send(dest));
      do @(posedge clk); while (!(m_axi_rvalid && m_axi_rready));
      late = host.send(dest, 4'h3, cycle + longint'(offset % 16));
      await_outcome(late, 0, 0, outcome, 1000);
      drain(1000, $sformatf("MC-3 offset %0d", offset));
    end

    // Park stress: slow fetches on every MSHR of the four slices, requests and responses parked together
    $display("cycle %0d: park stress", cycle);
    park_stress();
    check_counters("miss");
  endtask

  task automatic test_reissue();
    logic [19:0] dest;
    logic [15:0] tag;
    logic [15:0] tags[$];
    transmit_t   word;
    transmit_t   first;
    completion_t done;
    watchdog = patience(40000);
    configure(32, 3, 2, TABLE_BASE);
    dest = dest_of(0, 33, 7);
    warm_one(dest, "warm-up");

    // Lost response, reissue under a new seq, superseded response dropped
    $display("cycle %0d: lost responses", cycle);
    for (int round = 0; round < 4; round++) begin
      tag = host.send(dest);
      fabric.lose[tag] = 1;
      await_issue(tag, 1, first);
      await_issue(tag, 2, word, 400);
      fabric.respond(fabric.answer(first), cycle);
      await_completion(tag, 1, done);
      if (done.seq !== word.seq) fail("the completion does not carry the reissue's seq");
    end
    drain(1000, "lost responses");
    check_counters("superseded responses");

    // Timeout after the retry limit, with the credit returned
    $display("cycle %0d: timeout and credit return", cycle);
    dest = dest_of(1, 34, 2);
    memory_store.provide(dest, 2, 24'hFFFFFD);
    tag = host.send(dest);
    fabric.lose[tag] = 100;
    await_completion(tag, 1, done, 1000);
    expect_status(tag, STATUS_TIMEOUT, "request with every response lost");
    fabric.auto_respond = 1'b0;
    tags.delete();
    for (int index = 0; index < 3; index++) tags.push_back(host.send(dest));
    await_issue(tags[0], 1, word);
    await_issue(tags[1], 1, word);
    await_completion(tags[2], 1, done);
    expect_status(tags[2], STATUS_RETRY, "request beyond the credits");
    fabric.auto_respond = 1'b1;
    serve(tags[0]);
    serve(tags[1]);
    drain(1000, "timeout");

    // Reissue and timeout of a slot whose context was evicted
    $display("cycle %0d: reissue with the context evicted", cycle);
    for (int round = 0; round < 2; round++) begin
      dest = dest_of(2, 70 + round, 1);
      tag = host.send(dest);
      fabric.lose[tag] = (round == 0) ? 1 : 100;
      await_issue(tag, 1, word);
      for (int evict = 0; evict < 3; evict++) begin
        for (int other = 2; other <= 5; other++) void'(host.send(dest_of(2, 70 + round, other + 4 * evict)));
        wait_cycles(60);
      end
      await_completion(tag, 1, done, 2000);
      // A slow memory keeps the set's ways taken by the evicting fetches, so the reissue's response can be dropped
      // for lack of a way, as the interface allows, and the request then times out
      if (round == 0 && memory.timing_forced() && done.status == STATUS_TIMEOUT) begin
        $display("cycle %0d: evicted slot timed out, its responses dropped while the set was busy", cycle);
      end else begin
        expect_status(tag, round == 0 ? STATUS_OK : STATUS_TIMEOUT, "evicted slot");
      end
      drain(2000, "evicted slot");
      for (int other = 1; other <= 13; other++) void'(host.send(dest_of(2, 70 + round, other)));
      drain(2000, "refetch after evicted slot");
    end

    // A refetch on MSHR 0 for due slot 1, with slot 0 holding a younger request to the same destination. The fill
    // finishes the reissue of its own slot only, so slot 0 must keep its one transmit word until it falls due. The
    // eviction must end before slot 1 falls due, so the case needs the memory's own timing.
    if (!memory.timing_forced()) begin
      logic [19:0] other_dest;
      logic [19:0] due_dest;
      logic [15:0] filler;
      logic [15:0] young_tag;
      logic [15:0] due_tag;
      transmit_t   young_word;
      transmit_t   due_word;
      int          fetches_before;
      int          fills_before;
      $display("cycle %0d: refetch of slot 1 beside a younger slot 0", cycle);
      other_dest = dest_of(0, 60, 1);
      due_dest = dest_of(0, 61, 1);
      memory_store.provide(due_dest, 8, 24'h00_0200);
      warm_one(other_dest, "refetch beside a younger slot");
      warm_one(due_dest, "refetch beside a younger slot");

      // Age at 200 cycles and limit 4. Slot 1 is issued first, and slot 0 again two ticks later.
      csr_write(CSR_LIMITS, {26'd0, 2'd2, 4'd4});
      csr_write(CSR_AGE_TICK, 32'd200);
      fabric.auto_respond = 1'b0;
      filler = host.send(other_dest);
      due_tag = host.send(due_dest);
      fabric.lose[due_tag] = 100;
      await_issue(filler, 1, young_word);
      await_issue(due_tag, 1, due_word);
      reply(filler, 2);
      fabric.auto_respond = 1'b1;
      serve(filler);
      wait_cycles(500 - 20);
      young_tag = host.send(due_dest);
      fabric.lose[young_tag] = 100;
      await_issue(young_tag, 1, young_word);
      if (young_word.slot_id !== 10'h000 || due_word.slot_id !== 10'h001) begin
        fail($sformatf("refetch beside a younger slot: slots %03h and %03h taken, expected 000 and 001",
                       young_word.slot_id, due_word.slot_id));
      end

      // Slot 1 falls due uncached, refetches and is reissued by the fill itself, which takes the path of a hit from
      // the R transfer on, so its transmit word must leave within 12 cycles. A restart with pass 1 takes longer.
      fetches_before = memory.fetches_of[due_dest];
      fills_before = model.fill_count(due_dest);
      evict(due_dest, "refetch beside a younger slot");
      await_fetch(due_dest, fetches_before, "refetch beside a younger slot", 1500);
      await_issue(due_tag, 2, due_word, 1500);
      if (model.fill_count(due_dest) <= fills_before) begin
        fail("refetch beside a younger slot: reissue before the R transfer of its refetch");
      end else if (fabric.tx_cycle_of[due_tag] > model.fills[due_dest][fills_before].fill_cycle + 12) begin
        fail($sformatf("refetch beside a younger slot: slot 001 reissued %0d cycles after the R transfer of its fetch",
                       fabric.tx_cycle_of[due_tag] - model.fills[due_dest][fills_before].fill_cycle));
      end else begin
        $display("cycle %0d: refetch beside a younger slot: slot 001 reissued %0d cycles after the R transfer", cycle,
                 fabric.tx_cycle_of[due_tag] - model.fills[due_dest][fills_before].fill_cycle);
      end
      wait_cycles(40);
      if (fabric.issues(young_tag) != 1) begin
        fail($sformatf("host_tag %04h in slot 000 reissued with the fill for slot 001", young_tag));
      end
      fabric.lose[young_tag] = 0;
      fabric.lose[due_tag] = 0;
      reply(young_tag, 2);
      reply(due_tag, 2);
      serve(young_tag);
      serve(due_tag);
      csr_write(CSR_AGE_TICK, shadow_age_tick);
      csr_write(CSR_LIMITS, shadow_limits);
      drain(2000, "refetch beside a younger slot");
    end

    // A due slot whose own response is held for its refetch, at retry limits 0 and 2. The fill must leave the slot
    // to the replay of that response, so it completes OK on its one issue.
    $display("cycle %0d: own response held for the refetch of a due slot", cycle);
    for (int round = 0; round < 2; round++) begin
      int retry_limit;
      int fetches_before;
      int latency_min;
      int latency_max;
      retry_limit = 2 * round;
      csr_write(CSR_LIMITS, {26'd0, 2'(retry_limit), shadow_limits[3:0]});
      model.set_retry_limit(retry_limit, retry_limit);
      dest = dest_of(3, 75 + round, 1);
      memory_store.provide(dest, 2, 24'h00_0100);

      // Issue with aging stopped, lose every response and evict the context
      csr_write(CSR_AGE_TICK, 32'd0);
      tag = host.send(dest);
      fabric.lose[tag] = 100;
      await_issue(tag, 1, first);
      evict(dest, "own response held for the refetch");

      // Resume aging with 200-cycle fetches, then answer the first issue 10 cycles after the refetch's AR
      latency_min = memory.read_latency_min;
      latency_max = memory.read_latency_max;
      memory.pinned = 1'b1;
      memory.read_latency_min = 200;
      memory.read_latency_max = 200;
      fetches_before = memory.fetches_of[dest];
      csr_write(CSR_AGE_TICK, shadow_age_tick);
      await_fetch(dest, fetches_before, "refetch of the due slot");
      fabric.respond(fabric.answer(first), cycle + 10);
      await_completion(tag, 1, done, 2000);
      expect_status(tag, STATUS_OK, $sformatf("due slot with its response held for the refetch, retry limit %0d",
                                              retry_limit));
      if (done.seq !== first.seq || fabric.issues(tag) != 1) begin
        fail($sformatf("retry limit %0d: host_tag %04h has seq %06h after %0d transmit words, not %06h after one",
                       retry_limit, tag, done.seq, fabric.issues(tag), first.seq));
      end
      memory.pinned = 1'b0;
      memory.read_latency_min = latency_min;
      memory.read_latency_max = latency_max;
      drain(2000, "own response held for the refetch");
    end

    // The same with a late response of the slot's previous request, to another destination, held on a fetch that
    // fills first. Its replay must not take the hold off the slot.
    $display("cycle %0d: late response of the previous request held on another fetch", cycle);
    for (int round = 0; round < 2; round++) begin
      logic [19:0] previous_dest;
      logic [15:0] previous;
      transmit_t   late;
      int          retry_limit;
      int          fetches_before;
      int          fills_before;
      int          latency_min;
      int          latency_max;
      retry_limit = 2 * round;
      csr_write(CSR_LIMITS, {26'd0, 2'(retry_limit), shadow_limits[3:0]});
      model.set_retry_limit(retry_limit, retry_limit);
      previous_dest = dest_of(0, 40 + round, 1);
      dest = dest_of(0, 90 + round, 1);

      // The previous request retires the slot, which is then taken by a request whose responses are lost
      csr_write(CSR_AGE_TICK, 32'd0);
      previous = host.send(previous_dest);
      await_completion(previous, 1, done);
      late = fabric.tx_of[previous];
      tag = host.send(dest);
      fabric.lose[tag] = 100;
      await_issue(tag, 1, first);
      if (first.slot_id !== late.slot_id) begin
        fail($sformatf("late response set-up: host_tag %04h took slot %03h, not %03h", tag, first.slot_id,
                       late.slot_id));
      end
      evict(previous_dest, "late response of the previous request");
      evict(dest, "late response of the previous request");

      // Resume aging with 300-cycle fetches and answer the first issue 10 cycles after the refetch's AR
      latency_min = memory.read_latency_min;
      latency_max = memory.read_latency_max;
      memory.pinned = 1'b1;
      memory.read_latency_min = 300;
      memory.read_latency_max = 300;
      fetches_before = memory.fetches_of[dest];
      csr_write(CSR_AGE_TICK, shadow_age_tick);
      await_fetch(dest, fetches_before, "refetch of the due slot");
      fabric.respond(fabric.answer(first), cycle + 10);
      wait_cycles(30);

      // Fetch the previous destination in 40 cycles and send the late response during that fetch
      memory.pinned = 1'b0;
      memory.read_latency_min = 40;
      memory.read_latency_max = 40;
      fetches_before = memory.fetches_of[previous_dest];
      fills_before = model.fill_count(previous_dest);
      void'(host.send(previous_dest));
      await_fetch(previous_dest, fetches_before, "fetch for the late response");
      fabric.respond(fabric.answer(late), cycle + 2);
      memory.read_latency_min = latency_min;
      memory.read_latency_max = latency_max;

      await_completion(tag, 1, done, 2000);
      if (!memory.timing_forced() && (model.fill_count(previous_dest) == fills_before
          || model.fills[previous_dest][fills_before].fill_cycle > model.fills[dest][$].fill_cycle)) begin
        fail($sformatf("late response set-up: dest %05h did not fill before dest %05h", previous_dest, dest));
      end
      expect_status(tag, STATUS_OK, $sformatf("due slot beside a late response, retry limit %0d", retry_limit));
      if (done.seq !== first.seq || fabric.issues(tag) != 1) begin
        fail($sformatf("retry limit %0d: host_tag %04h has seq %06h after %0d transmit words, not %06h after one",
                       retry_limit, tag, done.seq, fabric.issues(tag), first.seq));
      end
      $display("cycle %0d: retry limit %0d: host_tag %04h completed status %0d seq %06h", cycle, retry_limit, tag,
               done.status, done.seq);
      drain(2000, "late response of the previous request");
    end
    csr_write(CSR_LIMITS, shadow_limits);
    model.set_retry_limit(shadow_limits[5:4], shadow_limits[5:4]);

    // Response with the wrong dest_id and to a free slot
    $display("cycle %0d: responses that match no slot", cycle);
    dest = dest_of(0, 33, 7);
    fabric.auto_respond = 1'b0;
    tag = host.send(dest);
    await_issue(tag, 1, word);
    begin
      response_t wrong;
      wrong = fabric.answer(word);
      wrong.dest = wrong.dest ^ 20'h00400;
      fabric.respond(wrong, cycle);
      wrong = fabric.answer(word);
      wrong.slot_id = wrong.slot_id ^ 10'h07F;
      fabric.respond(wrong, cycle + 1);
    end
    wait_cycles(30);
    reply(tag);
    serve(tag);
    fabric.auto_respond = 1'b1;
    drain(1000, "mismatched responses");

    // Reissue time against the age settings, and no aging with AGE_TICK 0
    check_reissue_time(dest, 32, 3, "reissue timing");
    check_reissue_time(dest, 13, 2, "reissue timing");
    check_reissue_time(dest, 9, 0, "reissue timing");
    csr_write(CSR_AGE_TICK, 32'd0);
    fabric.auto_respond = 1'b0;
    tag = host.send(dest);
    await_issue(tag, 1, word);
    wait_cycles(600);
    if (fabric.issues(tag) != 1) fail("a slot was reissued with AGE_TICK 0");
    csr_write(CSR_AGE_TICK, 32'd16);
    fabric.auto_respond = 1'b1;
    serve(tag);
    csr_write(CSR_AGE_TICK, shadow_age_tick);
    drain(1000, "aging stopped");
    reissue_rate();
    check_counters("reissue");
  endtask

  // Sixteen slots of slice 3 fall due on one tick with their context cached. Both reissue engine entries must
  // work, which gives one reissue every four cycles on average.
  task automatic reissue_rate();
    logic [19:0]     dest;
    logic [15:0]     tags[$];
    transmit_t       word;
    int              start_count;
    int              waited;
    longint unsigned first_cycle;
    longint unsigned span;
    $display("cycle %0d: reissue rate", cycle);
    dest = dest_of(3, 62, 1);
    memory_store.provide(dest, 20, 24'h00_0300);
    warm_one(dest, "reissue rate");

    // Issue 16 requests with aging stopped and limit 1, then start aging
    csr_write(CSR_AGE_TICK, 32'd0);
    csr_write(CSR_LIMITS, {26'd0, shadow_limits[5:4], 4'd1});
    fabric.auto_respond = 1'b0;
    for (int index = 0; index < 16; index++) tags.push_back(host.send(dest));
    foreach (tags[index]) await_issue(tags[index], 1, word);
    start_count = model.reissues[3];
    csr_write(CSR_AGE_TICK, 32'd64);

    // Time the 16 reissues from the first
    waited = 0;
    while (model.reissues[3] == start_count && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    first_cycle = cycle;
    while (model.reissues[3] < start_count + 16 && waited < 800) begin
      @(posedge clk);
      waited++;
    end
    span = cycle - first_cycle;
    if (model.reissues[3] < start_count + 16) begin
      fail($sformatf("reissue rate: %0d of 16 reissues within %0d cycles", model.reissues[3] - start_count, waited));
    end else if (span > 16 * 4 + 8) begin
      fail($sformatf("reissue rate: 16 reissues of slice 3 took %0d cycles", span));
    end
    $display("cycle %0d: reissue rate: 16 reissues in %0d cycles", cycle, span);

    // Answer every request and restore the aging
    csr_write(CSR_AGE_TICK, shadow_age_tick);
    csr_write(CSR_LIMITS, shadow_limits);
    foreach (tags[index]) reply(tags[index], index);
    fabric.auto_respond = 1'b1;
    foreach (tags[index]) serve(tags[index]);
    drain(1000, "reissue rate");
  endtask

  // Resend every request in a list in order and return the one that issued, or 0
  task automatic resend_round(logic [19:0] dest, logic [15:0] round_tags[$], output logic [15:0] issued_tag);
    int issues_before[$];
    int completions_before[$];
    int outcome;
    issued_tag = 16'd0;
    foreach (round_tags[index]) begin
      issues_before.push_back(fabric.issues(round_tags[index]));
      completions_before.push_back(host.completions(round_tags[index]));
      void'(host.send(dest, 4'h1, 0, round_tags[index]));
    end
    foreach (round_tags[index]) begin
      await_outcome(round_tags[index], issues_before[index], completions_before[index], outcome);
      if (outcome == OUTCOME_ISSUED) begin
        if (issued_tag != 16'd0) fail("two refused requests issued with one credit");
        if (index != 0) fail($sformatf("resend round issued position %0d, not the oldest", index));
        issued_tag = round_tags[index];
      end
    end
  endtask

  task automatic test_retry();
    logic [19:0] dest;
    logic [15:0] tags[$];
    logic [15:0] held;
    transmit_t   word;
    completion_t done;
    watchdog = patience(30000);
    configure(RESET_AGE_TICK, 8, 2, TABLE_BASE);
    fabric.auto_respond = 1'b0;
    host.auto_resend = 1'b0;

    // No credit: RETRY, then a credit returns between two refusals so that the second finds only the flag
    $display("cycle %0d: refusal and resend", cycle);
    dest = dest_of(1, 12, 3);
    memory_store.provide(dest, 1, 24'h000010);
    held = host.send(dest);
    await_issue(held, 1, word);
    begin
      longint unsigned start;
      start = cycle + 4;
      tags.push_back(host.send(dest, 4'h1, start));
      tags.push_back(host.send(dest, 4'h1, start + 1));
      fabric.respond(fabric.answer(word), start + 2);
      answered_of[held] = 1;
      tags.push_back(host.send(dest, 4'h1, start + 4));
    end
    foreach (tags[index]) await_completion(tags[index], 1, done);
    foreach (tags[index]) expect_status(tags[index], STATUS_RETRY, "request behind a refusal");
    await_completion(held, 1, done);

    // Resend in order, oldest with resend set, and return one credit per round
    while (tags.size() > 0) begin
      logic [15:0] issued_tag;
      resend_round(dest, tags, issued_tag);
      if (issued_tag == 16'd0) break;
      void'(tags.pop_front());
      serve(issued_tag);
    end
    drain(1000, "refusal and resend");

    // A and B refused, then resent together without waiting for outcomes
    $display("cycle %0d: resends without waiting", cycle);
    dest = dest_of(2, 13, 4);
    memory_store.provide(dest, 1, 24'hFFFFFF);
    begin
      logic [15:0] first;
      logic [15:0] second;
      logic [15:0] outstanding;
      transmit_t   word_first;
      int          seen;

      // One credit: A is issued and B refused again
      outstanding = host.send(dest);
      await_issue(outstanding, 1, word);
      first = host.send(dest);
      second = host.send(dest);
      await_completion(second, 1, done);
      expect_status(first, STATUS_RETRY, "A without credit");
      expect_status(second, STATUS_RETRY, "B without credit");
      serve(outstanding);
      void'(host.send(dest, 4'h1, 0, first));
      void'(host.send(dest, 4'h1, 0, second));
      await_completion(second, 2, done);
      expect_status(second, STATUS_RETRY, "resent B with the credit taken by A");
      if (fabric.issues(first) != 1) fail("resent A was not issued");
      word_first = fabric.tx_of[first];
      serve(first);
      void'(host.send(dest, 4'h1, 0, second));
      await_issue(second, 1, word);
      if (word.seq !== word_first.seq + 24'd1) fail("resent B did not follow resent A");
      serve(second);

      // No credit: both resends refused, then a credit returns just before the next resends
      outstanding = host.send(dest);
      await_issue(outstanding, 1, word);
      first = host.send(dest);
      second = host.send(dest);
      await_completion(second, 1, done);
      expect_status(first, STATUS_RETRY, "A without credit");
      expect_status(second, STATUS_RETRY, "B without credit");
      void'(host.send(dest, 4'h1, 0, first));
      void'(host.send(dest, 4'h1, 0, second));
      await_completion(second, 2, done);
      expect_status(first, STATUS_RETRY, "resent A without credit");
      expect_status(second, STATUS_RETRY, "resent B behind A");
      seen = host.completions(outstanding);
      fabric.respond(fabric.answer(word), cycle);
      answered_of[outstanding] = 1;
      await_completion(outstanding, seen + 1, done);
      void'(host.send(dest, 4'h1, cycle + 2, first));
      void'(host.send(dest, 4'h1, cycle + 2, second));
      await_completion(second, 3, done);
      expect_status(second, STATUS_RETRY, "resent B with the credit taken by A");
      await_issue(first, 1, word_first);
      serve(first);
      void'(host.send(dest, 4'h1, 0, second));
      await_issue(second, 1, word);
      if (word.seq !== word_first.seq + 24'd1) fail("resent B did not follow resent A");
      serve(second);
    end

    // Two credits: A and B resent together are issued in order
    dest = dest_of(3, 14, 5);
    memory_store.provide(dest, 2, 24'h123456);
    begin
      logic [15:0] holders[2];
      logic [15:0] first;
      logic [15:0] second;
      transmit_t   word_first;
      holders[0] = host.send(dest);
      holders[1] = host.send(dest);
      first = host.send(dest);
      second = host.send(dest);
      await_completion(second, 1, done);
      expect_status(first, STATUS_RETRY, "A without credit");
      expect_status(second, STATUS_RETRY, "B without credit");
      serve(holders[0]);
      serve(holders[1]);
      void'(host.send(dest, 4'h1, 0, first));
      void'(host.send(dest, 4'h1, 0, second));
      await_issue(second, 1, word);
      word_first = fabric.tx_of[first];
      if (word.seq !== word_first.seq + 24'd1) fail("resent A and B left out of order");
      serve(first);
      serve(second);
    end
    drain(1000, "resends without waiting");

    // MC-1: a new request must not overtake a refused one; the host agent resends by itself from here
    $display("cycle %0d: new request behind a refused one (MC-1)", cycle);
    host.auto_resend = 1'b1;
    host.resend_delay = 0;
    for (int round = 0; round < 3; round++) begin
      logic [15:0]     a;
      logic [15:0]     b;
      logic [15:0]     c;
      logic [15:0]     e;
      transmit_t       words[4];
      longint unsigned b_resent;
      dest = dest_of(round, 15 + round, 6);
      memory_store.provide(dest, 1, 24'h00FFFE + 24'(round));

      // A misses and takes the credit after the fill, B and C are refused
      a = host.send(dest);
      b = host.send(dest);
      c = host.send(dest);
      await_issue(a, 1, words[0]);
      fabric.respond(fabric.answer(words[0]), cycle + longint'(round));
      answered_of[a] = 1;
      await_completion(b, 1, done);
      expect_status(b, STATUS_RETRY, "MC-1 B behind A");
      b_resent = cycle;
      if (host.completions(c) != 0) fail("MC-1: the completion of C came before B could be resent");

      // B is resent by the agent with resend set, C gets RETRY and waits behind B
      await_completion(c, 1, done);
      expect_status(c, STATUS_RETRY, "MC-1 C behind B");
      await_issue(b, 1, words[1]);
      $display("cycle %0d: MC-1 round %0d: B resent at cycle %0d, issued at %0d", cycle, round, b_resent,
               fabric.tx_cycle_of[b]);
      wait_cycles(10 + 5 * round);
      reply(b);

      // E is sent once B has completed and must wait for C
      await_completion(b, host.completions(b) + 1, done);
      e = host.send(dest);
      serve(c);
      serve(e);
      words[2] = fabric.tx_of[c];
      words[3] = fabric.tx_of[e];
      for (int index = 1; index < 4; index++) begin
        if (words[index].seq !== words[index - 1].seq + 24'd1) begin
          fail($sformatf("MC-1 round %0d: issue order is not A, B, C, E (seq %06h %06h %06h %06h)", round,
                         words[0].seq, words[1].seq, words[2].seq, words[3].seq));
          break;
        end
      end
    end
    fabric.auto_respond = 1'b1;
    host.resend_delay = 4;
    drain(1000, "MC-1");
    check_counters("retry");
  endtask

  task automatic test_axi_errors();
    logic [19:0] dest;
    logic [15:0] tags[$];
    logic [15:0] tag;
    transmit_t   word;
    completion_t done;
    watchdog = patience(30000);
    configure(64, 2, 3, TABLE_BASE);
    memory.read_latency_min = 10;
    memory.read_latency_max = 30;

    // Fetch errors: held requests complete FILL_ERROR in order
    $display("cycle %0d: fetch errors", cycle);
    for (int kind = 0; kind < 2; kind++) begin
      dest = dest_of(kind, 44, 2);
      memory.read_error[dest] = (kind == 0) ? 2'b10 : 2'b11;
      tags.delete();
      for (int index = 0; index < 3; index++) tags.push_back(host.send(dest));
      foreach (tags[index]) await_completion(tags[index], 1, done);
      foreach (tags[index]) expect_status(tags[index], STATUS_FILL_ERROR, "request held for a failed fetch");
      void'(host.send(dest));
      drain(1000, "after a fetch error");
    end

    // A response held for a failing fetch is dropped and recovered by the reissue. Aging is stopped until the
    // response has been held, because a slot that falls due uncached refetches, and the error would then fall on
    // that refetch and complete the request FILL_ERROR.
    $display("cycle %0d: response held for a failing fetch", cycle);
    dest = dest_of(2, 45, 1);
    csr_write(CSR_AGE_TICK, 32'd0);
    fabric.auto_respond = 1'b0;
    tag = host.send(dest);
    await_issue(tag, 1, word);
    tags.delete();
    for (int other = 2; other <= 5; other++) tags.push_back(host.send(dest_of(2, 45, other)));

    // Wait until the evicting fetches have filled, since a response that finds every way pinned is dropped at once.
    // Their own responses wait, so that no miss of theirs takes a way first.
    foreach (tags[index]) begin
      transmit_t evicting;
      await_issue(tags[index], 1, evicting);
    end
    if (!memory_store.written_last.exists(dest)) fail($sformatf("held response set-up: dest %05h not evicted", dest));

    // Send the response and check that it was held, which its own fetch of the context shows
    begin
      int fetches_before;
      int waited;
      fetches_before = memory.fetches_of[dest];
      memory.read_error[dest] = 2'b10;
      fabric.respond(fabric.answer(word), cycle);
      waited = 0;
      while (memory.fetches_of[dest] == fetches_before && waited < patience(300)) begin
        @(posedge clk);
        waited++;
      end
      if (memory.fetches_of[dest] == fetches_before) begin
        fail($sformatf("response to dest %05h was not held: no fetch within %0d cycles", dest, waited));
        memory.read_error.delete(dest);
      end
    end
    fabric.auto_respond = 1'b1;
    foreach (tags[index]) reply(tags[index], 3);
    csr_write(CSR_AGE_TICK, shadow_age_tick);
    await_completion(tag, 1, done, 2000);
    expect_status(tag, STATUS_OK, "request whose response met a fetch error");
    drain(1000, "held response");

    // Write-back error: the context in memory is lost
    $display("cycle %0d: write-back error", cycle);
    dest = dest_of(3, 46, 1);
    warm_one(dest, "write-back error set-up");
    memory.write_error[dest] = 2'b10;
    for (int other = 2; other <= 5; other++) void'(host.send(dest_of(3, 46, other)));
    drain(1000, "eviction with write-back error");
    void'(host.send(dest));
    drain(1000, "refetch after write-back error");

    // Fetch held until the write-back of the same context has its B
    $display("cycle %0d: read after write", cycle);
    for (int round = 0; round < 3; round++) begin
      dest = dest_of(1, 47 + round, 1);
      warm_one(dest, "read-after-write set-up");
      memory.write_latency_of[dest] = 150;
      for (int other = 2; other <= 5; other++) void'(host.send(dest_of(1, 47 + round, other)));
      void'(host.send(dest, 4'h1, cycle + 6 + longint'(round)));
      drain(2000, "read after write");
      memory.write_latency_of.delete(dest);
    end
    // Write table full: B responses held back with more than 16 write-backs due
    $display("cycle %0d: write table full", cycle);
    begin
      logic [19:0] dests[$];
      logic [19:0] bystanders[$];
      logic [15:0] probes[$];
      int          writebacks_before;
      for (int set = 0; set < 20; set++) begin
        for (int tag = 1; tag <= 4; tag++) dests.push_back(dest_of(set % 3, 180 + set, tag));
      end
      for (int set = 0; set < 8; set++) bystanders.push_back(dest_of(3, 180 + set, 1));
      warm(dests, "write table set-up");
      warm(bystanders, "write table set-up");
      writebacks_before = memory.writeback_count;
      memory.writes_open_most = 0;
      memory.hold_writes = 1'b1;
      for (int set = 0; set < 20; set++) void'(host.send(dest_of(set % 3, 180 + set, 5)));
      wait_cycles(300);
      $display("cycle %0d: %0d write-backs open with B held", cycle, memory.writes_open);
      if (memory.writes_open != 16) begin
        fail($sformatf("%0d write-backs open with B held and 20 due, the write table holds 16", memory.writes_open));
      end

      // Another slice runs on meanwhile
      foreach (bystanders[index]) probes.push_back(host.send(bystanders[index]));
      foreach (probes[index]) begin
        completion_t done;
        await_completion(probes[index], 1, done, 300);
      end
      memory.hold_writes = 1'b0;
      drain(3000, "write table full");
      if (memory.writeback_count - writebacks_before != 20) begin
        fail($sformatf("%0d write-backs for 20 evictions of dirty contexts", memory.writeback_count - writebacks_before));
      end
      if (memory.writes_open_most > 16) fail($sformatf("%0d write-backs open at once", memory.writes_open_most));
      warm(dests, "refetch after the full write table");
    end

    // Fetches held behind sixteen open write-backs, with the B transfers released one at a time in random order
    $display("cycle %0d: fetches behind sixteen open write-backs", cycle);
    begin
      logic [19:0] dests[$];
      logic [19:0] victims[$];
      int          fetched_before[logic [19:0]];
      int          open;
      for (int set = 0; set < 16; set++) begin
        for (int tag = 1; tag <= 4; tag++) dests.push_back(dest_of(set % 4, 216 + set, tag));
      end
      warm(dests, "held write-back set-up");
      memory.hold_writes = 1'b1;
      memory.reorder = 1'b1;
      memory.write_latency_min = 100000;
      memory.write_latency_max = 100000;
      for (int set = 0; set < 16; set++) void'(host.send(dest_of(set % 4, 216 + set, 5)));
      for (int round = 0; round < 4; round++) begin
        int waited;
        waited = 0;
        while (memory.writes_open < 16 && waited < 600) begin
          @(posedge clk);
          waited++;
        end
        if (memory.writes_open != 16) begin
          fail($sformatf("round %0d: %0d write-backs open with B held, expected 16", round, memory.writes_open));
        end

        // Send a request to every destination whose write-back is open. Rounds 1 and 3 send them 10 cycles apart in
        // the order in which the B transfers will be released, by write ID, so that every fetch waits at the head of
        // the fetch queue for its own B. Round 1 goes down from ID 15, and round 3 takes IDs 0, 1, 4, 5 and so on
        // before 2, 3, 6, 7, so that an ID freed by another ID's B is taken again before its own B.
        victims.delete();
        if (round % 2 == 1) begin
          for (int step = 0; step < 16; step++) begin
            logic [3:0] id;
            id = (round == 1) ? 4'(15 - step) : {step[2:1], step[3], step[0]};
            foreach (memory.writes[index]) begin
              if (memory.writes[index].id == id) victims.push_back(memory.writes[index].dest);
            end
          end
          if (victims.size() != 16) begin
            fail($sformatf("round %0d: %0d write IDs open, expected 16", round, victims.size()));
          end
        end else begin
          foreach (memory.writes_pending[pending]) if (memory.writes_pending[pending] > 0) victims.push_back(pending);
        end
        fetched_before.delete();
        foreach (victims[index]) begin
          fetched_before[victims[index]] = memory.fetches_of.exists(victims[index]) ? memory.fetches_of[victims[index]]
                                           : 0;
          void'(host.send(victims[index]));
          if (round % 2 == 1) wait_cycles(10);
        end
        wait_cycles(150);
        foreach (victims[index]) begin
          if (memory.fetches_of.exists(victims[index]) && memory.fetches_of[victims[index]] != fetched_before[victims[index]]) begin
            fail($sformatf("round %0d: dest %05h fetched before the B of its write-back", round, victims[index]));
          end
        end

        // Release their B transfers one at a time, then expect every fetch
        if (round % 2 == 0) memory.make_writes_due();
        for (int release_index = 0; release_index < 16; release_index++) begin
          int responses_before;
          responses_before = memory.write_response_count;
          if (round % 2 == 1) begin
            foreach (memory.writes[index]) begin
              if (memory.writes[index].dest == victims[release_index]) memory.writes[index].due = cycle;
            end
          end
          memory.writes_to_release = 1;
          waited = 0;
          while (memory.write_response_count == responses_before && waited < 100) begin
            @(posedge clk);
            waited++;
          end
          if (memory.write_response_count == responses_before) begin
            fail($sformatf("round %0d: write response %0d was not taken", round, release_index));
            break;
          end
          if (!fetched_before.exists(memory.last_write_response_dest)) begin
            fail($sformatf("round %0d: B for dest %05h, whose write-back was not open", round,
                           memory.last_write_response_dest));
          end
          wait_cycles(8 + release_index % 5);
        end
        waited = 0;
        do begin
          open = 0;
          foreach (victims[index]) begin
            if ((memory.fetches_of.exists(victims[index]) ? memory.fetches_of[victims[index]] : 0)
                == fetched_before[victims[index]]) open++;
          end
          @(posedge clk);
          waited++;
        end while (open > 0 && waited < 400);
        if (open > 0) fail($sformatf("round %0d: %0d destinations not fetched after their B", round, open));
        $display("cycle %0d: round %0d, 16 B transfers released, %0d write-backs open", cycle, round,
                 memory.writes_open);
      end

      // Walk the write IDs. With one ID free, request the destination of one open write-back at a time, lowest ID
      // first, so that its fetch is alone at the head of the queue. The fetch must wait there until that B is
      // released 60 cycles later, while the request's own eviction takes the free ID.
      begin
        bit tested[16];
        int walked;
        int chosen;
        int highest;
        highest = -1;
        foreach (memory.writes[index]) begin
          if (highest < 0 || memory.writes[index].id > memory.writes[highest].id) highest = index;
        end
        if (highest >= 0) release_write(memory.writes[highest].dest, "write ID walk");
        walked = 0;
        for (int step = 0; step < 20 && walked < 16; step++) begin
          logic [19:0] victim;
          logic [3:0]  id;
          int          fetches_before;
          chosen = -1;
          foreach (memory.writes[index]) begin
            if (!tested[memory.writes[index].id]
                && (chosen < 0 || memory.writes[index].id < memory.writes[chosen].id)) chosen = index;
          end
          if (chosen < 0) break;
          victim = memory.writes[chosen].dest;
          id = memory.writes[chosen].id;
          fetches_before = memory.fetches_of.exists(victim) ? memory.fetches_of[victim] : 0;
          void'(host.send(victim));
          wait_cycles(60);
          if ((memory.fetches_of.exists(victim) ? memory.fetches_of[victim] : 0) != fetches_before) begin
            fail($sformatf("write ID walk: dest %05h fetched before the B of its write-back on ID %0d", victim, id));
          end
          release_write(victim, "write ID walk");
          await_fetch(victim, fetches_before, "write ID walk", 200);
          tested[id] = 1'b1;
          walked++;
        end
        $display("cycle %0d: write ID walk, %0d of 16 IDs held a fetch until their B", cycle, walked);
      end
      memory.write_latency_min = 6;
      memory.write_latency_max = 6;
      memory.make_writes_due();
      memory.hold_writes = 1'b0;
      memory.reorder = 1'b0;
      drain(3000, "fetches behind open write-backs");
    end

    // An MSHR that ended in ERROR, allocated again with a good fill. Aging is slowed because 48 requests on one
    // slice hold their responses in the south queue for longer than two age ticks.
    $display("cycle %0d: MSHRs reused after fetch errors", cycle);
    csr_write(CSR_AGE_TICK, 32'd2048);
    memory.read_latency_min = 30;
    memory.read_latency_max = 60;
    for (int slice = 0; slice < 4; slice += 2) begin
      logic [15:0] failed[8][$];
      logic [15:0] good[$];
      int          fetches_before[8];
      for (int mshr = 0; mshr < 8; mshr++) begin
        dest = dest_of(slice, 100 + mshr, 3);
        memory.read_error[dest] = (mshr % 2 == 0) ? 2'b10 : 2'b11;
        fetches_before[mshr] = memory.fetches_of.exists(dest) ? memory.fetches_of[dest] : 0;
        for (int index = 0; index < 2; index++) failed[mshr].push_back(host.send(dest));
      end
      for (int mshr = 0; mshr < 8; mshr++) begin
        foreach (failed[mshr][index]) await_completion(failed[mshr][index], 1, done, 2000);
        expect_fill_errors(dest_of(slice, 100 + mshr, 3), failed[mshr], fetches_before[mshr],
                           "request held for a failed fetch");
      end
      for (int round = 0; round < 2; round++) begin
        for (int mshr = 0; mshr < 8; mshr++) begin
          dest = dest_of(slice, 100 + mshr, round == 0 ? 4 : 3);
          for (int index = 0; index < 3; index++) good.push_back(host.send(dest));
        end
      end
      drain(4000, "MSHRs reused after fetch errors");
      foreach (good[index]) expect_status(good[index], STATUS_OK, "request after a good fill of a reused MSHR");
    end
    memory.read_latency_min = 10;
    memory.read_latency_max = 30;
    csr_write(CSR_AGE_TICK, shadow_age_tick);

    // A stream every 8 cycles to one destination whose first fetch fails, at read latency 1. A request that reaches
    // the slice after the failed R transfer waits until the held requests have been replayed and then fetches
    // again, so only the requests taken up to 16 cycles after that transfer may complete FILL_ERROR.
    $display("cycle %0d: stream behind a failed fetch", cycle);
    begin
      logic [15:0]     stream[$];
      longint unsigned failed_fill;
      longint unsigned last_error;
      int              fetches_before;
      int              errors;
      int              late;
      dest = dest_of(2, 64, 5);
      memory.read_latency_min = 0;
      memory.read_latency_max = 0;
      memory.read_error[dest] = 2'b10;
      fetches_before = memory.fetches_of.exists(dest) ? memory.fetches_of[dest] : 0;
      for (int index = 0; index < 32; index++) stream.push_back(host.send(dest, 4'h1, cycle + 8 * index));
      await_fill(dest, model.fill_count(dest), "stream behind a failed fetch", failed_fill);
      drain(3000, "stream behind a failed fetch");
      errors = 0;
      late = 0;
      last_error = 0;
      foreach (stream[index]) begin
        logic [3:0] status;
        status = host.completion_of.exists(stream[index]) ? host.completion_of[stream[index]].status : 4'hF;
        if (status === STATUS_FILL_ERROR) begin
          errors++;
          last_error = host.accept_cycle_of[stream[index]];
        end
        if (host.accept_cycle_of[stream[index]] >= failed_fill + 16 && status !== STATUS_OK) late++;
      end
      $display("cycle %0d: stream behind a failed fetch: R transfer at cycle %0d, %0d of 32 FILL_ERROR%s, %0d fetches",
               cycle, failed_fill, errors, (errors > 0) ? $sformatf(" (the last taken at cycle %0d)", last_error) : "",
               memory.fetches_of[dest] - fetches_before);
      if (late > 0) begin
        fail($sformatf("stream behind a failed fetch: %0d requests taken 16 cycles or more after the R transfer %s",
                       late, "did not complete OK"));
      end
      if (memory.fetches_of[dest] - fetches_before != 2) begin
        fail($sformatf("stream behind a failed fetch: dest %05h fetched %0d times, expected twice", dest,
                       memory.fetches_of[dest] - fetches_before));
      end
      memory.read_latency_min = 10;
      memory.read_latency_max = 30;
    end

    // Due slots whose refetch fails
    refetch_failures();
    check_counters("axi_errors");
  endtask

  // Release the held B of one write-back and wait for its transfer
  task automatic release_write(logic [19:0] dest, string where);
    int responses_before;
    int waited;
    responses_before = memory.write_response_count;
    foreach (memory.writes[index]) if (memory.writes[index].dest == dest) memory.writes[index].due = cycle;
    memory.writes_to_release = 1;
    waited = 0;
    while (memory.write_response_count == responses_before && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (memory.write_response_count == responses_before) fail($sformatf("%s: B for dest %05h not taken", where, dest));
  endtask

  // Evict a destination with rounds of four answered requests to other tags of its set
  int evictor_tag = 100;

  task automatic evict(logic [19:0] dest, string where);
    for (int round = 0; round < 3 && !memory_store.written_last.exists(dest); round++) begin
      logic [15:0] tags[$];
      completion_t done;
      for (int index = 0; index < 4; index++) tags.push_back(host.send(dest_of(slice_of(dest), set_of(dest),
                                                                                evictor_tag++)));
      foreach (tags[index]) await_completion(tags[index], 1, done);
    end
    if (!memory_store.written_last.exists(dest)) fail($sformatf("%s: dest %05h was not evicted", where, dest));
  endtask

  // Wait for the FILL_ERROR of issued requests whose slots fell due uncached, with every fetch of their destination
  // failing. Without them the slots refetch for ever, so the wait is bounded; the error is then taken away and the
  // slots are left to time out, and 0 is returned.
  task automatic await_slot_errors(logic [19:0] dest, logic [15:0] tags[$], string where, output bit passed);
    int waited;
    int open;
    int fetches_before;
    fetches_before = memory.fetches_of[dest];
    waited = 0;
    do begin
      open = 0;
      foreach (tags[index]) if (host.completions(tags[index]) == 0) open++;
      @(posedge clk);
      waited++;
    end while (open > 0 && waited < patience(3000));
    passed = (open == 0);
    if (!passed) begin
      fail({$sformatf("%s: %0d of %0d due slots of dest %05h have no completion %0d cycles after aging resumed, ", where,
                      open, tags.size(), dest, waited),
            $sformatf("with %0d failed refetches; a due slot whose refetch fails must complete FILL_ERROR",
                      memory.fetches_of[dest] - fetches_before)});
      memory.read_error_always.delete(dest);
      foreach (tags[index]) begin
        completion_t done;
        await_completion(tags[index], 1, done, 4000);
      end
      return;
    end
    foreach (tags[index]) begin
      transmit_t last;
      last = fabric.tx_of[tags[index]];
      expect_status(tags[index], STATUS_FILL_ERROR, {where, ", due slot whose refetch failed"});
      if (host.completion_of[tags[index]].seq !== last.seq) begin
        fail($sformatf("%s: FILL_ERROR of host_tag %04h has seq %06h, its last issue had %06h", where, tags[index],
                       host.completion_of[tags[index]].seq, last.seq));
      end
      if (index > 0 && host.completion_cycle_of[tags[index]] < host.completion_cycle_of[tags[index - 1]]) begin
        fail($sformatf("%s: slot %03h completed before slot %03h", where, fabric.tx_of[tags[index]].slot_id,
                       fabric.tx_of[tags[index - 1]].slot_id));
      end
    end
    $display("cycle %0d: %s: %0d due slots completed FILL_ERROR after %0d failed refetches", cycle, where,
             tags.size(), memory.fetches_of[dest] - fetches_before);
  endtask

  task automatic refetch_failures();
    logic [19:0] dest;
    logic [15:0] tags[$];
    logic [15:0] tag;
    logic [15:0] probe;
    transmit_t   word;
    completion_t done;
    context_t    stored;
    bit          passed;
    int          lowest;

    // Three requests issued with aging stopped, so that their slots fall due on one tick, then lost and evicted
    $display("cycle %0d: due slots whose refetch fails", cycle);
    dest = dest_of(1, 60, 1);
    memory_store.provide(dest, 3, 24'h3F_FFFE);
    csr_write(CSR_AGE_TICK, 32'd0);
    for (int index = 0; index < 3; index++) begin
      tags.push_back(host.send(dest));
      fabric.lose[tags[index]] = 100;
    end
    foreach (tags[index]) await_issue(tags[index], 1, word);
    memory.read_error_always[dest] = 2'b10;
    evict(dest, "refetch failure set-up");
    csr_write(CSR_AGE_TICK, shadow_age_tick);
    await_slot_errors(dest, tags, "slots due with retry count 0", passed);
    if (!passed) begin
      drain(4000, "due slots left to time out");
      return;
    end

    // The freed slots are given out again, lowest first
    lowest = 256;
    foreach (tags[index]) begin
      if (int'(fabric.tx_of[tags[index]].slot_id[7:0]) < lowest) lowest = int'(fabric.tx_of[tags[index]].slot_id[7:0]);
    end
    tag = host.send(dest_of(1, 62, 1));
    await_issue(tag, 1, word);
    if (int'(word.slot_id[7:0]) != lowest) begin
      fail($sformatf("request after the FILL_ERROR of due slots took slot %03h, the lowest freed slot is %0d",
                     word.slot_id, lowest));
    end
    drain(1000, "slot reuse after a failed refetch");

    // The credits stay taken: with the error gone and the context not rewritten, the next request finds none
    memory.read_error_always.delete(dest);
    stored = memory_store.peek(dest);
    if (stored.credits != 8'd0) begin
      fail($sformatf("dest %05h holds %0d credits in memory, expected 0", dest, stored.credits));
    end
    host.auto_resend = 1'b0;
    probe = host.send(dest);
    await_completion(probe, 1, done);
    expect_status(probe, STATUS_RETRY, "request after due slots failed their refetch");
    evict(dest, "write-back after the refetch failure");
    drain(1000, "write-back after the refetch failure");
    stored = memory_store.peek(dest);
    if (stored.credits != 8'd0 || stored.flags != 8'd1) begin
      fail($sformatf("write-back of dest %05h after the refetch failure holds %s, expected 0 credits and refused",
                     dest, context_text(stored)));
    end

    // Software rewrites the context, then the refused request and a new one are served
    memory_store.provide(dest, 3, stored.next_seq);
    model.rewritten(dest);
    void'(host.send(dest, 4'h1, 0, probe));
    tag = host.send(dest);
    serve(probe);
    serve(tag);
    expect_status(probe, STATUS_OK, "resent request after the context was rewritten");
    expect_status(tag, STATUS_OK, "request after the context was rewritten");
    host.auto_resend = 1'b1;
    drain(1000, "rewritten context");

    // A slot whose retry count has reached the limit completes FILL_ERROR and not TIMEOUT
    dest = dest_of(1, 61, 1);
    memory_store.provide(dest, 2, 24'h00_0100);
    tags.delete();
    tags.push_back(host.send(dest));
    fabric.lose[tags[0]] = 100;
    await_issue(tags[0], 1 + shadow_limits[5:4], word, 4 * (shadow_limits[3:0] + 1) * shadow_age_tick);
    csr_write(CSR_AGE_TICK, 32'd0);
    memory.read_error_always[dest] = 2'b11;
    evict(dest, "refetch failure at the retry limit");
    csr_write(CSR_AGE_TICK, shadow_age_tick);
    await_slot_errors(dest, tags, "slot due at the retry limit", passed);
    memory.read_error_always.delete(dest);
    drain(2000, "refetch failure at the retry limit");
  endtask

  // Reset in the middle of traffic and of an AXI4-Lite transfer, at a phase that moves each round
  task automatic reset_round(bit core, bit csr_domain, int round, bit long_reset);
    logic [31:0] value;
    logic [1:0]  resp;
    logic [15:0] tag;
    real         offset_ns;
    real         length_ns;
    int          aclk_before;
    int          handshakes_before;
    value = 32'h100 + 32'(round);
    offset_ns = (0.43 + 0.61 * round) * period_ns;
    length_ns = long_reset ? 300.0 * period_ns : 4.0 * period_ns;
    traffic_on = 1'b1;
    fork
      traffic();
      begin
        wait_cycles(60 + round % 7);
        @(posedge s_axil_aclk);
        fork
          begin
            if (round % 2 == 0) csr.write(CSR_AGE_TICK, value, 4'hF, round % 3, resp);
            else csr.read(CSR_LIMITS, value, resp);
          end
          begin
            #(offset_ns);
            aclk_before = aclk_edges;
            handshakes_before = int'(request_handshakes);
            reissues_before = model.reissues[0] + model.reissues[1] + model.reissues[2] + model.reissues[3];
            pulse_reset(core, csr_domain, length_ns, (core && csr_domain && round % 2 == 1)
                        ? ((round % 4 == 1 ? 0.4 : -0.7) * period_ns) : 0.0);
            reissues_seen_in_reset = model.reissues[0] + model.reissues[1] + model.reissues[2] + model.reissues[3]
                                     - reissues_before;
          end
        join
        if (!csr_domain && resp !== 2'b00) fail($sformatf("AXI4-Lite transfer answered %b across a core reset", resp));
        if (!csr_domain && round % 2 == 0) shadow_age_tick = value;
        if (core && !csr_domain && aclk_edges - aclk_before < 1) fail("s_axil_aclk stopped in a core reset");
        if (csr_domain && !core && long_reset && int'(request_handshakes) == handshakes_before) begin
          fail("no request was accepted while the AXI4-Lite domain was in reset");
        end
        traffic_on = 1'b0;
      end
    join

    // Access the AXI4-Lite port in the cycle after C2 of its restart, then check and restore the configuration
    if (csr_domain) begin
      realtime start;

      // Accept the reset retry limit from C1 on, because the core uses it there on the slots still live
      @(posedge s_axil_aclk);
      model.set_retry_limit(test_limits[5:4], RESET_LIMITS[5:4]);
      @(posedge s_axil_aclk);
      csr_checks = 1'b1;
      start = $realtime;
      csr.read(CSR_LIMITS, value, resp);
      if (resp !== 2'b00 || value !== RESET_LIMITS) begin
        fail($sformatf("first read after the AXI4-Lite reset gave %08h (%b)", value, resp));
      end
      if ($realtime - start > 3.5 * 2.0 * period_ns) fail("first AXI4-Lite read after reset was not answered by C5");
      check_configuration("AXI4-Lite reset");
      csr_write(CSR_AGE_TICK, test_age_tick);
      csr_write(CSR_LIMITS, test_limits);
      shadow_age_tick = test_age_tick;
      shadow_limits = test_limits;
    end

    // Send a request in the first cycle after the core reset
    if (core) begin
      tag = host.send(dest_of(round % 4, 222, round));
      wait_ready(300);
    end
    drain(4000, $sformatf("reset round %0d", round));
    model.set_retry_limit(shadow_limits[5:4], shadow_limits[5:4]);

    // Check what each reset cleared and kept
    check_configuration("after reset");
    check_counters($sformatf("reset round %0d", round));
  endtask

  task automatic check_configuration(string where);
    csr_expect(CSR_AGE_TICK, shadow_age_tick, {"AGE_TICK ", where});
    csr_expect(CSR_LIMITS, shadow_limits, {"LIMITS ", where});
    csr_expect(CSR_CTX_BASE_LO, shadow_base_lo, {"CTX_BASE_LO ", where});
    csr_expect(CSR_CTX_BASE_HI, shadow_base_hi, {"CTX_BASE_HI ", where});
  endtask

  task automatic test_reset(bit core, bit csr_domain);
    watchdog = patience(40000);
    test_age_tick = 32'd40;
    test_limits = 32'h13;
    if (!csr_domain) begin
      configure(40, 3, 1, TABLE_BASE);
    end else begin
      csr_write(CSR_AGE_TICK, test_age_tick);
      csr_write(CSR_LIMITS, test_limits);
      shadow_age_tick = test_age_tick;
      shadow_limits = test_limits;
      model.set_retry_limit(1, 1);
    end
    fabric.delay_min = 4;
    fabric.delay_max = 40;
    memory.read_latency_min = 4;
    memory.read_latency_max = 30;
    memory.reorder = 1'b1;
    for (int round = 0; round < 12; round++) begin
      $display("cycle %0d: reset round %0d", cycle, round);
      reset_round(core, csr_domain, round, 1'b0);
    end

    // Core running on its old configuration through a long AXI4-Lite reset, with lost responses
    if (csr_domain && !core) begin
      test_age_tick = 32'd24;
      test_limits = 32'h12;
      csr_write(CSR_AGE_TICK, test_age_tick);
      csr_write(CSR_LIMITS, test_limits);
      shadow_age_tick = test_age_tick;
      shadow_limits = test_limits;
      fabric.drop_percent = 30;
      reissues_before = model.reissues[0] + model.reissues[1] + model.reissues[2] + model.reissues[3];
      reset_round(1'b0, 1'b1, 12, 1'b1);
      fabric.drop_percent = 0;
      if (reissues_seen_in_reset == 0) fail("no reissue while the AXI4-Lite domain was in reset");
    end

    // Counters read during a long core reset return 0. The metal revision's long reset also cuts a held fetch and
    // writes the table base.
    if (core && !csr_domain) begin
`ifdef TCC_METAL_REVISION
      base_guard_core_reset();
`else
      fork
        pulse_reset(1'b1, 1'b0, 60.0 * period_ns);
        begin
          wait_cycles(8);
          read_counters_in_reset();
        end
      join
      wait_ready(300);
      drain(1000, "long core reset");
`endif
    end
`ifdef TCC_METAL_REVISION
    if (csr_domain && !core) base_guard_csr_reset();
`endif
  endtask

  task automatic read_counters_in_reset();
    logic [31:0] data;
    csr_read(CSR_EVENTS, data);
    if (data !== 0) fail("an event counter read during core reset is not 0");
    csr_read(CSR_AXI_ERRORS, data);
    if (data !== 0) fail("AXI_ERRORS read during core reset is not 0");
  endtask

  task automatic test_csr();
    logic [31:0] data;
    logic [11:0] unmapped[$];
    logic [19:0] dests[$];
    logic [15:0] tag;
    transmit_t   word;
    watchdog = patience(30000);

    // Reset values
    $display("cycle %0d: reset values", cycle);
    csr_expect(CSR_ID, RESET_ID, "ID");
    csr_expect(CSR_AGE_TICK, RESET_AGE_TICK, "AGE_TICK reset value");
    csr_expect(CSR_LIMITS, RESET_LIMITS, "LIMITS reset value");
    csr_expect(CSR_CTX_BASE_LO, 32'd0, "CTX_BASE_LO reset value");
    csr_expect(CSR_CTX_BASE_HI, 32'd0, "CTX_BASE_HI reset value");
    csr_expect(CSR_AXI_ERRORS, 32'd0, "AXI_ERRORS reset value");
    for (int slice = 0; slice < 4; slice++) begin
      for (int event_number = 0; event_number < 6; event_number++) begin
        csr_expect(CSR_EVENTS + 12'(32 * slice + 4 * event_number), 32'd0, "event counter reset value");
      end
    end

    // Read and write with every order of AW and W, and byte strobes
    $display("cycle %0d: read and write", cycle);
    csr_write(CSR_AGE_TICK, 32'hFFFF_FFFF, 4'hF, ORDER_TOGETHER);
    csr_expect(CSR_AGE_TICK, 32'h000F_FFFF, "AGE_TICK all ones");
    csr_write(CSR_LIMITS, 32'hFFFF_FFFF, 4'hF, ORDER_AW_FIRST);
    csr_expect(CSR_LIMITS, 32'h0000_003F, "LIMITS all ones");
    csr_write(CSR_CTX_BASE_LO, 32'hFFFF_FFFF, 4'hF, ORDER_W_FIRST);
    csr_expect(CSR_CTX_BASE_LO, 32'hFF80_0000, "CTX_BASE_LO all ones");
    csr_write(CSR_CTX_BASE_HI, 32'hFFFF_FFFF, 4'hF, ORDER_TOGETHER);
    csr_expect(CSR_CTX_BASE_HI, 32'h0000_00FF, "CTX_BASE_HI all ones");
    csr_write(CSR_AGE_TICK, 32'h0001_2345, 4'h1, ORDER_W_FIRST);
    csr_expect(CSR_AGE_TICK, 32'h000F_FF45, "AGE_TICK byte 0");
    csr_write(CSR_AGE_TICK, 32'h0003_0000, 4'h4, ORDER_AW_FIRST);
    csr_expect(CSR_AGE_TICK, 32'h0003_FF45, "AGE_TICK byte 2");
    csr_write(CSR_AGE_TICK, 32'h0000_0000, 4'h0, ORDER_TOGETHER);
    csr_expect(CSR_AGE_TICK, 32'h0003_FF45, "AGE_TICK with wstrb 0");
    csr_write(CSR_CTX_BASE_LO, 32'h0000_0000, 4'h4, ORDER_AW_FIRST);
    csr_expect(CSR_CTX_BASE_LO, 32'hFF00_0000, "CTX_BASE_LO byte 2");
    csr_write(CSR_CTX_BASE_LO, 32'h0080_0000, 4'h4, ORDER_W_FIRST);
    csr_write(CSR_CTX_BASE_LO, 32'h0000_0000, 4'h8, ORDER_TOGETHER);
    csr_expect(CSR_CTX_BASE_LO, 32'h0080_0000, "CTX_BASE_LO byte 3");
    csr_write(CSR_LIMITS, 32'h0000_0017, 4'h1, ORDER_TOGETHER);
    csr_expect(CSR_LIMITS, 32'h0000_0017, "LIMITS byte 0");
    csr_write(CSR_LIMITS | 12'h003, 32'h0000_0025, 4'hF, ORDER_TOGETHER);
    csr_expect(CSR_LIMITS | 12'h002, 32'h0000_0025, "LIMITS through ignored address bits");

    // Unmapped addresses and read-only registers answer SLVERR and keep their value
    $display("cycle %0d: SLVERR", cycle);
    unmapped = '{12'h018, 12'h01C, 12'h0FC, 12'h118, 12'h11C, 12'h138, 12'h17C, 12'h180, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      csr_read(unmapped[index], data, 2'b10);
      if (data !== 32'd0) fail($sformatf("unmapped read of %03h returned %08h", unmapped[index], data));
      csr_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, index % 3, 2'b10);
    end
    csr_write(CSR_ID, 32'h0, 4'hF, ORDER_TOGETHER, 2'b10);
    csr_write(CSR_AXI_ERRORS, 32'hFFFF_FFFF, 4'h0, ORDER_AW_FIRST, 2'b10);
    csr_write(CSR_EVENTS + 12'h064, 32'hFFFF_FFFF, 4'hF, ORDER_W_FIRST, 2'b10);
    csr_expect(CSR_ID, RESET_ID, "ID after a write");
    csr_expect(CSR_AXI_ERRORS, 32'd0, "AXI_ERRORS after a write");
    csr_expect(CSR_EVENTS + 12'h064, 32'd0, "event counter after a write");
    csr_expect(CSR_AGE_TICK, 32'h0003_FF45, "AGE_TICK after the SLVERR writes");

    // A second write offered while the first one waits for bready
    $display("cycle %0d: write behind a held B", cycle);
    begin
      logic [1:0] first_resp;
      logic [1:0] second_resp;
      csr.write_behind_held_b(CSR_AGE_TICK, 32'h0000_0123, CSR_LIMITS, 32'h0000_001A, 6, first_resp, second_resp);
      if (first_resp !== 2'b00 || second_resp !== 2'b00) begin
        fail($sformatf("writes around a held B answered %b and %b", first_resp, second_resp));
      end
      csr.write_behind_held_b(CSR_ID, 32'h0, CSR_AGE_TICK, 32'h0000_0456, 9, first_resp, second_resp);
      if (first_resp !== 2'b10 || second_resp !== 2'b00) begin
        fail($sformatf("SLVERR write and the write behind it answered %b and %b", first_resp, second_resp));
      end
      csr_expect(CSR_AGE_TICK, 32'h0000_0456, "AGE_TICK written behind a held B");
      csr_expect(CSR_LIMITS, 32'h0000_001A, "LIMITS written behind a held B");
    end

    // Events on both clk phases against the model
    $display("cycle %0d: event counters", cycle);
    configure(24, 2, 1, TABLE_BASE);
    for (int slice = 0; slice < 4; slice++) begin
      for (int set = 0; set < 3; set++) dests.push_back(dest_of(slice, 150 + set, slice + set));
    end
    foreach (dests[index]) begin
      void'(host.send(dests[index], 4'h1, cycle + 1 + longint'(index % 2)));
      wait_cycles(9 + index % 2);
    end
    for (int round = 0; round < 40; round++) begin
      void'(host.send(dests[$urandom_range(dests.size() - 1, 0)]));
      wait_cycles($urandom_range(3, 0));
    end
    fabric.drop_percent = 25;
    for (int round = 0; round < 30; round++) begin
      void'(host.send(dests[$urandom_range(dests.size() - 1, 0)]));
      wait_cycles($urandom_range(5, 0));
    end
    fabric.drop_percent = 0;
    fabric.auto_respond = 1'b0;
    tag = host.send(dests[0]);
    await_issue(tag, 1, word);
    fabric.auto_respond = 1'b1;
    for (int index = 0; index < 20; index++) begin
      fabric.respond(fabric.answer(word), cycle + 1 + 2 * index + index % 2);
    end
    drain(3000, "event traffic");
    check_counters("csr");

    // Reissue time against the configured age
    check_reissue_time(dests[5], 20, 3, "reissue timing");
    check_reissue_time(dests[6], 7, 4, "reissue timing");
    drain(1000, "reissue timing");
    check_counters("csr after reissue timing");
`ifdef TCC_METAL_REVISION
    base_guard();
`endif
  endtask

  // Send requests to every slot of the first slices, and check that each slice gives out slots 0 to 255 exactly
  // once. Requests go to the slices in pairs, so that every slot is taken two cycles after the slot below it and the
  // slot that P3 allocates must be kept out of the free slots.
  logic [19:0] slot_dests[4][32];

  task automatic fill_slots(output logic [15:0] tags[$], input string where, input int slices = 4);
    int waited;
    int missing;
    bit used[4][256];
    tags.delete();
    for (int request = 0; request < 8; request++) begin
      for (int entry = 0; entry < 32; entry += 2) begin
        for (int slice = 0; slice < slices; slice++) begin
          tags.push_back(host.send(slot_dests[slice][entry]));
          tags.push_back(host.send(slot_dests[slice][entry + 1]));
        end
      end
    end
    waited = 0;
    do begin
      missing = 0;
      foreach (tags[index]) if (fabric.issues(tags[index]) == 0) missing++;
      wait_cycles(4);
      waited += 4;
    end while (missing > 0 && waited < 4000);
    if (missing > 0) fail($sformatf("%s: %0d of %0d requests not issued", where, missing, tags.size()));
    foreach (tags[index]) begin
      transmit_t word;
      if (fabric.issues(tags[index]) == 0) continue;
      word = fabric.tx_of[tags[index]];
      if (used[word.slot_id[9:8]][word.slot_id[7:0]]) begin
        fail($sformatf("%s: slot %03h given out twice", where, word.slot_id));
      end
      used[word.slot_id[9:8]][word.slot_id[7:0]] = 1'b1;
    end
    for (int slice = 0; slice < slices; slice++) begin
      missing = 0;
      for (int slot = 0; slot < 256; slot++) if (!used[slice][slot]) missing++;
      if (missing > 0) fail($sformatf("%s: %0d slots of slice %0d not given out", where, missing, slice));
    end
    $display("cycle %0d: %s: %0d slots taken", cycle, where, tags.size());
  endtask

  // With every slot taken, a request that has credits must get RETRY
  task automatic probe_full(string where);
    logic [15:0] probes[4];
    completion_t done;
    for (int slice = 0; slice < 4; slice++) probes[slice] = host.send(dest_of(slice, 90, 1));
    for (int slice = 0; slice < 4; slice++) begin
      await_completion(probes[slice], 1, done, 500);
      expect_status(probes[slice], STATUS_RETRY, {where, ", request with every slot taken"});
      if (fabric.issues(probes[slice]) != 0) fail($sformatf("%s: request issued with every slot taken", where));
    end
  endtask

  task automatic test_slots();
    logic [19:0] dests[$];
    logic [15:0] tags[$];
    logic [15:0] evictors[$];
    logic [19:0] evicted[$];
    logic [15:0] failed[$];
    int          evicted_fetches[128];
    completion_t done;
    int          waited;
    int          open;
    watchdog = patience(60000);
    configure(0, 8, 2, TABLE_BASE);
    host.auto_resend = 1'b0;
    for (int slice = 0; slice < 4; slice++) begin
      for (int entry = 0; entry < 32; entry++) begin
        slot_dests[slice][entry] = dest_of(slice, 40 + entry, 2);
        memory_store.provide(slot_dests[slice][entry], 9, (entry == 5) ? 24'hFFFFFD : 24'(entry * 40503 + slice));
        dests.push_back(slot_dests[slice][entry]);
      end
      memory_store.provide(dest_of(slice, 90, 1), 16, 24'(slice * 77));
    end

    // Every slot taken, then a core reset with every slot valid
    warm(dests, "slot warm-up");
    fabric.auto_respond = 1'b0;
    fill_slots(tags, "before the core reset");
    probe_full("before the core reset");
    #(0.4 * period_ns);
    pulse_reset(1'b1, 1'b0, 6.0 * period_ns);
    wait_ready(300);

    // Every slot free again after the reset
    fabric.auto_respond = 1'b1;
    warm(dests, "slot warm-up after the core reset");
    fabric.auto_respond = 1'b0;
    fill_slots(tags, "after the core reset");
    probe_full("after the core reset");

    // Evict every destination, with four misses on each of their sets that all get RETRY
    $display("cycle %0d: evicting 128 destinations with slots outstanding", cycle);
    for (int tag = 3; tag <= 6; tag++) begin
      for (int entry = 0; entry < 32; entry++) begin
        for (int slice = 0; slice < 4; slice++) evictors.push_back(host.send(dest_of(slice, 40 + entry, tag)));
        if (tag == 3) for (int slice = 0; slice < 4; slice++) evicted.push_back(slot_dests[slice][entry]);
      end
    end
    foreach (evictors[index]) await_completion(evictors[index], 1, done, 3000);
    foreach (evictors[index]) expect_status(evictors[index], STATUS_RETRY, "eviction with every slot taken");

    // Age every slot at once: two reissues each through fetches and MSHR waits, then TIMEOUT. The fetches take
    // 150 to 600 cycles, so MSHRs are freed out of order. Failed fetches of other destinations free an MSHR in
    // ERROR every 64 cycles meanwhile, which must mark no slot failed that waits for another MSHR.
    $display("cycle %0d: aging 1024 slots", cycle);
    foreach (evicted[index]) begin
      evicted_fetches[index] = memory.fetches_of.exists(evicted[index]) ? memory.fetches_of[evicted[index]] : 0;
    end
    memory.read_latency_min = 150;
    memory.read_latency_max = 600;
    for (int slice = 0; slice < 4; slice++) begin
      for (int set = 0; set < 2; set++) memory.read_error_always[dest_of(slice, 110 + set, 7)] = 2'b10;
    end
    // Age with limit 2 from here. The slots were filled at limit 8, which sets timer bit 3 of every slot, so that a
    // slot taken as due or failed for that bit alone shows up as an early reissue or a FILL_ERROR.
    shadow_limits = {26'd0, 2'd2, 4'd2};
    csr_write(CSR_LIMITS, shadow_limits);
    csr_write(CSR_AGE_TICK, 32'd8);
    waited = 0;
    do begin
      open = 0;
      foreach (tags[index]) if (host.completions(tags[index]) == 0) open++;
      if (waited % 64 == 0 && open > 0) begin
        for (int slice = 0; slice < 4; slice++) begin
          failed.push_back(host.send(dest_of(slice, 110 + (waited / 64) % 2, 7)));
        end
      end
      wait_cycles(8);
      waited += 8;
    end while (open > 0 && waited < 12000);
    if (open > 0) fail($sformatf("%0d of 1024 requests have no completion %0d cycles into aging", open, waited));
    foreach (tags[index]) expect_status(tags[index], STATUS_TIMEOUT, "request left without a response");
    foreach (failed[index]) await_completion(failed[index], 1, done, 3000);
    foreach (failed[index]) expect_status(failed[index], STATUS_FILL_ERROR, "request to a failing destination");
    for (int slice = 0; slice < 4; slice++) begin
      for (int set = 0; set < 2; set++) memory.read_error_always.delete(dest_of(slice, 110 + set, 7));
    end
    memory.read_latency_min = 6;
    memory.read_latency_max = 6;
    $display("cycle %0d: 1024 slots timed out after %0d cycles, %0d failed fetches meanwhile", cycle, waited,
             failed.size());
    foreach (evicted[index]) begin
      if (!memory.fetches_of.exists(evicted[index]) || memory.fetches_of[evicted[index]] == evicted_fetches[index]) begin
        fail($sformatf("dest %05h was not fetched for the reissue of its slots", evicted[index]));
      end
    end
    csr_write(CSR_AGE_TICK, 32'd0);
    shadow_limits = {26'd0, 2'd2, 4'd8};
    csr_write(CSR_LIMITS, shadow_limits);
    wait_cycles(8);
    check_counters("slot timeouts");

    // Every slot and every credit back: fill again, then answer everything. The fill runs at age limit 3 between
    // the first two ticks of a 600-cycle AGE_TICK, which restarts the tick counter, so no slot may fall due before
    // aging stops again, and a slot whose age counts down wrongly shows up as an early reissue.
    shadow_limits = {26'd0, 2'd2, 4'd3};
    csr_write(CSR_LIMITS, shadow_limits);
    csr_write(CSR_AGE_TICK, 32'd600);
    fill_slots(tags, "after the timeouts");
    csr_write(CSR_AGE_TICK, 32'd0);
    shadow_limits = {26'd0, 2'd2, 4'd8};
    csr_write(CSR_LIMITS, shadow_limits);
    foreach (tags[index]) begin
      if (fabric.issues(tags[index]) != 1) fail($sformatf("host_tag %04h reissued before its third tick", tags[index]));
    end
    foreach (tags[index]) reply(tags[index], index / 2);
    fabric.auto_respond = 1'b1;
    drain(4000, "answers to every slot");
    foreach (tags[index]) expect_status(tags[index], STATUS_OK, "answered request");
    check_counters("slots");

    // A stale response held for a high slot's refetch
    stale_held_response();

    // High slots waiting for one MSHR and for any MSHR
    slot_waits();

    // Slots freed by the operation two cycles ahead
    freed_by_response();
    freed_in_full_table();
    freed_by_timeout();
    timeout_in_full_table(253);
    held_slot_in_full_table(3, 115);
    due_slot_freed_by_response();
    due_slot_in_full_table();
    check_counters("freed slots");

    // The reset pins act directly in scan mode
    scan_reset();
  endtask

  // Slots 0 to 129 of slice 2 taken and slot 130 reissued once, then its context evicted. Its second age-out
  // refetches on MSHR 1 behind a slow fetch on MSHR 0, and the response to its first issue arrives during that fetch
  // and is held. The replay drops the response, so the slot must fall due again when the MSHR is freed. Aging is
  // stopped by then, so nothing else can bring the reissue.
  task automatic stale_held_response();
    logic [15:0]     taken[$];
    logic [15:0]     tag;
    logic [15:0]     slow;
    logic [19:0]     dest;
    logic [19:0]     slow_dest;
    transmit_t       first;
    transmit_t       word;
    int              fetches_before;
    int              fills_before;
    int              waited;
    longint unsigned fill_cycle;
    $display("cycle %0d: stale response held for the refetch of slot 130 of slice 2", cycle);
    fabric.auto_respond = 1'b0;

    // Take slots 0 to 129 at age limit 15 with aging stopped
    shadow_limits = {26'd0, 2'd2, 4'd15};
    csr_write(CSR_LIMITS, shadow_limits);
    for (int index = 0; index < 130; index++) taken.push_back(host.send(slot_dests[2][index / 8]));
    foreach (taken[index]) await_issue(taken[index], 1, word, 1000);

    // Issue slot 130 at age limit 2 and age it out once
    shadow_limits = {26'd0, 2'd2, 4'd2};
    csr_write(CSR_LIMITS, shadow_limits);
    dest = slot_dests[2][17];
    tag = host.send(dest);
    await_issue(tag, 1, first, 500);
    if (first.slot_id !== {2'd2, 8'd130}) begin
      fail($sformatf("host_tag %04h took slot_id %03h, expected 282", tag, first.slot_id));
    end
    csr_write(CSR_AGE_TICK, 32'd32);
    await_issue(tag, 2, word, 200);
    csr_write(CSR_AGE_TICK, 32'd0);

    // Evict its context and start a slow fetch on MSHR 0
    fabric.auto_respond = 1'b1;
    evict(dest, "stale held response");
    fabric.auto_respond = 1'b0;
    memory.read_latency_min = 200;
    memory.read_latency_max = 200;
    slow_dest = dest_of(2, 70, 21);
    fetches_before = memory.fetches_of.exists(slow_dest) ? memory.fetches_of[slow_dest] : 0;
    slow = host.send(slow_dest);
    await_fetch(slow_dest, fetches_before, "slow fetch on MSHR 0", 200);

    // Age slot 130 out again, so that its pass 2 refetches, then stop aging
    fetches_before = memory.fetches_of.exists(dest) ? memory.fetches_of[dest] : 0;
    fills_before = model.fill_count(dest);
    csr_write(CSR_AGE_TICK, 32'd32);
    await_fetch(dest, fetches_before, "refetch for slot 130", 200);
    csr_write(CSR_AGE_TICK, 32'd0);
    memory.read_latency_min = 6;
    memory.read_latency_max = 6;

    // Answer the first issue during the refetch
    if (fabric.issues(tag) != 2) fail($sformatf("host_tag %04h sent %0d times before its refetch, expected 2", tag,
                                                fabric.issues(tag)));
    fabric.respond(fabric.answer(first), cycle + 2);
    await_fill(dest, fills_before, "refetch for slot 130", fill_cycle, 400);
    waited = 0;
    while (fabric.issues(tag) < 3 && waited < patience(200)) begin
      @(posedge clk);
      waited++;
    end
    if (fabric.issues(tag) < 3) begin
      fail($sformatf("slot 282 not reissued within %0d cycles of its refetch's R transfer after a stale held response",
                     cycle - fill_cycle));
    end else begin
      $display("cycle %0d: slot 282 reissued %0d cycles after its refetch's R transfer", cycle,
               fabric.tx_cycle_of[tag] - fill_cycle);
    end

    // Answer every request and restore the limits
    if (fabric.issues(tag) >= 3) reply(tag, 2);
    await_issue(slow, 1, word, 500);
    reply(slow, 2);
    foreach (taken[index]) reply(taken[index], index / 2);
    fabric.auto_respond = 1'b1;
    shadow_limits = {26'd0, 2'd2, 4'd8};
    csr_write(CSR_LIMITS, shadow_limits);
    drain(3000, "stale held response");
    expect_status(tag, STATUS_OK, "slot 282 after a stale held response");
  endtask

  // Slices 0 and 1 full, every slot due at once with retry limit 0, and a few destinations evicted, with their
  // fetches taking 1,300 cycles. On slice 0 the destinations of slots 0 to 7 take every MSHR, so the slots of
  // slot 9's destination wait for any MSHR and must wake on the first free. On slice 1 slots 1, 14, 17 and 30 fetch
  // on MSHRs 0 to 3 and their higher slots wait for them. The fetch of slot 1's destination fails first, which must
  // mark only the slots that wait for MSHR 0.
  task automatic slot_waits();
    int          evicted[2][$];
    logic [19:0] failing;
    logic [15:0] tags[$];
    logic [15:0] evictors[$];
    completion_t done;
    int          waited;
    int          open;
    $display("cycle %0d: high slots waiting for MSHRs", cycle);
    evicted[0] = '{0, 1, 2, 3, 4, 5, 6, 7, 9};
    evicted[1] = '{1, 14, 17, 30};
    configure(0, 2, 0, TABLE_BASE);
    fabric.auto_respond = 1'b0;
    fill_slots(tags, "before the MSHR waits", 2);

    // Evict the chosen destinations with four requests on each of their sets, which all get RETRY
    for (int slice = 0; slice < 2; slice++) begin
      for (int index = 0; index < evicted[slice].size(); index++) begin
        for (int tag = 11; tag <= 14; tag++) begin
          evictors.push_back(host.send(dest_of(slice, 40 + evicted[slice][index], tag)));
        end
      end
    end
    foreach (evictors[index]) await_completion(evictors[index], 1, done, 3000);
    foreach (evictors[index]) expect_status(evictors[index], STATUS_RETRY, "eviction with every slot taken");
    for (int slice = 0; slice < 2; slice++) begin
      for (int index = 0; index < evicted[slice].size(); index++) begin
        if (!memory_store.written_last.exists(slot_dests[slice][evicted[slice][index]])) begin
          fail($sformatf("dest %05h was not evicted before the MSHR waits", slot_dests[slice][evicted[slice][index]]));
        end
      end
    end

    // Age every slot at once and fail the fetch of slot 1's destination on slice 1
    failing = slot_dests[1][1];
    memory.read_error_always[failing] = 2'b10;
    memory.read_latency_min = 1300;
    memory.read_latency_max = 1300;
    shadow_age_tick = 32'd8;
    csr_write(CSR_AGE_TICK, shadow_age_tick);
    wait_cycles(1200);
    memory.read_latency_min = 6;
    memory.read_latency_max = 6;
    waited = 0;
    do begin
      open = 0;
      foreach (tags[index]) if (host.completions(tags[index]) == 0) open++;
      wait_cycles(8);
      waited += 8;
    end while (open > 0 && waited < 3000);
    if (open > 0) fail($sformatf("%0d of 512 requests waiting for MSHRs have no completion", open));
    foreach (tags[index]) begin
      transmit_t word;
      word = fabric.tx_of[tags[index]];
      expect_status(tags[index], (word.dest == failing) ? STATUS_FILL_ERROR : STATUS_TIMEOUT,
                    "request waiting for an MSHR");
    end
    memory.read_error_always.delete(failing);
    fabric.auto_respond = 1'b1;
    configure(0, 8, 2, TABLE_BASE);
    drain(2000, "high slots waiting for MSHRs");
  endtask

  // Check the handshake of a request against the response it was placed around
  function automatic void expect_spacing(logic [15:0] tag, longint unsigned response_cycle, int spacing,
                                         string where);
    if (host.accept_cycle_of[tag] != response_cycle + longint'(spacing)) begin
      fail($sformatf("%s: request taken %0d edges after the response, planned %0d", where,
                     longint'(host.accept_cycle_of[tag]) - longint'(response_cycle), spacing));
    end
  endfunction

  // Requests A and B take slots 0 and 1 of slice 0 and both credits of their destination, and request C comes 2
  // edges before to 2 edges after the response to A. C can be issued only after that response has returned the
  // credit and freed slot 0, so an issue of C must take slot 0. A C that got RETRY is sent again and must take it
  // too.
  task automatic freed_by_response();
    logic [19:0] dest;
    int          issued;
    $display("cycle %0d: slot 0 freed by a response around a request", cycle);
    dest = dest_of(0, 201, 910);
    memory_store.provide(dest, 2, 24'h000100);
    warm_one(dest, "warm-up for the freed slots");
    fabric.auto_respond = 1'b0;
    issued = 0;
    for (int spacing = -2; spacing <= 2; spacing++) begin
      logic [15:0]     first;
      logic [15:0]     second;
      logic [15:0]     late;
      transmit_t       first_word;
      transmit_t       second_word;
      transmit_t       late_word;
      completion_t     done;
      longint unsigned start;
      int              outcome;
      string           where;
      where = $sformatf("slot freed by a response, request %0d edges after it", spacing);

      // Take both credits on slots 0 and 1
      first = host.send(dest);
      second = host.send(dest);
      await_issue(first, 1, first_word, 500);
      await_issue(second, 1, second_word, 500);
      if (first_word.slot_id !== 10'h000 || second_word.slot_id !== 10'h001) begin
        fail($sformatf("%s: requests took slot_id %03h and %03h, expected 000 and 001", where, first_word.slot_id,
                       second_word.slot_id));
      end

      // Answer A and send C around that response
      start = cycle + 6;
      fabric.respond(fabric.answer(first_word), start);
      late = host.send(dest, 4'h2, start + longint'(spacing));
      await_completion(first, 1, done, 500);
      await_outcome(late, 0, 0, outcome, 500);
      expect_spacing(late, fabric.last_response_cycle, spacing, where);
      if (outcome == OUTCOME_ISSUED) begin
        issued++;
      end else begin
        void'(host.send(dest, 4'h0, 0, late));
        await_issue(late, 1, late_word, 500);
      end
      late_word = fabric.tx_of[late];
      if (late_word.slot_id !== 10'h000) begin
        fail($sformatf("%s: host_tag %04h took slot_id %03h with slot 000 free%s", where, late, late_word.slot_id,
                       (outcome == OUTCOME_ISSUED) ? "" : " (sent again after RETRY)"));
      end
      reply(second);
      reply(late);
      drain(1000, where);
    end
    $display("cycle %0d: slot freed by a response: request issued at once in %0d of 5 spacings", cycle, issued);
    if (issued == 0) fail("slot freed by a response: every request got RETRY, so none met the freed slot");
    fabric.auto_respond = 1'b1;
  endtask

  // Send 128 requests of each of two destinations of slice 0 and check that they take every slot of the slice once
  task automatic fill_slice_table(logic [19:0] first, logic [19:0] second, string where, ref logic [15:0] tags[$],
                                  ref logic [15:0] owner[256]);
    transmit_t   word;
    bit          used[256];
    owner = '{default: 16'd0};
    for (int index = 0; index < 128; index++) begin
      tags.push_back(host.send(first));
      tags.push_back(host.send(second));
    end
    foreach (tags[index]) begin
      await_issue(tags[index], 1, word, 1000);
      if (word.slot_id[9:8] != 2'd0 || used[word.slot_id[7:0]]) begin
        fail($sformatf("%s: slot_id %03h given out twice or on another slice", where, word.slot_id));
      end
      used[word.slot_id[7:0]] = 1'b1;
      owner[word.slot_id[7:0]] = tags[index];
    end
  endtask

  // Slice 0 full with 128 requests of a destination fetched with 128 credits and 128 of another. A request of the
  // first destination comes on the edge of the response for its slot 14. If the slice takes the request after the
  // response, it finds a credit and slot 14 free and must be issued there. A RETRY is right only if it leaves
  // before the completion of slot 14.
  task automatic freed_in_full_table();
    logic [19:0]     dests[$];
    logic [15:0]     tags[$];
    logic [15:0]     answered;
    logic [15:0]     late;
    logic [15:0]     owner[256];
    completion_t     done;
    longint unsigned start;
    int              outcome;
    $display("cycle %0d: slot 14 freed in a full table", cycle);
    dests.push_back(dest_of(0, 150, 5));
    dests.push_back(dest_of(0, 151, 5));
    memory_store.provide(dests[0], 128, 24'h7FFF00);
    memory_store.provide(dests[1], 200, 24'h000300);
    warm(dests, "warm-up for the full table");
    fabric.auto_respond = 1'b0;

    // Every slot of slice 0 given out once, slot 14 to the first destination
    fill_slice_table(dests[0], dests[1], "full table", tags, owner);
    answered = owner[14];
    late = 16'd0;
    if (answered == 16'd0 || fabric.tx_of[answered].dest != dests[0]) begin
      fail($sformatf("full table: slot 00E not taken by dest %05h", dests[0]));
    end else begin
      // Send the response for slot 14 and a new request on one edge
      start = cycle + 6;
      fabric.respond(fabric.answer(fabric.tx_of[answered]), start);
      late = host.send(dests[0], 4'h2, start);
      await_completion(answered, 1, done, 500);
      await_outcome(late, 0, 0, outcome, 500);
      expect_spacing(late, fabric.last_response_cycle, 0, "full table");
      if (outcome == OUTCOME_ISSUED) begin
        if (fabric.tx_of[late].slot_id !== 10'h00E) begin
          fail($sformatf("full table: host_tag %04h took slot_id %03h, slot 00E was the only free slot", late,
                         fabric.tx_of[late].slot_id));
        end else begin
          $display("cycle %0d: full table: request issued on slot 00E", cycle);
        end
      end else if (host.completion_cycle_of[late] > host.completion_cycle_of[answered]) begin
        fail($sformatf("full table: host_tag %04h got RETRY after the completion of slot 00E freed it", late));
      end
    end

    // Answer every slot, and send a refused request again
    foreach (tags[index]) if (tags[index] != answered) reply(tags[index], index / 4);
    if (late != 16'd0 && fabric.issues(late) > 0) reply(late);
    fabric.auto_respond = 1'b1;
    if (late != 16'd0 && fabric.issues(late) == 0) void'(host.send(dests[0], 4'h0, 0, late));
    drain(3000, "full table");
  endtask

  // Request A to a destination of slice 1 with one credit times out at age limit 1 and retry limit 0, which frees
  // slot 0 and returns the credit. Request C follows 8 to 18 cycles after A, at AGE_TICK 1, 2, 3 and 6. C can be
  // issued only after that TIMEOUT, so an issue of C must take slot 0. A C that got RETRY is sent again.
  task automatic freed_by_timeout();
    logic [19:0] dest;
    int          ticks[4];
    $display("cycle %0d: slot 0 freed by a TIMEOUT", cycle);
    ticks = '{1, 2, 3, 6};
    dest = dest_of(1, 243, 459);
    memory_store.provide(dest, 1, 24'h000200);
    warm_one(dest, "warm-up for the freed slots");
    fabric.auto_respond = 1'b0;
    foreach (ticks[index]) begin
      int    issued;
      string outcomes;
      configure(ticks[index], 1, 0, TABLE_BASE);
      issued = 0;
      outcomes = "";
      for (int gap = 8; gap <= 18; gap++) begin
        logic [15:0] first;
        logic [15:0] late;
        transmit_t   first_word;
        transmit_t   late_word;
        completion_t done;
        int          outcome;
        string       where;
        where = $sformatf("slot freed by a TIMEOUT, AGE_TICK %0d, request %0d cycles behind", ticks[index], gap);
        first = host.send(dest);
        while (!host.accept_cycle_of.exists(first)) @(posedge clk);
        late = host.send(dest, 4'h2, host.accept_cycle_of[first] + longint'(gap) - 1);
        await_issue(first, 1, first_word, 500);
        await_outcome(late, 0, 0, outcome, 500);
        if (host.accept_cycle_of[late] != host.accept_cycle_of[first] + longint'(gap)) begin
          fail($sformatf("%s: request taken %0d cycles behind", where,
                         host.accept_cycle_of[late] - host.accept_cycle_of[first]));
        end
        await_completion(first, 1, done, 500);
        expect_status(first, STATUS_TIMEOUT, where);
        outcomes = {outcomes, (outcome == OUTCOME_ISSUED) ? "I" : "R"};
        if (outcome == OUTCOME_ISSUED) begin
          issued++;
          late_word = fabric.tx_of[late];
          if (late_word.slot_id !== 10'h100 || late_word.seq !== first_word.seq + 24'd1) begin
            fail($sformatf("%s: host_tag %04h took slot_id %03h with seq %06h, expected 100 and %06h", where, late,
                           late_word.slot_id, late_word.seq, first_word.seq + 24'd1));
          end
        end else begin
          void'(host.send(dest, 4'h0, 0, late));
        end
        drain(1000, where);
      end
      $display("cycle %0d: slot freed by a TIMEOUT at AGE_TICK %0d: %s for 8 to 18 cycles (I issued, R RETRY)",
               cycle, ticks[index], outcomes);
      if (issued == 0) begin
        fail($sformatf("slot freed by a TIMEOUT at AGE_TICK %0d: every request got RETRY", ticks[index]));
      end
    end
    fabric.auto_respond = 1'b1;
    configure(0, 8, 2, TABLE_BASE);
  endtask

  // Slice 0 full, with one slot near the top freed and taken by a request A at age limit 1, retry limit 0 and aging
  // stopped. A write of AGE_TICK restarts the tick counter, so A times out and frees the slot a fixed time after the
  // write, and a request C of a destination with credits is taken a swept number of cycles after it. The
  // completions of a slice leave in processing order, so a RETRY of C is correct only before A's TIMEOUT, and C
  // must end up on the freed slot.
  // The other slots are taken at age limit 15. Aging stops after each TIMEOUT, before the second tick, so they lose
  // one tick per spacing and the sweep must stay below 15 spacings.
  task automatic timeout_in_full_table(int slot);
    logic [19:0] dests[$];
    logic [19:0] timed_dest;
    logic [19:0] spare_dest;
    logic [15:0] tags[$];
    logic [15:0] freed;
    logic [15:0] owner[256];
    logic [9:0]  slot_id;
    completion_t done;
    int          issued;
    string       outcomes;
    slot_id = {2'd0, 8'(slot)};
    $display("cycle %0d: slot %0d of a full slice 0 freed by a TIMEOUT", cycle, slot);
    dests.push_back(dest_of(0, 152, 5));
    dests.push_back(dest_of(0, 153, 5));
    timed_dest = dest_of(0, 154, 5);
    spare_dest = dest_of(0, 155, 5);
    memory_store.provide(dests[0], 128, 24'h011000);
    memory_store.provide(dests[1], 128, 24'h012000);
    memory_store.provide(timed_dest, 1, 24'h013000);
    memory_store.provide(spare_dest, 4, 24'h014000);
    dests.push_back(timed_dest);
    dests.push_back(spare_dest);
    warm(dests, "warm-up for the timeout in a full table");

    // Take every slot of slice 0 at age limit 15 with aging stopped
    configure(0, 15, 0, TABLE_BASE);
    fabric.auto_respond = 1'b0;
    fill_slice_table(dests[0], dests[1], "timeout in a full table", tags, owner);
    freed = owner[slot];
    if (freed == 16'd0) begin
      fail($sformatf("timeout in a full table: slot %03h not given out", slot_id));
      return;
    end

    // Free the chosen slot by a response
    reply(freed);
    await_completion(freed, 1, done, 500);
    shadow_limits = {26'd0, 2'd0, 4'd1};
    csr_write(CSR_LIMITS, shadow_limits);

    issued = 0;
    outcomes = "";
    for (int gap = 42; gap <= 52; gap++) begin
      logic [15:0]     first;
      logic [15:0]     late;
      transmit_t       first_word;
      transmit_t       late_word;
      longint unsigned start;
      int              outcome;
      int              completions_before;
      string           where;
      where = $sformatf("slot %0d freed by a TIMEOUT in a full table, request %0d cycles after the AGE_TICK write",
                        slot, gap);

      // Take the freed slot with A
      first = host.send(timed_dest);
      await_issue(first, 1, first_word, 500);
      if (first_word.slot_id !== slot_id) begin
        fail($sformatf("%s: host_tag %04h took slot_id %03h, expected %03h", where, first, first_word.slot_id,
                       slot_id));
      end

      // Start aging and send C behind the write
      shadow_age_tick = 32'd40;
      csr_write(CSR_AGE_TICK, shadow_age_tick);
      start = csr.completed_cycle;
      late = host.send(spare_dest, 4'h2, start + longint'(gap) - 1);
      await_completion(first, 1, done, 500);
      expect_status(first, STATUS_TIMEOUT, where);
      shadow_age_tick = 32'd0;
      csr_write(CSR_AGE_TICK, shadow_age_tick);
      await_outcome(late, 0, 0, outcome, 500);
      if (host.accept_cycle_of[late] != start + longint'(gap)) begin
        fail($sformatf("%s: request taken %0d cycles after the write", where, host.accept_cycle_of[late] - start));
      end
      outcomes = {outcomes, (outcome == OUTCOME_ISSUED) ? "I" : "R"};

      // Check C against A's TIMEOUT, and send a refused C again
      if (outcome == OUTCOME_ISSUED) begin
        issued++;
      end else begin
        if (host.completion_cycle_of[late] > host.completion_cycle_of[first]) begin
          fail($sformatf("%s: host_tag %04h got RETRY after the TIMEOUT of host_tag %04h freed slot %03h", where,
                         late, first, slot_id));
        end
        void'(host.send(spare_dest, 4'h0, 0, late));
      end
      await_issue(late, 1, late_word, 500);
      if (late_word.slot_id !== slot_id) begin
        fail($sformatf("%s: host_tag %04h took slot_id %03h, slot %03h was the only free slot%s", where, late,
                       late_word.slot_id, slot_id, (outcome == OUTCOME_ISSUED) ? "" : " (sent again after RETRY)"));
      end

      // Answer C, which frees the slot again
      completions_before = host.completions(late);
      reply(late);
      await_completion(late, completions_before + 1, done, 500);
      expect_status(late, STATUS_OK, where);
    end
    $display("cycle %0d: slot %0d freed by a TIMEOUT: %s for 42 to 52 cycles after AGE_TICK (I issued, R RETRY)",
             cycle, slot, outcomes);
    if (issued == 0) fail($sformatf("slot %0d freed by a TIMEOUT: every request got RETRY", slot));

    // Answer every slot
    foreach (tags[index]) if (tags[index] != freed) reply(tags[index], index / 4);
    fabric.auto_respond = 1'b1;
    drain(3000, "timeout in a full table");
    foreach (tags[index]) expect_status(tags[index], STATUS_OK, "slot of the full table");
    configure(0, 8, 2, TABLE_BASE);
  endtask

  // Slots 0 to slot - 1 of a slice taken at age limit 15 with aging stopped, and a request A on the next slot at age
  // limit 1 and retry limit 1. A write of AGE_TICK makes A due a fixed time later, and A's response comes 44 cycles
  // after the write, in the cycles where its reissue has read the row and not yet looked up the context. A request
  // C to an uncached destination is taken 16 to 26 cycles after the write, so that the replay after its fetch meets
  // that gap in some rounds. The replay outranks the lookup, and a C that takes the freed slot there is acted on
  // by A's lookup, which makes C due at once. C must therefore be issued once, never reissued at age limit 15,
  // and take the freed slot only after A's completion. At least one round must show C issued after A's completion
  // on a higher slot, which is the freed slot counting as taken until the lookup.
  // The other slots lose one tick per round, so the sweep must stay below 15 rounds.
  task automatic held_slot_in_full_table(int slice, int slot);
    logic [19:0] fillers[$];
    logic [19:0] held_dest;
    logic [15:0] tags[$];
    logic [9:0]  slot_id;
    transmit_t   word;
    string       outcomes;
    int          held_rounds;
    slot_id = {2'(slice), 8'(slot)};
    $display("cycle %0d: slot %0d of slice %0d freed during its reissue", cycle, slot, slice);
    fillers.push_back(dest_of(slice, 156, 5));
    fillers.push_back(dest_of(slice, 157, 5));
    held_dest = dest_of(slice, 158, 5);
    memory_store.provide(fillers[0], 128, 24'h021000);
    memory_store.provide(fillers[1], 128, 24'h022000);
    memory_store.provide(held_dest, 2, 24'h023000);
    fillers.push_back(held_dest);
    warm(fillers, "warm-up for the slot freed during its reissue");

    // Take the slots below the chosen one at age limit 15 with aging stopped
    configure(0, 15, 1, TABLE_BASE);
    fabric.auto_respond = 1'b0;
    for (int index = 0; index < slot; index++) tags.push_back(host.send(fillers[index % 2]));
    foreach (tags[index]) begin
      await_issue(tags[index], 1, word, 1000);
      if (word.slot_id !== {2'(slice), 8'(index)}) begin
        fail($sformatf("slot freed during its reissue: host_tag %04h took slot_id %03h, expected %03h", tags[index],
                       word.slot_id, {2'(slice), 8'(index)}));
      end
    end

    outcomes = "";
    held_rounds = 0;
    for (int gap = 16; gap <= 26; gap++) begin
      logic [19:0]     late_dest;
      logic [15:0]     first;
      logic [15:0]     late;
      transmit_t       first_word;
      transmit_t       late_word;
      longint unsigned start;
      int              outcome;
      bit              first_done;
      string           where;
      where = $sformatf("slot %03h freed during its reissue, request %0d cycles after the AGE_TICK write", slot_id,
                        gap);
      late_dest = dest_of(slice, 170 + gap, 5);
      memory_store.provide(late_dest, 4, 24'(24'h030000 + gap * 256));

      // Take the chosen slot with A at age limit 1
      shadow_limits = {26'd0, 2'd1, 4'd1};
      csr_write(CSR_LIMITS, shadow_limits);
      first = host.send(held_dest);
      await_issue(first, 1, first_word, 500);
      if (first_word.slot_id !== slot_id) begin
        fail($sformatf("%s: host_tag %04h took slot_id %03h", where, first, first_word.slot_id));
      end
      shadow_limits = {26'd0, 2'd1, 4'd15};
      csr_write(CSR_LIMITS, shadow_limits);

      // Start aging, answer A and send C behind the write
      shadow_age_tick = 32'd40;
      csr_write(CSR_AGE_TICK, shadow_age_tick);
      start = csr.completed_cycle;
      fabric.respond(fabric.answer(first_word), start + 44);
      late = host.send(late_dest, 4'h2, start + longint'(gap) - 1);
      await_outcome(late, 0, 0, outcome, 500);
      shadow_age_tick = 32'd0;
      csr_write(CSR_AGE_TICK, shadow_age_tick);
      if (host.accept_cycle_of[late] != start + longint'(gap)) begin
        fail($sformatf("%s: request taken %0d cycles after the write", where, host.accept_cycle_of[late] - start));
      end
      if (outcome != OUTCOME_ISSUED) begin
        fail($sformatf("%s: host_tag %04h was not issued with free slots and credits", where, late));
        continue;
      end

      // Check C's slot against A's completion, then wait for a wrong reissue of C
      late_word = fabric.tx_of[late];
      first_done = host.completions(first) > 0 && host.completion_cycle_of[first] < fabric.tx_cycle_of[late];
      if (late_word.slot_id === slot_id && !first_done) begin
        fail($sformatf("%s: host_tag %04h issued on slot_id %03h before the completion of host_tag %04h", where,
                       late, slot_id, first));
      end
      wait_cycles(60);
      if (fabric.issues(late) != 1) begin
        fail($sformatf("%s: host_tag %04h on slot_id %03h sent %0d times at age limit 15 with aging stopped", where,
                       late, late_word.slot_id, fabric.issues(late)));
      end
      if (fabric.issues(first) > 1) begin
        outcomes = {outcomes, "R"};
      end else if (!first_done) begin
        outcomes = {outcomes, "B"};
      end else if (late_word.slot_id === slot_id) begin
        outcomes = {outcomes, "F"};
      end else begin
        outcomes = {outcomes, "H"};
        held_rounds++;
      end

      // Answer both, so that each completes once
      serve(first, 500);
      serve(late, 500);
      expect_status(first, STATUS_OK, where);
      expect_status(late, STATUS_OK, where);
      if (host.completions(first) != 1 || host.completions(late) != 1) begin
        fail($sformatf("%s: host_tags %04h and %04h completed %0d and %0d times", where, first, late,
                       host.completions(first), host.completions(late)));
      end
    end
    $display("cycle %0d: slot %03h freed during its reissue: %s for 16 to 26 cycles (R A reissued, B C before A's %s",
             cycle, slot_id, outcomes, "completion, H C on a higher slot after it, F C on the freed slot after it)");
    if (held_rounds == 0) begin
      fail($sformatf("slot %03h freed during its reissue: no request met the slot held for the lookup", slot_id));
    end

    // Answer every slot
    foreach (tags[index]) reply(tags[index], index / 4);
    fabric.auto_respond = 1'b1;
    drain(3000, "slot freed during its reissue");
    foreach (tags[index]) expect_status(tags[index], STATUS_OK, "slot below the one freed during its reissue");
    configure(0, 8, 2, TABLE_BASE);
  endtask

  // Request A holds slot 0 of slice 3 and the only credit of its destination at age limit 1, so a write of AGE_TICK
  // 40 makes slot 0 due at the first tick. The response to A and a request C of the destination are taken around
  // that tick, one edge apart either way or on one edge, one spacing per round. Reissue pass 2 outranks requests,
  // so a C that runs after the response finds slot 0 free in every legal order and must take it with the seq after
  // A's. A C that got RETRY is sent again once A has completed and must take slot 0 as well. Each sweep starts with
  // the response 41 edges after the write and moves outwards from there.
  task automatic due_slot_freed_by_response();
    logic [19:0] dest;
    int          issued;
    $display("cycle %0d: slot 300 freed by a response as it falls due", cycle);
    dest = 20'h717CC;
    memory_store.provide(dest, 1, 24'h9D086F);
    warm_one(dest, "warm-up for the due slot freed by a response");
    configure(0, 1, 2, TABLE_BASE);
    fabric.auto_respond = 1'b0;
    issued = 0;
    for (int spacing = -1; spacing <= 1; spacing++) begin
      string outcomes[9];
      string line;
      for (int step = 0; step < 9; step++) begin
        int              offset;
        logic [15:0]     first;
        logic [15:0]     late;
        transmit_t       first_word;
        transmit_t       late_word;
        longint unsigned start;
        int              outcome;
        string           where;
        offset = 41 + ((step % 2 == 1) ? -(step + 1) / 2 : step / 2);
        where = $sformatf("due slot 300 freed by a response %0d edges after the AGE_TICK write, request %0d edges %s",
                          offset, spacing, "after the response");

        // Take slot 0 and the only credit with A
        first = host.send(dest);
        await_issue(first, 1, first_word, 500);
        if (first_word.slot_id !== 10'h300) begin
          fail($sformatf("%s: host_tag %04h took slot_id %03h, expected 300", where, first, first_word.slot_id));
        end

        // Start aging, then answer A and send C around the first tick
        shadow_age_tick = 32'd40;
        csr_write(CSR_AGE_TICK, shadow_age_tick);
        start = csr.completed_cycle;
        fabric.respond(fabric.answer(first_word), start + longint'(offset) - 1);
        answered_of[first] = 1;
        late = host.send(dest, 4'h2, start + longint'(offset + spacing) - 1);
        await_outcome(late, 0, 0, outcome, 500);
        shadow_age_tick = 32'd0;
        csr_write(CSR_AGE_TICK, shadow_age_tick);
        if (fabric.last_response_cycle != start + longint'(offset)) begin
          fail($sformatf("%s: response taken %0d edges after the write", where, fabric.last_response_cycle - start));
        end
        expect_spacing(late, fabric.last_response_cycle, spacing, where);

        // Let A complete, through its reissue if the response came too late, and send a refused C again
        serve(first, 500);
        expect_status(first, STATUS_OK, where);
        if (outcome == OUTCOME_ISSUED) begin
          issued++;
        end else begin
          if (host.completion_cycle_of[late] > host.completion_cycle_of[first]) begin
            fail($sformatf("%s: host_tag %04h got RETRY after the OK completion of host_tag %04h freed slot 300",
                           where, late, first));
          end
          void'(host.send(dest, 4'h0, 0, late));
          await_issue(late, 1, late_word, 500);
        end
        late_word = fabric.tx_of[late];
        outcomes[offset - 37] = (fabric.issues(first) > 1) ? "A" : (outcome != OUTCOME_ISSUED) ? "R" :
                                (late_word.slot_id === 10'h300) ? "I" : "H";
        if (late_word.slot_id !== 10'h300 || late_word.seq !== fabric.tx_of[first].seq + 24'd1) begin
          fail($sformatf("%s: host_tag %04h took slot_id %03h with seq %06h, expected 300 and %06h%s", where, late,
                         late_word.slot_id, late_word.seq, fabric.tx_of[first].seq + 24'd1,
                         (outcome == OUTCOME_ISSUED) ? "" : " (sent again after RETRY)"));
        end

        // Answer C and check that each request went out and completed as it should
        reply(late);
        drain(1000, where);
        expect_status(late, STATUS_OK, where);
        if (host.completions(first) != 1 || fabric.issues(late) != 1) begin
          fail($sformatf("%s: host_tag %04h completed %0d times and host_tag %04h was sent %0d times", where, first,
                         host.completions(first), late, fabric.issues(late)));
        end
      end
      line = "";
      foreach (outcomes[index]) line = {line, outcomes[index]};
      $display("cycle %0d: due slot 300 freed by a response, request %0d edges after it: %s for 37 to 45 edges %s",
               cycle, spacing, line, "after AGE_TICK (I issued, H issued on a higher slot, R RETRY, A reissued)");
    end
    if (issued == 0) fail("due slot 300 freed by a response: every request got RETRY, so none met the freed slot");
    fabric.auto_respond = 1'b1;
    configure(0, 8, 2, TABLE_BASE);
  endtask

  // Slice 0 full at age limit 2: request A of a destination with one credit takes slot 0 before a write of
  // AGE_TICK 1,000, and 255 requests of another destination take slots 1 to 255 after the first tick, so slot 0
  // alone falls due at the second tick. A new request C of A's destination and the response to A are taken one
  // edge apart around that tick. A C that runs after the response finds the credit and slot 0 free and must be
  // issued there, and a RETRY of C is correct only before A's completion. The other slots are answered after each
  // round, because their age would make them due at the first tick of the next. The sweep starts with C on the
  // second tick and moves outwards from there.
  task automatic due_slot_in_full_table();
    logic [19:0] dests[$];
    logic [19:0] owner_dest;
    logic [19:0] filler_dest;
    int          issued;
    string       outcomes[7];
    string       line;
    $display("cycle %0d: slot 000 of a full slice 0 freed by a response as it falls due", cycle);
    owner_dest = 20'hFEFCE;
    filler_dest = 20'hD1470;
    memory_store.provide(owner_dest, 1, 24'h87B3BC);
    memory_store.provide(filler_dest, 255, 24'h015000);
    dests.push_back(owner_dest);
    dests.push_back(filler_dest);
    warm(dests, "warm-up for the due slot in a full table");
    configure(0, 2, 2, TABLE_BASE);
    fabric.auto_respond = 1'b0;
    issued = 0;
    for (int step = 0; step < 7; step++) begin
      int              offset;
      logic [15:0]     fillers[$];
      logic [15:0]     first;
      logic [15:0]     late;
      transmit_t       first_word;
      transmit_t       late_word;
      transmit_t       word;
      longint unsigned start;
      int              outcome;
      bit              used[256];
      string           where;
      offset = (step % 2 == 1) ? -(step + 1) / 2 : step / 2;
      where = $sformatf("due slot 000 freed by a response in a full table, request %0d edges after the second tick",
                        offset);

      // Take slot 0 and the only credit with A, then start aging
      first = host.send(owner_dest);
      await_issue(first, 1, first_word, 500);
      if (first_word.slot_id !== 10'h000) begin
        fail($sformatf("%s: host_tag %04h took slot_id %03h, expected 000", where, first, first_word.slot_id));
      end
      shadow_age_tick = 32'd1000;
      csr_write(CSR_AGE_TICK, shadow_age_tick);
      start = csr.completed_cycle;

      // Take slots 1 to 255 after the first tick
      used = '{default: 1'b0};
      for (int index = 0; index < 255; index++) fillers.push_back(host.send(filler_dest, 4'h1, start + 1020));
      foreach (fillers[index]) begin
        await_issue(fillers[index], 1, word, 1500);
        if (word.slot_id[9:8] != 2'd0 || word.slot_id[7:0] == 8'd0 || used[word.slot_id[7:0]]) begin
          fail($sformatf("%s: slot_id %03h given out twice, on another slice or beside slot 000", where,
                         word.slot_id));
        end
        used[word.slot_id[7:0]] = 1'b1;
      end
      if (cycle + 10 > start + 2000 + longint'(offset)) begin
        fail($sformatf("%s: slots 1 to 255 taken only %0d cycles after the AGE_TICK write", where, cycle - start));
      end

      // Send C and the response to A around the second tick
      fabric.respond(fabric.answer(first_word), start + 2000 + longint'(offset));
      answered_of[first] = 1;
      late = host.send(owner_dest, 4'h2, start + 1999 + longint'(offset));
      await_outcome(late, 0, 0, outcome, 500);
      shadow_age_tick = 32'd0;
      csr_write(CSR_AGE_TICK, shadow_age_tick);
      if (host.accept_cycle_of[late] != start + 2000 + longint'(offset)) begin
        fail($sformatf("%s: request taken %0d edges after the write", where, host.accept_cycle_of[late] - start));
      end
      expect_spacing(late, fabric.last_response_cycle, -1, where);

      // Let A complete, and send a refused C again, which must then take slot 0
      serve(first, 500);
      expect_status(first, STATUS_OK, where);
      outcomes[offset + 3] = (fabric.issues(first) > 1) ? "A" : (outcome == OUTCOME_ISSUED) ? "I" : "R";
      if (outcome == OUTCOME_ISSUED) begin
        issued++;
      end else begin
        if (host.completion_cycle_of[late] > host.completion_cycle_of[first]) begin
          fail($sformatf("%s: host_tag %04h got RETRY after the OK completion of host_tag %04h freed slot 000", where,
                         late, first));
        end
        void'(host.send(owner_dest, 4'h0, 0, late));
        await_issue(late, 1, late_word, 500);
      end
      late_word = fabric.tx_of[late];
      if (late_word.slot_id !== 10'h000 || late_word.seq !== fabric.tx_of[first].seq + 24'd1) begin
        fail($sformatf("%s: host_tag %04h took slot_id %03h with seq %06h, expected 000 and %06h%s", where, late,
                       late_word.slot_id, late_word.seq, fabric.tx_of[first].seq + 24'd1,
                       (outcome == OUTCOME_ISSUED) ? "" : " (sent again after RETRY)"));
      end

      // Answer every slot
      reply(late);
      foreach (fillers[index]) reply(fillers[index], index / 4);
      drain(3000, where);
      expect_status(late, STATUS_OK, where);
      foreach (fillers[index]) begin
        expect_status(fillers[index], STATUS_OK, "slot of the full table");
        if (fabric.issues(fillers[index]) != 1) begin
          fail($sformatf("%s: host_tag %04h on slot_id %03h reissued, slot 000 was to fall due alone", where,
                         fillers[index], fabric.tx_of[fillers[index]].slot_id));
        end
      end
      if (host.completions(first) != 1 || fabric.issues(late) != 1) begin
        fail($sformatf("%s: host_tag %04h completed %0d times and host_tag %04h was sent %0d times", where, first,
                       host.completions(first), late, fabric.issues(late)));
      end
    end
    line = "";
    foreach (outcomes[index]) line = {line, outcomes[index]};
    $display("cycle %0d: due slot 000 in a full table: %s for -3 to 3 edges around the second tick %s", cycle, line,
             "(I issued, R RETRY, A reissued)");
    if (issued == 0) fail("due slot 000 in a full table: every request got RETRY, so none met the freed slot");
    fabric.auto_respond = 1'b1;
    configure(0, 8, 2, TABLE_BASE);
  endtask

  // Reset both domains with scan_mode 1 and scan_en 0, where csr_clk runs at the clk rate and the reset pins
  // bypass the synchronizers
  task automatic scan_reset();
    logic [15:0] tag;
    transmit_t   word;
    completion_t done;
    $display("cycle %0d: resets in scan mode", cycle);
    port_checks = 1'b0;
    csr_checks = 1'b0;
    #(0.3 * period_ns);
    drop_core();
    csr_rst_n = 1'b0;
    wait_cycles(4);
    #(0.25 * period_ns);
    scan_mode = 1'b1;
    for (int edge_count = 0; edge_count < 320; edge_count++) begin
      @(posedge clk);
      if (edge_count >= 1 && (host_req_ready || fab_rsp_ready || s_axil_awready || s_axil_wready
                              || s_axil_arready)) begin
        fail($sformatf("a ready output is high %0d cycles into a reset in scan mode", edge_count));
        break;
      end
    end
    #(0.3 * period_ns);
    shadow_age_tick = RESET_AGE_TICK;
    shadow_limits = RESET_LIMITS;
    shadow_base_lo = '0;
    shadow_base_hi = '0;
    csr_rst_n = 1'b1;
    rst_n = 1'b1;
    active = 1'b1;
    wait_ready(300);
    wait_cycles(4);
    csr_checks = 1'b1;
    check_configuration("scan mode reset");
    configure(64, 4, 2, TABLE_BASE);
    fabric.auto_respond = 1'b0;
    tag = host.send(dest_of(1, 91, 3));
    await_issue(tag, 1, word, 500);
    fabric.respond(fabric.answer(word), cycle + 4);
    await_completion(tag, 1, done, 500);
    expect_status(tag, STATUS_OK, "request served in scan mode");
    fabric.auto_respond = 1'b1;
    $display("cycle %0d: block served a request after the reset in scan mode", cycle);
  endtask

`ifdef TCC_METAL_REVISION
  // Table base guard

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Memory latency that holds an R or B transfer until the test makes it due
  localparam int HOLD_CYCLES = 100000;

  // On an idle block a miss raises miss_valid 6 edges after the request handshake, and the miss handler's record
  // register takes the record 4 edges later (Transport Context Cache Specification, section Base in use). A base
  // write on that edge is the last one accepted. With the fill path free, the last refused write completes 2 edges
  // after the R or B transfer.
  localparam int RECORD_EDGES        = 10;
  localparam int LAST_REFUSED_EDGES  = 2;

  function automatic logic [31:0] base_low(logic [16:0] base);
    return {base[8:0], 23'd0};
  endfunction

  function automatic logic [31:0] base_high(logic [16:0] base);
    return {24'd0, base[16:9]};
  endfunction

  // Change the bits of base that one register holds
  function automatic logic [16:0] moved_base(logic [16:0] base, bit high, int step);
    if (high) base[16:9] = base[16:9] ^ 8'(2 * step + 1);
    else base[8:0] = base[8:0] ^ 9'(2 * step + 1);
    return base;
  endfunction

  task automatic base_write(bit high, logic [16:0] base, logic [1:0] expected, string what,
                            int order = ORDER_TOGETHER, logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    csr.write(high ? CSR_CTX_BASE_HI : CSR_CTX_BASE_LO, high ? base_high(base) : base_low(base), strb, order, resp);
    if (resp !== expected) begin
      fail($sformatf("%s: write of CTX_BASE_%s answered %b, expected %b", what, high ? "HI" : "LO", resp,
                     expected));
    end
  endtask

  // Read the base back. The test and the table base watch then go on from the value read, so that one wrong write
  // is reported once and not by every check after it.
  task automatic expect_base(inout logic [16:0] base, input string what);
    logic [31:0] low;
    logic [31:0] high;
    logic [16:0] held;
    csr_read(CSR_CTX_BASE_LO, low);
    csr_read(CSR_CTX_BASE_HI, high);
    held = {high[7:0], low[31:23]};
    if (low !== base_low(base) || high !== base_high(base)) begin
      fail($sformatf("%s: CTX_BASE_HI and CTX_BASE_LO read %08h and %08h, expected %08h and %08h", what, high, low,
                     base_high(base), base_low(base)));
      base = held;
    end
    note_base_writes();
    follow_base(held);
  endtask

  // Move the table base watch to a base read back, if it differs
  function automatic void follow_base(logic [16:0] held);
    if (held !== table_written) begin
      table_low = base_low(held);
      table_high = base_high(held);
      add_table_change(cycle - 1, cycle - 1, held);
    end
  endfunction

  function automatic void expect_fetch_base(logic [19:0] dest, logic [16:0] base, string what);
    if (!memory.address_of_fetch.exists(dest) || memory.address_of_fetch[dest][39:23] !== base) begin
      fail($sformatf("%s: fetch of dest %05h at %010h, expected table base %010h", what, dest,
                     memory.address_of_fetch.exists(dest) ? memory.address_of_fetch[dest] : 40'd0, {base, 23'd0}));
    end
  endfunction

  // Wait for an s_axil_aclk edge and return its clk edge
  task automatic aclk_edge(output longint unsigned edge_cycle);
    @(posedge s_axil_aclk);
    #(0.2);
    edge_cycle = cycle - 1;
  endtask

  // Write one base register so that the write completes on a given s_axil_aclk edge
  task automatic base_write_on(longint unsigned target, bit high, logic [16:0] base, output logic [1:0] resp);
    longint unsigned edge_cycle;
    do aclk_edge(edge_cycle); while (edge_cycle + 2 < target);
    if (edge_cycle + 2 != target) fail($sformatf("edge %0d is not an s_axil_aclk edge", target));
    csr.write(high ? CSR_CTX_BASE_HI : CSR_CTX_BASE_LO, high ? base_high(base) : base_low(base), 4'hF,
              ORDER_TOGETHER, resp);
    if (csr.completed_cycle != target) begin
      fail($sformatf("base write completed on edge %0d, planned for edge %0d", csr.completed_cycle, target));
    end
  endtask

  function automatic string effect_text(bit accepted);
    return accepted ? "accepted" : "refused";
  endfunction

  function automatic string response_text(logic [1:0] resp);
    return resp === OKAY ? "OKAY" : "SLVERR";
  endfunction

  // Write one base register on a planned edge, read the base back, and check the effect and the response. On a
  // boundary edge, where the base comes into use or goes out of use, the response is not checked: zero-delay
  // simulation takes the new in-use value into the response register there while the base's clock gates take the
  // old one, as the hardware does (Transport Context Cache Design Review, TCC-R44). The table base watch waits for
  // the read and follows the base read.
  task automatic base_write_checked(longint unsigned target, bit high, inout logic [16:0] base,
                                    input logic [16:0] next, input logic [1:0] effect, input bit boundary,
                                    input string what, output logic [1:0] resp);
    logic [31:0] low_word;
    logic [31:0] high_word;
    logic [16:0] held;
    base_effect_pending = 1'b1;
    base_write_on(target, high, next, resp);
    csr_read(CSR_CTX_BASE_LO, low_word);
    csr_read(CSR_CTX_BASE_HI, high_word);
    held = {high_word[7:0], low_word[31:23]};
    base_effect_of[csr.completed_cycle] = (held === next) ? OKAY : SLVERR;
    base_effect_pending = 1'b0;
    note_base_writes();
    follow_base(held);
    if (held !== next && held !== base) begin
      fail($sformatf("%s: CTX_BASE reads %010h, neither the old %010h nor the written %010h", what, {held, 23'd0},
                     {base, 23'd0}, {next, 23'd0}));
    end else if ((held === next) != (effect === OKAY)) begin
      fail($sformatf("%s: write of CTX_BASE_%s was %s, expected %s", what, high ? "HI" : "LO",
                     effect_text(held === next), effect_text(effect === OKAY)));
    end
    if (boundary && resp !== OKAY && resp !== SLVERR) begin
      fail($sformatf("%s: write of CTX_BASE_%s answered %b", what, high ? "HI" : "LO", resp));
    end else if (!boundary && resp !== effect) begin
      fail($sformatf("%s: write of CTX_BASE_%s answered %b, expected %s", what, high ? "HI" : "LO", resp,
                     response_text(effect)));
    end
    base = held;
  endtask

  // Fourteen misses on a set of four dirty contexts, each with a fetch and a write-back. The first base write lands 2
  // to 15 edges after the request handshake, from before miss_valid rises to 5 edges after the record register takes
  // the record. In the first eight rounds a second write follows: in even rounds the R transfer is held and the write
  // lands 0 to 3 edges after it, in odd rounds the same is done with the B transfer.
  task automatic base_guard_windows(inout logic [16:0] base);
    logic [19:0] ways[$];
    bit          accepted_at[int];
    int          turns;
    int          last_accepted;
    $display("cycle %0d: table base guard at the ends of the window", cycle);
    for (int tag = 1; tag <= 4; tag++) ways.push_back(dest_of(2, 230, tag));
    warm(ways, "dirty set for the base guard");
    for (int round = 0; round < 14; round++) begin
      logic [19:0]     dest;
      logic [15:0]     tag;
      logic [16:0]     next;
      logic [1:0]      resp;
      logic [1:0]      first_resp;
      logic [1:0]      effect;
      longint unsigned start;
      longint unsigned planned;
      longint unsigned handshake;
      longint unsigned transfer;
      longint unsigned filled;
      int              offset;
      int              delta;
      int              fetches_before;
      int              fills_before;
      int              writebacks_before;
      int              responses_before;
      int              waited;
      bit              read_window;
      bit              high;
      string           held;
      offset = 2 + round;
      delta = round / 2;
      read_window = (round % 2 == 0 && round < 8);
      high = (round % 2 == 1);
      held = read_window ? "R" : "B";
      dest = dest_of(2, 230, 10 + round);
      fetches_before = memory.fetches_of.exists(dest) ? memory.fetches_of[dest] : 0;
      fills_before = model.fill_count(dest);
      writebacks_before = memory.writeback_count;
      responses_before = memory.write_response_count;
      memory.read_latency_min = read_window ? HOLD_CYCLES : 5;
      memory.read_latency_max = memory.read_latency_min;
      memory.write_latency_min = (read_window || round >= 8) ? 5 : HOLD_CYCLES;
      memory.write_latency_max = memory.write_latency_min;

      // Write the base offset edges after the request handshake
      aclk_edge(start);
      planned = start + 2 * ((offset + 5) / 2);
      tag = host.send(dest, 4'h1, planned - longint'(offset) - 1);
      next = moved_base(base, high, round);
      effect = (offset <= RECORD_EDGES) ? OKAY : SLVERR;
      base_write_checked(planned, high, base, next, effect, offset == RECORD_EDGES,
                         $sformatf("base write %0d edges after the request handshake of a miss", offset), resp);
      handshake = host.accept_cycle_of.exists(tag) ? host.accept_cycle_of[tag] : 0;
      if (planned != handshake + longint'(offset)) begin
        fail($sformatf("base guard round %0d: request handshake on edge %0d, planned for edge %0d", round,
                       handshake, planned - longint'(offset)));
      end
      first_resp = resp;
      accepted_at[offset] = (base === next);

      // Check that the miss's fetch and write-back both use the base read back
      await_fetch(dest, fetches_before, "base guard");
      waited = 0;
      while (memory.writeback_count == writebacks_before && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (memory.writeback_count == writebacks_before) fail($sformatf("base guard round %0d: no write-back", round));
      if (memory.address_of_fetch[dest][39:23] !== base || memory.last_write_address[39:23] !== base) begin
        fail($sformatf("miss with a base write %0d edges after it: %s at %010h and %010h, expected %010h", offset,
                       "fetch and write-back", memory.address_of_fetch[dest], memory.last_write_address,
                       {base, 23'd0}));
      end

      if (round < 8) begin
        // Write the base with only the R or B transfer in flight
        if (read_window) begin
          waited = 0;
          while (memory.write_response_count == responses_before && waited < 200) begin
            @(posedge clk);
            waited++;
          end
        end else begin
          await_fill(dest, fills_before, "base guard", filled);
        end
        wait_cycles(2);
        base_write(high, moved_base(base, high, round + 8), SLVERR, $sformatf("base write with %s held", held));
        expect_base(base, $sformatf("base after a write with %s held", held));

        // Write the other register delta edges after the R or B transfer
        aclk_edge(start);
        planned = start + 6;
        if (read_window) memory.make_read_due_at(dest, planned - longint'(delta) - 1);
        else memory.make_writes_due_at(planned - longint'(delta) - 1);
        next = moved_base(base, !high, round);
        effect = (delta <= LAST_REFUSED_EDGES) ? SLVERR : OKAY;
        base_write_checked(planned, !high, base, next, effect, delta == LAST_REFUSED_EDGES,
                           $sformatf("base write %0d edges after the %s transfer", delta, held), resp);
        transfer = read_window ? memory.last_read_cycle : memory.last_write_response_cycle;
        if (planned != transfer + longint'(delta)) begin
          fail($sformatf("base guard round %0d: %s transfer on edge %0d, planned for edge %0d", round, held, transfer,
                         planned - longint'(delta)));
        end
        $display("cycle %0d: base guard round %0d: %b %0d edges after the request, %b %0d edges after the %s transfer",
                 cycle, round, first_resp, offset, resp, delta, held);
      end else begin
        $display("cycle %0d: base guard round %0d: %b %0d edges after the request", cycle, round, first_resp, offset);
      end
      memory.write_latency_min = 5;
      memory.write_latency_max = 5;
      drain(1000, $sformatf("base guard round %0d", round));
    end

    // Check that the writes turn from accepted to refused once, after the record edge
    turns = 0;
    last_accepted = accepted_at[2] ? 2 : 0;
    for (int offset = 3; offset <= 15; offset++) begin
      if (accepted_at[offset] != accepted_at[offset - 1]) turns++;
      if (accepted_at[offset]) last_accepted = offset;
    end
    $display("cycle %0d: base writes accepted up to %0d edges after the request handshake of a miss", cycle,
             last_accepted);
    if (turns != 1 || last_accepted != RECORD_EDGES) begin
      fail($sformatf("base writes 2 to 15 edges after a miss: %0d turns, last accepted %0d edges after, expected %0d",
                     turns, last_accepted, RECORD_EDGES));
    end
  endtask

  // Write orders and strobes while a fetch is held, a write split over either end of the window, and writes once
  // idle
  task automatic base_guard_orders(inout logic [16:0] base);
    logic [19:0]     dest;
    logic [16:0]     other;
    logic [1:0]      resp;
    longint unsigned filled;
    int              fetches_before;
    int              fills_before;
    $display("cycle %0d: table base guard, write orders and strobes", cycle);
    other = ~base;
    memory.read_latency_min = HOLD_CYCLES;
    memory.read_latency_max = HOLD_CYCLES;
    dest = dest_of(3, 231, 1);
    fetches_before = memory.fetches_of.exists(dest) ? memory.fetches_of[dest] : 0;
    fills_before = model.fill_count(dest);
    void'(host.send(dest));
    await_fetch(dest, fetches_before, "base write orders");
    expect_fetch_base(dest, base, "fetch after the base guard rounds");
    base_write(1'b0, other, SLVERR, "AW before W with a fetch held", ORDER_AW_FIRST);
    base_write(1'b1, other, SLVERR, "W before AW with a fetch held", ORDER_W_FIRST);
    base_write(1'b0, other, SLVERR, "AW and W together with a fetch held", ORDER_TOGETHER);
    base_write(1'b1, other, SLVERR, "wstrb 0 with a fetch held", ORDER_TOGETHER, 4'h0);
    base_write(1'b0, other, SLVERR, "wstrb 0 with a fetch held", ORDER_AW_FIRST, 4'h0);
    base_write(1'b0, other, SLVERR, "one byte with a fetch held", ORDER_W_FIRST, 4'h8);
    csr_write(CSR_LIMITS, shadow_limits ^ 32'h0000_0011, 4'hF, ORDER_W_FIRST);
    csr_expect(CSR_LIMITS, shadow_limits ^ 32'h0000_0011, "LIMITS written with a fetch held");
    csr_write(CSR_LIMITS, shadow_limits, 4'hF, ORDER_AW_FIRST);
    expect_base(base, "base after writes with a fetch held");

    // Send the data while the fetch is held and the address once it has filled
    csr.start_write(CSR_CTX_BASE_HI, base_high(other), 4'hF, 1'b0);
    memory.make_read_due_at(dest, cycle);
    await_fill(dest, fills_before, "base write split over the end of the window", filled);
    wait_cycles(4);
    csr.finish_write(resp);
    if (resp !== OKAY) fail($sformatf("base write with W in the window and AW after it answered %b", resp));
    base[16:9] = other[16:9];
    expect_base(base, "base after a write with W in the window");
    drain(1000, "base write split over the end of the window");

    // Send the address while idle and the data while a fetch is held
    dest = dest_of(3, 231, 2);
    fetches_before = memory.fetches_of.exists(dest) ? memory.fetches_of[dest] : 0;
    csr.start_write(CSR_CTX_BASE_LO, base_low(other), 4'hF, 1'b1);
    void'(host.send(dest));
    await_fetch(dest, fetches_before, "base write split over the start of the window");
    expect_fetch_base(dest, base, "fetch after a write with W in the window");
    csr.finish_write(resp);
    if (resp !== SLVERR) fail($sformatf("base write with AW before the window and W in it answered %b", resp));
    expect_base(base, "base after a write with AW before the window");
    memory.make_read_due_at(dest, cycle);
    memory.read_latency_min = 5;
    memory.read_latency_max = 5;
    drain(1000, "base write split over the start of the window");

    // Write with wstrb 0 and in full while idle
    base_write(1'b0, other, OKAY, "wstrb 0 while idle", ORDER_AW_FIRST, 4'h0);
    base_write(1'b1, other, OKAY, "wstrb 0 while idle", ORDER_W_FIRST, 4'h0);
    expect_base(base, "base after writes with wstrb 0 while idle");
    base[8:0] = other[8:0];
    base_write(1'b0, base, OKAY, "base write while idle");
    expect_base(base, "base after a write while idle");
    dest = dest_of(3, 231, 3);
    fetches_before = memory.fetches_of.exists(dest) ? memory.fetches_of[dest] : 0;
    void'(host.send(dest));
    await_fetch(dest, fetches_before, "fetch after a base write while idle");
    expect_fetch_base(dest, base, "fetch after a base write while idle");
    drain(1000, "fetch after a base write while idle");
  endtask

  task automatic base_guard();
    logic [16:0] base;
    base = TABLE_BASE[39:23];
    memory.any_base = 1'b1;
    fabric.delay_min = 4;
    fabric.delay_max = 4;
    memory.read_latency_min = 5;
    memory.read_latency_max = 5;
    memory.write_latency_min = 5;
    memory.write_latency_max = 5;

    // Stop aging, so that no reissue fetches a context and takes the base
    csr_write(CSR_AGE_TICK, 32'd0);
    base_guard_windows(base);
    base_guard_orders(base);
    configure(shadow_age_tick, shadow_limits[3:0], shadow_limits[5:4], TABLE_BASE);
    memory.any_base = 1'b0;
  endtask

  // A core reset ends the window one edge after it clears the engines on E3. A long reset cuts a held fetch, and a
  // base write on E3 + 1 must still be refused. Writes later in that reset and after it must be accepted, and the
  // next fetch must use the base written. A short reset then cuts that fetch, and a write on E3 + 2 must be accepted.
  task automatic base_guard_core_reset();
    logic [19:0]     dest;
    logic [16:0]     base;
    logic [16:0]     next;
    logic [1:0]      resp;
    longint unsigned start;
    longint unsigned planned;
    int              fetches_before;
    $display("cycle %0d: table base guard across a core reset", cycle);
    base = TABLE_BASE[39:23];
    memory.any_base = 1'b1;
    memory.read_latency_min = HOLD_CYCLES;
    memory.read_latency_max = HOLD_CYCLES;
    dest = dest_of(1, 233, 3);
    fetches_before = memory.fetches_of.exists(dest) ? memory.fetches_of[dest] : 0;
    void'(host.send(dest));
    await_fetch(dest, fetches_before, "base guard before a core reset");
    base_write(1'b0, moved_base(base, 1'b0, 1), SLVERR, "base write with a fetch held");
    expect_base(base, "base after a write with a fetch held");
    for (int pass = 0; pass < 2; pass++) begin
      int after_clear;
      after_clear = 1 + pass;

      // Take the pin low after edge E1 - 1 so that the write completes after_clear edges after E3
      aclk_edge(start);
      planned = start + 8;
      next = moved_base(base, 1'b0, 2 + pass);
      fork
        begin
          while (cycle < planned - longint'(after_clear) - 3) @(posedge clk);
          #(0.3 * period_ns);
          pulse_reset(1'b1, 1'b0, (pass == 0 ? 60.0 : 4.0) * period_ns);
        end
        begin
          base_write_checked(planned, 1'b0, base, next, pass == 0 ? SLVERR : OKAY, pass == 0,
                             $sformatf("base write %0d edges after E3 of a core reset that cut a fetch", after_clear),
                             resp);
          if (pass == 0) begin
            base = moved_base(base, 1'b1, 2);
            base_write(1'b1, base, OKAY, "base write in a core reset that cut a fetch");
            expect_base(base, "base written in a core reset");
            read_counters_in_reset();
          end
        end
      join
      $display("cycle %0d: base write %0d edges after E3 answered %b", cycle, after_clear, resp);

      // Hold a fetch of a new destination, which must use the base written after the reset
      if (pass == 0) begin
        wait_ready(300);
        base = moved_base(base, 1'b1, 3);
        base_write(1'b1, base, OKAY, "base write after a core reset that cut a fetch");
        expect_base(base, "base written after a core reset");
        dest = dest_of(1, 233, 4);
        fetches_before = memory.fetches_of.exists(dest) ? memory.fetches_of[dest] : 0;
        void'(host.send(dest));
        await_fetch(dest, fetches_before, "base guard after a core reset");
        expect_fetch_base(dest, base, "fetch after a core reset");
      end
    end
    memory.read_latency_min = 4;
    memory.read_latency_max = 30;
    base_write(1'b0, TABLE_BASE[39:23], OKAY, "base write while idle");
    base_write(1'b1, TABLE_BASE[39:23], OKAY, "base write while idle");
    check_configuration("base guard across a core reset");
    memory.any_base = 1'b0;
  endtask

  // An AXI4-Lite reset clears the base with a fetch held, and base writes stay refused after it until the fill
  task automatic base_guard_csr_reset();
    logic [19:0]     dest;
    logic [16:0]     base;
    logic [16:0]     cleared;
    longint unsigned filled;
    int              fetches_before;
    int              fills_before;
    $display("cycle %0d: table base guard across an AXI4-Lite reset", cycle);
    base = TABLE_BASE[39:23];
    memory.any_base = 1'b1;
    base_write(1'b0, base, OKAY, "base write while idle");
    base_write(1'b1, base, OKAY, "base write while idle");
    memory.read_latency_min = HOLD_CYCLES;
    memory.read_latency_max = HOLD_CYCLES;
    dest = dest_of(2, 233, 3);
    fetches_before = memory.fetches_of.exists(dest) ? memory.fetches_of[dest] : 0;
    fills_before = model.fill_count(dest);
    void'(host.send(dest));
    await_fetch(dest, fetches_before, "base guard before an AXI4-Lite reset");
    expect_fetch_base(dest, base, "fetch before an AXI4-Lite reset");
    #(0.3 * period_ns);
    pulse_reset(1'b0, 1'b1, 4.0 * period_ns);
    @(posedge s_axil_aclk);
    model.set_retry_limit(test_limits[5:4], RESET_LIMITS[5:4]);
    @(posedge s_axil_aclk);
    csr_checks = 1'b1;
    cleared = '0;
    expect_base(cleared, "base after an AXI4-Lite reset with a fetch held");
    base_write(1'b0, base, SLVERR, "base write after an AXI4-Lite reset with a fetch held");
    base_write(1'b1, base, SLVERR, "base write after an AXI4-Lite reset with a fetch held");
    expect_base(cleared, "base after refused writes");
    memory.make_read_due_at(dest, cycle);
    await_fill(dest, fills_before, "base guard after an AXI4-Lite reset", filled);
    memory.read_latency_min = 4;
    memory.read_latency_max = 30;
    drain(1000, "base guard across an AXI4-Lite reset");
    base_write(1'b0, base, OKAY, "base write after the fill");
    cleared[8:0] = base[8:0];
    expect_base(cleared, "base after a write after the fill");
    base_write(1'b0, '0, OKAY, "base write while idle");
    csr_write(CSR_AGE_TICK, test_age_tick);
    csr_write(CSR_LIMITS, test_limits);
    shadow_age_tick = test_age_tick;
    shadow_limits = test_limits;
    model.set_retry_limit(shadow_limits[5:4], shadow_limits[5:4]);
    check_configuration("base guard across an AXI4-Lite reset");
    memory.any_base = 1'b0;
  endtask

  // Base writes in traffic, alternating two tables, until base_traffic_on falls. Each is read back, and the table
  // base watch checks every transfer against the base read. The ports cannot show where the window starts, so a
  // response that differs from the effect is accepted only on an edge that the fill port allows to be a boundary.
  bit base_traffic_on   = 1'b0;
  bit base_traffic_busy = 1'b0;

  task automatic base_writes_in_traffic();
    logic [16:0]     base;
    logic [31:0]     held;
    logic [1:0]      resp;
    logic [1:0]      effect;
    longint unsigned completed;
    int              accepted;
    int              refused;
    int              boundaries;
    int              step;
    base = TABLE_BASE[39:23];
    accepted = 0;
    refused = 0;
    boundaries = 0;
    step = 0;
    memory.any_base = 1'b1;
    while (base_traffic_on) begin
      logic [16:0] next;
      next = base ^ 17'h0_0055;

      // Write, then read the effect back before the watch goes on
      base_effect_pending = 1'b1;
      csr.write(CSR_CTX_BASE_LO, base_low(next), 4'hF, step % 3, resp);
      completed = csr.completed_cycle;
      csr_read(CSR_CTX_BASE_LO, held);
      if (held === base_low(next)) begin
        effect = OKAY;
        accepted++;
        base = next;
      end else if (held === base_low(base)) begin
        effect = SLVERR;
        refused++;
      end else begin
        effect = SLVERR;
        fail($sformatf("base write in traffic: CTX_BASE_LO reads %08h, expected %08h or %08h", held, base_low(base),
                       base_low(next)));
        base[8:0] = held[31:23];
      end
      base_effect_of[completed] = effect;
      base_effect_pending = 1'b0;

      // Check the response
      if (resp !== OKAY && resp !== SLVERR) begin
        fail($sformatf("base write in traffic answered %b", resp));
      end else if (resp !== effect) begin
        boundaries++;
        if (!boundary_possible(completed, effect === OKAY)) begin
          fail($sformatf("base write in traffic on edge %0d answered %b but was %s, away from a boundary edge",
                         completed, resp, effect_text(effect === OKAY)));
        end
      end
      wait_cycles(3 + step % 11);
      step++;
    end
    if (base != TABLE_BASE[39:23]) base_write(1'b0, TABLE_BASE[39:23], OKAY, "base write after traffic");
    $display("cycle %0d: base writes in traffic: %0d accepted, %0d refused, %0d with the other response", cycle,
             accepted, refused, boundaries);
    if (accepted == 0 || refused == 0) fail("base writes in traffic were not both accepted and refused");
    base = TABLE_BASE[39:23];
    expect_base(base, "base after writes in traffic");
    memory.any_base = 1'b0;
    base_traffic_busy = 1'b0;
  endtask
`endif

  // Main

  initial begin
    void'($value$plusargs("test=%s", test));
    host.trace = $test$plusargs("trace");
    fabric.trace = $test$plusargs("trace");
    $display("test %s, clk period %0.3f ns", test, period_ns);
    start_up(test == "reset_core" || test == "reset_csr" || test == "reset_both");
    case (test)
      "workload":   test_workload();
      "latency":    test_latency();
      "ordering":   test_ordering();
      "miss":       test_miss();
      "reissue":    test_reissue();
      "retry":      test_retry();
      "axi_errors": test_axi_errors();
      "reset_core": test_reset(1'b1, 1'b0);
      "reset_csr":  test_reset(1'b0, 1'b1);
      "reset_both": test_reset(1'b1, 1'b1);
      "csr":        test_csr();
      "slots":      test_slots();
      default:      fail($sformatf("unknown test %s", test));
    endcase
    drain(4000, "end of test");
`ifdef TCC_METAL_REVISION
    check_table_accesses();
    $display("cycle %0d: table base watch: %0d AR and AW transfers checked against CTX_BASE, %0d write-backs %s",
             cycle, table_checks, table_pairs, "against their fetch");
`endif
    model.final_check();
    if (error_count == 0) begin
      $display("test %s: %0d requests, %0d transmit words, %0d completions", test, host.accepted_count,
               fabric.tx_count, host.completed_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  end

endmodule
