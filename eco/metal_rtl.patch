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
@@ -141,6 +146,11 @@
   assign write_now    = (aw_held_q | aw_fire) & (w_held_q | w_fire);
   assign write_mapped = write_word inside {AGE_TICK_WORD, LIMITS_WORD, BASE_LOW_WORD, BASE_HIGH_WORD};
 
+  // A write of CTX_BASE_LO or CTX_BASE_HI that completes while the base is in use changes nothing and returns SLVERR,
+  // whatever its wstrb. base_in_use is taken at the csr_clk edge that completes the write, which is also a clk edge.
+  assign base_open     = ~base_in_use;
+  assign write_refused = write_now & (write_word == BASE_LOW_WORD || write_word == BASE_HIGH_WORD) & base_in_use;
+
   // Sequence the write and its response
   always_ff @(posedge csr_clk) begin
     if (!domain_rst_n) begin
@@ -158,7 +168,7 @@
 
   always_ff @(posedge csr_clk) begin
     if (write_now) begin
-      write_error_q <= ~write_mapped;
+      write_error_q <= ~write_mapped | write_refused;
     end
   end
 
@@ -196,7 +206,7 @@
 
   tcc_clock_gate u_base_low_gate (
     .clk         (csr_clk),
-    .enable      ((write_now && write_word == BASE_LOW_WORD) || !domain_rst_n),
+    .enable      ((write_now && write_word == BASE_LOW_WORD && base_open) || !domain_rst_n),
     .test_enable (scan_en),
     .gated_clk   (base_low_clk)
   );
@@ -207,7 +217,7 @@
 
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
 
@@ -228,6 +231,9 @@
 
   assign fill_done = fill_taken;
 
+  assign fetch_queued  = queue_valid;
+  assign read_ids_held = id_busy;
+
   // synopsys translate_off
   // Check nothing until the reset has been low on two edges in a row. The copies of the synchronized reset start
   // random, so one low sample does not show that the reset has acted.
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
 
@@ -103,6 +105,10 @@
   logic [127:0]       response_rdata;
   logic [15:0]        writeback_pending;
   logic [15:0][19:0]  writeback_dest;
+  logic               fetch_queued;
+  logic [15:0]        read_ids_held;
+  logic               fetches_in_use_q;
+  logic               writebacks_in_use_q;
 
   // Land the slices' MSHR releases before the list logic decodes them
   always_ff @(posedge clk) begin
@@ -315,6 +321,8 @@
     .fill_taken        (fill_taken),
     .fill_done         (fill_done),
     .fill_mshr         (fill_mshr),
+    .fetch_queued      (fetch_queued),
+    .read_ids_held     (read_ids_held),
     .fill_error_event  (fill_error_event)
   );
 
@@ -347,6 +355,17 @@
     .writeback_error_event (writeback_error_event)
   );
 
+  // Mark the context table base in use from the cycle the record register holds a record until a cycle after the
+  // last of its fetch and write-back is answered. Only the record register counts in the cycle itself. Everything
+  // counts a cycle late, which closes every gap between one step and the next and gives the wide ORs of the ID pools
+  // a cycle of their own.
+  always_ff @(posedge clk) begin
+    fetches_in_use_q    <= record_valid_q | fetch_queued | (|read_ids_held);
+    writebacks_in_use_q <= |writeback_pending;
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
