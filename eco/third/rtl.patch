diff -ru a/needlefish_na.sv b/needlefish_na.sv
--- a/needlefish_na.sv
+++ b/needlefish_na.sv
@@ -89,6 +89,7 @@
   logic [CORES-1:0][BANKS-1:0]             lane_ready;
   logic [CORES-1:0]                        clear_done;
   logic [CORES-1:0][1:0]                   landing_pending;
+  logic [CORES-1:0]                        clamp;
 
   logic [1:0] pending_any;
 
@@ -217,7 +218,8 @@
       .drn_rdata    (drn_rdata[32*u +: 32]),
       .clear_done   (clear_done[u]),
       .pending      (landing_pending[u]),
-      .op_written   ()
+      .op_written   (),
+      .clamp        (clamp[u])
     );
   end
 
@@ -246,6 +248,7 @@
     .op_sent        (op_valid),
     .drn_pending    (drn_pending),
     .drn_half       (drn_half),
+    .clamp          (clamp),
     .rsp_valid      (rsp_valid),
     .rsp_data       (rsp_data),
     .rsp_ready      (rsp_ready)
diff -ru a/nf_config_port.sv b/nf_config_port.sv
--- a/nf_config_port.sv
+++ b/nf_config_port.sv
@@ -26,6 +26,7 @@
   input  logic [BANKS-1:0]  op_sent,
   input  logic [1:0]        drn_pending,
   input  logic              drn_half,
+  input  logic [CORES-1:0]  clamp,
   output logic              rsp_valid,
   output logic [31:0]       rsp_data,
   input  logic              rsp_ready
@@ -37,6 +38,7 @@
   localparam logic [2:0] KIND_DATA   = 3'b100;
 
   localparam logic [31:0] ID_VALUE = 32'h4E46_4E41;
+  localparam logic [3:0]  REVISION = 4'd1;
 
   typedef enum logic [1:0] {
     WRITE_IDLE,
@@ -306,6 +308,20 @@
     end
   end
 
+  // Keep sticky clamp flags, and clear what a clearing read returns
+  logic [CORES-1:0] saturated;
+  logic             saturated_clear;
+
+  assign saturated_clear = rsp_load && status_clear && (status_index == 3'd5);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated <= '0;
+    end else begin
+      saturated <= clamp | (saturated_clear ? '0 : saturated);
+    end
+  end
+
   // Register the status request
   logic status_gclk;
 
@@ -340,7 +356,8 @@
       3'd1:    status_value = {22'd0, errors};
       3'd2:    status_value = spikes_count;
       3'd3:    status_value = operations_count;
-      3'd4:    status_value = {16'd0, 8'(QUEUE_ENTRIES), 5'd0, half_seen, pending_seen};
+      3'd4:    status_value = {12'd0, REVISION, 8'(QUEUE_ENTRIES), 5'd0, half_seen, pending_seen};
+      3'd5:    status_value = 32'(saturated);
       default: status_value = '0;
     endcase
   end
diff -ru a/nf_landing_unit.sv b/nf_landing_unit.sv
--- a/nf_landing_unit.sv
+++ b/nf_landing_unit.sv
@@ -18,7 +18,8 @@
   output logic [31:0]            drn_rdata,
   output logic                   clear_done,
   output logic [1:0]             pending,
-  output logic                   op_written
+  output logic                   op_written,
+  output logic                   clamp
 );
 
   // lane skids
@@ -94,6 +95,12 @@
     return sum[18] ? 16'h8000 : 16'h7fff;
   endfunction
 
+  function automatic logic clamps(logic [15:0] counter, logic [17:0] increment);
+    logic [18:0] sum;
+    sum = {{3{counter[15]}}, counter} + {increment[17], increment};
+    return !(sum[18:15] == 4'b0000 || sum[18:15] == 4'b1111);
+  endfunction
+
   // Buffer each expander lane
   for (genvar j = 0; j < BANKS; j++) begin : g_lane
     nf_lane_skid u_skid (
@@ -322,6 +329,20 @@
 
   assign op_written = write_valid & ~write_drain;
 
+  // Flag a write that clamps either half
+  logic clamp_next;
+
+  assign clamp_next = op_written & ~clearing
+                    & (clamps(old_word[31:16], write_odd) | clamps(old_word[15:0], write_even));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clamp <= 1'b0;
+    end else begin
+      clamp <= clamp_next;
+    end
+  end
+
   // Report the halves held
   always_comb begin
     pending = queue_pending;
