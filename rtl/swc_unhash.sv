// Bank, set and tag back to the page number
module swc_unhash (
    input  logic [2:0]  bank,
    input  logic [7:0]  set,
    input  logic [20:0] tag,
    output logic [31:0] lpn
);

    assign lpn[31:11] = tag;
    assign lpn[10:3] = set ^ tag[7:0] ^ tag[15:8];
    assign lpn[2:0] = bank ^ tag[2:0] ^ tag[18:16];

endmodule
