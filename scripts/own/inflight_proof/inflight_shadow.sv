// In-flight table shadow

`include "sba_defs.vh"

module inflight_shadow #(
    parameter ENTRIES = `SBA_INFLIGHT_ENTRIES,
    parameter STATE_BITS = 6 * ENTRIES + ENTRIES * 3 + ENTRIES * 8 + ENTRIES * (ENTRIES - 1) / 2
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  command_valid,
    input  wire [7:0]            command_paddr,
    input  wire                  command_first,
    input  wire                  drain_read_en,
    output wire [STATE_BITS-1:0] state,
    output wire                  overflow
);

    wire table_full;
    wire miss;

    wire [ENTRIES-1:0] pending;
    wire [ENTRIES-1:0] writing;

    inflight_table #(
        .ENTRIES(ENTRIES)
    ) u_table (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .command_valid (command_valid),
        .command_paddr (command_paddr),
        .command_first (command_first),
        .drain_read_en (drain_read_en),
        .any_match     (),
        .table_full    (table_full),
        .miss          (miss),
        .claim         (),
        .hit           (),
        .word_due      (),
        .issue         (),
        .fold_read_en  (),
        .fold_read_addr(),
        .live          (),
        .waiting       (),
        .entry_folds   (),
        .entry_addr    ()
    );

    assign overflow = miss & table_full;

    // Collect the state in the harness's field order
    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : entry
            assign pending[e] = u_table.entry[e].u_entry.pending;
            assign writing[e] = u_table.entry[e].u_entry.writing;
        end
    endgenerate

    assign state = {
        u_table.live,
        pending,
        u_table.waiting,
        writing,
        u_table.word_requested,
        u_table.word_due,
        u_table.entry_folds,
        u_table.entry_addr,
        u_table.opened_before
    };

endmodule
