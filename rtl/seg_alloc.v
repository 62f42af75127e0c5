// Segment slot allocator

module seg_alloc (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        take,
    output reg         slot_valid,
    output reg  [5:0]  slot_index,

    input  wire        group_valid,
    input  wire        group_drive,
    input  wire [3:0]  group_mask,
    input  wire [23:0] group_slots,
    input  wire        single_valid,
    input  wire [5:0]  single_slot,

    output reg  [6:0]  free_count
);

    localparam SLOTS = 64;

    integer i;
    integer member;
    integer position;

    reg  [SLOTS-1:0] free;
    reg  [SLOTS-1:0] drive_released;
    reg  [SLOTS-1:0] fold_released;
    reg  [SLOTS-1:0] drive_set;
    reg  [SLOTS-1:0] fold_set;
    wire [SLOTS-1:0] drive_next;
    wire [SLOTS-1:0] fold_next;
    wire [SLOTS-1:0] freed;

    reg  [SLOTS-1:0] pick;
    reg              pick_found;
    reg  [5:0]       pick_index;
    wire             load;

    wire [SLOTS-1:0] unused;
    reg  [4:0]       quarter [0:3];
    reg  [4:0]       partial0;
    reg  [4:0]       partial1;
    reg  [4:0]       partial2;
    reg  [4:0]       partial3;

    // Decode the releases
    always @* begin
        drive_set = {SLOTS{1'b0}};
        fold_set = {SLOTS{1'b0}};
        for (member = 0; member < 4; member = member + 1) begin
            if (group_valid & group_mask[member]) begin
                fold_set = fold_set | ({{(SLOTS-1){1'b0}}, 1'b1} << group_slots[member*6 +: 6]);
                if (group_drive)
                    drive_set = drive_set | ({{(SLOTS-1){1'b0}}, 1'b1} << group_slots[member*6 +: 6]);
            end
        end
        if (single_valid)
            drive_set = drive_set | ({{(SLOTS-1){1'b0}}, 1'b1} << single_slot);
    end

    // Free a slot once both its drive write and its parity fold have released it
    assign drive_next = drive_released | drive_set;
    assign fold_next = fold_released | fold_set;
    assign freed = drive_next & fold_next;

    // Keep the lowest free slot ready, out of the free mask
    always @* begin
        pick = {SLOTS{1'b0}};
        pick_found = 1'b0;
        pick_index = 6'd0;
        for (i = 0; i < SLOTS; i = i + 1) begin
            pick[i] = free[i] & ~pick_found;
            pick_found = pick_found | free[i];
        end
        for (i = 0; i < SLOTS; i = i + 1)
            pick_index = pick_index | (i[5:0] & {6{pick[i]}});
    end

    assign load = ~slot_valid | take;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free <= {SLOTS{1'b1}};
            drive_released <= {SLOTS{1'b0}};
            fold_released <= {SLOTS{1'b0}};
            slot_valid <= 1'b0;
            slot_index <= 6'd0;
        end else begin
            free <= (free & ~(pick & {SLOTS{load}})) | freed;
            drive_released <= drive_next & ~freed;
            fold_released <= fold_next & ~freed;
            if (load) begin
                slot_valid <= pick_found;
                slot_index <= pick_index;
            end
        end
    end

    // Count free slots, the one kept ready included, over two cycles
    assign unused = free | ({{(SLOTS-1){1'b0}}, slot_valid} << slot_index);

    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            quarter[i] = 5'd0;
            for (position = 0; position < 16; position = position + 1)
                quarter[i] = quarter[i] + {4'd0, unused[i*16 + position]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial0 <= 5'd0;
            partial1 <= 5'd0;
            partial2 <= 5'd0;
            partial3 <= 5'd0;
            free_count <= 7'd0;
        end else begin
            partial0 <= quarter[0];
            partial1 <= quarter[1];
            partial2 <= quarter[2];
            partial3 <= quarter[3];
            free_count <= {2'd0, partial0} + {2'd0, partial1} + {2'd0, partial2} + {2'd0, partial3};
        end
    end

endmodule
