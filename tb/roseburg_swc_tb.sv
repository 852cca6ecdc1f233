// Roseburg-SWC top-level testbench

`timescale 1ns/1ps

module roseburg_swc_tb;

    import swc_ref_pkg::*;

    // clocks and resets

    real period_ns = 0.9;
    logic clk = 0;
    logic reg_clk = 0;
    logic rst_n = 0;
    logic reg_rst_n = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // reg_clk stops low while paused, and its next rising edge comes 5 ns after it resumes
    bit reg_clk_paused = 0;

    initial begin
        #3.3;
        forever begin
            #5.0;
            if (!reg_clk && reg_clk_paused) begin
                wait (!reg_clk_paused);
                #5.0;
            end
            reg_clk = ~reg_clk;
        end
    end

    // design

    bit offer_valid[2];
    bit [63:0] offer_word[2];
    wire host_req_valid = offer_valid[0];
    wire [63:0] host_req_data = offer_word[0];
    wire be_req_valid = offer_valid[1];
    wire [63:0] be_req_data = offer_word[1];
    wire host_req_ready;
    wire be_req_ready;
    wire host_rsp_valid;
    wire be_rsp_valid;
    wire [63:0] host_rsp_data;
    wire [63:0] be_rsp_data;
    wire flush_valid;
    wire [63:0] flush_data;
    logic flush_ready = 0;
    wire release_valid;
    wire [15:0] release_slot;
    logic release_ready = 0;
    logic csr_req = 0;
    logic csr_we = 0;
    logic [9:0] csr_addr = 0;
    logic [31:0] csr_wdata = 0;
    wire csr_ack;
    wire [31:0] csr_rdata;
    logic scan_en = 0;
    logic test_mode = 0;
    logic [15:0] scan_in = 0;
    wire [15:0] scan_out;

    roseburg_swc dut (
        .clk(clk),
        .rst_n(rst_n),
        .host_req_valid(host_req_valid),
        .host_req_ready(host_req_ready),
        .host_req_data(host_req_data),
        .host_rsp_valid(host_rsp_valid),
        .host_rsp_data(host_rsp_data),
        .be_req_valid(be_req_valid),
        .be_req_ready(be_req_ready),
        .be_req_data(be_req_data),
        .be_rsp_valid(be_rsp_valid),
        .be_rsp_data(be_rsp_data),
        .flush_valid(flush_valid),
        .flush_ready(flush_ready),
        .flush_data(flush_data),
        .release_valid(release_valid),
        .release_ready(release_ready),
        .release_slot(release_slot),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .csr_req(csr_req),
        .csr_we(csr_we),
        .csr_addr(csr_addr),
        .csr_wdata(csr_wdata),
        .csr_ack(csr_ack),
        .csr_rdata(csr_rdata),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // bench state

    typedef struct {
        bit [63:0] word;
        int        gap;
        int        label;
        int        expect_status;
        int        expect_valid;
        bit        uncontended;
    } item_t;

    typedef struct {
        item_t  item;
        longint accept_edge;
    } transfer_t;

    typedef struct {
        longint   accept_edge;
        longint   issue_edge;
        bit [2:0] bank;
        bit       carried;
    } issue_record_t;

    localparam bit [1:0] SLOT_FREE = 0;
    localparam bit [1:0] SLOT_SPARE = 1;
    localparam bit [1:0] SLOT_ENGINE = 2;

    string test_name = "workload";
    int seed = 1;
    longint edge_count = 0;
    int errors = 0;
    int error_limit = 10;
    swc_ref_model model;

    item_t stimulus[2][$];
    transfer_t pending[2][$];
    issue_record_t issue_log[2][$];
    bit holding[2];
    item_t held[2];
    int gap_left[2];
    bit [63:0] responses[int];

    // slots and sectors as the buffer manager and the back end see them
    bit [1:0] slot_state[bit [15:0]];
    longint last_named[bit [15:0]];
    bit [15:0] free_slots[$];
    bit [15:0] readable_page[bit [31:0]];
    bit [7:0] written_ever[bit [31:0]];
    bit [7:0] dirty_owed[bit [31:0]];
    longint last_write[bit [34:0]];
    bit [7:0] taken_mask[bit [31:0]];

    // flush and release port monitors
    bit flush_waiting = 0;
    bit [63:0] flush_seen = 0;
    int unsigned flush_id = 0;
    bit flush_known = 0;
    bit release_waiting = 0;
    bit [15:0] release_seen = 0;
    int unsigned release_id = 0;
    bit release_known = 0;
    int flush_ready_percent = 100;
    int release_ready_percent = 100;

    // reset and sweep tracking
    bit core_in_reset = 1;
    bit sweep_open = 1;
    longint sweep_from = 0;
    int sweep_cycles = 0;
    bit arbiter_turn[8];
    bit check_arbitration = 0;
    longint bank_last_issue[8];

    // throughput and latency
    bit measuring = 0;
    int measured_accepts = 0;
    longint measure_first = -1;
    longint measure_last = -1;
    int worst_latency = 0;

    // random traffic
    bit traffic_on[2];
    bit [31:0] traffic_pages[$];
    int traffic_stream_base = 0;
    int traffic_stream_count = 4;
    int traffic_gap_percent = 20;
    int traffic_error_percent = 0;
    int traffic_empty_percent = 0;
    int traffic_paused_stream = -1;
    bit [31:0] rng_state = 32'h1234_5678;
    bit [15:0] streams_used = 0;

    // register access
    realtime csr_raise_time = 0;
    bit csr_raised = 0;
    longint csr_ack_edge = 0;

    // returns and flush offers logged for the flush_pin cases, and an INVALIDATE sent again on BUSY
    typedef struct {
        bit [2:0]  opcode;
        bit [31:0] lpn;
        longint    issue;
        bit [2:0]  status;
    } return_record_t;

    typedef struct {
        bit [31:0] lpn;
        longint    offered;
        longint    taken;
    } offer_record_t;

    bit log_on = 0;
    return_record_t return_log[$];
    offer_record_t offer_log[$];
    bit [31:0] retry_page = 0;
    int retry_left = 0;
    int retry_busy = 0;

    // outputs watched across reset cases
    bit ack_watch = 0;
    bit ack_first_edge = 0;
    string ack_case = "";
    bit output_watch = 0;
    string output_case = "";

    // reporting

    function automatic void conclude();
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
        $finish;
    endfunction

    function automatic void fail(string text);
        errors++;
        $display("[%0t] edge %0d %s ERROR: %s", $realtime, edge_count, test_name, text);
        if (errors >= error_limit) conclude();
    endfunction

    function automatic bit [31:0] random32();
        rng_state ^= rng_state << 13;
        rng_state ^= rng_state >> 17;
        rng_state ^= rng_state << 5;
        return rng_state;
    endfunction

    function automatic int below(int limit);
        return limit <= 1 ? 0 : int'(random32() % limit);
    endfunction

    function automatic bit chance(int percent);
        return below(100) < percent;
    endfunction

    // slot pool

    function automatic bit [15:0] take_spare();
        bit [15:0] slot;
        if (free_slots.size() == 0) begin
            fail("spare slot pool empty");
            return 16'hffff;
        end
        slot = free_slots.pop_front();
        slot_state[slot] = SLOT_SPARE;
        return slot;
    endfunction

    function automatic void give_back(bit [15:0] slot);
        slot_state[slot] = SLOT_FREE;
        free_slots.push_back(slot);
    endfunction

    function automatic void slots_reset();
        free_slots.delete();
        slot_state.delete();
        last_named.delete();
        for (int s = 1; s < 8192; s++) free_slots.push_back(s[15:0]);
    endfunction

    // stimulus

    function automatic item_t make_item(bit [63:0] word, int gap = 0, int label = 0, int expect_status = -1,
                              int expect_valid = -1, bit uncontended = 0);
        item_t item;
        item.word = word;
        item.gap = gap;
        item.label = label;
        item.expect_status = expect_status;
        item.expect_valid = expect_valid;
        item.uncontended = uncontended;
        return item;
    endfunction

    function automatic void host_write(bit [31:0] lpn, bit [7:0] mask, bit [3:0] stream, int gap = 0,
                             int expect_status = -1, int label = 0, bit uncontended = 0);
        bit [15:0] spare = take_spare();
        streams_used[stream] = 1;
        stimulus[0].push_back(make_item(request_word(OP_WRITE, lpn, mask, stream, spare), gap, label,
                                        expect_status, -1, uncontended));
    endfunction

    function automatic void host_check(bit [31:0] lpn, bit [7:0] mask = 8'hff, int gap = 0, int expect_status = -1,
                             int expect_valid = -1, int label = 0, bit uncontended = 0);
        stimulus[0].push_back(make_item(request_word(OP_READ_CHECK, lpn, mask), gap, label, expect_status,
                                        expect_valid, uncontended));
    endfunction

    function automatic void be_request(bit [2:0] opcode, bit [31:0] lpn, bit [7:0] mask = 8'hff, int gap = 0,
                             int expect_status = -1, int expect_valid = -1, int label = 0,
                             bit uncontended = 0);
        stimulus[1].push_back(make_item(request_word(opcode, lpn, mask), gap, label, expect_status,
                                        expect_valid, uncontended));
    endfunction

    function automatic bit [7:0] random_mask(int most_bits);
        bit [7:0] mask = 0;
        int bits = 1 + below(most_bits);
        for (int i = 0; i < bits; i++) mask[below(8)] = 1;
        return mask;
    endfunction

    function automatic item_t random_item(int port);
        bit [31:0] lpn = traffic_pages[below(traffic_pages.size())];
        int gap = chance(traffic_gap_percent) ? 1 + below(3) : 0;
        int pick = below(100);
        bit [2:0] opcode;
        bit [7:0] mask;
        bit [3:0] stream = traffic_stream_base + below(traffic_stream_count);
        bit [15:0] spare = 0;
        if (stream == traffic_paused_stream)
            stream = traffic_stream_base + (stream - traffic_stream_base + 1) % traffic_stream_count;
        if (chance(traffic_error_percent)) begin
            do opcode = below(8); while (port_carries(port, opcode));
            return make_item(request_word(opcode, lpn, random32(), stream, 0), gap);
        end
        if (port == 0) begin
            opcode = pick < 78 ? OP_WRITE : OP_READ_CHECK;
            mask = opcode == OP_WRITE ? random_mask(3) : random32();
            if (opcode == OP_WRITE && traffic_empty_percent > 0 && chance(traffic_empty_percent)) mask = 0;
            if (opcode == OP_WRITE) begin
                spare = take_spare();
                streams_used[stream] = 1;
            end
        end else begin
            opcode = pick < 35 ? OP_READ_CHECK : pick < 75 ? OP_FLUSH : OP_INVALIDATE;
            mask = chance(40) ? (chance(70) ? 8'hff : 8'h00) : random32();
        end
        return make_item(request_word(opcode, lpn, mask, stream, spare), gap);
    endfunction

    // Every page of the given banks, sets and tags; sets of a bank are spread out.
    function automatic void pick_pages(bit [7:0] banks, int sets, int tags, int set_base = 0);
        traffic_pages.delete();
        for (int b = 0; b < 8; b++) begin
            if (!banks[b]) continue;
            for (int s = 0; s < sets; s++)
                for (int t = 0; t < tags; t++)
                    traffic_pages.push_back(page_at(b, set_base + s * 37 + b, 21'h1000 + t * 5 + s));
        end
    endfunction

    // response checks

    function automatic void note_write(request_t req, bit [2:0] status, longint issue);
        if (!(status inside {ST_HIT, ST_ALLOC, ST_RECLAIM, ST_QUEUED})) return;
        if (!written_ever.exists(req.lpn)) written_ever[req.lpn] = 0;
        if (!dirty_owed.exists(req.lpn)) dirty_owed[req.lpn] = 0;
        written_ever[req.lpn] |= req.mask;
        dirty_owed[req.lpn] |= req.mask;
        for (int k = 0; k < 8; k++)
            if (req.mask[k]) last_write[{req.lpn, 3'(k)}] = issue;
    endfunction

    function automatic void scoreboard_response(int port, request_t req, bit [63:0] word, longint issue);
        bit [2:0] status = word[2:0];
        bit [15:0] slot = word[34:19];
        if (port == 0 && req.opcode == OP_WRITE) begin
            if (status == ST_ALLOC && word[36] && slot == req.slot) begin
                if (slot_state[req.slot] != SLOT_SPARE)
                    fail($sformatf("slot %0d taken as a spare twice", req.slot));
                slot_state[req.slot] = SLOT_ENGINE;
            end else begin
                give_back(req.slot);
            end
            note_write(req, status, issue);
        end
        if (slot != 0) begin
            if (slot_state[slot] != SLOT_ENGINE)
                fail($sformatf("response names slot %0d, which the engine does not hold", slot));
            last_named[slot] = edge_count;
        end
        if (port == 1 && req.opcode == OP_INVALIDATE && (status == ST_HIT || status == ST_MISS))
            readable_page.delete(req.lpn);
    endfunction

    function automatic void handle_response(int port, bit [63:0] word);
        transfer_t transfer;
        request_t req;
        longint issue = edge_count - 4;
        int latency;
        bit carried;
        bit [63:0] expected;
        if ($isunknown(word)) fail($sformatf("port %0d response has unknown bits: %h", port, word));
        if (pending[port].size() == 0) begin
            fail($sformatf("port %0d response with no request outstanding: %s", port, describe_response(word)));
            return;
        end
        transfer = pending[port].pop_front();
        req = decode_request(transfer.item.word);
        carried = port_carries(port, req.opcode);
        latency = edge_count - transfer.accept_edge;
        if (transfer.item.uncontended) begin
            if (latency > worst_latency) worst_latency = latency;
            if (latency > 6) fail($sformatf("uncontended request took %0d edges: %s", latency,
                                            describe_request(transfer.item.word)));
        end
        for (int i = 0; i < issue_log[port].size(); i++)
            if (issue_log[port][i].issue_edge < 0) begin
                issue_log[port][i].issue_edge = issue;
                break;
            end
        while (issue_log[port].size() > 64 && issue_log[port][0].issue_edge >= 0) void'(issue_log[port].pop_front());
        if (carried) begin
            bit [2:0] bank = page_bank(req.lpn);
            if (latency < 5) fail($sformatf("response %0d edges after accept", latency));
            if (bank_last_issue[bank] == issue) fail($sformatf("two requests issued to bank %0d at edge %0d", bank, issue));
            bank_last_issue[bank] = issue;
        end
        if (!model.process(port, transfer.item.word, issue, word, expected))
            fail($sformatf("port %0d request %s issued at %0d\n    expected %s\n    seen     %s", port,
                           describe_request(transfer.item.word), issue, describe_response(expected),
                           describe_response(word)));
        if (transfer.item.expect_status >= 0 && word[2:0] != transfer.item.expect_status)
            fail($sformatf("port %0d request %s: status %s, the case needs %s", port,
                           describe_request(transfer.item.word), status_name(word[2:0]),
                           status_name(transfer.item.expect_status)));
        if (transfer.item.expect_valid >= 0 && (word[10:3] & transfer.item.expect_valid) != transfer.item.expect_valid)
            fail($sformatf("port %0d request %s: valid %02h lacks sectors %02h", port,
                           describe_request(transfer.item.word), word[10:3], transfer.item.expect_valid));
        if (transfer.item.label != 0) responses[transfer.item.label] = word;
        scoreboard_response(port, req, word, issue);
        if (log_on) return_log.push_back('{req.opcode, req.lpn, issue, word[2:0]});

        // the back end sends the INVALIDATE again in the cycle after it samples BUSY
        if (retry_left > 0 && port == 1 && req.opcode == OP_INVALIDATE && req.lpn == retry_page) begin
            if (word[2:0] == ST_BUSY) begin
                retry_busy++;
                retry_left--;
                if (retry_left > 0) stimulus[1].push_front(make_item(transfer.item.word));
            end else begin
                retry_left = 0;
            end
        end
    endfunction

    // flush port, as the back end

    function automatic void back_end_take(flush_entry_t entry);
        bit [15:0] slot = entry.slot;
        longint cutoff = entry.hand_over ? entry.offered_edge : entry.push_edge - 3;
        if (slot_state[slot] != SLOT_ENGINE)
            fail($sformatf("flush entry names slot %0d, which the engine does not hold", slot));
        if (!written_ever.exists(entry.lpn) || (entry.mask & ~written_ever[entry.lpn]) != 0)
            fail($sformatf("flush entry of page %08h carries sectors %02h never written", entry.lpn, entry.mask));
        for (int k = 0; k < 8; k++)
            if (entry.mask[k] && last_write.exists({entry.lpn, 3'(k)}) && last_write[{entry.lpn, 3'(k)}] < cutoff)
                if (dirty_owed.exists(entry.lpn)) dirty_owed[entry.lpn][k] = 0;
        if (!taken_mask.exists(entry.lpn)) taken_mask[entry.lpn] = 0;
        taken_mask[entry.lpn] |= entry.mask;
        if (entry.hand_over) begin
            foreach (readable_page[page])
                if (readable_page[page] == slot) readable_page.delete(page);
            give_back(slot);
        end else begin
            readable_page[entry.lpn] = slot;
        end
    endfunction

    function automatic void monitor_flush();
        if (flush_waiting) begin
            if (!flush_valid) fail("flush_valid dropped before the entry was taken");
            else if (flush_data != flush_seen)
                fail($sformatf("flush_data changed while offered: %s then %s", describe_flush(flush_seen),
                               describe_flush(flush_data)));
        end
        if (flush_valid === 1'b1) begin
            bit [15:0] slot = flush_data[55:40];
            if ($isunknown(flush_data)) fail("flush_data has unknown bits");
            if (!flush_waiting) begin
                string expected;
                if (log_on) offer_log.push_back('{flush_data[31:0], edge_count, -1});
                flush_known = model.flush_offer(edge_count, flush_data, flush_id, expected);
                if (!flush_known) begin
                    for (int i = 0; i < model.flush_queue.size() && i < 6; i++)
                        $display("    queued: %s pushed %0d offered %0d taken %0d", describe_flush(flush_word(model.flush_queue[i])),
                                 model.flush_queue[i].push_edge, model.flush_queue[i].offered_edge, model.flush_queue[i].pop_edge);
                    fail($sformatf("flush entry offered: %s\n    expected %s", describe_flush(flush_data), expected));
                end
            end
            if (last_named.exists(slot) && edge_count < last_named[slot] + 4)
                fail($sformatf("slot %0d on the flush port %0d edges after a response named it", slot,
                               edge_count - last_named[slot]));
            if (flush_ready) begin
                flush_entry_t entry;
                if (log_on && offer_log.size() > 0) offer_log[$].taken = edge_count;
                if (flush_known && model.flush_pop(flush_id, edge_count, entry)) back_end_take(entry);
                flush_waiting = 0;
            end else begin
                flush_waiting = 1;
                flush_seen = flush_data;
            end
        end else begin
            flush_waiting = 0;
        end
    endfunction

    // release port, as the buffer manager

    function automatic void monitor_release();
        if (release_waiting) begin
            if (!release_valid) fail("release_valid dropped before the slot was taken");
            else if (release_slot != release_seen)
                fail($sformatf("release_slot changed while offered: %0d then %0d", release_seen, release_slot));
        end
        if (release_valid === 1'b1) begin
            bit [15:0] slot = release_slot;
            if ($isunknown(release_slot)) fail("release_slot has unknown bits");
            if (!release_waiting) begin
                string expected;
                release_known = model.release_offer(edge_count, slot, release_id, expected);
                if (!release_known) fail($sformatf("slot %0d released, expected %s", slot, expected));
                if (slot_state[slot] != SLOT_ENGINE)
                    fail($sformatf("slot %0d released, which the engine does not hold", slot));
                if (model.slot_in_flush_queue(slot))
                    fail($sformatf("slot %0d released while a queued flush entry names it", slot));
                foreach (readable_page[page])
                    if (readable_page[page] == slot)
                        fail($sformatf("slot %0d released while the back end may still read it for page %08h",
                                       slot, page));
            end
            if (last_named.exists(slot) && edge_count < last_named[slot] + 4)
                fail($sformatf("slot %0d on the release port %0d edges after a response named it", slot,
                               edge_count - last_named[slot]));
            if (release_ready) begin
                if (release_known) model.release_pop(release_id);
                if (slot_state[slot] == SLOT_ENGINE) give_back(slot);
                release_waiting = 0;
            end else begin
                release_waiting = 1;
                release_seen = slot;
            end
        end else begin
            release_waiting = 0;
        end
    endfunction

    // Round-robin order on one bank, judged four edges late when every issue
    // edge up to then is known: when both ports wait for one bank, the turn
    // holder goes first and the turn passes only on such a contest.
    function automatic void check_arbiter();
        longint at = edge_count - 4;
        int head[2];
        for (int p = 0; p < 2; p++) begin
            head[p] = -1;
            while (issue_log[p].size() > 0 && issue_log[p][0].issue_edge >= 0 && issue_log[p][0].issue_edge < at - 16)
                void'(issue_log[p].pop_front());
            for (int i = 0; i < issue_log[p].size(); i++)
                if (issue_log[p][i].issue_edge < 0 || issue_log[p][i].issue_edge >= at) begin
                    head[p] = i;
                    break;
                end
            if (head[p] >= 0 && (!issue_log[p][head[p]].carried || issue_log[p][head[p]].accept_edge + 1 > at))
                head[p] = -1;
        end
        if (head[0] >= 0 && head[1] >= 0 && issue_log[0][head[0]].bank == issue_log[1][head[1]].bank) begin
            bit [2:0] bank = issue_log[0][head[0]].bank;
            bit host_went = issue_log[0][head[0]].issue_edge == at;
            bit be_went = issue_log[1][head[1]].issue_edge == at;
            if (host_went || be_went) begin
                if (be_went != arbiter_turn[bank])
                    fail($sformatf("bank %0d at edge %0d: %s issued while the turn was the %s port's", bank, at,
                                   be_went ? "back-end" : "host", arbiter_turn[bank] ? "back-end" : "host"));
                arbiter_turn[bank] = !be_went;
            end
        end
    endfunction

    // core reset seen by the bench

    function automatic void clear_core_side();
        for (int p = 0; p < 2; p++) begin
            while (stimulus[p].size() > 0) begin
                request_t req = decode_request(stimulus[p][0].word);
                if (p == 0 && req.opcode == OP_WRITE) give_back(req.slot);
                void'(stimulus[p].pop_front());
            end
            for (int i = 0; i < pending[p].size(); i++) begin
                request_t req = decode_request(pending[p][i].item.word);
                if (p == 0 && req.opcode == OP_WRITE) give_back(req.slot);
            end
            if (holding[p]) begin
                request_t req = decode_request(held[p].word);
                if (p == 0 && req.opcode == OP_WRITE) give_back(req.slot);
            end
            pending[p].delete();
            issue_log[p].delete();
            holding[p] = 0;
        end
        // the buffer manager takes back what the ways held; the back end keeps what it was handed
        foreach (slot_state[slot])
            if (slot_state[slot] == SLOT_ENGINE) give_back(slot);
        readable_page.delete();
        dirty_owed.delete();
        written_ever.delete();
        last_write.delete();
        model.reset();
        flush_waiting = 0;
        release_waiting = 0;
        for (int b = 0; b < 8; b++) begin
            arbiter_turn[b] = 0;
            bank_last_issue[b] = -100;
        end
    endfunction

    // Outputs that gate a transfer must be low whenever a reset is in, and
    // stay low through the 256-cycle sweep.
    function automatic void check_quiet(string why);
        if (host_req_ready !== 1'b0) fail($sformatf("host_req_ready not low %s", why));
        if (be_req_ready !== 1'b0) fail($sformatf("be_req_ready not low %s", why));
        if (flush_valid !== 1'b0) fail($sformatf("flush_valid not low %s", why));
        if (release_valid !== 1'b0) fail($sformatf("release_valid not low %s", why));
    endfunction

    // A core reset pulse may fall between two clk edges, so the edge after it
    // is taken as a reset edge too.
    bit core_reset_arrived = 0;
    always @(negedge rst_n) core_reset_arrived = 1;

    // main clock process

    always @(posedge clk) begin
        bit ready[2];
        edge_count++;
        ready[0] = host_req_ready;
        ready[1] = be_req_ready;

        if (!rst_n || core_reset_arrived) begin
            core_reset_arrived = 0;
            check_quiet("during core reset");
            if (host_rsp_valid !== 1'b0 || be_rsp_valid !== 1'b0) fail("response valid during core reset");
            if (!core_in_reset) clear_core_side();
            core_in_reset = 1;
            sweep_open = 1;
            ready[0] = 0;
            ready[1] = 0;
        end else begin
            if (core_in_reset) sweep_from = edge_count;
            core_in_reset = 0;
            if ($isunknown({host_req_ready, be_req_ready, host_rsp_valid, be_rsp_valid, flush_valid, release_valid}))
                fail("control output unknown after reset");
            if (sweep_open) begin
                if (edge_count - sweep_from < 256) begin
                    check_quiet("during the reset sweep");
                end else if (host_req_ready && be_req_ready) begin
                    sweep_open = 0;
                    sweep_cycles = edge_count - sweep_from;
                end else if (edge_count - sweep_from > 256 + 40) begin
                    fail("request ports not ready 296 cycles after reset");
                    sweep_open = 0;
                end
            end

            // requests taken
            for (int p = 0; p < 2; p++)
                if (offer_valid[p] && ready[p]) begin
                    transfer_t transfer;
                    issue_record_t record;
                    request_t req;
                    req = decode_request(held[p].word);
                    transfer.item = held[p];
                    transfer.accept_edge = edge_count;
                    pending[p].push_back(transfer);
                    record.accept_edge = edge_count;
                    record.issue_edge = -1;
                    record.bank = page_bank(req.lpn);
                    record.carried = port_carries(p, req.opcode);
                    issue_log[p].push_back(record);
                    if (measuring) begin
                        measured_accepts++;
                        if (measure_first < 0) measure_first = edge_count;
                        measure_last = edge_count;
                    end
                end

            // responses, then the two outbound ports
            if (host_rsp_valid) handle_response(0, host_rsp_data);
            if (be_rsp_valid) handle_response(1, be_rsp_data);
            monitor_flush();
            monitor_release();
            if (check_arbitration) check_arbiter();
            while (model.problems.size() > 0) fail(model.problems.pop_front());
        end

        // drive the request ports
        for (int p = 0; p < 2; p++) begin
            if (offer_valid[p] && ready[p]) holding[p] = 0;
            if (!holding[p]) begin
                if (stimulus[p].size() > 0) begin
                    held[p] = stimulus[p].pop_front();
                    holding[p] = 1;
                    gap_left[p] = held[p].gap;
                end else if (traffic_on[p] && traffic_pages.size() > 0) begin
                    held[p] = random_item(p);
                    holding[p] = 1;
                    gap_left[p] = held[p].gap;
                end
            end
            if (holding[p] && gap_left[p] > 0) begin
                gap_left[p]--;
                offer_valid[p] <= 0;
            end else if (holding[p]) begin
                offer_valid[p] <= 1;
                offer_word[p] <= held[p].word;
            end else begin
                offer_valid[p] <= 0;
            end
        end
        flush_ready <= chance(flush_ready_percent);
        release_ready <= chance(release_ready_percent);
    end

    always @(posedge csr_ack) csr_ack_edge = edge_count;

    // register side checks
    always @(posedge reg_clk) begin
        if (rst_n === 1'b1 && reg_rst_n === 1'b1 && $isunknown(csr_ack)) fail("csr_ack unknown");
        if (!reg_rst_n && csr_ack !== 1'b0) fail("csr_ack high during register-side reset");
        if (!rst_n && csr_ack !== 1'b0) fail("csr_ack high during core reset");
        if (rst_n && sweep_open && edge_count - sweep_from < 256 && csr_ack !== 1'b0)
            fail("csr_ack high during the reset sweep");
        if (ack_first_edge) begin
            ack_first_edge = 0;
            if (csr_ack !== 1'b0) fail($sformatf("csr_ack sampled high at the first reg_clk edge after %s", ack_case));
        end
    end

    // Acknowledge and transfer outputs watched at the pin, between the edges,
    // while a reset case has them open.
    always @(posedge csr_ack) if (ack_watch) fail($sformatf("csr_ack rose at the pin after %s", ack_case));
    always @(posedge host_req_ready) if (output_watch) fail($sformatf("host_req_ready rose after %s", output_case));
    always @(posedge be_req_ready) if (output_watch) fail($sformatf("be_req_ready rose after %s", output_case));
    always @(posedge host_rsp_valid) if (output_watch) fail($sformatf("host_rsp_valid rose after %s", output_case));
    always @(posedge be_rsp_valid) if (output_watch) fail($sformatf("be_rsp_valid rose after %s", output_case));
    always @(posedge flush_valid) if (output_watch) fail($sformatf("flush_valid rose after %s", output_case));
    always @(posedge release_valid) if (output_watch) fail($sformatf("release_valid rose after %s", output_case));

    // register port, as a requester

    // A register-side reset that comes and goes between two reg_clk edges
    // still cuts the access in progress.
    bit register_reset_seen = 0;
    always @(negedge reg_rst_n) register_reset_seen = 1;

    task automatic csr_access(input bit write, input bit [9:0] addr, input bit [31:0] data,
                              output bit [31:0] rdata, output bit done, output realtime ack_time);
        int waited = 0;
        done = 0;
        rdata = 0;
        ack_time = 0;
        while (reg_rst_n !== 1'b1) @(posedge reg_clk);
        @(posedge reg_clk);
        register_reset_seen = 0;
        csr_addr <= addr;
        csr_we <= write;
        csr_wdata <= data;
        csr_req <= 1;
        csr_raise_time = $realtime;
        csr_raised = 1;
        if (write) model.csr_write_begin(addr, data, edge_count);
        forever begin
            @(posedge reg_clk);
            if (!reg_rst_n || register_reset_seen) begin
                csr_req <= 0;
                csr_raised = 0;
                return;
            end
            if (csr_ack) break;
            if (++waited > 600) begin
                fail($sformatf("register access to %03h got no acknowledge", addr));
                csr_req <= 0;
                csr_raised = 0;
                return;
            end
        end
        rdata = csr_rdata;
        ack_time = $realtime;
        if (write) model.csr_write_end(addr, edge_count, csr_ack_edge);
        csr_req <= 0;
        csr_raised = 0;
        forever begin
            @(posedge reg_clk);
            if (!reg_rst_n || !csr_ack) break;
            if (++waited > 600) begin
                fail("csr_ack never fell");
                break;
            end
        end
        done = 1;
    endtask

    task automatic csr_write(bit [9:0] addr, bit [31:0] data);
        bit [31:0] ignored;
        bit done;
        realtime when;
        csr_access(1, addr, data, ignored, done, when);
        if (!done) fail($sformatf("register write to %03h did not complete", addr));
    endtask

    task automatic csr_read(bit [9:0] addr, output bit [31:0] data);
        bit done;
        realtime when;
        csr_access(0, addr, 0, data, done, when);
        if (!done) fail($sformatf("register read of %03h did not complete", addr));
    endtask

    // read a register while the engine is idle and compare with the model
    task automatic csr_check(bit [9:0] addr, int literal = -1);
        bit [31:0] value;
        bit [31:0] expected;
        csr_read(addr, value);
        expected = model.csr_expected(addr);
        if (value !== expected) fail($sformatf("register %03h reads %08h, model %08h", addr, value, expected));
        if (literal >= 0 && value !== literal) fail($sformatf("register %03h reads %08h, the case needs %08h", addr, value, literal));
    endtask

    // sequencing helpers

    task automatic wait_idle(int limit = 20000);
        int waited = 0;
        while (stimulus[0].size() > 0 || stimulus[1].size() > 0 || holding[0] || holding[1] ||
               pending[0].size() > 0 || pending[1].size() > 0) begin
            @(posedge clk);
            if (++waited > limit) begin
                fail($sformatf("requests still outstanding after %0d cycles (host %0d, back end %0d)", limit,
                               pending[0].size(), pending[1].size()));
                return;
            end
        end
        repeat (2) @(posedge clk);
    endtask

    task automatic wait_queues_empty(int limit = 20000);
        int waited = 0;
        flush_ready_percent = 100;
        release_ready_percent = 100;
        while (model.queued_flush_entries() > 0 || model.release_queue.size() > 0 || flush_valid || release_valid) begin
            @(posedge clk);
            if (++waited > limit) begin
                fail($sformatf("queues did not drain: %0d flush, %0d release entries left",
                               model.queued_flush_entries(), model.release_queue.size()));
                return;
            end
        end
    endtask

    task automatic wait_sweep();
        int waited = 0;
        while (!rst_n || sweep_open) begin
            @(posedge clk);
            if (++waited > 5000) begin
                fail("reset sweep never ended");
                return;
            end
        end
    endtask

    task automatic traffic(bit host, bit back_end, int cycles);
        traffic_on[0] = host;
        traffic_on[1] = back_end;
        repeat (cycles) @(posedge clk);
        traffic_on[0] = 0;
        traffic_on[1] = 0;
    endtask

    function automatic void measure_start();
        measuring = 1;
        measured_accepts = 0;
        measure_first = -1;
        measure_last = -1;
    endfunction

    function automatic real measure_stop();
        measuring = 0;
        if (measure_first < 0) return 0.0;
        return real'(measured_accepts) / real'(measure_last - measure_first + 1);
    endfunction

    // The stream gets no new WRITEs while its quota write is on the way, because
    // a WRITE issued then may see either quota and leave different victims.
    task automatic quota_write_in_traffic(bit [3:0] stream, bit [31:0] quota);
        traffic_paused_stream = stream;
        repeat (12) @(posedge clk);
        csr_write(REG_QUOTA + stream, quota);
        repeat (4) @(posedge clk);
        traffic_paused_stream = -1;
    endtask

    task automatic require_rate(string what, real rate, real bound);
        if (rate < bound) fail($sformatf("%s ran at %0.3f requests per cycle, below %0.1f", what, rate, bound));
    endtask

    task automatic expect_occupancy(bit [3:0] stream, int ways = -1);
        csr_check(REG_OCCUPANCY + stream, ways);
    endtask

    // A FLUSH entry of a page far from the cases, left on the flush port with
    // ready low so that the entries behind it stay queued and open to merges.
    int blocker_count = 0;
    task automatic place_blocker();
        bit [31:0] lpn = page_at(7, 8'd250, 21'h70 + blocker_count);
        blocker_count++;
        host_write(lpn, 8'h80, 15);
        wait_idle();
        flush_ready_percent = 0;
        be_request(OP_FLUSH, lpn, 8'hff);
        wait_idle();
        repeat (8) @(posedge clk);
        if (!flush_valid) fail("blocker entry not offered");
    endtask

    // Three ways held by another stream, so that a stream with a single way in
    // the set can only replace that way.
    task automatic crowd_set(bit [2:0] bank, bit [7:0] set_index, bit [3:0] stream);
        for (int t = 1; t <= 3; t++) host_write(page_at(bank, set_index, 21'h100 + t), 8'h01, stream);
        wait_idle();
    endtask

    // end of every run

    task automatic finish_run();
        bit [31:0] value;
        traffic_on[0] = 0;
        traffic_on[1] = 0;
        flush_ready_percent = 100;
        release_ready_percent = 100;
        wait_idle();
        wait_queues_empty();
        foreach (dirty_owed[lpn])
            if (dirty_owed[lpn] != 0) be_request(OP_FLUSH, lpn, 8'hff);
        wait_idle();
        wait_queues_empty();
        repeat (8) @(posedge clk);
        foreach (dirty_owed[lpn])
            if (dirty_owed[lpn] != 0) fail($sformatf("page %08h sectors %02h written but never flushed", lpn, dirty_owed[lpn]));
        for (int s = 0; s < NUM_STREAMS; s++) begin
            if (!streams_used[s]) continue;
            csr_check(REG_OCCUPANCY + s);
            csr_check(REG_HITS + s);
            csr_check(REG_MISSES + s);
            csr_check(REG_BYPASSES + s);
        end
        csr_check(REG_STATUS, 32'h1);
        conclude();
    endtask

    // tests

    // workload: figures and switching activity

    task automatic run_workload();
        real dual_rate;
        real same_set_rate;
        real alternating_rate;
        real queue_bound_rate;

        // dirty pages on banks 4 to 7 for the back end to check and flush
        for (int i = 0; i < 256; i++) host_write(page_at(4 + i % 4, i / 4, 21'h1), 8'h0f, 4 + i % 4);
        wait_idle();

        // isolated requests for the lookup latency
        for (int i = 0; i < 32; i++) begin
            bit [31:0] lpn = page_at(i % 4, 8'd200 + i / 8, 21'h2);
            case (i % 4)
                0: host_write(lpn, 8'h03, 0, 4, -1, 0, 1);
                1: host_check(page_at(i % 4 - 1, 8'd200 + i / 8, 21'h2), 8'hff, 4, -1, -1, 0, 1);
                2: be_request(OP_READ_CHECK, page_at(4 + i % 4, i, 21'h1), 8'hff, 4, -1, -1, 0, 1);
                default: be_request(OP_FLUSH, page_at(4 + i % 4, i, 21'h1), 8'h01, 4, -1, -1, 0, 1);
            endcase
            wait_idle();
        end

        // dual issue: each port on four banks of its own, writes that hit or fill invalid ways
        measure_start();
        for (int i = 0; i < 512; i++) begin
            int round = i / 4;
            bit [7:0] set_index = round % 2 == 0 ? round : round - 1;
            host_write(page_at(i % 4, set_index, 21'h3), 8'h01 << (round % 8), i % 4);
            be_request(OP_READ_CHECK, page_at(4 + i % 4, round % 64, i % 8 < 4 ? 21'h1 : 21'h9), 8'hff);
        end
        wait_idle();
        dual_rate = measure_stop();

        // one port on a single set
        for (int t = 0; t < 4; t++) host_write(page_at(2, 8'd220, 21'h10 + t), 8'h01, 2);
        wait_idle();
        measure_start();
        for (int i = 0; i < 256; i++) host_write(page_at(2, 8'd220, 21'h10 + i % 4), 8'h01 << (i % 8), 2);
        wait_idle();
        same_set_rate = measure_stop();

        // both ports on two banks that they swap every cycle, a new set each time
        measure_start();
        for (int i = 0; i < 256; i++) begin
            host_write(page_at(i % 2, 8'd128 + i / 2, 21'h20), 8'h01, i % 2);
            be_request(OP_READ_CHECK, page_at(1 - i % 2, 8'd128 + i / 2, 21'h21), 8'hff);
        end
        wait_idle();
        alternating_rate = measure_stop();

        // host writes that evict dirty ways, back-end flushes on the other four banks
        for (int t = 0; t < 4; t++)
            for (int i = 0; i < 64; i++) host_write(page_at(i % 4, 8'd100 + i / 4, 21'h30 + t), 8'hff, i % 4);
        wait_idle();
        wait_queues_empty();
        measure_start();
        for (int i = 0; i < 256; i++) begin
            host_write(page_at(i % 4, 8'd100 + (i / 4) % 16, 21'h40 + i / 64), 8'h03, i % 4);
            be_request(OP_FLUSH, page_at(4 + i % 4, i / 4, 21'h1), 8'hff);
        end
        wait_idle();
        queue_bound_rate = measure_stop();
        wait_queues_empty();

        // mixed traffic with a slow back end and buffer manager
        pick_pages(8'hff, 3, 6);
        traffic_stream_base = 0;
        traffic_stream_count = 6;
        traffic_gap_percent = 30;
        flush_ready_percent = 70;
        release_ready_percent = 80;
        traffic(1, 1, 2500);
        wait_idle();

        $display("FIGURE lookup_cycles %0d", worst_latency);
        $display("FIGURE dual_issue_ops_per_cycle %0.3f", dual_rate);
        $display("FIGURE same_set_ops_per_cycle %0.3f", same_set_rate);
        $display("FIGURE alternating_bank_ops_per_cycle %0.3f", alternating_rate);
        $display("FIGURE queue_bound_ops_per_cycle %0.3f", queue_bound_rate);
        $display("FIGURE cycles %0d", edge_count);
    endtask

    // both ports on one bank and on one page

    task automatic run_ordering();
        bit [31:0] pages[4];
        bit [31:0] page;
        check_arbitration = 1;
        for (int t = 0; t < 4; t++) begin
            pages[t] = page_at(2, 8'd5, 21'h50 + t);
            host_write(pages[t], 8'h01, 1);
        end
        wait_idle();

        // one bank, one set, both ports every cycle
        for (int i = 0; i < 48; i++) begin
            host_write(pages[i % 4], 8'h01 << (i % 8), 1);
            be_request(OP_READ_CHECK, pages[3 - i % 4], 8'hff);
        end
        wait_idle();

        // one page: the effects follow the issue order across the ports
        page = pages[0];
        for (int i = 0; i < 48; i++) begin
            if (i % 3 == 2) host_check(page, 8'hff);
            else host_write(page, 8'h01 << (i % 8), 1);
            case (i % 4)
                0: be_request(OP_FLUSH, page, random32());
                1: be_request(OP_READ_CHECK, page, 8'hff);
                2: be_request(OP_INVALIDATE, page, random32());
                default: be_request(OP_FLUSH, page, 8'hff);
            endcase
        end
        wait_idle();

        // one bank, two sets, with idle cycles so that the ports meet only now and then
        for (int i = 0; i < 64; i++) begin
            host_write(page_at(3, 8'd1, 21'h60 + i % 4), 8'h01 << (i % 8), 1, below(3));
            be_request(OP_READ_CHECK, page_at(3, 8'd2, 21'h60 + i % 4), 8'hff, below(3));
        end
        wait_idle();

        // the host alone, then both again
        for (int i = 0; i < 6; i++) host_write(pages[i % 4], 8'h10, 1);
        wait_idle();
        for (int i = 0; i < 16; i++) begin
            host_check(pages[i % 4], 8'hff);
            be_request(OP_READ_CHECK, pages[(i + 1) % 4], 8'hff);
        end
        wait_idle();

        // New sets back to back on every bank, from the host and then from both
        // ports. The write-back buffer then holds several dirty images at once,
        // and an image lost or written to the wrong set shows in the read-back.
        for (int b = 0; b < 8; b++) begin
            for (int i = 0; i < 16; i++) host_write(page_at(b, burst_set(i), 21'h90), 8'h01 << (i % 8), 1);
            wait_idle();
            for (int i = 0; i < 8; i++) begin
                host_write(page_at(b, burst_set(i), 21'h91), 8'h80 >> i, 1);
                be_request(OP_READ_CHECK, page_at(b, burst_set(i + 8), 21'h90), 8'hff, 0, ST_HIT);
            end
            wait_idle();
            for (int i = 0; i < 16; i++) begin
                host_check(page_at(b, burst_set(i), 21'h90), 8'hff, 0, ST_HIT);
                be_request(OP_READ_CHECK, page_at(b, burst_set(i), 21'h91), 8'hff, 0, i < 8 ? ST_HIT : ST_MISS);
            end
            wait_idle();
        end
    endtask

    // sixteen sets of one bank whose numbers differ in several bits
    function automatic bit [7:0] burst_set(int i);
        return 8'(16 + 7 * i);
    endfunction

    // replacement, ownership, handoff, hot sets and quotas

    task automatic run_replacement();
        bit [31:0] p;
        bit [31:0] x[5];
        bit [31:0] y[2];
        bit [31:0] a[7];
        bit [31:0] b[10];
        real rate;

        // a hot set still merges a rewrite of a resident dirty sector
        csr_write(REG_HANDOFF, 0);
        csr_write(REG_HOT, 4);
        p = page_at(1, 8'd10, 21'h1);
        for (int i = 1; i < 5; i++) x[i] = page_at(1, 8'd10, 21'h1 + i);
        y[0] = page_at(1, 8'd10, 21'h6);
        y[1] = page_at(1, 8'd10, 21'h7);
        host_write(p, 8'h08, 2, 0, ST_ALLOC);
        host_write(x[1], 8'h01, 2, 0, ST_ALLOC);
        host_write(x[2], 8'h01, 2, 0, ST_ALLOC);
        host_write(x[3], 8'h01, 2, 0, ST_BYPASS);
        wait_idle();
        expect_occupancy(2, 0);
        host_write(p, 8'h08, 2, 0, ST_HIT);
        host_write(x[4], 8'h01, 2, 0, ST_BYPASS);
        host_write(y[0], 8'h01, 3, 0, ST_ALLOC);
        host_write(y[1], 8'h01, 3, 0, ST_ALLOC);
        be_request(OP_READ_CHECK, p, 8'hff);
        be_request(OP_FLUSH, p, 8'hff);
        host_check(p, 8'hff);
        wait_idle();
        expect_occupancy(3, 2);
        for (int i = 0; i < 23; i++) host_write(y[0], 8'h02, 3, 0, ST_HIT);
        host_write(x[4], 8'h01, 2, 0, ST_BYPASS);
        host_write(x[4], 8'h01, 2, 0, ST_ALLOC);
        wait_idle();
        expect_occupancy(2, 1);

        // same-set writes at quota and at quota minus one
        csr_write(REG_HOT, 0);
        csr_write(REG_QUOTA + 5, 3);
        for (int i = 0; i < 7; i++) a[i] = page_at(3, 8'd20, 21'h1 + i);
        for (int i = 0; i < 3; i++) host_write(a[i], 8'h01, 5, 0, ST_ALLOC);
        wait_idle();
        measure_start();
        for (int i = 0; i < 60; i++) host_write(a[i % 3], 8'h01 << (i % 8), 5, 0, ST_HIT);
        wait_idle();
        rate = measure_stop();
        require_rate("same-set writes at quota", rate, 1.0);
        host_write(a[3], 8'h01, 5, 6, ST_ALLOC);
        wait_idle();
        expect_occupancy(5, 3);
        csr_write(REG_QUOTA + 5, 4);
        measure_start();
        for (int i = 0; i < 60; i++) host_write(a[3], 8'h01 << (i % 8), 5, 0, ST_HIT);
        wait_idle();
        rate = measure_stop();
        require_rate("same-set writes at quota minus one", rate, 1.0);

        // a hit, then a miss one cycle later: the hit still counts as in flight
        host_write(a[3], 8'h02, 5, 6, ST_HIT);
        host_write(a[4], 8'h01, 5, 0, ST_ALLOC);
        wait_idle();
        expect_occupancy(5, 3);

        // four cycles later the hit has returned and the miss may fill the free way
        host_write(a[4], 8'h02, 5, 6, ST_HIT);
        host_write(a[5], 8'h01, 5, 3, ST_ALLOC);
        wait_idle();
        expect_occupancy(5, 4);

        // a quota written below the occupancy in mid-traffic
        pick_pages(8'b0010_0000, 3, 6);
        traffic_stream_base = 6;
        traffic_stream_count = 2;
        traffic(1, 1, 200);
        fork
            traffic(1, 1, 400);
            begin
                #50;
                quota_write_in_traffic(6, 2);
            end
        join
        wait_idle();
        expect_occupancy(6);
        csr_check(REG_QUOTA + 6, 2);

        // stream 8 thrashes eight pages against stream 7's idle ways
        csr_write(REG_HANDOFF, 4);
        for (int i = 0; i < 3; i++) host_write(page_at(4, 8'd40, 21'h1 + i), 8'h01, 7, 0, ST_ALLOC);
        for (int i = 0; i < 9; i++) b[i] = page_at(4, 8'd40, 21'h10 + i);
        host_write(b[0], 8'h01, 8, 0, ST_ALLOC);
        for (int round = 0; round < 2; round++)
            for (int i = 1; i < 9; i++) host_write(b[i], 8'h01, 8);
        wait_idle();
        if (model.occupancy[8] < 2) fail("no way was handed over to the thrashing stream");
        expect_occupancy(7);
        expect_occupancy(8);

        // one miss per window never reaches the handoff threshold
        csr_write(REG_WINDOW, 8);
        for (int i = 0; i < 3; i++) host_write(page_at(4, 8'd41, 21'h1 + i), 8'h01, 9, 0, ST_ALLOC);
        host_write(page_at(4, 8'd41, 21'h10), 8'h01, 10, 0, ST_ALLOC);
        for (int i = 0; i < 4; i++) host_write(page_at(4, 8'd41, 21'h1 + i % 3), 8'h02, 9, 0, ST_HIT);
        for (int window = 0; window < 6; window++) begin
            host_write(page_at(4, 8'd41, 21'h11 + window), 8'h01, 10, 0, ST_ALLOC);
            for (int i = 0; i < 7; i++) host_write(page_at(4, 8'd41, 21'h1 + i % 3), 8'h04, 9, 0, ST_HIT);
        end
        wait_idle();
        expect_occupancy(9, 3);
        expect_occupancy(10, 1);

        // a hot set takes the ownership of the hot stream away
        csr_write(REG_WINDOW, 32);
        csr_write(REG_HANDOFF, 0);
        csr_write(REG_HOT, 4);
        for (int i = 0; i < 3; i++) host_write(page_at(4, 8'd42, 21'h1 + i), 8'h01, 11, 0, ST_ALLOC);
        host_write(page_at(4, 8'd42, 21'h4), 8'h01, 11, 0, ST_BYPASS);
        wait_idle();
        expect_occupancy(11, 0);
        host_write(page_at(4, 8'd42, 21'h5), 8'h01, 12, 0, ST_ALLOC);
        host_write(page_at(4, 8'd42, 21'h6), 8'h01, 12, 0, ST_ALLOC);
        host_write(page_at(4, 8'd42, 21'h2), 8'h02, 11, 0, ST_HIT);
        wait_idle();
        expect_occupancy(12, 2);
        csr_write(REG_HOT, 0);
    endtask

    // flush and release back-pressure

    task automatic run_flush();
        bit [31:0] p;
        bit [31:0] q;
        bit [31:0] r;
        real rate;
        csr_write(REG_HANDOFF, 0);
        csr_write(REG_HOT, 0);

        // FLUSH, then INVALIDATE and a clean eviction while the entry waits
        place_blocker();
        crowd_set(0, 8'd60, 9);
        p = page_at(0, 8'd60, 21'h1);
        q = page_at(0, 8'd60, 21'h2);
        host_write(p, 8'h03, 10, 0, ST_ALLOC);
        wait_idle();
        be_request(OP_FLUSH, p, 8'hff, 0, ST_HIT);
        wait_idle();
        be_request(OP_INVALIDATE, p, 8'hff, 0, ST_BUSY);
        wait_idle();
        host_write(q, 8'h01, 10, 0, ST_ALLOC);
        wait_idle();
        be_request(OP_READ_CHECK, p, 8'hff, 0, ST_QUEUED, 8'h03);
        repeat (20) @(posedge clk);
        wait_queues_empty();
        be_request(OP_INVALIDATE, p, 8'hff, 0, ST_MISS);
        wait_idle();

        // the FLUSH entry already taken, then a clean eviction: the back end may still read the slot
        crowd_set(0, 8'd61, 9);
        p = page_at(0, 8'd61, 21'h1);
        host_write(p, 8'h05, 10, 0, ST_ALLOC);
        wait_idle();
        be_request(OP_FLUSH, p, 8'hff, 0, ST_HIT);
        wait_idle();
        wait_queues_empty();
        host_write(page_at(0, 8'd61, 21'h2), 8'h01, 10, 0, ST_ALLOC);
        wait_idle();
        wait_queues_empty();

        // and the ordinary end: INVALIDATE says the back end is done, so the slot is released
        crowd_set(0, 8'd62, 9);
        p = page_at(0, 8'd62, 21'h1);
        host_write(p, 8'h05, 10, 0, ST_ALLOC);
        wait_idle();
        be_request(OP_FLUSH, p, 8'hff, 0, ST_HIT);
        wait_idle();
        wait_queues_empty();
        be_request(OP_INVALIDATE, p, 8'h00, 0, ST_HIT);
        be_request(OP_INVALIDATE, p, 8'hff, 0, ST_HIT);
        wait_idle();
        wait_queues_empty();

        // WRITE P, and one cycle later WRITE Q evicts P
        crowd_set(1, 8'd61, 9);
        host_write(page_at(1, 8'd61, 21'h1), 8'h0f, 10, 0, ST_ALLOC);
        host_write(page_at(1, 8'd61, 21'h2), 8'h01, 10, 0, ST_ALLOC);
        wait_idle();
        wait_queues_empty();

        // P fills s1, Q evicts P, P misses again and takes s1 back
        place_blocker();
        crowd_set(2, 8'd62, 9);
        p = page_at(2, 8'd62, 21'h1);
        host_write(p, 8'h06, 10, 0, ST_ALLOC);
        wait_idle();
        host_write(page_at(2, 8'd62, 21'h2), 8'h01, 10, 0, ST_ALLOC);
        wait_idle();
        host_write(p, 8'h01, 10, 0, ST_RECLAIM);
        wait_idle();
        host_check(p, 8'hff, 0, ST_HIT, 8'h07);
        be_request(OP_READ_CHECK, p, 8'hff, 0, ST_HIT, 8'h07);
        wait_idle();
        wait_queues_empty();

        // both queues held at 16 entries, same-set write hits still run every cycle
        for (int k = 0; k < 16; k++) begin
            host_write(page_at(3, 8'd100 + k, 21'h1), 8'h01, 3);
            host_write(page_at(3, 8'd120 + k, 21'h1), 8'h01, 3);
        end
        for (int j = 0; j < 4; j++) host_write(page_at(6, 8'd7, 21'h10 + j), 8'h01, 6);
        wait_idle();
        for (int k = 0; k < 16; k++) be_request(OP_FLUSH, page_at(3, 8'd100 + k, 21'h1), 8'hff, 0, ST_HIT);
        wait_idle();
        wait_queues_empty();
        for (int k = 0; k < 16; k++) be_request(OP_INVALIDATE, page_at(3, 8'd100 + k, 21'h1), 8'h00, 0, ST_HIT);
        wait_idle();
        flush_ready_percent = 0;
        release_ready_percent = 0;
        for (int k = 0; k < 16; k++) begin
            be_request(OP_INVALIDATE, page_at(3, 8'd100 + k, 21'h1), 8'hff, 0, ST_HIT);
            be_request(OP_FLUSH, page_at(3, 8'd120 + k, 21'h1), 8'hff, 0, ST_HIT);
        end
        wait_idle();
        repeat (10) @(posedge clk);
        csr_check(REG_STATUS, 32'h0010_1001);
        measure_start();
        for (int i = 0; i < 64; i++) host_write(page_at(6, 8'd7, 21'h10 + i % 4), 8'h01 << (i % 8), 6, 0, ST_HIT);
        wait_idle();
        rate = measure_stop();
        require_rate("same-set write hits with both queues at 16", rate, 1.0);
        wait_queues_empty();

        // READ_CHECK of a clean page, then a write that evicts it: no release within 4 cycles
        crowd_set(4, 8'd63, 9);
        p = page_at(4, 8'd63, 21'h1);
        host_write(p, 8'h01, 10, 0, ST_ALLOC);
        wait_idle();
        be_request(OP_FLUSH, p, 8'hff, 0, ST_HIT);
        wait_idle();
        wait_queues_empty();
        be_request(OP_INVALIDATE, p, 8'h00, 0, ST_HIT);
        wait_idle();
        host_check(p, 8'hff, 0, ST_HIT);
        host_write(page_at(4, 8'd63, 21'h2), 8'h01, 10, 0, ST_ALLOC);
        wait_idle();
        wait_queues_empty();

        // a write right behind the eviction of its own page
        place_blocker();
        crowd_set(5, 8'd64, 9);
        p = page_at(5, 8'd64, 21'h1);
        host_write(p, 8'h01, 10, 0, ST_ALLOC);
        wait_idle();
        host_write(page_at(5, 8'd64, 21'h2), 8'h01, 10, 0, ST_ALLOC);
        host_write(p, 8'h02, 10, 0, ST_RECLAIM);
        wait_idle();
        host_check(p, 8'h01, 0, ST_HIT, 8'h01);
        wait_idle();
        wait_queues_empty();

        // a write that may not allocate merges into its page's queued victim
        place_blocker();
        crowd_set(6, 8'd65, 9);
        p = page_at(6, 8'd65, 21'h1);
        host_write(p, 8'h04, 11, 0, ST_ALLOC);
        wait_idle();
        host_write(page_at(6, 8'd65, 21'h2), 8'h01, 11, 0, ST_ALLOC);
        wait_idle();
        csr_write(REG_QUOTA + 12, 0);
        host_write(p, 8'h20, 12, 0, ST_QUEUED);
        wait_idle();
        be_request(OP_READ_CHECK, p, 8'hff, 0, ST_QUEUED, 8'h24);
        wait_idle();
        taken_mask.delete(p);
        wait_queues_empty();
        if (taken_mask[p] != 8'h24) fail($sformatf("merged victim left with sectors %02h, not 24", taken_mask[p]));

        // the same in a set that is hot for the writing stream
        place_blocker();
        csr_write(REG_HOT, 7);
        crowd_set(6, 8'd66, 9);
        p = page_at(6, 8'd66, 21'h1);
        host_write(p, 8'h01, 13, 0, ST_ALLOC);
        wait_idle();
        host_write(page_at(6, 8'd66, 21'h2), 8'h01, 13, 0, ST_ALLOC);
        wait_idle();
        host_write(page_at(6, 8'd66, 21'h3), 8'h01, 13, 0, ST_ALLOC);
        host_write(page_at(6, 8'd66, 21'h4), 8'h01, 13, 0, ST_BYPASS);
        host_write(p, 8'h40, 13, 0, ST_QUEUED);
        wait_idle();
        csr_write(REG_HOT, 0);
        taken_mask.delete(p);
        wait_queues_empty();
        if (taken_mask[p] != 8'h41) fail($sformatf("merged victim left with sectors %02h, not 41", taken_mask[p]));

        // an offered entry is never changed: the write of its page waits for the back end
        crowd_set(7, 8'd67, 9);
        p = page_at(7, 8'd67, 21'h1);
        host_write(p, 8'h01, 10, 0, ST_ALLOC);
        wait_idle();
        flush_ready_percent = 0;
        host_write(page_at(7, 8'd67, 21'h2), 8'h01, 10, 0, ST_ALLOC);
        wait_idle();
        for (int i = 0; i < 40 && !flush_valid; i++) @(posedge clk);
        if (!flush_valid) fail("hand-over entry not offered");
        host_write(p, 8'h02, 10, 0, ST_ALLOC);
        repeat (30) @(posedge clk);
        if (pending[0].size() == 0) fail("WRITE of the page on the flush port was not held");
        taken_mask.delete(p);
        wait_queues_empty();
        wait_idle();
        if (taken_mask[p] != 8'h01) fail($sformatf("offered entry left with sectors %02h, not 01", taken_mask[p]));

        // FLUSH P, write P, evict P, write P: the flushed sector is still found
        place_blocker();
        crowd_set(0, 8'd68, 9);
        p = page_at(0, 8'd68, 21'h1);
        host_write(p, 8'h01, 10, 0, ST_ALLOC);
        wait_idle();
        be_request(OP_FLUSH, p, 8'hff, 0, ST_HIT);
        wait_idle();
        host_write(p, 8'h02, 10, 0, ST_HIT);
        host_write(page_at(0, 8'd68, 21'h2), 8'h01, 10, 0, ST_ALLOC);
        wait_idle();
        host_write(p, 8'h04, 10, 0, ST_RECLAIM);
        wait_idle();
        host_check(p, 8'h01, 0, ST_HIT, 8'h01);
        be_request(OP_READ_CHECK, p, 8'hff, 0, ST_HIT, 8'h07);
        wait_idle();
        wait_queues_empty();

        // random traffic with both outbound ports slow
        pick_pages(8'b1001_0010, 2, 8);
        traffic_stream_base = 0;
        traffic_stream_count = 4;
        flush_ready_percent = 25;
        release_ready_percent = 40;
        traffic(1, 1, 800);
    endtask

    // queue limits, cancels and merges by position, quota with writes in flight

    task automatic run_queues();
        bit [31:0] held_pages[$];
        bit [31:0] back_end_pages[64];
        int quota;
        int queued;
        longint start;

        csr_write(REG_HANDOFF, 0);
        csr_write(REG_HOT, 0);

        // Every stream: a hit in flight keeps a miss at quota from allocating.
        // Each stream writes a multiple of four times first, so that a 2-bit
        // in-flight count that drifted would read zero here.
        for (int s = 0; s < NUM_STREAMS; s++) begin
            bit [31:0] a = page_at(s % 8, 8'd90 + s / 8, 21'h300 + s);
            bit [31:0] b = page_at((s + 4) % 8, 8'd92 + s / 8, 21'h320 + s);
            host_write(a, 8'h01, s, 0, ST_ALLOC);
            for (int i = 0; i < 3; i++) host_write(a, 8'h01, s, 0, ST_HIT);
            wait_idle();
            quota = model.occupancy[s] + 1;
            csr_write(REG_QUOTA + s, quota);
            csr_check(REG_QUOTA + s, quota);
            csr_check(REG_QUOTA + s, quota);
            host_write(a, 8'h02, s, 6, ST_HIT);
            host_write(b, 8'h01, s, 0, ST_BYPASS);
            host_write(a, 8'h04, s, 6, ST_HIT);
            host_write(b, 8'h02, s, 2, ST_BYPASS);
            wait_idle();
            csr_write(REG_QUOTA + s, 8192);
            csr_check(REG_QUOTA + s, 8192);

            // INVALIDATE keeps every dirty sector, so the way and its owner's count stay
            be_request(OP_INVALIDATE, a, 8'hff, 0, ST_HIT, 8'h07);
            wait_idle();
            expect_occupancy(s);
        end

        // Sixteen queued victims, one in every queue entry of normal use, then
        // merges and reclaims on alternate entries. The spares have slot bit 5
        // set, so that a queued victim's slot shows it.
        for (int k = 0; k < 16; k++)
            for (int t = 0; t < 4; t++) begin
                foreach (free_slots[i])
                    if (free_slots[i][5]) begin
                        bit [15:0] slot = free_slots[i];
                        free_slots.delete(i);
                        free_slots.push_front(slot);
                        break;
                    end
                host_write(page_at(k % 4, 8'd100 + k / 4, 21'h400 + t), 8'h01, 12);
            end
        wait_idle();
        place_blocker();
        for (int k = 0; k < 16; k++) host_write(page_at(k % 4, 8'd100 + k / 4, 21'h404), 8'h01, 12, 2, ST_ALLOC);
        wait_idle();
        foreach (model.flush_queue[i])
            if (model.flush_queue[i].hand_over && model.flush_queue[i].offered_edge < 0)
                held_pages.push_back(model.flush_queue[i].lpn);
        if (held_pages.size() != 16) fail($sformatf("%0d victims queued, the case needs 16", held_pages.size()));
        foreach (held_pages[i]) be_request(OP_READ_CHECK, held_pages[i], 8'hff, 0, ST_QUEUED, 8'h01);
        wait_idle();
        for (int i = 1; i < held_pages.size(); i += 2) host_write(held_pages[i], 8'h10, 11, 2, ST_QUEUED);
        wait_idle();
        for (int i = 0; i < held_pages.size(); i += 2) host_write(held_pages[i], 8'h02, 12, 2, ST_RECLAIM);
        wait_idle();
        foreach (held_pages[i]) be_request(OP_READ_CHECK, held_pages[i], 8'hff, 0, i % 2 ? ST_QUEUED : ST_HIT);
        wait_idle();
        wait_queues_empty();
        foreach (held_pages[i])
            if (i % 2 && taken_mask[held_pages[i]] != 8'h11)
                fail($sformatf("merged victim %08h left with sectors %02h, not 11", held_pages[i],
                               taken_mask[held_pages[i]]));

        // a held-up flush queue drains at one entry per cycle
        flush_ready_percent = 0;
        for (int i = 0; i < 16; i++) host_write(page_at(i % 8, 8'd110 + i / 8, 21'h500), 8'hff, 14);
        wait_idle();
        for (int i = 0; i < 16; i++) be_request(OP_FLUSH, page_at(i % 8, 8'd110 + i / 8, 21'h500), 8'hff, 0, ST_HIT);
        wait_idle();
        repeat (10) @(posedge clk);
        queued = model.queued_flush_entries();
        if (queued < 16) fail($sformatf("%0d flush entries queued, the case needs 16", queued));
        start = edge_count;
        wait_queues_empty();
        if (edge_count - start > queued + 4)
            fail($sformatf("%0d flush entries took %0d cycles to drain with flush_ready high", queued,
                           edge_count - start));

        // clean ways for the host to evict, clean flushed pages for the back end to invalidate
        for (int round = 0; round < 2; round++)
            for (int b = 0; b < 4; b++)
                for (int t = 0; t < 4; t++) host_write(page_at(b, 8'd130 + round, 21'h600 + t), 8'h01, 13);
        for (int i = 0; i < 64; i++) begin
            back_end_pages[i] = page_at(4 + i % 4, 8'd130 + i / 4, 21'h610);
            host_write(back_end_pages[i], 8'h01, 14);
        end
        wait_idle();
        for (int round = 0; round < 2; round++)
            for (int b = 0; b < 4; b++)
                for (int t = 0; t < 4; t++) be_request(OP_FLUSH, page_at(b, 8'd130 + round, 21'h600 + t), 8'hff, 0, ST_HIT);
        foreach (back_end_pages[i]) be_request(OP_FLUSH, back_end_pages[i], 8'hff, 0, ST_HIT);
        wait_idle();
        wait_queues_empty();
        for (int round = 0; round < 2; round++)
            for (int b = 0; b < 4; b++)
                for (int t = 0; t < 4; t++) be_request(OP_INVALIDATE, page_at(b, 8'd130 + round, 21'h600 + t), 8'h00, 0, ST_HIT);
        wait_idle();

        // Both ports free a slot with every request until the release queue
        // is full. The second round starts the host a cycle late, so the
        // queue meets its last free entry with both ports waiting in one of them.
        for (int round = 0; round < 2; round++) begin
            release_ready_percent = 0;
            for (int i = 0; i < 32; i++) begin
                if (i < 16) host_write(page_at(i % 4, 8'd130 + round, 21'h620 + i / 4), 8'h01, 13, i == 0 ? round : 0);
                be_request(OP_INVALIDATE, back_end_pages[round * 32 + i], 8'hff, 0, ST_HIT);
            end
            repeat (120) @(posedge clk);
            release_ready_percent = 100;
            wait_idle();
            wait_queues_empty();
        end

        // a hot set drops the ownership of one stream, every other occupancy stays
        csr_write(REG_HOT, 4);
        for (int i = 0; i < 3; i++) host_write(page_at(5, 8'd200, 21'h700 + i), 8'h01, 10, 0, ST_ALLOC);
        host_write(page_at(5, 8'd200, 21'h703), 8'h01, 10, 0, ST_BYPASS);
        wait_idle();
        csr_write(REG_HOT, 0);
        for (int s = 0; s < NUM_STREAMS; s++) expect_occupancy(s);
    endtask

    // resets in mid-traffic

    // Waits for a cycle with a transfer pending on every clk port, then drops
    // the reset just before the edge that would complete them.
    task automatic reset_at_handshake(bit core);
        int waited = 0;
        flush_ready_percent = 30;
        release_ready_percent = 30;
        forever begin
            @(negedge clk);
            if (host_req_valid && host_req_ready && be_req_valid && be_req_ready && flush_valid && release_valid) break;
            if (++waited > 6000) begin
                fail("no cycle with a handshake on every port");
                return;
            end
        end
        flush_ready = 1;
        release_ready = 1;
        flush_ready_percent = 100;
        release_ready_percent = 100;
        #(period_ns / 2.0 - 0.15);
        if (core) begin
            rst_n = 0;
        end else begin
            reg_rst_n = 0;
            #0.05;
            if (!host_req_ready || !be_req_ready || !flush_valid || !release_valid)
                fail("register-side reset stopped a core port transfer");
        end
    endtask

    task automatic run_reset_core();
        bit [31:0] value;
        bit done;
        realtime ack_time;
        pick_pages(8'b0010_0101, 2, 10);
        traffic_stream_count = 3;
        for (int trial = 0; trial < 3; trial++) begin
            traffic_on[0] = 1;
            traffic_on[1] = 1;
            reset_at_handshake(1);
            traffic_on[0] = 0;
            traffic_on[1] = 0;
            #40;

            // an access on each port waits through the sweep
            host_write(page_at(0, 8'd9, 21'h77 + trial), 8'h11, 1, 0, ST_ALLOC);
            be_request(OP_READ_CHECK, page_at(1, 8'd9, 21'h77 + trial), 8'hff, 0, ST_MISS);
            fork
                begin
                    csr_read(REG_ID, value);
                    if (value != ID_VALUE) fail($sformatf("ID read across a core reset gave %08h", value));
                end
                begin
                    #(3.7 + trial * 2.9);
                    rst_n = 1;
                end
            join
            wait_idle();
            if (sweep_cycles < 256) fail($sformatf("ports ready %0d cycles after reset", sweep_cycles));
        end

        // a core reset lands on an acknowledge: the access is done again after the sweep
        csr_write(REG_WINDOW, 32'h45);
        fork
            begin
                csr_access(0, REG_WINDOW, 0, value, done, ack_time);
                if (!done || value != 32) fail($sformatf("WINDOW read across a core reset gave %08h", value));
            end
            begin
                @(posedge csr_ack);
                #(10.0 - 0.15);
                rst_n = 0;
                #40;
                rst_n = 1;
            end
        join
        wait_sweep();
        pick_pages(8'b1000_0010, 2, 6);
        flush_ready_percent = 60;
        release_ready_percent = 60;
        traffic(1, 1, 400);
    endtask

    task automatic run_reset_register();
        bit [31:0] value;
        bit done;
        realtime ack_time;
        bit stop;
        pick_pages(8'b0100_1001, 2, 10);
        traffic_stream_count = 3;
        csr_write(REG_QUOTA + 15, 32'h123);

        // register-side reset at a core edge with a handshake on every core port
        for (int trial = 0; trial < 2; trial++) begin
            stop = 0;
            traffic_on[0] = 1;
            traffic_on[1] = 1;
            fork
                while (!stop) begin
                    csr_access(0, REG_QUOTA + 15, 0, value, done, ack_time);
                    if (done && value != 32'h123) fail($sformatf("QUOTA[15] read %08h", value));
                end
                begin
                    reset_at_handshake(0);
                    #(12.0 + trial * 7.3);
                    reg_rst_n = 1;
                    #100;
                    stop = 1;
                end
            join
            flush_ready_percent = 60;
            release_ready_percent = 60;
            repeat (200) @(posedge clk);
        end

        // register-side reset on an acknowledge: the requester starts again
        for (int trial = 0; trial < 3; trial++) begin
            fork
                begin
                    csr_access(0, REG_QUOTA + 15, 0, value, done, ack_time);
                    if (done) fail("register access completed across a register-side reset");
                    csr_read(REG_QUOTA + 15, value);
                    if (value != 32'h123) fail($sformatf("QUOTA[15] read %08h after a register-side reset", value));
                end
                begin
                    @(posedge csr_ack);
                    #(10.0 - 0.15);
                    reg_rst_n = 0;
                    #(6.0 + trial * 4.4);
                    reg_rst_n = 1;
                end
            join
        end
        traffic_on[0] = 0;
        traffic_on[1] = 0;
        wait_idle();
        flush_ready_percent = 100;
        release_ready_percent = 100;
    endtask

    // each reset swept across a register read and write

    task automatic run_register_sweep();
        bit [9:0] addr = REG_QUOTA + 15;
        bit [31:0] rdata;
        bit [31:0] readback;
        bit done;
        realtime ack_time;
        realtime reset_time;
        for (int core = 1; core >= 0; core--)
            for (int write = 0; write < 2; write++)
                for (int k = 0; k < 20; k++) begin
                    csr_write(addr, 32'h123);
                    model.csr_settle(addr, 32'h123);
                    reset_time = 0;
                    fork
                        csr_access(write, addr, 32'habc, rdata, done, ack_time);
                        begin
                            wait (csr_raised);
                            #(k * 4.1);
                            reset_time = $realtime;
                            if (core) rst_n = 0;
                            else reg_rst_n = 0;
                            #(core ? 40.0 : 11.0);
                            if (core) rst_n = 1;
                            else reg_rst_n = 1;
                        end
                    join
                    if (core) begin
                        wait_sweep();
                        if (!done) fail($sformatf("offset %0d: access lost to a core reset", k));
                        if (write) begin
                            csr_read(addr, readback);
                            if (readback != (ack_time < reset_time ? 32'h2000 : 32'habc))
                                fail($sformatf("offset %0d: write across a core reset left %08h", k, readback));
                            model.csr_settle(addr, readback);
                        end else if (rdata != (ack_time < reset_time ? 32'h123 : 32'h2000)) begin
                            fail($sformatf("offset %0d: read across a core reset gave %08h", k, rdata));
                        end
                    end else begin
                        if (write) begin
                            csr_read(addr, readback);
                            if (done ? readback != 32'habc : !(readback inside {32'h123, 32'habc}))
                                fail($sformatf("offset %0d: write across a register-side reset left %08h", k, readback));
                            csr_write(addr, 32'habc);
                            csr_read(addr, readback);
                            if (readback != 32'habc) fail($sformatf("offset %0d: repeated write left %08h", k, readback));
                        end else begin
                            if (!done) csr_read(addr, rdata);
                            if (rdata != 32'h123)
                                fail($sformatf("offset %0d: read across a register-side reset gave %08h", k, rdata));
                        end
                        model.csr_settle(addr, readback);
                    end
                end
        csr_check(REG_ID, ID_VALUE);
        csr_check(REG_STATUS, 1);
    endtask

    // opcodes a port does not carry, empty masks and the register map

    task automatic run_errors();
        bit [31:0] p = page_at(1, 8'd77, 21'h5);
        bit [31:0] q = page_at(6, 8'd78, 21'h6);
        host_write(p, 8'h0f, 1, 0, ST_ALLOC);
        host_write(q, 8'hf0, 1, 0, ST_ALLOC);
        wait_idle();
        for (int code = 0; code < 8; code++) begin
            if (!port_carries(0, code[2:0]))
                stimulus[0].push_back(make_item(request_word(code, q, 8'hff, 4'd3, 16'd77), 0, 0, ST_ERROR));
            host_check(p, 8'hff, 0, ST_HIT, 8'h0f);
            if (!port_carries(1, code[2:0]))
                stimulus[1].push_back(make_item(request_word(code, p, 8'hff, 4'd1, 16'd99), 0, 0, ST_ERROR));
            be_request(OP_READ_CHECK, q, 8'hff, 0, ST_HIT, 8'hf0);
        end
        wait_idle();

        // the reserved request bit is ignored
        stimulus[0].push_back(make_item(request_word(OP_READ_CHECK, p, 8'hff) | 64'h8000_0000_0000_0000, 0, 0, ST_HIT));
        stimulus[1].push_back(make_item(request_word(OP_FLUSH, q, 8'h30) | 64'h8000_0000_0000_0000, 0, 0, ST_HIT));
        wait_idle();

        // empty masks
        host_write(p, 8'h00, 1, 0, ST_HIT);
        host_check(p, 8'h00, 0, ST_HIT);
        be_request(OP_FLUSH, p, 8'h00, 0, ST_HIT);
        be_request(OP_INVALIDATE, q, 8'h00, 0, ST_HIT);
        be_request(OP_READ_CHECK, q, 8'h00, 0, ST_HIT);
        host_write(page_at(3, 8'd79, 21'h7), 8'h00, 2, 0, ST_BYPASS);
        wait_idle();

        // error codes mixed into random traffic
        pick_pages(8'b1100_0011, 2, 5);
        traffic_error_percent = 25;
        traffic(1, 1, 600);
        traffic_error_percent = 0;
        wait_idle();

        // register map
        csr_check(REG_CONTROL, 0);
        csr_write(REG_CONTROL, 32'hffff_ffff);
        csr_check(REG_CONTROL, 32'h1);
        csr_write(REG_CONTROL, 32'hffff_fffe);
        csr_check(REG_CONTROL, 0);
        csr_check(10'h006, 0);
        csr_write(10'h006, 32'hffff_ffff);
        csr_check(10'h006, 0);
        csr_check(REG_CONTROL, 0);
        csr_check(10'h150, 0);
        csr_check(10'h3ff, 0);
        csr_write(10'h3ff, 32'hdead_beef);
        csr_check(10'h3ff, 0);
        csr_write(REG_ID, 0);
        csr_check(REG_ID, ID_VALUE);
        csr_write(REG_OCCUPANCY + 1, 32'h55);
        csr_check(REG_OCCUPANCY + 1);
        csr_write(REG_QUOTA + 9, 32'hffff_ffff);
        csr_check(REG_QUOTA + 9, 32'h3fff);
        csr_write(REG_HANDOFF, 32'hff);
        csr_check(REG_HANDOFF, 32'hf);
        csr_write(REG_HOT, 32'hff);
        csr_check(REG_HOT, 32'h3f);
        csr_write(REG_WINDOW, 32'h1ff);
        csr_check(REG_WINDOW, 32'hff);
    endtask

    // seeded random traffic, with settings from tests/cases

    bit [31:0] random_settings[0:63];

    task automatic run_random();
        int base = ((seed - 1) % 4) * 16;
        $readmemh("tests/cases/random_settings.hex", random_settings);
        csr_write(REG_HANDOFF, random_settings[base]);
        csr_write(REG_HOT, random_settings[base + 1]);
        csr_write(REG_WINDOW, random_settings[base + 2]);
        for (int s = 0; s < 8; s++)
            if (random_settings[base + 8 + s] != 0) csr_write(REG_QUOTA + s, random_settings[base + 8 + s]);
        pick_pages(random_settings[base + 3], random_settings[base + 4], random_settings[base + 5]);
        traffic_stream_base = 0;
        traffic_stream_count = 6;
        traffic_error_percent = 1;
        for (int phase = 0; phase < 6; phase++) begin
            flush_ready_percent = phase % 3 == 2 ? 0 : random_settings[base + 6];
            release_ready_percent = phase % 3 == 2 ? 10 : random_settings[base + 7];
            if (phase == 3)
                fork
                    traffic(1, 1, 500);
                    begin
                        #100;
                        quota_write_in_traffic(1, 1 + below(3));
                        quota_write_in_traffic(4, 8192);
                    end
                join
            else traffic(1, 1, 500);
        end
        traffic_error_percent = 0;
    endtask

    // write-through mode

    int control_writes = 0;

    // The bits above WRITE_THROUGH are written with noise and must read 0.
    task automatic set_write_through(bit on);
        bit [31:0] noise = random32();
        control_writes++;
        csr_write(REG_CONTROL, {noise[31:1], on});
        csr_check(REG_CONTROL, on);
    endtask

    // A CONTROL write under traffic must have WRITE misses issued while it lands.
    task automatic toggle_in_traffic(bit on);
        set_write_through(on);
        if (model.window_misses == 0)
            fail($sformatf("no WRITE miss in flight across CONTROL write %0d", control_writes));
    endtask

    task automatic run_write_through();
        bit [31:0] p;
        bit [31:0] q;
        bit [31:0] lru_pages[6];

        // reset value, kept through a register-side reset, cleared by the core reset
        csr_check(REG_CONTROL, 0);
        set_write_through(1);
        reg_rst_n = 0;
        #11.0;
        reg_rst_n = 1;
        csr_check(REG_CONTROL, 1);
        rst_n = 0;
        #40.0;
        rst_n = 1;
        wait_sweep();
        csr_check(REG_CONTROL, 0);
        csr_write(REG_HANDOFF, 0);
        csr_write(REG_HOT, 0);

        // misses take no way, a hit still merges
        p = page_at(0, 8'd40, 21'h1);
        q = page_at(1, 8'd40, 21'h1);
        host_write(p, 8'h03, 1, 0, ST_ALLOC);
        wait_idle();
        set_write_through(1);
        host_write(p, 8'h04, 1, 0, ST_HIT);
        host_write(q, 8'h0f, 1, 0, ST_BYPASS);
        host_write(page_at(2, 8'd40, 21'h1), 8'h00, 1, 0, ST_BYPASS);
        host_check(q, 8'hff, 0, ST_MISS);
        be_request(OP_READ_CHECK, p, 8'hff, 0, ST_HIT, 8'h07);
        be_request(OP_FLUSH, p, 8'h01, 0, ST_HIT);
        wait_idle();
        wait_queues_empty();
        be_request(OP_INVALIDATE, p, 8'h01, 0, ST_HIT);
        wait_idle();
        expect_occupancy(1, 1);
        csr_check(REG_MISSES + 1, 3);
        csr_check(REG_BYPASSES + 1, 2);

        // a bypassed page allocates on its next miss once the mode is off
        set_write_through(0);
        host_write(q, 8'h10, 1, 0, ST_ALLOC);
        host_check(q, 8'hff, 0, ST_HIT, 8'h10);
        wait_idle();
        expect_occupancy(1, 2);

        // a miss on a page whose dirty victim is queued merges into the entry
        place_blocker();
        crowd_set(3, 8'd41, 9);
        p = page_at(3, 8'd41, 21'h1);
        host_write(p, 8'h06, 10, 0, ST_ALLOC);
        wait_idle();
        host_write(page_at(3, 8'd41, 21'h2), 8'h01, 10, 0, ST_ALLOC);
        wait_idle();
        set_write_through(1);
        host_write(p, 8'h01, 10, 0, ST_QUEUED);
        be_request(OP_READ_CHECK, p, 8'hff, 0, ST_QUEUED, 8'h07);
        be_request(OP_INVALIDATE, p, 8'hff, 0, ST_BUSY);
        wait_idle();
        expect_occupancy(10, 1);
        csr_check(REG_MISSES + 10, 3);
        csr_check(REG_BYPASSES + 10, 0);
        taken_mask.delete(p);
        wait_queues_empty();
        if (taken_mask[p] != 8'h07) fail($sformatf("merged victim left with sectors %02h, not 07", taken_mask[p]));

        // the hot count still advances and a hot set drops the stream's ownership
        set_write_through(0);
        csr_write(REG_HOT, 4);
        host_write(page_at(4, 8'd42, 21'h1), 8'h01, 11, 0, ST_ALLOC);
        host_write(page_at(4, 8'd42, 21'h2), 8'h01, 11, 0, ST_ALLOC);
        wait_idle();
        set_write_through(1);
        host_write(page_at(4, 8'd42, 21'h3), 8'h01, 11, 0, ST_BYPASS);
        wait_idle();
        expect_occupancy(11, 2);
        host_write(page_at(4, 8'd42, 21'h4), 8'h01, 11, 0, ST_BYPASS);
        wait_idle();
        expect_occupancy(11, 0);
        set_write_through(0);
        host_write(page_at(4, 8'd42, 21'h5), 8'h01, 11, 0, ST_BYPASS);
        host_write(page_at(4, 8'd42, 21'h5), 8'h01, 12, 0, ST_ALLOC);
        wait_idle();
        csr_write(REG_HOT, 0);

        // A bypassed miss leaves the pseudo-LRU bits alone. With ways 0 to 3
        // filled in order and way 0 touched again, way 2 is the victim.
        for (int t = 0; t < 6; t++) lru_pages[t] = page_at(5, 8'd43, 21'h1 + t);
        for (int t = 0; t < 4; t++) host_write(lru_pages[t], 8'h01 << t, 12, 0, ST_ALLOC);
        host_write(lru_pages[0], 8'h80, 12, 0, ST_HIT);
        wait_idle();
        set_write_through(1);
        host_write(lru_pages[4], 8'h01, 12, 0, ST_BYPASS);
        wait_idle();
        set_write_through(0);
        host_write(lru_pages[5], 8'h01, 12, 0, ST_ALLOC);
        wait_idle();
        wait_queues_empty();
        for (int t = 0; t < 4; t++) be_request(OP_READ_CHECK, lru_pages[t], 8'hff, 0, t == 2 ? ST_MISS : ST_HIT);
        wait_idle();
        for (int s = 9; s <= 12; s++) begin
            expect_occupancy(s);
            csr_check(REG_MISSES + s);
            csr_check(REG_BYPASSES + s);
        end

        // The mode toggled under traffic on all eight banks, with hot sets and
        // queued victims. Before every other turn-on the traffic stops, a
        // blocker entry is put on the flush port with flush_ready low, and the
        // traffic runs again, so that victims evicted in the normal mode stay
        // queued when the mode comes on. The blocker's page is outside the
        // traffic, because a request of the offered entry's page waits at
        // issue and would stall its port. The blockers share one set, which
        // must not turn hot, so HOT_THRESHOLD is 0 while one is placed.
        csr_write(REG_HANDOFF, 3);
        csr_write(REG_HOT, 5);
        csr_write(REG_WINDOW, 24);
        pick_pages(8'hff, 2, 6);
        traffic_stream_base = 0;
        traffic_stream_count = 4;
        traffic_gap_percent = 10;
        traffic_empty_percent = 8;
        flush_ready_percent = 60;
        release_ready_percent = 70;
        traffic_on[0] = 1;
        traffic_on[1] = 1;
        for (int i = 0; i < 24; i++) begin
            repeat (20 + below(40)) @(posedge clk);
            if (i % 4 == 0) begin
                traffic_on[0] = 0;
                traffic_on[1] = 0;
                wait_idle();
                wait_queues_empty();
                csr_write(REG_HOT, 0);
                place_blocker();
                csr_write(REG_HOT, 5);
                traffic_on[0] = 1;
                traffic_on[1] = 1;
                repeat (20) @(posedge clk);
            end
            toggle_in_traffic(i % 2 == 0);
            flush_ready_percent = 60;
            release_ready_percent = 70;
        end
        traffic_on[0] = 0;
        traffic_on[1] = 0;
        traffic_empty_percent = 0;
        wait_idle();

        $display("WINDOW control writes %0d, writes seen old %0d, new %0d", control_writes, model.window_saw[0],
                 model.window_saw[1]);
        $display("WINDOW write-through on: HIT %0d BYPASS %0d QUEUED %0d hot %0d; off: ALLOC %0d RECLAIM %0d hot %0d",
                 model.write_status[1][ST_HIT], model.write_status[1][ST_BYPASS], model.write_status[1][ST_QUEUED],
                 model.hot_made[1], model.write_status[0][ST_ALLOC], model.write_status[0][ST_RECLAIM],
                 model.hot_made[0]);
        if (model.window_saw[0] == 0 || model.window_saw[1] == 0)
            fail("no WRITE in flight across a CONTROL write showed the old value and another the new");
        if (model.write_status[1][ST_QUEUED] == 0 || model.write_status[1][ST_BYPASS] == 0 ||
            model.write_status[1][ST_HIT] == 0 || model.hot_made[1] == 0)
            fail("write-through mode saw no QUEUED, BYPASS or HIT, or made no set hot");
        if (model.write_status[0][ST_ALLOC] == 0 || model.write_status[0][ST_RECLAIM] == 0)
            fail("normal mode between the toggles saw no ALLOC or RECLAIM");
        csr_write(REG_HOT, 0);
    endtask

    // resets on an acknowledge and on a transfer

    function automatic string access_name(bit write, bit [9:0] addr);
        string kind = "read";
        if (write) kind = "write";
        return $sformatf("%s of %03h", kind, addr);
    endfunction

    // rst_n falls just after csr_ack rises and is held for `edges` clk edges.
    // With `stop_clock`, reg_clk stays low from then on until the sweep is over.
    task automatic core_reset_on_ack(bit write, bit [9:0] addr, bit [31:0] data, int edges, bit stop_clock,
                                     output bit [31:0] rdata);
        bit done;
        realtime ack_time;
        ack_case = $sformatf("a core reset of %0d clk edges on the acknowledge of a %s", edges, access_name(write, addr));
        if (stop_clock) ack_case = {ack_case, ", reg_clk stopped"};
        fork
            csr_access(write, addr, data, rdata, done, ack_time);
            begin
                @(posedge csr_ack);
                reg_clk_paused = stop_clock;
                #0.02;
                rst_n = 0;
                ack_watch = 1;
                ack_first_edge = 1;
                repeat (edges) @(posedge clk);
                #0.02;
                rst_n = 1;
                repeat (2) @(posedge clk);
                wait_sweep();
                if (stop_clock) begin
                    repeat (20) @(posedge clk);
                    reg_clk_paused = 0;
                    @(posedge reg_clk);
                end
                ack_watch = 0;
            end
        join
        if (!done) fail($sformatf("access not completed after %s", ack_case));
    endtask

    // reg_rst_n falls just after csr_ack rises, for `width_ns` between two
    // reg_clk edges or, with `stop_clock`, for 50 clk edges with reg_clk stopped.
    // The requester then starts the access again.
    task automatic register_reset_on_ack(bit write, bit [9:0] addr, bit [31:0] data, real width_ns, bit stop_clock,
                                         output bit [31:0] rdata);
        bit done;
        realtime ack_time;
        if (stop_clock)
            ack_case = $sformatf("a register-side reset on the acknowledge of a %s, reg_clk stopped", access_name(write, addr));
        else
            ack_case = $sformatf("a register-side reset of %0.1f ns on the acknowledge of a %s", width_ns,
                                 access_name(write, addr));
        fork
            begin
                csr_access(write, addr, data, rdata, done, ack_time);
                if (done) fail($sformatf("access completed across %s", ack_case));
                ack_watch = 0;
                csr_access(write, addr, data, rdata, done, ack_time);
                if (!done) fail($sformatf("access started again after %s did not complete", ack_case));
            end
            begin
                @(posedge csr_ack);
                reg_clk_paused = stop_clock;
                #0.02;
                reg_rst_n = 0;
                ack_watch = 1;
                ack_first_edge = 1;
                if (stop_clock) repeat (50) @(posedge clk);
                else #(width_ns);
                reg_rst_n = 1;
                if (stop_clock) begin
                    repeat (300) @(posedge clk);
                    reg_clk_paused = 0;
                end
            end
        join
    endtask

    string output_names[6] = '{"host_req_ready", "be_req_ready", "host_rsp_valid", "be_rsp_valid", "flush_valid",
                               "release_valid"};

    function automatic logic output_level(int which);
        case (which)
            0: return host_req_ready;
            1: return be_req_ready;
            2: return host_rsp_valid;
            3: return be_rsp_valid;
            4: return flush_valid;
            default: return release_valid;
        endcase
    endfunction

    // A core reset pulse of 0.2 ns between a falling clk edge at which output
    // `which` is high and the next rising edge, which is sampled 50 ps before.
    task automatic pulse_while_high(int which);
        bit [31:0] p = page_at(3, 8'd200 + which, 21'h2a0);
        bit [31:0] q = page_at(4, 8'd200 + which, 21'h2a1);
        int waited = 0;
        longint pulse_edge;

        // a page that the reset must clear
        host_write(p, 8'h0f, 6, 0, ST_ALLOC);
        host_write(q, 8'h01, 6, 0, ST_ALLOC);
        wait_idle();

        // the output high and held
        case (which)
            0, 2: host_check(p, 8'hff, 0, ST_HIT);
            1, 3: be_request(OP_READ_CHECK, p, 8'hff, 0, ST_HIT);
            4: begin
                flush_ready_percent = 0;
                be_request(OP_FLUSH, q, 8'hff, 0, ST_HIT);
            end
            default: begin
                be_request(OP_FLUSH, q, 8'hff, 0, ST_HIT);
                wait_idle();
                wait_queues_empty();
                release_ready_percent = 0;
                be_request(OP_INVALIDATE, q, 8'hff, 0, ST_HIT);
            end
        endcase
        forever begin
            @(negedge clk);
            if (output_level(which) === 1'b1 && (which != 0 || host_req_valid) && (which != 1 || be_req_valid)) break;
            if (++waited > 200) begin
                fail($sformatf("%s never high for the reset pulse", output_names[which]));
                return;
            end
        end
        flush_ready_percent = 100;
        release_ready_percent = 100;
        flush_ready = 1;
        release_ready = 1;

        output_case = $sformatf("a 0.2 ns core reset pulse while %s was high", output_names[which]);
        output_watch = 1;
        pulse_edge = edge_count;
        #(period_ns / 2.0 - 0.35);
        rst_n = 0;
        #0.2;
        rst_n = 1;
        #0.1;
        if (output_level(which) !== 1'b0)
            fail($sformatf("%s high at the first clk edge after %s", output_names[which], output_case));
        repeat (3) @(posedge clk);
        output_watch = 0;

        // then a whole sweep, and the cache is empty
        wait_sweep();
        if (sweep_from <= pulse_edge) fail($sformatf("no reset sweep seen after %s", output_case));
        host_check(p, 8'hff, 0, ST_MISS);
        be_request(OP_READ_CHECK, q, 8'hff, 0, ST_MISS);
        wait_idle();
        csr_check(REG_STATUS, 32'h1);
    endtask

    task automatic run_reset_ack();
        bit [31:0] value;
        int edges[$] = '{2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 16, 40};

        // rst_n on the acknowledge, released before or after the requester's next edge
        foreach (edges[i]) begin
            core_reset_on_ack(1, REG_HANDOFF, 9, edges[i], 0, value);
            csr_read(REG_HANDOFF, value);
            if (value != 9) fail($sformatf("HANDOFF_THRESHOLD reads %0d after %s, not 9", value, ack_case));
            model.csr_settle(REG_HANDOFF, value);

            core_reset_on_ack(1, REG_WINDOW, 32'h45, edges[i], 0, value);
            csr_read(REG_WINDOW, value);
            if (value != 32'h45) fail($sformatf("WINDOW reads %0h after %s, not 45", value, ack_case));
            model.csr_settle(REG_WINDOW, value);

            // the read is performed after the sweep, so it gives the reset value
            csr_write(REG_HANDOFF, 9);
            core_reset_on_ack(0, REG_HANDOFF, 0, edges[i], 0, value);
            if (value != 4) fail($sformatf("HANDOFF_THRESHOLD read gave %0d across %s, not the reset value 4", value,
                                           ack_case));
        end

        // rst_n on the acknowledge with reg_clk stopped through reset and sweep
        core_reset_on_ack(1, REG_HANDOFF, 9, 50, 1, value);
        csr_read(REG_HANDOFF, value);
        if (value != 9) fail($sformatf("HANDOFF_THRESHOLD reads %0d after %s, not 9", value, ack_case));
        model.csr_settle(REG_HANDOFF, value);
        csr_write(REG_HANDOFF, 9);
        core_reset_on_ack(0, REG_HANDOFF, 0, 50, 1, value);
        if (value != 4) fail($sformatf("HANDOFF_THRESHOLD read gave %0d across %s, not the reset value 4", value,
                                       ack_case));

        // reg_rst_n on the acknowledge: the access is started again and the core keeps its settings
        csr_write(REG_HANDOFF, 9);
        model.csr_settle(REG_HANDOFF, 9);
        for (int k = 0; k < 4; k++) begin
            real width = k == 0 ? 0.5 : k == 1 ? 3.0 : 9.0;
            register_reset_on_ack(1, REG_WINDOW, 32'h20 + k, width, k == 3, value);
            csr_read(REG_WINDOW, value);
            if (value != 32'h20 + k) fail($sformatf("WINDOW reads %0h after %s, not %0h", value, ack_case, 32'h20 + k));
            register_reset_on_ack(0, REG_HANDOFF, 0, width, k == 3, value);
            if (value != 9) fail($sformatf("HANDOFF_THRESHOLD read gave %0d across %s, not 9", value, ack_case));
        end
        csr_check(REG_HANDOFF, 9);
        csr_check(REG_WINDOW, 32'h23);

        // a core reset pulse between two clk edges on each transfer output
        for (int which = 0; which < 6; which++) pulse_while_high(which);
        csr_check(REG_ID, ID_VALUE);
    endtask

    // flush entries under a steady stream of requests of their page

    // An entry may move 7 cycles after its push. Once it is the oldest and that
    // old, a request issued at that edge can still pin it for 6 cycles, and it
    // then takes one edge into the output register and one more to be seen at
    // the port. The entry behind it is already old enough when the head moves,
    // so it needs only the pin and the two edges after that.
    localparam int PUSH_TO_OFFER = 7 + 6 + 2;
    localparam int AHEAD_TO_OFFER = 6 + 2;

    function automatic longint push_of(bit [31:0] lpn);
        foreach (return_log[i])
            if (return_log[i].opcode == OP_FLUSH && return_log[i].lpn == lpn) return return_log[i].issue + 3;
        return -1;
    endfunction

    function automatic longint offer_of(bit [31:0] lpn, output longint taken);
        taken = -1;
        foreach (offer_log[i])
            if (offer_log[i].lpn == lpn) begin
                taken = offer_log[i].taken;
                return offer_log[i].offered;
            end
        return -1;
    endfunction

    function automatic void check_offer(string name, string entry, longint push, longint offered, longint limit);
        if (offered < 0) fail($sformatf("%s: %s's entry, pushed at edge %0d, never offered", name, entry, push));
        else if (offered > limit)
            fail($sformatf("%s: %s's entry offered %0d edges after its push, %0d edges past the bound", name, entry,
                           offered - push, offered - limit));
    endfunction

    // FLUSH P, FLUSH Q in the next cycle, then requests of P every `spacing`
    // cycles for 1500 cycles and INVALIDATE of Q every 50.
    task automatic flush_pin_case(int kind, int spacing, int index);
        string kinds[3] = '{"host READ_CHECK", "host WRITE hit", "back-end READ_CHECK"};
        string name = $sformatf("%s of P every %0d cycles", kinds[kind], spacing);
        bit [31:0] p = page_at(1, 8'd20 + index, 21'h300);
        bit [31:0] q = page_at(5, 8'd20 + index, 21'h301);
        longint slot[2] = '{-1, -1};
        longint push_p, push_q, offer_p, offer_q, taken_p, taken_q;
        int busy = 0;
        int hits = 0;

        host_write(p, 8'hff, 3, 0, ST_ALLOC);
        host_write(q, 8'hff, 3, 0, ST_ALLOC);
        wait_idle();
        return_log.delete();
        offer_log.delete();
        log_on = 1;
        be_request(OP_FLUSH, p, 8'h7f, 0, ST_HIT);
        be_request(OP_FLUSH, q, 8'hff, 0, ST_HIT);
        while (stimulus[1].size() > 0 || holding[1]) @(posedge clk);
        repeat (3) @(posedge clk);

        // Each port's requests are laid out cycle by cycle, and one that finds
        // its cycle taken goes in the next free one.
        for (int c = 0; c < 1500; c++) begin
            if (c % spacing == 0) begin
                int port = kind == 2 ? 1 : 0;
                int at = slot[port] < c ? c : slot[port] + 1;
                int gap = at - slot[port] - 1;
                slot[port] = at;
                case (kind)
                    0: host_check(p, 8'hff, gap, ST_HIT);
                    1: host_write(p, 8'h01 << (c % 8), 3, gap, ST_HIT);
                    default: be_request(OP_READ_CHECK, p, 8'hff, gap, ST_HIT);
                endcase
            end
            if (c % 50 == 0) begin
                int at = slot[1] < c ? c : slot[1] + 1;
                be_request(OP_INVALIDATE, q, 8'h00, at - slot[1] - 1);
                slot[1] = at;
            end
        end
        wait_idle();
        wait_queues_empty();
        log_on = 0;

        push_p = push_of(p);
        push_q = push_of(q);
        offer_p = offer_of(p, taken_p);
        offer_q = offer_of(q, taken_q);
        check_offer(name, "P", push_p, offer_p, push_p + PUSH_TO_OFFER);
        check_offer(name, "Q", push_q, offer_q, push_p + PUSH_TO_OFFER + AHEAD_TO_OFFER);
        foreach (return_log[i])
            if (return_log[i].opcode == OP_INVALIDATE && return_log[i].lpn == q) begin
                if (return_log[i].status == ST_BUSY) busy++;
                else hits++;
                if (taken_q >= 0 && return_log[i].issue > taken_q && return_log[i].status != ST_HIT)
                    fail($sformatf("%s: INVALIDATE of Q issued %0d edges after Q's entry was taken answered %s", name,
                                   return_log[i].issue - taken_q, status_name(return_log[i].status)));
            end
        if (hits == 0) fail($sformatf("%s: every INVALIDATE of Q answered BUSY (%0d)", name, busy));
        $display("PIN %s: P offered %0d edges after push, Q %0d; INVALIDATE of Q: %0d BUSY, %0d HIT", name,
                 offer_p - push_p, offer_q - push_q, busy, hits);
    endtask

    // FLUSH P, then INVALIDATE P, sent again in the cycle after each BUSY. The
    // first issues two edges before the push and each retry 6 edges after the
    // one before, so no more than (PUSH_TO_OFFER + 2) / 6 + 1 issue before the
    // entry is taken.
    task automatic flush_retry_case();
        bit [31:0] p = page_at(2, 8'd90, 21'h310);
        int most_busy = (PUSH_TO_OFFER + 2) / 6 + 1;
        int waited = 0;
        longint push_p, offer_p, taken_p;

        host_write(p, 8'hff, 3, 0, ST_ALLOC);
        wait_idle();
        return_log.delete();
        offer_log.delete();
        log_on = 1;
        retry_page = p;
        retry_left = 300;
        retry_busy = 0;
        be_request(OP_FLUSH, p, 8'hff, 0, ST_HIT);
        be_request(OP_INVALIDATE, p, 8'hff);
        while (retry_left > 0 && waited < 4000) begin
            @(posedge clk);
            waited++;
        end
        wait_idle();
        wait_queues_empty();
        log_on = 0;

        push_p = push_of(p);
        offer_p = offer_of(p, taken_p);
        check_offer("INVALIDATE of P retried on BUSY", "P", push_p, offer_p, push_p + PUSH_TO_OFFER);
        if (retry_busy >= 300) fail($sformatf("INVALIDATE of P answered BUSY %0d times in a row", retry_busy));
        else if (retry_busy > most_busy)
            fail($sformatf("INVALIDATE of P answered BUSY %0d times, more than %0d", retry_busy, most_busy));
        foreach (return_log[i])
            if (return_log[i].opcode == OP_INVALIDATE && taken_p >= 0 && return_log[i].issue > taken_p &&
                return_log[i].status != ST_HIT)
                fail($sformatf("INVALIDATE of P issued %0d edges after P's entry was taken answered %s",
                               return_log[i].issue - taken_p, status_name(return_log[i].status)));
        $display("PIN INVALIDATE of P retried: P offered %0d edges after push; %0d BUSY, then %s",
                 offer_p - push_p, retry_busy, status_name(return_log[$].status));
    endtask

    task automatic run_flush_pin();
        int index = 0;
        for (int kind = 0; kind < 3; kind++)
            for (int spacing = 1; spacing <= 6; spacing++) flush_pin_case(kind, spacing, index++);
        flush_retry_case();
    endtask

    task automatic run_test(string name);
        case (name)
            "workload": run_workload();
            "ordering": run_ordering();
            "replacement": run_replacement();
            "flush": run_flush();
            "queues": run_queues();
            "reset_core": run_reset_core();
            "reset_register": run_reset_register();
            "register_sweep": run_register_sweep();
            "errors": run_errors();
            "random": run_random();
            "write_through": run_write_through();
            "reset_ack": run_reset_ack();
            "flush_pin": run_flush_pin();
            default: fail($sformatf("unknown test %s", name));
        endcase
    endtask

    // watchdog, tighter for the short reset and pin runs
    initial begin
        real limit_us;
        string name;
        if (!$value$plusargs("test=%s", name)) name = "workload";
        if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = name inside {"reset_ack", "flush_pin"} ? 100.0 : 400.0;
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
        conclude();
    end

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("error_limit=%d", error_limit));
        rng_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
        if (rng_state == 0) rng_state = 1;
        model = new();
        slots_reset();
        for (int b = 0; b < 8; b++) begin
            arbiter_turn[b] = 0;
            bank_last_issue[b] = -100;
        end
        flush_ready_percent = 100;
        release_ready_percent = 100;
        #20.3;
        rst_n = 1;
        #4.1;
        reg_rst_n = 1;
        wait_sweep();
        run_test(test_name);
        finish_run();
    end

endmodule
