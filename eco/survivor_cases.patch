--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -53,6 +53,7 @@
 X_MIX   = 5
 X_POKE  = 6
 X_SKIP  = 7
+X_FIRST = 8
 
 # ---- bank result kinds named by X_WAY -----------------------------
 
@@ -274,13 +275,13 @@
         self.model.stale_ack()
         return self.control(STALE, 0, 0, port | 1 << 8 | tracker << 16 | gen << 22)
 
-    def reset(self, after, length):
+    def reset(self, after, length, test_mode=False):
         for record in self.records:
             if record.request is not None and not record.request.resolved:
                 record.dropped = True
         self.model.reset()
         self.noisy = False
-        record = self.control(RESET, after, length)
+        record = self.control(RESET, after, length, int(test_mode))
         self.clear_pending = Cases.clear_sparse
         return record
 
@@ -302,6 +303,10 @@
             self.barrier()
         return self.control(EXTRA, 0xFFFF, X_CASE)
 
+    def first_credits(self, ack_edge, request_edge):
+        """The first link_ack and ring_req credits after the last reset came at these edges."""
+        return self.control(EXTRA, 0, X_FIRST, ack_edge | request_edge << 16)
+
     def flits(self, snoops, count):
         return self.control(EXTRA, 0, X_FLITS, int(snoops) | count << 8)
 
@@ -986,6 +991,7 @@
     traffic.probe()
     c.cfg_rd(REG_STALE_ACKS)
     reset_credit_timing(c)
+    test_mode_reset(c)
     print("reset outcomes", traffic.stats)
     return c
 
@@ -1017,6 +1023,24 @@
     c.end_case()
 
 
+def test_mode_reset(c):
+    """A reset in test mode releases two cycles early, then a mission reset."""
+
+    # The synchronizer is bypassed with scan_en at 0, so the slice leaves
+    # reset at the second edge after rst_n rises instead of the fourth.
+    c.case("test_mode_reset")
+    c.barrier()
+    c.reset(after=5, length=3, test_mode=True)
+    c.wait(300)
+    c.first_credits(6, 262)
+
+    # A mission reset clears test_mode, and the lookup goes at its first credit.
+    c.reset(after=5, length=3)
+    c.lookup(RD_X, 21, region(1, 240, 0x1800), 0)
+    c.first_credits(8, 264)
+    c.end_case()
+
+
 # ------------------------------------------------------------------
 # Correctable and uncorrectable errors
 # ------------------------------------------------------------------
@@ -3102,6 +3126,185 @@
     c.end_case()
 
 
