--- a/design.json
+++ b/design.json
@@ -58,6 +58,7 @@
       "+test=hazard",
       "+test=flow",
       "+test=translate",
+      "+test=reserved_opcode",
       "+test=regs",
       "+test=resets",
       "+test=reg_reset_sweep",
--- a/tb/qpx_ref_model.sv
+++ b/tb/qpx_ref_model.sv
@@ -20,12 +20,13 @@
   localparam logic [15:0] ADDR_READBACK0 = 16'h0010;
   localparam logic [15:0] ADDR_STATUS    = 16'h0018;
 
-  // Opcode classes
+  // Opcode classes. 0x15 is reserved in the reliable transport and goes to
+  // the slow path with 0x18 to 0x1F.
   function automatic op_class_t op_class(logic [7:0] opcode);
     logic [4:0] op;
     op = opcode[4:0];
     if (opcode[7:5] != 3'b000) return CLASS_SLOW;
-    if (op <= 5'h0b || (op >= 5'h13 && op <= 5'h17)) return CLASS_REQUEST;
+    if (op <= 5'h0b || (op >= 5'h13 && op <= 5'h17 && op != 5'h15)) return CLASS_REQUEST;
     if (op == 5'h0c) return CLASS_READ;
     if (op >= 5'h0d && op <= 5'h12) return CLASS_RESPONSE;
     return CLASS_SLOW;
--- a/tb/qpx_ref_model_check.sv
+++ b/tb/qpx_ref_model_check.sv
@@ -45,6 +45,9 @@
     expect_equal("class 0x0d", op_class(8'h0d), CLASS_RESPONSE);
     expect_equal("class 0x12", op_class(8'h12), CLASS_RESPONSE);
     expect_equal("class 0x13", op_class(8'h13), CLASS_REQUEST);
+    expect_equal("class 0x14", op_class(8'h14), CLASS_REQUEST);
+    expect_equal("class 0x15", op_class(8'h15), CLASS_SLOW);
+    expect_equal("class 0x16", op_class(8'h16), CLASS_REQUEST);
     expect_equal("class 0x17", op_class(8'h17), CLASS_REQUEST);
     expect_equal("class 0x18", op_class(8'h18), CLASS_SLOW);
     expect_equal("class 0x1f", op_class(8'h1f), CLASS_SLOW);
@@ -225,6 +228,21 @@
     expect_equal("slow status", status, STATUS_SLOW_PATH);
     expect_equal("slow context", next, pair);
 
+    // Reserved opcode in sequence on a resident pair, from either side
+    desc[OPCODE_HI:OPCODE_LO] = 8'h15;
+    translate(pair, desc, 1'b0, out, status, next);
+    expect_equal("reserved status", status, STATUS_SLOW_PATH);
+    expect_equal("reserved desc", out, desc);
+    expect_equal("reserved context", next, pair);
+    desc = make_desc(8'h15, {15'h0006, 9'd8}, 24'd7000, 8'h00, 24'd0, 32'd0, 16'h0, 24'h0);
+    translate(pair, desc, 1'b1, out, status, next);
+    expect_equal("eth reserved status", status, STATUS_SLOW_PATH);
+    expect_equal("eth reserved desc", out, desc);
+    expect_equal("eth reserved context", next, pair);
+    desc[OPCODE_HI:OPCODE_LO] = 8'h16;
+    translate(pair, desc, 1'b1, out, status, next);
+    expect_equal("eth 0x16 status", status, STATUS_IN_SEQUENCE);
+
     // Register commands
     contexts = new();
     registers = new(contexts);
--- a/tb/qpx_tb.sv
+++ b/tb/qpx_tb.sv
@@ -18,4 +18,5 @@
   localparam int MAX_ERRORS = 40;
   localparam int SLICE_GATE_BOUND = 24;
+  localparam logic [7:0] RESERVED_OPCODE = 8'h15;
 
   // Inputs change this long after the edge. Clock gates inside the engine
@@ -216,4 +217,6 @@
   int reads_advanced = 0;
   int reads_unequal = 0;
+  int reserved_taken = 0;
+  int reserved_in_sequence = 0;
 
   longint window_start = -1;
@@ -247,6 +250,8 @@
   function automatic logic [7:0] request_opcode();
     int unsigned pick;
-    pick = random_below(17);
-    return (pick < 12) ? 8'(pick) : 8'(pick + 7);
+    pick = random_below(16);
+    if (pick < 12) return 8'(pick);
+    // 0x13 to 0x17 without the reserved 0x15
+    return (pick < 14) ? 8'(pick + 7) : 8'(pick + 8);
   endfunction
 
@@ -256,5 +261,9 @@
 
   function automatic logic [7:0] slow_opcode();
-    if (chance(50)) return 8'(8'h18 + random_below(8));
+    int unsigned pick;
+    if (chance(50)) begin
+      pick = random_below(9);
+      return (pick < 8) ? 8'(8'h18 + pick) : RESERVED_OPCODE;
+    end
     return {3'(1 + random_below(7)), 5'(random32())};
   endfunction
@@ -346,5 +355,6 @@
       if (locked[slice][index]) continue;
       roll = random_below(100);
-      if (roll < 40) item = new_item(link, index, request_opcode(), PSN_FROM_EPSN, 24'd0);
+      if (roll < 36) item = new_item(link, index, request_opcode(), PSN_FROM_EPSN, 24'd0);
+      else if (roll < 40) item = new_item(link, index, RESERVED_OPCODE, PSN_FROM_EPSN, 24'd0);
       else if (roll < 50)
         item = new_item(link, index, 8'h0c, PSN_FROM_EPSN, 24'd0, random_length());
@@ -429,4 +439,5 @@
     contexts.descriptor(link / 2, link[0], in_desc[link], entry.desc, entry.status);
     count_read(link, pair, entry.status);
+    count_reserved(link, pair);
     entry.accept_cycle = cycle;
     entry.probe = current[link].probe;
@@ -458,4 +469,15 @@
   endfunction
 
+  // Reserved opcodes, and those of them that carry the expected PSN of a
+  // resident pair
+  function automatic void count_reserved(int link, pair_t pair);
+    half_t source;
+    if (in_desc[link][OPCODE_HI:OPCODE_LO] != RESERVED_OPCODE) return;
+    reserved_taken++;
+    if (!resident(pair, in_desc[link], link[0])) return;
+    source = pair_half(pair, link[0]);
+    if (desc_psn(in_desc[link]) == half_epsn(source)) reserved_in_sequence++;
+  endfunction
+
   function automatic void take_output(int link);
     expect_t entry;
@@ -477,4 +499,9 @@
                      out_name[link], delivered[link], entry.accept_cycle, entry.source,
                      entry.desc, entry.status, out_desc[link], out_status[link]));
+    if (entry.source[OPCODE_HI:OPCODE_LO] == RESERVED_OPCODE
+        && (out_desc[link] !== entry.source || out_status[link] !== STATUS_SLOW_PATH))
+      fail($sformatf("%s output %0d: reserved opcode %h left as %h status %0d",
+                     out_name[link], delivered[link], entry.source, out_desc[link],
+                     out_status[link]));
     latency = int'(cycle - entry.accept_cycle);
     if (entry.probe) begin
@@ -1707,4 +1734,98 @@
 
   //--------------------------------------------------------------------------
+  // Reserved opcode
+  localparam int RESERVED_PAIRS [2] = '{90, 91};
+  localparam int LONELY_PAIRS [3] = '{92, 93, 94};
+
+  // A reserved descriptor, then an in-sequence request on the same link and pair
+  function automatic void reserved_then_request(int link, int index, logic [23:0] offset,
+                                                int gap = 0, bit other_tag = 1'b0);
+    item_t item;
+    item = new_item(link, index, RESERVED_OPCODE, PSN_FROM_EPSN, offset);
+    if (other_tag) item.desc[QPN_HI:QPN_LO+INDEX_W] = ~item.desc[QPN_HI:QPN_LO+INDEX_W];
+    push(link, item);
+    push(link, in_sequence(link, index, gap));
+  endfunction
+
+  task automatic test_reserved_opcode();
+    logic [23:0] offsets [5] = '{24'd1, 24'd2900, 24'h7fffff, 24'h800000, 24'hffffff};
+    logic [23:0] first_epsn [LINKS][2];
+    logic [23:0] first_npsn [LINKS][2];
+    int requests [LINKS][2];
+    half_t source;
+    half_t target;
+    pair_t pair;
+    int index;
+
+    for (int slice = 0; slice < 2; slice++) begin
+      foreach (RESERVED_PAIRS[p]) install(slice, RESERVED_PAIRS[p], random_pair());
+      pair = random_pair();
+      pair[STATE_HI:STATE_LO] = 3'd0;
+      install(slice, LONELY_PAIRS[0], pair);
+      pair = random_pair();
+      pair[HALF_W+VALID_BIT] = 1'b0;
+      install(slice, LONELY_PAIRS[1], pair);
+      install(slice, LONELY_PAIRS[2], random_pair());
+      run_command(slice, LONELY_PAIRS[2], OP_TEARDOWN);
+    end
+    for (int link = 0; link < LINKS; link++)
+      foreach (RESERVED_PAIRS[p]) begin
+        source = contexts.half(link / 2, RESERVED_PAIRS[p], link[0]);
+        target = contexts.half(link / 2, RESERVED_PAIRS[p], !link[0]);
+        first_epsn[link][p] = half_epsn(source);
+        first_npsn[link][p] = half_npsn(target);
+        requests[link][p] = 0;
+      end
+
+    // Every link at once; the two directions of a slice share their pairs
+    for (int link = 0; link < LINKS; link++) begin
+      foreach (RESERVED_PAIRS[p]) begin
+        index = RESERVED_PAIRS[p];
+
+        // Resident and in sequence, the request 0 to 4 or 12 cycles behind
+        for (int gap = 0; gap <= 5; gap++) begin
+          reserved_then_request(link, index, 24'd0, (gap == 5) ? 12 : gap);
+          requests[link][p]++;
+        end
+
+        // Resident, out of sequence and duplicate
+        foreach (offsets[k]) begin
+          reserved_then_request(link, index, offsets[k]);
+          requests[link][p]++;
+        end
+
+        // Three in a row
+        push(link, new_item(link, index, RESERVED_OPCODE, PSN_FROM_EPSN, 24'd0));
+        push(link, new_item(link, index, RESERVED_OPCODE, PSN_FROM_EPSN, 24'd0));
+        reserved_then_request(link, index, 24'd0);
+
+        // Another local QP number at the index of a resident pair
+        reserved_then_request(link, index, 24'd0, 0, 1'b1);
+        requests[link][p] += 2;
+      end
+
+      // Not resident
+      foreach (LONELY_PAIRS[p]) reserved_then_request(link, LONELY_PAIRS[p], 24'd0);
+    end
+    drain();
+
+    // Only the requests moved the PSNs
+    for (int link = 0; link < LINKS; link++)
+      foreach (RESERVED_PAIRS[p]) begin
+        source = contexts.half(link / 2, RESERVED_PAIRS[p], link[0]);
+        target = contexts.half(link / 2, RESERVED_PAIRS[p], !link[0]);
+        if (half_epsn(source) !== first_epsn[link][p] + 24'(requests[link][p])
+            || half_npsn(target) !== first_npsn[link][p] + 24'(requests[link][p]))
+          fail($sformatf("%s pair %0d: epsn %h and npsn %h after %0d requests from %h and %h",
+                         in_name[link], RESERVED_PAIRS[p], half_epsn(source), half_npsn(target),
+                         requests[link][p], first_epsn[link][p], first_npsn[link][p]));
+      end
+    for (int slice = 0; slice < 2; slice++) begin
+      foreach (RESERVED_PAIRS[p]) check_pair(slice, RESERVED_PAIRS[p]);
+      foreach (LONELY_PAIRS[p]) check_pair(slice, LONELY_PAIRS[p]);
+    end
+  endtask
+
+  //--------------------------------------------------------------------------
   // Register port
   task automatic test_regs();
@@ -2278,4 +2399,5 @@
       "flow": test_flow();
       "translate": test_translate();
+      "reserved_opcode": test_reserved_opcode();
       "regs": test_regs();
       "resets": test_resets();
@@ -2293,4 +2415,6 @@
     $display("READs: %0d advanced by more than one PSN, %0d with unequal steps", reads_advanced,
              reads_unequal);
+    $display("Reserved opcode: %0d taken, %0d in sequence on a resident pair", reserved_taken,
+             reserved_in_sequence);
     for (int slice = 0; slice < 2; slice++) begin
       $display("slice %0d: %0d memory clock edges, quiet %0d/%0d/%0d times %s, closed within %0d",
@@ -2309,4 +2433,7 @@
         && (reads_advanced == 0 || reads_unequal == 0))
       fail("the run needs both multi-step READs in sequence and READs with unequal steps");
+    if ((test_name == "translate" || test_name == "reserved_opcode" || test_name == "random")
+        && reserved_in_sequence == 0)
+      fail("the run needs reserved opcodes in sequence on resident pairs");
     $display("%0d core cycles, %0.0f ns", cycle, $realtime);
     if (errors == 0) $display("BENCH PASS");
