--- a/rtl/top/tcc_csr.sv
+++ b/rtl/top/tcc_csr.sv
@@ -6,6 +6,8 @@
   input  logic                  port_release,
   input  logic                  port_gate_n,
   input  logic                  scan_en,
+  // Fetch or write-back in flight, on clk, which refuses writes of the context table base
+  input  logic                  base_in_use,
   input  logic                  s_axil_awvalid,
   output logic                  s_axil_awready,
   input  logic [11:0]           s_axil_awaddr,
@@ -32,7 +34,8 @@
   output logic [16:0]           ctx_base
 );
 
-  localparam logic [31:0] BLOCK_ID       = 32'h7CC0_0100;
+  // ID[7:0] is the metal revision
+  localparam logic [31:0] BLOCK_ID       = 32'h7CC0_0101;
   localparam logic [9:0]  AGE_TICK_WORD  = 10'h001;
   localparam logic [9:0]  LIMITS_WORD    = 10'h002;
   localparam logic [9:0]  BASE_LOW_WORD  = 10'h003;
@@ -56,6 +59,8 @@
   logic [3:0]  write_strobe;
   logic        write_now;
   logic        write_mapped;
+  logic        write_refused;
+  logic        base_open;
   logic        write_done_q;
   logic        write_error_q;
   logic        b_valid_q;
@@ -141,6 +146,13 @@
   assign write_now    = (aw_held_q | aw_fire) & (w_held_q | w_fire);
   assign write_mapped = write_word inside {AGE_TICK_WORD, LIMITS_WORD, BASE_LOW_WORD, BASE_HIGH_WORD};
 
+  // A write of CTX_BASE_LO or CTX_BASE_HI that completes while the base is in use changes nothing and returns SLVERR,
+  // whatever its wstrb. base_in_use is taken at the csr_clk edge that completes the write, which is also a clk edge.
+  // A refusal counts only while the register domain runs, as in the spare gates; no write completes in its reset.
+  assign base_open     = ~base_in_use;
+  assign write_refused = write_now & (write_word == BASE_LOW_WORD || write_word == BASE_HIGH_WORD) & base_in_use &
+                         domain_rst_n;
+
   // Sequence the write and its response
   always_ff @(posedge csr_clk) begin
     if (!domain_rst_n) begin
@@ -158,7 +170,7 @@
 
   always_ff @(posedge csr_clk) begin
     if (write_now) begin
-      write_error_q <= ~write_mapped;
+      write_error_q <= ~write_mapped | write_refused;
     end
   end
 
@@ -196,7 +208,7 @@
 
   tcc_clock_gate u_base_low_gate (
     .clk         (csr_clk),
-    .enable      ((write_now && write_word == BASE_LOW_WORD) || !domain_rst_n),
+    .enable      ((write_now && write_word == BASE_LOW_WORD && base_open) || !domain_rst_n),
     .test_enable (scan_en),
     .gated_clk   (base_low_clk)
   );
@@ -207,7 +219,7 @@
 
   tcc_clock_gate u_base_high_gate (
     .clk         (csr_clk),
-    .enable      ((write_now && write_word == BASE_HIGH_WORD) || !domain_rst_n),
+    .enable      ((write_now && write_word == BASE_HIGH_WORD && base_open) || !domain_rst_n),
     .test_enable (scan_en),
     .gated_clk   (base_high_clk)
   );
--- a/rtl/top/tcc_fetch_engine.sv
+++ b/rtl/top/tcc_fetch_engine.sv
@@ -29,6 +29,9 @@
   input  logic [3:0]       fill_taken,
   output logic [3:0]       fill_done,
   output logic [3:0][2:0]  fill_mshr,
+  // Fetches queued, and the read IDs held
+  output logic             fetch_queued,
+  output logic [15:0]      read_ids_held,
   output logic             fill_error_event
 );
 
@@ -106,7 +109,8 @@
     .give_back_id (r_id),
     .available    (id_available),
     .free_id      (free_id),
-    .busy         (id_busy)
+    .busy         (id_busy),
+    .held         ()
   );
 
   // Take the hold and the room for an issue from registers. A head that stays, with no new write-back, can only lose
@@ -228,6 +232,9 @@
 
   assign fill_done = fill_taken;
 
+  assign fetch_queued  = queue_valid;
+  assign read_ids_held = id_busy;
+
   // synopsys translate_off
   // Check nothing until the reset has been low on two edges in a row. The copies of the synchronized reset start
   // random, so one low sample does not show that the reset has acted.
--- a/rtl/top/tcc_id_pool.sv
+++ b/rtl/top/tcc_id_pool.sv
@@ -1,6 +1,9 @@
 // AXI ID pool
 
-module tcc_id_pool (
+module tcc_id_pool #(
+  // IDs whose busy bit is also held in a copy register, read on held
+  parameter logic [15:0] COPIES = '0
+) (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        take,
@@ -8,7 +11,9 @@
   input  logic [3:0]  give_back_id,
   output logic        available,
   output logic [3:0]  free_id,
-  output logic [15:0] busy
+  output logic [15:0] busy,
+  // busy, with the IDs of COPIES taken from their copy registers, which hold the same value every cycle
+  output logic [15:0] held
 );
 
   logic [15:0] busy_q;
@@ -39,4 +44,27 @@
     end
   end
 
