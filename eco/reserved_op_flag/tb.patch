--- a/design.json
+++ b/design.json
@@ -64,7 +64,8 @@
       "+test=reg_reset_sweep",
       "+test=core_reset_sweep",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=reserved_op_flag"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/qpx_ref_model.sv
+++ b/tb/qpx_ref_model.sv
@@ -19,6 +19,7 @@
   localparam logic [15:0] ADDR_COMMAND   = 16'h0008;
   localparam logic [15:0] ADDR_READBACK0 = 16'h0010;
   localparam logic [15:0] ADDR_STATUS    = 16'h0018;
+  localparam int STATUS_RESERVED_OP = 1;
 
   // Opcode classes. 0x15 is reserved in the reliable transport and goes to
   // the slow path with 0x18 to 0x1F.
@@ -206,6 +207,7 @@
     logic [31:0] stage [8];
     bit stage_known [8];
     logic [31:0] command;
+    bit reserved_op;
     logic [31:0] readback [8];
     logic [31:0] readback_mask [8];
 
@@ -218,10 +220,12 @@
         readback_mask[k] = '0;
       end
       command = '0;
+      reserved_op = 1'b0;
     endfunction
 
     function void port_reset();
       command = '0;
+      reserved_op = 1'b0;
     endfunction
 
     function pair_t stage_pair();
@@ -237,6 +241,12 @@
       end
     endfunction
 
