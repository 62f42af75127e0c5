// Parity engine

`include "sba_defs.vh"

module parity_engine #(
    parameter ENTRIES = `SBA_INFLIGHT_ENTRIES
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        command_valid,
    input  wire [7:0]  command_paddr,
    input  wire        command_first,
    input  wire [63:0] command_lane,
    input  wire        drain_read_en,
    input  wire [7:0]  drain_read_addr,
    input  wire [63:0] bank_word,
    output wire        bank_read_en,
    output wire [7:0]  bank_read_addr,
    output wire        bank_write_en,
    output wire [7:0]  bank_write_addr,
    output wire [63:0] bank_write_data,
    output reg         fold_valid,
    output reg  [3:0]  fold_pslot,
    output reg  [2:0]  fold_count,
    output reg         table_overflow
);

    wire                  table_full;
    wire                  miss;
    wire [ENTRIES-1:0]    claim;
    wire [ENTRIES-1:0]    hit;
    wire [ENTRIES-1:0]    word_due;
    wire [ENTRIES-1:0]    issue;
    wire                  fold_read_en;
    wire [7:0]            fold_read_addr;
    wire [ENTRIES*3-1:0]  entry_folds;
    wire [ENTRIES*8-1:0]  entry_addr;
    wire [ENTRIES*64-1:0] entry_value;

    reg  [7:0]            selected_addr;
    reg  [63:0]           selected_value;
    reg  [2:0]            selected_folds;
    wire                  write_clk;
    reg                   write_valid;
    reg  [7:0]            write_addr;
    reg  [63:0]           write_data;
    reg  [2:0]            write_folds;

    // Table control, shared with the top's model of it
    inflight_table #(
        .ENTRIES(ENTRIES)
    ) u_table (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .command_valid (command_valid),
        .command_paddr (command_paddr),
        .command_first (command_first),
        .drain_read_en (drain_read_en),
        .any_match     (),
        .table_full    (table_full),
        .miss          (miss),
        .claim         (claim),
        .hit           (hit),
        .word_due      (word_due),
        .issue         (issue),
        .fold_read_en  (fold_read_en),
        .fold_read_addr(fold_read_addr),
        .live          (),
        .waiting       (),
        .entry_folds   (entry_folds),
        .entry_addr    (entry_addr)
    );

    // Entry values
    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : entry
            wire        value_clk;
            wire [63:0] fold_term;
            wire [63:0] merge_term;
            reg  [63:0] value;

            // Gate the value unless it takes a lane or a bank word
            clock_gate u_value_gate (
                .clk        (clk),
                .enable     (claim[e] | hit[e] | word_due[e]),
                .test_enable(scan_en),
                .gated_clk  (value_clk)
            );

            // Load the command, or fold in the lane and the bank word
            assign fold_term = hit[e] ? command_lane : 64'd0;
            assign merge_term = word_due[e] ? bank_word : 64'd0;

            always @(posedge value_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 64'd0;
                else if (claim[e])
                    value <= command_lane;
                else
                    value <= value ^ fold_term ^ merge_term;
            end

            assign entry_value[e*64 +: 64] = value;
        end
    endgenerate

    // Select the picked entry
    always @* begin : select_entry
        integer i;

        selected_addr = 8'd0;
        selected_value = 64'd0;
        selected_folds = 3'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            selected_addr = selected_addr | (entry_addr[i*8 +: 8] & {8{issue[i]}});
            selected_value = selected_value | (entry_value[i*64 +: 64] & {64{issue[i]}});
            selected_folds = selected_folds | (entry_folds[i*3 +: 3] & {3{issue[i]}});
        end
    end

    // Load the port B write register
    clock_gate u_write_gate (
        .clk        (clk),
        .enable     (|issue),
        .test_enable(scan_en),
        .gated_clk  (write_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_addr <= 8'd0;
            write_data <= 64'd0;
            write_folds <= 3'd0;
        end else begin
            write_addr <= selected_addr;
            write_data <= selected_value;
            write_folds <= selected_folds;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_valid <= 1'b0;
        else
            write_valid <= |issue;
    end

    // Drive the bank ports; drain reads take port A first
    assign bank_read_en = drain_read_en | fold_read_en;
    assign bank_read_addr = drain_read_en ? drain_read_addr : fold_read_addr;
    assign bank_write_en = write_valid;
    assign bank_write_addr = write_addr;
    assign bank_write_data = write_data;

    // Report landed writes and overflow
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fold_valid <= 1'b0;
            fold_pslot <= 4'd0;
            fold_count <= 3'd0;
            table_overflow <= 1'b0;
        end else begin
            fold_valid <= write_valid;
            fold_pslot <= write_addr[7:4];
            fold_count <= write_folds;
            table_overflow <= miss & table_full;
        end
    end

endmodule
