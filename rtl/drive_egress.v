// Drive egress and completions

`include "sba_defs.vh"

module drive_egress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         lane_valid,
    input  wire [255:0] lane,

    input  wire         side_valid,
    input  wire [3:0]   side_entry,
    input  wire [15:0]  side_tag,
    input  wire [2:0]   side_member,
    input  wire [3:0]   side_beat,

    output reg          drv_valid,
    input  wire         drv_ready,
    output reg  [255:0] drv_data,
    output reg  [15:0]  drv_stripe,
    output reg  [2:0]   drv_member,
    output reg  [3:0]   drv_beat,

    output reg          credit_return,
    output reg          sent_valid,
    output reg  [3:0]   sent_entry,
    output reg  [2:0]   sent_member,

    input  wire         cpl_valid,
    output reg          cpl_ready,
    input  wire [15:0]  cpl_stripe,
    input  wire [2:0]   cpl_member,

    input  wire         halted,
    output wire         completion_valid,
    output reg  [15:0]  completion_tag,
    output reg  [2:0]   completion_member,
    output wire         stale_completion
);

    localparam DEPTH = `SBA_EGRESS_BEATS;
    localparam POINTER_BITS = $clog2(DEPTH);

    reg                     east_valid;
    reg  [255:0]            east_data;

    wire [DEPTH*256-1:0]    beats;
    wire [DEPTH*27-1:0]     tags;
    reg  [POINTER_BITS-1:0] write_pointer;
    reg  [POINTER_BITS-1:0] tag_pointer;
    reg  [POINTER_BITS-1:0] read_pointer;
    reg  [POINTER_BITS:0]   occupancy;
    wire                    out_load;
    wire [255:0]            head_beat;
    wire [26:0]             head_tags;
    wire                    out_clk;

    reg  [3:0]              drv_entry;
    wire                    last_beat_sent;

    reg                     completion_held;

    // Capture the lanes at the east end
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            east_valid <= 1'b0;
        else
            east_valid <= lane_valid;
    end

    always @(posedge clk) begin
        east_data <= lane;
    end

    // Buffer the beats; the tags were queued when the reads were issued
    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : entry
            wire         beat_clk;
            wire         tag_clk;
            reg  [255:0] beat;
            reg  [26:0]  tag;

            clock_gate u_beat_gate (
                .clk        (clk),
                .enable     (east_valid & (write_pointer == e)),
                .test_enable(scan_en),
                .gated_clk  (beat_clk)
            );

            clock_gate u_tag_gate (
                .clk        (clk),
                .enable     (side_valid & (tag_pointer == e)),
                .test_enable(scan_en),
                .gated_clk  (tag_clk)
            );

            always @(posedge beat_clk) begin
                beat <= east_data;
            end

            always @(posedge tag_clk) begin
                tag <= {side_entry, side_tag, side_member, side_beat};
            end

            assign beats[e*256 +: 256] = beat;
            assign tags[e*27 +: 27] = tag;
        end
    endgenerate

    // Wrap the pointers by truncation, so the depth must be a power of two
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            tag_pointer <= {POINTER_BITS{1'b0}};
            read_pointer <= {POINTER_BITS{1'b0}};
            occupancy <= {(POINTER_BITS+1){1'b0}};
        end else begin
            if (side_valid)
                tag_pointer <= tag_pointer + 1'b1;
            if (east_valid)
                write_pointer <= write_pointer + 1'b1;
            if (out_load)
                read_pointer <= read_pointer + 1'b1;
            occupancy <= occupancy + {{POINTER_BITS{1'b0}}, east_valid} - {{POINTER_BITS{1'b0}}, out_load};
        end
    end

    // Load the output register when it is empty or its beat is taken
    assign out_load = (occupancy != {(POINTER_BITS+1){1'b0}}) & (~drv_valid | drv_ready);
    assign head_beat = beats[read_pointer*256 +: 256];
    assign head_tags = tags[read_pointer*27 +: 27];

    clock_gate u_out_gate (
        .clk        (clk),
        .enable     (out_load),
        .test_enable(scan_en),
        .gated_clk  (out_clk)
    );

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            drv_data <= 256'd0;
            drv_entry <= 4'd0;
            drv_stripe <= 16'd0;
            drv_member <= 3'd0;
            drv_beat <= 4'd0;
        end else begin
            drv_data <= head_beat;
            drv_entry <= head_tags[26:23];
            drv_stripe <= head_tags[22:7];
            drv_member <= head_tags[6:4];
            drv_beat <= head_tags[3:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drv_valid <= 1'b0;
            credit_return <= 1'b0;
        end else begin
            if (out_load)
                drv_valid <= 1'b1;
            else if (drv_ready)
                drv_valid <= 1'b0;
            credit_return <= out_load;
        end
    end

    // Mark a member sent in full when its last beat leaves
    assign last_beat_sent = drv_valid & drv_ready & (drv_beat == 4'd15);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sent_valid <= 1'b0;
            sent_entry <= 4'd0;
            sent_member <= 3'd0;
        end else begin
            sent_valid <= last_beat_sent;
            sent_entry <= drv_entry;
            sent_member <= drv_member;
        end
    end

    // Take every completion; the stripe table decides whether it applies
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cpl_ready <= 1'b0;
            completion_held <= 1'b0;
            completion_tag <= 16'd0;
            completion_member <= 3'd0;
        end else begin
            cpl_ready <= 1'b1;
            completion_held <= cpl_valid & cpl_ready;
            completion_tag <= cpl_stripe;
            completion_member <= cpl_member;
        end
    end

    assign completion_valid = completion_held & ~halted;
    assign stale_completion = completion_held & halted;

endmodule
