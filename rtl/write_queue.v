// Data bank write queue

`include "sba_defs.vh"

module write_queue #(
    parameter DEPTH = `SBA_WRITE_QUEUE
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enqueue,
    input  wire [8:0]  stored_addr,
    input  wire [63:0] stored_data,
    input  wire        bank_busy,
    output wire        dequeue,
    output wire [8:0]  head_addr,
    output wire [63:0] head_data,
    output wire        overflow
);

    localparam POINTER_BITS = $clog2(DEPTH);
    localparam COUNT_BITS = $clog2(DEPTH + 1);
    localparam [COUNT_BITS-1:0] FULL = DEPTH;

    reg  [POINTER_BITS-1:0] head;
    reg  [COUNT_BITS-1:0]   occupancy;
    reg                     write_pending;
    reg  [POINTER_BITS-1:0] write_slot;
    wire [POINTER_BITS-1:0] tail;
    wire                    full;
    wire                    accept;
    wire [DEPTH*9-1:0]      slot_addr;
    wire [DEPTH*64-1:0]     slot_data;

    // Dequeue unless a read takes the bank
    assign dequeue = (occupancy != {COUNT_BITS{1'b0}}) & ~bank_busy;

    // Take a write into a full queue only in a cycle that dequeues
    assign full = (occupancy == FULL);
    assign accept = enqueue & (~full | dequeue);
    assign overflow = enqueue & full & ~dequeue;

    // Wrap the tail by truncation, so the depth must be a power of two
    assign tail = head + occupancy[POINTER_BITS-1:0];

    // Note the slot of each accepted write for the next cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            write_slot <= {POINTER_BITS{1'b0}};
        end else begin
            write_pending <= accept;
            write_slot <= tail;
        end
    end

    // Store each write in the low phase of the cycle after its acceptance
    // The slots are latches, and write_path holds the write steady through
    // that cycle. A write into a full queue takes the slot that the bank reads
    // in the accepting cycle, so the slot must not open before that edge.
    genvar s;
    generate
        for (s = 0; s < DEPTH; s = s + 1) begin : slot
            localparam [POINTER_BITS-1:0] INDEX = s;

            wire        slot_clk;
            wire [8:0]  addr;
            wire [63:0] data;

            clock_gate_low u_slot_gate (
                .clk      (clk),
                .enable   (write_pending & (write_slot == INDEX)),
                .gated_clk(slot_clk)
            );

            storage_latch #(
                .WIDTH(73)
            ) u_store (
                .gate (slot_clk),
                .rst_n(rst_n),
                .data ({stored_addr, stored_data}),
                .q    ({addr, data})
            );

            assign slot_addr[s*9 +: 9] = addr;
            assign slot_data[s*64 +: 64] = data;
        end
    endgenerate

    // Present the oldest write
    assign head_addr = slot_addr[head*9 +: 9];
    assign head_data = slot_data[head*64 +: 64];

    // Move the pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= {POINTER_BITS{1'b0}};
            occupancy <= {COUNT_BITS{1'b0}};
        end else begin
            if (dequeue)
                head <= head + 1'b1;

            if (accept & ~dequeue)
                occupancy <= occupancy + 1'b1;
            else if (dequeue & ~accept)
                occupancy <= occupancy - 1'b1;
        end
    end

endmodule
