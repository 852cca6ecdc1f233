diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -10,6 +10,16 @@
 come out exactly. Flush and release entries are matched against the model's
 queues when they are first offered.
 
+A register write lands in the core while its access is in progress, so a
+WRITE issued in that time may see either value. For ``CONTROL`` this is the
+time from the ``clk`` edge at which ``csr_req`` is raised to the second edge
+after ``csr_ack`` rises. A WRITE issued in it is evaluated under both values
+of ``WRITE_THROUGH`` and the one that gives the seen response is committed,
+so its flush entries, releases and counters must then follow that value.
+Every WRITE issued before that time sees the old value and every later one
+the new. A quota write is treated the same way, up to the third edge after
+the bench samples ``csr_ack``.
+
 The runs are listed in ``runs.txt``, one line of plusargs each. ``make bench``
 builds the bench in Verilator under ``build/tb/`` and runs them all, and the
 simulator runs are described in tools/. Settings of the random runs come from
@@ -51,6 +61,13 @@
                             reserved bit, register map
 ``+test=random +seed=N``    random traffic with random ready on both outbound
                             ports, a quota write in mid-traffic
+``+test=write_through``     ``CONTROL`` across both resets, write-through misses
+                            that bypass, merge into a queued victim, make a set
+                            hot and leave the pseudo-LRU bits alone, then 24
+                            mode changes under traffic on all eight banks with
+                            empty masks and queued victims, each with WRITE
+                            misses in flight, and ``CONTROL`` read back after
+                            each
 ==========================  ====================================================
 
 Every run ends by flushing all dirty pages, draining both queues and reading
@@ -60,7 +77,8 @@
 -----------------------
 
 Each check below was seen to fail once, in a scratch copy of the bench under
-``build/tb/faults/`` with one fault per plusarg, run on the RTL.
+``build/tb/faults/`` with one fault per plusarg, run on the RTL. The rows from
+"ID revision 2" on were seen on the release 1.2 RTL.
 
 ==================================  ===============================================  ========================================
 Check                               Fault put in                                     Seen
@@ -89,6 +107,23 @@
 new sets back to back on a bank     bank 2: entry 3 image register never loaded      "status MISS, the case needs HIT"
 hand-over slot in 16 queue entries  host view: slot bit 5 lost at entry 14           RECLAIM slot mismatch in queues
 occupancy after INVALIDATE          back-end ``occ_dec`` of stream 11 stuck at 1     "register 11b reads 00000000"
+ID revision 2                       expected revision left at 1                      "register 000 reads 53570802, model ..."
+CONTROL bit 0 only                  model keeps every written bit                    "register 005 reads 00000001, model ..."
+0x006 unmapped                      model reads 1 at 0x006                           "register 006 reads 00000000, model ..."
+CONTROL cleared by core reset       model keeps the mode through ``rst_n``           "register 005 reads 00000000, model ..."
+CONTROL kept by register reset      model clears the mode on ``reg_rst_n``           "register 005 reads 00000001, model ..."
+write-through miss against model    model's mode bit forced to 0                     response mismatch in write_through
+either value in flight              mode switched at the ``csr_req`` edge            response mismatch in write_through
+either value in flight              old mode kept up to the ack edge plus 2          response mismatch in write_through
+no way taken in write-through       bench writes CONTROL with bit 0 clear            "answered ALLOC in write-through mode"
+write-through cases                 CONTROL never set to 1                           "status ALLOC, the case needs BYPASS"
+pseudo-LRU left alone               model touches the LRU way on a bypass            flush entry mismatch in write_through
+miss counters in write-through      model leaves such misses uncounted               "register 131 reads 00000003, model ..."
+hot count in write-through          model's hot count frozen in the mode             "register 11b reads 00000000, model ..."
+WRITE misses at each mode change    traffic stopped across each CONTROL write        "no WRITE miss in flight across ..."
+window seen both ways               traffic stopped across each CONTROL write        "... showed the old value and ..."
+write-through coverage              CONTROL never set to 1                           "write-through mode saw no QUEUED, ..."
+normal-mode coverage                three pages a set in the traffic                 "normal mode ... saw no ALLOC or ..."
 ==================================  ===============================================  ========================================
 
 The rows from "quota with writes in flight, all" on were seen with the
