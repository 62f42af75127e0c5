// In-flight proof harness

// Every input of the parity engine is left free at every step, reset
// included after the first one, and no rule of the top's command bus is
// assumed. The slice only registers the write command on its way to the
// engine and feeds it bank words, so no sequence that the slice can give is
// left out.
module inflight_clock (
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
        .scan_en        (scan_en),
        .command_valid  (command_valid),
        .command_paddr  (command_paddr),
        .command_first  (command_first),
        .command_lane   (command_lane),
        .drain_read_en  (drain_read_en),
        .drain_read_addr(drain_read_addr),
        .bank_word      (bank_word)
    );

endmodule
