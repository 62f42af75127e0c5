// Survivor proof harness

// Every input of the pair is free at every step, reset included after the
// first one.
module survivor_clock (
    input wire         rst_n,
    input wire [255:0] stimulus
);

    reg clk;

    // Toggle the clock on every solver step, so that the clock gates and
    // their latches are modelled
    always @($global_clock)
        clk <= !clk;

    // Start in reset
    initial assume (!rst_n);

    `PAIR u_pair (
        .clk     (clk),
        .rst_n   (rst_n),
        .stimulus(stimulus)
    );

endmodule
