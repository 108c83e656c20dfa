--- a/rtl/drift_est.sv
+++ b/rtl/drift_est.sv
@@ -6,6 +6,7 @@
   input  logic         search_half,
   input  logic [5:0]   pilots_done,
   input  logic [15:0]  threshold,
+  input  logic [1:0]   finger_limit,
   input  logic [7:0]   wake_count,
 
   output logic         peak_rd_req,
@@ -108,6 +109,7 @@
   logic [2:0]  fa_left;
   logic [1:0]  fa_pointer;
   logic [10:0] fa_position;
+  logic [2:0]  fa_count;
 
   // peak list scan
   assign peak_rd_req = (state == SCAN) && (issue_index != scan_total);
@@ -406,6 +408,9 @@
   assign fa_source = (fa_left != 3'd0) & ~wake_accept;
   assign fa_position = {entry_window[fa_pointer], 4'b0000} + {5'b00000, entry_pos[fa_pointer]};
 
+  // words to send, capped by the finger limit of this search
+  assign fa_count = (finger_limit != 2'd0 && {1'b0, finger_limit} < entry_count) ? {1'b0, finger_limit} : entry_count;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fa_valid <= 1'b0;
@@ -418,7 +423,7 @@
       if (wake_accept) begin
         fa_left <= '0;
       end else if (state == FINISH) begin
-        fa_left <= entry_count;
+        fa_left <= fa_count;
         fa_pointer <= '0;
       end else if (fa_load && fa_source) begin
         fa_left <= fa_left - 3'd1;
--- a/rtl/dsp_link.sv
+++ b/rtl/dsp_link.sv
@@ -41,7 +41,8 @@
 
   output logic [7:0]  cfg_phase_step,
   output logic [4:0]  cfg_energy_shift,
-  output logic [15:0] search_threshold
+  output logic [15:0] search_threshold,
+  output logic [1:0]  search_finger_limit
 );
 
   localparam logic [7:0]  MARKER = 8'hA5;
@@ -66,6 +67,7 @@
 
   // registers
   logic [15:0] threshold;
+  logic [1:0]  finger_limit;
   logic [15:0] packet_timeout;
   logic [7:0]  search_number;
   logic [7:0]  lost_reports;
@@ -403,6 +405,8 @@
       cfg_energy_shift <= 5'h0C;
       packet_timeout <= 16'h0400;
       search_threshold <= 16'h0100;
+      finger_limit <= '0;
+      search_finger_limit <= '0;
       search_number <= '0;
       result <= '0;
     end else begin
@@ -412,11 +416,13 @@
           8'h02: cfg_phase_step <= in_data[7:0];
           8'h03: cfg_energy_shift <= in_data[4:0];
           8'h04: packet_timeout <= in_data[15:0];
+          8'h06: finger_limit <= in_data[1:0];
           default: ;
         endcase
       end
       if (search_start) begin
         search_threshold <= threshold;
+        search_finger_limit <= finger_limit;
         search_number <= search_number + 8'd1;
       end
       if (finish_valid && !wake_accept) begin
@@ -452,6 +458,7 @@
       8'h02: return {24'd0, cfg_phase_step};
       8'h03: return {27'd0, cfg_energy_shift};
       8'h04: return {16'd0, packet_timeout};
+      8'h06: return {30'd0, finger_limit};
       8'h10: return {truncated_packets, bad_packets, lost_reports, search_number};
       8'h11: return {10'd0, result};
       8'h12: return {30'd0, activity};
--- a/rtl/trammel_srch.sv
+++ b/rtl/trammel_srch.sv
@@ -102,6 +102,7 @@
   logic         drift_cancel;
   logic         drift_clock_request;
   logic [15:0]  search_threshold;
+  logic [1:0]   search_finger_limit;
 
   // dsp link
   logic         report_rd_req;
@@ -368,6 +369,7 @@
     .search_half    (search_half),
     .pilots_done    (pilots_done),
     .threshold      (search_threshold),
+    .finger_limit   (search_finger_limit),
     .wake_count     (wake_count),
     .peak_rd_req    (drift_peak_req),
     .peak_rd_addr   (drift_peak_addr),
@@ -430,7 +432,8 @@
     .table_wr_gnt     (table_wr_gnt),
     .cfg_phase_step   (cfg_phase_step),
     .cfg_energy_shift (cfg_energy_shift),
-    .search_threshold (search_threshold)
+    .search_threshold (search_threshold),
+    .search_finger_limit (search_finger_limit)
   );
 
   // snapshot banks