+  // A copy register takes the next state of its busy bit, so the two are equal in every cycle. The metal revision
+  // reads IDs 11 and 12 of the write-back pool through copies, because every wire of those two bits lies above M5 in
+  // the taped-out layout, where the revision's spare cells cannot reach them.
+  for (genvar id = 0; id < 16; id++) begin : g_held
+    if (COPIES[id]) begin : g_copy
+      logic copy_q;
+      always_ff @(posedge clk) begin
+        if (!rst_n) begin
+          copy_q <= 1'b0;
+        end else if (take && free_id == 4'(id)) begin
+          copy_q <= 1'b1;
+        end else if (give_back && give_back_id == 4'(id)) begin
+          copy_q <= 1'b0;
+        end else begin
+          copy_q <= busy_q[id];
+        end
+      end
+      assign held[id] = copy_q;
+    end else begin : g_busy
+      assign held[id] = busy_q[id];
+    end
+  end
+
 endmodule
--- a/rtl/top/tcc_miss_handler.sv
+++ b/rtl/top/tcc_miss_handler.sv
@@ -50,6 +50,8 @@
   input  logic [3:0]        m_axi_bid,
   input  logic [1:0]        m_axi_bresp,
   output logic              fill_error_event,
+  // A miss record, fetch or write-back in flight from the record register to the fill port
+  output logic              base_in_use,
   output logic              writeback_error_event
 );
 
@@ -103,6 +105,11 @@
   logic [127:0]       response_rdata;
   logic [15:0]        writeback_pending;
   logic [15:0][19:0]  writeback_dest;
+  logic               fetch_queued;
+  logic [15:0]        read_ids_held;
+  logic               fetches_in_use_q;
+  logic               writebacks_in_use_q;
+  logic [15:0]        writeback_ids_held;
 
   // Land the slices' MSHR releases before the list logic decodes them
   always_ff @(posedge clk) begin
@@ -315,6 +322,8 @@
     .fill_taken        (fill_taken),
     .fill_done         (fill_done),
     .fill_mshr         (fill_mshr),
+    .fetch_queued      (fetch_queued),
+    .read_ids_held     (read_ids_held),
     .fill_error_event  (fill_error_event)
   );
 
@@ -331,6 +340,7 @@
     .request_dest          (record.wb_dest),
     .request_context       (record.wb_context),
     .pending               (writeback_pending),
+    .ids_held              (writeback_ids_held),
     .pending_dest          (writeback_dest),
     .m_axi_awvalid         (m_axi_awvalid),
     .m_axi_awready         (m_axi_awready),
@@ -347,6 +357,17 @@
     .writeback_error_event (writeback_error_event)
   );
 
+  // Mark the context table base in use from the cycle the record register holds a record until a cycle after the
+  // last of its fetch and write-back is answered. Only the record register counts in the cycle itself. Everything
+  // counts a cycle late, which closes every gap between one step and the next and gives the wide ORs of the ID pools
+  // a cycle of their own.
+  always_ff @(posedge clk) begin
+    fetches_in_use_q    <= record_valid_q | fetch_queued | (|read_ids_held);
+    writebacks_in_use_q <= |writeback_ids_held;
+  end
+
+  assign base_in_use = record_valid_q | fetches_in_use_q | writebacks_in_use_q;
+
   // synopsys translate_off
   // Check nothing until the reset has been low on two edges in a row. The copies of the synchronized reset start
   // random, so one low sample does not show that the reset has acted.
--- a/rtl/top/tcc_top.sv
+++ b/rtl/top/tcc_top.sv
@@ -111,6 +111,7 @@
   logic [3:0]           beat_first;
   logic [3:0]           beat_second;
   logic [3:0][94:0]     beat_data;
+  logic                 base_in_use;
   logic [3:0]           edge_mshr_free;
   logic [3:0][2:0]      edge_mshr_free_id;
   logic [3:0]           edge_done_req;
@@ -575,6 +576,7 @@
     .m_axi_bid             (m_axi_bid),
     .m_axi_bresp           (m_axi_bresp),
     .fill_error_event      (fill_error_event),
+    .base_in_use           (base_in_use),
     .writeback_error_event (writeback_error_event)
   );
 
@@ -585,6 +587,7 @@
     .port_release          (csr_port_release),
     .port_gate_n           (csr_port_gate_n),
     .scan_en               (scan_en),
+    .base_in_use           (base_in_use),
     .s_axil_awvalid        (s_axil_awvalid),
     .s_axil_awready        (s_axil_awready),
     .s_axil_awaddr         (s_axil_awaddr),
--- a/rtl/top/tcc_writeback_engine.sv
+++ b/rtl/top/tcc_writeback_engine.sv
@@ -12,6 +12,7 @@
   input  logic [19:0]       request_dest,
   input  logic [63:0]       request_context,
   output logic [15:0]       pending,
+  output logic [15:0]       ids_held,
   output logic [15:0][19:0] pending_dest,
   output logic              m_axi_awvalid,
   input  logic              m_axi_awready,
@@ -46,7 +47,9 @@
   logic         b_error_q;
 
   // Write IDs, each held with its destination until the B response
-  tcc_id_pool u_id_pool (
+  tcc_id_pool #(
+    .COPIES       (16'h1800)
+  ) u_id_pool (
     .clk          (clk),
     .rst_n        (rst_n),
     .take         (accept),
@@ -54,7 +57,8 @@
     .give_back_id (b_id_q),
     .available    (id_available),
     .free_id      (free_id),
-    .busy         (pending)
+    .busy         (pending),
+    .held         (ids_held)
   );
 
   // Offer readiness from a register. Without an accept, IDs and skid space only come free, so the registered value
