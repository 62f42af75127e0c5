// Clocks and resets

module clock_reset (
    input  wire core_clk,
    input  wire apb_pclk,
    input  wire shift_clk_top,
    input  wire shift_clk_s0,
    input  wire shift_clk_s1,
    input  wire shift_clk_s2,
    input  wire shift_clk_s3,
    input  wire test_mode,
    input  wire core_rst_n,
    input  wire apb_presetn,
    output wire top_clk,
    output wire apb_clk,
    output wire slice0_clk,
    output wire slice1_clk,
    output wire slice2_clk,
    output wire slice3_clk,
    output wire top_rst_n,
    output wire apb_rst_n
);

    // Group clocks
    clock_mux u_top_mux (
        .functional_clk(core_clk),
        .shift_clk     (shift_clk_top),
        .test_mode     (test_mode),
        .clk           (top_clk)
    );

    clock_mux u_slice0_mux (
        .functional_clk(core_clk),
        .shift_clk     (shift_clk_s0),
        .test_mode     (test_mode),
        .clk           (slice0_clk)
    );

    clock_mux u_slice1_mux (
        .functional_clk(core_clk),
        .shift_clk     (shift_clk_s1),
        .test_mode     (test_mode),
        .clk           (slice1_clk)
    );

    clock_mux u_slice2_mux (
        .functional_clk(core_clk),
        .shift_clk     (shift_clk_s2),
        .test_mode     (test_mode),
        .clk           (slice2_clk)
    );

    clock_mux u_slice3_mux (
        .functional_clk(core_clk),
        .shift_clk     (shift_clk_s3),
        .test_mode     (test_mode),
        .clk           (slice3_clk)
    );

    // The APB flops shift with the top group
    clock_mux u_apb_mux (
        .functional_clk(apb_pclk),
        .shift_clk     (shift_clk_top),
        .test_mode     (test_mode),
        .clk           (apb_clk)
    );

    // Reset releases
    reset_sync u_top_reset (
        .clk      (top_clk),
        .rst_in_n (core_rst_n),
        .test_mode(test_mode),
        .rst_out_n(top_rst_n)
    );

    reset_sync u_apb_reset (
        .clk      (apb_clk),
        .rst_in_n (apb_presetn),
        .test_mode(test_mode),
        .rst_out_n(apb_rst_n)
    );

endmodule
