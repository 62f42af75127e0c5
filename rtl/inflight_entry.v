// In-flight parity entry

module inflight_entry (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        claim,
    input  wire        open,
    input  wire        open_pending,
    input  wire        fold,
    input  wire        merge,
    input  wire        issue,
    input  wire [7:0]  command_paddr,
    input  wire [63:0] command_lane,
    input  wire [63:0] bank_word,
    output wire        match,
    output wire        eligible,
    output reg         live,
    output reg  [2:0]  folds,
    output reg  [7:0]  addr,
    output reg  [63:0] value
);

    reg         pending;
    reg         writing;
    wire        dirty;
    wire        retire;
    wire        load;
    wire        value_clk;
    wire [63:0] fold_term;
    wire [63:0] merge_term;

    // Compare with the command
    assign match = live & (addr == command_paddr);

    // Gate the value unless it takes a lane or a bank word
    assign load = claim | fold | merge;

    clock_gate u_value_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_en),
        .gated_clk  (value_clk)
    );

    // Load the command, or fold in the lane and the bank word
    assign fold_term = fold ? command_lane : 64'd0;
    assign merge_term = merge ? bank_word : 64'd0;

    always @(posedge value_clk or negedge rst_n) begin
        if (!rst_n) begin
            addr <= 8'd0;
            value <= 64'd0;
        end else if (claim) begin
            addr <= command_paddr;
            value <= command_lane;
        end else begin
            value <= value ^ fold_term ^ merge_term;
        end
    end

    // Count folds that no issued write carries yet
    assign dirty = (folds != 3'd0);

    // Offer a write when dirty and not waiting; only a live entry is ever dirty
    assign eligible = dirty & ~pending & ~writing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            folds <= 3'd0;
        else if (open)
            folds <= 3'd1;
        else if (issue)
            folds <= {2'b00, fold};
        else if (fold)
            folds <= folds + 3'd1;
    end

    // Retire when a write lands with no fold after its issue
    assign retire = writing & ~dirty & ~fold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live <= 1'b0;
            pending <= 1'b0;
            writing <= 1'b0;
        end else begin
            if (open)
                live <= 1'b1;
            else if (retire)
                live <= 1'b0;

            if (open)
                pending <= open_pending;
            else if (merge)
                pending <= 1'b0;

            writing <= issue;
        end
    end

endmodule
