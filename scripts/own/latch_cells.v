// Latch and inverter cell models for the proofs

module sg13g2_dlhrq_1 (Q, D, GATE, RESET_B);
    output reg Q;
    input D;
    input GATE;
    input RESET_B;

    always @(*) begin
        if (!RESET_B) begin
            Q = 1'b0;
        end else if (GATE) begin
            Q = D;
        end
    end

endmodule

module sg13g2_inv_1 (Y, A);
    output Y;
    input A;

    assign Y = ~A;

endmodule
