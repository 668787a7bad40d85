diff -ru a/rtl/apb_bridge.v b/rtl/apb_bridge.v
--- a/rtl/apb_bridge.v
+++ b/rtl/apb_bridge.v
@@ -28,7 +28,8 @@
   output reg         sc1_reg_req,
   input  wire        sc1_reg_ack,
   input  wire [31:0] sc1_reg_rdata,
-  input  wire        sc1_reg_err
+  input  wire        sc1_reg_err,
+  output reg  [1:0]  inject
 );
 
   localparam [31:0] ID_VALUE = 32'h504D4649;
@@ -72,15 +73,23 @@
 
   wire global_id = reg_addr[4:2] == 3'd0;
   wire global_status = reg_addr[4:2] == 3'd1;
+  wire global_inject = reg_addr[4:2] == 3'd2;
 
   wire [31:0] global_rdata = ({32{global_id & ~reg_write}} & ID_VALUE) | ({32{global_status & ~reg_write}} & status);
 
   wire global_err = ~global_id & ~global_status;
 
+  // INJECT is selected a cycle after the decode and answers with the local acknowledge, and a
+  // write lands a cycle after that, so that the decode and the write each have a cycle
+  reg inject_select;
+  reg inject_write;
+
+  wire inject_access = local_ack & inject_select;
+
   // one answer at a time, so the acknowledges select the data
-  wire [31:0] answer_rdata = ({32{local_ack}} & local_rdata) | ({32{log_reg_ack}} & log_reg_rdata) | ({32{sc0_reg_ack}} & sc0_reg_rdata) | ({32{sc1_reg_ack}} & sc1_reg_rdata);
+  wire [31:0] answer_rdata = ({32{local_ack}} & local_rdata) | ({32{log_reg_ack}} & log_reg_rdata) | ({32{sc0_reg_ack}} & sc0_reg_rdata) | ({32{sc1_reg_ack}} & sc1_reg_rdata) | ({32{inject_access & ~reg_write}} & {30'd0, inject});
 
-  wire answer_err = (local_ack & local_err) | (log_reg_ack & log_reg_err) | (sc0_reg_ack & sc0_reg_err) | (sc1_reg_ack & sc1_reg_err);
+  wire answer_err = ((local_ack & local_err) | (log_reg_ack & log_reg_err) | (sc0_reg_ack & sc0_reg_err) | (sc1_reg_ack & sc1_reg_err)) & ~inject_access;
 
   // an access whose request fell before its answer (apb reset) is finished
   // without an acknowledge, because the apb side may already have raised a
@@ -128,6 +137,20 @@
     end
   end
 
+  // injection arm, one bit a subchannel
+  always @(posedge clk_core) begin
+    inject_select <= sel_global & global_inject;
+    inject_write <= inject_access & reg_write;
+  end
+
+  always @(posedge clk_core) begin
+    if (!rst_core_sync_n) begin
+      inject <= 2'b11;
+    end else if (inject_write) begin
+      inject <= reg_wdata[1:0];
+    end
+  end
+
   // held while ack is high
   always @(posedge clk_core) begin
     if (answer) begin
diff -ru a/rtl/cmd_tracker.v b/rtl/cmd_tracker.v
--- a/rtl/cmd_tracker.v
+++ b/rtl/cmd_tracker.v
@@ -1,6 +1,7 @@
 module cmd_tracker (
   input  wire        clk,
   input  wire        rst_n,
+  input  wire        inject_armed,
 
   input  wire [3:0]  cs_n,
   input  wire [27:0] ca,
@@ -191,7 +192,7 @@
     end else begin
       cycle_count <= cycle_next;
       cmd_valid <= accepted & (t1_read | t1_mrr | t1_write & selected_open);
-      cmd_lookup <= accepted & access & selected_open;
+      cmd_lookup <= accepted & access & selected_open & inject_armed;
       protocol_error <= t1_bad_target | t1_too_close | access & ~selected_open;
     end
   end
diff -ru a/rtl/potto_mfi.v b/rtl/potto_mfi.v
--- a/rtl/potto_mfi.v
+++ b/rtl/potto_mfi.v
@@ -108,6 +108,8 @@
   wire [79:0] sc1_record_info;
   wire        sc1_walk_busy;
 
+  wire [1:0]  inject;
+
   wire [47:0] ts_value;
   wire        ts_valid;
   wire        log_empty;
@@ -142,7 +144,8 @@
     .reg_err           (sc0_reg_err),
     .record_valid      (sc0_record_valid),
     .record_info       (sc0_record_info),
-    .walk_busy         (sc0_walk_busy)
+    .walk_busy         (sc0_walk_busy),
+    .inject_armed      (inject[0])
   );
 
   subchannel #(
@@ -174,7 +177,8 @@
     .reg_err           (sc1_reg_err),
     .record_valid      (sc1_record_valid),
     .record_info       (sc1_record_info),
-    .walk_busy         (sc1_walk_busy)
+    .walk_busy         (sc1_walk_busy),
+    .inject_armed      (inject[1])
   );
 
   event_log u_log (
@@ -257,7 +261,8 @@
     .sc1_reg_req     (sc1_reg_req),
     .sc1_reg_ack     (sc1_reg_ack),
     .sc1_reg_rdata   (sc1_reg_rdata),
-    .sc1_reg_err     (sc1_reg_err)
+    .sc1_reg_err     (sc1_reg_err),
+    .inject          (inject)
   );
 
   timestamp u_timestamp (
diff -ru a/rtl/subchannel.v b/rtl/subchannel.v
--- a/rtl/subchannel.v
+++ b/rtl/subchannel.v
@@ -32,7 +32,8 @@
 
   output reg          record_valid,
   output reg  [79:0]  record_info,
-  output wire         walk_busy
+  output wire         walk_busy,
+  input  wire         inject_armed
 );
 
   genvar g;
@@ -119,6 +120,7 @@
   cmd_tracker u_tracker (
     .clk            (clk_core),
     .rst_n          (rst_core_sync_n),
+    .inject_armed   (inject_armed),
     .cs_n           (c1_cs_n),
     .ca             (c1_ca),
     .cmd_valid      (cmd_valid),
