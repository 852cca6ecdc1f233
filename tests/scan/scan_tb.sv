// Shift bench for the stitched netlist: one line per shift edge, read by scripts/scan_shift.py
`timescale 1ns / 1ps

module scan_tb;

    localparam real HALF_PERIOD = 5.0;

    logic        clk = 1'b0;
    logic        reg_clk = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;
    int          core_edges;
    int          register_edges;
    int          seed = 1;

    roseburg_swc dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .host_req_valid (1'b0),
        .host_req_ready (),
        .host_req_data  (64'd0),
        .host_rsp_valid (),
        .host_rsp_data  (),
        .be_req_valid   (1'b0),
        .be_req_ready   (),
        .be_req_data    (64'd0),
        .be_rsp_valid   (),
        .be_rsp_data    (),
        .flush_valid    (),
        .flush_ready    (1'b0),
        .flush_data     (),
        .release_valid  (),
        .release_ready  (1'b0),
        .release_slot   (),
        .reg_clk        (reg_clk),
        .reg_rst_n      (1'b1),
        .csr_req        (1'b0),
        .csr_we         (1'b0),
        .csr_addr       (10'd0),
        .csr_wdata      (32'd0),
        .csr_ack        (),
        .csr_rdata      (),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // One edge of the given clock with fresh random bits on the chains it shifts. The bits
    // go in while the clock is low, and scan_out is read after the edge has settled.
    task automatic shift(input string name, input logic [15:0] chains);
        logic [15:0] bits;
        bits = 16'($urandom);
        scan_in = (scan_in & ~chains) | (bits & chains);
        #(HALF_PERIOD);
        if (name == "clk") clk = 1'b1; else reg_clk = 1'b1;
        #(HALF_PERIOD / 2);
        $display("SHIFT %s %h %h", name, scan_in, scan_out);
        #(HALF_PERIOD / 2);
        if (name == "clk") clk = 1'b0; else reg_clk = 1'b0;
    endtask

    initial begin
        if (!$value$plusargs("core_edges=%d", core_edges) || !$value$plusargs("register_edges=%d", register_edges)) begin
            $display("SHIFT_ERROR no +core_edges or +register_edges given");
            $finish;
        end
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        #(4 * HALF_PERIOD);

        // chains 0 to 14 on clk, with reg_clk held low
        repeat (core_edges) shift("clk", 16'h7fff);

        // chain 15 on reg_clk, with clk held low
        repeat (register_edges) shift("reg_clk", 16'h8000);

        $display("SHIFT_DONE");
        $finish;
    end

endmodule
