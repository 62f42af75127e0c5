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

    localparam PAIRS = ENTRIES * (ENTRIES - 1) / 2;

    wire [ENTRIES-1:0]    match;
    wire [ENTRIES-1:0]    eligible;
    wire [ENTRIES-1:0]    live;
    wire [ENTRIES*3-1:0]  entry_folds;
    wire [ENTRIES*8-1:0]  entry_addr;
    wire [ENTRIES*64-1:0] entry_value;

    reg  [ENTRIES-1:0]    free_select;
    wire [ENTRIES-1:0]    claim;
    wire [ENTRIES-1:0]    hit;
    wire [ENTRIES-1:0]    open;
    wire                  miss;
    wire                  table_full;
    wire                  fold_read;

    reg  [ENTRIES-1:0]    word_requested;
    reg  [ENTRIES-1:0]    word_due;

    reg  [PAIRS-1:0]      opened_before;
    reg  [PAIRS-1:0]      opened_before_next;
    reg  [ENTRIES-1:0]    issue;

    reg  [7:0]            selected_addr;
    reg  [63:0]           selected_value;
    reg  [2:0]            selected_folds;
    wire                  write_clk;
    reg                   write_valid;
    reg  [7:0]            write_addr;
    reg  [63:0]           write_data;
    reg  [2:0]            write_folds;

    // Bit of the age matrix for entries first < second
    function automatic integer pair_index;
        input integer first;
        input integer second;
        begin
            pair_index = first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
        end
    endfunction

    // Table entries
    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : entry
            inflight_entry u_entry (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .claim        (claim[e]),
                .open         (open[e]),
                .open_pending (~command_first),
                .fold         (hit[e]),
                .merge        (word_due[e]),
                .issue        (issue[e]),
                .command_paddr(command_paddr),
                .command_lane (command_lane),
                .bank_word    (bank_word),
                .match        (match[e]),
                .eligible     (eligible[e]),
                .live         (live[e]),
                .folds        (entry_folds[e*3 +: 3]),
                .addr         (entry_addr[e*8 +: 8]),
                .value        (entry_value[e*64 +: 64])
            );
        end
    endgenerate

    // Find the lowest free entry
    always @* begin : find_free
        integer i;
        reg     free_found;

        free_select = {ENTRIES{1'b0}};
        free_found = 1'b0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            free_select[i] = ~live[i] & ~free_found;
            free_found = free_found | ~live[i];
        end
    end

    // Match the command against every live entry
    assign hit = match & {ENTRIES{command_valid}};
    assign miss = command_valid & ~(|match);
    assign table_full = &live;

    // Load every command into the free entry, which goes live only on a miss.
    // This keeps the match out of the 64-bit load path.
    assign claim = free_select & {ENTRIES{command_valid}};
    assign open = free_select & {ENTRIES{miss}};

    // Read the bank word for a later member's miss
    assign fold_read = miss & ~command_first & ~table_full;

    // Follow the bank word to its entry
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_requested <= {ENTRIES{1'b0}};
            word_due <= {ENTRIES{1'b0}};
        end else begin
            word_requested <= open & {ENTRIES{~command_first}};
            word_due <= word_requested;
        end
    end

    // Record which entry opened first
    always @* begin : record_order
        integer i;
        integer j;

        opened_before_next = opened_before;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            for (j = i + 1; j < ENTRIES; j = j + 1) begin
                if (open[j])
                    opened_before_next[pair_index(i, j)] = 1'b1;
                else if (open[i])
                    opened_before_next[pair_index(i, j)] = 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            opened_before <= {PAIRS{1'b0}};
        else
            opened_before <= opened_before_next;
    end

    // Pick the oldest entry ready to write
    always @* begin : pick_oldest
        integer i;
        integer j;
        reg     blocked;

        for (i = 0; i < ENTRIES; i = i + 1) begin
            blocked = 1'b0;
            for (j = 0; j < ENTRIES; j = j + 1) begin
                if (j < i)
                    blocked = blocked | (eligible[j] & opened_before[pair_index(j, i)]);
                else if (j > i)
                    blocked = blocked | (eligible[j] & ~opened_before[pair_index(i, j)]);
            end
            issue[i] = eligible[i] & ~blocked;
        end
    end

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
    assign bank_read_en = drain_read_en | fold_read;
    assign bank_read_addr = drain_read_en ? drain_read_addr : command_paddr;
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
