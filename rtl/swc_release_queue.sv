// Release queue: a 24-entry FIFO of freed slots. A release needs no particular
// entry, so issue reserves space by count alone, and up to two returns push in
// the same cycle. The head moves to the output register once it is four cycles
// old, and the register holds it until the buffer manager takes it.
module swc_release_queue (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic [1:0]               grant,
    output logic                     room_one,
    output logic                     room_two,
    input  swc_pkg::bank_rsp_t [1:0] returned,
    output logic                     release_valid,
    input  logic                     release_ready,
    output logic [15:0]              release_slot,
    output logic [4:0]               queued
);

    import swc_pkg::*;

    localparam int DEPTH = QUEUE_DEPTH;

    // Pointers are one-hot, so writes and the head read decode in one gate
    function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer);
        return {pointer[DEPTH-2:0], pointer[DEPTH-1]};
    endfunction

    logic [DEPTH-1:0][15:0] slot;
    logic [DEPTH-1:0][1:0]  age;
    logic [DEPTH-1:0]       write;
    logic [DEPTH-1:0]       write_second;
    logic [DEPTH-1:0]       gated_clk;
    logic [DEPTH-1:0]       write_pointer;
    logic [DEPTH-1:0]       read_pointer;
    logic [4:0]             count;
    logic [4:0]             count_pushed;
    logic [2:0]             reserved;
    logic [5:0]             used;
    logic [1:0]             push;
    logic                   push_any;
    logic                   push_both;
    logic [1:0]             issues;
    logic [1:0]             returns;
    logic [15:0]            first_slot;
    logic                   open_first;
    logic                   open_second;
    logic [1:0]             head_age;
    logic [15:0]            head_slot;
    logic                   move;
    logic                   out_valid;
    logic [15:0]            out_slot;

    // space, counting reservations of requests in flight
    assign used = 6'(count) + 6'(reserved);
    assign room_one = used <= 6'(DEPTH - 1);
    assign room_two = used <= 6'(DEPTH - 2);

    // pushes, lane 0 first when both push
    assign push[0] = returned[0].valid && returned[0].release_push;
    assign push[1] = returned[1].valid && returned[1].release_push;
    assign push_any = push[0] || push[1];
    assign push_both = push[0] && push[1];
    assign first_slot = push[0] ? returned[0].release_slot : returned[1].release_slot;
    assign write_second = rotate(write_pointer);
    assign write = (write_pointer & {DEPTH{push_any}}) | (write_second & {DEPTH{push_both}});

    // head
    always_comb begin
        head_age = '0;
        head_slot = '0;
        for (int i = 0; i < DEPTH; i++) begin
            head_age = head_age | (age[i] & {2{read_pointer[i]}});
            head_slot = head_slot | (slot[i] & {16{read_pointer[i]}});
        end
    end

    assign move = (count != 5'd0) && (head_age == 2'd3) && (!out_valid || release_ready);

    // pointers and counts
    assign issues = 2'(grant[0]) + 2'(grant[1]);
    assign returns = 2'(returned[0].valid) + 2'(returned[1].valid);
    assign count_pushed = count + 5'(push[0]) + 5'(push[1]);

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= DEPTH'(1);
            read_pointer <= DEPTH'(1);
            count <= '0;
            reserved <= '0;
        end else begin
            if (push_both) begin
                write_pointer <= rotate(write_second);
            end else if (push_any) begin
                write_pointer <= write_second;
            end
            if (move) begin
                read_pointer <= rotate(read_pointer);
                count <= count_pushed - 5'd1;
            end else begin
                count <= count_pushed;
            end
            reserved <= reserved + 3'(issues) - 3'(returns);
        end
    end

    // entries
    always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
            if (write[i]) begin
                age[i] <= '0;
            end else if (age[i] != 2'd3) begin
                age[i] <= age[i] + 2'd1;
            end
        end
    end

    // The two entries at the write pointer are clocked whenever they are free,
    // which keeps the gate enable off the return lanes.
    assign open_first = count != 5'(DEPTH);
    assign open_second = count < 5'(DEPTH - 1);

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        swc_clock_gate u_gate (
            .clk         (clk),
            .enable      ((write_pointer[i] && open_first) || (write_second[i] && open_second) || rst),
            .test_enable (scan_en),
            .gated_clk   (gated_clk[i])
        );

        logic [15:0] stored;

        always_ff @(posedge gated_clk[i]) begin
            if (write_second[i] && push_both) begin
                stored <= returned[1].release_slot;
            end else begin
                stored <= first_slot;
            end
        end

        assign slot[i] = stored;
    end

    // output register
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (move) begin
            out_valid <= 1'b1;
        end else if (release_ready) begin
            out_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (move) begin
            out_slot <= head_slot;
        end
    end

    // gated by the reset pin and by the reset synchronizer, as the ports are
    assign release_valid = out_valid && rst_n && !rst;
    assign release_slot = out_slot;
    assign queued = count + 5'(out_valid);

endmodule
