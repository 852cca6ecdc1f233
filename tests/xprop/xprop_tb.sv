// Four-state reset bench: no control output may be unknown once the resets have been asserted
`timescale 1ns / 1ps

module xprop_tb;

    localparam real CORE_HALF = 0.45;
    localparam real REGISTER_HALF = 5.0;
    localparam int SWEEP_CYCLES = 256;

    logic        clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic        csr_req = 1'b0;
    logic        host_req_ready;
    logic        host_rsp_valid;
    logic        be_req_ready;
    logic        be_rsp_valid;
    logic        flush_valid;
    logic        release_valid;
    logic        csr_ack;
    logic        watching = 1'b0;
    int          unknowns = 0;

    always #(CORE_HALF) clk = !clk;
    always #(REGISTER_HALF) reg_clk = !reg_clk;

    roseburg_swc dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .host_req_valid (1'b0),
        .host_req_ready (host_req_ready),
        .host_req_data  (64'd0),
        .host_rsp_valid (host_rsp_valid),
        .host_rsp_data  (),
        .be_req_valid   (1'b0),
        .be_req_ready   (be_req_ready),
        .be_req_data    (64'd0),
        .be_rsp_valid   (be_rsp_valid),
        .be_rsp_data    (),
        .flush_valid    (flush_valid),
        .flush_ready    (1'b1),
        .flush_data     (),
        .release_valid  (release_valid),
        .release_ready  (1'b1),
        .release_slot   (),
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n),
        .csr_req        (csr_req),
        .csr_we         (1'b0),
        .csr_addr       (10'd0),
        .csr_wdata      (32'd0),
        .csr_ack        (csr_ack),
        .csr_rdata      (),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (16'd0),
        .scan_out       ()
    );

    // Control outputs, read at the falling edge of each clock
    task automatic look(input string name, input logic value);
        if ($isunknown(value)) begin
            unknowns++;
            if (unknowns <= 20) $error("XPROP %s is %b at %0t ps", name, value, $realtime);
        end
    endtask

    always @(negedge clk) begin
        if (watching) begin
            look("host_req_ready", host_req_ready);
            look("host_rsp_valid", host_rsp_valid);
            look("be_req_ready", be_req_ready);
            look("be_rsp_valid", be_rsp_valid);
            look("flush_valid", flush_valid);
            look("release_valid", release_valid);
        end
    end

    always @(negedge reg_clk) begin
        if (watching) look("csr_ack", csr_ack);
    end

    initial begin
        // both resets from time 0, held for a few edges of the slower clock
        #(1.0);
        watching = 1'b1;
        repeat (4) @(posedge reg_clk);
        #(0.2);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;

        // the sweep, with margin for the synchronizers
        repeat (SWEEP_CYCLES + 16) @(posedge clk);
        if (host_req_ready !== 1'b1 || be_req_ready !== 1'b1) begin
            $error("XPROP ready outputs not high after the sweep: host %b, back end %b", host_req_ready, be_req_ready);
        end

        // one register read across the crossing
        @(negedge reg_clk);
        csr_req = 1'b1;
        fork
            begin
                wait (csr_ack === 1'b1);
                @(negedge reg_clk);
                csr_req = 1'b0;
                wait (csr_ack === 1'b0);
            end
            begin
                repeat (40) @(posedge reg_clk);
                $error("XPROP register read got no acknowledge");
            end
        join_any
        disable fork;
        repeat (4) @(posedge reg_clk);

        if (unknowns > 0) begin
            $error("XPROP %0d unknown control output samples after reset", unknowns);
        end else begin
            $display("XPROP PASS no control output unknown after reset");
        end
        $finish;
    end

endmodule
