// Stripe table

`include "sba_defs.vh"

module stripe_table (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [15:0] lookup_tag,
    input  wire [1:0]  lookup_member,
    input  wire [3:0]  lookup_beat,
    output wire        lookup_hit,
    output wire        lookup_open,
    output wire        lookup_aborted,
    output wire        lookup_expected,
    output wire        lookup_first,
    output wire [5:0]  lookup_slot,
    output wire [3:0]  lookup_entry,
    output reg         entry_valid,
    output reg  [3:0]  entry_index,

    input  wire        write_issue,
    input  wire        stripe_open,
    input  wire        stripe_abort,
    input  wire [5:0]  new_slot,
    input  wire [`SBA_QUEUE_COUNT-1:0] snapshot0,
    input  wire [`SBA_QUEUE_COUNT-1:0] snapshot1,
    input  wire [`SBA_QUEUE_COUNT-1:0] dequeue_count0,
    input  wire [`SBA_QUEUE_COUNT-1:0] dequeue_count1,

    input  wire        fold_valid,
    input  wire [3:0]  fold_pslot,
    input  wire [2:0]  fold_count,
    output wire        ready_valid,
    output wire [3:0]  ready_entry,

    input  wire        command_stall,
    input  wire [15:0] command_tag,
    input  wire        command_abort,
    input  wire        command_release,
    output wire        abort_refused,
    output wire        release_refused,

    input  wire        completion_valid,
    input  wire [15:0] completion_tag,
    input  wire [2:0]  completion_member,
    output reg         bad_completion,

    input  wire        sent_valid,
    input  wire [3:0]  sent_entry,
    input  wire [2:0]  sent_member,
    input  wire        drain_start,
    input  wire [3:0]  drain_start_entry,
    input  wire        drain_end,
    input  wire [3:0]  drain_end_entry,

    input  wire [3:0]  head_entry,
    output wire [15:0] head_tag,
    output wire [23:0] head_slots,
    output wire        head_ready,

    output reg         group_valid,
    output reg         group_drive,
    output reg  [3:0]  group_mask,
    output reg  [23:0] group_slots,
    output reg         single_valid,
    output reg  [5:0]  single_slot,

    output wire        all_free,
    output reg  [4:0]  open_count
);

    localparam ENTRIES = 16;

    integer i;

    wire [ENTRIES-1:0]    match;
    wire [ENTRIES-1:0]    expected;
    wire [ENTRIES-1:0]    first;
    wire [ENTRIES*6-1:0]  member_slot;
    wire [ENTRIES-1:0]    ready_push;
    wire [15:0]           search_tag;
    wire [ENTRIES-1:0]    completion_accept;
    wire [ENTRIES-1:0]    release_pending;
    wire [ENTRIES-1:0]    release_drive;
    wire [ENTRIES*4-1:0]  release_mask;
    wire [ENTRIES*16-1:0] tags;
    wire [ENTRIES*24-1:0] slots;
    wire [ENTRIES-1:0]    data_ready;
    wire [ENTRIES-1:0]    is_free;
    wire [ENTRIES-1:0]    is_open;
    wire [ENTRIES-1:0]    is_aborted;

    wire [ENTRIES-1:0]    open_select;
    wire [ENTRIES-1:0]    commit_select;
    wire [ENTRIES-1:0]    sent_select;
    wire [ENTRIES-1:0]    start_select;
    wire [ENTRIES-1:0]    end_select;
    wire [ENTRIES-1:0]    head_select;
    reg  [ENTRIES-1:0]    grant;
    reg                   granted;
    reg  [ENTRIES-1:0]    candidate;
    reg                   candidate_found;
    reg  [3:0]            candidate_index;
    wire [ENTRIES-1:0]    entry_onehot;
    wire [ENTRIES-1:0]    free_candidates;

    reg  [3:0]            hit_index;
    reg  [5:0]            hit_slot;
    reg  [3:0]            ready_index;
    reg  [15:0]           selected_tag;
    reg  [23:0]           selected_slots;
    reg                   selected_drive;
    reg  [3:0]            selected_mask;
    reg  [23:0]           granted_slots;
    reg  [5:0]            completion_slot;
    reg  [4:0]            in_use;

    // Decode the entry strobes
    assign entry_onehot = 16'd1 << entry_index;
    assign open_select = {ENTRIES{stripe_open}} & entry_onehot;
    assign commit_select = {ENTRIES{fold_valid}} & (16'd1 << fold_pslot);
    assign sent_select = {ENTRIES{sent_valid}} & (16'd1 << sent_entry);
    assign start_select = {ENTRIES{drain_start}} & (16'd1 << drain_start_entry);
    assign end_select = {ENTRIES{drain_end}} & (16'd1 << drain_end_entry);
    assign head_select = 16'd1 << head_entry;

    // Search with the command's tag in the cycle that applies a command, when ingress stands still
    assign search_tag = command_stall ? command_tag : lookup_tag;

    // Entries
    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : entry
            stripe_entry u_entry (
                .clk              (clk),
                .rst_n            (rst_n),
                .lookup_tag       (search_tag),
                .lookup_member    (lookup_member),
                .lookup_beat      (lookup_beat),
                .lookup_match     (match[e]),
                .lookup_expected  (expected[e]),
                .lookup_first     (first[e]),
                .lookup_slot      (member_slot[e*6 +: 6]),
                .open             (open_select[e]),
                .issue            (write_issue & match[e]),
                .tag_abort        (stripe_abort & match[e]),
                .new_slot         (new_slot),
                .snapshot0        (snapshot0),
                .snapshot1        (snapshot1),
                .dequeue_count0   (dequeue_count0),
                .dequeue_count1   (dequeue_count1),
                .commit           (commit_select[e]),
                .commit_count     (fold_count),
                .ready_push       (ready_push[e]),
                .command_abort    (command_abort),
                .command_release  (command_release),
                .completion_tag   (completion_tag),
                .completion_member(completion_member),
                .completion_valid (completion_valid),
                .completion_accept(completion_accept[e]),
                .sent             (sent_select[e]),
                .sent_member      (sent_member),
                .drain_start      (start_select[e]),
                .drain_end        (end_select[e]),
                .release_pending  (release_pending[e]),
                .release_grant    (grant[e]),
                .release_drive    (release_drive[e]),
                .release_mask     (release_mask[e*4 +: 4]),
                .tag              (tags[e*16 +: 16]),
                .slots            (slots[e*24 +: 24]),
                .data_ready       (data_ready[e]),
                .is_free          (is_free[e]),
                .is_open          (is_open[e]),
                .is_aborted       (is_aborted[e])
            );
        end
    endgenerate

    // Combine the lookup; at most one entry matches a tag
    assign lookup_hit = |match;
    assign lookup_open = |(match & is_open);
    assign lookup_aborted = |(match & is_aborted);
    assign lookup_expected = |(match & expected);
    assign lookup_first = |(match & first);

    always @* begin
        hit_index = 4'd0;
        hit_slot = 6'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            hit_index = hit_index | (i[3:0] & {4{match[i]}});
            hit_slot = hit_slot | (member_slot[i*6 +: 6] & {6{match[i]}});
        end
    end

    assign lookup_entry = hit_index;
    assign lookup_slot = hit_slot;

    // Keep a free entry ready for the next stripe
    assign free_candidates = is_free & ~(entry_onehot & {ENTRIES{entry_valid}});

    always @* begin
        candidate = {ENTRIES{1'b0}};
        candidate_found = 1'b0;
        candidate_index = 4'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            candidate[i] = free_candidates[i] & ~candidate_found;
            candidate_found = candidate_found | free_candidates[i];
        end
        for (i = 0; i < ENTRIES; i = i + 1)
            candidate_index = candidate_index | (i[3:0] & {4{candidate[i]}});
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry_index <= 4'd0;
        end else if (~entry_valid | stripe_open) begin
            entry_valid <= candidate_found;
            entry_index <= candidate_index;
        end
    end

    // Queue a stripe for drain when its last fold commits; one fold report a cycle means one push a cycle
    always @* begin
        ready_index = 4'd0;
        for (i = 0; i < ENTRIES; i = i + 1)
            ready_index = ready_index | (i[3:0] & {4{ready_push[i]}});
    end

    assign ready_valid = |ready_push;
    assign ready_entry = ready_index;

    // Check software commands against the table
    assign abort_refused = command_abort & ~(|(match & is_open));
    assign release_refused = command_release & ~(|(match & is_aborted));

    // Read the drain scheduler's head entry
    always @* begin
        selected_tag = 16'd0;
        selected_slots = 24'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            selected_tag = selected_tag | (tags[i*16 +: 16] & {16{head_select[i]}});
            selected_slots = selected_slots | (slots[i*24 +: 24] & {24{head_select[i]}});
        end
    end

    assign head_tag = selected_tag;
    assign head_slots = selected_slots;
    assign head_ready = |(data_ready & head_select);

    // Grant one pending slot release a cycle
    always @* begin
        grant = {ENTRIES{1'b0}};
        granted = 1'b0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            grant[i] = release_pending[i] & ~granted;
            granted = granted | release_pending[i];
        end
    end

    always @* begin
        selected_drive = 1'b0;
        selected_mask = 4'd0;
        granted_slots = 24'd0;
        for (i = 0; i < ENTRIES; i = i + 1) begin
            selected_drive = selected_drive | (release_drive[i] & grant[i]);
            selected_mask = selected_mask | (release_mask[i*4 +: 4] & {4{grant[i]}});
            granted_slots = granted_slots | (slots[i*24 +: 24] & {24{grant[i]}});
        end
    end

    // Release the completed member's slot on the drive side
    always @* begin
        completion_slot = 6'd0;
        for (i = 0; i < ENTRIES; i = i + 1)
            completion_slot = completion_slot | (slots[i*24 + completion_member[1:0]*6 +: 6] & {6{completion_accept[i]}});
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid <= 1'b0;
            group_drive <= 1'b0;
            group_mask <= 4'd0;
            group_slots <= 24'd0;
            single_valid <= 1'b0;
            single_slot <= 6'd0;
            bad_completion <= 1'b0;
        end else begin
            group_valid <= granted;
            group_drive <= selected_drive;
            group_mask <= selected_mask;
            group_slots <= granted_slots;
            single_valid <= completion_valid & (|completion_accept) & ~completion_member[2];
            single_slot <= completion_slot;
            bad_completion <= completion_valid & ~(|completion_accept);
        end
    end

    // Count entries in use
    assign all_free = &is_free;

    always @* begin
        in_use = 5'd0;
        for (i = 0; i < ENTRIES; i = i + 1)
            in_use = in_use + {4'd0, ~is_free[i]};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            open_count <= 5'd0;
        else
            open_count <= in_use;
    end

endmodule