Only in b/tb: bench.mk
diff -ru a/tb/roseburg_swc_tb.sv b/tb/roseburg_swc_tb.sv
--- a/tb/roseburg_swc_tb.sv
+++ b/tb/roseburg_swc_tb.sv
@@ -174,6 +174,7 @@
     int traffic_stream_count = 4;
     int traffic_gap_percent = 20;
     int traffic_error_percent = 0;
+    int traffic_empty_percent = 0;
     int traffic_paused_stream = -1;
     bit [31:0] rng_state = 32'h1234_5678;
     bit [15:0] streams_used = 0;
@@ -181,6 +182,7 @@
     // register access
     realtime csr_raise_time = 0;
     bit csr_raised = 0;
+    longint csr_ack_edge = 0;
 
     // reporting
 
@@ -295,6 +297,7 @@
         if (port == 0) begin
             opcode = pick < 78 ? OP_WRITE : OP_READ_CHECK;
             mask = opcode == OP_WRITE ? random_mask(3) : random32();
+            if (opcode == OP_WRITE && traffic_empty_percent > 0 && chance(traffic_empty_percent)) mask = 0;
             if (opcode == OP_WRITE) begin
                 spare = take_spare();
                 streams_used[stream] = 1;
@@ -667,6 +670,8 @@
         release_ready <= chance(release_ready_percent);
     end
 
+    always @(posedge csr_ack) csr_ack_edge = edge_count;
+
     // register side checks
     always @(posedge reg_clk) begin
         if (rst_n === 1'b1 && reg_rst_n === 1'b1 && $isunknown(csr_ack)) fail("csr_ack unknown");
@@ -710,7 +715,7 @@
         end
         rdata = csr_rdata;
         ack_time = $realtime;
-        if (write) model.csr_write_end(addr, edge_count);
+        if (write) model.csr_write_end(addr, edge_count, csr_ack_edge);
         csr_req <= 0;
         csr_raised = 0;
         forever begin
@@ -1752,7 +1757,15 @@
         wait_idle();
 
         // register map
