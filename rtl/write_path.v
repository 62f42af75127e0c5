// Write path

module write_path (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        wr_valid,
    input  wire        wr_bank,
    input  wire [8:0]  wr_addr,
    input  wire [7:0]  wr_paddr,
    input  wire        wr_first,
    input  wire [63:0] wr_lane,
    input  wire [1:0]  read_bank,
    input  wire [8:0]  read_addr,
    output reg         command_valid,
    output reg  [7:0]  command_paddr,
    output reg         command_first,
    output reg  [63:0] command_lane,
    output wire [1:0]  bank_read_en,
    output wire [1:0]  bank_write_en,
    output wire [8:0]  bank0_addr,
    output wire [63:0] bank0_write_data,
    output wire [8:0]  bank1_addr,
    output wire [63:0] bank1_write_data,
    output reg         queue_overflow
);

    reg         command_bank;
    reg  [8:0]  command_addr;
    reg  [8:0]  stored_addr;
    reg  [63:0] stored_lane;
    wire        lane_clk;
    wire        store_clk;
    wire [1:0]  enqueue;
    wire [1:0]  dequeue;
    wire [1:0]  overflow;
    wire [8:0]  head0_addr;
    wire [8:0]  head1_addr;

    // Sample the write command
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
            command_bank <= 1'b0;
            command_addr <= 9'd0;
            command_paddr <= 8'd0;
            command_first <= 1'b0;
        end else begin
            command_valid <= wr_valid;
            command_bank <= wr_bank;
            command_addr <= wr_addr;
            command_paddr <= wr_paddr;
            command_first <= wr_first;
        end
    end

    // Sample the lane only with a command
    clock_gate u_lane_gate (
        .clk        (clk),
        .enable     (wr_valid),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
    );

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n)
            command_lane <= 64'd0;
        else
            command_lane <= wr_lane;
    end

    // Hold each command one more cycle, while the queue latches take it
    clock_gate u_store_gate (
        .clk        (clk),
        .enable     (command_valid),
        .test_enable(scan_en),
        .gated_clk  (store_clk)
    );

    always @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
            stored_addr <= 9'd0;
            stored_lane <= 64'd0;
        end else begin
            stored_addr <= command_addr;
            stored_lane <= command_lane;
        end
    end

    // Queue the write for its bank
    assign enqueue[0] = command_valid & ~command_bank;
    assign enqueue[1] = command_valid & command_bank;

    write_queue u_queue0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .enqueue     (enqueue[0]),
        .stored_addr (stored_addr),
        .stored_data (stored_lane),
        .bank_busy   (read_bank[0]),
        .dequeue     (dequeue[0]),
        .head_addr   (head0_addr),
        .head_data   (bank0_write_data),
        .overflow    (overflow[0])
    );

    write_queue u_queue1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .enqueue     (enqueue[1]),
        .stored_addr (stored_addr),
        .stored_data (stored_lane),
        .bank_busy   (read_bank[1]),
        .dequeue     (dequeue[1]),
        .head_addr   (head1_addr),
        .head_data   (bank1_write_data),
        .overflow    (overflow[1])
    );

    // Give each bank to its read, else to the oldest write
    assign bank_read_en = read_bank;
    assign bank_write_en = dequeue;
    assign bank0_addr = read_bank[0] ? read_addr : head0_addr;
    assign bank1_addr = read_bank[1] ? read_addr : head1_addr;

    // Report a write into a full queue
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            queue_overflow <= 1'b0;
        else
            queue_overflow <= |overflow;
    end

endmodule
