// Stripe table entry

`include "sba_defs.vh"

module stripe_entry (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [15:0] lookup_tag,
    input  wire [1:0]  lookup_member,
    input  wire [3:0]  lookup_beat,
    output wire        lookup_match,
    output wire        lookup_expected,
    output wire        lookup_first,
    output wire [5:0]  lookup_slot,

    input  wire        open,
    input  wire        issue,
    input  wire        tag_abort,
    input  wire [5:0]  new_slot,
    input  wire [`SBA_QUEUE_COUNT-1:0] snapshot0,
    input  wire [`SBA_QUEUE_COUNT-1:0] snapshot1,
    input  wire [`SBA_QUEUE_COUNT-1:0] dequeue_count0,
    input  wire [`SBA_QUEUE_COUNT-1:0] dequeue_count1,

    input  wire        commit,
    input  wire [2:0]  commit_count,
    output wire        ready_push,

    input  wire        command_abort,
    input  wire        command_release,

    input  wire [15:0] completion_tag,
    input  wire [2:0]  completion_member,
    input  wire        completion_valid,
    output wire        completion_accept,

    input  wire        sent,
    input  wire [2:0]  sent_member,
    input  wire        drain_start,
    input  wire        drain_end,

    output reg         release_pending,
    input  wire        release_grant,
    output wire        release_drive,
    output wire [3:0]  release_mask,

    output reg  [15:0] tag,
    output wire [23:0] slots,
    output wire        data_ready,
    output wire        is_free,
    output wire        is_open,
    output wire        is_aborted
);

    localparam FREE     = 3'd0;
    localparam OPEN     = 3'd1;
    localparam FULL     = 3'd2;
    localparam READY    = 3'd3;
    localparam DRAINING = 3'd4;
    localparam DRAINED  = 3'd5;
    localparam ABORTED  = 3'd6;

    reg  [2:0]  state;
    reg         released;
    wire [19:0] received;
    reg  [15:0] folded;
    reg  [6:0]  issued;
    reg  [6:0]  committed;
    reg  [4:0]  sent_members;
    reg  [4:0]  completed;
    reg  [`SBA_QUEUE_COUNT-1:0] snap0;
    reg  [`SBA_QUEUE_COUNT-1:0] snap1;
    reg         bank0_ready;
    reg         bank1_ready;
    reg         slots_released;

    wire        visible;
    wire [3:0]  member_select;
    wire [4:0]  member_received;
    wire [6:0]  committed_sum;
    wire        all_committed;
    wire        abort_apply;
    wire        release_apply;
    wire [7:0]  sent_wide;
    wire [7:0]  completed_wide;
    wire        drained_done;
    wire        aborted_done;
    wire        aborted_settled;

    // A released entry keeps its slot until its folds commit but no longer matches its tag
    assign visible = (state != FREE) & ~released;
    assign is_free = (state == FREE);
    assign is_open = (state == OPEN);
    assign is_aborted = (state == ABORTED);

    // Answer the ingress lookup
    assign member_select = 4'b0001 << lookup_member;
    assign member_received = received[lookup_member * 5 +: 5];

    assign lookup_match = visible & (tag == lookup_tag);
    assign lookup_expected = (member_received == {1'b0, lookup_beat});
    assign lookup_first = ~folded[lookup_beat];
    assign lookup_slot = slots[lookup_member * 6 +: 6];

    // Count committed folds
    assign committed_sum = committed + {4'd0, commit_count};
    assign all_committed = (committed == issued);
    assign ready_push = commit & (state == FULL) & (committed_sum == issued);

    // Apply software commands, which take the lookup in a cycle without ingress
    assign abort_apply = tag_abort | (command_abort & lookup_match & is_open);
    assign release_apply = command_release & lookup_match & is_aborted;

    // Accept a completion only for a member sent in full and not yet completed
    assign sent_wide = {3'd0, sent_members};
    assign completed_wide = {3'd0, completed};
    assign completion_accept = visible & (tag == completion_tag) & sent_wide[completion_member] & ~completed_wide[completion_member];

    // Give back the member slots that were taken
    assign release_drive = is_aborted;
    assign release_mask[0] = (received[4:0] != 5'd0);
    assign release_mask[1] = (received[9:5] != 5'd0);
    assign release_mask[2] = (received[14:10] != 5'd0);
    assign release_mask[3] = (received[19:15] != 5'd0);

    assign data_ready = bank0_ready & bank1_ready;

    // Count each member's beats and keep the slot it took at beat 0
    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : member
            reg [4:0] count;
            reg [5:0] slot;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 5'd0;
                    slot <= 6'd0;
                end else if (open) begin
                    count <= {4'd0, member_select[m]};
                    slot <= new_slot;
                end else if (issue & member_select[m]) begin
                    count <= count + 5'd1;
                    if (lookup_beat == 4'd0)
                        slot <= new_slot;
                end
            end

            assign received[m*5 +: 5] = count;
            assign slots[m*6 +: 6] = slot;
        end
    endgenerate

    // Free the entry after its last completion, or after release once its folds are in
    assign aborted_settled = is_aborted & ~slots_released & all_committed;
    assign drained_done = (state == DRAINED) & (&completed) & ~release_pending;
    assign aborted_done = is_aborted & released & all_committed & slots_released & ~release_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= FREE;
            released <= 1'b0;
            tag <= 16'd0;
            folded <= 16'd0;
            issued <= 7'd0;
            committed <= 7'd0;
            sent_members <= 5'd0;
            completed <= 5'd0;
            snap0 <= {`SBA_QUEUE_COUNT{1'b0}};
            snap1 <= {`SBA_QUEUE_COUNT{1'b0}};
            bank0_ready <= 1'b0;
            bank1_ready <= 1'b0;
            release_pending <= 1'b0;
            slots_released <= 1'b0;
        end else if (open) begin
            state <= OPEN;
            released <= 1'b0;
            tag <= lookup_tag;
            folded <= 16'd1;
            issued <= 7'd1;
            committed <= 7'd0;
            sent_members <= 5'd0;
            completed <= 5'd0;
            bank0_ready <= 1'b0;
            bank1_ready <= 1'b0;
            release_pending <= 1'b0;
            slots_released <= 1'b0;
        end else begin
            // Count the issued beat
            if (issue) begin
                folded <= folded | (16'd1 << lookup_beat);
                issued <= issued + 7'd1;
            end

            // Keep the enqueue counts at the 64th beat
            if (issue & (issued == 7'd63)) begin
                state <= FULL;
                snap0 <= snapshot0;
                snap1 <= snapshot1;
            end

            if (abort_apply)
                state <= ABORTED;

            if (release_apply)
                released <= 1'b1;

            if (commit)
                committed <= committed_sum;

            // Watch the dequeue counts reach the snapshot
            if ((state == FULL) | (state == READY)) begin
                if (dequeue_count0 == snap0)
                    bank0_ready <= 1'b1;
                if (dequeue_count1 == snap1)
                    bank1_ready <= 1'b1;
            end

            if (release_grant)
                release_pending <= 1'b0;

            if (ready_push) begin
                state <= READY;
                release_pending <= 1'b1;
            end

            if (aborted_settled) begin
                release_pending <= 1'b1;
                slots_released <= 1'b1;
            end

            if (drain_start)
                state <= DRAINING;

            if (drain_end)
                state <= DRAINED;

            if (sent)
                sent_members <= sent_members | (5'd1 << sent_member);

            if (completion_valid & completion_accept)
                completed <= completed | (5'd1 << completion_member);

            if (drained_done | aborted_done)
                state <= FREE;
        end
    end

endmodule
