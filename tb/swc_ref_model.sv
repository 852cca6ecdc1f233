// Transaction-level reference model of the Roseburg-SWC engine

package swc_ref_pkg;

    // request opcodes
    localparam bit [2:0] OP_WRITE      = 3'd1;
    localparam bit [2:0] OP_READ_CHECK = 3'd2;
    localparam bit [2:0] OP_FLUSH      = 3'd3;
    localparam bit [2:0] OP_INVALIDATE = 3'd4;

    // response status
    localparam bit [2:0] ST_HIT     = 3'd0;
    localparam bit [2:0] ST_ALLOC   = 3'd1;
    localparam bit [2:0] ST_RECLAIM = 3'd2;
    localparam bit [2:0] ST_BYPASS  = 3'd3;
    localparam bit [2:0] ST_MISS    = 3'd4;
    localparam bit [2:0] ST_QUEUED  = 3'd5;
    localparam bit [2:0] ST_BUSY    = 3'd6;
    localparam bit [2:0] ST_ERROR   = 3'd7;

    localparam bit PORT_HOST = 1'b0;
    localparam bit PORT_BE   = 1'b1;

    localparam int NUM_STREAMS = 16;

    // register map
    localparam bit [9:0] REG_ID        = 10'h000;
    localparam bit [9:0] REG_HANDOFF   = 10'h001;
    localparam bit [9:0] REG_HOT       = 10'h002;
    localparam bit [9:0] REG_WINDOW    = 10'h003;
    localparam bit [9:0] REG_STATUS    = 10'h004;
    localparam bit [9:0] REG_CONTROL   = 10'h005;
    localparam bit [9:0] REG_QUOTA     = 10'h100;
    localparam bit [9:0] REG_OCCUPANCY = 10'h110;
    localparam bit [9:0] REG_HITS      = 10'h120;
    localparam bit [9:0] REG_MISSES    = 10'h130;
    localparam bit [9:0] REG_BYPASSES  = 10'h140;
    localparam bit [31:0] ID_VALUE     = 32'h5357_0802;

    typedef struct packed {
        bit        flushed;
        bit        owned;
        bit [3:0]  owner;
        bit [15:0] slot;
        bit [7:0]  dirty;
        bit [7:0]  valid;
        bit [21:0] tag;
    } way_t;

    typedef struct packed {
        bit        hot;
        bit [3:0]  hot_stream;
        bit [8:0]  window;
        bit [5:0]  hot_count;
        bit [3:0]  handoff;
        bit [2:0]  plru;
    } set_state_t;

    typedef struct packed {
        set_state_t state;
        way_t [3:0] ways;
    } set_image_t;

    typedef struct packed {
        bit [2:0]  opcode;
        bit [31:0] lpn;
        bit [7:0]  mask;
        bit [3:0]  stream;
        bit [15:0] slot;
    } request_t;

    typedef struct packed {
        bit [2:0]  status;
        bit [7:0]  valid;
        bit [7:0]  dirty;
        bit [15:0] slot;
        bit        queued;
        bit        spare_taken;
        bit [2:0]  opcode;
    } response_t;

    typedef struct {
        int unsigned id;
        bit [31:0]   lpn;
        bit [7:0]    mask;
        bit [15:0]   slot;
        bit [3:0]    owner;
        bit          hand_over;
        longint      push_edge;
        longint      offered_edge;
        longint      pop_edge;
    } flush_entry_t;

    typedef struct {
        int unsigned id;
        bit [15:0]   slot;
        longint      push_edge;
        longint      offered_edge;
    } release_entry_t;

    // address hash and its inverse

    function automatic bit [21:0] page_tag(bit [31:0] lpn);
        return {1'b0, lpn[31:11]};
    endfunction

    function automatic bit [7:0] page_set(bit [31:0] lpn);
        bit [20:0] t = lpn[31:11];
        return lpn[10:3] ^ t[7:0] ^ t[15:8];
    endfunction

    function automatic bit [2:0] page_bank(bit [31:0] lpn);
        bit [20:0] t = lpn[31:11];
        return lpn[2:0] ^ t[2:0] ^ t[18:16];
    endfunction

    function automatic bit [31:0] page_at(bit [2:0] bank, bit [7:0] set_index, bit [20:0] tag);
        bit [31:0] lpn;
        lpn[31:11] = tag;
        lpn[10:3] = set_index ^ tag[7:0] ^ tag[15:8];
        lpn[2:0] = bank ^ tag[2:0] ^ tag[18:16];
        return lpn;
    endfunction

    // words on the ports

    function automatic bit [63:0] request_word(bit [2:0] opcode, bit [31:0] lpn, bit [7:0] mask,
                                               bit [3:0] stream = 0, bit [15:0] slot = 0);
        return {1'b0, slot, stream, mask, lpn, opcode};
    endfunction

    function automatic request_t decode_request(bit [63:0] word);
        request_t req;
        req.opcode = word[2:0];
        req.lpn = word[34:3];
        req.mask = word[42:35];
        req.stream = word[46:43];
        req.slot = word[62:47];
        return req;
    endfunction

    function automatic bit [63:0] response_word(response_t rsp);
        return {24'd0, rsp.opcode, rsp.spare_taken, rsp.queued, rsp.slot, rsp.dirty, rsp.valid, rsp.status};
    endfunction

    function automatic bit [63:0] flush_word(flush_entry_t entry);
        return {3'd0, entry.hand_over, entry.owner, entry.slot, entry.mask, entry.lpn};
    endfunction

    function automatic bit port_carries(bit port, bit [2:0] opcode);
        if (port == PORT_HOST) return opcode == OP_WRITE || opcode == OP_READ_CHECK;
        return opcode == OP_READ_CHECK || opcode == OP_FLUSH || opcode == OP_INVALIDATE;
    endfunction

    function automatic string status_name(bit [2:0] status);
        case (status)
            ST_HIT: return "HIT";
            ST_ALLOC: return "ALLOC";
            ST_RECLAIM: return "RECLAIM";
            ST_BYPASS: return "BYPASS";
            ST_MISS: return "MISS";
            ST_QUEUED: return "QUEUED";
            ST_BUSY: return "BUSY";
            default: return "ERROR";
        endcase
    endfunction

    function automatic string describe_response(bit [63:0] word);
        return $sformatf("%s valid=%02h dirty=%02h slot=%0d queued=%0d spare=%0d op=%0d rsv=%0h",
                         status_name(word[2:0]), word[10:3], word[18:11], word[34:19], word[35], word[36],
                         word[39:37], word[63:40]);
    endfunction

    function automatic string describe_request(bit [63:0] word);
        request_t req = decode_request(word);
        return $sformatf("op=%0d lpn=%08h (bank %0d set %0d) mask=%02h stream=%0d slot=%0d", req.opcode, req.lpn,
                         page_bank(req.lpn), page_set(req.lpn), req.mask, req.stream, req.slot);
    endfunction

    function automatic string describe_flush(bit [63:0] word);
        return $sformatf("lpn=%08h mask=%02h slot=%0d owner=%0d hand_over=%0d rsv=%0h", word[31:0], word[39:32],
                         word[55:40], word[59:56], word[60], word[63:61]);
    endfunction

    // Everything one request does, worked out before it is committed, so that
    // an operation can be evaluated twice while a quota write is still in flight.
    class swc_outcome;
        response_t    response;
        response_t    alternates[$];
        bit [2:0]     bank;
        bit [7:0]     set_index;
        bit           uses_set;
        set_image_t   image;
        bit           push;
        flush_entry_t pushed;
        bit           cancel;
        int unsigned  cancel_id;
        bit           merge;
        int unsigned  merge_id;
        bit [7:0]     merge_mask;
        bit           frees_slot;
        bit [15:0]    release_slot;
        int           occupancy_delta[NUM_STREAMS];
        bit           stat_hit;
        bit           stat_miss;
        bit           stat_bypass;
        bit           made_hot;
        bit [3:0]     stream;
        bit [31:0]    lpn;
        bit           is_write;
        bit           may_alloc;
        bit           write_through;
        longint       issue_edge;

        function new();
            foreach (occupancy_delta[s]) occupancy_delta[s] = 0;
        endfunction
    endclass

    class swc_ref_model;
        set_image_t sets[8][256];

        // configuration
        int handoff_threshold;
        int hot_threshold;
        int window_size;
        int quota[NUM_STREAMS];
        bit write_through;
        bit write_through_before;
        longint control_from;
        longint control_until;
        int quota_before[NUM_STREAMS];
        longint quota_from[NUM_STREAMS];
        longint quota_until[NUM_STREAMS];

        // stream accounting
        int occupancy[NUM_STREAMS];
        bit [31:0] write_hits[NUM_STREAMS];
        bit [31:0] write_misses[NUM_STREAMS];
        bit [31:0] bypasses[NUM_STREAMS];

        // WRITEs issued while a CONTROL write was landing, and the value each one showed
        int window_writes;
        int window_misses;
        int window_saw[2];
        int write_status[2][8];
        int hot_made[2];

        flush_entry_t flush_queue[$];
        release_entry_t release_queue[$];
        swc_outcome recent[$];
        int unsigned next_id;

        // rule violations found while applying requests, read out by the bench
        string problems[$];

        function new();
            reset();
        endfunction

        function void reset();
            foreach (sets[b, s]) sets[b][s] = '0;
            handoff_threshold = 4;
            hot_threshold = 12;
            window_size = 32;
            write_through = 0;
            write_through_before = 0;
            control_from = 0;
            control_until = -1;
            for (int s = 0; s < NUM_STREAMS; s++) begin
                quota[s] = 8192;
                quota_before[s] = 8192;
                quota_from[s] = 0;
                quota_until[s] = -1;
                occupancy[s] = 0;
                write_hits[s] = 0;
                write_misses[s] = 0;
                bypasses[s] = 0;
            end
            flush_queue.delete();
            release_queue.delete();
            recent.delete();
        endfunction

        // registers

        // A register write lands in the core somewhere between the request and
        // its acknowledge, so a quota write leaves a window in which a WRITE may
        // see either value.
        function void csr_write_begin(bit [9:0] addr, bit [31:0] data, longint edge_now);
            if (addr == REG_HANDOFF) handoff_threshold = data[3:0];
            else if (addr == REG_HOT) hot_threshold = data[5:0];
            else if (addr == REG_WINDOW) window_size = data[7:0];
            else if (addr >= REG_QUOTA && addr < REG_QUOTA + 16) begin
                int s = addr - REG_QUOTA;
                quota_before[s] = quota[s];
                quota[s] = data[13:0];
                quota_from[s] = edge_now;
                quota_until[s] = 64'h7fff_ffff_ffff_ffff;
            end else if (addr == REG_CONTROL) begin
                write_through_before = write_through;
                write_through = data[0];
                control_from = edge_now;
                control_until = 64'h7fff_ffff_ffff_ffff;
                window_writes = 0;
                window_misses = 0;
            end
        endfunction

        // A request issued from the ack edge plus 3 on sees the new CONTROL
        // value. `ack_edge` counts the clk edges before csr_ack rose.
        function void csr_write_end(bit [9:0] addr, longint edge_now, longint ack_edge = 0);
            if (addr >= REG_QUOTA && addr < REG_QUOTA + 16) quota_until[addr - REG_QUOTA] = edge_now + 3;
            if (addr == REG_CONTROL) control_until = ack_edge + 2;
        endfunction

        // after an access that a reset may have cut, the bench reads the value back and settles it here
        function void csr_settle(bit [9:0] addr, bit [31:0] value);
            if (addr == REG_HANDOFF) handoff_threshold = value[3:0];
            else if (addr == REG_HOT) hot_threshold = value[5:0];
            else if (addr == REG_WINDOW) window_size = value[7:0];
            else if (addr >= REG_QUOTA && addr < REG_QUOTA + 16) begin
                int s = addr - REG_QUOTA;
                quota[s] = value[13:0];
                quota_before[s] = value[13:0];
                quota_until[s] = -1;
            end else if (addr == REG_CONTROL) begin
                write_through = value[0];
                write_through_before = value[0];
                control_until = -1;
            end
        endfunction

        function int queued_flush_entries();
            int count = 0;
            foreach (flush_queue[i]) if (flush_queue[i].pop_edge < 0) count++;
            return count;
        endfunction

        // expected value of a register while the engine is idle
        function bit [31:0] csr_expected(bit [9:0] addr);
            int s = addr[3:0];
            case (addr)
                REG_ID: return ID_VALUE;
                REG_HANDOFF: return handoff_threshold;
                REG_HOT: return hot_threshold;
                REG_WINDOW: return window_size;
                REG_STATUS: return {11'd0, 5'(release_queue.size()), 3'd0, 5'(queued_flush_entries()), 7'd0, 1'b1};
                REG_CONTROL: return {31'd0, write_through};
                default: ;
            endcase
            case (addr[9:4])
                REG_QUOTA[9:4]: return quota[s];
                REG_OCCUPANCY[9:4]: return occupancy[s];
                REG_HITS[9:4]: return write_hits[s];
                REG_MISSES[9:4]: return write_misses[s];
                REG_BYPASSES[9:4]: return bypasses[s];
                default: return 0;
            endcase
        endfunction

        // pseudo-LRU

        function automatic bit [3:0][1:0] lru_order(bit [2:0] plru);
            bit [3:0][1:0] order;
            bit [1:0] first;
            bit [1:0] other;
            first = plru[0] ? (plru[2] ? 2'd3 : 2'd2) : (plru[1] ? 2'd1 : 2'd0);
            other = plru[0] ? (plru[1] ? 2'd1 : 2'd0) : (plru[2] ? 2'd3 : 2'd2);
            order[0] = first;
            order[1] = first ^ 2'd1;
            order[2] = other;
            order[3] = other ^ 2'd1;
            return order;
        endfunction

        function automatic bit [2:0] touch(bit [2:0] plru, int way);
            if (way < 2) begin
                plru[0] = 1'b1;
                plru[1] = (way == 0);
            end else begin
                plru[0] = 1'b0;
                plru[2] = (way == 2);
            end
            return plru;
        endfunction

        // least recently used way among the candidates, clean ones first
        function automatic int pick_clean_first(set_image_t image, bit [3:0] candidates);
            bit [3:0][1:0] order = lru_order(image.state.plru);
            for (int k = 0; k < 4; k++)
                if (candidates[order[k]] && image.ways[order[k]].dirty == 0) return order[k];
            for (int k = 0; k < 4; k++)
                if (candidates[order[k]]) return order[k];
            return -1;
        endfunction

        // way choice of a WRITE miss; clears the handoff counter when it hands a way over
        function automatic int choose_way(ref set_image_t image, input bit [3:0] stream, input bit [7:0] mask,
                                          input bit may_alloc, input bit through);
            bit [3:0] unowned = 0;
            bit [3:0] own = 0;
            if (image.state.hot && image.state.hot_stream == stream) return -1;
            if (mask == 0) return -1;
            if (through) return -1;
            if (may_alloc)
                for (int w = 0; w < 4; w++)
                    if (image.ways[w].valid == 0) return w;
            if (may_alloc && handoff_threshold != 0 && image.state.handoff >= handoff_threshold) begin
                bit [3:0][1:0] order = lru_order(image.state.plru);
                image.state.handoff = 0;
                return order[0];
            end
            for (int w = 0; w < 4; w++) begin
                unowned[w] = image.ways[w].valid != 0 && !image.ways[w].owned;
                own[w] = image.ways[w].owned && image.ways[w].owner == stream;
            end
            if (may_alloc && unowned != 0) return pick_clean_first(image, unowned);
            if (own != 0) return pick_clean_first(image, own);
            return -1;
        endfunction

        // queued flush entries of a page as a request issued at `issue` sees them
        function automatic void page_view(bit [31:0] lpn, longint issue, output int count,
                                          output int handover, output bit [7:0] all_mask,
                                          output bit [7:0] handover_mask, output bit [7:0] flagged_mask,
                                          output bit [15:0] slot);
            count = 0;
            handover = -1;
            all_mask = 0;
            handover_mask = 0;
            flagged_mask = 0;
            slot = 0;
            foreach (flush_queue[i]) begin
                if (flush_queue[i].lpn != lpn) continue;
                if (flush_queue[i].pop_edge >= 0 && flush_queue[i].pop_edge <= issue) continue;
                count++;
                all_mask |= flush_queue[i].mask;
                slot = flush_queue[i].slot;
                if (flush_queue[i].hand_over) begin
                    if (handover >= 0) problems.push_back($sformatf("model: two hand-over entries of page %08h", lpn));
                    handover = i;
                    handover_mask |= flush_queue[i].mask;
                end else begin
                    flagged_mask |= flush_queue[i].mask;
                end
            end
        endfunction

        // a way gives up its slot
        function automatic void free_way(swc_outcome o, way_t old, bit [2:0] bank, bit [7:0] set_index,
                                         longint issue);
            if (old.owned) o.occupancy_delta[old.owner] -= 1;
            if (old.dirty != 0 || old.flushed) begin
                o.push = 1;
                o.pushed.lpn = page_at(bank, set_index, old.tag[20:0]);
                o.pushed.mask = old.dirty;
                o.pushed.slot = old.slot;
                o.pushed.owner = old.owned ? old.owner : 4'd0;
                o.pushed.hand_over = 1;
                o.pushed.push_edge = issue + 3;
                o.pushed.offered_edge = -1;
                o.pushed.pop_edge = -1;
            end else begin
                o.frees_slot = 1;
                o.release_slot = old.slot;
            end
        endfunction

        function automatic swc_outcome evaluate(bit port, request_t req, longint issue, bit may_alloc,
                                                bit through);
            swc_outcome o = new();
            bit [2:0] bank = page_bank(req.lpn);
            bit [7:0] set_index = page_set(req.lpn);
            bit [21:0] tag = page_tag(req.lpn);
            set_image_t image = sets[bank][set_index];
            int hit = -1;
            int count;
            int handover;
            bit [7:0] all_mask;
            bit [7:0] handover_mask;
            bit [7:0] flagged_mask;
            bit [15:0] queue_slot;

            o.response = '0;
            o.response.opcode = req.opcode;
            o.bank = bank;
            o.set_index = set_index;
            o.stream = req.stream;
            o.lpn = req.lpn;
            o.issue_edge = issue;
            o.may_alloc = may_alloc;
            o.write_through = through;
            if (!port_carries(port, req.opcode)) begin
                o.response.status = ST_ERROR;
                return o;
            end
            o.uses_set = 1;
            o.is_write = req.opcode == OP_WRITE;
            for (int w = 0; w < 4; w++)
                if (image.ways[w].tag == tag && image.ways[w].valid != 0) hit = w;
            page_view(req.lpn, issue, count, handover, all_mask, handover_mask, flagged_mask, queue_slot);

            case (req.opcode)
                OP_WRITE: begin
                    int limit = window_size == 0 ? 256 : window_size;
                    image.state.window += 1;
                    if (hit >= 0) begin
                        image.ways[hit].valid |= req.mask;
                        image.ways[hit].dirty |= req.mask;
                        image.state.plru = touch(image.state.plru, hit);
                        o.response.status = ST_HIT;
                        o.response.valid = image.ways[hit].valid;
                        o.response.dirty = image.ways[hit].dirty;
                        o.response.slot = image.ways[hit].slot;
                        o.stat_hit = 1;
                    end else begin
                        int victim;
                        o.stat_miss = 1;
                        if (image.state.handoff != 15) image.state.handoff += 1;
                        if (!image.state.hot && image.state.hot_count != 63) image.state.hot_count += 1;
                        if (!image.state.hot && hot_threshold != 0 && image.state.hot_count >= hot_threshold) begin
                            image.state.hot = 1;
                            image.state.hot_stream = req.stream;
                            o.made_hot = 1;
                            image.state.hot_count = 0;
                            for (int w = 0; w < 4; w++)
                                if (image.ways[w].owned && image.ways[w].owner == req.stream) begin
                                    image.ways[w].owned = 0;
                                    o.occupancy_delta[req.stream] -= 1;
                                end
                        end
                        victim = choose_way(image, req.stream, req.mask, may_alloc, through);
                        if (victim < 0) begin
                            if (handover >= 0) begin
                                o.merge = 1;
                                o.merge_id = flush_queue[handover].id;
                                o.merge_mask = req.mask;
                                o.response.status = ST_QUEUED;
                                o.response.valid = all_mask | req.mask;
                                o.response.dirty = handover_mask | req.mask;
                                o.response.slot = flush_queue[handover].slot;
                                o.response.queued = 1;
                            end else begin
                                o.response.status = ST_BYPASS;
                                o.stat_bypass = 1;
                            end
                        end else begin
                            way_t fresh;
                            if (image.ways[victim].valid != 0) free_way(o, image.ways[victim], bank, set_index, issue);
                            else if (image.ways[victim].owned) o.occupancy_delta[image.ways[victim].owner] -= 1;
                            fresh = '0;
                            fresh.tag = tag;
                            fresh.owner = req.stream;
                            fresh.owned = 1;
                            o.occupancy_delta[req.stream] += 1;
                            if (handover >= 0) begin
                                fresh.slot = flush_queue[handover].slot;
                                fresh.valid = handover_mask | flagged_mask | req.mask;
                                fresh.dirty = handover_mask | req.mask;
                                fresh.flushed = flagged_mask != 0 || count > 1;
                                o.cancel = 1;
                                o.cancel_id = flush_queue[handover].id;
                                o.response.status = ST_RECLAIM;
                            end else begin
                                fresh.slot = req.slot;
                                fresh.valid = req.mask;
                                fresh.dirty = req.mask;
                                o.response.status = ST_ALLOC;
                                o.response.spare_taken = 1;
                            end
                            image.ways[victim] = fresh;
                            image.state.plru = touch(image.state.plru, victim);
                            o.response.valid = fresh.valid;
                            o.response.dirty = fresh.dirty;
                            o.response.slot = fresh.slot;
                        end
                    end
                    if (image.state.window >= limit) begin
                        image.state.window = 0;
                        image.state.handoff = 0;
                        image.state.hot_count = 0;
                        image.state.hot = 0;
                    end
                end

                OP_READ_CHECK: begin
                    if (hit >= 0) begin
                        if (port == PORT_HOST) image.state.plru = touch(image.state.plru, hit);
                        o.response.status = ST_HIT;
                        o.response.valid = image.ways[hit].valid;
                        o.response.dirty = image.ways[hit].dirty;
                        o.response.slot = image.ways[hit].slot;
                    end else if (count > 0) begin
                        o.response.status = ST_QUEUED;
                        o.response.valid = all_mask;
                        o.response.dirty = handover_mask;
                        o.response.slot = queue_slot;
                        o.response.queued = 1;
                    end else begin
                        o.response.status = ST_MISS;
                    end
                end

                OP_FLUSH: begin
                    if (hit >= 0) begin
                        bit [7:0] taken = image.ways[hit].dirty & req.mask;
                        if (taken != 0) begin
                            o.push = 1;
                            o.pushed.lpn = req.lpn;
                            o.pushed.mask = taken;
                            o.pushed.slot = image.ways[hit].slot;
                            o.pushed.owner = image.ways[hit].owned ? image.ways[hit].owner : 4'd0;
                            o.pushed.hand_over = 0;
                            o.pushed.push_edge = issue + 3;
                            o.pushed.offered_edge = -1;
                            o.pushed.pop_edge = -1;
                            image.ways[hit].dirty &= ~taken;
                            image.ways[hit].flushed = 1;
                        end
                        o.response.status = ST_HIT;
                        o.response.valid = image.ways[hit].valid;
                        o.response.dirty = image.ways[hit].dirty;
                        o.response.slot = image.ways[hit].slot;
                    end else begin
                        o.response.status = ST_MISS;
                    end
                end

                OP_INVALIDATE: begin
                    if (count > 0) begin
                        o.response.status = ST_BUSY;
                        if (hit >= 0) begin
                            o.response.valid = image.ways[hit].valid;
                            o.response.dirty = image.ways[hit].dirty;
                            o.response.slot = image.ways[hit].slot;
                        end else begin
                            o.response.valid = all_mask;
                            o.response.dirty = handover_mask;
                            o.response.slot = queue_slot;
                            o.response.queued = 1;
                        end
                    end else if (hit >= 0) begin
                        bit [7:0] clean = req.mask & ~image.ways[hit].dirty;
                        image.ways[hit].valid &= ~clean;
                        image.ways[hit].flushed = 0;
                        o.response.status = ST_HIT;
                        o.response.valid = image.ways[hit].valid;
                        o.response.dirty = image.ways[hit].dirty;
                        o.response.slot = image.ways[hit].slot;
                        if (image.ways[hit].valid == 0) begin
                            free_way(o, image.ways[hit], bank, set_index, issue);
                            image.ways[hit].owned = 0;
                        end
                    end else begin
                        o.response.status = ST_MISS;
                    end
                end

                default: ;
            endcase

            o.image = image;
            return o;
        endfunction

        // occupancy as of the returns up to edge issue-1, plus the stream's WRITEs issued at issue-3 to issue-1
        function automatic int claimed_ways(bit [3:0] stream, longint issue);
            int claimed = occupancy[stream];
            foreach (recent[i]) begin
                if (recent[i].issue_edge >= issue - 3) claimed -= recent[i].occupancy_delta[stream];
                if (recent[i].issue_edge >= issue - 3 && recent[i].issue_edge <= issue - 1 &&
                    recent[i].is_write && recent[i].stream == stream)
                    claimed += 1;
            end
            return claimed;
        endfunction

        function automatic int find_flush(int unsigned id);
            foreach (flush_queue[i]) if (flush_queue[i].id == id) return i;
            return -1;
        endfunction

        function void commit(swc_outcome o);
            if (!o.uses_set) return;
            sets[o.bank][o.set_index] = o.image;
            if (o.cancel) begin
                int i = find_flush(o.cancel_id);
                if (i < 0 || flush_queue[i].offered_edge >= 0)
                    problems.push_back($sformatf("hand-over entry of page %08h taken back after it was offered",
                                                 i < 0 ? 0 : flush_queue[i].lpn));
                if (i >= 0) flush_queue.delete(i);
            end
            if (o.merge) begin
                int i = find_flush(o.merge_id);
                if (i < 0 || flush_queue[i].offered_edge >= 0)
                    problems.push_back($sformatf("hand-over entry of page %08h merged into after it was offered",
                                                 i < 0 ? 0 : flush_queue[i].lpn));
                if (i >= 0) flush_queue[i].mask |= o.merge_mask;
            end
            if (o.push) begin
                o.pushed.id = next_id++;
                flush_queue.push_back(o.pushed);
            end
            if (o.frees_slot) begin
                release_entry_t entry;
                entry.id = next_id++;
                entry.slot = o.release_slot;
                entry.push_edge = o.issue_edge + 3;
                entry.offered_edge = -1;
                release_queue.push_back(entry);
            end
            for (int s = 0; s < NUM_STREAMS; s++) begin
                occupancy[s] += o.occupancy_delta[s];
                if (o.occupancy_delta[s] > 0 && occupancy[s] > quota[s] && o.issue_edge > quota_until[s])
                    problems.push_back($sformatf("stream %0d owns %0d ways against a quota of %0d", s,
                                                 occupancy[s], quota[s]));
            end
            if (o.stat_hit) write_hits[o.stream] += 1;
            if (o.stat_miss) write_misses[o.stream] += 1;
            if (o.stat_bypass) bypasses[o.stream] += 1;
            recent.push_back(o);
        endfunction

        // a request pins the entries of its page from issue until 3 cycles after its return
        function void check_pins(bit [31:0] lpn, longint issue);
            foreach (flush_queue[i]) begin
                if (flush_queue[i].lpn != lpn || flush_queue[i].offered_edge < 0) continue;
                if (flush_queue[i].pop_edge >= 0 && flush_queue[i].pop_edge <= issue) continue;
                if (flush_queue[i].offered_edge < issue + 8)
                    problems.push_back($sformatf(
                        "flush entry of page %08h offered at edge %0d while a request of the page issued at %0d",
                        lpn, flush_queue[i].offered_edge, issue));
            end
        endfunction

        function automatic bit response_matches(swc_outcome o, bit [63:0] seen, output bit [63:0] matched);
            matched = response_word(o.response);
            if (seen == matched) return 1;
            foreach (o.alternates[i])
                if (seen == response_word(o.alternates[i])) begin
                    matched = seen;
                    return 1;
                end
            return 0;
        endfunction

        // Applies one request at its issue edge and says whether the seen
        // response is one the engine may give; `expected` holds the model's answer.
        // A WRITE issued while a quota or CONTROL write is landing may see
        // either value of it, so each such combination is tried and the one
        // that gives the seen response is committed.
        function bit process(bit port, bit [63:0] word, longint issue, bit [63:0] seen, output bit [63:0] expected);
            request_t req = decode_request(word);
            swc_outcome chosen;
            swc_outcome other;
            bit allow[$];
            bit through[$];
            bit matched;
            bit in_window;
            int claimed;
            bit [63:0] candidate_word;

            while (recent.size() > 0 && recent[0].issue_edge < issue - 8) void'(recent.pop_front());
            for (int i = flush_queue.size() - 1; i >= 0; i--)
                if (flush_queue[i].pop_edge >= 0 && flush_queue[i].pop_edge < issue - 8) flush_queue.delete(i);

            if (port_carries(port, req.opcode)) check_pins(req.lpn, issue);
            claimed = claimed_ways(req.stream, issue);
            allow.push_back(claimed < (issue < quota_from[req.stream] ? quota_before[req.stream] : quota[req.stream]));
            if (req.opcode == OP_WRITE && issue >= quota_from[req.stream] && issue <= quota_until[req.stream] &&
                (claimed < quota_before[req.stream]) != allow[0])
                allow.push_back(!allow[0]);
            through.push_back(issue < control_from ? write_through_before : write_through);
            in_window = issue >= control_from && issue <= control_until;
            if (req.opcode == OP_WRITE && in_window && write_through_before != write_through)
                through.push_back(!through[0]);

            chosen = evaluate(port, req, issue, allow[0], through[0]);
            matched = response_matches(chosen, seen, expected);
            foreach (through[t])
                foreach (allow[a]) begin
                    swc_outcome candidate;
                    if (matched) break;
                    if (t == 0 && a == 0) continue;
                    candidate = evaluate(port, req, issue, allow[a], through[t]);
                    if (response_matches(candidate, seen, candidate_word)) begin
                        chosen = candidate;
                        expected = candidate_word;
                        matched = 1;
                    end
                end

            if (req.opcode == OP_WRITE && port_carries(port, req.opcode)) begin
                if (in_window) begin
                    window_writes++;
                    if (chosen.stat_miss) window_misses++;
                    if (through.size() > 1) begin
                        other = evaluate(port, req, issue, chosen.may_alloc, !chosen.write_through);
                        if (matched && response_word(other.response) != response_word(chosen.response))
                            window_saw[chosen.write_through]++;
                    end
                end else begin
                    write_status[chosen.write_through][seen[2:0]]++;
                    if (chosen.write_through && seen[2:0] inside {ST_ALLOC, ST_RECLAIM})
                        problems.push_back($sformatf("WRITE of page %08h issued at %0d answered %s in write-through mode",
                                                     req.lpn, issue, status_name(seen[2:0])));
                end
                if (chosen.made_hot) hot_made[chosen.write_through]++;
            end
            commit(chosen);
            return matched;
        endfunction

        // flush port: the offered entry must be the oldest still queued, and
        // entries pushed at one edge may leave in either order
        function bit flush_offer(longint when, bit [63:0] seen, output int unsigned id, output string expected);
            longint first_edge = -1;
            expected = "nothing queued";
            foreach (flush_queue[i]) begin
                if (flush_queue[i].pop_edge >= 0) continue;
                if (first_edge < 0) begin
                    first_edge = flush_queue[i].push_edge;
                    expected = describe_flush(flush_word(flush_queue[i]));
                end else if (flush_queue[i].push_edge != first_edge) begin
                    break;
                end
                if (flush_word(flush_queue[i]) == seen) begin
                    if (when < flush_queue[i].push_edge + 8)
                        problems.push_back($sformatf("flush entry pushed at edge %0d offered at %0d",
                                                     flush_queue[i].push_edge, when));
                    foreach (recent[r])
                        if (recent[r].uses_set && recent[r].lpn == seen[31:0] && when < recent[r].issue_edge + 8)
                            problems.push_back($sformatf(
                                "flush entry of page %08h offered at edge %0d, pinned by a request issued at %0d",
                                seen[31:0], when, recent[r].issue_edge));
                    flush_queue[i].offered_edge = when;
                    id = flush_queue[i].id;
                    return 1;
                end
            end
            return 0;
        endfunction

        function bit flush_pop(int unsigned id, longint when, output flush_entry_t entry);
            int i = find_flush(id);
            if (i < 0) return 0;
            flush_queue[i].pop_edge = when;
            entry = flush_queue[i];
            return 1;
        endfunction

        function bit release_offer(longint when, bit [15:0] slot, output int unsigned id, output string expected);
            longint first_edge = -1;
            expected = "nothing queued";
            foreach (release_queue[i]) begin
                if (first_edge < 0) begin
                    first_edge = release_queue[i].push_edge;
                    expected = $sformatf("slot %0d", release_queue[i].slot);
                end else if (release_queue[i].push_edge != first_edge) begin
                    break;
                end
                if (release_queue[i].slot == slot) begin
                    if (when < release_queue[i].push_edge + 5)
                        problems.push_back($sformatf("release pushed at edge %0d offered at %0d",
                                                     release_queue[i].push_edge, when));
                    release_queue[i].offered_edge = when;
                    id = release_queue[i].id;
                    return 1;
                end
            end
            return 0;
        endfunction

        function void release_pop(int unsigned id);
            foreach (release_queue[i])
                if (release_queue[i].id == id) begin
                    release_queue.delete(i);
                    return;
                end
        endfunction

        // a queued flush entry that still names the slot
        function bit slot_in_flush_queue(bit [15:0] slot);
            foreach (flush_queue[i])
                if (flush_queue[i].pop_edge < 0 && flush_queue[i].slot == slot) return 1;
            return 0;
        endfunction

    endclass

endpackage
