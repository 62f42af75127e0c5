// Top-level smoke test

`timescale 1ns / 1ps

module top_smoke;

    localparam real CORE_HALF = 4.1665;
    localparam real APB_HALF = 10.0;
    localparam int STRIPES = 2;
    localparam int BEATS = STRIPES * 80;

    reg          core_clk = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          apb_pclk = 1'b0;
    reg          apb_presetn = 1'b0;

    reg          host_valid = 1'b0;
    wire         host_ready;
    reg  [255:0] host_data = 256'd0;
    reg  [15:0]  host_stripe = 16'd0;
    reg  [1:0]   host_member = 2'd0;
    reg  [3:0]   host_beat = 4'd0;

    wire         drv_valid;
    reg          drv_ready = 1'b1;
    wire [255:0] drv_data;
    wire [15:0]  drv_stripe;
    wire [2:0]   drv_member;
    wire [3:0]   drv_beat;

    reg          cpl_valid = 1'b0;
    wire         cpl_ready;
    reg  [15:0]  cpl_stripe = 16'd0;
    reg  [2:0]   cpl_member = 3'd0;

    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite = 1'b0;
    reg  [11:0]  apb_paddr = 12'd0;
    reg  [31:0]  apb_pwdata = 32'd0;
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

    reg  [15:0]  tags [0:STRIPES-1];
    reg  [255:0] seen_data [0:BEATS-1];
    reg  [15:0]  seen_stripe [0:BEATS-1];
    reg  [2:0]   seen_member [0:BEATS-1];
    reg  [3:0]   seen_beat [0:BEATS-1];
    int          seen = 0;
    int          passed = 0;
    int          failed = 0;

    sba_top u_dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .host_valid   (host_valid),
        .host_ready   (host_ready),
        .host_data    (host_data),
        .host_stripe  (host_stripe),
        .host_member  (host_member),
        .host_beat    (host_beat),
        .drv_valid    (drv_valid),
        .drv_ready    (drv_ready),
        .drv_data     (drv_data),
        .drv_stripe   (drv_stripe),
        .drv_member   (drv_member),
        .drv_beat     (drv_beat),
        .cpl_valid    (cpl_valid),
        .cpl_ready    (cpl_ready),
        .cpl_stripe   (cpl_stripe),
        .cpl_member   (cpl_member),
        .apb_pclk     (apb_pclk),
        .apb_presetn  (apb_presetn),
        .apb_psel     (apb_psel),
        .apb_penable  (apb_penable),
        .apb_pwrite   (apb_pwrite),
        .apb_paddr    (apb_paddr),
        .apb_pwdata   (apb_pwdata),
        .apb_prdata   (apb_prdata),
        .apb_pready   (apb_pready),
        .apb_pslverr  (apb_pslverr),
        .irq          (irq),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .shift_clk_top(1'b0),
        .shift_clk_s0 (1'b0),
        .shift_clk_s1 (1'b0),
        .shift_clk_s2 (1'b0),
        .shift_clk_s3 (1'b0),
        .scan_in_top  (24'd0),
        .scan_out_top (scan_out_top),
        .scan_in_slice(10'd0),
        .scan_out_s0  (scan_out_s0),
        .scan_out_s1  (scan_out_s1),
        .scan_out_s2  (scan_out_s2),
        .scan_out_s3  (scan_out_s3),
        .mbist_start  (1'b0),
        .mbist_done   (mbist_done),
        .mbist_fail   (mbist_fail)
    );

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(APB_HALF) apb_pclk = ~apb_pclk;

    // Make a lane value that differs in every field
    function automatic [63:0] lane_value(input [15:0] stripe, input [1:0] member, input [3:0] beat, input [1:0] lane);
        lane_value = {16'd0, stripe, 6'd0, member, 4'd0, beat, 6'd0, lane} * 64'h9E3779B97F4A7C15;
    endfunction

    function automatic [255:0] beat_value(input [15:0] stripe, input [1:0] member, input [3:0] beat);
        for (int lane = 0; lane < 4; lane++)
            beat_value[lane*64 +: 64] = lane_value(stripe, member, beat, lane[1:0]);
    endfunction

    function automatic [255:0] parity_value(input [15:0] stripe, input [3:0] beat);
        parity_value = 256'd0;
        for (int member = 0; member < 4; member++)
            parity_value = parity_value ^ beat_value(stripe, member[1:0], beat);
    endfunction

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
            $display("[%0t] ok: %s", $time, what);
        end else begin
            failed++;
            $display("[%0t] FAIL: %s", $time, what);
        end
    endtask

    // APB transfers, driven on the falling edge
    task automatic apb_access(input bit write, input [11:0] addr, input [31:0] wdata, output [31:0] rdata, output bit slverr);
        @(negedge apb_pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = addr;
        apb_pwdata = wdata;
        @(negedge apb_pclk);
        apb_penable = 1'b1;
        rdata = apb_prdata;
        slverr = apb_pslverr;
        @(negedge apb_pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    task automatic apb_write(input [11:0] addr, input [31:0] wdata, output bit slverr);
        reg [31:0] unused;
        apb_access(1'b1, addr, wdata, unused, slverr);
    endtask

    task automatic apb_read(input [11:0] addr, output [31:0] rdata);
        bit slverr;
        apb_access(1'b0, addr, 32'd0, rdata, slverr);
    endtask

    // Wait for STATUS to show a value under a mask
    task automatic wait_status(input [31:0] mask, input [31:0] value, input string what);
        reg [31:0] status;
        int tries;
        tries = 0;
        do begin
            apb_read(12'h00C, status);
            tries++;
        end while (((status & mask) != value) && tries < 200);
        check((status & mask) == value, $sformatf("%s (STATUS 0x%08x)", what, status));
    endtask

    // Host beats, driven on the falling edge
    task automatic send_beat(input [15:0] stripe, input [1:0] member, input [3:0] beat);
        bit taken;
        host_valid = 1'b1;
        host_data = beat_value(stripe, member, beat);
        host_stripe = stripe;
        host_member = member;
        host_beat = beat;
        do begin
            taken = host_ready;
            @(negedge core_clk);
        end while (!taken);
        host_valid = 1'b0;
    endtask

    // Record every drive beat as it is taken
    always @(negedge core_clk) begin
        if (drv_valid && drv_ready && seen < BEATS) begin
            seen_data[seen] = drv_data;
            seen_stripe[seen] = drv_stripe;
            seen_member[seen] = drv_member;
            seen_beat[seen] = drv_beat;
            seen++;
        end
    end

    initial begin
        reg [31:0] value;
        bit        slverr;
        int        index;
        int        wrong_order;
        int        wrong_data;

        tags[0] = 16'h1234;
        tags[1] = 16'hBEEF;

        $display("reset");
        #100;
        apb_presetn = 1'b1;
        core_rst_n = 1'b1;
        repeat (4) @(negedge core_clk);
        check(!$isunknown({host_ready, drv_valid, cpl_ready, apb_pready, apb_pslverr, irq, mbist_done, mbist_fail}), "no control output unknown after reset");
        check(!host_ready, "host port closed while halted");

        $display("resume over APB");
        apb_read(12'h000, value);
        check(value == 32'h53424101, "ID reads 0x53424101");
        wait_status(32'h0001_0001, 32'h0000_0001, "halted after reset");
        apb_write(12'h008, 32'h0000_0001, slverr);
        check(!slverr, "CMD.RESUME accepted");
        wait_status(32'h0000_0003, 32'h0000_0000, "running, no command busy");

        // Interleaved members fold into live in-flight entries; members sent one after
        // another find their entries retired, so later members read the parity bank
        $display("send stripe %04x, members interleaved by beat", tags[0]);
        @(negedge core_clk);
        for (int beat = 0; beat < 16; beat++)
            for (int member = 0; member < 4; member++)
                send_beat(tags[0], member[1:0], beat[3:0]);

        $display("send stripe %04x, members one after another", tags[1]);
        for (int member = 0; member < 4; member++)
            for (int beat = 0; beat < 16; beat++)
                send_beat(tags[1], member[1:0], beat[3:0]);

        $display("wait for %0d drive beats", BEATS);
        index = 0;
        while (seen < BEATS && index < 2000) begin
            @(negedge core_clk);
            index++;
        end
        check(seen == BEATS, $sformatf("%0d of %0d drive beats seen", seen, BEATS));

        wrong_order = 0;
        wrong_data = 0;
        for (int k = 0; k < seen; k++) begin
            int stripe;
            int member;
            int beat;
            reg [255:0] expected;
            stripe = k / 80;
            member = (k % 80) / 16;
            beat = k % 16;
            if (seen_stripe[k] != tags[stripe] || seen_member[k] != member[2:0] || seen_beat[k] != beat[3:0])
                wrong_order++;
            if (member == 4)
                expected = parity_value(tags[stripe], beat[3:0]);
            else
                expected = beat_value(tags[stripe], member[1:0], beat[3:0]);
            if (seen_data[k] !== expected) begin
                if (wrong_data < 4)
                    $display("  beat %0d (stripe %04x member %0d beat %0d): got %064x", k, seen_stripe[k], seen_member[k], seen_beat[k], seen_data[k]);
                wrong_data++;
            end
        end
        check(wrong_order == 0, $sformatf("drive order, %0d beats out of place", wrong_order));
        check(wrong_data == 0, $sformatf("data and parity, %0d beats wrong", wrong_data));

        $display("complete every segment");
        for (int stripe = 0; stripe < STRIPES; stripe++) begin
            for (int member = 0; member < 5; member++) begin
                bit taken;
                cpl_valid = 1'b1;
                cpl_stripe = tags[stripe];
                cpl_member = member[2:0];
                do begin
                    taken = cpl_ready;
                    @(negedge core_clk);
                end while (!taken);
                cpl_valid = 1'b0;
            end
        end

        wait_status(32'h007F_1F00, 32'h0040_0000, "table empty and 64 slots free");
        apb_read(12'h010, value);
        check(value == 32'd0, $sformatf("no error flags (ERR 0x%03x)", value));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "smoke test failed");
        $finish;
    end

    // Stop a hung run
    initial begin
        #200000;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "smoke test timed out");
    end

endmodule
