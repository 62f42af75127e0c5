// Storage latch

module storage_latch #(
    parameter WIDTH = 1
) (
    input  wire             gate,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] data,
    output wire [WIDTH-1:0] q
);

    genvar b;
    generate
        for (b = 0; b < WIDTH; b = b + 1) begin : bit_cell
            sg13g2_dlhrq_1 u_cell (
                .D      (data[b]),
                .GATE   (gate),
                .RESET_B(rst_n),
                .Q      (q[b])
            );
        end
    endgenerate

endmodule