+def lowest_nru_cases(c):
+    """Bank 3 sets whose lowest NRU candidate is way 1, with another above it."""
+
+    # With SPARSE set, no NRU way holds at most one line, so the base rule
+    # takes way 1 over ways 3 and 6.
+    c.case("base_rule_way1")
+    s = FullSet(c, 3, 120, 0x8900, [1, 2, 3, 2, 4, 2, 3, 2], [0, 1, 0, 1, 0, 0, 1, 0])
+    expect(s.sparse(), "SPARSE of bank 3 is set")
+    s.miss(0, 1, 1)
+    c.end_case()
+
+    # With SPARSE cleared, way 1 goes before way 2, which holds one line.
+    c.case("cleared_way1")
+    write_ctrl(c, 3, 0x00)
+    s = FullSet(c, 3, 121, 0x8920, [1, 2, 1, 1, 1, 3, 1, 1], [0, 1, 1, 0, 1, 1, 0, 1])
+    s.miss(0, 2, 1)
+    write_ctrl(c, 3, 0x02)
+    c.end_case()
+
+
+def reservation_cases(c):
+    """Reservations of bank 3 and bank 0 kept and released, on chosen tracker numbers."""
+
+    # Each stock refill takes the lowest free tracker number. After the
+    # reset the lookups below give bank 3 trackers 11, 12, 3 and 7, lend 0
+    # and 4 to bank 0 and take them back, so that bank 3 then takes 13, 14,
+    # 15, 0 and 4.
+    c.case("reservation_kept")
+    far = [region(3, 130 + 2 * i, 0x8A00 + i) for i in range(9)]
+    near = [region(0, 130 + 2 * k, 0x8A20 + k) for k in range(2)]
+    owners = [(9 * i + 3) % 64 for i in range(len(far) + len(near))]
+    readers = [(owner + 20) % 64 for owner in owners]
+    for i, r in enumerate(far + near):
+        c.lookup(RD_X, owners[i], r, 0)
+    c.barrier()
+
+    held = []
+    for i in range(4):
+        held.append(c.lookup(RD_S, readers[i], far[i], 1, hold=True))
+        c.wait_snoop(held[-1])
+    lent = []
+    for k, r in enumerate(near):
+        lent.append(c.lookup(RD_S, readers[len(far) + k], r, 1, hold=True))
+        c.wait_snoop(lent[-1])
+    for record in lent:
+        c.release(record)
+        c.wait_rsp(record)
+    for i in range(4, len(far)):
+        held.append(c.lookup(RD_S, readers[i], far[i], 1, hold=True))
+        c.wait_snoop(held[-1])
+
+    # The waiter on tracker 12 stands behind the queue head, which waits on
+    # tracker 11, so the reservation of 12 must survive tracker 4's completion.
+    head = c.lookup(RD_S, readers[0] ^ 1, far[0], 2, blocking=False)
+    c.wait(30)
+    waiter = c.lookup(RD_S, readers[1] ^ 1, far[1], 2, blocking=False)
+    c.wait(30)
+    c.quiet(head)
+    c.quiet(waiter)
+    c.release(held[1])
+    c.wait_rsp(held[1])
+    c.wait(20)
+    c.quiet(waiter)
+    c.release(held[8])
+    c.wait_rsp(held[8])
+    c.wait(20)
+    c.quiet(waiter)
+    c.release(held[0])
+    c.wait_rsp(waiter)
+    c.lookup(RD_S, readers[1] ^ 2, far[1], 3)
+    c.release(held[2])
+    c.wait_rsp(held[2])
+    c.end_case()
+
+    # Bank 0 refills its stock while tracker 3 is the lowest free one, and
+    # each round reserves a way for a waiter that then must release it. A
+    # lookup of that way must then pass while the queue head waits on one
+    # of the trackers still held in bank 3 (7, 13, 14, 15 and 0), because a
+    # reservation left behind would send it to the queue.
+    c.case("reservation_released")
+    kept = held[3:8]
+    rounds = [region(0, 150 + 2 * k, 0x8A40 + k) for k in range(len(kept))]
+    for k, r in enumerate(rounds):
+        c.lookup(RD_X, (7 * k + 1) % 64, r, 0)
+    c.barrier(len(kept))
+    for k, r in enumerate(rounds):
+        owner = (7 * k + 1) % 64
+        reader = (owner + 24) % 64
+        first = c.lookup(RD_S, reader, r, 1, hold=True)
+        c.wait_snoop(first)
+        second = c.lookup(RD_S, reader ^ 1, r, 2, blocking=False)
+        c.wait(30)
+        c.quiet(second)
+        c.release(first)
+        c.wait_rsp(second)
+        blocker = c.lookup(RD_S, readers[3 + k] ^ 1, far[3 + k], 2, blocking=False)
+        c.wait(30)
+        c.quiet(blocker)
+        c.lookup(RD_S, reader ^ 2, r, 3)
+        c.release(kept[k])
+        c.wait_rsp(blocker)
+    c.barrier()
+    c.end_case()
+
+
+def awaited_neighbour_case(c):
+    """A replay of bank 0 that waited on tracker 4 passes no reservation of tracker 20."""
+
+    # After the reset bank 0 holds trackers 0, 4 and 8 and bank 1 holds 1,
+    # 5 and 9. Eight held snoops in bank 1 take 12 to 19 from the pool, so
+    # that bank 0 draws 20 next. Trackers 4 and 20, both at generation 0,
+    # then hold ways 0 and 1 of set 40, the only enabled ways.
+    c.barrier()
+    c.reset(after=8, length=3)
+    c.case("awaited_neighbour")
+    near = [region(0, 40, 0x8B00 + w) for w in range(3)]
+    side = [region(0, 41 + k, 0x8B10 + k) for k in range(2)]
+    far = [region(1, 40, 0x8B20 + w) for w in range(WAYS)]
+    c.lookup(RD_X, 2, near[0], 0)
+    c.lookup(RD_X, 6, near[1], 0)
+    c.lookup(RD_S, 10, near[2], 0)
+    c.lookup(RD_X, 2, near[0], 0)
+    for k, r in enumerate(side):
+        c.lookup(RD_X, 18 + 4 * k, r, 0)
+    for w, r in enumerate(far):
+        c.lookup(RD_X, (3 * w + 1) % 64, r, 0)
+    nru = [e.nru for e in c.model.banks[0].sets[40][:3]]
+    expect(nru == [0, 1, 1], "set 40 of bank 0 holds nru %s" % nru)
+    c.cfg_wr(bank_reg(0, WAY_EN), 0x03)
+
+    held = []
+    for w, r in enumerate(far):
+        held.append(c.lookup(RD_S, (3 * w + 33) % 64, r, 0, hold=True))
+        c.wait_snoop(held[-1])
+    for r in (side[0], near[0], side[1], near[1]):
+        held.append(c.lookup(RD_S, 40 + len(held) - WAYS, r, 0, hold=True))
+        c.wait_snoop(held[-1])
+    lower, upper = held[WAYS + 1], held[WAYS + 3]
+
+    # The miss waits on way 0, the lowest busy way, and the hit behind it
+    # on way 1.
+    miss = c.lookup(RD_S, 48, region(0, 40, 0x8B03), 0, blocking=False)
+    c.wait(30)
+    behind = c.lookup(RD_S, 52, near[1], 1, blocking=False)
+    c.wait(30)
+    c.quiet(miss)
+    c.quiet(behind)
+
+    # Tracker 20 completes and keeps way 1 reserved. A use of way 2 then
+    # sets nru on ways 0 and 1, and tracker 4's completion clears way 0's.
+    c.release(upper)
+    c.wait_rsp(upper)
+    c.lookup(RD_S, 14, near[2], 0)
+    nru = [e.nru for e in c.model.banks[0].sets[40][:3]]
+    expect(nru == [1, 1, 0], "set 40 of bank 0 holds nru %s before the replay" % nru)
+
+    # Way 1 would be the victim if its reservation were passed.
+    c.release(lower)
+    c.wait_rsp(miss)
+    c.wait_rsp(behind)
+    transaction = miss.request.transaction
+    expect(transaction is not None and transaction.way == 0 and transaction.recall,
+           "the replayed miss does not recall way 0")
+    for record in held[:WAYS + 1] + [held[WAYS + 2]]:
+        c.release(record)
+    c.barrier()
+    c.cfg_wr(bank_reg(0, WAY_EN), 0xFF)
+    c.end_case()
+
+
+def survivor_cases(c):
+    c.barrier()
+    c.reset(after=8, length=3)
+    lowest_nru_cases(c)
+    reservation_cases(c)
+    awaited_neighbour_case(c)
+    error_counts(c)
+
+
 def sparse_cases():
     c = Cases("sparse", 12)
     standard_settings(c)
