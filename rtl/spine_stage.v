// Spine registers of one slice

module spine_stage (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        command_wr_valid,
    input  wire        command_wr_bank,
    input  wire [8:0]  command_wr_addr,
    input  wire [7:0]  command_wr_paddr,
    input  wire        command_wr_first,
    input  wire [63:0] command_wr_lane,
    input  wire        command_rd_valid,
    input  wire        command_rd_parity,
    input  wire        command_rd_bank,
    input  wire [8:0]  command_rd_addr,

    output reg         wr_valid,
    output reg         wr_bank,
    output reg  [8:0]  wr_addr,
    output reg  [7:0]  wr_paddr,
    output reg         wr_first,
    output reg  [63:0] wr_lane,
    output reg         rd_valid,
    output reg         rd_parity,
    output reg         rd_bank,
    output reg  [8:0]  rd_addr,

    input  wire        rd_lane_valid,
    input  wire [63:0] rd_lane,
    input  wire        st_fold_valid,
    input  wire [3:0]  st_fold_pslot,
    input  wire [2:0]  st_fold_count,
    input  wire [1:0]  st_error,
    input  wire [3:0]  bist_fail,

    output reg         lane_valid,
    output reg  [63:0] lane,
    output reg         fold_valid,
    output reg  [3:0]  fold_pslot,
    output reg  [2:0]  fold_count,
    output reg  [1:0]  error,
    output reg  [3:0]  fail
);

    // Carry the command to the slice
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
            wr_bank <= 1'b0;
            wr_addr <= 9'd0;
            wr_paddr <= 8'd0;
            wr_first <= 1'b0;
            rd_valid <= 1'b0;
            rd_parity <= 1'b0;
            rd_bank <= 1'b0;
            rd_addr <= 9'd0;
        end else begin
            wr_valid <= command_wr_valid;
            wr_bank <= command_wr_bank;
            wr_addr <= command_wr_addr;
            wr_paddr <= command_wr_paddr;
            wr_first <= command_wr_first;
            rd_valid <= command_rd_valid;
            rd_parity <= command_rd_parity;
            rd_bank <= command_rd_bank;
            rd_addr <= command_rd_addr;
        end
    end

    // Lanes need no reset because a valid bit travels beside them
    always @(posedge clk) begin
        wr_lane <= command_wr_lane;
        lane <= rd_lane;
    end

    // Register everything that the slice reports
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid <= 1'b0;
            fold_valid <= 1'b0;
            fold_pslot <= 4'd0;
            fold_count <= 3'd0;
            error <= 2'd0;
            fail <= 4'd0;
        end else begin
            lane_valid <= rd_lane_valid;
            fold_valid <= st_fold_valid;
            fold_pslot <= st_fold_pslot;
            fold_count <= st_fold_count;
            error <= st_error;
            fail <= bist_fail;
        end
    end

endmodule
