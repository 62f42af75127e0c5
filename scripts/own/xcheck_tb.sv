// Reset check in four states

`timescale 1ns/1ps

module xcheck_tb;

    localparam real CORE_PERIOD = 8.333;
    localparam real APB_PERIOD = 20.0;
    localparam int RESET_CYCLES = 12;
    localparam int RUN_CYCLES = 400;

    logic core_clk = 1'b0;
    logic apb_pclk = 1'b0;
    logic core_rst_n = 1'b1;
    logic apb_presetn = 1'b1;

    // Data inputs stay unknown while their valid or select is low
    logic         host_valid = 1'b0;
    logic [255:0] host_data = 'x;
    logic [15:0]  host_stripe = 'x;
    logic [1:0]   host_member = 'x;
    logic [3:0]   host_beat = 'x;
    logic         drv_ready = 1'b1;
    logic         cpl_valid = 1'b0;
    logic [15:0]  cpl_stripe = 'x;
    logic [2:0]   cpl_member = 'x;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'bx;
    logic [11:0]  apb_paddr = 'x;
    logic [31:0]  apb_pwdata = 'x;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [23:0]  scan_in_top = 'x;
    logic [9:0]   scan_in_slice = 'x;
    logic         mbist_start = 1'b0;

    wire          host_ready;
    wire          drv_valid;
    wire [255:0]  drv_data;
    wire [15:0]   drv_stripe;
    wire [2:0]    drv_member;
    wire [3:0]    drv_beat;
    wire          cpl_ready;
    wire [31:0]   apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire          irq;
    wire [23:0]   scan_out_top;
    wire [9:0]    scan_out_s0;
    wire [9:0]    scan_out_s1;
    wire [9:0]    scan_out_s2;
    wire [9:0]    scan_out_s3;
    wire          mbist_done;
    wire          mbist_fail;

    sba_top dut (
        .core_clk(core_clk), .core_rst_n(core_rst_n),
        .host_valid(host_valid), .host_ready(host_ready), .host_data(host_data),
        .host_stripe(host_stripe), .host_member(host_member), .host_beat(host_beat),
        .drv_valid(drv_valid), .drv_ready(drv_ready), .drv_data(drv_data),
        .drv_stripe(drv_stripe), .drv_member(drv_member), .drv_beat(drv_beat),
        .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl_stripe(cpl_stripe), .cpl_member(cpl_member),
        .apb_pclk(apb_pclk), .apb_presetn(apb_presetn), .apb_psel(apb_psel), .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
        .apb_pready(apb_pready), .apb_pslverr(apb_pslverr), .irq(irq),
        .test_mode(test_mode), .scan_en(scan_en),
        .shift_clk_top(1'b0), .shift_clk_s0(1'b0), .shift_clk_s1(1'b0), .shift_clk_s2(1'b0), .shift_clk_s3(1'b0),
        .scan_in_top(scan_in_top), .scan_out_top(scan_out_top), .scan_in_slice(scan_in_slice),
        .scan_out_s0(scan_out_s0), .scan_out_s1(scan_out_s1), .scan_out_s2(scan_out_s2), .scan_out_s3(scan_out_s3),
        .mbist_start(mbist_start), .mbist_done(mbist_done), .mbist_fail(mbist_fail)
    );

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    // Start the APB clock out of phase with the core clock
    initial begin
        #3.1;
        forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
    end

    int checks = 0;
    int unknowns = 0;
    bit checking = 1'b0;

    // Check every control output at each core clock's falling edge
    always @(negedge core_clk) begin
        if (checking) begin
            checks++;
            check_known("host_ready", host_ready);
            check_known("drv_valid", drv_valid);
            check_known("cpl_ready", cpl_ready);
            check_known("apb_pready", apb_pready);
            check_known("apb_pslverr", apb_pslverr);
            check_known("irq", irq);
            check_known("mbist_done", mbist_done);
            check_known("mbist_fail", mbist_fail);
            check_known("scan_out_top", ^scan_out_top);
            check_known("scan_out_s0", ^scan_out_s0);
            check_known("scan_out_s1", ^scan_out_s1);
            check_known("scan_out_s2", ^scan_out_s2);
            check_known("scan_out_s3", ^scan_out_s3);
        end
    end

    task automatic check_known(string name, logic value);
        if ($isunknown(value)) begin
            unknowns++;
            if (unknowns <= 10)
                $display("xcheck: %s unknown at %0t ps", name, $time);
        end
    endtask

    // One APB access; the slave has no wait states
    task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
        @(posedge apb_pclk);
        #1;
        apb_psel = 1'b1;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? data : 'x;
        @(posedge apb_pclk);
        #1;
        apb_penable = 1'b1;
        @(posedge apb_pclk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'bx;
        apb_paddr = 'x;
        apb_pwdata = 'x;
    endtask

    initial begin
        // Assert both resets with the clocks running, and start checking
        #5;
        core_rst_n = 1'b0;
        apb_presetn = 1'b0;
        repeat (2) @(posedge core_clk);
        checking = 1'b1;
        $display("xcheck: both resets asserted, checking 13 control outputs at every core clock");
        repeat (RESET_CYCLES) @(posedge core_clk);

        // Release the APB reset, then the core reset
        #1 apb_presetn = 1'b1;
        repeat (5) @(posedge core_clk);
        #1 core_rst_n = 1'b1;
        $display("xcheck: resets released at %0t ps", $time);
        repeat (50) @(posedge core_clk);

        // Resume and read the identification and status registers
        apb_access(1'b1, 12'h008, 32'h1);
        apb_access(1'b0, 12'h000, 32'h0);
        apb_access(1'b0, 12'h00C, 32'h0);
        apb_access(1'b0, 12'h020, 32'h0);
        $display("xcheck: CMD.RESUME written, ID, STATUS and an unmapped address read");
        repeat (RUN_CYCLES) @(posedge core_clk);

        $display("xcheck: host_ready %b, drv_valid %b, cpl_ready %b after the resume", host_ready, drv_valid, cpl_ready);
        $display("xcheck: %0d cycles checked, %0d unknown values", checks, unknowns);
        if (checks == 0)
            $display("FAIL: no cycle was checked");
        else if (unknowns > 0)
            $display("FAIL: %0d unknown values on control outputs after reset", unknowns);
        else
            $display("PASS: 13 control outputs known in all %0d cycles from reset", checks);
        $finish;
    end

endmodule