@@ -3121,6 +3324,7 @@
         write_ctrl(c, b, 0x00)
     victim_cases(c, "_cleared")
     error_counts(c)
+    survivor_cases(c)
     return c
 
 
--- a/tb/dir_slice_tb.sv
+++ b/tb/dir_slice_tb.sv
@@ -38,6 +38,7 @@
   localparam int X_MIX   = 5;
   localparam int X_POKE  = 6;
   localparam int X_SKIP  = 7;
+  localparam int X_FIRST = 8;
   // Codes 2 to 8 belong to the sparse-victim revision's checks.
   localparam int X_DELAY = 9;
 
@@ -100,6 +101,9 @@
   localparam int RESET_IDLE    = 3;
   localparam int RESET_TAIL    = 4;
   localparam int CREDIT_START  = 8;
+  localparam int TEST_TAIL     = 2;
+  localparam int TEST_CREDIT   = 6;
+  localparam int MODE_SETTLE   = 9;
   localparam int REQ_DEPTH     = 8;
   localparam int ACK_DEPTH     = 4;
   localparam int LATENCY_LIMIT = 12;
@@ -292,6 +296,10 @@
   int    first_ack_credit;
   int    reset_assert_cycle;
   int    reset_phase;
+  bit    reset_test_mode;
+  bit    test_mode_allowed;
+  int    reset_tail;
+  int    credit_start;
   bit    sent_since_reset;
 
   // sequencer
@@ -485,10 +493,11 @@
   // ==================================================================
 
   // From the third edge after rst_n falls until four cycles after it rises
-  // the slice must drive nothing and ignore whatever it is given.
+  // (two after a reset in test mode) the slice must drive nothing and
+  // ignore whatever it is given.
   function automatic bit in_reset_window();
     return cycle >= reset_assert_cycle + RESET_IDLE &&
