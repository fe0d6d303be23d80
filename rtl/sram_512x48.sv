// Weight store, 512 words of 48 bits on the kit's 512x64 macro

module sram_512x48 (
    input  logic        clk,
    input  logic        select,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [47:0] write_data,
    output logic [47:0] read_data
);

    logic [63:0] macro_dout;

    // The kit has no 48-bit macro, so the top 16 bits are masked off and
    // never written. A_DLY is tied high as the datasheet asks.
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (select),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       ({16'h0000, write_data}),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({16'h0000, {48{1'b1}}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'h000),
        .A_BIST_DIN  (64'h0),
        .A_BIST_BM   (64'h0)
    );

    assign read_data = macro_dout[47:0];

endmodule
