// Read path

module read_path (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        rd_valid,
    input  wire        rd_parity,
    input  wire        rd_bank,
    input  wire [8:0]  rd_addr,
    output wire [1:0]  data_read,
    output wire [8:0]  data_read_addr,
    output wire        parity_read,
    output wire [7:0]  parity_read_addr,
    input  wire [63:0] bank0_dout,
    input  wire [63:0] bank1_dout,
    input  wire [31:0] parity_low_dout,
    input  wire [31:0] parity_high_dout,
    output reg  [63:0] bank0_word,
    output reg  [63:0] bank1_word,
    output reg  [63:0] parity_word,
    output reg         rd_lane_valid,
    output reg  [63:0] rd_lane
);

    reg         command_valid;
    reg         command_parity;
    reg         command_bank;
    reg  [8:0]  command_addr;
    wire [2:0]  source;
    reg  [2:0]  access_source;
    reg  [2:0]  capture_source;
    wire [63:0] selected_word;
    wire        lane_clk;

    // Sample the read command
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
            command_parity <= 1'b0;
            command_bank <= 1'b0;
            command_addr <= 9'd0;
        end else begin
            command_valid <= rd_valid;
            command_parity <= rd_parity;
            command_bank <= rd_bank;
            command_addr <= rd_addr;
        end
    end

    // Decode the memory that the read takes: data bank 0, data bank 1 or parity
    assign source[0] = command_valid & ~command_parity & ~command_bank;
    assign source[1] = command_valid & ~command_parity & command_bank;
    assign source[2] = command_valid & command_parity;

    assign data_read = source[1:0];
    assign data_read_addr = command_addr;
    assign parity_read = source[2];
    assign parity_read_addr = command_addr[7:0];

    // Follow the read through the access and capture stages
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_source <= 3'd0;
            capture_source <= 3'd0;
        end else begin
            access_source <= source;
            capture_source <= access_source;
        end
    end

    // Capture every SRAM output at the macro pins.
    // The 512x64 output arrives about 6.4 ns after the clock, so nothing may sit in front of these flops.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_word <= 64'd0;
            bank1_word <= 64'd0;
            parity_word <= 64'd0;
        end else begin
            bank0_word <= bank0_dout;
            bank1_word <= bank1_dout;
            parity_word <= {parity_high_dout, parity_low_dout};
        end
    end

    // Load the lane output register
    assign selected_word = (bank0_word & {64{capture_source[0]}})
                         | (bank1_word & {64{capture_source[1]}})
                         | (parity_word & {64{capture_source[2]}});

    clock_gate u_lane_gate (
        .clk        (clk),
        .enable     (|capture_source),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
    );

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n)
            rd_lane <= 64'd0;
        else
            rd_lane <= selected_word;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rd_lane_valid <= 1'b0;
        else
            rd_lane_valid <= |capture_source;
    end

endmodule
