// Slice lockstep check

module lockstep_check (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  fold_valid,
    input  wire [15:0] fold_pslot,
    input  wire [11:0] fold_count,
    input  wire [7:0]  error,
    input  wire [3:0]  lane_valid,
    output reg         mismatch,
    output reg         overflow
);

    integer slice;

    reg differs;

    // Compare slices 1 to 3 with slice 0; slot and count matter only with a report
    always @* begin
        differs = 1'b0;
        for (slice = 1; slice < 4; slice = slice + 1) begin
            differs = differs | (fold_valid[slice] != fold_valid[0]);
            differs = differs | (fold_valid[0] & (fold_pslot[slice*4 +: 4] != fold_pslot[3:0]));
            differs = differs | (fold_valid[0] & (fold_count[slice*3 +: 3] != fold_count[2:0]));
            differs = differs | (error[slice*2 +: 2] != error[1:0]);
            differs = differs | (lane_valid[slice] != lane_valid[0]);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch <= 1'b0;
            overflow <= 1'b0;
        end else begin
            mismatch <= differs;
            overflow <= |error;
        end
    end

endmodule
