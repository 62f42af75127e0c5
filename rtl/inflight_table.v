// In-flight table control

`include "sba_defs.vh"

module inflight_table #(
    parameter ENTRIES = `SBA_INFLIGHT_ENTRIES
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,
    input  wire                 command_valid,
    input  wire [7:0]           command_paddr,
    input  wire                 command_first,
    input  wire                 drain_read_en,
    output wire                 any_match,
    output wire                 table_full,
    output wire                 miss,
    output wire [ENTRIES-1:0]   claim,
    output wire [ENTRIES-1:0]   hit,
    output reg  [ENTRIES-1:0]   word_due,
    output reg  [ENTRIES-1:0]   issue,
    output wire                 fold_read_en,
    output reg  [7:0]           fold_read_addr,
    output wire [ENTRIES-1:0]   live,
    output wire [ENTRIES-1:0]   waiting,
    output wire [ENTRIES*3-1:0] entry_folds,
    output wire [ENTRIES*8-1:0] entry_addr
);

    localparam PAIRS = ENTRIES * (ENTRIES - 1) / 2;

    wire [ENTRIES-1:0]    match;
    wire [ENTRIES-1:0]    eligible;
    wire [ENTRIES-1:0]    open;
    reg  [ENTRIES-1:0]    free_select;
    reg  [ENTRIES-1:0]    grant;
    wire                  direct_read;
    wire                  open_waiting;

    reg  [ENTRIES-1:0]    word_requested;

    reg  [PAIRS-1:0]      opened_before;
    reg  [PAIRS-1:0]      opened_before_next;

    // Bit of the age matrix for entries first < second
    function automatic integer pair_index;
        input integer first;
        input integer second;
        begin
            pair_index = first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
        end
    endfunction

    // Keep the oldest requester of a set
    function automatic [ENTRIES-1:0] oldest;
        input [ENTRIES-1:0] request;
        input [PAIRS-1:0]   order;
        integer i;
        integer j;
        reg     blocked;
        begin
            for (i = 0; i < ENTRIES; i = i + 1) begin
                blocked = 1'b0;
                for (j = 0; j < ENTRIES; j = j + 1) begin
                    if (j < i)
                        blocked = blocked | (request[j] & order[pair_index(j, i)]);
                    else if (j > i)
                        blocked = blocked | (request[j] & ~order[pair_index(i, j)]);
                end
                oldest[i] = request[i] & ~blocked;
            end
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
                .open_waiting (open_waiting),
                .fold         (hit[e]),
                .merge        (word_due[e]),
                .grant        (grant[e]),
                .issue        (issue[e]),
                .command_paddr(command_paddr),
                .match        (match[e]),
                .eligible     (eligible[e]),
                .live         (live[e]),
                .read_waiting (waiting[e]),
                .folds        (entry_folds[e*3 +: 3]),
                .addr         (entry_addr[e*8 +: 8])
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
    assign any_match = |match;
    assign hit = match & {ENTRIES{command_valid}};
    assign miss = command_valid & ~any_match;
    assign table_full = &live;

    // Offer every command to the free entry, which goes live only on a miss.
    // This keeps the match out of the 64-bit load path.
    assign claim = free_select & {ENTRIES{command_valid}};
    assign open = free_select & {ENTRIES{miss}};

    // Give port A to a drain read, then to the oldest waiting fold read, then to a new miss
    always @* begin
        grant = oldest(waiting, opened_before) & {ENTRIES{~drain_read_en}};
    end

    assign direct_read = ~drain_read_en & ~(|waiting);
    assign open_waiting = ~command_first & ~direct_read;
    assign fold_read_en = (|grant) | (miss & ~command_first & ~table_full & direct_read);

    always @* begin : select_read
        integer i;

        fold_read_addr = (|grant) ? 8'd0 : command_paddr;
        for (i = 0; i < ENTRIES; i = i + 1)
            fold_read_addr = fold_read_addr | (entry_addr[i*8 +: 8] & {8{grant[i]}});
    end

    // Follow the bank word to its entry, two cycles behind the read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_requested <= {ENTRIES{1'b0}};
            word_due <= {ENTRIES{1'b0}};
        end else begin
            word_requested <= grant | (open & {ENTRIES{~command_first & direct_read}});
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
    always @* begin
        issue = oldest(eligible, opened_before);
    end

endmodule
