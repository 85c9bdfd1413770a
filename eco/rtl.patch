diff -ru a/rtl/peq_capture.sv b/rtl/peq_capture.sv
--- a/rtl/peq_capture.sv
+++ b/rtl/peq_capture.sv
@@ -24,6 +24,7 @@
     output logic                    read_pair,
     output logic                    read_ready,
     output logic [7:0]              capture_count,
+    output logic                    fb_high,
 
     input  logic                    search_start,
     input  logic                    search_rd_en,
@@ -206,6 +207,20 @@
     assign fb_wdata = fb_word;
     assign memory_write = write_select;
 
+    // Flag a written word near full scale
+    // Only the 12-bit configuration has STATUS.FB_HIGH.
+    if (FB_BITS == 12) begin : high
+        logic [3:0] sample_high;
+
+        for (genvar s = 0; s < 4; s++) begin : sample
+            assign sample_high[s] = fb_word[12 * s + 11] ^ fb_word[12 * s + 10];
+        end
+
+        assign fb_high = capturing & (|sample_high);
+    end else begin : no_high
+        assign fb_high = 1'b0;
+    end
+
     // Drive the memory pins
     logic [1:0] tx_read;
     logic [1:0] fb_read;
diff -ru a/rtl/peq_regs.sv b/rtl/peq_regs.sv
--- a/rtl/peq_regs.sv
+++ b/rtl/peq_regs.sv
@@ -57,11 +57,12 @@
     input  logic [8*TAPS-1:0]    active_coef,
     input  logic [47:0]          tx_rdata,
     input  logic [FB_WORD-1:0]   fb_rdata,
-    input  logic                 fir_clip
+    input  logic                 fir_clip,
+    input  logic                 fb_high
 );
 
-    // Version 2 adds STATUS.CLIPPED, and version 0x14 names the 14-bit derivative
-    localparam logic [7:0] VERSION = FB_BITS == 14 ? 8'h14 : 8'h02;
+    // Version 3 adds STATUS.FB_HIGH, version 2 STATUS.CLIPPED, and version 0x14 names the 14-bit derivative
+    localparam logic [7:0] VERSION = FB_BITS == 14 ? 8'h14 : 8'h03;
     localparam logic [GAIN_BITS-1:0] GAIN_LIMIT = GAIN_BITS'(FB_BITS - 10);
 
     // Decode the word address
@@ -95,6 +96,7 @@
     logic                search_done_flag;
     logic                update_done_flag;
     logic                clipped_flag;
+    logic                fb_high_flag;
     logic [SUM_BITS-1:0] peak;
     logic [15:0]         update_count;
     logic [FB_WORD-33:0] mem_high;
@@ -111,7 +113,7 @@
     logic [31:0] read_value;
     logic        register_readable;
 
-    assign status = {8'd0, capture_count, 4'd0, clipped_flag, update_done_flag, search_done_flag, trig_dropped_flag,
+    assign status = {8'd0, capture_count, 3'd0, fb_high_flag, clipped_flag, update_done_flag, search_done_flag, trig_dropped_flag,
                      1'b0, read_ready, read_pair, load_pending, updating, searching, swap_pending, capturing};
     always_comb begin
         coef_value = 16'd0;
@@ -289,6 +291,22 @@
         end
     end
 
+    // Keep STATUS.FB_HIGH with 12-bit feedback only
+    if (FB_BITS == 12) begin : high
+        always_ff @(posedge clk or negedge rst_n) begin
+            if (!rst_n) begin
+                fb_high_flag <= 1'b0;
+            end else begin
+                fb_high_flag <= fb_high | (fb_high_flag & ~(write_request & is_status & req_wdata[12]));
+            end
+        end
+    end else begin : no_high
+        logic unused_high;
+
+        assign fb_high_flag = 1'b0;
+        assign unused_high = fb_high;
+    end
+
     // Keep the search peak
     logic        peak_clk;
 
diff -ru a/rtl/peq_top_body.svh b/rtl/peq_top_body.svh
--- a/rtl/peq_top_body.svh
+++ b/rtl/peq_top_body.svh
@@ -102,6 +102,7 @@
     logic [47:0]          tx_rdata;
     logic [FB_WORD-1:0]   fb_rdata;
     logic                 fir_clip;
+    logic                 fb_high;
 
     peq_regs #(
         .TAPS    (TAPS),
@@ -153,7 +154,8 @@
         .active_coef         (active_coef),
         .tx_rdata            (tx_rdata),
         .fb_rdata            (fb_rdata),
-        .fir_clip            (fir_clip)
+        .fir_clip            (fir_clip),
+        .fb_high             (fb_high)
     );
 
     // Order captures, updates and loads
@@ -220,6 +222,7 @@
         .read_pair         (read_pair),
         .read_ready        (read_ready),
         .capture_count     (capture_count),
+        .fb_high           (fb_high),
         .search_start      (search_start),
         .search_rd_en      (search_rd_en),
         .search_rd_fb_addr (search_rd_fb_addr),
