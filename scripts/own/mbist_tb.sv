// Memory test on the netlists

`timescale 1ns/1ps

module mbist_tb;

    localparam real CORE_PERIOD = 8.333;
    localparam real APB_PERIOD = 20.0;
    localparam int MIN_CYCLES = 4900;
    localparam int MAX_CYCLES = 5500;
    localparam int WAIT_CYCLES = 9000;

    logic core_clk = 1'b0;
    logic apb_pclk = 1'b0;
    logic core_rst_n = 1'b0;
    logic apb_presetn = 1'b0;
    logic apb_psel = 1'b0;
    logic apb_penable = 1'b0;
    logic apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = 12'h0;
    logic [31:0] apb_pwdata = 32'h0;
    logic mbist_start = 1'b0;

    wire         host_ready;
    wire         drv_valid;
    wire [255:0] drv_data;
    wire [15:0]  drv_stripe;
    wire [2:0]   drv_member;
    wire [3:0]   drv_beat;
    wire         cpl_ready;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         irq;
    wire [23:0]  scan_out_top;
    wire [9:0]   scan_out_s0;
    wire [9:0]   scan_out_s1;
    wire [9:0]   scan_out_s2;
    wire [9:0]   scan_out_s3;
    wire         mbist_done;
    wire         mbist_fail;

    sba_top dut (
        .core_clk(core_clk), .core_rst_n(core_rst_n),
        .host_valid(1'b0), .host_ready(host_ready), .host_data(256'd0),
        .host_stripe(16'd0), .host_member(2'd0), .host_beat(4'd0),
        .drv_valid(drv_valid), .drv_ready(1'b1), .drv_data(drv_data),
        .drv_stripe(drv_stripe), .drv_member(drv_member), .drv_beat(drv_beat),
        .cpl_valid(1'b0), .cpl_ready(cpl_ready), .cpl_stripe(16'd0), .cpl_member(3'd0),
        .apb_pclk(apb_pclk), .apb_presetn(apb_presetn), .apb_psel(apb_psel), .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
        .apb_pready(apb_pready), .apb_pslverr(apb_pslverr), .irq(irq),
        .test_mode(1'b0), .scan_en(1'b0),
        .shift_clk_top(1'b0), .shift_clk_s0(1'b0), .shift_clk_s1(1'b0), .shift_clk_s2(1'b0), .shift_clk_s3(1'b0),
        .scan_in_top(24'd0), .scan_out_top(scan_out_top), .scan_in_slice(10'd0),
        .scan_out_s0(scan_out_s0), .scan_out_s1(scan_out_s1), .scan_out_s2(scan_out_s2), .scan_out_s3(scan_out_s3),
        .mbist_start(mbist_start), .mbist_done(mbist_done), .mbist_fail(mbist_fail)
    );

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    initial begin
        #3.1;
        forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
    end

    int failures = 0;

    task automatic fail(string text);
        failures++;
        $display("mbist: error: %s", text);
    endtask

    // One APB access; the slave has no wait states
    task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
        @(posedge apb_pclk);
        #1;
        apb_psel = 1'b1;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(posedge apb_pclk);
        #1;
        apb_penable = 1'b1;
        @(posedge apb_pclk);
        read_data = apb_prdata;
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic core_reset();
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (10) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (10) @(negedge core_clk);
    endtask

    // Start from the pin, wait for done and read the result register
    task automatic run_test(string name, bit expect_fail, logic [31:0] expect_result);
        int cycles;
        logic [31:0] result;
        @(negedge core_clk);
        mbist_start = 1'b1;
        repeat (3) @(negedge core_clk);
        mbist_start = 1'b0;
        cycles = 3;
        while (mbist_done !== 1'b1 && cycles < WAIT_CYCLES) begin
            @(negedge core_clk);
            cycles++;
        end
        if (mbist_done !== 1'b1) begin
            fail($sformatf("%s: mbist_done not high after %0d cycles", name, WAIT_CYCLES));
            return;
        end
        $display("mbist: %s: done after %0d cycles, mbist_fail %b", name, cycles, mbist_fail);
        if (cycles < MIN_CYCLES || cycles > MAX_CYCLES)
            fail($sformatf("%s: %0d cycles, outside %0d to %0d", name, cycles, MIN_CYCLES, MAX_CYCLES));
        if (mbist_fail !== expect_fail)
            fail($sformatf("%s: mbist_fail %b, expected %b", name, mbist_fail, expect_fail));

        // Let the status mirror refresh twice before reading it
        repeat (40) @(posedge apb_pclk);
        apb_access(1'b0, 12'h01C, 32'h0, result);
        $display("mbist: %s: MBIST_RESULT 0x%08h", name, result);
        if (result !== expect_result)
            fail($sformatf("%s: MBIST_RESULT 0x%08h, expected 0x%08h", name, result, expect_result));
    endtask

    initial begin
        logic [31:0] data;

        // Release the resets; the memory test may start while the core is halted
        repeat (10) @(negedge core_clk);
        apb_presetn = 1'b1;
        core_rst_n = 1'b1;
        repeat (10) @(negedge core_clk);
        apb_access(1'b0, 12'h000, 32'h0, data);
        $display("mbist: ID 0x%08h", data);
        if (data !== 32'h53424101)
            fail($sformatf("ID reads 0x%08h", data));

        // March C- over all 16 SRAMs without a fault
        run_test("clean run", 1'b0, 32'h0);

        // Invert bit 0 of every write to data bank 0 of each slice
        core_reset();
        apb_access(1'b1, 12'h004, 32'h1, data);
        repeat (20) @(posedge apb_pclk);
        run_test("run with CTRL.MBIST_INJECT", 1'b1, 32'h00001111);

        if (failures == 0)
            $display("PASS: March C- passed on all 16 SRAMs and failed the four data bank 0 SRAMs under injection");
        else
            $display("FAIL: %0d errors in the memory test", failures);
        $finish;
    end

endmodule
