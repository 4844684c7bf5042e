Functional ECO 1 of zrop8, RTL: read-and-clear aliases of the five counters

--- a/rtl/zrop_csr.sv
+++ b/rtl/zrop_csr.sv
@@ -61,6 +61,11 @@
   localparam logic [9:0] WORD_EXPAND_COUNT = 10'h00A;
   localparam logic [9:0] WORD_WRITEBACK_COUNT = 10'h00B;
   localparam logic [9:0] WORD_PASS_COUNT = 10'h00C;
+  localparam logic [9:0] WORD_QUAD_COUNT_RC = 10'h010;
+  localparam logic [9:0] WORD_MISS_COUNT_RC = 10'h011;
+  localparam logic [9:0] WORD_EXPAND_COUNT_RC = 10'h012;
+  localparam logic [9:0] WORD_WRITEBACK_COUNT_RC = 10'h013;
+  localparam logic [9:0] WORD_PASS_COUNT_RC = 10'h014;
 
   localparam logic [31:0] BLOCK_ID = 32'h5A52_4F50;
 
@@ -110,6 +115,11 @@
   logic [31:0] pass_count_q;
   logic        counter_enable;
   logic        counter_clk;
+  logic        quad_read_clear;
+  logic        miss_read_clear;
+  logic        expand_read_clear;
+  logic        writeback_read_clear;
+  logic        pass_read_clear;
 
   logic        read_take;
   logic [31:0] read_value;
@@ -347,12 +357,25 @@
   end
 
   // Counters
+  // A read of a counter's alias, in the cycle in which the core takes it, loads the counter with that
+  // cycle's events, so that successive alias reads add up to every event.
+  assign quad_read_clear = read_take & (read_address == WORD_QUAD_COUNT_RC);
+  assign miss_read_clear = read_take & (read_address == WORD_MISS_COUNT_RC);
+  assign expand_read_clear = read_take & (read_address == WORD_EXPAND_COUNT_RC);
+  assign writeback_read_clear = read_take & (read_address == WORD_WRITEBACK_COUNT_RC);
+  assign pass_read_clear = read_take & (read_address == WORD_PASS_COUNT_RC);
+
   assign counter_enable = event_quad
                         | event_miss
                         | event_expand
                         | event_writeback
                         | (|event_pass_count)
                         | clear_requested_q
+                        | quad_read_clear
+                        | miss_read_clear
+                        | expand_read_clear
+                        | writeback_read_clear
+                        | pass_read_clear
                         | ~core_rst_n;
 
   zrop_clock_gate u_counter_gate (
@@ -362,18 +385,53 @@
     .gated_clk   (counter_clk)
   );
 
+  // A clear in the same cycle wins over an alias read
   always_ff @(posedge counter_clk) begin
     if (!core_rst_n || clear_counters) begin
       quad_count_q <= '0;
-      miss_count_q <= '0;
-      expand_count_q <= '0;
-      writeback_count_q <= '0;
-      pass_count_q <= '0;
+    end else if (quad_read_clear) begin
+      quad_count_q <= {31'd0, event_quad};
     end else begin
       quad_count_q <= quad_count_q + {31'd0, event_quad};
+    end
+  end
+
+  always_ff @(posedge counter_clk) begin
+    if (!core_rst_n || clear_counters) begin
+      miss_count_q <= '0;
+    end else if (miss_read_clear) begin
+      miss_count_q <= {31'd0, event_miss};
+    end else begin
       miss_count_q <= miss_count_q + {31'd0, event_miss};
+    end
+  end
+
+  always_ff @(posedge counter_clk) begin
+    if (!core_rst_n || clear_counters) begin
+      expand_count_q <= '0;
+    end else if (expand_read_clear) begin
+      expand_count_q <= {31'd0, event_expand};
+    end else begin
       expand_count_q <= expand_count_q + {31'd0, event_expand};
+    end
+  end
+
+  always_ff @(posedge counter_clk) begin
+    if (!core_rst_n || clear_counters) begin
+      writeback_count_q <= '0;
+    end else if (writeback_read_clear) begin
+      writeback_count_q <= {31'd0, event_writeback};
+    end else begin
       writeback_count_q <= writeback_count_q + {31'd0, event_writeback};
+    end
+  end
+
+  always_ff @(posedge counter_clk) begin
+    if (!core_rst_n || clear_counters) begin
+      pass_count_q <= '0;
+    end else if (pass_read_clear) begin
+      pass_count_q <= {27'd0, event_pass_count};
+    end else begin
       pass_count_q <= pass_count_q + {27'd0, event_pass_count};
     end
   end
@@ -394,6 +452,11 @@
       WORD_EXPAND_COUNT: read_value = expand_count_q;
       WORD_WRITEBACK_COUNT: read_value = writeback_count_q;
       WORD_PASS_COUNT: read_value = pass_count_q;
+      WORD_QUAD_COUNT_RC: read_value = quad_count_q;
+      WORD_MISS_COUNT_RC: read_value = miss_count_q;
+      WORD_EXPAND_COUNT_RC: read_value = expand_count_q;
+      WORD_WRITEBACK_COUNT_RC: read_value = writeback_count_q;
+      WORD_PASS_COUNT_RC: read_value = pass_count_q;
       default: read_unmapped = 1'b1;
     endcase
   end
