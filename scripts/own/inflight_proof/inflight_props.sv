// In-flight table bound

`include "sba_defs.vh"

module inflight_props #(
    parameter LIMIT = 4,
    parameter ENTRIES = `SBA_INFLIGHT_ENTRIES
) (
    input wire        clk,
    input wire        rst_n,
    input wire        scan_en,
    input wire        command_valid,
    input wire [7:0]  command_paddr,
    input wire        command_first,
    input wire [63:0] command_lane,
    input wire        drain_read_en,
    input wire [7:0]  drain_read_addr,
    input wire [63:0] bank_word
);

    // Uncommitted folds plus writes in flight, summed over the table. Each
    // live entry adds at least one, so this bound also caps the live count.
    localparam WORK_BOUND = 4;

    parity_engine #(
        .ENTRIES(ENTRIES)
    ) u_engine (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .command_valid  (command_valid),
        .command_paddr  (command_paddr),
        .command_first  (command_first),
        .command_lane   (command_lane),
        .drain_read_en  (drain_read_en),
        .drain_read_addr(drain_read_addr),
        .bank_word      (bank_word),
        .bank_read_en   (),
        .bank_read_addr (),
        .bank_write_en  (),
        .bank_write_addr(),
        .bank_write_data(),
        .fold_valid     (),
        .fold_pslot     (),
        .fold_count     (),
        .table_overflow ()
    );

    wire [ENTRIES-1:0]   live = u_engine.live;
    wire [ENTRIES-1:0]   requested = u_engine.word_requested;
    wire [ENTRIES-1:0]   due = u_engine.word_due;
    wire [ENTRIES*3-1:0] folds = u_engine.entry_folds;
    wire [ENTRIES*8-1:0] addr = u_engine.entry_addr;
    wire [ENTRIES*(ENTRIES-1)/2-1:0] opened_before = u_engine.opened_before;
    wire [ENTRIES-1:0]   pending;
    wire [ENTRIES-1:0]   writing;

    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : entry
            assign pending[e] = u_engine.entry[e].u_entry.pending;
            assign writing[e] = u_engine.entry[e].u_entry.writing;
        end
    endgenerate

    function automatic integer pair_index(input integer first, input integer second);
        pair_index = first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
    endfunction

    // Entry first opened before entry second
    function automatic logic older(input integer first, input integer second);
        if (first < second)
            older = opened_before[pair_index(first, second)];
        else
            older = !opened_before[pair_index(second, first)];
    endfunction

    // Count live entries and outstanding work
    integer live_count;
    integer work;

    always @* begin : count_table
        integer i;

        live_count = 0;
        work = 0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            live_count = live_count + live[i];
            work = work + folds[i*3 +: 3] + writing[i];
        end
    end

    // Claim: at most LIMIT live entries, none above index LIMIT
    always @* begin
        assert (live_count <= LIMIT);
        assert (live[ENTRIES-1:LIMIT+1] == 0);
    end

    // Reach the bound, which shows that the assumptions leave room for it
    always @* begin
        cover (live_count == LIMIT);
        cover (live[LIMIT]);
    end

    // Helper: outstanding work
    always @*
        assert (work <= WORK_BOUND);

    // Helper: one write, one bank read and one merge at a time
    always @* begin
        assert ((writing & (writing - 1)) == 0);
        assert ((requested & (requested - 1)) == 0);
        assert ((due & (due - 1)) == 0);
    end

    // Helper: state of each entry
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : entry_state
            wire [2:0] entry_folds = folds[e*3 +: 3];

            always @* begin
                if (!live[e])
                    assert (!pending[e] && !writing[e] && entry_folds == 0 && !requested[e] && !due[e]);
                if (live[e] && !writing[e])
                    assert (entry_folds != 0);
                if (pending[e])
                    assert (!writing[e] && requested[e] != due[e]);
                if (requested[e] || due[e])
                    assert (pending[e]);
            end
        end
    endgenerate

    // Helper: live entries hold distinct words and a strict age order
    genvar first, second, third;
    generate
        for (first = 0; first < ENTRIES; first = first + 1) begin : order_first
            for (second = 0; second < ENTRIES; second = second + 1) begin : order_second
                if (first < second) begin : distinct
                    always @*
                        if (live[first] && live[second])
                            assert (addr[first*8 +: 8] != addr[second*8 +: 8]);
                end

                for (third = 0; third < ENTRIES; third = third + 1) begin : order_third
                    if (first != second && second != third && first != third) begin : transitive
                        always @*
                            if (live[first] && live[second] && live[third] && older(first, second) && older(second, third))
                                assert (older(first, third));
                    end
                end
            end
        end
    endgenerate

endmodule
