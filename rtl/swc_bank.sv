// One bank pipeline. In the bank-entry cycle the request's set is matched against
// the sets in flight, and the bank either reads the SRAMs or picks the newest image from the
// lookup result or the write-back buffer, and in the lookup cycle swc_victim
// turns that image into the response and the new image. The buffer holds four
// set images coalesced by set and writes the oldest one back whenever the SRAM
// port is not reading. After reset the bank first writes every set invalid.

// BANK_ID only tells the instances apart in the netlist and the layout.
/* verilator lint_off UNUSEDPARAM */
module swc_bank #(parameter int BANK_ID = 0) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,
    input  swc_pkg::repl_config_t cfg,
    input  swc_pkg::bank_req_t    req,
    output logic                  ready,
    output swc_pkg::bank_rsp_t    rsp,
    output logic                  sweep_done
);
/* verilator lint_on UNUSEDPARAM */

    import swc_pkg::*;

    localparam int ENTRIES = 4;

    // flush queue view of one page
    typedef struct packed {
        logic        ho_valid;
        logic [4:0]  ho_index;
        logic [15:0] ho_slot;
        logic [7:0]  ho_mask;
        logic        fc_valid;
        logic [7:0]  fc_mask;
    } queue_view_t;

    // flush queue changes of one lookup
    typedef struct packed {
        logic        push;
        logic        hand_over;
        logic [7:0]  set;
        logic [21:0] tag;
        logic [7:0]  mask;
        logic [15:0] slot;
        logic [4:0]  index;
        logic        cancel;
        logic        merge;
        logic [4:0]  target;
        logic [7:0]  merge_mask;
    } queue_change_t;

    // One recorded lookup applied to a page's view. A lookup's push and its
    // cancel or merge never concern the same page, so they are tested side by side
    // rather than one after the other.
    function automatic queue_view_t apply_change(
        input queue_view_t   view,
        input queue_change_t change,
        input logic [7:0]    set,
        input logic [21:0]   tag
    );
        queue_view_t next;
        logic        same_entry;
        logic        same_page;

        next = view;
        same_entry = view.ho_valid && change.target == view.ho_index;
        same_page = change.push && change.set == set && change.tag == tag;

        if (change.cancel && same_entry) begin
            next.ho_valid = 1'b0;
        end

        if (change.merge && same_entry) begin
            next.ho_mask = view.ho_mask | change.merge_mask;
        end

        if (same_page && change.hand_over) begin
            next.ho_valid = 1'b1;
            next.ho_index = change.index;
            next.ho_slot = change.slot;
            next.ho_mask = change.mask;
        end

        if (same_page && !change.hand_over) begin
            next.fc_valid = 1'b1;
            next.fc_mask = view.fc_mask | change.mask;
        end

        return next;
    endfunction

    function automatic bank_req_t with_view(input bank_req_t request, input queue_view_t view);
        bank_req_t next;
        next = request;
        next.ho_valid = view.ho_valid;
        next.ho_index = view.ho_index;
        next.ho_slot = view.ho_slot;
        next.ho_mask = view.ho_mask;
        next.fc_valid = view.fc_valid;
        next.fc_mask = view.fc_mask;
        return next;
    endfunction

    // pipeline registers
    bank_req_t          lookup_q;
    logic [ENTRIES-1:0] lookup_entry_q;
    logic               lookup_from_memory_q;
    set_image_t         forward_image_q;
    queue_change_t      record_q;
    logic               ready_q;

    // write-back buffer
    logic [ENTRIES-1:0] buffer_valid_q;
    logic [ENTRIES-1:0] buffer_dirty_q;
    logic [7:0]         buffer_set_q [ENTRIES];
    set_image_t         buffer_image [ENTRIES];
    logic [ENTRIES-1:0] older_q [ENTRIES];

    // reset sweep
    logic [7:0]         sweep_index_q;
    logic               sweep_done_q;

    // lookup results
    set_image_t         next_image;
    bank_rsp_t          result;

    // set match in flight
    logic [ENTRIES-1:0] entry_match;
    logic [ENTRIES-1:0] free_entry;
    logic [ENTRIES-1:0] target_entry;
    logic               chained;
    logic               need_read;

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            entry_match[e] = buffer_valid_q[e] && buffer_set_q[e] == req.set;
        end
    end

    // The newest image of the set in lookup is the victim's output, which is
    // not in the buffer until the coming edge.
    assign free_entry = ~buffer_valid_q & (buffer_valid_q + 1'b1);
    assign chained = lookup_q.valid && lookup_q.set == req.set;
    assign need_read = req.valid && !(|entry_match);
    assign target_entry = (|entry_match) ? entry_match : free_entry;

    // oldest image written back
    logic [ENTRIES-1:0] eligible;
    logic [ENTRIES-1:0] write_back_entry;
    logic               write_back;
    logic               write_back_freed;

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            eligible[e] = buffer_dirty_q[e] && !(lookup_q.valid && lookup_entry_q[e]);
        end
        for (int e = 0; e < ENTRIES; e++) begin
            write_back_entry[e] = eligible[e];
            for (int j = 0; j < ENTRIES; j++) begin
                if (j != e && eligible[j] && !older_q[e][j]) begin
                    write_back_entry[e] = 1'b0;
                end
            end
        end
    end

    assign write_back = sweep_done_q && !need_read && |eligible;

    // A request that picks the entry being written back keeps it allocated,
    // because its lookup will write the entry again.
    assign write_back_freed = write_back && !(req.valid && |(entry_match & write_back_entry));

    // forward and write-back data
    set_image_t buffer_pick;
    set_image_t write_back_image;
    logic [7:0] write_back_set;

    always_comb begin
        buffer_pick = '0;
        write_back_image = '0;
        write_back_set = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (entry_match[e]) begin
                buffer_pick = buffer_pick | buffer_image[e];
            end
            if (write_back_entry[e]) begin
                write_back_image = write_back_image | buffer_image[e];
                write_back_set = write_back_set | buffer_set_q[e];
            end
        end
    end

    // SRAM port
    logic         memory_enable;
    logic         memory_write;
    logic [7:0]   memory_address;
    set_image_t   memory_data;
    logic [127:0] low_rdata;
    logic [127:0] high_rdata;
    logic [31:0]  state_rdata;

    assign memory_enable = !rst && (!sweep_done_q || need_read || write_back);
    assign memory_write = !sweep_done_q || !need_read;
    assign memory_address = !sweep_done_q ? sweep_index_q : (need_read ? req.set : write_back_set);
    assign memory_data = sweep_done_q ? write_back_image : '0;

    swc_sram_256x128 u_ways_low (
        .clk   (clk),
        .ce    (memory_enable),
        .we    (memory_write),
        .addr  (memory_address),
        .wdata (memory_data[127:0]),
        .rdata (low_rdata)
    );

    swc_sram_256x128 u_ways_high (
        .clk   (clk),
        .ce    (memory_enable),
        .we    (memory_write),
        .addr  (memory_address),
        .wdata (memory_data[255:128]),
        .rdata (high_rdata)
    );

    swc_sram_256x32 u_state (
        .clk   (clk),
        .ce    (memory_enable),
        .we    (memory_write),
        .addr  (memory_address),
        .wdata (memory_data[287:256]),
        .rdata (state_rdata)
    );

    // latest queue changes
    queue_change_t latest;

    assign latest.push = rsp.flush_push;
    assign latest.hand_over = rsp.flush_hand_over;
    assign latest.set = rsp.flush_set;
    assign latest.tag = rsp.flush_tag;
    assign latest.mask = rsp.flush_mask;
    assign latest.slot = rsp.flush_slot;
    assign latest.index = rsp.flush_index;
    assign latest.cancel = rsp.flush_cancel;
    assign latest.merge = rsp.flush_merge;
    assign latest.target = rsp.flush_target;
    assign latest.merge_mask = rsp.flush_merge_mask;

    // view corrected at entry
    queue_view_t issue_view;
    queue_view_t entry_view;

    assign issue_view.ho_valid = req.ho_valid;
    assign issue_view.ho_index = req.ho_index;
    assign issue_view.ho_slot = req.ho_slot;
    assign issue_view.ho_mask = req.ho_mask;
    assign issue_view.fc_valid = req.fc_valid;
    assign issue_view.fc_mask = req.fc_valid ? req.fc_mask : 8'd0;

    always_comb begin
        entry_view = apply_change(issue_view, record_q, req.set, req.tag);
        entry_view = apply_change(entry_view, latest, req.set, req.tag);
    end

    // registered thresholds
    logic       hot_enable_q;
    logic [5:0] hot_last_q;
    logic       handoff_enable_q;
    logic [3:0] handoff_last_q;
    logic [7:0] window_last_q;
    // The write-through bit crosses the die from the register file in two
    // steps, so that each leg fits a cycle on small buffers.
    logic       write_through_relay_q;
    logic       write_through_q;

    always_ff @(posedge clk) begin
        hot_enable_q <= cfg.hot_threshold != 6'd0;
        hot_last_q <= cfg.hot_threshold - 6'd1;
        handoff_enable_q <= cfg.handoff_threshold != 4'd0;
        handoff_last_q <= cfg.handoff_threshold - 4'd1;
        window_last_q <= cfg.window - 8'd1;
        write_through_relay_q <= cfg.write_through;
        write_through_q <= write_through_relay_q;
    end

    // lookup
    set_image_t  image;
    queue_view_t held_view;
    queue_view_t lookup_view;
    bank_req_t   lookup_request;

    assign image = lookup_from_memory_q ? {state_rdata, high_rdata, low_rdata} : forward_image_q;
    assign held_view.ho_valid = lookup_q.ho_valid;
    assign held_view.ho_index = lookup_q.ho_index;
    assign held_view.ho_slot = lookup_q.ho_slot;
    assign held_view.ho_mask = lookup_q.ho_mask;
    assign held_view.fc_valid = lookup_q.fc_valid;
    assign held_view.fc_mask = lookup_q.fc_mask;
    assign lookup_view = apply_change(held_view, latest, lookup_q.set, lookup_q.tag);
    assign lookup_request = with_view(lookup_q, lookup_view);

    swc_victim u_victim (
        .hot_enable     (hot_enable_q),
        .hot_last       (hot_last_q),
        .handoff_enable (handoff_enable_q),
        .handoff_last   (handoff_last_q),
        .window_last    (window_last_q),
        .write_through  (write_through_q),
        .request        (lookup_request),
        .image          (image),
        .next_image     (next_image),
        .result         (result)
    );

    // pipeline and record
    always_ff @(posedge clk) begin
        lookup_q <= with_view(req, entry_view);
        lookup_entry_q <= target_entry;
        lookup_from_memory_q <= need_read;
        forward_image_q <= chained ? next_image : buffer_pick;
        rsp <= result;
        record_q <= latest;
        if (rst) begin
            lookup_q.valid <= 1'b0;
            rsp.valid <= 1'b0;
            rsp.flush_push <= 1'b0;
            rsp.flush_cancel <= 1'b0;
            rsp.flush_merge <= 1'b0;
            record_q.push <= 1'b0;
            record_q.cancel <= 1'b0;
            record_q.merge <= 1'b0;
        end
    end

    // buffer bookkeeping
    logic [ENTRIES-1:0] valid_next;
    logic [ENTRIES-1:0] dirty_next;

    always_comb begin
        valid_next = buffer_valid_q;
        dirty_next = buffer_dirty_q;
        if (write_back) begin
            dirty_next = dirty_next & ~write_back_entry;
        end
        if (write_back_freed) begin
            valid_next = valid_next & ~write_back_entry;
        end
        if (need_read) begin
            valid_next = valid_next | free_entry;
        end
        if (lookup_q.valid) begin
            dirty_next = dirty_next | lookup_entry_q;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            buffer_valid_q <= '0;
            buffer_dirty_q <= '0;
        end else begin
            buffer_valid_q <= valid_next;
            buffer_dirty_q <= dirty_next;
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (need_read && free_entry[e]) begin
                buffer_set_q[e] <= req.set;
                older_q[e] <= '0;
            end else if (need_read) begin
                older_q[e] <= older_q[e] | free_entry;
            end
        end
    end

    // gated image registers
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic       entry_clk;
        set_image_t image_q;

        swc_clock_gate u_gate (
            .clk         (clk),
            .enable      ((lookup_q.valid && lookup_entry_q[e]) || rst),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            image_q <= next_image;
        end

        assign buffer_image[e] = image_q;
    end

    // reset sweep
    always_ff @(posedge clk) begin
        if (rst) begin
            sweep_index_q <= '0;
            sweep_done_q <= 1'b0;
        end else if (!sweep_done_q) begin
            sweep_index_q <= sweep_index_q + 8'd1;
            sweep_done_q <= sweep_index_q == 8'd255;
        end
    end

    assign sweep_done = sweep_done_q;

    // Ready looks two allocations ahead: the request in entry now and the one
    // that may issue at the coming edge are both taken as new sets. Only when
    // none may issue is a write-back counted on in the coming cycle.
    logic [ENTRIES-1:0] next_eligible;
    logic               next_write_back;
    logic [2:0]         load;

    assign next_eligible = dirty_next & ~(req.valid ? target_entry : '0);
    assign next_write_back = !ready_q && |next_eligible;
    assign load = 3'(valid_next[0]) + 3'(valid_next[1]) + 3'(valid_next[2]) + 3'(valid_next[3]) + 3'(ready_q);

    always_ff @(posedge clk) begin
        if (rst) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= sweep_done_q && load <= 3'd3 + 3'(next_write_back);
        end
    end

    assign ready = ready_q;

endmodule
