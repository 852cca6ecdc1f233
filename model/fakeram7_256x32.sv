// Simulation model of the 256x32 single-port macro.
// A write replaces the word, and every enabled cycle reads the word as it was
// before the edge. The read data is unknown after a cycle without ce_in, so
// logic must use rd_out only in the cycle after a read.
module fakeram7_256x32 (
    output logic [31:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic         we_in,
    input  logic [31:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [31:0] mem [0:255];

    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= mem[addr_in];
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