-           (!rst_n || cycle <= reset_end_cycle + RESET_TAIL);
+           (!rst_n || cycle <= reset_end_cycle + reset_tail);
   endfunction
 
   task automatic check_idle();
@@ -528,7 +537,7 @@
     link_snp1_credit = 1'($urandom_range(1, 0));
 
     // last cycle sampled inside the reset
-    if (rst_n && cycle == reset_end_cycle + RESET_TAIL - 1) begin
+    if (rst_n && cycle == reset_end_cycle + reset_tail - 1) begin
       ring_rsp0_credit = 1'b1;
       ring_rsp1_credit = 1'b1;
       link_snp0_credit = 1'b1;
@@ -568,10 +577,25 @@
       #(period_ns * real'($urandom_range(40, 10)) / 100.0);
       rst_n = 1'b0;
       reset_assert_cycle = cycle;
+
+      // test_mode changes only while rst_n is low, where the synchronizer's
+      // bypass has 0 on both inputs, and is held nine cycles before the
+      // release, as the tester rule holds it.
+      if (test_mode != reset_test_mode) begin
+        @(posedge clk);
+        #(period_ns / 10.0);
+        test_mode_allowed = 1'b1;
+        test_mode = reset_test_mode;
+        test_mode_allowed = reset_test_mode;
+        repeat (MODE_SETTLE) @(negedge clk);
+      end
+
       repeat (reset_length) @(negedge clk);
       #(period_ns / 4.0);
       rst_n = 1'b1;
       reset_end_cycle = cycle;
+      reset_tail = test_mode ? TEST_TAIL : RESET_TAIL;
+      credit_start = test_mode ? TEST_CREDIT : CREDIT_START;
       reset_count++;
       reset_request = 1'b0;
     end
@@ -582,14 +606,15 @@
   // ==================================================================
 
   // The implementation constraints give paths from scan_en and test_mode
-  // nine cycles, which holds only while a mission run keeps both at 0.
+  // nine cycles, which holds only while a mission run keeps both at 0. A
+  // reset made in test mode is the one exception for test_mode.
   bit reset_seen = 1'b0;
 
   always @(negedge rst_n)
     reset_seen <= 1'b1;
 
   always @(posedge clk or scan_en or test_mode)
-    if (reset_seen && (scan_en !== 1'b0 || test_mode !== 1'b0))
+    if (reset_seen && (scan_en !== 1'b0 || (test_mode !== 1'b0 && !test_mode_allowed)))
       fail($sformatf("scan_en %b and test_mode %b in a mission run", scan_en, test_mode));
 
   // ==================================================================
@@ -1197,9 +1222,9 @@
       req_credits[port]++;
       if (first_req_credit < 0) begin
         first_req_credit = cycle;
-        if (cycle - reset_end_cycle < CREDIT_START)
+        if (cycle - reset_end_cycle < credit_start)
           fail($sformatf("request credit at edge %0d after the reset, before edge %0d",
-                         cycle - reset_end_cycle, CREDIT_START));
+                         cycle - reset_end_cycle, credit_start));
         if (cycle - reset_end_cycle > 300)
           fail($sformatf("first request credit %0d cycles after reset", cycle - reset_end_cycle));
       end
@@ -1209,9 +1234,9 @@
       ack_credits[port]++;
       if (first_ack_credit < 0) begin
         first_ack_credit = cycle;
-        if (cycle - reset_end_cycle != CREDIT_START)
+        if (cycle - reset_end_cycle != credit_start)
           fail($sformatf("first ack credit at edge %0d after the reset, expected edge %0d",
-                         cycle - reset_end_cycle, CREDIT_START));
+                         cycle - reset_end_cycle, credit_start));
       end
       if (ack_credits[port] > ACK_DEPTH)
         fail($sformatf("ack port %0d holds %0d credits, above its depth", port, ack_credits[port]));
@@ -1316,6 +1341,7 @@
             return;
           if (reset_phase == 0) begin
             reset_length = int'(records[pointer][F_AGENT +: 6]) + 2;
+            reset_test_mode = records[pointer][F_PAYLOAD];
             reset_request = 1'b1;
             reset_phase = 1;
             return;
@@ -1430,6 +1456,15 @@
         mix_old = 0;
         mix_new = 0;
       end
