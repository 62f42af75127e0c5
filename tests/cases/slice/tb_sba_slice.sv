// Slice unit testbench

`include "sba_defs.vh"
`timescale 1ns/1ps

module tb_sba_slice #(
    parameter int ENTRIES = 16
);

    localparam int QUEUE_DEPTH = `SBA_WRITE_QUEUE;
    localparam int QUIET_CYCLES = 16;

    // Ports
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [`SBA_SCAN_CHAINS_SLICE-1:0] scan_in = '0;
    wire  [`SBA_SCAN_CHAINS_SLICE-1:0] scan_out;
    logic        wr_valid = 1'b0;
    logic        wr_bank = 1'b0;
    logic [8:0]  wr_addr = 9'd0;
    logic [7:0]  wr_paddr = 8'd0;
    logic        wr_first = 1'b0;
    logic [63:0] wr_lane = 64'd0;
    logic        rd_valid = 1'b0;
    logic        rd_parity = 1'b0;
    logic        rd_bank = 1'b0;
    logic [8:0]  rd_addr = 9'd0;
    wire         rd_lane_valid;
    wire  [63:0] rd_lane;
    wire         st_fold_valid;
    wire  [3:0]  st_fold_pslot;
    wire  [2:0]  st_fold_count;
    wire  [1:0]  st_error;
    logic        bist_en = 1'b0;
    logic        bist_valid = 1'b0;
    logic        bist_write = 1'b0;
    logic [8:0]  bist_addr = 9'd0;
    logic        bist_data = 1'b0;
    logic        bist_inject = 1'b0;
    logic        bist_clear = 1'b0;
    wire  [3:0]  bist_fail;

    sba_slice #(
        .INFLIGHT_ENTRIES(ENTRIES)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .wr_valid     (wr_valid),
        .wr_bank      (wr_bank),
        .wr_addr      (wr_addr),
        .wr_paddr     (wr_paddr),
        .wr_first     (wr_first),
        .wr_lane      (wr_lane),
        .rd_valid     (rd_valid),
        .rd_parity    (rd_parity),
        .rd_bank      (rd_bank),
        .rd_addr      (rd_addr),
        .rd_lane_valid(rd_lane_valid),
        .rd_lane      (rd_lane),
        .st_fold_valid(st_fold_valid),
        .st_fold_pslot(st_fold_pslot),
        .st_fold_count(st_fold_count),
        .st_error     (st_error),
        .bist_en      (bist_en),
        .bist_valid   (bist_valid),
        .bist_write   (bist_write),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_inject  (bist_inject),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail)
    );

    // Clock and cycle count
    real period_ns = 8.333;
    int  cycle = 0;

    initial begin
        if ($value$plusargs("period_ns=%f", period_ns))
            $display("clock period %0.3f ns", period_ns);
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // Results
    int passed = 0;
    int failed = 0;

    function automatic void check(bit condition, string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL at cycle %0d: %s", cycle, what);
        end
    endfunction

    // Reference model of the banks, the queues and the parity words
    typedef struct {
        logic [8:0]  addr;
        logic [63:0] data;
    } queued_write_t;

    typedef struct {
        int          due;
        logic [63:0] data;
        bit          known;
        bit          parity;
        bit          bank;
        logic [8:0]  addr;
    } read_expect_t;

    typedef struct {
        int at;
        int pslot;
        int count;
    } report_t;

    logic [63:0]   data_mem [2][512];
    bit            data_known [2][512];
    queued_write_t queue_model [2][$];
    logic [63:0]   parity_mem [256];
    bit            parity_known [256];
    int            epoch_folds [256];
    int            last_fold [256];
    read_expect_t  read_expect [$];
    int            error_expect [$];
    int            table_expect [$];
    report_t       reports [$];
    int            folds_issued = 0;
    int            folds_reported = 0;
    int            slot_issued [16];
    int            slot_reported [16];
    bit            monitor_on = 1'b0;
    int            writes_issued = 0;
    int            data_reads = 0;
    int            parity_reads = 0;
    int            reads_checked = 0;

    // Apply one command slot: a write, a read, or both
    task automatic slot(input bit do_write, input bit bank, input logic [8:0] addr,
                        input logic [7:0] paddr, input bit first, input logic [63:0] lane,
                        input bit do_read, input bit parity, input bit read_bank,
                        input logic [8:0] read_addr);
        int  sample;
        bit  taken [2];
        bit  dequeued [2];
        read_expect_t expected;

        @(negedge clk);
        sample = cycle + 1;

        wr_valid = do_write;
        wr_bank = bank;
        wr_addr = addr;
        wr_paddr = paddr;
        wr_first = first;
        wr_lane = lane;
        rd_valid = do_read;
        rd_parity = parity;
        rd_bank = read_bank;
        rd_addr = read_addr;

        // Read the bank state before this slot's writes
        taken[0] = 1'b0;
        taken[1] = 1'b0;
        if (do_read && parity) begin
            if (do_write)
                $fatal(1, "bench error: parity read shares a slot with a write");
            if (last_fold[read_addr[7:0]] > sample - QUIET_CYCLES)
                $fatal(1, "bench error: parity read of a word still folding");
            parity_reads++;
            expected.due = sample + 3;
            expected.data = parity_mem[read_addr[7:0]];
            expected.known = parity_known[read_addr[7:0]];
            expected.parity = 1'b1;
            expected.bank = 1'b0;
            expected.addr = read_addr;
            read_expect.push_back(expected);
        end else if (do_read) begin
            data_reads++;
            expected.due = sample + 3;
            expected.data = data_mem[read_bank][read_addr];
            expected.known = data_known[read_bank][read_addr];
            expected.parity = 1'b0;
            expected.bank = read_bank;
            expected.addr = read_addr;
            read_expect.push_back(expected);
            taken[read_bank] = 1'b1;
        end

        // Drain the oldest queued write of each bank without a read
        for (int b = 0; b < 2; b++) begin
            dequeued[b] = 1'b0;
            if (!taken[b] && queue_model[b].size() > 0) begin
                queued_write_t head;
                head = queue_model[b].pop_front();
                data_mem[b][head.addr] = head.data;
                data_known[b][head.addr] = 1'b1;
                dequeued[b] = 1'b1;
            end
        end

        // Queue the write and fold its lane
        if (do_write) begin
            writes_issued++;
            if (queue_model[bank].size() == QUEUE_DEPTH && !dequeued[bank])
                error_expect.push_back(sample + 1);
            else
                queue_model[bank].push_back('{addr, lane});

            if (first) begin
                parity_mem[paddr] = lane;
                parity_known[paddr] = 1'b1;
                epoch_folds[paddr] = 1;
            end else begin
                parity_mem[paddr] = parity_mem[paddr] ^ lane;
                epoch_folds[paddr]++;
            end
            last_fold[paddr] = sample;
            folds_issued++;
            slot_issued[paddr[7:4]]++;
        end
    endtask

    task automatic write_only(input bit bank, input logic [8:0] addr, input logic [7:0] paddr,
                              input bit first, input logic [63:0] lane);
        slot(1'b1, bank, addr, paddr, first, lane, 1'b0, 1'b0, 1'b0, 9'd0);
    endtask

    task automatic read_data(input bit bank, input logic [8:0] addr);
        slot(1'b0, 1'b0, 9'd0, 8'd0, 1'b0, 64'd0, 1'b1, 1'b0, bank, addr);
    endtask

    task automatic read_parity(input logic [7:0] paddr);
        slot(1'b0, 1'b0, 9'd0, 8'd0, 1'b0, 64'd0, 1'b1, 1'b1, 1'b0, {1'b0, paddr});
    endtask

    task automatic idle(input int cycles);
        for (int k = 0; k < cycles; k++)
            slot(1'b0, 1'b0, 9'd0, 8'd0, 1'b0, 64'd0, 1'b0, 1'b0, 1'b0, 9'd0);
    endtask

    function automatic string read_name(input read_expect_t expected);
        if (expected.parity)
            return $sformatf("parity word %0d", expected.addr[7:0]);
        return $sformatf("bank %0d word %0d", expected.bank, expected.addr);
    endfunction

    function automatic logic [63:0] random_lane();
        return {$urandom(), $urandom()};
    endfunction

    // Check outputs after each edge
    always @(negedge clk) begin
        if (monitor_on) begin
            if (rd_lane_valid) begin
                if (read_expect.size() == 0) begin
                    check(1'b0, "rd_lane_valid without a read");
                end else begin
                    read_expect_t expected;
                    expected = read_expect.pop_front();
                    check(expected.due == cycle,
                          $sformatf("%s returned at cycle %0d, due %0d", read_name(expected), cycle, expected.due));
                    if (expected.known) begin
                        reads_checked++;
                        check(rd_lane === expected.data,
                              $sformatf("%s read %h, expected %h", read_name(expected), rd_lane, expected.data));
                    end
                end
            end else if (read_expect.size() > 0 && read_expect[0].due <= cycle) begin
                check(1'b0, $sformatf("%s not returned by cycle %0d", read_name(read_expect[0]), read_expect[0].due));
                void'(read_expect.pop_front());
            end

            if (st_fold_valid) begin
                folds_reported += st_fold_count;
                slot_reported[st_fold_pslot] += st_fold_count;
                reports.push_back('{cycle, st_fold_pslot, st_fold_count});
                check(st_fold_count >= 1 && st_fold_count <= 4,
                      $sformatf("fold count %0d out of range", st_fold_count));
            end

            if (st_error[0]) begin
                check(error_expect.size() > 0 && error_expect[0] == cycle,
                      "unexpected write queue overflow");
                if (error_expect.size() > 0)
                    void'(error_expect.pop_front());
            end else if (error_expect.size() > 0 && error_expect[0] <= cycle) begin
                check(1'b0, "write queue overflow not reported");
                void'(error_expect.pop_front());
            end

            check(!(dut.parity_read_en && dut.parity_write_en && dut.parity_read_addr == dut.parity_write_addr),
                  $sformatf("parity word %0d read and written in one cycle", dut.parity_write_addr));
            if (st_error[1]) begin
                check(table_expect.size() > 0 && table_expect[0] == cycle,
                      "unexpected in-flight table overflow");
                if (table_expect.size() > 0)
                    void'(table_expect.pop_front());
            end else if (table_expect.size() > 0 && table_expect[0] <= cycle) begin
                check(1'b0, "in-flight table overflow not reported");
                void'(table_expect.pop_front());
            end

            check(scan_out == '0, "scan_out not tied low");
        end
    end

    // Compare the fold reports of a window with a list of (offset, pslot, count)
    task automatic expect_reports(input string name, input int base, input int offsets [$],
                                  input int pslots [$], input int counts [$]);
        report_t seen [$];
        bit      same;

        foreach (reports[k])
            if (reports[k].at > base)
                seen.push_back(reports[k]);

        same = (seen.size() == offsets.size());
        if (same) begin
            foreach (seen[k])
                if (seen[k].at != base + offsets[k] || seen[k].pslot != pslots[k] || seen[k].count != counts[k])
                    same = 1'b0;
        end

        if (!same) begin
            $display("  %s: fold reports after sample cycle %0d", name, base);
            foreach (seen[k])
                $display("    seen     +%0d slot %0d count %0d", seen[k].at - base, seen[k].pslot, seen[k].count);
            foreach (offsets[k])
                $display("    expected +%0d slot %0d count %0d", offsets[k], pslots[k], counts[k]);
        end
        check(same, {name, ": fold reports differ"});
    endtask

    function automatic void check_fold_totals(input string name);
        check(folds_reported == folds_issued,
              $sformatf("%s: %0d folds reported, %0d issued", name, folds_reported, folds_issued));
        for (int s = 0; s < 16; s++)
            check(slot_reported[s] == slot_issued[s],
                  $sformatf("%s: parity slot %0d reported %0d folds, issued %0d", name, s, slot_reported[s], slot_issued[s]));
    endfunction

    function automatic void clear_fold_totals();
        folds_issued = 0;
        folds_reported = 0;
        for (int s = 0; s < 16; s++) begin
            slot_issued[s] = 0;
            slot_reported[s] = 0;
        end
    endfunction

    // Release the reset through the slice synchronizer
    task automatic apply_reset();
        monitor_on = 1'b0;
        #(period_ns / 4.0);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);
        read_expect.delete();
        error_expect.delete();
        table_expect.delete();
        reports.delete();
        queue_model[0].delete();
        queue_model[1].delete();
        clear_fold_totals();
        monitor_on = 1'b1;
    endtask

    // Read back every parity word and data word the model knows
    task automatic read_back_all();
        idle(QUIET_CYCLES + 4);
        for (int w = 0; w < 256; w++)
            if (parity_known[w])
                read_parity(w[7:0]);
        for (int b = 0; b < 2; b++)
            for (int a = 0; a < 512; a++)
                if (data_known[b][a])
                    read_data(b[0], a[8:0]);
        idle(8);
    endtask

    // Tests
    task automatic test_forwarding();
        int base;
        $display("test: first member open and back-to-back hits");
        reports.delete();
        write_only(1'b0, 9'd16, 8'h10, 1'b1, random_lane());
        base = cycle + 1;
        write_only(1'b1, 9'd16, 8'h10, 1'b0, random_lane());
        write_only(1'b0, 9'd17, 8'h10, 1'b0, random_lane());
        write_only(1'b1, 9'd17, 8'h10, 1'b0, random_lane());
        idle(12);
        expect_reports("back-to-back", base, '{3, 5, 7}, '{1, 1, 1}, '{1, 2, 1});
    endtask

    task automatic test_isolated_miss();
        int base;
        $display("test: isolated first and miss latencies");
        reports.delete();
        write_only(1'b0, 9'd32, 8'h26, 1'b1, random_lane());
        base = cycle + 1;
        idle(10);
        expect_reports("first alone", base, '{3}, '{2}, '{1});
        reports.delete();
        write_only(1'b1, 9'd32, 8'h26, 1'b0, random_lane());
        base = cycle + 1;
        idle(10);
        expect_reports("miss alone", base, '{5}, '{2}, '{1});
    endtask

    task automatic test_pending_hits();
        int base;
        $display("test: miss followed by hits on the pending entry");
        write_only(1'b0, 9'd48, 8'h25, 1'b1, random_lane());
        write_only(1'b0, 9'd49, 8'h27, 1'b1, random_lane());
        idle(10);

        reports.delete();
        write_only(1'b1, 9'd48, 8'h25, 1'b0, random_lane());
        base = cycle + 1;
        write_only(1'b0, 9'd50, 8'h25, 1'b0, random_lane());
        write_only(1'b1, 9'd50, 8'h25, 1'b0, random_lane());
        idle(12);
        expect_reports("hits one and two cycles behind a miss", base, '{5}, '{2}, '{3});

        reports.delete();
        write_only(1'b1, 9'd49, 8'h27, 1'b0, random_lane());
        base = cycle + 1;
        idle(1);
        write_only(1'b0, 9'd51, 8'h27, 1'b0, random_lane());
        write_only(1'b1, 9'd51, 8'h27, 1'b0, random_lane());
        idle(12);
        expect_reports("hits with the bank word and with the first write", base, '{5, 7}, '{2, 2}, '{2, 1});
    endtask

    task automatic test_fold_during_write();
        int base;
        $display("test: fold in the cycle of the entry's write");
        reports.delete();
        write_only(1'b0, 9'd64, 8'h30, 1'b1, random_lane());
        base = cycle + 1;
        idle(1);
        write_only(1'b1, 9'd64, 8'h30, 1'b0, random_lane());
        idle(12);
        expect_reports("fold while the write lands", base, '{3, 5}, '{3, 3}, '{1, 1});

        reports.delete();
        write_only(1'b0, 9'd65, 8'h31, 1'b1, random_lane());
        base = cycle + 1;
        write_only(1'b1, 9'd65, 8'h31, 1'b0, random_lane());
        idle(12);
        expect_reports("fold while the write is issued", base, '{3, 5}, '{3, 3}, '{1, 1});

        reports.delete();
        write_only(1'b0, 9'd66, 8'h32, 1'b1, random_lane());
        base = cycle + 1;
        idle(2);
        write_only(1'b1, 9'd66, 8'h32, 1'b0, random_lane());
        idle(12);
        expect_reports("fold after the write landed", base, '{3, 8}, '{3, 3}, '{1, 1});

        reports.delete();
        write_only(1'b0, 9'd67, 8'h33, 1'b1, random_lane());
        base = cycle + 1;
        idle(1);
        write_only(1'b1, 9'd67, 8'h33, 1'b0, random_lane());
        write_only(1'b0, 9'd68, 8'h33, 1'b0, random_lane());
        idle(12);
        expect_reports("folds while the write lands and just after", base, '{3, 5, 7}, '{3, 3, 3}, '{1, 1, 1});
    endtask

    task automatic test_oldest_first();
        int base;
        $display("test: oldest entry writes first");
        write_only(1'b0, 9'd80, 8'h50, 1'b1, random_lane());
        idle(10);
        reports.delete();
        write_only(1'b1, 9'd80, 8'h50, 1'b0, random_lane());
        base = cycle + 1;
        idle(1);
        write_only(1'b0, 9'd81, 8'h60, 1'b1, random_lane());
        idle(12);
        expect_reports("two entries ready together", base, '{5, 6}, '{5, 6}, '{1, 1});
    endtask

    task automatic test_write_queue();
        logic [8:0] read_addr;
        $display("test: write queue fill, read priority and overflow");
        for (int k = 0; k < 10; k++)
            write_only(1'b0, 9'd200 + k[8:0], 8'h70 + k[7:0], 1'b1, random_lane());
        for (int k = 0; k < 10; k++)
            write_only(1'b1, 9'd300 + k[8:0], 8'h80 + k[7:0], 1'b1, random_lane());
        idle(QUIET_CYCLES + 4);

        // Fill bank 0 while reads take it every cycle
        for (int k = 0; k <= QUEUE_DEPTH; k++) begin
            read_addr = 9'd300 + k[8:0];
            slot(1'b1, 1'b0, 9'd200 + k[8:0], 8'h90 + k[7:0], 1'b1, random_lane(),
                 1'b1, 1'b0, 1'b0, 9'd16);
            check(queue_model[0].size() == (k < QUEUE_DEPTH ? k + 1 : QUEUE_DEPTH), "bench queue model out of step");
        end
        check(error_expect.size() == 1, "write into a full queue not predicted");

        // Enqueue into the full queue in a cycle that dequeues
        write_only(1'b0, 9'd209, 8'h99, 1'b1, random_lane());

        // Read bank 1 while bank 0 drains
        for (int k = 0; k < 6; k++)
            read_data(1'b1, 9'd300 + k[8:0]);
        idle(12);
        check(queue_model[0].size() == 0 && queue_model[1].size() == 0, "bench queues not drained");
        for (int k = 0; k < 10; k++)
            read_data(1'b0, 9'd200 + k[8:0]);
        idle(8);
    endtask

    task automatic test_table_overflow();
        logic [7:0]  word;
        logic [63:0] lane;
        int          base;

        $display("test: in-flight table overflow with %0d entries", ENTRIES);
        for (int k = 0; k <= ENTRIES; k++)
            write_only(1'b0, 9'd440 + k[8:0], 8'hE0 + k[7:0], 1'b1, random_lane());
        idle(QUIET_CYCLES);

        // Miss on one more word than the table holds, back to back
        reports.delete();
        for (int k = 0; k < ENTRIES; k++) begin
            write_only(1'b1, 9'd470 + k[8:0], 8'hE0 + k[7:0], 1'b0, random_lane());
            if (k == 0)
                base = cycle + 1;
        end
        word = 8'hE0 + ENTRIES[7:0];
        lane = random_lane();
        write_only(1'b1, 9'd470 + ENTRIES[8:0], word, 1'b0, lane);
        table_expect.push_back(cycle + 2);

        // The slice drops the fold that found the table full
        parity_mem[word] = parity_mem[word] ^ lane;
        epoch_folds[word]--;
        folds_issued--;
        slot_issued[word[7:4]]--;

        idle(12);
        expect_reports("misses past a full table", base, '{5, 6, 7, 8}, '{14, 14, 14, 14}, '{1, 1, 1, 1});
    endtask

    task automatic test_random(input int cycles);
        int  write_bank;
        int  word;
        bit  do_write;
        bit  do_read;
        bit  parity;
        bit  read_bank;
        int  read_addr;
        bit  first;
        bit  read_taken [2];
        int  last_word = 8'hA0;

        $display("test: random traffic for %0d cycles", cycles);
        for (int k = 0; k < cycles; k++) begin
            do_write = ($urandom_range(99) < 70);
            do_read = ($urandom_range(99) < 45);
            parity = !do_write && ($urandom_range(99) < 40);
            read_bank = $urandom_range(1);
            read_addr = parity ? 128 + $urandom_range(31) : $urandom_range(127);
            first = 1'b0;

            // Fold mostly into the last word again, so that folds meet its writes at every distance
            if ($urandom_range(99) < 60 && epoch_folds[last_word] >= 1 && epoch_folds[last_word] <= 3)
                word = last_word;
            else
                word = 8'hA0 + $urandom_range(15);
            if (epoch_folds[word] == 0 || epoch_folds[word] == 4) begin
                first = 1'b1;
                if (last_fold[word] > cycle + 1 - QUIET_CYCLES)
                    do_write = 1'b0;
            end

            // Read only what the model knows, and never a word still folding
            if (parity)
                do_read = do_read && parity_known[read_addr] && last_fold[read_addr] <= cycle + 1 - QUIET_CYCLES;
            else
                do_read = do_read && data_known[read_bank][read_addr];

            // Keep to the queue rule: no write into a full queue that a read blocks
            write_bank = $urandom_range(1);
            read_taken[0] = do_read && !parity && !read_bank;
            read_taken[1] = do_read && !parity && read_bank;
            if (queue_model[write_bank].size() == QUEUE_DEPTH && read_taken[write_bank])
                do_write = 1'b0;

            slot(do_write, write_bank[0], $urandom_range(127), word[7:0], first, random_lane(),
                 do_read, parity, read_bank, read_addr[8:0]);
            if (do_write)
                last_word = word;
        end
        idle(QUIET_CYCLES + 4);
    endtask

    task automatic test_reset_in_traffic();
        int base;
        $display("test: reset in mid-traffic and an access right after it");
        write_only(1'b0, 9'd400, 8'hC0, 1'b1, random_lane());
        write_only(1'b1, 9'd401, 8'hC0, 1'b0, random_lane());
        write_only(1'b0, 9'd402, 8'hC1, 1'b1, random_lane());
        slot(1'b1, 1'b1, 9'd403, 8'hC0, 1'b0, random_lane(), 1'b1, 1'b0, 1'b0, 9'd16);

        // Assert between edges, with the last command in its bank stage
        monitor_on = 1'b0;
        @(posedge clk);
        #(period_ns / 4.0);
        wr_valid = 1'b0;
        rd_valid = 1'b0;
        rst_n = 1'b0;
        #1;
        check(!st_fold_valid && !rd_lane_valid && st_error == 2'b00 && bist_fail == 4'd0,
              "outputs not cleared by an asynchronous reset");
        repeat (3) @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;

        // Forget what the reset may have cut short
        for (int b = 0; b < 2; b++) begin
            queue_model[b].delete();
            for (int a = 400; a < 404; a++)
                data_known[b][a] = 1'b0;
        end
        parity_known[8'hC0] = 1'b0;
        parity_known[8'hC1] = 1'b0;
        read_expect.delete();
        error_expect.delete();
        reports.delete();
        clear_fold_totals();

        // Offer a command on the second edge after the release, which the slice must not take
        @(posedge clk);
        monitor_on = 1'b1;
        @(negedge clk);
        wr_valid = 1'b1;
        wr_bank = 1'b0;
        wr_addr = 9'd412;
        wr_paddr = 8'hC3;
        wr_first = 1'b1;
        wr_lane = random_lane();

        // Sample a command on the first edge after the synchronizer lets go
        write_only(1'b0, 9'd410, 8'hC2, 1'b1, random_lane());
        base = cycle + 1;
        idle(10);
        expect_reports("first command after reset", base, '{3}, '{12}, '{1});

        // A word that was live at the reset must miss now
        reports.delete();
        write_only(1'b1, 9'd411, 8'hC0, 1'b0, random_lane());
        base = cycle + 1;
        idle(10);
        expect_reports("entry cleared by reset", base, '{5}, '{12}, '{1});
        parity_known[8'hC0] = 1'b0;
        check_fold_totals("after reset");
    endtask

    task automatic test_reset_bypass();
        int base;
        $display("test: reset synchronizer bypass in test mode");
        monitor_on = 1'b0;
        @(negedge clk);
        test_mode = 1'b1;
        rst_n = 1'b0;
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        reports.delete();
        clear_fold_totals();
        monitor_on = 1'b1;

        // Sample a command on the first edge after the release
        write_only(1'b0, 9'd420, 8'hD0, 1'b1, random_lane());
        base = cycle + 1;
        idle(10);
        expect_reports("command on the first edge after a bypassed reset", base, '{3}, '{13}, '{1});
        @(negedge clk);
        test_mode = 1'b0;
        apply_reset();
    endtask

    // March operations straight on the BIST port
    task automatic bist_op(input bit write, input int addr, input bit data);
        @(negedge clk);
        bist_valid = 1'b1;
        bist_write = write;
        bist_addr = addr[8:0];
        bist_data = data;
    endtask

    task automatic bist_idle(input int cycles);
        for (int k = 0; k < cycles; k++) begin
            @(negedge clk);
            bist_valid = 1'b0;
            bist_write = 1'b0;
            bist_clear = 1'b0;
        end
    endtask

    task automatic bist_clear_flags();
        @(negedge clk);
        bist_valid = 1'b0;
        bist_clear = 1'b1;
        bist_idle(3);
    endtask

    task automatic test_bist();
        $display("test: memory test pass, parity range, injected fail");
        @(negedge clk);
        bist_en = 1'b1;
        bist_idle(2);
        bist_clear_flags();

        // Run a March C- over the whole range
        for (int a = 0; a < 512; a++)
            bist_op(1'b1, a, 1'b0);
        for (int a = 0; a < 512; a++) begin
            bist_op(1'b0, a, 1'b0);
            bist_op(1'b1, a, 1'b1);
        end
        for (int a = 0; a < 512; a++) begin
            bist_op(1'b0, a, 1'b1);
            bist_op(1'b1, a, 1'b0);
        end
        for (int a = 511; a >= 0; a--) begin
            bist_op(1'b0, a, 1'b0);
            bist_op(1'b1, a, 1'b1);
        end
        for (int a = 511; a >= 0; a--) begin
            bist_op(1'b0, a, 1'b1);
            bist_op(1'b1, a, 1'b0);
        end
        for (int a = 0; a < 512; a++)
            bist_op(1'b0, a, 1'b0);
        bist_idle(4);
        check(bist_fail == 4'b0000, $sformatf("March C- failed: %b", bist_fail));

        // Keep the parity banks out of the upper half
        for (int a = 256; a < 512; a++)
            bist_op(1'b1, a, 1'b1);
        for (int a = 0; a < 256; a++)
            bist_op(1'b0, a, 1'b0);
        for (int a = 256; a < 512; a++)
            bist_op(1'b0, a, 1'b1);
        bist_idle(4);
        check(bist_fail == 4'b0000, $sformatf("parity banks took part above 255: %b", bist_fail));

        // Read every SRAM against the wrong background
        for (int a = 0; a < 4; a++)
            bist_op(1'b0, a, 1'b1);
        bist_idle(4);
        check(bist_fail == 4'b1111, $sformatf("wrong background not seen in every SRAM: %b", bist_fail));
        bist_clear_flags();
        check(bist_fail == 4'b0000, "fail flags not cleared");

        // Inject into data bank 0
        @(negedge clk);
        bist_inject = 1'b1;
        for (int a = 0; a < 512; a++)
            bist_op(1'b1, a, 1'b0);
        for (int a = 0; a < 512; a++)
            bist_op(1'b0, a, 1'b0);
        bist_idle(4);
        check(bist_fail == 4'b0001, $sformatf("injected fail not seen in data bank 0 alone: %b", bist_fail));
        bist_inject = 1'b0;
        bist_clear_flags();
        check(bist_fail == 4'b0000, "fail flags not cleared after injection");

        @(negedge clk);
        bist_en = 1'b0;
        bist_idle(2);
    endtask

    // Sequence
    int random_cycles = 3000;
    int seed = 1;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", random_cycles));
        void'($urandom(seed));
        $display("slice testbench, seed %0d", seed);

        for (int w = 0; w < 256; w++)
            last_fold[w] = -1000;
        clear_fold_totals();

        apply_reset();

        if ($test$plusargs("test=overflow")) begin
            test_table_overflow();
            read_back_all();
            check_fold_totals("table overflow");
        end else begin
            test_forwarding();
            test_isolated_miss();
            test_pending_hits();
            test_fold_during_write();
            test_oldest_first();
            read_back_all();
            check_fold_totals("directed folds");

            test_write_queue();
            read_back_all();

            test_random(random_cycles);
            read_back_all();
            check_fold_totals("random traffic");

            test_reset_in_traffic();
            read_back_all();

            test_reset_bypass();
            test_bist();
        end

        finish_run();
    end

    task automatic finish_run();
        check(read_expect.size() == 0, "reads still outstanding at the end");
        check(error_expect.size() == 0, "queue overflow reports still outstanding at the end");
        check(table_expect.size() == 0, "table overflow reports still outstanding at the end");

        $display("%0d writes, %0d data reads, %0d parity reads, %0d read values checked",
                 writes_issued, data_reads, parity_reads, reads_checked);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // Watchdog
    initial begin
        #(2_000_000);
        $display("BENCH FAIL: watchdog expired");
        $finish;
    end

endmodule
