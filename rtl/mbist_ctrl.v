// Memory test controller

module mbist_ctrl (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        start,
    input  wire        inject,
    input  wire [15:0] fail,

    output reg         bist_en,
    output reg         bist_valid,
    output reg         bist_write,
    output reg  [8:0]  bist_addr,
    output reg         bist_data,
    output reg         bist_inject,
    output reg         bist_clear,

    output wire        busy,
    output reg         done,
    output reg         failed,
    output reg  [15:0] result
);

    localparam LAST_ADDR = 9'd511;
    localparam LAST_ELEMENT = 3'd5;

    // Let the last reads reach the slices' sticky flags and the spine registers
    localparam FLUSH_CYCLES = 4'd8;

    reg         running;
    reg         flushing;
    reg  [3:0]  flush_count;
    reg  [2:0]  element;
    reg  [8:0]  address;
    reg         second;

    wire        descending;
    wire        single_op;
    wire        write_op;
    wire        data_bit;
    wire        last_op;
    wire        last_address;
    wire        next_descending;

    // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
    assign descending = (element == 3'd3) | (element == 3'd4);
    assign single_op = (element == 3'd0) | (element == LAST_ELEMENT);
    assign write_op = (element == 3'd0) | second;
    assign data_bit = ((element == 3'd1) | (element == 3'd3)) ? second : (((element == 3'd2) | (element == 3'd4)) & ~second);
    assign last_op = single_op | second;
    assign last_address = descending ? (address == 9'd0) : (address == LAST_ADDR);
    assign next_descending = (element == 3'd2) | (element == 3'd3);

    assign busy = running | flushing | bist_clear;

    // Step through the elements, one operation a cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            flushing <= 1'b0;
            flush_count <= 4'd0;
            element <= 3'd0;
            address <= 9'd0;
            second <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
            flushing <= 1'b0;
            element <= 3'd0;
            address <= 9'd0;
            second <= 1'b0;
        end else if (running) begin
            if (~last_op) begin
                second <= 1'b1;
            end else if (~last_address) begin
                second <= 1'b0;
                address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element != LAST_ELEMENT) begin
                second <= 1'b0;
                element <= element + 3'd1;
                address <= next_descending ? LAST_ADDR : 9'd0;
            end else begin
                running <= 1'b0;
                flushing <= 1'b1;
                flush_count <= FLUSH_CYCLES;
            end
        end else if (flushing) begin
            flush_count <= flush_count - 4'd1;
            if (flush_count == 4'd1)
                flushing <= 1'b0;
        end
    end

    // Drive the slices from flops; the start cycle clears their flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en <= 1'b0;
            bist_valid <= 1'b0;
            bist_write <= 1'b0;
            bist_addr <= 9'd0;
            bist_data <= 1'b0;
            bist_inject <= 1'b0;
            bist_clear <= 1'b0;
        end else begin
            bist_en <= start | running | flushing;
            bist_valid <= running & ~start;
            bist_write <= write_op;
            bist_addr <= address;
            bist_data <= data_bit;
            bist_inject <= inject & (start | running | flushing);
            bist_clear <= start;
        end
    end

    // Collect the flags when the flush ends
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            failed <= 1'b0;
            result <= 16'd0;
        end else if (start) begin
            done <= 1'b0;
            failed <= 1'b0;
            result <= 16'd0;
        end else if (flushing & (flush_count == 4'd1)) begin
            done <= 1'b1;
            failed <= |fail;
            result <= fail;
        end
    end

endmodule
