// Per-stream occupancy, writes in flight and WRITE statistics. The quota check
// reads registered counts only, so a WRITE issued at an edge sees every return
// up to the edge before it and counts as in flight the writes issued in the
// three cycles before it. Return events are registered before they are added,
// and the quota check adds the registered ones to the occupancy itself.
module swc_stream_table (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     scan_en,
    input  logic [15:0][13:0]        quota,
    input  logic [3:0]               write_stream,
    input  logic                     write_issue,
    output logic                     may_alloc,
    input  swc_pkg::bank_rsp_t [1:0] returned,
    output logic [15:0][13:0]        occupancy,
    output logic [15:0][31:0]        write_hits,
    output logic [15:0][31:0]        write_misses,
    output logic [15:0][31:0]        bypasses
);

    import swc_pkg::*;

    localparam int STREAMS = NUM_STREAMS;

    typedef struct packed {
        logic       occ_inc;
        logic [3:0] occ_inc_stream;
        logic       occ_dec;
        logic [3:0] occ_dec_stream;
        logic [2:0] occ_hot_drop;
        logic       stat_hit;
        logic       stat_miss;
        logic       stat_bypass;
        logic [3:0] stream;
    } event_t;

    event_t [1:0]             event_q;
    logic [STREAMS-1:0][1:0]  in_flight;
    logic [STREAMS-1:0][1:0]  gained;
    logic [STREAMS-1:0][4:0]  lost;
    logic [STREAMS-1:0]       occupancy_touched;
    logic [STREAMS-1:0]       flight_up;
    logic [STREAMS-1:0]       flight_down;
    logic [STREAMS-1:0]       hit_count;
    logic [STREAMS-1:0]       miss_count;
    logic [STREAMS-1:0]       bypass_count;
    logic [STREAMS-1:0]       occupancy_clk;
    logic [STREAMS-1:0]       hits_clk;
    logic [STREAMS-1:0]       misses_clk;
    logic [STREAMS-1:0]       bypasses_clk;
    logic [1:0]               write_gained;
    logic [4:0]               write_lost;
    logic [14:0]              committed;
    logic [31:0]              hits_next;
    logic [31:0]              misses_next;
    logic [31:0]              bypasses_next;

    // return events, cleared when the lane is idle
    always_ff @(posedge clk) begin
        for (int p = 0; p < 2; p++) begin
            if (rst || !returned[p].valid) begin
                event_q[p] <= '0;
            end else begin
                event_q[p].occ_inc <= returned[p].occ_inc;
                event_q[p].occ_inc_stream <= returned[p].occ_inc_stream;
                event_q[p].occ_dec <= returned[p].occ_dec;
                event_q[p].occ_dec_stream <= returned[p].occ_dec_stream;
                event_q[p].occ_hot_drop <= returned[p].occ_hot_drop;
                event_q[p].stat_hit <= returned[p].stat_hit;
                event_q[p].stat_miss <= returned[p].stat_miss;
                event_q[p].stat_bypass <= returned[p].stat_bypass;
                event_q[p].stream <= returned[p].stream;
            end
        end
    end

    // Statistics and writes in flight read lane 0 alone, because only the host
    // sends WRITE.
    always_comb begin
        for (int s = 0; s < STREAMS; s++) begin
            gained[s] = '0;
            lost[s] = '0;
            occupancy_touched[s] = 1'b0;
            for (int p = 0; p < 2; p++) begin
                if (event_q[p].occ_inc && (event_q[p].occ_inc_stream == 4'(s))) begin
                    gained[s] = gained[s] + 2'd1;
                    occupancy_touched[s] = 1'b1;
                end
                if (event_q[p].occ_dec && (event_q[p].occ_dec_stream == 4'(s))) begin
                    lost[s] = lost[s] + 5'd1;
                    occupancy_touched[s] = 1'b1;
                end
                if ((event_q[p].stream == 4'(s)) && (event_q[p].occ_hot_drop != 3'd0)) begin
                    lost[s] = lost[s] + 5'(event_q[p].occ_hot_drop);
                    occupancy_touched[s] = 1'b1;
                end
            end
            flight_up[s] = write_issue && (write_stream == 4'(s));
            flight_down[s] = returned[0].valid && (returned[0].op == OP_WRITE) && (returned[0].stream == 4'(s));
            hit_count[s] = event_q[0].stat_hit && (event_q[0].stream == 4'(s));
            miss_count[s] = event_q[0].stat_miss && (event_q[0].stream == 4'(s));
            bypass_count[s] = event_q[0].stat_bypass && (event_q[0].stream == 4'(s));
        end
    end

    // quota check for the host request at issue
    assign write_gained = gained[write_stream];
    assign write_lost = lost[write_stream];
    assign committed = 15'(occupancy[write_stream]) + 15'(write_gained) + 15'(in_flight[write_stream]) - 15'(write_lost);
    assign may_alloc = committed < 15'(quota[write_stream]);

    // Only one stream counts in a cycle, so each kind of counter shares one
    // incrementer and the clock gate picks the stream.
    assign hits_next = write_hits[event_q[0].stream] + 32'd1;
    assign misses_next = write_misses[event_q[0].stream] + 32'd1;
    assign bypasses_next = bypasses[event_q[0].stream] + 32'd1;

    // writes in flight, three at most
    always_ff @(posedge clk) begin
        if (rst) begin
            in_flight <= '0;
        end else begin
            for (int s = 0; s < STREAMS; s++) begin
                if (flight_up[s] && !flight_down[s]) begin
                    in_flight[s] <= in_flight[s] + 2'd1;
                end else if (flight_down[s] && !flight_up[s]) begin
                    in_flight[s] <= in_flight[s] - 2'd1;
                end
            end
        end
    end

    // occupancy and counters, one clock gate each
    for (genvar s = 0; s < STREAMS; s++) begin : g_stream
        swc_clock_gate u_occupancy_gate (
            .clk         (clk),
            .enable      (occupancy_touched[s] || rst),
            .test_enable (scan_en),
            .gated_clk   (occupancy_clk[s])
        );

        swc_clock_gate u_hits_gate (
            .clk         (clk),
            .enable      (hit_count[s] || rst),
            .test_enable (scan_en),
            .gated_clk   (hits_clk[s])
        );

        swc_clock_gate u_misses_gate (
            .clk         (clk),
            .enable      (miss_count[s] || rst),
            .test_enable (scan_en),
            .gated_clk   (misses_clk[s])
        );

        swc_clock_gate u_bypasses_gate (
            .clk         (clk),
            .enable      (bypass_count[s] || rst),
            .test_enable (scan_en),
            .gated_clk   (bypasses_clk[s])
        );

        logic [13:0] occupancy_q;
        logic [31:0] write_hits_q;
        logic [31:0] write_misses_q;
        logic [31:0] bypasses_q;

        always_ff @(posedge occupancy_clk[s]) begin
            if (rst) begin
                occupancy_q <= '0;
            end else begin
                occupancy_q <= occupancy_q + 14'(gained[s]) - 14'(lost[s]);
            end
        end

        always_ff @(posedge hits_clk[s]) begin
            if (rst) begin
                write_hits_q <= '0;
            end else begin
                write_hits_q <= hits_next;
            end
        end

        always_ff @(posedge misses_clk[s]) begin
            if (rst) begin
                write_misses_q <= '0;
            end else begin
                write_misses_q <= misses_next;
            end
        end

        always_ff @(posedge bypasses_clk[s]) begin
            if (rst) begin
                bypasses_q <= '0;
            end else begin
                bypasses_q <= bypasses_next;
            end
        end

        assign occupancy[s] = occupancy_q;
        assign write_hits[s] = write_hits_q;
        assign write_misses[s] = write_misses_q;
        assign bypasses[s] = bypasses_q;
    end

endmodule
