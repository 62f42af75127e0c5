// Mutant survivor proofs

// Each pair runs the RTL module twice from the same inputs. The job's script
// takes the reset away from one register of copy b only, as the mutant does,
// so copy b keeps that register's value through every later reset. The
// claims say which outputs must agree, and in which cycles, for the mutant to
// change nothing that the block's ports can show. Scan enable is held low:
// in shift every register is read out through the chains anyway, and the
// clock gates' test pin is low in functional operation and capture.

`include "sba_defs.vh"

// Assert a claim on the copies' registers that makes the output claims
// inductive. The tasks on wrong inputs leave these out, so that an output
// claim must fail.
`define LEMMA(expression) \
    begin if (LEMMAS) assert (expression); end

// Drain scheduler, queue never reset
// head_entry only selects the ready flag, tag and slots of one stripe table
// entry, so copy b's inputs equal copy a's whenever the two heads agree.
module drain_pair #(
    parameter LEMMAS = 1
) (
    input wire         clk,
    input wire         rst_n,
    input wire [255:0] stimulus
);

    // Take the free inputs from the harness
    localparam STIMULUS_BITS = 88;

    wire push_valid;
    wire [3:0] push_entry;
    wire credit_return;
    wire head_ready_a;
    wire [15:0] head_tag_a;
    wire [23:0] head_slots_a;
    wire head_ready_b;
    wire [15:0] head_tag_b;
    wire [23:0] head_slots_b;

    assign {push_valid, push_entry, credit_return, head_ready_a, head_tag_a, head_slots_a,
            head_ready_b, head_tag_b, head_slots_b} =
        stimulus[STIMULUS_BITS-1:0];

    wire [3:0]  head_entry_a, head_entry_b;
    wire        start_valid_a, start_valid_b;
    wire [3:0]  start_entry_a, start_entry_b;
    wire        end_valid_a, end_valid_b;
    wire [3:0]  end_entry_a, end_entry_b;
    wire        read_valid_a, read_valid_b;
    wire        read_parity_a, read_parity_b;
    wire        read_bank_a, read_bank_b;
    wire [8:0]  read_addr_a, read_addr_b;
    wire        side_valid_a, side_valid_b;
    wire [3:0]  side_entry_a, side_entry_b;
    wire [15:0] side_tag_a, side_tag_b;
    wire [2:0]  side_member_a, side_member_b;
    wire [3:0]  side_beat_a, side_beat_b;

    always @* begin
        if (head_entry_a == head_entry_b)
            assume (head_ready_a == head_ready_b && head_tag_a == head_tag_b && head_slots_a == head_slots_b);
    end

    drain_sched u_a (
        .clk(clk), .rst_n(rst_n), .push_valid(push_valid), .push_entry(push_entry),
        .head_entry(head_entry_a), .head_ready(head_ready_a), .head_tag(head_tag_a), .head_slots(head_slots_a),
        .start_valid(start_valid_a), .start_entry(start_entry_a), .end_valid(end_valid_a), .end_entry(end_entry_a),
        .credit_return(credit_return), .read_valid(read_valid_a), .read_parity(read_parity_a),
        .read_bank(read_bank_a), .read_addr(read_addr_a), .side_valid(side_valid_a), .side_entry(side_entry_a),
        .side_tag(side_tag_a), .side_member(side_member_a), .side_beat(side_beat_a)
    );

    drain_sched u_b (
        .clk(clk), .rst_n(rst_n), .push_valid(push_valid), .push_entry(push_entry),
        .head_entry(head_entry_b), .head_ready(head_ready_b), .head_tag(head_tag_b), .head_slots(head_slots_b),
        .start_valid(start_valid_b), .start_entry(start_entry_b), .end_valid(end_valid_b), .end_entry(end_entry_b),
        .credit_return(credit_return), .read_valid(read_valid_b), .read_parity(read_parity_b),
        .read_bank(read_bank_b), .read_addr(read_addr_b), .side_valid(side_valid_b), .side_entry(side_entry_b),
        .side_tag(side_tag_b), .side_member(side_member_b), .side_beat(side_beat_b)
    );

    // Every output but the head agrees in every cycle
    always @* begin
        assert ({start_valid_a, start_entry_a, end_valid_a, end_entry_a} ==
                {start_valid_b, start_entry_b, end_valid_b, end_entry_b});
        assert ({read_valid_a, read_parity_a, read_bank_a, read_addr_a} ==
                {read_valid_b, read_parity_b, read_bank_b, read_addr_b});
        assert ({side_valid_a, side_entry_a, side_tag_a, side_member_a, side_beat_a} ==
                {side_valid_b, side_entry_b, side_tag_b, side_member_b, side_beat_b});
    end

    // Relate the copies' registers, so that the claims are inductive
    // Entries from the read pointer on, as many as are queued, are live. A
    // queue pushed past 16 has every entry live.
    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : entry
            wire [3:0] age = i[3:0] - u_a.read_pointer;

            always @* begin
                if ({1'b0, age} < u_a.queued)
                    `LEMMA(u_a.queue[i] == u_b.queue[i])
            end
        end
    endgenerate

    always @* begin
        `LEMMA(u_a.write_pointer == u_a.read_pointer + u_a.queued[3:0])
        `LEMMA({u_a.write_pointer, u_a.read_pointer, u_a.queued, u_a.credits} ==
                {u_b.write_pointer, u_b.read_pointer, u_b.queued, u_b.credits})
        `LEMMA({u_a.next_valid, u_a.next_entry, u_a.next_tag, u_a.next_slots} ==
                {u_b.next_valid, u_b.next_entry, u_b.next_tag, u_b.next_slots})
        `LEMMA({u_a.current_valid, u_a.current_entry, u_a.current_tag, u_a.current_slots, u_a.position} ==
                {u_b.current_valid, u_b.current_entry, u_b.current_tag, u_b.current_slots, u_b.position})
    end

    // Reach a head that differs between the copies
    always @* begin
        cover (rst_n && head_entry_a != head_entry_b);
        cover (rst_n && start_valid_a && head_entry_a != head_entry_b);
    end

endmodule

// Write path, command_addr never reset
// A bank takes its address only while it is read or written, and its write
// data only while it is written. The queues are free here (queue_stub.sv),
// with copy b's outputs tied to copy a's, and the claims include that both
// copies give their queues the same inputs in every cycle.
module path_pair #(
    parameter LEMMAS = 1
) (
    input wire         clk,
    input wire         rst_n,
    input wire [255:0] stimulus
);

    // Take the free inputs from the harness
    localparam STIMULUS_BITS = 95;

    wire wr_valid;
    wire wr_bank;
    wire [8:0] wr_addr;
    wire [7:0] wr_paddr;
    wire wr_first;
    wire [63:0] wr_lane;
    wire [1:0] read_bank;
    wire [8:0] read_addr;

    assign {wr_valid, wr_bank, wr_addr, wr_paddr, wr_first, wr_lane, read_bank, read_addr} =
        stimulus[STIMULUS_BITS-1:0];

    wire        command_valid_a, command_valid_b;
    wire [7:0]  command_paddr_a, command_paddr_b;
    wire        command_first_a, command_first_b;
    wire [63:0] command_lane_a, command_lane_b;
    wire [1:0]  bank_read_en_a, bank_read_en_b;
    wire [1:0]  bank_write_en_a, bank_write_en_b;
    wire [8:0]  bank0_addr_a, bank0_addr_b;
    wire [63:0] bank0_write_data_a, bank0_write_data_b;
    wire [8:0]  bank1_addr_a, bank1_addr_b;
    wire [63:0] bank1_write_data_a, bank1_write_data_b;
    wire        queue_overflow_a, queue_overflow_b;

    write_path u_a (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .wr_valid(wr_valid), .wr_bank(wr_bank),
        .wr_addr(wr_addr), .wr_paddr(wr_paddr), .wr_first(wr_first), .wr_lane(wr_lane),
        .read_bank(read_bank), .read_addr(read_addr), .command_valid(command_valid_a),
        .command_paddr(command_paddr_a), .command_first(command_first_a), .command_lane(command_lane_a),
        .bank_read_en(bank_read_en_a), .bank_write_en(bank_write_en_a), .bank0_addr(bank0_addr_a),
        .bank0_write_data(bank0_write_data_a), .bank1_addr(bank1_addr_a),
        .bank1_write_data(bank1_write_data_a), .queue_overflow(queue_overflow_a)
    );

    write_path u_b (
        .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .wr_valid(wr_valid), .wr_bank(wr_bank),
        .wr_addr(wr_addr), .wr_paddr(wr_paddr), .wr_first(wr_first), .wr_lane(wr_lane),
        .read_bank(read_bank), .read_addr(read_addr), .command_valid(command_valid_b),
        .command_paddr(command_paddr_b), .command_first(command_first_b), .command_lane(command_lane_b),
        .bank_read_en(bank_read_en_b), .bank_write_en(bank_write_en_b), .bank0_addr(bank0_addr_b),
        .bank0_write_data(bank0_write_data_b), .bank1_addr(bank1_addr_b),
        .bank1_write_data(bank1_write_data_b), .queue_overflow(queue_overflow_b)
    );

    // Let copy b's queues answer as copy a's do
    always @* begin
        assume ({u_b.dequeue, u_b.overflow, u_b.head0_addr, u_b.head1_addr} ==
                {u_a.dequeue, u_a.overflow, u_a.head0_addr, u_a.head1_addr});
        assume ({bank0_write_data_b, bank1_write_data_b} == {bank0_write_data_a, bank1_write_data_a});
    end

    // The queues take the same inputs in every cycle
    always @* begin
        assert ({u_a.enqueue, u_a.stored_addr, u_a.stored_lane} ==
                {u_b.enqueue, u_b.stored_addr, u_b.stored_lane});
    end

    // Commands, enables and the overflow flag agree in every cycle
    always @* begin
        assert ({command_valid_a, command_paddr_a, command_first_a, command_lane_a} ==
                {command_valid_b, command_paddr_b, command_first_b, command_lane_b});
        assert ({bank_read_en_a, bank_write_en_a, queue_overflow_a} ==
                {bank_read_en_b, bank_write_en_b, queue_overflow_b});
    end

    // Each bank's address and data agree whenever the bank takes them
    always @* begin
        if (bank_read_en_a[0] || bank_write_en_a[0])
            assert (bank0_addr_a == bank0_addr_b);
        if (bank_read_en_a[1] || bank_write_en_a[1])
            assert (bank1_addr_a == bank1_addr_b);
        if (bank_write_en_a[0])
            assert (bank0_write_data_a == bank0_write_data_b);
        if (bank_write_en_a[1])
            assert (bank1_write_data_a == bank1_write_data_b);
    end

    // Note the first clock edge, which loads the slot gates' enable latches
    reg clocked = 1'b0;

    always @(posedge clk)
        clocked <= 1'b1;

    // Relate the copies' registers, so that the claims are inductive
    // Every register agrees but command_addr, which agrees with a command.
    always @* begin
        `LEMMA({u_a.command_bank, u_a.queue_overflow} == {u_b.command_bank, u_b.queue_overflow})
        `LEMMA({u_a.stored_addr, u_a.stored_lane} == {u_b.stored_addr, u_b.stored_lane})
        if (u_a.command_valid)
            `LEMMA(u_a.command_addr == u_b.command_addr)
    end

    // Reach an idle command address that differs, and writes on both banks
    always @* begin
        cover (rst_n && !u_a.command_valid && u_a.command_addr != u_b.command_addr);
        cover (rst_n && u_a.enqueue[0] && u_a.stored_addr != u_a.command_addr);
        cover (rst_n && u_a.enqueue[1] && u_a.stored_addr != u_a.command_addr);
    end

endmodule

// Write queue, head never reset
// A reset returns every register of the queue but head to its reset value,
// and head keeps its value through it, since nothing dequeues. So each
// stretch between resets starts as the first one does, with head at some
// value. Each task takes one such stretch, with copy b's head at OFFSET from
// copy a's when the reset releases, and the tasks together take every value.
// Copy b is then copy a turned by OFFSET slots, since both reset every slot
// and each writes at its head plus its occupancy, so every output agrees in
// every cycle.
module queue_pair #(
    parameter LEMMAS = 1,
    parameter OFFSET = 0
) (
    input wire         clk,
    input wire         rst_n,
    input wire [255:0] stimulus
);

    // Take the free inputs from the harness
    localparam STIMULUS_BITS = 75;

    wire        enqueue;
    wire [8:0]  stored_addr;
    wire [63:0] stored_data;
    wire        bank_busy;

    assign {enqueue, stored_addr, stored_data, bank_busy} =
        stimulus[STIMULUS_BITS-1:0];

    wire        dequeue_a, dequeue_b;
    wire [8:0]  head_addr_a, head_addr_b;
    wire [63:0] head_data_a, head_data_b;
    wire        overflow_a, overflow_b;

    write_queue u_a (
        .clk(clk), .rst_n(rst_n), .enqueue(enqueue), .stored_addr(stored_addr),
        .stored_data(stored_data), .bank_busy(bank_busy), .dequeue(dequeue_a), .head_addr(head_addr_a),
        .head_data(head_data_a), .overflow(overflow_a)
    );

    write_queue u_b (
        .clk(clk), .rst_n(rst_n), .enqueue(enqueue), .stored_addr(stored_addr),
        .stored_data(stored_data), .bank_busy(bank_busy), .dequeue(dequeue_b), .head_addr(head_addr_b),
        .head_data(head_data_b), .overflow(overflow_b)
    );

    // Take one reset, with copy b's head at OFFSET from copy a's after it
    wire [3:0] head_offset = u_b.head - u_a.head;
    wire [3:0] turned_slot = u_a.write_slot + OFFSET;
    reg        released = 1'b0;

    always @(posedge clk) begin
        if (rst_n)
            released <= 1'b1;
    end

    always @* begin
        if (released)
            assume (rst_n);
        if (rst_n)
            assume (head_offset == OFFSET);
    end

    // Every output agrees in every cycle
    always @* begin
        assert ({dequeue_a, overflow_a} == {dequeue_b, overflow_b});
        assert ({head_addr_a, head_data_a} == {head_addr_b, head_data_b});
    end

    // Note the first clock edge, which loads the slot gates' enable latches
    reg clocked = 1'b0;

    always @(posedge clk)
        clocked <= 1'b1;

    // Relate each slot of copy a to the slot of copy b as far from its head
    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : slot
            localparam TURNED = (s + OFFSET) % 16;

            always @* begin
                if (rst_n)
                    `LEMMA({u_a.slot[s].addr, u_a.slot[s].data} == {u_b.slot[TURNED].addr, u_b.slot[TURNED].data})
                if (clocked)
                    `LEMMA(u_a.slot[s].u_slot_gate.u_cell.enable == u_b.slot[TURNED].u_slot_gate.u_cell.enable)
            end
        end
    endgenerate

    always @* begin
        `LEMMA(u_a.occupancy == u_b.occupancy)
        `LEMMA(u_a.occupancy <= 16)
        `LEMMA(u_a.write_pending == u_b.write_pending)
        if (u_a.write_pending)
            `LEMMA(u_b.write_slot == turned_slot)
    end

    // Reach writes from the turned slots
    always @* begin
        cover (rst_n && dequeue_a && u_a.occupancy > 1);
    end

endmodule

// Memory test controller and collar, address never reset
// The spine delays every memory test signal by the same number of stages,
// so the controller drives the collar directly here. The banks' read words
// are shared: each is read at an address that agrees (claimed below) from
// words written at addresses and with data that agree.
module mbist_pair (
    input wire         clk,
    input wire         rst_n,
    input wire [255:0] stimulus
);

    // Take the free inputs from the harness
    localparam STIMULUS_BITS = 210;

    wire start;
    wire inject;
    wire [15:0] fail;
    wire [63:0] bank0_word;
    wire [63:0] bank1_word;
    wire [63:0] parity_word;

    assign {start, inject, fail, bank0_word, bank1_word, parity_word} =
        stimulus[STIMULUS_BITS-1:0];

    wire        bist_en_a, bist_en_b;
    wire        bist_valid_a, bist_valid_b;
    wire        bist_write_a, bist_write_b;
    wire [8:0]  bist_addr_a, bist_addr_b;
    wire        bist_data_a, bist_data_b;
    wire        bist_inject_a, bist_inject_b;
    wire        bist_clear_a, bist_clear_b;
    wire        busy_a, busy_b;
    wire        done_a, done_b;
    wire        failed_a, failed_b;
    wire [15:0] result_a, result_b;

    wire [3:0]  bist_fail_a, bist_fail_b;
    wire        sram_bist_en_a, sram_bist_en_b;
    wire        data_read_en_a, data_read_en_b;
    wire        data_write_en_a, data_write_en_b;
    wire [8:0]  data_addr_a, data_addr_b;
    wire [63:0] bank0_write_data_a, bank0_write_data_b;
    wire [63:0] bank1_write_data_a, bank1_write_data_b;
    wire        parity_read_en_a, parity_read_en_b;
    wire        parity_write_en_a, parity_write_en_b;
    wire [7:0]  parity_addr_a, parity_addr_b;
    wire [31:0] parity_write_data_a, parity_write_data_b;

    mbist_ctrl u_a (
        .clk(clk), .rst_n(rst_n), .start(start), .inject(inject), .fail(fail),
        .bist_en(bist_en_a), .bist_valid(bist_valid_a), .bist_write(bist_write_a), .bist_addr(bist_addr_a),
        .bist_data(bist_data_a), .bist_inject(bist_inject_a), .bist_clear(bist_clear_a),
        .busy(busy_a), .done(done_a), .failed(failed_a), .result(result_a)
    );

    mbist_ctrl u_b (
        .clk(clk), .rst_n(rst_n), .start(start), .inject(inject), .fail(fail),
        .bist_en(bist_en_b), .bist_valid(bist_valid_b), .bist_write(bist_write_b), .bist_addr(bist_addr_b),
        .bist_data(bist_data_b), .bist_inject(bist_inject_b), .bist_clear(bist_clear_b),
        .busy(busy_b), .done(done_b), .failed(failed_b), .result(result_b)
    );

    bist_collar u_collar_a (
        .clk(clk), .rst_n(rst_n), .bist_en(bist_en_a), .bist_valid(bist_valid_a), .bist_write(bist_write_a),
        .bist_addr(bist_addr_a), .bist_data(bist_data_a), .bist_inject(bist_inject_a), .bist_clear(bist_clear_a),
        .bist_fail(bist_fail_a), .sram_bist_en(sram_bist_en_a), .data_read_en(data_read_en_a),
        .data_write_en(data_write_en_a), .data_addr(data_addr_a), .bank0_write_data(bank0_write_data_a),
        .bank1_write_data(bank1_write_data_a), .parity_read_en(parity_read_en_a),
        .parity_write_en(parity_write_en_a), .parity_addr(parity_addr_a), .parity_write_data(parity_write_data_a),
        .bank0_word(bank0_word), .bank1_word(bank1_word), .parity_word(parity_word)
    );

    bist_collar u_collar_b (
        .clk(clk), .rst_n(rst_n), .bist_en(bist_en_b), .bist_valid(bist_valid_b), .bist_write(bist_write_b),
        .bist_addr(bist_addr_b), .bist_data(bist_data_b), .bist_inject(bist_inject_b), .bist_clear(bist_clear_b),
        .bist_fail(bist_fail_b), .sram_bist_en(sram_bist_en_b), .data_read_en(data_read_en_b),
        .data_write_en(data_write_en_b), .data_addr(data_addr_b), .bank0_write_data(bank0_write_data_b),
        .bank1_write_data(bank1_write_data_b), .parity_read_en(parity_read_en_b),
        .parity_write_en(parity_write_en_b), .parity_addr(parity_addr_b), .parity_write_data(parity_write_data_b),
        .bank0_word(bank0_word), .bank1_word(bank1_word), .parity_word(parity_word)
    );

    // The controller's status and the collar's flags, enables and data agree in every cycle
    always @* begin
        assert ({busy_a, done_a, failed_a, result_a} == {busy_b, done_b, failed_b, result_b});
        assert ({bist_fail_a, sram_bist_en_a, data_read_en_a, data_write_en_a, parity_read_en_a, parity_write_en_a} ==
                {bist_fail_b, sram_bist_en_b, data_read_en_b, data_write_en_b, parity_read_en_b, parity_write_en_b});
        assert ({bank0_write_data_a, bank1_write_data_a, parity_write_data_a} ==
                {bank0_write_data_b, bank1_write_data_b, parity_write_data_b});
    end

    // The memories' test addresses agree whenever a memory is read or written
    always @* begin
        if (data_read_en_a || data_write_en_a)
            assert (data_addr_a == data_addr_b);
        if (parity_read_en_a || parity_write_en_a)
            assert (parity_addr_a == parity_addr_b);
    end

    // Reach an idle test address that differs, and a test after it
    always @* begin
        cover (rst_n && data_addr_a != data_addr_b);
        cover (rst_n && data_write_en_a && u_b.address != 9'd0);
    end

endmodule

// Stripe table entry, release of member 0 forced on
// The slot allocator frees the set of slots that a release names, so the
// mutant changes nothing while member 0's slot register holds a slot that
// another released member names too. The entry's inputs follow the stripe
// table, the drain scheduler and the host ingress: an entry opens only while
// free, takes a tag error only for its own tag, starts and ends a drain only
// while in use (the scheduler names entries that it queued when they became
// ready, and they stay in use until their last completion), and takes a
// member's beat only while open and only the beat that member expects
// (write_hit in rtl/host_ingress.v). BAD drops the last rule.
module release_entry #(
    parameter BAD = 0,
    parameter LEMMAS = 1
) (
    input wire         clk,
    input wire         rst_n,
    input wire [255:0] stimulus
);

    // Take the free inputs from the harness
    localparam STIMULUS_BITS = 64 + 4 * `SBA_QUEUE_COUNT;

    wire [15:0] lookup_tag;
    wire [1:0] lookup_member;
    wire [3:0] lookup_beat;
    wire open;
    wire issue;
    wire tag_abort;
    wire [5:0] new_slot;
    wire [`SBA_QUEUE_COUNT-1:0]      snapshot0;
    wire [`SBA_QUEUE_COUNT-1:0]      snapshot1;
    wire [`SBA_QUEUE_COUNT-1:0]      dequeue_count0;
    wire [`SBA_QUEUE_COUNT-1:0]      dequeue_count1;
    wire commit;
    wire [2:0] commit_count;
    wire command_abort;
    wire command_release;
    wire [15:0] completion_tag;
    wire [2:0] completion_member;
    wire completion_valid;
    wire sent;
    wire [2:0] sent_member;
    wire drain_start;
    wire drain_end;
    wire release_grant;

    assign {lookup_tag, lookup_member, lookup_beat, open, issue, tag_abort, new_slot,
            snapshot0, snapshot1, dequeue_count0, dequeue_count1, commit, commit_count,
            command_abort, command_release, completion_tag, completion_member,
            completion_valid, sent, sent_member, drain_start, drain_end, release_grant} =
        stimulus[STIMULUS_BITS-1:0];

    wire        lookup_match;
    wire        lookup_expected;
    wire        release_pending;
    wire        release_drive;
    wire [3:0]  release_mask;
    wire [23:0] slots;
    wire        is_free;
    wire        is_open;

    always @* begin
        if (open)
            assume (is_free);
        if (tag_abort)
            assume (lookup_match);
        if (drain_start || drain_end)
            assume (!is_free);
        if (issue && !BAD)
            assume (is_open && lookup_match && lookup_expected);
    end

    stripe_entry u_entry (
        .clk(clk), .rst_n(rst_n), .lookup_tag(lookup_tag), .lookup_member(lookup_member),
        .lookup_beat(lookup_beat), .lookup_match(lookup_match), .lookup_expected(lookup_expected),
        .lookup_first(), .lookup_slot(), .open(open), .issue(issue), .tag_abort(tag_abort),
        .new_slot(new_slot), .snapshot0(snapshot0), .snapshot1(snapshot1),
        .dequeue_count0(dequeue_count0), .dequeue_count1(dequeue_count1), .commit(commit),
        .commit_count(commit_count), .ready_push(), .command_abort(command_abort),
        .command_release(command_release), .completion_tag(completion_tag),
        .completion_member(completion_member), .completion_valid(completion_valid),
        .completion_accept(), .sent(sent), .sent_member(sent_member), .drain_start(drain_start),
        .drain_end(drain_end), .release_pending(release_pending), .release_grant(release_grant),
        .release_drive(release_drive), .release_mask(release_mask), .tag(), .slots(slots),
        .data_ready(), .is_free(is_free), .is_open(is_open), .is_aborted()
    );

    // Decode the slots that a release names, as the slot allocator does
    function automatic [63:0] named(input [3:0] mask, input [23:0] member_slots);
        integer m;
        begin
            named = 64'd0;
            for (m = 0; m < 4; m = m + 1)
                if (mask[m])
                    named = named | (64'd1 << member_slots[m*6 +: 6]);
        end
    endfunction

    // A pending release names the same slots with member 0 forced on
    always @* begin
        if (release_pending)
            assert (named(release_mask, slots) == named(release_mask | 4'b0001, slots));
    end

    // Keep a received member's slot for each member without a beat, so that
    // the claim is inductive
    wire [4:0] count [0:3];
    wire [5:0] slot [0:3];

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : member
            assign count[m] = u_entry.member[m].count;
            assign slot[m] = u_entry.member[m].slot;

            always @* begin
                `LEMMA(count[m] <= 5'd16)
                if (!is_free && count[m] == 5'd0)
                    `LEMMA((count[0] != 5'd0 && slot[0] == slot[m]) || (count[1] != 5'd0 && slot[1] == slot[m]) ||
                            (count[2] != 5'd0 && slot[2] == slot[m]) || (count[3] != 5'd0 && slot[3] == slot[m]))
            end
        end
    endgenerate

    always @* begin
        if (release_pending)
            `LEMMA(!is_free)
    end

    // Reach a release of a stripe without a beat of member 0
    always @* begin
        cover (release_pending && !release_mask[0]);
        cover (release_pending && release_drive && !release_mask[0]);
    end

endmodule
