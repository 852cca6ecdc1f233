// Reset synchronizer: asserts at once, releases on the second edge
module swc_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst
);

    logic [1:0] stages;

    // These two are the only flops with an asynchronous reset and stay off the scan chains
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stages <= 2'b11;
        end else begin
            stages <= {stages[0], 1'b0};
        end
    end

    // test mode takes the pin straight through
    assign rst = test_mode ? !rst_n : stages[1];

endmodule
