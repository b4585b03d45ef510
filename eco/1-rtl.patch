diff --git a/rtl/cts_ftl_ingress.sv b/rtl/cts_ftl_ingress.sv
index 4932b85..b8d20cd 100644
--- a/rtl/cts_ftl_ingress.sv
+++ b/rtl/cts_ftl_ingress.sv
@@ -23,6 +23,7 @@ module cts_ftl_ingress (
   input  wire         alloc_ready,
   input  wire [7:0]   alloc_index,
   input  wire [8:0]   page_count,
+  input  wire         table_full,
 
   // responses decided here
   output wire         ingress_rsp_valid,
@@ -53,6 +54,8 @@ module cts_ftl_ingress (
 
   localparam [3:0] CODE_FULL       = 4'd3;
   localparam [3:0] CODE_RANGE      = 4'd4;
+  localparam [3:0] CODE_DISABLED   = 4'd5;
+  localparam [3:0] CODE_TABLE_FULL = 4'd6;
   localparam [3:0] CODE_BAD_KIND   = 4'd1;
   localparam [3:0] CODE_BAD_CONFIG = 4'd5;
 
@@ -175,34 +178,54 @@ module cts_ftl_ingress (
   wire request      = (is_line | is_page) & ~reject;
   wire dispatch     = request | is_load | is_unload;
 
+  // Requests turned away
+  // A LINE or PAGE for a disabled channel is rejected with DISABLED. While
+  // any channel is disabled its queued requests may hold every entry until a
+  // later CONFIG, so a request that finds the table full is rejected with
+  // TABLE_FULL instead of holding the link. Both override the decisions
+  // above, which are kept as they were so that the change lands on the
+  // routed design as a select in front of them.
+  wire channel_on   = channel_enable[packet_channel];
+  wire in_range     = (is_line | is_page) & ~line_range & ~page_range;
+  wire disabled     = in_range & ~channel_on;
+  wire table_reject = in_range & channel_on & ~page_full & ~(&channel_enable) & table_full;
+  wire turned_away  = disabled | table_reject;
+
   // per-channel credits for the buffers beside the partitions
   reg  [1:0] credit [0:3];
   wire [3:0] credit_return;
 
   wire credit_ok = credit[packet_channel] != 2'd0;
 
-  assign packet_pop = packet_valid & (respond ? ingress_rsp_ready :
-                                      dispatch ? (credit_ok & (alloc_ready | ~request)) :
-                                      1'b1);
+  (* keep *) wire pop_checked = packet_valid & (respond ? ingress_rsp_ready :
+                                                 dispatch ? (credit_ok & (alloc_ready | ~request)) :
+                                                 1'b1);
+  (* keep *) wire dispatch_checked = pop_checked & dispatch;
+
+  assign packet_pop = turned_away ? (packet_valid & ingress_rsp_ready) : pop_checked;
 
-  wire dispatch_pop = packet_pop & dispatch;
+  wire dispatch_pop = dispatch_checked & ~turned_away;
 
   // table allocation
   wire [23:0] deadline = packet_time + {8'd0, packet_budget};
 
-  assign alloc_valid = packet_valid & request & credit_ok;
+  (* keep *) wire alloc_checked = packet_valid & request & credit_ok;
+
+  assign alloc_valid = alloc_checked & ~turned_away;
   assign alloc_page  = is_page;
   assign alloc_entry = {packet_tag, packet_channel, packet_die, packet_plane, packet_line, packet_last, deadline};
 
   // own responses
-  wire [3:0] rsp_kind = reject ? RSP_REJECT : RSP_ERROR;
-  wire [3:0] rsp_code = bad_kind ? CODE_BAD_KIND :
+  wire [3:0] rsp_kind = (reject | turned_away) ? RSP_REJECT : RSP_ERROR;
+  wire [3:0] rsp_code = disabled ? CODE_DISABLED :
+                        table_reject ? CODE_TABLE_FULL :
+                        bad_kind ? CODE_BAD_KIND :
                         bad_config ? CODE_BAD_CONFIG :
                         page_full ? CODE_FULL :
                         CODE_RANGE;
-  wire [15:0] rsp_tag = reject ? packet_tag : 16'd0;
+  wire [15:0] rsp_tag = (reject | turned_away) ? packet_tag : 16'd0;
 
-  assign ingress_rsp_valid = packet_valid & respond;
+  assign ingress_rsp_valid = packet_valid & (respond | turned_away);
   assign ingress_rsp_data  = {rsp_kind, packet_channel, packet_die, packet_plane, rsp_code, rsp_tag};
 
   // configuration registers
diff --git a/rtl/cts_group.sv b/rtl/cts_group.sv
index 8f757a5..b7ebb02 100644
--- a/rtl/cts_group.sv
+++ b/rtl/cts_group.sv
@@ -112,6 +112,7 @@ module cts_group (
   wire        alloc_ready;
   wire [7:0]  alloc_index;
   wire [8:0]  page_count;
+  wire        table_full;
   wire        ingress_rsp_valid;
   wire [31:0] ingress_rsp_data;
   wire        ingress_rsp_ready;
@@ -170,6 +171,7 @@ module cts_group (
     .alloc_ready      (alloc_ready),
     .alloc_index      (alloc_index),
     .page_count       (page_count),
+    .table_full       (table_full),
     .ingress_rsp_valid(ingress_rsp_valid),
     .ingress_rsp_data (ingress_rsp_data),
     .ingress_rsp_ready(ingress_rsp_ready),
@@ -195,6 +197,7 @@ module cts_group (
     .alloc_ready      (alloc_ready),
     .alloc_index      (alloc_index),
     .page_count       (page_count),
+    .table_full       (table_full),
     .table_read_valid (table_read_valid),
     .table_read_index (table_read_index),
     .table_read_ready (table_read_ready),
diff --git a/rtl/cts_request_table.sv b/rtl/cts_request_table.sv
index 800b737..d3bcd2d 100644
--- a/rtl/cts_request_table.sv
+++ b/rtl/cts_request_table.sv
@@ -16,6 +16,7 @@ module cts_request_table (
   output wire        alloc_ready,
   output wire [7:0]  alloc_index,
   output wire [8:0]  page_count,
+  output wire        table_full,
 
   // entry reads for the reassembly
   input  wire        table_read_valid,
@@ -170,7 +171,11 @@ module cts_request_table (
   assign alloc_ready = candidate_head_valid & ~write_spare_valid;
   assign alloc_index = candidate_head;
 
-  wire alloc_take = alloc_valid & alloc_ready;
+  // No entry reserved, and none free in the last cycle's map. An entry freed
+  // in the last few cycles can still read as held here.
+  assign table_full = ~candidate_head_valid & ~group_pick_valid;
+
+  (* keep *) wire alloc_take = alloc_valid & alloc_ready;
 
   always @(posedge clk_core) begin
     if (!rst_core_n) begin
@@ -232,9 +237,11 @@ module cts_request_table (
   endgenerate
 
   // Both sums are formed from registers so that the late alloc_take only
-  // selects between them.
+  // selects between them. The select, like alloc_take, is kept as a net, so
+  // that a change of alloc_take lands on the routed design as a new select.
   wire [8:0] pages_kept  = pages_held - {7'd0, pages_freed};
   wire [8:0] pages_added = pages_held + 9'd1 - {7'd0, pages_freed};
+  (* keep *) wire page_take = alloc_take & alloc_page;
 
   always @(posedge clk_core) begin
     if (!rst_core_n) begin
@@ -242,7 +249,7 @@ module cts_request_table (
       pages_held <= 9'd0;
     end else begin
       pages_freed <= {1'b0, freed_a_page} + {1'b0, freed_b_page};
-      pages_held <= (alloc_take & alloc_page) ? pages_added : pages_kept;
+      pages_held <= page_take ? pages_added : pages_kept;
     end
   end
 
