// Parity bank half, 256 x 32 two port

module sram_tp_256x32 (
    input  wire        clk,
    input  wire        read_en,
    input  wire [7:0]  read_addr,
    output wire [31:0] read_data,
    input  wire        write_en,
    input  wire [7:0]  write_addr,
    input  wire [31:0] write_data,
    input  wire        bist_en,
    input  wire        bist_read_en,
    input  wire [7:0]  bist_read_addr,
    input  wire        bist_write_en,
    input  wire [7:0]  bist_write_addr,
    input  wire [31:0] bist_write_data
);

    // Read on port A and write on port B, functionally and in test
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (read_en),
        .A_WEN      (1'b0),
        .A_REN      (read_en),
        .A_ADDR     (read_addr),
        .A_DIN      (32'd0),
        .A_DLY      (1'b1),
        .A_DOUT     (read_data),
        .A_BM       ({32{1'b1}}),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (bist_en),
        .A_BIST_MEN (bist_read_en),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (bist_read_en),
        .A_BIST_ADDR(bist_read_addr),
        .A_BIST_DIN (32'd0),
        .A_BIST_BM  ({32{1'b1}}),
        .B_CLK      (clk),
        .B_MEN      (write_en),
        .B_WEN      (write_en),
        .B_REN      (1'b0),
        .B_ADDR     (write_addr),
        .B_DIN      (write_data),
        .B_DLY      (1'b1),
        .B_DOUT     (),
        .B_BM       ({32{1'b1}}),
        .B_BIST_CLK (clk),
        .B_BIST_EN  (bist_en),
        .B_BIST_MEN (bist_write_en),
        .B_BIST_WEN (bist_write_en),
        .B_BIST_REN (1'b0),
        .B_BIST_ADDR(bist_write_addr),
        .B_BIST_DIN (bist_write_data),
        .B_BIST_BM  ({32{1'b1}})
    );

endmodule
