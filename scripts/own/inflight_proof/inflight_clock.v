// In-flight proof harness

// Every host, lookup and drain input is left free at every step, reset
// included after the first one, and no rule of the host port or the stripe
// table is assumed. Scan enable stays low, as in functional mode, because in
// shift the table holds scan data.
module inflight_clock (
    input wire        rst_n,
    input wire        host_valid,
    input wire [15:0] host_stripe,
    input wire [1:0]  host_member,
    input wire [3:0]  host_beat,
    input wire        running,
    input wire        command_stall,
    input wire        lookup_hit,
    input wire        lookup_open,
    input wire        lookup_aborted,
    input wire        lookup_expected,
    input wire        lookup_first,
    input wire [5:0]  lookup_slot,
    input wire [3:0]  lookup_entry,
    input wire        entry_valid,
    input wire [3:0]  entry_index,
    input wire        slot_valid,
    input wire [5:0]  slot_index,
    input wire        read_valid,
    input wire        read_parity,
    input wire        read_bank,
    input wire [8:0]  read_addr
);

    reg clk;

    // Toggle the clock on every solver step, so that the clock gates and
    // their latches are modelled
    always @($global_clock)
        clk <= !clk;

    // Start in reset
    initial assume (!rst_n);

    inflight_props u_props (
        .clk            (clk),
        .rst_n          (rst_n),
        .host_valid     (host_valid),
        .host_stripe    (host_stripe),
        .host_member    (host_member),
        .host_beat      (host_beat),
        .running        (running),
        .command_stall  (command_stall),
        .lookup_hit     (lookup_hit),
        .lookup_open    (lookup_open),
        .lookup_aborted (lookup_aborted),
        .lookup_expected(lookup_expected),
        .lookup_first   (lookup_first),
        .lookup_slot    (lookup_slot),
        .lookup_entry   (lookup_entry),
        .entry_valid    (entry_valid),
        .entry_index    (entry_index),
        .slot_valid     (slot_valid),
        .slot_index     (slot_index),
        .read_valid     (read_valid),
        .read_parity    (read_parity),
        .read_bank      (read_bank),
        .read_addr      (read_addr)
    );

endmodule
