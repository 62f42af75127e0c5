// In-flight table proof

`include "sba_defs.vh"

// Assert a claim in its own part of the proof, or in every task when PART is
// 0, and assume it in the later parts, which depend on it. ALONE drops the
// earlier parts' claims instead, so that a task checks one part by itself.
`define CLAIM(part, expression) \
    if (PART == 0 || PART == part) assert (expression); \
    else if (PART > part && !ALONE) assume (expression);

module inflight_props #(
    parameter BAD = 0,
    parameter STATE_CLAIMS = 1,
    parameter SLICE_CLAIM = 1,
    parameter STATE_MATCH = 1,
    parameter WATCH_MODEL = 0,
    parameter PART = 0,
    parameter ALONE = 0,
    parameter ENTRIES = `SBA_INFLIGHT_ENTRIES
) (
    input wire        clk,
    input wire        test_mode,
    input wire        top_reset_in_n,
    input wire        slice_reset_in_n,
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

    localparam PAIRS = ENTRIES * (ENTRIES - 1) / 2;

    // Release the top's and the slice's reset through their synchronizers
    wire top_rst_n;
    wire slice_rst_n;

    reset_sync u_top_reset (
        .clk      (clk),
        .rst_in_n (top_reset_in_n),
        .test_mode(test_mode),
        .rst_out_n(top_rst_n)
    );

    reset_sync u_slice_reset (
        .clk      (clk),
        .rst_in_n (slice_reset_in_n),
        .test_mode(test_mode),
        .rst_out_n(slice_rst_n)
    );

    // Claim: each synchronizer's second stage is set only after its first
    always @* begin
        `CLAIM(1, !u_top_reset.second_stage || u_top_reset.first_stage)
        `CLAIM(1, !u_slice_reset.second_stage || u_slice_reset.first_stage)
    end

    wire         write_issue;
    wire         command_wr_valid;
    wire         command_wr_bank;
    wire [8:0]   command_wr_addr;
    wire [7:0]   command_wr_paddr;
    wire         command_wr_first;
    wire [255:0] command_wr_data;
    wire         command_rd_valid;
    wire         command_rd_parity;
    wire         command_rd_bank;
    wire [8:0]   command_rd_addr;

    wire         wr_valid;
    wire         wr_bank;
    wire [8:0]   wr_addr;
    wire [7:0]   wr_paddr;
    wire         wr_first;
    wire [63:0]  wr_lane;
    wire         rd_valid;
    wire         rd_parity;
    wire         rd_bank;
    wire [8:0]   rd_addr;

    wire [1:0]   data_read;
    wire [8:0]   data_read_addr;
    wire         drain_read;
    wire [7:0]   drain_read_addr;
    wire         command_valid;
    wire [7:0]   command_paddr;
    wire         command_first;
    wire [63:0]  command_lane;
    wire         table_overflow;

    // Top: ingress with its table model and hold (stage 0, command register in stage 1)
    host_ingress u_ingress (
        .clk              (clk),
        .rst_n            (top_rst_n),
        .scan_en          (1'b0),
        .host_valid       (host_valid),
        .host_ready       (),
        .host_data        (256'd0),
        .host_stripe      (host_stripe),
        .host_member      (host_member),
        .host_beat        (host_beat),
        .running          (running),
        .command_stall    (command_stall),
        .lookup_tag       (),
        .lookup_member    (),
        .lookup_beat      (),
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
        .write_issue      (write_issue),
        .stripe_open      (),
        .stripe_abort     (),
        .slot_take        (),
        .snapshot0        (),
        .snapshot1        (),
        .dequeue_count0   (),
        .dequeue_count1   (),
        .read_valid       (read_valid),
        .read_parity      (read_parity),
        .read_bank        (read_bank),
        .read_addr        (read_addr),
        .command_wr_valid (command_wr_valid),
        .command_wr_bank  (command_wr_bank),
        .command_wr_addr  (command_wr_addr),
        .command_wr_paddr (command_wr_paddr),
        .command_wr_first (command_wr_first),
        .command_wr_data  (command_wr_data),
        .command_rd_valid (command_rd_valid),
        .command_rd_parity(command_rd_parity),
        .command_rd_bank  (command_rd_bank),
        .command_rd_addr  (command_rd_addr),
        .tag_error        (),
        .tag_error_info   (),
        .unknown_beat     ()
    );

    // Spine register (stage 2)
    spine_stage u_spine (
        .clk              (clk),
        .rst_n            (top_rst_n),
        .command_wr_valid (command_wr_valid),
        .command_wr_bank  (command_wr_bank),
        .command_wr_addr  (command_wr_addr),
        .command_wr_paddr (command_wr_paddr),
        .command_wr_first (command_wr_first),
        .command_wr_lane  (command_wr_data[0 +: 64]),
        .command_rd_valid (command_rd_valid),
        .command_rd_parity(command_rd_parity),
        .command_rd_bank  (command_rd_bank),
        .command_rd_addr  (command_rd_addr),
        .wr_valid         (wr_valid),
        .wr_bank          (wr_bank),
        .wr_addr          (wr_addr),
        .wr_paddr         (wr_paddr),
        .wr_first         (wr_first),
        .wr_lane          (wr_lane),
        .rd_valid         (rd_valid),
        .rd_parity        (rd_parity),
        .rd_bank          (rd_bank),
        .rd_addr          (rd_addr),
        .rd_lane_valid    (1'b0),
        .rd_lane          (64'd0),
        .st_fold_valid    (1'b0),
        .st_fold_pslot    (4'd0),
        .st_fold_count    (3'd0),
        .st_error         (2'd0),
        .bist_fail        (4'd0),
        .lane_valid       (),
        .lane             (),
        .fold_valid       (),
        .fold_pslot       (),
        .fold_count       (),
        .error            (),
        .fail             ()
    );

    // Slice command registers (stage 3)
    write_path u_write_path (
        .clk             (clk),
        .rst_n           (slice_rst_n),
        .scan_en         (1'b0),
        .wr_valid        (wr_valid),
        .wr_bank         (wr_bank),
        .wr_addr         (wr_addr),
        .wr_paddr        (wr_paddr),
        .wr_first        (wr_first),
        .wr_lane         (wr_lane),
        .read_bank       (data_read),
        .read_addr       (data_read_addr),
        .command_valid   (command_valid),
        .command_paddr   (command_paddr),
        .command_first   (command_first),
        .command_lane    (command_lane),
        .bank_read_en    (),
        .bank_write_en   (),
        .bank0_addr      (),
        .bank0_write_data(),
        .bank1_addr      (),
        .bank1_write_data(),
        .queue_overflow  ()
    );

    read_path u_read_path (
        .clk             (clk),
        .rst_n           (slice_rst_n),
        .scan_en         (1'b0),
        .rd_valid        (rd_valid),
        .rd_parity       (rd_parity),
        .rd_bank         (rd_bank),
        .rd_addr         (rd_addr),
        .data_read       (data_read),
        .data_read_addr  (data_read_addr),
        .parity_read     (drain_read),
        .parity_read_addr(drain_read_addr),
        .bank0_dout      (64'd0),
        .bank1_dout      (64'd0),
        .parity_low_dout (32'd0),
        .parity_high_dout(32'd0),
        .bank0_word      (),
        .bank1_word      (),
        .parity_word     (),
        .rd_lane_valid   (),
        .rd_lane         ()
    );

    // Slice parity engine
    parity_engine #(
        .ENTRIES(ENTRIES)
    ) u_engine (
        .clk            (clk),
        .rst_n          (slice_rst_n),
        .scan_en        (1'b0),
        .command_valid  (command_valid),
        .command_paddr  (command_paddr),
        .command_first  (command_first),
        .command_lane   (command_lane),
        .drain_read_en  (drain_read),
        .drain_read_addr(drain_read_addr),
        .bank_word      (64'd0),
        .bank_read_en   (),
        .bank_read_addr (),
        .bank_write_en  (),
        .bank_write_addr(),
        .bank_write_data(),
        .fold_valid     (),
        .fold_pslot     (),
        .fold_count     (),
        .table_overflow (table_overflow)
    );

    // Top: core control and memory test controller. Of the core control
    // only the memory test start reaches the slices, so its error, status,
    // mirror and injection inputs are tied off.
    wire        mbist_go;
    wire        mbist_busy;
    wire        mbist_inject;
    wire        bist_en;
    wire        bist_valid;
    wire        bist_write;
    wire [8:0]  bist_addr;
    wire        bist_data;
    wire        bist_inject;
    wire        bist_clear;

    core_ctrl u_core_ctrl (
        .clk                (clk),
        .rst_n              (top_rst_n),
        .command_request    (command_request),
        .command_held       (command_held),
        .command_acknowledge(),
        .mirror_request     (1'b0),
        .mirror_acknowledge (),
        .mirror_data        (),
        .inject_request     (1'b0),
        .inject             (mbist_inject),
        .mbist_start        (mbist_start),
        .command_stall      (),
        .command_abort      (),
        .command_release    (),
        .command_tag        (),
        .abort_refused      (1'b0),
        .release_refused    (1'b0),
        .all_free           (all_free),
        .mbist_go           (mbist_go),
        .halted             (),
        .port_closed        (),
        .tag_error          (1'b0),
        .tag_error_info     (22'd0),
        .unknown_beat       (1'b0),
        .bad_completion     (1'b0),
        .stale_completion   (1'b0),
        .lockstep_error     (1'b0),
        .overflow_error     (1'b0),
        .open_count         (5'd0),
        .free_count         (7'd0),
        .mbist_busy         (mbist_busy),
        .mbist_done         (1'b0),
        .mbist_fail         (1'b0),
        .mbist_result       (16'd0)
    );

    mbist_ctrl u_mbist_ctrl (
        .clk        (clk),
        .rst_n      (top_rst_n),
        .start      (mbist_go),
        .inject     (mbist_inject),
        .fail       (slice_fail),
        .bist_en    (bist_en),
        .bist_valid (bist_valid),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_inject(bist_inject),
        .bist_clear (bist_clear),
        .busy       (mbist_busy),
        .done       (),
        .failed     (),
        .result     ()
    );

    // Slice memory test collar
    bist_collar u_collar (
        .clk              (clk),
        .rst_n            (slice_rst_n),
        .bist_en          (bist_en),
        .bist_valid       (bist_valid),
        .bist_write       (bist_write),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .bist_inject      (bist_inject),
        .bist_clear       (bist_clear),
        .bist_fail        (),
        .sram_bist_en     (),
        .data_read_en     (),
        .data_write_en    (),
        .data_addr        (),
        .bank0_write_data (),
        .bank1_write_data (),
        .parity_read_en   (),
        .parity_write_en  (),
        .parity_addr      (),
        .parity_write_data(),
        .bank0_word       (64'd0),
        .bank1_word       (64'd0),
        .parity_word      (64'd0)
    );

    // Slice table state
    wire [ENTRIES-1:0]   live = u_engine.u_table.live;
    wire [ENTRIES-1:0]   waiting = u_engine.u_table.waiting;
    wire [ENTRIES-1:0]   requested = u_engine.u_table.word_requested;
    wire [ENTRIES-1:0]   due = u_engine.u_table.word_due;
    wire [ENTRIES*3-1:0] folds = u_engine.u_table.entry_folds;
    wire [ENTRIES*8-1:0] addr = u_engine.u_table.entry_addr;
    wire [PAIRS-1:0]     opened_before = u_engine.u_table.opened_before;
    wire [ENTRIES-1:0]   pending;
    wire [ENTRIES-1:0]   writing;

    genvar e, first, second, third;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : entry
            assign pending[e] = u_engine.u_table.entry[e].u_entry.pending;
            assign writing[e] = u_engine.u_table.entry[e].u_entry.writing;
        end
    endgenerate

    function automatic integer pair_index(input integer first, input integer second);
        pair_index = first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
    endfunction

    // Count live entries
    integer live_count;

    always @* begin : count_table
        integer i;

        live_count = 0;
        for (i = 0; i < ENTRIES; i = i + 1)
            live_count = live_count + live[i];
    end

    // Claim: the top's table model never takes a miss while it is full,
    // because ingress holds that beat
    wire model_valid = u_ingress.u_table_model.command_valid;
    wire [7:0] model_paddr = u_ingress.u_table_model.command_paddr;
    wire model_first = u_ingress.u_table_model.command_first;
    wire model_drain = u_ingress.u_table_model.drain_read_en;

    always @*
        `CLAIM(1, !(u_ingress.u_table_model.miss && u_ingress.u_table_model.table_full))

    // Claim: the slice's table takes exactly the model's commands and drain
    // reads, three cycles later. The harness carries them on the top's
    // reset, so the claim on the slice's command registers also shows that
    // none is offered while the slice's reset holds them.
    reg        valid1, valid2, valid3;
    reg [7:0]  paddr1, paddr2, paddr3;
    reg        first1, first2, first3;
    reg        drain1, drain2, drain3;

    always @(posedge clk or negedge top_rst_n) begin
        if (!top_rst_n) begin
            {valid1, valid2, valid3} <= 3'd0;
            {paddr1, paddr2, paddr3} <= 24'd0;
            {first1, first2, first3} <= 3'd0;
            {drain1, drain2, drain3} <= 3'd0;
        end else begin
            {valid1, valid2, valid3} <= {model_valid, valid1, valid2};
            {paddr1, paddr2, paddr3} <= {model_paddr, paddr1, paddr2};
            {first1, first2, first3} <= {model_first, first1, first2};
            {drain1, drain2, drain3} <= {model_drain, drain1, drain2};
        end
    end

    always @* begin
        `CLAIM(1, command_valid == valid3)
        `CLAIM(1, command_paddr == paddr3)
        `CLAIM(1, command_first == first3)
        `CLAIM(1, drain_read == drain3)
    end

    // Claim: the slice takes every read and memory test request that the
    // top offers on the next edge, so none reaches it before its reset has
    // released
    reg read_taken;
    reg bist_en_taken;
    reg operation_taken;
    reg clear_taken;

    always @(posedge clk or negedge top_rst_n) begin
        if (!top_rst_n) begin
            read_taken <= 1'b0;
            bist_en_taken <= 1'b0;
            operation_taken <= 1'b0;
            clear_taken <= 1'b0;
        end else begin
            read_taken <= rd_valid;
            bist_en_taken <= bist_en;
            operation_taken <= bist_valid & bist_en;
            clear_taken <= bist_clear;
        end
    end

    always @* begin
        `CLAIM(1, u_read_path.command_valid == read_taken)
        `CLAIM(1, u_collar.sram_bist_en == bist_en_taken)
        `CLAIM(1, u_collar.operation_valid == operation_taken)
        `CLAIM(1, u_collar.clear == clear_taken)
    end

    // Match each stage on the way, so that induction needs one cycle
    always @* begin
        `CLAIM(1, command_wr_valid == valid1)
        `CLAIM(1, command_wr_paddr == paddr1)
        `CLAIM(1, command_wr_first == first1)
        `CLAIM(1, (command_rd_valid && command_rd_parity) == drain1)
        `CLAIM(1, wr_valid == valid2)
        `CLAIM(1, wr_paddr == paddr2)
        `CLAIM(1, wr_first == first2)
        `CLAIM(1, (rd_valid && rd_parity) == drain2)
    end

    // Collect the full control state of both tables, free entries' addresses
    // included, since a free entry loads every command it is offered
    localparam STATE_BITS = 6 * ENTRIES + ENTRIES * 3 + ENTRIES * 8 + PAIRS;

    wire [ENTRIES-1:0] model_pending;
    wire [ENTRIES-1:0] model_writing;

    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : model_entry
            assign model_pending[e] = u_ingress.u_table_model.entry[e].u_entry.pending;
            assign model_writing[e] = u_ingress.u_table_model.entry[e].u_entry.writing;
        end
    endgenerate

    wire [STATE_BITS-1:0] model_state = {
        u_ingress.u_table_model.live,
        model_pending,
        u_ingress.u_table_model.waiting,
        model_writing,
        u_ingress.u_table_model.word_requested,
        u_ingress.u_table_model.word_due,
        u_ingress.u_table_model.entry_folds,
        u_ingress.u_table_model.entry_addr,
        u_ingress.u_table_model.opened_before
    };

    wire [STATE_BITS-1:0] slice_state = {live, pending, waiting, writing, requested, due, folds, addr, opened_before};

    // Table that the covers and the state claims watch: the slice's, or the
    // model's, which the slice's table follows three cycles later
    wire [STATE_BITS-1:0] watched_state = WATCH_MODEL ? model_state : slice_state;

    wire [ENTRIES-1:0]   watched_live = watched_state[STATE_BITS-1 -: ENTRIES];
    wire [ENTRIES-1:0]   watched_pending = watched_state[STATE_BITS-1-ENTRIES -: ENTRIES];
    wire [ENTRIES-1:0]   watched_waiting = watched_state[STATE_BITS-1-2*ENTRIES -: ENTRIES];
    wire [ENTRIES-1:0]   watched_writing = watched_state[STATE_BITS-1-3*ENTRIES -: ENTRIES];
    wire [ENTRIES-1:0]   watched_requested = watched_state[STATE_BITS-1-4*ENTRIES -: ENTRIES];
    wire [ENTRIES-1:0]   watched_due = watched_state[STATE_BITS-1-5*ENTRIES -: ENTRIES];
    wire [ENTRIES*3-1:0] watched_folds = watched_state[PAIRS+ENTRIES*8 +: ENTRIES*3];
    wire [ENTRIES*8-1:0] watched_addr = watched_state[PAIRS +: ENTRIES*8];
    wire [PAIRS-1:0]     watched_order = watched_state[0 +: PAIRS];

    // Entry first opened before entry second
    function automatic logic older(input integer first, input integer second);
        if (first < second)
            older = watched_order[pair_index(first, second)];
        else
            older = !watched_order[pair_index(second, first)];
    endfunction

    // Run two shadow tables on the model's commands one and two cycles
    // late. Each table then holds the state of the one before it a cycle
    // earlier, which induction proves one cycle at a time: the slice's
    // table follows the second shadow, the second the first, and the first
    // the model.
    wire [STATE_BITS-1:0] shadow1_state;
    wire [STATE_BITS-1:0] shadow2_state;
    wire                  shadow1_overflow;
    wire                  shadow2_overflow;

    inflight_shadow #(
        .ENTRIES(ENTRIES)
    ) u_shadow1 (
        .clk          (clk),
        .rst_n        (top_rst_n),
        .command_valid(valid1),
        .command_paddr(paddr1),
        .command_first(first1),
        .drain_read_en(drain1),
        .state        (shadow1_state),
        .overflow     (shadow1_overflow)
    );

    inflight_shadow #(
        .ENTRIES(ENTRIES)
    ) u_shadow2 (
        .clk          (clk),
        .rst_n        (top_rst_n),
        .command_valid(valid2),
        .command_paddr(paddr2),
        .command_first(first2),
        .drain_read_en(drain2),
        .state        (shadow2_state),
        .overflow     (shadow2_overflow)
    );

    // Delay each state by one cycle, and the model's by three. Every field
    // resets to 0, as the table does. A delay that feeds a comparison with
    // the slice's table takes the slice's reset.
    reg [STATE_BITS-1:0] model_state1;
    reg [STATE_BITS-1:0] model_state2;
    reg [STATE_BITS-1:0] model_state3;
    reg [STATE_BITS-1:0] shadow1_state1;
    reg [STATE_BITS-1:0] shadow2_state1;

    always @(posedge clk or negedge top_rst_n) begin
        if (!top_rst_n) begin
            model_state1 <= {STATE_BITS{1'b0}};
            model_state2 <= {STATE_BITS{1'b0}};
            shadow1_state1 <= {STATE_BITS{1'b0}};
        end else begin
            model_state1 <= model_state;
            model_state2 <= model_state1;
            shadow1_state1 <= shadow1_state;
        end
    end

    always @(posedge clk or negedge slice_rst_n) begin
        if (!slice_rst_n) begin
            model_state3 <= {STATE_BITS{1'b0}};
            shadow2_state1 <= {STATE_BITS{1'b0}};
        end else begin
            model_state3 <= model_state2;
            shadow2_state1 <= shadow2_state;
        end
    end

    always @*
        if (STATE_MATCH) begin
            `CLAIM(2, shadow1_state == model_state1)
            `CLAIM(2, !shadow1_overflow)
            `CLAIM(3, shadow2_state == shadow1_state1)
            `CLAIM(3, !shadow2_overflow)
            `CLAIM(3, slice_rst_n || shadow2_state == {STATE_BITS{1'b0}})
            `CLAIM(4, slice_state == shadow2_state1)
        end

    // Claim: the slice's table holds the model's state of three cycles ago,
    // so it is full and misses only where the model did, which never happens
    always @*
        if (STATE_MATCH) begin
            `CLAIM(5, slice_state == model_state3)
        end

    always @*
        if (SLICE_CLAIM) begin
            `CLAIM(4, !(u_engine.u_table.miss && u_engine.u_table.table_full))
            `CLAIM(4, !table_overflow)
        end

    // Wrong claims for the bad tasks: one entry always stays free, the
    // slice takes the model's commands two cycles later, or the slice's
    // table holds the model's state of two cycles ago
    always @* begin
        if (BAD == 1)
            assert (live_count < ENTRIES);
        if (BAD == 2)
            assert (command_valid == valid2);
        if (BAD == 3)
            assert (slice_state == model_state2);
    end

    // Wrong inputs: with the resets up to three cycles apart a read is
    // lost, and with six every claim that the two resets touch fails on
    // some trace
    always @*
        if (BAD == 4) begin
            cover (u_read_path.command_valid != read_taken);
            cover (drain_read != drain3);
        end

    always @*
        if (BAD == 5) begin
            cover (command_valid != valid3);
            cover (u_read_path.command_valid != read_taken);
            cover (u_collar.sram_bist_en != bist_en_taken);
            cover (u_collar.operation_valid != operation_taken);
            cover (u_collar.clear != clear_taken);
            cover (!slice_rst_n && shadow2_state != {STATE_BITS{1'b0}});
            cover (slice_state != shadow2_state1);
            cover (slice_state != model_state3);
        end

    // Count the edges since each reset released
    reg [2:0] top_age;
    reg [2:0] slice_age;

    always @(posedge clk or negedge top_rst_n)
        if (!top_rst_n)
            top_age <= 3'd0;
        else if (top_age != 3'd7)
            top_age <= top_age + 3'd1;

    always @(posedge clk or negedge slice_rst_n)
        if (!slice_rst_n)
            slice_age <= 3'd0;
        else if (slice_age != 3'd7)
            slice_age <= slice_age + 3'd1;

    // Reach every entry and a held beat from reset, and a read that the
    // slice takes on its first edge out of reset, two cycles after the top
    // released through its synchronizer. Reach the opposite order too.
    generate
        if (BAD == 0) begin : reach
            for (e = 0; e < ENTRIES; e = e + 1) begin : entry
                always @*
                    cover (watched_live[e]);
            end

            always @* begin
                cover (u_ingress.active && !u_ingress.table_room);
                cover (!test_mode && u_read_path.command_valid && slice_age == 3'd1 && top_age == 3'd3);
                cover (!test_mode && slice_age == 3'd3 && top_age == 3'd1);
            end
        end
    endgenerate

    // Table state claims, which the earlier engine-only proof used as
    // helpers. They are checked on the reach traces only (STATE_CLAIMS = 0
    // elsewhere).
    generate
        if (STATE_CLAIMS) begin : state_claims
            // One write, one bank read and one merge at a time
            always @* begin
                assert ((watched_writing & (watched_writing - 1)) == 0);
                assert ((watched_requested & (watched_requested - 1)) == 0);
                assert ((watched_due & (watched_due - 1)) == 0);
            end

            // State of each entry. A live entry may hold a fold count of 0,
            // because free lookups can send one waiting entry more folds than
            // its 3-bit count holds, which the stripe table never does.
            for (e = 0; e < ENTRIES; e = e + 1) begin : entry_state
                wire [2:0] entry_folds = watched_folds[e*3 +: 3];

                always @* begin
                    if (!watched_live[e])
                        assert (!watched_pending[e] && !watched_waiting[e] && !watched_writing[e] && entry_folds == 0 && !watched_requested[e] && !watched_due[e]);
                    if (watched_pending[e])
                        assert (!watched_writing[e] && (watched_waiting[e] + watched_requested[e] + watched_due[e] == 1));
                    if (watched_waiting[e] || watched_requested[e] || watched_due[e])
                        assert (watched_pending[e]);
                end
            end

            // Live entries hold distinct words and a strict age order
            for (first = 0; first < ENTRIES; first = first + 1) begin : order_first
                for (second = 0; second < ENTRIES; second = second + 1) begin : order_second
                    if (first < second) begin : distinct
                        always @*
                            if (watched_live[first] && watched_live[second])
                                assert (watched_addr[first*8 +: 8] != watched_addr[second*8 +: 8]);
                    end

                    for (third = 0; third < ENTRIES; third = third + 1) begin : order_third
                        if (first != second && second != third && first != third) begin : transitive
                            always @*
                                if (watched_live[first] && watched_live[second] && watched_live[third] && older(first, second) && older(second, third))
                                    assert (older(first, third));
                        end
                    end
                end
            end
        end
    endgenerate

endmodule
