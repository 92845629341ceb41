--- a/rtl/qpx_slice.sv
+++ b/rtl/qpx_slice.sv
@@ -187,7 +187,8 @@
   assign rd_code = rd_opcode[4:0];
   assign rd_reliable = rd_opcode[7:5] == 3'b000 && !rd_command;
   assign rd_read_request = rd_reliable && rd_code == 5'h0C;
-  assign rd_request = rd_reliable && (rd_code <= 5'h0C || (rd_code >= 5'h13 && rd_code <= 5'h17));
+  // RC opcode 0x15 is reserved, so it takes the slow path with 0x18 to 0x1F.
+  assign rd_request = rd_reliable && (rd_code <= 5'h0C || (rd_code >= 5'h13 && rd_code <= 5'h17 && rd_code != 5'h15));
   assign rd_response = rd_reliable && rd_code >= 5'h0D && rd_code <= 5'h12;
 
   // Forwarding compare against MOD, which is in WB when this request is in SEL
