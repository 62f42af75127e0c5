// Drain scheduler

`include "sba_defs.vh"

module drain_sched (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        push_valid,
    input  wire [3:0]  push_entry,

    output wire [3:0]  head_entry,
    input  wire        head_ready,
    input  wire [15:0] head_tag,
    input  wire [23:0] head_slots,

    output wire        start_valid,
    output wire [3:0]  start_entry,
    output wire        end_valid,
    output wire [3:0]  end_entry,

    input  wire        credit_return,

    output wire        read_valid,
    output wire        read_parity,
    output wire        read_bank,
    output wire [8:0]  read_addr,

    output reg         side_valid,
    output reg  [3:0]  side_entry,
    output reg  [15:0] side_tag,
    output reg  [2:0]  side_member,
    output reg  [3:0]  side_beat
);

    localparam CREDITS = `SBA_EGRESS_BEATS;
    localparam LAST_READ = 7'd79;

    integer i;

    reg  [3:0]  queue [0:15];
    reg  [3:0]  write_pointer;
    reg  [3:0]  read_pointer;
    reg  [4:0]  queued;
    wire        pop;

    reg         next_valid;
    reg  [3:0]  next_entry;
    reg  [15:0] next_tag;
    reg  [23:0] next_slots;
    wire        advance;

    reg         current_valid;
    reg  [3:0]  current_entry;
    reg  [15:0] current_tag;
    reg  [23:0] current_slots;
    reg  [6:0]  position;
    wire [2:0]  member;
    wire [3:0]  beat;
    wire [5:0]  member_slot;
    wire        last_read;

    reg  [5:0]  credits;

    // Queue the stripes in the order they became ready
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 16; i = i + 1)
                queue[i] <= 4'd0;
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            queued <= 5'd0;
        end else begin
            if (push_valid) begin
                queue[write_pointer] <= push_entry;
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop)
                read_pointer <= read_pointer + 4'd1;
            queued <= queued + {4'd0, push_valid} - {4'd0, pop};
        end
    end

    assign head_entry = queue[read_pointer];

    // Stage the head stripe once its data has left the write queues
    assign pop = (queued != 5'd0) & head_ready & ~next_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
            next_entry <= 4'd0;
            next_tag <= 16'd0;
            next_slots <= 24'd0;
        end else if (pop) begin
            next_valid <= 1'b1;
            next_entry <= head_entry;
            next_tag <= head_tag;
            next_slots <= head_slots;
        end else if (advance) begin
            next_valid <= 1'b0;
        end
    end

    // Start the staged stripe right behind the last read of the current one
    assign advance = next_valid & (~current_valid | last_read);
    assign last_read = read_valid & (position == LAST_READ);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            current_entry <= 4'd0;
            current_tag <= 16'd0;
            current_slots <= 24'd0;
            position <= 7'd0;
        end else if (advance) begin
            current_valid <= 1'b1;
            current_entry <= next_entry;
            current_tag <= next_tag;
            current_slots <= next_slots;
            position <= 7'd0;
        end else if (last_read) begin
            current_valid <= 1'b0;
        end else if (read_valid) begin
            position <= position + 7'd1;
        end
    end

    assign start_valid = advance;
    assign start_entry = next_entry;
    assign end_valid = last_read;
    assign end_entry = current_entry;

    // Read members 0 to 3 and then parity, one beat a cycle while a credit is left
    assign member = position[6:4];
    assign beat = position[3:0];
    assign member_slot = current_slots[member[1:0] * 6 +: 6];

    assign read_valid = current_valid & (credits != 6'd0);
    assign read_parity = member[2];
    assign read_bank = beat[0] ^ member[0];
    assign read_addr = read_parity ? {1'b0, current_entry, beat} : {member_slot, beat[3:1]};

    // Count free egress entries less reads in flight
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            credits <= CREDITS;
        else
            credits <= credits - {5'd0, read_valid} + {5'd0, credit_return};
    end

    // Send the tags ahead of the data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            side_valid <= 1'b0;
            side_entry <= 4'd0;
            side_tag <= 16'd0;
            side_member <= 3'd0;
            side_beat <= 4'd0;
        end else begin
            side_valid <= read_valid;
            side_entry <= current_entry;
            side_tag <= current_tag;
            side_member <= member;
            side_beat <= beat;
        end
    end

endmodule