+      X_FIRST: begin
+        $display("cycle %0d: first credits after reset %0d (test_mode %b): ack at edge %0d, request at edge %0d",
+                 cycle, reset_count, test_mode, first_ack_credit - reset_end_cycle,
+                 first_req_credit - reset_end_cycle);
+        if (first_ack_credit < 0 || first_ack_credit - reset_end_cycle != int'(payload[15:0]))
+          fail($sformatf("first ack credit not at edge %0d after the reset", payload[15:0]));
+        if (first_req_credit < 0 || first_req_credit - reset_end_cycle != int'(payload[31:16]))
+          fail($sformatf("first request credit not at edge %0d after the reset", payload[31:16]));
+      end
       X_SKIP:
         if (!bank_monitor_bound) begin
           $display("cycle %0d: records %0d to %0d need the bank monitor and are left out", cycle,
@@ -1656,6 +1691,10 @@
     scan_in = '0;
     reset_request = 1'b0;
     reset_length = 0;
+    reset_test_mode = 1'b0;
+    test_mode_allowed = 1'b0;
+    reset_tail = RESET_TAIL;
+    credit_start = CREDIT_START;
     reset_end_cycle = 0;
     reset_count = 0;
     last_blocking = -1;
@@ -1726,7 +1765,7 @@
       send_acks();
       take_credits();
       return_credits();
-      if (quiet_window && cycle < reset_end_cycle + RESET_TAIL)
+      if (quiet_window && cycle < reset_end_cycle + reset_tail)
         drive_stray_inputs();
 
       // watchdogs
--- a/tests/cases/reset.hex
+++ b/tests/cases/reset.hex
@@ -1,5 +1,6 @@
 // generated by python3 model/gen_cases.py
 // case 0 reset_credit_timing
+// case 1 test_mode_reset
 0000000000000000000000000000000000000000020a00000d
 0000000000000000000000000000000000000000018000000d
 0000000000000000000000000000000000000000018100000d
@@ -768,4 +769,13 @@
 0000000800080211018d4eedba0011018d4eed90bf7e204141
 000000080020005101856ecdfa001101856ecda0bfbe204141
 000000000000000000000000000000000000003fffc000000f
+0000000000000000000000000000000000000000004000000f
+00000000000000000000000000000000000000000000000002
+00000000000000000000000000000000000000400143000006
+00000000000000000000000000000000000000004b00000003
+0000000000000000000000000000000041800180000800000f
+00000000000000000000000000000000000000000143000006
+0000000000000000000000007c003b7c040fcd20c195204041
+0000000000000000000000000000000042000200000800000f
+000000000000000000000000000000000000003fffc000000f
 00000000000000000000000000000000000000000000000000
--- a/tests/cases/sparse.hex
+++ b/tests/cases/sparse.hex
@@ -31,6 +31,11 @@
 // case 29 replay_reserved_cleared
 // case 30 zero_lines_cleared
 // case 31 retry_way_cleared
+// case 32 base_rule_way1
+// case 33 cleared_way1
+// case 34 reservation_kept
+// case 35 reservation_released
+// case 36 awaited_neighbour
 0000000000000000000000000000000000000000014000000d
 0000000000000000000000000000000000000000018100000d
 0000000000000000000000000000000000000000008200000d
@@ -2269,4 +2274,265 @@
 0000000000000000000000000000000000000cf22ec0940841
 0000000000000000000000000000000000000e822f00940841
 0000000000000000000000000000000000000ed22f40940841
+00000000000000000000000000000000000000000000000002
+00000000000000000000000000000000000000000203000006
+0000000000000000000000000000000000000000080000000f
+00000000000000000000000000000000000000000000000002
+000000000000000000000000de003b8e880ded22309b204041
+000000000000000000000000de003b8e842dcd3230e6204041
+000000000000000000000000de003b8e844dad023131204041
+000000000000000000000000de003b8e886d8d12317c204041
+000000000000000000000000de003b8e808d6d223187204041
+000000000000000000000000de003b8e8cad4d3231d2204041
+000000000000000000000000de003b8e8ccd2d02321d204041
+000000000000000000000000de003b8e80ed0d123268204041
+000000000000000000000000de003b8e842dcd6232a6204041
+000000000000000000000000de003b8e844dad7232f1204041
+000000000000000000000000de003b8e844dad823331204041
+000000000000000000000000de003b8e886d8d52337c204041
+000000000000000000000000de003b8e808d6d623387204041
+000000000000000000000000de003b8e808d6db233c7204041
+000000000000000000000000de003b8e808d6dc23407204041
+000000000000000000000000de003b8e8cad4d523452204041
+000000000000000000000000de003b8e8ccd2d62349d204041
+000000000000000000000000de003b8e8ccd2db234dd204041
+000000000000000000000000de003b8e80ed0d423528204041
+000000000000000000000000de003b8e880ded12355b204041
+000000000000000000000000de003b8e844dad2235b1204041
+000000000000000000000000de003b8e808d6d3235c7204041
+000000000000000000000000de003b8e8cad4d023612204041
+000000000000000000000000de003b8e80ed0d123668204041
+00000005340000fb8e842dcdde003b8e8d0ced22369c204141
+0000000000000000000000000000000000009242368200000f
+000000000000000000000000000000000000003fffc000000f
+0000000000000000000000000000000000000000084000000f
+0000000000000000000000000000000000000e223780820841
+00000000000000000000000000000000000000000000000002
+000000000000000000000000de4028ddd809ed023820204041
+000000000000000000000000de4028ddd429cd12386b204041
+000000000000000000000000de4028ddd449ad2238b6204041
+000000000000000000000000de4028ddd8698d3238c1204041
+000000000000000000000000de4028ddd0896d02390c204041
+000000000000000000000000de4028dddca94d123957204041
+000000000000000000000000de4028dddcc92d2239a2204041
+000000000000000000000000de4028ddd0e90d3239ed204041
+000000000000000000000000de4028ddd429cd423a2b204041
+000000000000000000000000de4028dddca94d523a57204041
+000000000000000000000000de4028dddca94da23a97204041
+000000000000000000000000de4028ddd809ed323ae0204041
+000000000000000000000000de4028ddd8698d023b01204041
+000000000000000000000000de4028dddcc92d123b62204041
+000000055c0000e8ddd429cdde4028dddd08ed223ba1204141
+00000000000000000000000000000000000094423b8200000f
+0000000000000000000000000000800000008e023c00820841
+000000000000000000000000000000000000003fffc000000f
+0000000000000000000000000000000000000000088000000f
+000000000000000000000000e080260908060d323cc3204041
+000000000000000000000000e1002609083e2d023d0c204041
+000000000000000000000000e180260900564d123d55204041
+000000000000000000000000e2002609046e4d223d9e204041
+000000000000000000000000e28026090486ad323de7204041
+000000000000000000000000e300260904be8d023e30204041
+000000000000000000000000e38026090cd6ed123e79204041
+000000000000000000000000e400260900eead223e82204041
+000000000000000000000000e480260905074d323ecb204041
+000000000000000000000000208013585c060d023f14204041
+000000000000000000000000210013585c3e2d123f5d204041
+00000000000000000000000000000000000000000000000002
+000000021c0000660908060de080260908060d723fd7102181
+00000000000000000000000000000000000000023fc0000007
+000000026400006609083e2de1002609083e2d524060102181
+00000000000000000000000000000000000000024040000007
+00000002ac0000660900564de180260900564d7240e9102181
+000000000000000000000000000000000000000240c0000007
+00000002f400006609046e4de2002609046e4d524172102181
+00000000000000000000000000000000000000024140000007
+00000002a4000053585c060d208013585c060d7241e8102181
+000000000000000000000000000000000000000241c0000007
+00000002ec000053585c3e2d210013585c3e2d524271102181
+00000000000000000000000000000000000000024240000007
+000000000000000000000000000000000000000241c0000004
+000000000000000000000000000000000000000241c0000008
+00000000000000000000000000000000000000024240000004
+00000000000000000000000000000000000000024240000008
+000000033c000066090486ade28026090486ad7243fb102181
+000000000000000000000000000000000000000243c0000007
+00000003840000660904be8de300260904be8d524444102181
+00000000000000000000000000000000000000024440000007
+00000003cc000066090cd6ede38026090cd6ed7244cd102181
+000000000000000000000000000000000000000244c0000007
+00000002140000660900eeade400260900eead524556102181
+00000000000000000000000000000000000000024540000007
+000000025c0000660905074de480260905074d7245df102181
+000000000000000000000000000000000000000245c0000007
+000000000000000000000000e080260908060d924656102001
+00000000000000000000000000000000000000000780000003
+000000000000000000000000e1002609083e2db246e1102001
+00000000000000000000000000000000000000000780000003
+00000000000000000000000000000000000000024640000009
+000000000000000000000000000000000000000246c0000009
+00000000000000000000000000000000000000024040000004
+00000000000000000000000000000000000000024040000008
+00000000000000000000000000000000000000000500000003
+000000000000000000000000000000000000000246c0000009
+000000000000000000000000000000000000000245c0000004
+000000000000000000000000000000000000000245c0000008
+00000000000000000000000000000000000000000500000003
+000000000000000000000000000000000000000246c0000009
+00000000000000000000000000000000000000023fc0000004
+000000000000000000000000000000000000000246c0000008
+000000000000000000000000e1002609083e2dd24a62102041
+000000000000000000000000000000000000000240c0000004
+000000000000000000000000000000000000000240c0000008
+000000000000000000000000000000000000003fffc000000f
+000000000000000000000000000000000000000008c000000f
+000000000000000000000000258000a7a8164d224b81204041
+000000000000000000000000260000a7ac2e4d324bc8204041
+000000000000000000000000268000a7a4462d024c0f204041
+000000000000000000000000270000a7a47e0d124c56204041
+000000000000000000000000278000a7a496ed224c9d204041
+00000000000000000000000000000000000000000140000002
+000000020c000040a7a8164d258000a7a8164d424d19102181
+00000000000000000000000000000000000000024d00000007
+000000000000000000000000258000a7a8164da24d98102001
+00000000000000000000000000000000000000000780000003
+00000000000000000000000000000000000000024d80000009
+00000000000000000000000000000000000000024d00000004
+00000000000000000000000000000000000000024d80000008
+000000000000000000000000e2002609046e4db24ef3102001
+00000000000000000000000000000000000000000780000003
+00000000000000000000000000000000000000024ec0000009
+000000000000000000000000258000a7a8164de24f9b102041
+00000000000000000000000000000000000000024140000004
+00000000000000000000000000000000000000024ec0000008
+0000000244000040a7ac2e4d260000a7ac2e4d525060102181
+00000000000000000000000000000000000000025040000007
+000000000000000000000000260000a7ac2e4db250e1102001
+00000000000000000000000000000000000000000780000003
+000000000000000000000000000000000000000250c0000009
+00000000000000000000000000000000000000025040000004
+000000000000000000000000000000000000000250c0000008
+000000000000000000000000e28026090486ad82523a102001
+00000000000000000000000000000000000000000780000003
+00000000000000000000000000000000000000025200000009
+000000000000000000000000260000a7ac2e4df252e2102041
+000000000000000000000000000000000000000243c0000004
+00000000000000000000000000000000000000025200000008
+000000027c000040a7a4462d268000a7a4462d6253a7102181
+00000000000000000000000000000000000000025380000007
+000000000000000000000000268000a7a4462d825426102001
+00000000000000000000000000000000000000000780000003
+00000000000000000000000000000000000000025400000009
+00000000000000000000000000000000000000025380000004
+00000000000000000000000000000000000000025400000008
+000000000000000000000000e300260904be8d925545102001
+00000000000000000000000000000000000000000780000003
+00000000000000000000000000000000000000025540000009
+000000000000000000000000268000a7a4462dc25625102041
+00000000000000000000000000000000000000024440000004
+00000000000000000000000000000000000000025540000008
+00000002b4000040a7a47e0d270000a7a47e0d7256ee102181
+000000000000000000000000000000000000000256c0000007
+000000000000000000000000270000a7a47e0d92576f102001
+00000000000000000000000000000000000000000780000003
+00000000000000000000000000000000000000025740000009
+000000000000000000000000000000000000000256c0000004
+00000000000000000000000000000000000000025740000008
+000000000000000000000000e38026090cd6eda2588c102001
+00000000000000000000000000000000000000000780000003
+00000000000000000000000000000000000000025880000009
+000000000000000000000000270000a7a47e0dd2596c102041
+000000000000000000000000000000000000000244c0000004
+00000000000000000000000000000000000000025880000008
+00000002ec000040a7a496ed278000a7a496ed425a35102181
+00000000000000000000000000000000000000025a00000007
+000000000000000000000000278000a7a496eda25ab4102001
+00000000000000000000000000000000000000000780000003
+00000000000000000000000000000000000000025a80000009
+00000000000000000000000000000000000000025a00000004
+00000000000000000000000000000000000000025a80000008
+000000000000000000000000e400260900eeadb25bd7102001
+00000000000000000000000000000000000000000780000003
+00000000000000000000000000000000000000025bc0000009
+000000000000000000000000278000a7a496ede25cb7102041
+00000000000000000000000000000000000000024540000004
+00000000000000000000000000000000000000025bc0000008
+00000000000000000000000000000000000000000000000002
+000000000000000000000000000000000000003fffc000000f
+00000000000000000000000000000000000000000000000002
+00000000000000000000000000000000000000000203000006
+0000000000000000000000000000000000000000090000000f
+0000000000000000000000000a001083880cad225e82204041
+0000000000000000000000000a001083842c8d325ec6204041
+0000000000000000000000000a001083844ced025f0a102041
+0000000000000000000000000a001083880cad125f42204041
+0000000000000000000000000a401083860aad225f92204041
+0000000000000000000000000a80108386268d325fd6204041
+0000000000000000000000004a003dd2d80cad026001204041
+0000000000000000000000004a003dd2d42c8d126044204041
+0000000000000000000000004a003dd2d44ced226087204041
+0000000000000000000000004a003dd2d86ccd3260ca204041
+0000000000000000000000004a003dd2d08c2d02610d204041
+0000000000000000000000004a003dd2dcac0d126150204041
+0000000000000000000000004a003dd2dccc6d226193204041
+0000000000000000000000004a003dd2d0ec4d3261d6204041
+0000000000000000000000000000c0000000c8426200820841
+000000020c00007dd2d80cad4a003dd2d80cad126261102181
+00000000000000000000000000000000000000026240000007
+000000022400007dd2d42c8d4a003dd2d42c8d3262e4102181
+000000000000000000000000000000000000000262c0000007
+000000023c00007dd2d44ced4a003dd2d44ced126367102181
+00000000000000000000000000000000000000026340000007
+000000025400007dd2d86ccd4a003dd2d86ccd3263ea102181
+000000000000000000000000000000000000000263c0000007
+000000026c00007dd2d08c2d4a003dd2d08c2d12646d102181
+00000000000000000000000000000000000000026440000007
+000000028400007dd2dcac0d4a003dd2dcac0d3264f0102181
+000000000000000000000000000000000000000264c0000007
+000000029c00007dd2dccc6d4a003dd2dccc6d126573102181
+00000000000000000000000000000000000000026540000007
+00000002b400007dd2d0ec4d4a003dd2d0ec4d3265f6102181
+000000000000000000000000000000000000000265c0000007
+000000029400005083860aad0a401083860aad126668102181
+00000000000000000000000000000000000000026640000007
+000000021400005083880cad0a001083880cad3266e9102181
+000000000000000000000000000000000000000266c0000007
+00000002b40000508386268d0a80108386268d12676a102181
+00000000000000000000000000000000000000026740000007
+000000023400005083842c8d0a001083842c8d3267eb102181
+000000000000000000000000000000000000000267c0000007
+000000080010005083880cad0a001083886ccd126870102101
+00000000000000000000000000000000000000000780000003
+0000000000000000000000000a001083842c8d7268f4102001
+00000000000000000000000000000000000000000780000003
+00000000000000000000000000000000000000026840000009
+000000000000000000000000000000000000000268c0000009
+000000000000000000000000000000000000000267c0000004
+000000000000000000000000000000000000000267c0000008
+0000000000000000000000000a001083844ced126a4e102041
+000000000000000000000000000000000000000266c0000004
+00000000000000000000000000000000000000026840000008
+000000000000000000000000000000000000000268c0000008
+00000000000000000000000000000000000000026240000004
+000000000000000000000000000000000000000262c0000004
+00000000000000000000000000000000000000026340000004
+000000000000000000000000000000000000000263c0000004
+00000000000000000000000000000000000000026440000004
+000000000000000000000000000000000000000264c0000004
+00000000000000000000000000000000000000026540000004
+000000000000000000000000000000000000000265c0000004
+00000000000000000000000000000000000000026640000004
+00000000000000000000000000000000000000026740000004
+00000000000000000000000000000000000000000000000002
+000000000000000000000000003fc000003fc8426e00820841
+000000000000000000000000000000000000003fffc000000f
+00000000000000000000000000000000000000000000000002
+00000000000000000000000000000000000008b26ec0940841
+00000000000000000000000000000000000008c26f00940841
+0000000000000000000000000000000000000a926f40940841
+0000000000000000000000000000000000000ae26f80940841
+0000000000000000000000000000000000000cb26fc0940841
+0000000000000000000000000000000000000cc27000940841
+0000000000000000000000000000000000000e927040940841
+0000000000000000000000000000000000000ee27080940841
 00000000000000000000000000000000000000000000000000
