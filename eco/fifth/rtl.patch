diff -ru a/nf_config_port.sv b/nf_config_port.sv
--- a/nf_config_port.sv
+++ b/nf_config_port.sv
@@ -38,7 +38,7 @@
   localparam logic [2:0] KIND_DATA   = 3'b100;
 
   localparam logic [31:0] ID_VALUE = 32'h4E46_4E41;
-  localparam logic [3:0]  REVISION = 4'd1;
+  localparam logic [3:0]  REVISION = 4'd2;
 
   typedef enum logic [1:0] {
     WRITE_IDLE,
@@ -322,6 +322,31 @@
     end
   end
 
+  // Flag a STATUS word for a reserved register, sticky as ERRORS
+  logic errors_reserved;
+  logic reserved_event;
+
+  assign reserved_event = take_status && (cfg_word[2:1] == 2'b11);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      errors_reserved <= 1'b0;
+    end else begin
+      errors_reserved <= reserved_event | (errors_clear ? 1'b0 : errors_reserved);
+    end
+  end
+
+  // Sample any clamp as the STATUS word is taken
+  logic saturated_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated_seen <= 1'b0;
+    end else if (take_status) begin
+      saturated_seen <= |saturated;
+    end
+  end
+
   // Register the status request
   logic status_gclk;
 
@@ -353,10 +378,10 @@
   always_comb begin
     case (status_index)
       3'd0:    status_value = ID_VALUE;
-      3'd1:    status_value = {22'd0, errors};
+      3'd1:    status_value = {21'd0, errors_reserved, errors};
       3'd2:    status_value = spikes_count;
       3'd3:    status_value = operations_count;
-      3'd4:    status_value = {12'd0, REVISION, 8'(QUEUE_ENTRIES), 5'd0, half_seen, pending_seen};
+      3'd4:    status_value = {11'd0, saturated_seen, REVISION, 8'(QUEUE_ENTRIES), 5'd0, half_seen, pending_seen};
       3'd5:    status_value = 32'(saturated);
       default: status_value = '0;
     endcase
