// Clock mux

module clock_mux (
    input  wire functional_clk,
    input  wire shift_clk,
    input  wire test_mode,
    output wire clk
);

    sg13g2_mux2_2 u_cell (
        .A0(functional_clk),
        .A1(shift_clk),
        .S (test_mode),
        .X (clk)
    );

endmodule