+    // A COMMAND write as the port takes it, before the core runs it
+    function void take_command(logic [31:0] word);
+      command = word;
+      if (word[13:12] == 2'd3) reserved_op = 1'b1;
+    endfunction
+
     // Effect of a command word on the contexts, applied at its acknowledge
     function void execute(logic [31:0] word);
       int slice;
@@ -255,8 +265,10 @@
         stage[addr[2:0]] = data;
         stage_known[addr[2:0]] = 1'b1;
       end else if (addr == ADDR_COMMAND) begin
-        command = data;
+        take_command(data);
         execute(data);
+      end else if (addr == ADDR_STATUS && data[STATUS_RESERVED_OP]) begin
+        reserved_op = 1'b0;
       end
     endfunction
 
@@ -273,6 +285,9 @@
       end else if (addr >= ADDR_READBACK0 && addr < ADDR_READBACK0 + 16'd8) begin
         data = readback[addr[2:0]];
         mask = readback_mask[addr[2:0]];
+      end else if (addr == ADDR_STATUS) begin
+        // Busy is low by the time a command has been acknowledged
+        data[STATUS_RESERVED_OP] = reserved_op;
       end
     endfunction
   endclass
--- a/tb/qpx_ref_model_check.sv
+++ b/tb/qpx_ref_model_check.sv
@@ -246,10 +246,17 @@
     // Register commands
     contexts = new();
     registers = new(contexts);
+    registers.read(ADDR_STATUS, data, mask);
+    expect_equal("status at start", data, 32'd0);
+    expect_equal("status mask", mask, 32'hffffffff);
     for (int k = 0; k < 8; k++) registers.write(ADDR_STAGE0 + 16'(k), pair[32*k +: 32]);
     registers.write(ADDR_COMMAND, 32'hf0001000 | 32'h200 | 32'd8);
     expect_equal("install", contexts.pairs[1][8], pair);
+    registers.read(ADDR_STATUS, data, mask);
+    expect_equal("status after install", data, 32'd0);
     registers.write(ADDR_COMMAND, 32'h0000_3208);
+    registers.read(ADDR_STATUS, data, mask);
+    expect_equal("status after op 3", data, 32'd2);
     registers.read(ADDR_READBACK0 + 16'd3, data, mask);
     expect_equal("op 3 reads", data, pair[127:96]);
     expect_equal("readback mask", mask, 32'hffffffff);
@@ -266,9 +273,39 @@
       expect_equal($sformatf("swept readback %0d", k), data, 32'd0);
       expect_equal($sformatf("swept mask %0d", k), mask, 32'hffffffff);
     end
+    registers.read(ADDR_STATUS, data, mask);
+    expect_equal("status kept by commands", data, 32'd2);
     registers.port_reset();
     registers.read(ADDR_COMMAND, data, mask);
     expect_equal("command reset", data, 32'd0);
+    registers.read(ADDR_STATUS, data, mask);
+    expect_equal("status reset", data, 32'd0);
+
+    // STATUS bit 1 is cleared by writing 1 to it and by nothing else
+    registers.write(ADDR_STATUS, 32'hffffffff);
+    registers.read(ADDR_STATUS, data, mask);
+    expect_equal("clear when clear", data, 32'd0);
+    registers.take_command(32'h0000_3000);
+    registers.read(ADDR_STATUS, data, mask);
+    expect_equal("op 3 taken", data, 32'd2);
+    expect_equal("op 3 taken command", registers.command, 32'h0000_3000);
+    registers.write(ADDR_STATUS, 32'hfffffffd);
+    registers.write(ADDR_STAGE0 + 16'd1, 32'hffffffff);
+    registers.write(ADDR_STATUS + 16'd1, 32'hffffffff);
+    registers.write(ADDR_STATUS | 16'h0100, 32'hffffffff);
+    registers.write(ADDR_COMMAND, 32'hffffc3ff);
+    registers.write(ADDR_COMMAND, 32'hffffd3ff);
+    registers.write(ADDR_COMMAND, 32'hffffe3ff);
+    registers.read(ADDR_STATUS, data, mask);
+    expect_equal("kept", data, 32'd2);
+    registers.read(ADDR_COMMAND, data, mask);
+    expect_equal("command kept by status", data, 32'hffffe3ff);
+    registers.write(ADDR_STATUS, 32'h0000_0002);
+    registers.read(ADDR_STATUS, data, mask);
+    expect_equal("cleared", data, 32'd0);
+    registers.write(ADDR_COMMAND, 32'h0000_0208);
+    registers.read(ADDR_STATUS, data, mask);
+    expect_equal("op 0 after clear", data, 32'd0);
 
     if (errors == 0) $display("MODEL PASS");
     else $display("MODEL FAIL (%0d errors)", errors);
--- a/tb/qpx_tb.sv
+++ b/tb/qpx_tb.sv
@@ -218,6 +218,8 @@
   int reads_unequal = 0;
   int reserved_taken = 0;
   int reserved_in_sequence = 0;
+  int flag_sets = 0;
+  int flag_clears = 0;
 
   longint window_start = -1;
   longint window_end = -1;
@@ -854,23 +856,27 @@
     logic [31:0] rdata;
     bit done;
     reg_access(1'b1, addr, data, 1'b1, rdata, done);
-    if (done) registers.write(addr, data);
+    if (!done) return;
+    if (addr == ADDR_STATUS && data[STATUS_RESERVED_OP] && registers.reserved_op) flag_clears++;
+    registers.write(addr, data);
   endtask
 
-  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
+  // A read may carry any write data, which the port must ignore
+  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data,
+                          input logic [31:0] wdata = 32'd0);
     logic [31:0] wanted;
     logic [31:0] mask;
     bit done;
-    reg_access(1'b0, addr, 32'd0, 1'b1, data, done);
+    reg_access(1'b0, addr, wdata, 1'b1, data, done);
     if (!done) return;
     registers.read(addr, wanted, mask);
     if ((data & mask) !== (wanted & mask))
       fail($sformatf("read of %h gives %h, expected %h (mask %h)", addr, data, wanted, mask));
   endtask
 
-  task automatic reg_check(logic [15:0] addr);
+  task automatic reg_check(logic [15:0] addr, logic [31:0] wdata = 32'd0);
     logic [31:0] data;
-    reg_read(addr, data);
+    reg_read(addr, data, wdata);
   endtask
 
   function automatic logic [31:0] command_word(int slice, int index, logic [1:0] op,
@@ -890,9 +896,10 @@
       $display("%0d command %h %s after %0d register cycles", cycle, word,
                done ? "acknowledged" : "dropped", last_reg_edges);
     if (!done) return;
+    if (op == 2'd3 && !registers.reserved_op) flag_sets++;
     if (apply) registers.write(ADDR_COMMAND, word);
     else begin
-      registers.command = word;
+      registers.take_command(word);
       if (op != OP_INSTALL && op != OP_TEARDOWN) registers.set_readback('0, '0);
     end
   endtask
@@ -1998,7 +2005,7 @@
   // once it is done. Polls come every third register cycle, and each attempt
   // moves the end of the sweep by one core cycle against them, so that some
   // poll lands in the few cycles in which the command is in the pipeline.
-  task automatic held_command(int attempt);
+  task automatic held_command(int attempt, logic [1:0] op = OP_READ);
     logic [15:0] unmapped [3] = '{16'h0009, 16'h001f, 16'hfff8};
     realtime sampled [$];
     logic [31:0] readings [$];
@@ -2022,7 +2029,7 @@
       repeat (5) @(posedge clk_reg);
     join
     fork
-      command(slice, index, OP_READ, 1'b0, 32'd0, done);
+      command(slice, index, op, 1'b0, 32'd0, done);
       begin
         repeat (4) @(posedge clk_reg);
         #(2.0);
@@ -2273,6 +2280,222 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Reserved operation flag, STATUS bit 1
+  localparam logic [31:0] STATUS_FLAG = 32'h0000_0002;
+
+  bit rdata_watch = 1'b0;
+
+  always @(posedge clk_reg)
+    if (rdata_watch && reg_ack !== 1'b1 && reg_rdata !== 32'd0)
+      fail($sformatf("reg_rdata %h outside an acknowledge", reg_rdata));
+
+  task automatic expect_flag(bit flag, string step);
+    logic [31:0] data;
+    if (registers.reserved_op != flag)
+      fail($sformatf("model has STATUS bit 1 at %0d %s", registers.reserved_op, step));
+    reg_read(ADDR_STATUS, data);
+    if (data !== (flag ? STATUS_FLAG : 32'd0))
+      fail($sformatf("STATUS reads %h %s, bit 1 should be %0d", data, step, flag));
+  endtask
+
+  task automatic operation(int slice, int index, logic [1:0] op, logic [31:0] extra = 32'd0);
+    bit done;
+    command(slice, index, op, 1'b1, extra, done);
+    if (!done) fail($sformatf("operation %0d on slice %0d pair %0d not acknowledged", op, slice,
+                              index));
+  endtask
+
+  // Write signals with reg_req low for a few cycles, which is no transfer
+  task automatic idle_bus(logic [15:0] addr, logic [31:0] wdata);
+    @(posedge clk_reg);
+    #(REG_HOLD_NS);
+    reg_we = 1'b1;
+    reg_addr = addr;
+    reg_wdata = wdata;
+    repeat (4) @(posedge clk_reg);
+  endtask
+
+  // A COMMAND request that the port sees only while its reset is active.
+  // The two-flop synchronizer keeps the port in reset up to the second edge
+  // after rst_reg_n rises, so the request is dropped just after that edge and
+  // is still high at the last edge of the reset.
+  task automatic request_in_reset(logic [31:0] word);
+    @(posedge clk_reg);
+    #(3.0);
+    rst_reg_n = 1'b0;
+    repeat (4) @(posedge clk_reg);
+    #(REG_HOLD_NS);
+    reg_req = 1'b1;
+    reg_we = 1'b1;
+    reg_addr = ADDR_COMMAND;
+    reg_wdata = word;
+    repeat (4) @(posedge clk_reg);
+    #(3.0);
+    rst_reg_n = 1'b1;
+    repeat (2) @(posedge clk_reg);
+    #(REG_HOLD_NS);
+    reg_req = 1'b0;
+    registers.port_reset();
+    reg_after_reset = 1'b1;
+  endtask
+
+  task automatic test_reserved_op_flag();
+    logic [31:0] extras [3] = '{32'd0, 32'hffffcc00, 32'h5555_8800};
+    logic [31:0] clears [6] = '{32'h0000_0002, 32'h0000_0003, 32'hffff_ffff, 32'hffff_fffe,
+                                32'h0000_3002, 32'h0};
+    logic [31:0] keeps [4] = '{32'h0000_0000, 32'h0000_0001, 32'hffff_fffd, 32'h0000_3001};
+    logic [15:0] others [7] = '{16'h0019, 16'h001a, 16'h0010, 16'h0118, 16'h8018, 16'h0009,
+                                16'h0108};
+    int index [2] = '{62, 63};
+    pair_t pair;
+    logic [31:0] data;
+
+    rdata_watch = 1'b1;
+    clears[5] = random32() | STATUS_FLAG;
+    keeps[3] = random32() & ~STATUS_FLAG;
+    for (int slice = 0; slice < 2; slice++) install(slice, index[slice], random_pair());
+
+    // Clear from start-up, and writing 1 to a clear bit leaves it clear
+    expect_flag(1'b0, "after start-up");
+    reg_write(ADDR_STATUS, 32'hffffffff);
+    expect_flag(1'b0, "after writing ones to STATUS");
+
+    // Operations 0 to 2 leave it clear, also with every other COMMAND bit
+    // set. Both indices have bit 1 set, the position of the flag in STATUS.
+    foreach (extras[k])
+      for (int op = 0; op < 3; op++) begin
+        int slice;
+        slice = (k + op) % 2;
+        operation(slice, index[slice], 2'(op), extras[k]);
+        expect_flag(1'b0, $sformatf("after operation %0d", op));
+        if (op == OP_READ) check_readback();
+        if (op == OP_TEARDOWN) install(slice, index[slice], random_pair());
+      end
+
+    // So do other accesses that carry operation 3 in their write data
+    reg_write(ADDR_STAGE0 + 16'd2, 32'h0000_3000);
+    reg_write(ADDR_STATUS, 32'hffff_fffd);
+    reg_write(16'h0009, 32'hffff_ffff);
+    reg_write(ADDR_COMMAND | 16'h0100, 32'h0000_3000);
+    reg_check(ADDR_COMMAND, 32'h0000_3000);
+    idle_bus(ADDR_COMMAND, 32'h0000_3000);
+    expect_flag(1'b0, "after other accesses with operation 3 in the write data");
+
+    // Operation 3 sets it and still reads the pair
+    pair = random_pair();
+    install(1, index[1], pair);
+    check_pair(0, index[0]);
+    operation(1, index[1], 2'd3);
+    expect_flag(1'b1, "after operation 3");
+    for (int k = 0; k < 8; k++) begin
+      reg_read(ADDR_READBACK0 + 16'(k), data);
+      if (data !== pair[32*k +: 32])
+        fail($sformatf("READBACK%0d reads %h after operation 3, the pair holds %h", k, data,
+                       pair[32*k +: 32]));
+    end
+    reg_check(ADDR_COMMAND);
+    check_pair(1, index[1]);
+    expect_flag(1'b1, "after operation 0");
+
+    // Every other access leaves it set
+    for (int k = 0; k < 2; k++) begin
+      reg_write(ADDR_STAGE0 + 16'(k), 32'hffffffff);
+      reg_write(ADDR_STAGE0 + 16'(k + 2), STATUS_FLAG);
+    end
+    expect_flag(1'b1, "after STAGE writes");
+    foreach (keeps[k]) begin
+      reg_write(ADDR_STATUS, keeps[k]);
+      expect_flag(1'b1, $sformatf("after writing %h to STATUS", keeps[k]));
+    end
+    foreach (others[k]) begin
+      reg_write(others[k], 32'hffffffff);
+      reg_check(others[k], 32'hffffffff);
+    end
+    expect_flag(1'b1, "after writes of ones next to STATUS");
+    for (int k = 0; k < 8; k++) begin
+      reg_check(ADDR_STAGE0 + 16'(k), 32'hffffffff);
+      reg_check(ADDR_READBACK0 + 16'(k), 32'hffffffff);
+    end
+    reg_check(ADDR_COMMAND, 32'hffffffff);
+    reg_check(ADDR_STATUS, 32'hffffffff);
+    expect_flag(1'b1, "after reads with ones as write data");
+    foreach (extras[k])
+      for (int op = 0; op < 3; op++) begin
+        int slice;
+        slice = (k + op) % 2;
+        operation(slice, index[slice], 2'(op), extras[k]);
+        expect_flag(1'b1, $sformatf("after operation %0d", op));
+        if (op == OP_TEARDOWN) install(slice, index[slice], random_pair());
+      end
+    operation(0, index[0], 2'd3, 32'hffffcc00);
+    expect_flag(1'b1, "after a second operation 3");
+    check_readback();
+    idle_bus(ADDR_STATUS, 32'hffffffff);
+    expect_flag(1'b1, "after STATUS write signals without a request");
+
+    // The core reset leaves the register side alone
+    core_reset_pulse(4);
+    wait_core_ready();
+    expect_flag(1'b1, "after a core reset");
+
+    // Only a STATUS write with bit 1 set clears it, whatever the other bits
+    foreach (clears[k]) begin
+      operation(k % 2, index[k % 2], 2'd3, extras[k % 3]);
+      expect_flag(1'b1, "after operation 3");
+      reg_write(ADDR_STATUS, clears[k]);
+      expect_flag(1'b0, $sformatf("after writing %h to STATUS", clears[k]));
+      reg_check(ADDR_COMMAND);
+      check_readback();
+      operation(k % 2, index[k % 2], OP_READ, extras[k % 3]);
+      expect_flag(1'b0, "after operation 0 that follows a clear");
+      reg_write(ADDR_STATUS, clears[k]);
+      expect_flag(1'b0, "after a second clear");
+    end
+    for (int k = 0; k < 8; k++) reg_check(ADDR_STAGE0 + 16'(k));
+
+    // The register-port reset clears it, also a reset that catches a request
+    for (int round = 0; round < 2; round++) begin
+      operation(round, index[round], 2'd3);
+      reg_reset_pulse(4 + round, 2.0 + 3.0 * round);
+      expect_flag(1'b0, "after a register-port reset");
+      reg_check(ADDR_COMMAND);
+    end
+    reg_reset_pulse(4);
+    expect_flag(1'b0, "after a register-port reset while clear");
+    operation(1, index[1], 2'd3);
+    request_in_reset(command_word(0, index[0], 2'd3, 32'd0));
+    expect_flag(1'b0, "after operation 3 requested during the register-port reset");
+    reg_check(ADDR_COMMAND);
+
+    // Both resets together
+    operation(0, index[0], 2'd3);
+    fork
+      core_reset_pulse(4, 0.5);
+      reg_reset_pulse(4, 1.0);
+    join
+    wait_core_ready();
+    expect_flag(1'b0, "after both resets");
+
+    // A command held across the register-port reset shows busy alone, for
+    // an operation 3 that the reset cut short and for a read
+    operation(1, index[1], 2'd3);
+    held_command(0, 2'd3);
+    expect_flag(1'b0, "after operation 3 cut short by a register-port reset");
+    operation(1, index[1], 2'd3);
+    held_command(1);
+    expect_flag(1'b0, "after a command held across a register-port reset");
+
+    // And it works as before afterwards
+    install(0, index[0], random_pair());
+    operation(0, index[0], 2'd3);
+    expect_flag(1'b1, "after operation 3 once the resets are over");
+    check_readback();
+    reg_write(ADDR_STATUS, STATUS_FLAG);
+    expect_flag(1'b0, "after the last clear");
+    rdata_watch = 1'b0;
+  endtask
+
+  //--------------------------------------------------------------------------
   // Random traffic with commands
   task automatic test_random();
     int indices [2][$];
@@ -2318,7 +2541,7 @@
         pair_t pair;
         slice = int'(random_below(2));
         index = indices[slice][random_below(indices[slice].size())];
-        case (random_below(6))
+        case (random_below(9))
           0, 1: begin
             locked[slice][index] = 1'b1;
             wait_quiet(slice, index);
@@ -2345,6 +2568,20 @@
             reg_check(ADDR_STAGE0 + 16'(random_below(8)));
             reg_check(ADDR_READBACK0 + 16'(random_below(8)));
           end
+          5: begin
+            reg_write(ADDR_STATUS, random32());
+            reg_check(ADDR_STATUS);
+          end
+          6, 7: begin
+            locked[slice][index] = 1'b1;
+            wait_quiet(slice, index);
+            operation(slice, index, 2'd3, random32());
+            check_readback();
+            locked[slice][index] = 1'b0;
+            reg_check(ADDR_STATUS);
+            reg_write(ADDR_STATUS, random32());
+            reg_check(ADDR_STATUS);
+          end
           default: run_command(int'(random_below(2)), 500 + int'(random_below(12)), OP_READ);
         endcase
       end
@@ -2404,6 +2641,7 @@
       "reg_reset_sweep": test_reg_reset_sweep();
       "core_reset_sweep": test_core_reset_sweep();
       "random": test_random();
+      "reserved_op_flag": test_reserved_op_flag();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
@@ -2435,6 +2673,11 @@
     if ((test_name == "translate" || test_name == "reserved_opcode" || test_name == "random")
         && reserved_in_sequence == 0)
       fail("the run needs reserved opcodes in sequence on resident pairs");
+    $display("STATUS bit 1: set %0d times by operation 3, cleared %0d times", flag_sets,
+             flag_clears);
+    if ((test_name == "reserved_op_flag" || test_name == "random")
+        && (flag_sets == 0 || flag_clears == 0))
+      fail("the run needs STATUS bit 1 both set by operation 3 and cleared by a STATUS write");
     $display("%0d core cycles, %0.0f ns", cycle, $realtime);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", errors);
