// One request port of the hub. Requests land in a request register with one
// skid entry behind it, so ready can come from a flop and the port still takes
// a request in every cycle in which the request register issues. The page is
// hashed on the way in, which keeps the hash off the issue path. An opcode the
// port does not carry leaves at once down a three-stage line that meets the bank
// responses at the return edge, which keeps every response in request order.
module swc_port #(
    parameter logic PORT = swc_pkg::PORT_HOST
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               rst_n,
    input  logic               sweep_done,
    input  logic               req_valid,
    output logic               req_ready,
    // bit 63 is reserved
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]        req_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic               rsp_valid,
    output logic [63:0]        rsp_data,
    output logic               pending,
    output logic [2:0]         op,
    output logic [31:0]        lpn,
    output logic [2:0]         bank,
    output logic [7:0]         set,
    output logic [20:0]        tag,
    output logic [7:0]         mask,
    output logic [3:0]         stream,
    output logic [15:0]        slot,
    input  logic               granted,
    /* verilator lint_off UNUSEDSIGNAL */
    input  swc_pkg::bank_rsp_t returned
    /* verilator lint_on UNUSEDSIGNAL */
);

    import swc_pkg::*;

    // The back-end port keeps no stream or slot, which only WRITE carries
    localparam bit CARRIES_WRITE = (PORT == PORT_HOST);
    localparam int WIDTH = CARRIES_WRITE ? 63 : 43;

    logic             ready_q;
    logic             main_valid;
    logic [WIDTH-1:0] main_word;
    logic [10:0]      main_place;
    logic             skid_valid;
    logic [WIDTH-1:0] skid_word;
    logic [10:0]      skid_place;
    logic [2:0]       incoming_bank;
    logic [7:0]       incoming_set;
    logic [62:0]      word;
    logic             legal;
    logic             accept;
    logic             advance;
    logic             main_load;
    logic             skid_next;
    logic [2:0]       error_valid;
    logic [2:0][2:0]  error_op;
    logic             rsp_load;
    logic [39:0]      rsp_next;
    logic             rsp_valid_q;
    logic [39:0]      rsp_word;

    // request fields
    assign word = 63'(main_word);
    assign op = word[2:0];
    assign lpn = word[34:3];
    assign mask = word[42:35];
    assign stream = word[46:43];
    assign slot = word[62:47];
    assign bank = main_place[10:8];
    assign set = main_place[7:0];
    assign tag = lpn[31:11];

    // opcode check
    always_comb begin
        if (CARRIES_WRITE) begin
            legal = (op == OP_WRITE) || (op == OP_READ_CHECK);
        end else begin
            legal = (op == OP_READ_CHECK) || (op == OP_FLUSH) || (op == OP_INVALIDATE);
        end
    end

    assign pending = main_valid && legal;
    assign advance = main_valid && (granted || !legal);

    // request and skid registers
    assign accept = req_valid && ready_q;
    assign main_load = !main_valid || advance;
    assign skid_next = (skid_valid || accept) && !main_load;

    always_ff @(posedge clk) begin
        if (rst) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            if (main_load) begin
                main_valid <= skid_valid || accept;
            end
            skid_valid <= skid_next;
            ready_q <= !skid_next && sweep_done;
        end
    end

    // bank and set of the incoming page
    swc_hash u_hash (
        .lpn  (req_data[32:3]),
        .bank (incoming_bank),
        .set  (incoming_set)
    );

    always_ff @(posedge clk) begin
        if (main_load) begin
            main_word <= skid_valid ? skid_word : req_data[WIDTH-1:0];
            main_place <= skid_valid ? skid_place : {incoming_bank, incoming_set};
        end
        if (accept) begin
            skid_word <= req_data[WIDTH-1:0];
            skid_place <= {incoming_bank, incoming_set};
        end
    end

    // The ready and valid outputs are gated by the reset pin and by the reset
    // synchronizer, which asserts with the pin and holds until the second clk
    // edge after the release, so no transfer completes before the flops behind
    // them have cleared, however short the reset.
    assign req_ready = ready_q && rst_n && !rst;

    // error line, three stages like a bank
    always_ff @(posedge clk) begin
        if (rst) begin
            error_valid <= '0;
        end else begin
            error_valid <= {error_valid[1:0], main_valid && !legal};
        end
    end

    always_ff @(posedge clk) begin
        error_op <= {error_op[1:0], op};
    end

    // response register
    always_comb begin
        if (error_valid[2]) begin
            rsp_next = '0;
            rsp_next[2:0] = ST_ERROR;
            rsp_next[39:37] = error_op[2];
        end else begin
            rsp_next = {
                returned.op,
                returned.spare_taken,
                returned.queued,
                returned.slot,
                returned.dirty_mask,
                returned.valid_mask,
                returned.status
            };
        end
    end

    assign rsp_load = returned.valid || error_valid[2];

    always_ff @(posedge clk) begin
        if (rst) begin
            rsp_valid_q <= 1'b0;
        end else begin
            rsp_valid_q <= rsp_load;
        end
    end

    always_ff @(posedge clk) begin
        if (rsp_load) begin
            rsp_word <= rsp_next;
        end
    end

    assign rsp_valid = rsp_valid_q && rst_n && !rst;
    assign rsp_data = {24'd0, rsp_word};

endmodule
