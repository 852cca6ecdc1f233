// Bank and set of a page, whose tag is lpn[31:11] itself
module swc_hash (
    input  logic [29:0] lpn,
    output logic [2:0]  bank,
    output logic [7:0]  set
);

    assign set = lpn[10:3] ^ lpn[18:11] ^ lpn[26:19];
    assign bank = lpn[2:0] ^ lpn[13:11] ^ lpn[29:27];

endmodule
