--- a/tpf.sv
+++ b/tpf.sv
@@ -48,6 +48,7 @@
 
   // CONFIGURATION
   logic        ctrl_enable;
+  logic        ctrl_late_hold;
   logic [3:0]  report_interval;
   logic [3:0]  useful_threshold;
   logic [3:0]  useless_threshold;
@@ -230,6 +231,7 @@
   ) u_degree (
     .clk              (clk),
     .rst_sample_n     (rst_sample_n),
+    .late_hold        (ctrl_late_hold),
     .rpt_valid        (rpt_valid),
     .rpt_data         (rpt_data),
     .stream_valid     (stream_valid),
@@ -323,6 +325,7 @@
     .cfg_rsp_valid     (cfg_rsp_valid),
     .cfg_rsp_data      (cfg_rsp_data),
     .ctrl_enable       (ctrl_enable),
+    .ctrl_late_hold    (ctrl_late_hold),
     .report_interval   (report_interval),
     .useful_threshold  (useful_threshold),
     .useless_threshold (useless_threshold),
--- a/tpf_cfg.sv
+++ b/tpf_cfg.sv
@@ -11,6 +11,7 @@
   output logic                    cfg_rsp_valid,
   output logic [31:0]             cfg_rsp_data,
   output logic                    ctrl_enable,
+  output logic                    ctrl_late_hold,
   output logic [3:0]              report_interval,
   output logic [3:0]              useful_threshold,
   output logic [3:0]              useless_threshold,
@@ -161,7 +162,7 @@
     case (index)
       CTRL: begin
         read_only = 1'b0;
-        write_mask = 24'h000001;
+        write_mask = 24'h000003;
       end
       DEGREE: begin
         read_only = 1'b0;
@@ -212,6 +213,7 @@
 
   // CONFIGURATION REGISTERS
   logic        ctrl_enable_q;
+  logic        ctrl_late_hold_q;
   logic [3:0]  report_interval_q;
   logic [3:0]  useful_threshold_q;
   logic [3:0]  useless_threshold_q;
@@ -222,6 +224,7 @@
   always_ff @(posedge clk) begin
     if (!rst_local_n) begin
       ctrl_enable_q <= 1'b1;
+      ctrl_late_hold_q <= 1'b0;
       report_interval_q <= 4'd8;
       useful_threshold_q <= 4'd6;
       useless_threshold_q <= 4'd4;
@@ -232,6 +235,7 @@
       bist_start_q <= register_write && (index == BIST_CTRL) && request_data_q[0];
       if (register_write && (index == CTRL)) begin
         ctrl_enable_q <= request_data_q[0];
+        ctrl_late_hold_q <= request_data_q[1];
       end
       if (register_write && (index == DEGREE)) begin
         report_interval_q <= request_data_q[3:0];
@@ -246,6 +250,7 @@
   end
 
   assign ctrl_enable = ctrl_enable_q;
+  assign ctrl_late_hold = ctrl_late_hold_q;
   assign report_interval = report_interval_q;
   assign useful_threshold = useful_threshold_q;
   assign useless_threshold = useless_threshold_q;
@@ -354,7 +359,7 @@
     case (index)
       ID: read_value = ID_VALUE;
       PARAM: read_value = PARAM_VALUE;
-      CTRL: read_value = {23'd0, ctrl_enable_q};
+      CTRL: read_value = {22'd0, ctrl_late_hold_q, ctrl_enable_q};
       DEGREE: read_value = {9'd0, initial_degree_m1_q, useless_threshold_q, useful_threshold_q, report_interval_q};
       STREAM_IDLE: read_value = {12'd0, stream_idle_limit_q};
       BIST_STATUS: read_value = {2'd0, bist_fail, bist_running, bist_done};
--- a/tpf_degree.sv
+++ b/tpf_degree.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic                     clk,
   input  logic                     rst_sample_n,
+  input  logic                     late_hold,
 
   // REPORT PORT
   input  logic                     rpt_valid,
@@ -57,9 +58,9 @@
       rpt_parity_error <= 1'b0;
       rpt_kind_error <= 1'b0;
     end else begin
-      report_useful <= (accepted & parity_ok & (kind == REPORT_USEFUL)) ? target : '0;
+      report_useful <= (accepted & parity_ok & (kind == REPORT_USEFUL | kind == REPORT_LATE & late_hold)) ? target : '0;
       report_useless <= (accepted & parity_ok & (kind == REPORT_USELESS)) ? target : '0;
-      report_late <= (accepted & parity_ok & (kind == REPORT_LATE)) ? target : '0;
+      report_late <= (accepted & parity_ok & (kind == REPORT_LATE) & ~late_hold) ? target : '0;
       rpt_parity_error <= accepted & ~parity_ok;
       rpt_kind_error <= accepted & parity_ok & ~kind_ok;
     end
