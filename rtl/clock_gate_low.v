// Clock gate for the low phase

// The gated clock is high only in the low phase of an enabled cycle. Latches
// on it open after the falling edge and close at the next rising edge, so
// none opens at an edge where a register samples it. A latch written into an
// empty queue is read at its closing edge, which leaves the path from its
// gate to the bank half a cycle. There is no test enable, because the
// latches are not on the scan chains and need not toggle in shift.
module clock_gate_low (
    input  wire clk,
    input  wire enable,
    output wire gated_clk
);

    wire clk_n;

    sg13g2_inv_1 u_invert (
        .A(clk),
        .Y(clk_n)
    );

    sg13g2_lgcp_1 u_cell (
        .CLK (clk_n),
        .GATE(enable),
        .GCLK(gated_clk)
    );

endmodule
