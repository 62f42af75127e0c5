// Write queue with free outputs, for the write path's proof

// The write path's proof compares the two copies up to their queues' inputs.
// Each queue here gives any outputs, and the proof ties copy b's to copy a's,
// so it holds for any queue. Equal queues from one reset with equal inputs
// give equal outputs, which takes the claim to the bank pins.
module write_queue #(
    parameter DEPTH = 16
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

    (* anyseq *) reg        free_dequeue;
    (* anyseq *) reg [8:0]  free_head_addr;
    (* anyseq *) reg [63:0] free_head_data;
    (* anyseq *) reg        free_overflow;

    assign dequeue = free_dequeue;
    assign head_addr = free_head_addr;
    assign head_data = free_head_data;
    assign overflow = free_overflow;

endmodule
