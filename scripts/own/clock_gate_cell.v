// Clock gate cell model

// The Liberty-derived models leave out the integrated clock gate, so it is
// written here: a latch open while CLK is low, and an AND on its output.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input GATE;
    input CLK;
    input SCE;

    reg enable;

    always @(*) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
    output GCLK;
    input GATE;
    input CLK;

    reg enable;

    always @(*) begin
        if (!CLK) begin
            enable = GATE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
