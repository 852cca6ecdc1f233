// Lookup of one request in one set image, all in one cycle. The tag is compared
// against the four ways, the way that a WRITE miss takes is picked by the
// replacement steps, and the unit builds the new image together with the
// response, the queue changes and the occupancy events. The request side comes
// in registered and already corrected, so only the image arrives late and the
// per-way work runs beside the tag compare.
module swc_victim
    import swc_pkg::*;
(
    input  logic         hot_enable,
    input  logic [5:0]   hot_last,
    input  logic         handoff_enable,
    input  logic [3:0]   handoff_last,
    input  logic [7:0]   window_last,
    input  logic         write_through,
    input  bank_req_t    request,
    input  set_image_t   image,
    output set_image_t   next_image,
    output bank_rsp_t    result
);

    // first candidate in LRU order
    function automatic logic [3:0] first_in_order(input logic [3:0] candidates, input logic [2:0] plru);
        logic [1:0] order [4];
        logic [3:0] pick;
        order[0] = {plru[0], plru[0] ? plru[2] : plru[1]};
        order[1] = order[0] ^ 2'b01;
        order[2] = {~plru[0], plru[0] ? plru[1] : plru[2]};
        order[3] = order[2] ^ 2'b01;
        pick = '0;
        for (int i = 3; i >= 0; i--) begin
            if (candidates[order[i]]) begin
                pick = 4'b0001 << order[i];
            end
        end
        return pick;
    endfunction

    // lowest candidate
    function automatic logic [3:0] lowest_first(input logic [3:0] candidates);
        return candidates & (~candidates + 4'd1);
    endfunction

    // operation decode
    logic is_write;
    logic is_read_check;
    logic is_flush;
    logic is_invalidate;
    logic touch_allowed;

    assign is_write = request.valid && request.op == OP_WRITE;
    assign is_read_check = request.valid && request.op == OP_READ_CHECK;
    assign is_flush = request.valid && request.op == OP_FLUSH;
    assign is_invalidate = request.valid && request.op == OP_INVALIDATE;
    assign touch_allowed = is_write || (is_read_check && request.port == PORT_HOST);

    // queue view of the page
    logic       in_queue;
    logic       invalidate_busy;
    logic [7:0] queue_valid;
    logic [7:0] queue_dirty;
    logic [15:0] queue_slot;

    assign in_queue = request.ho_valid || request.fc_valid;
    assign invalidate_busy = is_invalidate && in_queue;
    assign queue_dirty = request.ho_valid ? request.ho_mask : 8'd0;
    assign queue_valid = queue_dirty | (request.fc_valid ? request.fc_mask : 8'd0);
    assign queue_slot = request.ho_valid ? request.ho_slot : 16'd0;

    // way flags and tag compare
    logic [3:0] occupied;
    logic [3:0] hit_way;
    logic [3:0] clean;
    logic [3:0] owned_by_stream;
    logic [3:0] unowned;
    logic       hit;

    always_comb begin
        for (int w = 0; w < NUM_WAYS; w++) begin
            occupied[w] = |image.ways[w].valid;
            hit_way[w] = occupied[w] && image.ways[w].tag == request.tag;
            clean[w] = ~|image.ways[w].dirty;
            owned_by_stream[w] = image.ways[w].owned && image.ways[w].owner == request.stream;
            unowned[w] = occupied[w] && !image.ways[w].owned;
        end
    end

    assign hit = |hit_way;

    // counters after a miss
    set_state_t state;
    logic [3:0] handoff_after_miss;
    logic [5:0] hot_count_after_miss;
    logic       miss_makes_hot;
    logic       handoff_due;
    logic       window_end;

    // The thresholds come in less one, so that the stored counts are compared
    // directly, which keeps the increments off the decision path.
    assign state = image.state;
    assign handoff_after_miss = (state.handoff == 4'd15) ? state.handoff : state.handoff + 4'd1;
    assign hot_count_after_miss = (state.hot || state.hot_count == 6'd63) ? state.hot_count : state.hot_count + 6'd1;
    assign miss_makes_hot = !state.hot && hot_enable && state.hot_count >= hot_last;
    assign handoff_due = handoff_enable && state.handoff >= handoff_last;
    assign window_end = is_write && state.window >= window_last;

    // way for a write miss
    logic [3:0] lru_way;
    logic [3:0] free_choice;
    logic [3:0] unowned_choice;
    logic [3:0] own_choice;
    logic [3:0] own_candidates;
    logic [3:0] miss_choice;
    logic       miss_hot_for_stream;
    logic       handoff_choice;

    assign lru_way = first_in_order(4'b1111, state.plru);
    assign free_choice = lowest_first(~occupied);
    assign unowned_choice = first_in_order(|(unowned & clean) ? (unowned & clean) : unowned, state.plru);
    assign own_candidates = occupied & owned_by_stream;
    assign own_choice = first_in_order(|(own_candidates & clean) ? (own_candidates & clean) : own_candidates, state.plru);
    assign miss_hot_for_stream = miss_makes_hot || (state.hot && state.hot_stream == request.stream);

    // An empty mask would leave the way taken with no valid sector, and
    // its slot would never come back, so such a miss takes no way. In
    // write-through mode no miss takes a way.

    always_comb begin
        handoff_choice = 1'b0;
        if (miss_hot_for_stream || write_through || ~|request.mask) begin
            miss_choice = 4'd0;
        end else if (request.may_alloc && !(&occupied)) begin
            miss_choice = free_choice;
        end else if (request.may_alloc && handoff_due) begin
            miss_choice = lru_way;
            handoff_choice = 1'b1;
        end else if (request.may_alloc && |unowned) begin
            miss_choice = unowned_choice;
        end else begin
            miss_choice = own_choice;
        end
    end

    // outcome
    logic       write_miss;
    logic       take;
    logic       reclaim;
    logic       becomes_hot;
    logic [3:0] chosen_way;

    assign write_miss = is_write && !hit;
    assign take = write_miss && |miss_choice;
    assign reclaim = request.ho_valid;
    assign becomes_hot = write_miss && miss_makes_hot;
    assign chosen_way = take ? miss_choice : 4'd0;

    // ways after the operation
    way_t fill;
    way_t [3:0] updated;
    logic [3:0] emptied;

    always_comb begin
        fill = '0;
        fill.tag = request.tag;
        fill.valid = reclaim ? (queue_valid | request.mask) : request.mask;
        fill.dirty = reclaim ? (request.ho_mask | request.mask) : request.mask;
        fill.slot = reclaim ? request.ho_slot : request.spare_slot;
        fill.owner = request.stream;
        fill.owned = 1'b1;
        fill.flushed = reclaim && request.fc_valid;
    end

    always_comb begin
        for (int w = 0; w < NUM_WAYS; w++) begin
            updated[w] = image.ways[w];
            emptied[w] = 1'b0;

            if (is_write) begin
                updated[w].valid = image.ways[w].valid | request.mask;
                updated[w].dirty = image.ways[w].dirty | request.mask;
            end

            if (is_flush) begin
                updated[w].dirty = image.ways[w].dirty & ~request.mask;
                updated[w].flushed = image.ways[w].flushed || |(image.ways[w].dirty & request.mask);
            end

            if (is_invalidate && !invalidate_busy) begin
                updated[w].valid = image.ways[w].valid & ~(request.mask & ~image.ways[w].dirty);
                updated[w].flushed = 1'b0;
                emptied[w] = ~|updated[w].valid;
                if (emptied[w]) begin
                    updated[w].owned = 1'b0;
                end
            end
        end
    end

    always_comb begin
        for (int w = 0; w < NUM_WAYS; w++) begin
            next_image.ways[w] = image.ways[w];
            if (hit_way[w]) begin
                next_image.ways[w] = updated[w];
            end else if (chosen_way[w]) begin
                next_image.ways[w] = fill;
            end else if (becomes_hot && owned_by_stream[w]) begin
                next_image.ways[w].owned = 1'b0;
            end
        end
    end

    // hit and evicted ways
    way_t hit_entry;
    way_t hit_before;
    way_t victim;
    logic victim_occupied;
    logic victim_keeps_slot;

    always_comb begin
        hit_entry = '0;
        hit_before = '0;
        victim = '0;
        for (int w = 0; w < NUM_WAYS; w++) begin
            if (hit_way[w]) begin
                hit_entry = hit_entry | updated[w];
                hit_before = hit_before | image.ways[w];
            end
            if (miss_choice[w]) begin
                victim = victim | image.ways[w];
            end
        end
    end

    assign victim_occupied = |victim.valid;
    assign victim_keeps_slot = |victim.dirty || victim.flushed;

    // new replacement state
    logic [3:0] touched;
    logic       touch;

    assign touched = hit ? hit_way : chosen_way;
    assign touch = touch_allowed && |touched;

    always_comb begin
        next_image.state = state;

        if (touch) begin
            next_image.state.plru[0] = touched[0] || touched[1];
            if (touched[0] || touched[1]) begin
                next_image.state.plru[1] = touched[0];
            end else begin
                next_image.state.plru[2] = touched[2];
            end
        end

        if (write_miss) begin
            next_image.state.handoff = (take && handoff_choice) ? 4'd0 : handoff_after_miss;
            next_image.state.hot_count = miss_makes_hot ? 6'd0 : hot_count_after_miss;
        end

        if (becomes_hot) begin
            next_image.state.hot = 1'b1;
            next_image.state.hot_stream = request.stream;
        end

        if (is_write) begin
            next_image.state.window = state.window + 8'd1;
        end

        if (window_end) begin
            next_image.state.handoff = 4'd0;
            next_image.state.hot_count = 6'd0;
            next_image.state.window = 8'd0;
            next_image.state.hot = 1'b0;
        end
    end

    // response status
    logic [2:0] status;
    logic       from_queue;

    always_comb begin
        status = ST_MISS;
        from_queue = 1'b0;
        if (invalidate_busy) begin
            status = ST_BUSY;
            from_queue = !hit;
        end else if (hit) begin
            status = ST_HIT;
        end else if (is_write) begin
            if (take) begin
                status = reclaim ? ST_RECLAIM : ST_ALLOC;
            end else if (reclaim) begin
                status = ST_QUEUED;
                from_queue = 1'b1;
            end else begin
                status = ST_BYPASS;
            end
        end else if (is_read_check && in_queue) begin
            status = ST_QUEUED;
            from_queue = 1'b1;
        end
    end

    // page masks and slot
    logic [7:0] write_extra;

    assign write_extra = is_write ? request.mask : 8'd0;

    always_comb begin
        result = '0;
        result.valid = request.valid;
        result.port = request.port;
        result.op = request.op;
        result.stream = request.stream;
        result.status = status;
        result.flush_index = request.flush_index;
        result.flush_set = request.set;

        if (hit) begin
            result.valid_mask = hit_entry.valid;
            result.dirty_mask = hit_entry.dirty;
            result.slot = hit_entry.slot;
        end else if (take) begin
            result.valid_mask = fill.valid;
            result.dirty_mask = fill.dirty;
            result.slot = fill.slot;
        end else if (from_queue) begin
            result.valid_mask = queue_valid | write_extra;
            result.dirty_mask = queue_dirty | write_extra;
            result.slot = queue_slot;
        end
        result.queued = from_queue;
        result.spare_taken = take && !reclaim;

        // flush queue push
        if (is_flush) begin
            result.flush_push = hit && |(hit_before.dirty & request.mask);
            result.flush_tag = request.tag;
            result.flush_mask = hit_before.dirty & request.mask;
            result.flush_slot = hit_before.slot;
            result.flush_owner = hit_before.owned ? hit_before.owner : 4'd0;
            result.flush_hand_over = 1'b0;
        end else begin
            result.flush_push = take && victim_occupied && victim_keeps_slot;
            result.flush_tag = victim.tag;
            result.flush_mask = victim.dirty;
            result.flush_slot = victim.slot;
            result.flush_owner = victim.owned ? victim.owner : 4'd0;
            result.flush_hand_over = 1'b1;
        end

        // hand-over entry cancel or merge
        result.flush_cancel = take && reclaim;
        result.flush_merge = write_miss && !take && reclaim;
        result.flush_target = request.ho_index;
        result.flush_merge_mask = request.mask;

        // slot release
        if (is_invalidate) begin
            result.release_push = hit && |(hit_way & emptied);
            result.release_slot = hit_before.slot;
        end else begin
            result.release_push = take && victim_occupied && !victim_keeps_slot;
            result.release_slot = victim.slot;
        end

        // stream accounting
        result.occ_inc = take && !(victim.owned && victim.owner == request.stream);
        result.occ_inc_stream = request.stream;
        if (is_invalidate) begin
            result.occ_dec = hit && |(hit_way & emptied) && hit_before.owned;
            result.occ_dec_stream = hit_before.owner;
        end else begin
            result.occ_dec = take && victim.owned && victim.owner != request.stream;
            result.occ_dec_stream = victim.owner;
        end
        if (becomes_hot) begin
            result.occ_hot_drop = 3'(owned_by_stream[0]) + 3'(owned_by_stream[1]) + 3'(owned_by_stream[2]) + 3'(owned_by_stream[3]);
        end

        result.stat_hit = is_write && hit;
        result.stat_miss = write_miss;
        result.stat_bypass = write_miss && !take && !reclaim;
    end

endmodule
