// In-flight parity entry

module inflight_entry (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        claim,
    input  wire        open,
    input  wire        open_pending,
    input  wire        open_waiting,
    input  wire        fold,
    input  wire        merge,
    input  wire        grant,
    input  wire        issue,
    input  wire [7:0]  command_paddr,
    output wire        match,
    output wire        eligible,
    output reg         live,
    output reg         read_waiting,
    output reg  [2:0]  folds,
    output reg  [7:0]  addr
);

    reg         pending;
    reg         writing;
    wire        dirty;
    wire        retire;
    wire        addr_clk;

    // Compare with the command
    assign match = live & (addr == command_paddr);

    // Load the address with every command that the entry is offered
    clock_gate u_addr_gate (
        .clk        (clk),
        .enable     (claim),
        .test_enable(scan_en),
        .gated_clk  (addr_clk)
    );

    always @(posedge addr_clk or negedge rst_n) begin
        if (!rst_n)
            addr <= 8'd0;
        else
            addr <= command_paddr;
    end

    // Count folds that no issued write carries yet
    assign dirty = (folds != 3'd0);

    // Offer a write when dirty and not waiting for the bank word; only a live entry is ever dirty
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
            read_waiting <= 1'b0;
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

            if (open)
                read_waiting <= open_waiting;
            else if (grant)
                read_waiting <= 1'b0;

            writing <= issue;
        end
    end

endmodule