-        csr_check(10'h005, 0);
+        csr_check(REG_CONTROL, 0);
+        csr_write(REG_CONTROL, 32'hffff_ffff);
+        csr_check(REG_CONTROL, 32'h1);
+        csr_write(REG_CONTROL, 32'hffff_fffe);
+        csr_check(REG_CONTROL, 0);
+        csr_check(10'h006, 0);
+        csr_write(10'h006, 32'hffff_ffff);
+        csr_check(10'h006, 0);
+        csr_check(REG_CONTROL, 0);
         csr_check(10'h150, 0);
         csr_check(10'h3ff, 0);
         csr_write(10'h3ff, 32'hdead_beef);
@@ -1804,6 +1817,191 @@
         traffic_error_percent = 0;
     endtask
 
+    // write-through mode
+
+    int control_writes = 0;
+
+    // The bits above WRITE_THROUGH are written with noise and must read 0.
+    task automatic set_write_through(bit on);
+        bit [31:0] noise = random32();
+        control_writes++;
+        csr_write(REG_CONTROL, {noise[31:1], on});
+        csr_check(REG_CONTROL, on);
+    endtask
+
+    // A CONTROL write under traffic must have WRITE misses issued while it lands.
+    task automatic toggle_in_traffic(bit on);
+        set_write_through(on);
+        if (model.window_misses == 0)
+            fail($sformatf("no WRITE miss in flight across CONTROL write %0d", control_writes));
+    endtask
+
+    task automatic run_write_through();
+        bit [31:0] p;
+        bit [31:0] q;
+        bit [31:0] lru_pages[6];
+
+        // reset value, kept through a register-side reset, cleared by the core reset
+        csr_check(REG_CONTROL, 0);
+        set_write_through(1);
+        reg_rst_n = 0;
+        #11.0;
+        reg_rst_n = 1;
+        csr_check(REG_CONTROL, 1);
+        rst_n = 0;
+        #40.0;
+        rst_n = 1;
+        wait_sweep();
+        csr_check(REG_CONTROL, 0);
+        csr_write(REG_HANDOFF, 0);
+        csr_write(REG_HOT, 0);
+
+        // misses take no way, a hit still merges
+        p = page_at(0, 8'd40, 21'h1);
+        q = page_at(1, 8'd40, 21'h1);
+        host_write(p, 8'h03, 1, 0, ST_ALLOC);
+        wait_idle();
+        set_write_through(1);
+        host_write(p, 8'h04, 1, 0, ST_HIT);
+        host_write(q, 8'h0f, 1, 0, ST_BYPASS);
+        host_write(page_at(2, 8'd40, 21'h1), 8'h00, 1, 0, ST_BYPASS);
+        host_check(q, 8'hff, 0, ST_MISS);
+        be_request(OP_READ_CHECK, p, 8'hff, 0, ST_HIT, 8'h07);
+        be_request(OP_FLUSH, p, 8'h01, 0, ST_HIT);
+        wait_idle();
+        wait_queues_empty();
+        be_request(OP_INVALIDATE, p, 8'h01, 0, ST_HIT);
+        wait_idle();
+        expect_occupancy(1, 1);
+        csr_check(REG_MISSES + 1, 3);
+        csr_check(REG_BYPASSES + 1, 2);
+
+        // a bypassed page allocates on its next miss once the mode is off
+        set_write_through(0);
+        host_write(q, 8'h10, 1, 0, ST_ALLOC);
+        host_check(q, 8'hff, 0, ST_HIT, 8'h10);
+        wait_idle();
+        expect_occupancy(1, 2);
+
+        // a miss on a page whose dirty victim is queued merges into the entry
+        place_blocker();
+        crowd_set(3, 8'd41, 9);
+        p = page_at(3, 8'd41, 21'h1);
+        host_write(p, 8'h06, 10, 0, ST_ALLOC);
+        wait_idle();
+        host_write(page_at(3, 8'd41, 21'h2), 8'h01, 10, 0, ST_ALLOC);
+        wait_idle();
+        set_write_through(1);
+        host_write(p, 8'h01, 10, 0, ST_QUEUED);
+        be_request(OP_READ_CHECK, p, 8'hff, 0, ST_QUEUED, 8'h07);
+        be_request(OP_INVALIDATE, p, 8'hff, 0, ST_BUSY);
+        wait_idle();
+        expect_occupancy(10, 1);
+        csr_check(REG_MISSES + 10, 3);
+        csr_check(REG_BYPASSES + 10, 0);
+        taken_mask.delete(p);
+        wait_queues_empty();
+        if (taken_mask[p] != 8'h07) fail($sformatf("merged victim left with sectors %02h, not 07", taken_mask[p]));
+
+        // the hot count still advances and a hot set drops the stream's ownership
+        set_write_through(0);
+        csr_write(REG_HOT, 4);
+        host_write(page_at(4, 8'd42, 21'h1), 8'h01, 11, 0, ST_ALLOC);
+        host_write(page_at(4, 8'd42, 21'h2), 8'h01, 11, 0, ST_ALLOC);
+        wait_idle();
+        set_write_through(1);
+        host_write(page_at(4, 8'd42, 21'h3), 8'h01, 11, 0, ST_BYPASS);
+        wait_idle();
+        expect_occupancy(11, 2);
+        host_write(page_at(4, 8'd42, 21'h4), 8'h01, 11, 0, ST_BYPASS);
+        wait_idle();
+        expect_occupancy(11, 0);
+        set_write_through(0);
+        host_write(page_at(4, 8'd42, 21'h5), 8'h01, 11, 0, ST_BYPASS);
+        host_write(page_at(4, 8'd42, 21'h5), 8'h01, 12, 0, ST_ALLOC);
+        wait_idle();
+        csr_write(REG_HOT, 0);
+
+        // A bypassed miss leaves the pseudo-LRU bits alone. With ways 0 to 3
+        // filled in order and way 0 touched again, way 2 is the victim.
+        for (int t = 0; t < 6; t++) lru_pages[t] = page_at(5, 8'd43, 21'h1 + t);
+        for (int t = 0; t < 4; t++) host_write(lru_pages[t], 8'h01 << t, 12, 0, ST_ALLOC);
+        host_write(lru_pages[0], 8'h80, 12, 0, ST_HIT);
+        wait_idle();
+        set_write_through(1);
+        host_write(lru_pages[4], 8'h01, 12, 0, ST_BYPASS);
+        wait_idle();
+        set_write_through(0);
+        host_write(lru_pages[5], 8'h01, 12, 0, ST_ALLOC);
+        wait_idle();
+        wait_queues_empty();
+        for (int t = 0; t < 4; t++) be_request(OP_READ_CHECK, lru_pages[t], 8'hff, 0, t == 2 ? ST_MISS : ST_HIT);
+        wait_idle();
+        for (int s = 9; s <= 12; s++) begin
+            expect_occupancy(s);
+            csr_check(REG_MISSES + s);
+            csr_check(REG_BYPASSES + s);
+        end
+
+        // The mode toggled under traffic on all eight banks, with hot sets and
+        // queued victims. Before every other turn-on the traffic stops, a
+        // blocker entry is put on the flush port with flush_ready low, and the
+        // traffic runs again, so that victims evicted in the normal mode stay
+        // queued when the mode comes on. The blocker's page is outside the
+        // traffic, because a request of the offered entry's page waits at
+        // issue and would stall its port. The blockers share one set, which
+        // must not turn hot, so HOT_THRESHOLD is 0 while one is placed.
+        csr_write(REG_HANDOFF, 3);
+        csr_write(REG_HOT, 5);
+        csr_write(REG_WINDOW, 24);
+        pick_pages(8'hff, 2, 6);
+        traffic_stream_base = 0;
+        traffic_stream_count = 4;
+        traffic_gap_percent = 10;
+        traffic_empty_percent = 8;
+        flush_ready_percent = 60;
+        release_ready_percent = 70;
+        traffic_on[0] = 1;
+        traffic_on[1] = 1;
+        for (int i = 0; i < 24; i++) begin
+            repeat (20 + below(40)) @(posedge clk);
+            if (i % 4 == 0) begin
+                traffic_on[0] = 0;
+                traffic_on[1] = 0;
+                wait_idle();
+                wait_queues_empty();
+                csr_write(REG_HOT, 0);
+                place_blocker();
+                csr_write(REG_HOT, 5);
+                traffic_on[0] = 1;
+                traffic_on[1] = 1;
+                repeat (20) @(posedge clk);
+            end
+            toggle_in_traffic(i % 2 == 0);
+            flush_ready_percent = 60;
+            release_ready_percent = 70;
+        end
+        traffic_on[0] = 0;
+        traffic_on[1] = 0;
+        traffic_empty_percent = 0;
+        wait_idle();
+
+        $display("WINDOW control writes %0d, writes seen old %0d, new %0d", control_writes, model.window_saw[0],
+                 model.window_saw[1]);
+        $display("WINDOW write-through on: HIT %0d BYPASS %0d QUEUED %0d hot %0d; off: ALLOC %0d RECLAIM %0d hot %0d",
+                 model.write_status[1][ST_HIT], model.write_status[1][ST_BYPASS], model.write_status[1][ST_QUEUED],
+                 model.hot_made[1], model.write_status[0][ST_ALLOC], model.write_status[0][ST_RECLAIM],
+                 model.hot_made[0]);
+        if (model.window_saw[0] == 0 || model.window_saw[1] == 0)
+            fail("no WRITE in flight across a CONTROL write showed the old value and another the new");
+        if (model.write_status[1][ST_QUEUED] == 0 || model.write_status[1][ST_BYPASS] == 0 ||
+            model.write_status[1][ST_HIT] == 0 || model.hot_made[1] == 0)
+            fail("write-through mode saw no QUEUED, BYPASS or HIT, or made no set hot");
+        if (model.write_status[0][ST_ALLOC] == 0 || model.write_status[0][ST_RECLAIM] == 0)
+            fail("normal mode between the toggles saw no ALLOC or RECLAIM");
+        csr_write(REG_HOT, 0);
+    endtask
+
     task automatic run_test(string name);
         case (name)
             "workload": run_workload();
@@ -1816,6 +2014,7 @@
             "register_sweep": run_register_sweep();
             "errors": run_errors();
             "random": run_random();
+            "write_through": run_write_through();
             default: fail($sformatf("unknown test %s", name));
         endcase
     endtask
diff -ru a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -10,3 +10,4 @@
 +test=random +seed=1
 +test=random +seed=2
 +test=random +seed=3
++test=write_through
diff -ru a/tb/swc_ref_model.sv b/tb/swc_ref_model.sv
--- a/tb/swc_ref_model.sv
+++ b/tb/swc_ref_model.sv
@@ -29,12 +29,13 @@
     localparam bit [9:0] REG_HOT       = 10'h002;
     localparam bit [9:0] REG_WINDOW    = 10'h003;
     localparam bit [9:0] REG_STATUS    = 10'h004;
+    localparam bit [9:0] REG_CONTROL   = 10'h005;
     localparam bit [9:0] REG_QUOTA     = 10'h100;
     localparam bit [9:0] REG_OCCUPANCY = 10'h110;
     localparam bit [9:0] REG_HITS      = 10'h120;
     localparam bit [9:0] REG_MISSES    = 10'h130;
     localparam bit [9:0] REG_BYPASSES  = 10'h140;
-    localparam bit [31:0] ID_VALUE     = 32'h5357_0801;
+    localparam bit [31:0] ID_VALUE     = 32'h5357_0802;
 
     typedef struct packed {
         bit        flushed;
@@ -203,9 +204,12 @@
         bit           stat_hit;
         bit           stat_miss;
         bit           stat_bypass;
+        bit           made_hot;
         bit [3:0]     stream;
         bit [31:0]    lpn;
         bit           is_write;
+        bit           may_alloc;
+        bit           write_through;
         longint       issue_edge;
 
         function new();
@@ -221,6 +225,10 @@
         int hot_threshold;
         int window_size;
         int quota[NUM_STREAMS];
+        bit write_through;
+        bit write_through_before;
+        longint control_from;
+        longint control_until;
         int quota_before[NUM_STREAMS];
         longint quota_from[NUM_STREAMS];
         longint quota_until[NUM_STREAMS];
@@ -231,6 +239,13 @@
         bit [31:0] write_misses[NUM_STREAMS];
         bit [31:0] bypasses[NUM_STREAMS];
 
+        // WRITEs issued while a CONTROL write was landing, and the value each one showed
+        int window_writes;
+        int window_misses;
+        int window_saw[2];
+        int write_status[2][8];
+        int hot_made[2];
+
         flush_entry_t flush_queue[$];
         release_entry_t release_queue[$];
         swc_outcome recent[$];
@@ -248,6 +263,10 @@
             handoff_threshold = 4;
             hot_threshold = 12;
             window_size = 32;
+            write_through = 0;
+            write_through_before = 0;
+            control_from = 0;
+            control_until = -1;
             for (int s = 0; s < NUM_STREAMS; s++) begin
                 quota[s] = 8192;
                 quota_before[s] = 8192;
@@ -278,11 +297,21 @@
                 quota[s] = data[13:0];
                 quota_from[s] = edge_now;
                 quota_until[s] = 64'h7fff_ffff_ffff_ffff;
+            end else if (addr == REG_CONTROL) begin
+                write_through_before = write_through;
+                write_through = data[0];
+                control_from = edge_now;
+                control_until = 64'h7fff_ffff_ffff_ffff;
+                window_writes = 0;
+                window_misses = 0;
             end
         endfunction
 
-        function void csr_write_end(bit [9:0] addr, longint edge_now);
+        // A request issued from the ack edge plus 3 on sees the new CONTROL
+        // value. `ack_edge` counts the clk edges before csr_ack rose.
+        function void csr_write_end(bit [9:0] addr, longint edge_now, longint ack_edge = 0);
             if (addr >= REG_QUOTA && addr < REG_QUOTA + 16) quota_until[addr - REG_QUOTA] = edge_now + 3;
+            if (addr == REG_CONTROL) control_until = ack_edge + 2;
         endfunction
 
         // after an access that a reset may have cut, the bench reads the value back and settles it here
@@ -295,6 +324,10 @@
                 quota[s] = value[13:0];
                 quota_before[s] = value[13:0];
                 quota_until[s] = -1;
+            end else if (addr == REG_CONTROL) begin
+                write_through = value[0];
+                write_through_before = value[0];
+                control_until = -1;
             end
         endfunction
 
@@ -313,6 +346,7 @@
                 REG_HOT: return hot_threshold;
                 REG_WINDOW: return window_size;
                 REG_STATUS: return {11'd0, 5'(release_queue.size()), 3'd0, 5'(queued_flush_entries()), 7'd0, 1'b1};
+                REG_CONTROL: return {31'd0, write_through};
                 default: ;
             endcase
             case (addr[9:4])
@@ -363,11 +397,12 @@
 
         // way choice of a WRITE miss; clears the handoff counter when it hands a way over
         function automatic int choose_way(ref set_image_t image, input bit [3:0] stream, input bit [7:0] mask,
-                                          input bit may_alloc);
+                                          input bit may_alloc, input bit through);
             bit [3:0] unowned = 0;
             bit [3:0] own = 0;
             if (image.state.hot && image.state.hot_stream == stream) return -1;
             if (mask == 0) return -1;
+            if (through) return -1;
             if (may_alloc)
                 for (int w = 0; w < 4; w++)
                     if (image.ways[w].valid == 0) return w;
@@ -432,7 +467,8 @@
             end
         endfunction
 
-        function automatic swc_outcome evaluate(bit port, request_t req, longint issue, bit may_alloc);
+        function automatic swc_outcome evaluate(bit port, request_t req, longint issue, bit may_alloc,
+                                                bit through);
             swc_outcome o = new();
             bit [2:0] bank = page_bank(req.lpn);
             bit [7:0] set_index = page_set(req.lpn);
@@ -453,6 +489,8 @@
             o.stream = req.stream;
             o.lpn = req.lpn;
             o.issue_edge = issue;
+            o.may_alloc = may_alloc;
+            o.write_through = through;
             if (!port_carries(port, req.opcode)) begin
                 o.response.status = ST_ERROR;
                 return o;
@@ -484,6 +522,7 @@
                         if (!image.state.hot && hot_threshold != 0 && image.state.hot_count >= hot_threshold) begin
                             image.state.hot = 1;
                             image.state.hot_stream = req.stream;
+                            o.made_hot = 1;
                             image.state.hot_count = 0;
                             for (int w = 0; w < 4; w++)
                                 if (image.ways[w].owned && image.ways[w].owner == req.stream) begin
@@ -491,7 +530,7 @@
                                     o.occupancy_delta[req.stream] -= 1;
                                 end
                         end
-                        victim = choose_way(image, req.stream, req.mask, may_alloc);
+                        victim = choose_way(image, req.stream, req.mask, may_alloc, through);
                         if (victim < 0) begin
                             if (handover >= 0) begin
                                 o.merge = 1;
@@ -708,14 +747,19 @@
 
         // Applies one request at its issue edge and says whether the seen
         // response is one the engine may give; `expected` holds the model's answer.
+        // A WRITE issued while a quota or CONTROL write is landing may see
+        // either value of it, so each such combination is tried and the one
+        // that gives the seen response is committed.
         function bit process(bit port, bit [63:0] word, longint issue, bit [63:0] seen, output bit [63:0] expected);
             request_t req = decode_request(word);
             swc_outcome chosen;
-            bit may_alloc;
+            swc_outcome other;
+            bit allow[$];
+            bit through[$];
             bit matched;
-            bit unsettled;
+            bit in_window;
             int claimed;
-            bit [63:0] other_word;
+            bit [63:0] candidate_word;
 
             while (recent.size() > 0 && recent[0].issue_edge < issue - 8) void'(recent.pop_front());
             for (int i = flush_queue.size() - 1; i >= 0; i--)
@@ -723,20 +767,46 @@
 
             if (port_carries(port, req.opcode)) check_pins(req.lpn, issue);
             claimed = claimed_ways(req.stream, issue);
-            unsettled = issue >= quota_from[req.stream] && issue <= quota_until[req.stream];
-            may_alloc = claimed < (issue < quota_from[req.stream] ? quota_before[req.stream] : quota[req.stream]);
-            chosen = evaluate(port, req, issue, may_alloc);
+            allow.push_back(claimed < (issue < quota_from[req.stream] ? quota_before[req.stream] : quota[req.stream]));
+            if (req.opcode == OP_WRITE && issue >= quota_from[req.stream] && issue <= quota_until[req.stream] &&
+                (claimed < quota_before[req.stream]) != allow[0])
+                allow.push_back(!allow[0]);
+            through.push_back(issue < control_from ? write_through_before : write_through);
+            in_window = issue >= control_from && issue <= control_until;
+            if (req.opcode == OP_WRITE && in_window && write_through_before != write_through)
+                through.push_back(!through[0]);
+
+            chosen = evaluate(port, req, issue, allow[0], through[0]);
             matched = response_matches(chosen, seen, expected);
-            if (!matched && req.opcode == OP_WRITE && unsettled) begin
-                bit other = claimed < quota_before[req.stream];
-                if (other != may_alloc) begin
-                    swc_outcome second = evaluate(port, req, issue, other);
-                    if (response_matches(second, seen, other_word)) begin
-                        chosen = second;
-                        expected = other_word;
+            foreach (through[t])
+                foreach (allow[a]) begin
+                    swc_outcome candidate;
+                    if (matched) break;
+                    if (t == 0 && a == 0) continue;
+                    candidate = evaluate(port, req, issue, allow[a], through[t]);
+                    if (response_matches(candidate, seen, candidate_word)) begin
+                        chosen = candidate;
+                        expected = candidate_word;
                         matched = 1;
                     end
                 end
+
+            if (req.opcode == OP_WRITE && port_carries(port, req.opcode)) begin
+                if (in_window) begin
+                    window_writes++;
+                    if (chosen.stat_miss) window_misses++;
+                    if (through.size() > 1) begin
+                        other = evaluate(port, req, issue, chosen.may_alloc, !chosen.write_through);
+                        if (matched && response_word(other.response) != response_word(chosen.response))
+                            window_saw[chosen.write_through]++;
+                    end
+                end else begin
+                    write_status[chosen.write_through][seen[2:0]]++;
+                    if (chosen.write_through && seen[2:0] inside {ST_ALLOC, ST_RECLAIM})
+                        problems.push_back($sformatf("WRITE of page %08h issued at %0d answered %s in write-through mode",
+                                                     req.lpn, issue, status_name(seen[2:0])));
+                end
+                if (chosen.made_hot) hot_made[chosen.write_through]++;
             end
             commit(chosen);
             return matched;
