// Issue arbitration between the two ports and transport to the banks.
// Each bank has a round-robin pointer that starts with the host and passes to
// the other port each time both ports want the bank in one cycle and the
// winner issues or is held by the flush queue. When only one queue
// reservation is left, a second pointer alternates it between the ports. Responses come back as one lane per port,
// since a port has at most one request returning in any cycle.
module swc_crossbar (
    input  logic                                        clk,
    input  logic                                        rst,
    input  logic                                        scan_en,
    input  logic [1:0]                                  pending,
    input  logic [1:0]                                  hold,
    input  logic [1:0][2:0]                             bank,
    input  swc_pkg::bank_req_t [1:0]                    request,
    input  logic                                        room_one,
    input  logic                                        room_two,
    output logic [1:0]                                  grant,
    input  logic [swc_pkg::NUM_BANKS-1:0]               bank_ready,
    output swc_pkg::bank_req_t [swc_pkg::NUM_BANKS-1:0] bank_req,
    input  swc_pkg::bank_rsp_t [swc_pkg::NUM_BANKS-1:0] bank_rsp,
    output swc_pkg::bank_rsp_t [1:0]                    returned,
    output logic [1:0][2:0]                             returned_bank
);

    import swc_pkg::*;

    // the payload is everything after valid, the first field
    localparam int PAYLOAD_BITS = $bits(bank_req_t) - 1;

    logic [1:0]                         want;
    logic                               conflict;
    logic [1:0]                         win;
    logic [1:0]                         go;
    logic                               both;
    logic [NUM_BANKS-1:0]               back_end_first;
    logic                               queue_back_end_first;
    logic [1:0][NUM_BANKS-1:0]          target;
    logic [NUM_BANKS-1:0]               load;
    logic [NUM_BANKS-1:0]               take_back_end;
    logic [NUM_BANKS-1:0]               gate_enable;
    logic [NUM_BANKS-1:0]               gated_clk;
    logic [NUM_BANKS-1:0]               bank_valid;

    // Bank arbitration leaves out the flush-queue hold, which comes late. A
    // held winner keeps the bank from the other port for that cycle and then
    // passes the pointer, so the other port goes next cycle instead of waiting
    // for the back end.
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            want[p] = pending[p] && bank_ready[bank[p]];
        end
    end

    assign conflict = want[0] && want[1] && (bank[0] == bank[1]);
    assign win[0] = want[0] && !(conflict && back_end_first[bank[0]]);
    assign win[1] = want[1] && !(conflict && !back_end_first[bank[1]]);
    assign go = win & ~hold;

    // queue reservations
    assign both = go[0] && go[1];

    always_comb begin
        if (both && !room_two) begin
            grant[0] = room_one && !queue_back_end_first;
            grant[1] = room_one && queue_back_end_first;
        end else begin
            grant = go & {2{room_one}};
        end
    end

    // pointers
    always_ff @(posedge clk) begin
        if (rst) begin
            back_end_first <= '0;
            queue_back_end_first <= 1'b0;
        end else begin
            if (conflict && ((grant != 2'b00) || ((win & hold) != 2'b00))) begin
                back_end_first[bank[0]] <= !back_end_first[bank[0]];
            end
            if (both && !room_two && room_one) begin
                queue_back_end_first <= !queue_back_end_first;
            end
        end
    end

    // bank request registers
    always_comb begin
        for (int p = 0; p < 2; p++) begin
            for (int b = 0; b < NUM_BANKS; b++) begin
                target[p][b] = (bank[p] == BANK_BITS'(b));
            end
        end
    end

    assign load = (target[0] & {NUM_BANKS{grant[0]}}) | (target[1] & {NUM_BANKS{grant[1]}});
    assign take_back_end = target[1] & {NUM_BANKS{win[1]}};

    // The payload loads whenever a port points at the bank, granted or not,
    // which keeps the late grant off the gate enables. Only valid says issued.
    assign gate_enable = (target[0] & {NUM_BANKS{pending[0]}}) | (target[1] & {NUM_BANKS{pending[1]}});

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
        swc_clock_gate u_gate (
            .clk         (clk),
            .enable      (gate_enable[b] || rst),
            .test_enable (scan_en),
            .gated_clk   (gated_clk[b])
        );

        logic [PAYLOAD_BITS-1:0] payload;

        always_ff @(posedge gated_clk[b]) begin
            if (take_back_end[b]) begin
                payload <= request[1][PAYLOAD_BITS-1:0];
            end else begin
                payload <= request[0][PAYLOAD_BITS-1:0];
            end
        end

        assign bank_req[b] = {bank_valid[b], payload};
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            bank_valid <= '0;
        end else begin
            bank_valid <= load;
        end
    end

    // response lanes
    always_comb begin
        returned = '0;
        returned_bank = '0;
        for (int b = 0; b < NUM_BANKS; b++) begin
            for (int p = 0; p < 2; p++) begin
                if (bank_rsp[b].valid && (bank_rsp[b].port == 1'(p))) begin
                    returned[p] = returned[p] | bank_rsp[b];
                    returned_bank[p] = returned_bank[p] | BANK_BITS'(b);
                end
            end
        end
    end

endmodule
