// In-flight proof harness

// Every host, lookup, drain, command and memory test input is left free at
// every step, reset included after the first one, and no rule of the host
// port or the stripe table is assumed. Scan enable stays low, as in
// functional mode, because in shift the table holds scan data.
module inflight_clock #(
    parameter SKEW = 2
) (
    input wire        core_rst_n,
    input wire        top_late,
    input wire        slice_late,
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
    input wire [8:0]  read_addr,
    input wire        command_request,
    input wire [25:0] command_held,
    input wire        mbist_start,
    input wire        all_free,
    input wire [15:0] slice_fail
);

    localparam LATE_STEPS = 2 * SKEW;

    reg clk;

    // Toggle the clock on every solver step, so that the clock gates and
    // their latches are modelled
    always @($global_clock)
        clk <= !clk;

    // Start in reset
    initial assume (!core_rst_n);

    // Hold test_mode at one level, as a static pin
    (* anyconst *) reg test_mode;

    // Let each synchronizer see the release of core_rst_n up to LATE_STEPS
    // half cycles after the pin, on its own. This stands for the spread of
    // the reset's arrival and for a first stage that resolves late, so the
    // two synchronizers release up to SKEW cycles apart, in either order.
    reg       core_rst_n_previous;
    reg       top_late_previous;
    reg       slice_late_previous;
    reg [3:0] high_steps;

    always @($global_clock) begin
        core_rst_n_previous <= core_rst_n;
        top_late_previous <= top_late;
        slice_late_previous <= slice_late;
        if (!core_rst_n)
            high_steps <= 4'd0;
        else if (high_steps != 4'd15)
            high_steps <= high_steps + 4'd1;
    end

    always @* begin
        if (top_late)
            assume (high_steps < LATE_STEPS && (top_late_previous || !core_rst_n_previous));
        if (slice_late)
            assume (high_steps < LATE_STEPS && (slice_late_previous || !core_rst_n_previous));
    end

    inflight_props u_props (
        .clk              (clk),
        .test_mode        (test_mode),
        .top_reset_in_n   (core_rst_n & ~top_late),
        .slice_reset_in_n (core_rst_n & ~slice_late),
        .host_valid       (host_valid),
        .host_stripe      (host_stripe),
        .host_member      (host_member),
        .host_beat        (host_beat),
        .running          (running),
        .command_stall    (command_stall),
        .lookup_hit       (lookup_hit),
        .lookup_open      (lookup_open),
        .lookup_aborted   (lookup_aborted),
        .lookup_expected  (lookup_expected),
        .lookup_first     (lookup_first),
        .lookup_slot      (lookup_slot),
        .lookup_entry     (lookup_entry),
        .entry_valid      (entry_valid),
        .entry_index      (entry_index),
        .slot_valid       (slot_valid),
        .slot_index       (slot_index),
        .read_valid       (read_valid),
        .read_parity      (read_parity),
        .read_bank        (read_bank),
        .read_addr        (read_addr),
        .command_request  (command_request),
        .command_held     (command_held),
        .mbist_start      (mbist_start),
        .all_free         (all_free),
        .slice_fail       (slice_fail)
    );

endmodule
