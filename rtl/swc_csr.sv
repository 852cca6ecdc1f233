// Register file and its crossing from reg_clk. The register side holds the
// access and raises a request that the core sees through a synchronizer. The
// core performs the access once the sweep is done, raises its acknowledge and
// drops it only after the request has fallen, and the register side answers
// csr_ack when it sees that acknowledge. A core reset also restarts the
// register side's handshake, so an acknowledge from before the reset is never
// answered and the access is performed again after the sweep. csr_ack is gated
// by both reset pins and by both register-side reset synchronizers, which
// assert with the pin and hold until the second reg_clk edge after its
// release, so a stale acknowledge is never seen between the release and the
// reg_clk edge that clears it, even with reg_clk stopped.
module swc_csr (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  reg_clk,
    input  logic                  reg_rst,
    input  logic                  reg_core_rst,
    input  logic                  rst_n,
    input  logic                  reg_rst_n,
    input  logic                  scan_en,
    input  logic                  csr_req,
    input  logic                  csr_we,
    input  logic [9:0]            csr_addr,
    // no register has bits above 13
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]           csr_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                  csr_ack,
    output logic [31:0]           csr_rdata,
    input  logic                  sweep_done,
    input  logic [4:0]            flush_queued,
    input  logic [4:0]            release_queued,
    input  logic [15:0][13:0]     occupancy,
    input  logic [15:0][31:0]     write_hits,
    input  logic [15:0][31:0]     write_misses,
    input  logic [15:0][31:0]     bypasses,
    output swc_pkg::repl_config_t cfg,
    output logic [15:0][13:0]     quota
);

    import swc_pkg::*;

    localparam logic [31:0] ID_VALUE = {16'h5357, 8'(NUM_BANKS), 8'd2};
    localparam logic [13:0] QUOTA_RESET = 14'd8192;

    logic              request_q;
    logic              ack_q;
    logic              write_q;
    logic [9:0]        address_q;
    logic [13:0]       wdata_q;
    logic [31:0]       rdata_q;
    logic              start;
    logic              core_ack_sync;
    logic              request_sync;
    logic              core_ack_q;
    logic [31:0]       core_rdata_q;
    logic              perform;
    logic              write_strobe;
    logic [31:0]       read_value;
    logic [15:0]       quota_clk;
    logic [15:0]       quota_write;

    // register side
    assign start = csr_req && !request_q && !ack_q && !core_ack_sync;

    always_ff @(posedge reg_clk) begin
        if (reg_rst || reg_core_rst) begin
            request_q <= 1'b0;
            ack_q <= 1'b0;
        end else begin
            if (start) begin
                request_q <= 1'b1;
            end else if (core_ack_sync) begin
                request_q <= 1'b0;
            end
            if (request_q && core_ack_sync) begin
                ack_q <= 1'b1;
            end else if (!csr_req) begin
                ack_q <= 1'b0;
            end
        end
    end

    // Held access and read data have no reset, so a register-side reset never
    // changes what the core may still be performing.
    always_ff @(posedge reg_clk) begin
        if (start) begin
            write_q <= csr_we;
            address_q <= csr_addr;
            wdata_q <= csr_wdata[13:0];
        end
        if (request_q && core_ack_sync) begin
            rdata_q <= core_rdata_q;
        end
    end

    assign csr_ack = ack_q && reg_rst_n && rst_n && !reg_rst && !reg_core_rst;
    assign csr_rdata = rdata_q;

    // crossing
    swc_sync u_request_sync (
        .clk (clk),
        .d   (request_q),
        .q   (request_sync)
    );

    swc_sync u_ack_sync (
        .clk (reg_clk),
        .d   (core_ack_q),
        .q   (core_ack_sync)
    );

    // core side
    assign perform = request_sync && !core_ack_q && sweep_done;
    assign write_strobe = perform && write_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            core_ack_q <= 1'b0;
        end else if (perform) begin
            core_ack_q <= 1'b1;
        end else if (!request_sync) begin
            core_ack_q <= 1'b0;
        end
    end

    // The read data register has no reset, so a core reset in mid-read leaves
    // the value for a register side that has already seen the acknowledge.
    always_ff @(posedge clk) begin
        if (perform && !write_q) begin
            core_rdata_q <= read_value;
        end
    end

    // replacement settings
    always_ff @(posedge clk) begin
        if (rst) begin
            cfg.handoff_threshold <= 4'd4;
            cfg.hot_threshold <= 6'd12;
            cfg.window <= 8'd32;
            cfg.write_through <= 1'b0;
        end else if (write_strobe) begin
            if (address_q == 10'h001) begin
                cfg.handoff_threshold <= wdata_q[3:0];
            end
            if (address_q == 10'h002) begin
                cfg.hot_threshold <= wdata_q[5:0];
            end
            if (address_q == 10'h003) begin
                cfg.window <= wdata_q[7:0];
            end
            if (address_q == 10'h005) begin
                cfg.write_through <= wdata_q[0];
            end
        end
    end

    // quotas
    for (genvar s = 0; s < 16; s++) begin : g_quota
        assign quota_write[s] = write_strobe && (address_q == 10'h100 + 10'(s));

        swc_clock_gate u_gate (
            .clk         (clk),
            .enable      (quota_write[s] || rst),
            .test_enable (scan_en),
            .gated_clk   (quota_clk[s])
        );

        logic [13:0] stored;

        always_ff @(posedge quota_clk[s]) begin
            if (rst) begin
                stored <= QUOTA_RESET;
            end else begin
                stored <= wdata_q;
            end
        end

        assign quota[s] = stored;
    end

    // read mux
    always_comb begin
        read_value = '0;
        if (address_q[9:3] == 7'd0) begin
            case (address_q[2:0])
                3'd0: read_value = ID_VALUE;
                3'd1: read_value = 32'(cfg.handoff_threshold);
                3'd2: read_value = 32'(cfg.hot_threshold);
                3'd3: read_value = 32'(cfg.window);
                3'd4: read_value = {11'd0, release_queued, 3'd0, flush_queued, 7'd0, sweep_done};
                3'd5: read_value = 32'(cfg.write_through);
                default: read_value = '0;
            endcase
        end else if (address_q[9:8] == 2'b01) begin
            case (address_q[7:4])
                4'h0: read_value = 32'(quota[address_q[3:0]]);
                4'h1: read_value = 32'(occupancy[address_q[3:0]]);
                4'h2: read_value = write_hits[address_q[3:0]];
                4'h3: read_value = write_misses[address_q[3:0]];
                4'h4: read_value = bypasses[address_q[3:0]];
                default: read_value = '0;
            endcase
        end
    end

endmodule
