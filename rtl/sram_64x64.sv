// Correction store, 64 words of 64 bits, written by 32-bit halves

module sram_64x64 (
    input  logic        clk,
    input  logic        select,
    input  logic        write,
    input  logic [1:0]  write_half,
    input  logic [5:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    // Tied BIST port, A_DLY high as the datasheet asks
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (select),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({{32{write_half[1]}}, {32{write_half[0]}}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (6'h00),
        .A_BIST_DIN  (64'h0),
        .A_BIST_BM   (64'h0)
    );

endmodule
