--- a/rtl/qpx_reg_port.sv
+++ b/rtl/qpx_reg_port.sv
@@ -46,6 +46,7 @@
   logic        command_select;
   logic        readback_select;
   logic        status_select;
+  logic        reserved_op;
   logic        command_is_read;
   logic        readback_load;
   logic [31:0] read_value;
@@ -88,6 +89,18 @@
     end
   end
 
+  // STATUS bit 1, set by a COMMAND write of the reserved operation 3 and
+  // cleared by writing 1 to it
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      reserved_op <= 1'b0;
+    end else if (start && reg_we && command_select && reg_wdata[13:12] == 2'd3) begin
+      reserved_op <= 1'b1;
+    end else if (start && reg_we && status_select && reg_wdata[1]) begin
+      reserved_op <= 1'b0;
+    end
+  end
+
   // The core may still be capturing the command fields for a few core cycles
   // after a port reset drops cmd_req, so they are kept in a copy that the
   // reset leaves alone.
@@ -166,7 +179,7 @@
     end else if (readback_select) begin
       read_value = readback[reg_addr[2:0]];
     end else if (status_select) begin
-      read_value = {31'd0, busy_sync};
+      read_value = {30'd0, reserved_op, busy_sync};
     end
   end
 
