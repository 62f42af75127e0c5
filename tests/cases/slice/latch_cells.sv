// Latch, clock gate and inverter cell models for the slice testbench

module sg13g2_lgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK
);

    logic enable_latch;

    // Hold the enable through the high phase
    always_latch begin
        if (!CLK)
            enable_latch = GATE;
    end

    assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_dlhrq_1 (
    output logic Q,
    input  wire  D,
    input  wire  GATE,
    input  wire  RESET_B
);

    // Pass D while the gate is high, clear on reset
    always_latch begin
        if (!RESET_B)
            Q = 1'b0;
        else if (GATE)
            Q = D;
    end

endmodule

module sg13g2_inv_1 (
    output wire Y,
    input  wire A
);

    assign Y = ~A;

endmodule
