// Flush queue of 24 entries, sent in push order. The order is kept by an age
// matrix, so an entry that is cancelled simply drops out of it. A request
// reserves a free entry at issue and its bank pushes into that entry at return,
// or the reservation just ends there. At issue every entry is compared with the
// page of each port, which gives the bank its view of the queue and pins the
// page's entries. The oldest entry moves to the output register once it is seven
// cycles old and unpinned. Once it is the oldest and seven cycles old, requests of
// its page wait at issue, so its pins run out and it reaches the port.
module swc_flush_queue (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic [1:0][31:0]         lpn,
    input  logic [1:0][2:0]          bank,
    input  logic [1:0][7:0]          set,
    input  logic [1:0][20:0]         tag,
    input  logic [1:0]               grant,
    output logic [1:0]               hold,
    output logic [1:0]               ho_valid,
    output logic [1:0][4:0]          ho_index,
    output logic [1:0][15:0]         ho_slot,
    output logic [1:0][7:0]          ho_mask,
    output logic [1:0]               fc_valid,
    output logic [1:0][7:0]          fc_mask,
    output logic [1:0][4:0]          reserve_index,
    output logic                     room_one,
    output logic                     room_two,
    input  swc_pkg::bank_rsp_t [1:0] returned,
    input  logic [1:0][2:0]          returned_bank,
    output logic                     flush_valid,
    input  logic                     flush_ready,
    output logic [63:0]              flush_data,
    output logic [4:0]               queued
);

    import swc_pkg::*;

    localparam int DEPTH = QUEUE_DEPTH;
    localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

    // A response may name an entry's slot, and the port must not show that slot
    // until four cycles after the response. So a pin lasts six cycles, not just
    // the three in flight, and an entry waits seven cycles after its push, not
    // four, for the requests issued up to the push edge, which learn of it from
    // their bank's record and never pin it.
    localparam int PIN_CYCLES = 6;
    localparam logic [2:0] AGE_READY = 3'd6;

    typedef struct packed {
        logic        hand_over;
        logic [3:0]  owner;
        logic [15:0] slot;
        logic [20:0] tag;
        logic [7:0]  set;
        logic [2:0]  bank;
    } entry_t;

    // position of the pair i < j in the age matrix
    function automatic int pair(input int i, input int j);
        return i * (2 * DEPTH - i - 1) / 2 + (j - i - 1);
    endfunction

    logic [DEPTH-1:0]            valid;
    logic [DEPTH-1:0]            reserved;
    entry_t [DEPTH-1:0]          entry;
    logic [DEPTH-1:0][7:0]       entry_mask;
    logic [DEPTH-1:0][2:0]       age;
    logic [DEPTH-1:0][PIN_CYCLES-1:0] pin;
    logic [PAIRS-1:0]            older;
    logic [DEPTH-1:0][1:0]       push_here;
    logic [DEPTH-1:0]            push;
    logic [DEPTH-1:0]            reservation_end;
    logic [DEPTH-1:0]            cancel;
    logic [DEPTH-1:0]            merge;
    logic [DEPTH-1:0][7:0]       merge_mask;
    logic [1:0][DEPTH-1:0]       match;
    logic [DEPTH-1:0]            pin_next;
    logic [DEPTH-1:0]            head;
    logic [DEPTH-1:0]            head_ready;
    logic [DEPTH-1:0]            movable;
    logic                        move_ready;
    logic                        move;
    logic [DEPTH-1:0]            free;
    logic [DEPTH-1:0]            low_onehot;
    logic [DEPTH-1:0]            high_onehot;
    logic [DEPTH-1:0]            gated_clk;
    logic [1:0]                  out_match;
    entry_t                      head_entry;
    logic [7:0]                  head_mask;
    logic [31:0]                 head_lpn;
    logic                        out_valid;
    logic [60:0]                 out_word;
    entry_t [1:0]                pushed;

    // pushed entries, the bank taken from the lane that returned
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            pushed[p].hand_over = returned[p].flush_hand_over;
            pushed[p].owner = returned[p].flush_owner;
            pushed[p].slot = returned[p].flush_slot;
            pushed[p].tag = returned[p].flush_tag[20:0];
            pushed[p].set = returned[p].flush_set;
            pushed[p].bank = returned_bank[p];
        end
    end

    // return side decode
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            reservation_end[i] = 1'b0;
            cancel[i] = 1'b0;
            merge[i] = 1'b0;
            merge_mask[i] = '0;
            for (int p = 0; p < 2; p++) begin
                push_here[i][p] = returned[p].valid && returned[p].flush_push && (returned[p].flush_index == QUEUE_INDEX_BITS'(i));
                if (returned[p].valid && (returned[p].flush_index == QUEUE_INDEX_BITS'(i))) begin
                    reservation_end[i] = 1'b1;
                end
                if (returned[p].valid && (returned[p].flush_target == QUEUE_INDEX_BITS'(i))) begin
                    cancel[i] = cancel[i] || returned[p].flush_cancel;
                    merge[i] = merge[i] || returned[p].flush_merge;
                    merge_mask[i] = merge_mask[i] | (returned[p].flush_merge_mask & {8{returned[p].flush_merge}});
                end
            end
            push[i] = push_here[i][0] || push_here[i][1];
        end
    end

    // page match at issue
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            for (int i = 0; i < DEPTH; i++) begin
                match[p][i] = valid[i] && (entry[i].bank == bank[p]) && (entry[i].set == set[p]) && (entry[i].tag == tag[p]);
            end
        end
    end

    // queue view for the bank
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            ho_valid[p] = 1'b0;
            ho_index[p] = '0;
            ho_slot[p] = '0;
            ho_mask[p] = '0;
            fc_valid[p] = 1'b0;
            fc_mask[p] = '0;
            for (int i = 0; i < DEPTH; i++) begin
                if (match[p][i] && entry[i].hand_over) begin
                    ho_valid[p] = 1'b1;
                    ho_index[p] = ho_index[p] | QUEUE_INDEX_BITS'(i);
                    ho_slot[p] = ho_slot[p] | entry[i].slot;
                    ho_mask[p] = ho_mask[p] | entry_mask[i];
                end
                if (match[p][i] && !entry[i].hand_over) begin
                    fc_valid[p] = 1'b1;
                    fc_mask[p] = fc_mask[p] | entry_mask[i];
                end
            end
        end
    end

    // oldest entry
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            head[i] = valid[i];
            for (int j = 0; j < DEPTH; j++) begin
                if (j < i) begin
                    head[i] = head[i] && !(valid[j] && older[pair(j, i)]);
                end else if (j > i) begin
                    head[i] = head[i] && !(valid[j] && !older[pair(i, j)]);
                end
            end
            head_ready[i] = head[i] && (age[i] == AGE_READY);
            movable[i] = head_ready[i] && (pin[i] == '0);
        end
    end

    assign move_ready = !out_valid || flush_ready;
    assign move = (|movable) && move_ready;

    // A request waits while its page is offered, and while its entry is the
    // oldest, seven cycles old and the port can take it, pinned or not: a request
    // that went on would pin the entry again, and requests of the page that came
    // no more than six cycles apart would keep it from the port for ever. The
    // match is ready early, so flush_ready meets it in the last gate only.
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            out_match[p] = out_valid && (out_word[31:0] == lpn[p]);
            hold[p] = ((|(match[p] & head_ready)) && move_ready) || out_match[p];
        end
    end

    // reservations, port 0 from the bottom and port 1 from the top
    assign free = ~valid & ~reserved;

    always_comb begin
        low_onehot = '0;
        reserve_index[0] = '0;
        for (int i = DEPTH - 1; i >= 0; i--) begin
            if (free[i]) begin
                low_onehot = '0;
                low_onehot[i] = 1'b1;
                reserve_index[0] = QUEUE_INDEX_BITS'(i);
            end
        end
        high_onehot = '0;
        reserve_index[1] = '0;
        for (int i = 0; i < DEPTH; i++) begin
            if (free[i]) begin
                high_onehot = '0;
                high_onehot[i] = 1'b1;
                reserve_index[1] = QUEUE_INDEX_BITS'(i);
            end
        end
    end

    assign room_one = |free;
    assign room_two = |(free & ~low_onehot);

    // entry control
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            pin_next[i] = (match[0][i] && grant[0]) || (match[1][i] && grant[1]);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= '0;
            reserved <= '0;
        end else begin
            for (int i = 0; i < DEPTH; i++) begin
                if (push[i]) begin
                    valid[i] <= 1'b1;
                end else if (cancel[i] || (movable[i] && move)) begin
                    valid[i] <= 1'b0;
                end
                if ((grant[0] && low_onehot[i]) || (grant[1] && high_onehot[i])) begin
                    reserved[i] <= 1'b1;
                end else if (reservation_end[i]) begin
                    reserved[i] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            pin[i] <= {pin[i][PIN_CYCLES-2:0], pin_next[i]};
            if (push[i]) begin
                age[i] <= '0;
            end else if (age[i] != AGE_READY) begin
                age[i] <= age[i] + 3'd1;
            end
        end
    end

    // push order
    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            for (int j = i + 1; j < DEPTH; j++) begin
                if (push[i] && push[j]) begin
                    older[pair(i, j)] <= push_here[i][0];
                end else if (push[j]) begin
                    older[pair(i, j)] <= 1'b1;
                end else if (push[i]) begin
                    older[pair(i, j)] <= 1'b0;
                end
            end
        end
    end

    // Entry contents. A reserved entry is clocked in every cycle until its
    // return, which keeps the gate enable on a flop. Such an entry holds
    // nothing before the push, so loading the lanes meanwhile does no harm.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        swc_clock_gate u_gate (
            .clk         (clk),
            .enable      (reserved[i] || rst),
            .test_enable (scan_en),
            .gated_clk   (gated_clk[i])
        );

        entry_t stored;

        always_ff @(posedge gated_clk[i]) begin
            if (push_here[i][1]) begin
                stored <= pushed[1];
            end else begin
                stored <= pushed[0];
            end
        end

        assign entry[i] = stored;
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (push_here[i][1]) begin
                entry_mask[i] <= returned[1].flush_mask;
            end else if (push_here[i][0]) begin
                entry_mask[i] <= returned[0].flush_mask;
            end else if (merge[i]) begin
                entry_mask[i] <= entry_mask[i] | merge_mask[i];
            end
        end
    end

    // output register, page number rebuilt on the way
    always_comb begin
        head_entry = '0;
        head_mask = '0;
        for (int i = 0; i < DEPTH; i++) begin
            head_entry = head_entry | (entry[i] & {$bits(entry_t){head[i]}});
            head_mask = head_mask | (entry_mask[i] & {8{head[i]}});
        end
    end

    swc_unhash u_unhash (
        .bank (head_entry.bank),
        .set  (head_entry.set),
        .tag  (head_entry.tag),
        .lpn  (head_lpn)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (move) begin
            out_valid <= 1'b1;
        end else if (flush_ready) begin
            out_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (move) begin
            out_word <= {head_entry.hand_over, head_entry.owner, head_entry.slot, head_mask, head_lpn};
        end
    end

    // gated by the reset pin and by the reset synchronizer, as the ports are
    assign flush_valid = out_valid && rst_n && !rst;
    assign flush_data = {3'd0, out_word};

    // entries held, the offered one included
    always_comb begin
        queued = 5'(out_valid);
        for (int i = 0; i < DEPTH; i++) begin
            queued = queued + 5'(valid[i]);
        end
    end

endmodule
