// Data bank, 512 x 64 single port

module sram_sp_512x64 (
    input  wire        clk,
    input  wire        read_en,
    input  wire        write_en,
    input  wire [8:0]  addr,
    input  wire [63:0] write_data,
    output wire [63:0] read_data,
    input  wire        bist_en,
    input  wire        bist_read_en,
    input  wire        bist_write_en,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_write_data
);

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (read_en | write_en),
        .A_WEN      (write_en),
        .A_REN      (read_en),
        .A_ADDR     (addr),
        .A_DIN      (write_data),
        .A_DLY      (1'b1),
        .A_DOUT     (read_data),
        .A_BM       ({64{1'b1}}),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (bist_en),
        .A_BIST_MEN (bist_read_en | bist_write_en),
        .A_BIST_WEN (bist_write_en),
        .A_BIST_REN (bist_read_en),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN (bist_write_data),
        .A_BIST_BM  ({64{1'b1}})
    );

endmodule
