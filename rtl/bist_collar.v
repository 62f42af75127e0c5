// Memory test collar

module bist_collar (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bist_en,
    input  wire        bist_valid,
    input  wire        bist_write,
    input  wire [8:0]  bist_addr,
    input  wire        bist_data,
    input  wire        bist_inject,
    input  wire        bist_clear,
    output reg  [3:0]  bist_fail,
    output reg         sram_bist_en,
    output wire        data_read_en,
    output wire        data_write_en,
    output wire [8:0]  data_addr,
    output wire [63:0] bank0_write_data,
    output wire [63:0] bank1_write_data,
    output wire        parity_read_en,
    output wire        parity_write_en,
    output wire [7:0]  parity_addr,
    output wire [31:0] parity_write_data,
    input  wire [63:0] bank0_word,
    input  wire [63:0] bank1_word,
    input  wire [63:0] parity_word
);

    reg         operation_valid;
    reg         operation_write;
    reg  [8:0]  operation_addr;
    reg         operation_data;
    reg         operation_inject;
    reg         clear;
    wire        parity_member;
    reg         access_read;
    reg         access_parity;
    reg         access_expected;
    reg         capture_read;
    reg         capture_parity;
    reg         capture_expected;
    wire [3:0]  mismatch;

    // Sample the March operation
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_bist_en <= 1'b0;
            operation_valid <= 1'b0;
            operation_write <= 1'b0;
            operation_addr <= 9'd0;
            operation_data <= 1'b0;
            operation_inject <= 1'b0;
            clear <= 1'b0;
        end else begin
            sram_bist_en <= bist_en;
            operation_valid <= bist_valid & bist_en;
            operation_write <= bist_write;
            operation_addr <= bist_addr;
            operation_data <= bist_data;
            operation_inject <= bist_inject;
            clear <= bist_clear;
        end
    end

    // Expand the background onto the BIST pins
    assign parity_member = ~operation_addr[8];

    assign data_read_en = operation_valid & ~operation_write;
    assign data_write_en = operation_valid & operation_write;
    assign data_addr = operation_addr;
    assign bank0_write_data = {{63{operation_data}}, operation_data ^ operation_inject};
    assign bank1_write_data = {64{operation_data}};

    assign parity_read_en = data_read_en & parity_member;
    assign parity_write_en = data_write_en & parity_member;
    assign parity_addr = operation_addr[7:0];
    assign parity_write_data = {32{operation_data}};

    // Delay the expected value to the capture flops
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_read <= 1'b0;
            access_parity <= 1'b0;
            access_expected <= 1'b0;
            capture_read <= 1'b0;
            capture_parity <= 1'b0;
            capture_expected <= 1'b0;
        end else begin
            access_read <= data_read_en;
            access_parity <= parity_read_en;
            access_expected <= operation_data;
            capture_read <= access_read;
            capture_parity <= access_parity;
            capture_expected <= access_expected;
        end
    end

    // Compare the captured words
    assign mismatch[0] = capture_read & (bank0_word != {64{capture_expected}});
    assign mismatch[1] = capture_read & (bank1_word != {64{capture_expected}});
    assign mismatch[2] = capture_parity & (parity_word[31:0] != {32{capture_expected}});
    assign mismatch[3] = capture_parity & (parity_word[63:32] != {32{capture_expected}});

    // Keep the fail flags until cleared; a fail in the clearing cycle stays set
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bist_fail <= 4'd0;
        else
            bist_fail <= (bist_fail & {4{~clear}}) | mismatch;
    end

endmodule
