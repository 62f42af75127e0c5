// Stripe buffer slice

`include "sba_defs.vh"

module sba_slice #(
    parameter INFLIGHT_ENTRIES = `SBA_INFLIGHT_ENTRIES
) (
    input  wire                              clk,
    input  wire                              rst_n,
    input  wire                              test_mode,
    input  wire                              scan_en,
    input  wire [`SBA_SCAN_CHAINS_SLICE-1:0] scan_in,
    output wire [`SBA_SCAN_CHAINS_SLICE-1:0] scan_out,
    input  wire                              wr_valid,
    input  wire                              wr_bank,
    input  wire [8:0]                        wr_addr,
    input  wire [7:0]                        wr_paddr,
    input  wire                              wr_first,
    input  wire [63:0]                       wr_lane,
    input  wire                              rd_valid,
    input  wire                              rd_parity,
    input  wire                              rd_bank,
    input  wire [8:0]                        rd_addr,
    output wire                              rd_lane_valid,
    output wire [63:0]                       rd_lane,
    output wire                              st_fold_valid,
    output wire [3:0]                        st_fold_pslot,
    output wire [2:0]                        st_fold_count,
    output wire [1:0]                        st_error,
    input  wire                              bist_en,
    input  wire                              bist_valid,
    input  wire                              bist_write,
    input  wire [8:0]                        bist_addr,
    input  wire                              bist_data,
    input  wire                              bist_inject,
    input  wire                              bist_clear,
    output wire [3:0]                        bist_fail
);

    wire        slice_rst_n;

    wire        command_valid;
    wire [7:0]  command_paddr;
    wire        command_first;
    wire [63:0] command_lane;

    wire [1:0]  data_read;
    wire [8:0]  data_read_addr;
    wire        drain_read;
    wire [7:0]  drain_read_addr;

    wire [1:0]  bank_read_en;
    wire [1:0]  bank_write_en;
    wire [8:0]  bank0_addr;
    wire [8:0]  bank1_addr;
    wire [63:0] bank0_write_data;
    wire [63:0] bank1_write_data;
    wire [63:0] bank0_dout;
    wire [63:0] bank1_dout;

    wire        parity_read_en;
    wire [7:0]  parity_read_addr;
    wire        parity_write_en;
    wire [7:0]  parity_write_addr;
    wire [63:0] parity_write_data;
    wire [31:0] parity_low_dout;
    wire [31:0] parity_high_dout;

    wire [63:0] bank0_word;
    wire [63:0] bank1_word;
    wire [63:0] parity_word;

    wire        sram_bist_en;
    wire        bist_data_read;
    wire        bist_data_write;
    wire [8:0]  bist_data_addr;
    wire [63:0] bist_bank0_data;
    wire [63:0] bist_bank1_data;
    wire        bist_parity_read;
    wire        bist_parity_write;
    wire [7:0]  bist_parity_addr;
    wire [31:0] bist_parity_data;

    // Tie the chains low until layout stitches them
    assign scan_out = {`SBA_SCAN_CHAINS_SLICE{1'b0}};

    // Release the core reset
    reset_sync u_reset_sync (
        .clk      (clk),
        .rst_in_n (rst_n),
        .test_mode(test_mode),
        .rst_out_n(slice_rst_n)
    );

    // Write commands and data bank queues
    write_path u_write_path (
        .clk             (clk),
        .rst_n           (slice_rst_n),
        .scan_en         (scan_en),
        .wr_valid        (wr_valid),
        .wr_bank         (wr_bank),
        .wr_addr         (wr_addr),
        .wr_paddr        (wr_paddr),
        .wr_first        (wr_first),
        .wr_lane         (wr_lane),
        .read_bank       (data_read),
        .read_addr       (data_read_addr),
        .command_valid   (command_valid),
        .command_paddr   (command_paddr),
        .command_first   (command_first),
        .command_lane    (command_lane),
        .bank_read_en    (bank_read_en),
        .bank_write_en   (bank_write_en),
        .bank0_addr      (bank0_addr),
        .bank0_write_data(bank0_write_data),
        .bank1_addr      (bank1_addr),
        .bank1_write_data(bank1_write_data),
        .queue_overflow  (st_error[0])
    );

    // Parity folds
    parity_engine #(
        .ENTRIES(INFLIGHT_ENTRIES)
    ) u_parity_engine (
        .clk            (clk),
        .rst_n          (slice_rst_n),
        .scan_en        (scan_en),
        .command_valid  (command_valid),
        .command_paddr  (command_paddr),
        .command_first  (command_first),
        .command_lane   (command_lane),
        .drain_read_en  (drain_read),
        .drain_read_addr(drain_read_addr),
        .bank_word      (parity_word),
        .bank_read_en   (parity_read_en),
        .bank_read_addr (parity_read_addr),
        .bank_write_en  (parity_write_en),
        .bank_write_addr(parity_write_addr),
        .bank_write_data(parity_write_data),
        .fold_valid     (st_fold_valid),
        .fold_pslot     (st_fold_pslot),
        .fold_count     (st_fold_count),
        .table_overflow (st_error[1])
    );

    // Drain reads and SRAM capture
    read_path u_read_path (
        .clk             (clk),
        .rst_n           (slice_rst_n),
        .scan_en         (scan_en),
        .rd_valid        (rd_valid),
        .rd_parity       (rd_parity),
        .rd_bank         (rd_bank),
        .rd_addr         (rd_addr),
        .data_read       (data_read),
        .data_read_addr  (data_read_addr),
        .parity_read     (drain_read),
        .parity_read_addr(drain_read_addr),
        .bank0_dout      (bank0_dout),
        .bank1_dout      (bank1_dout),
        .parity_low_dout (parity_low_dout),
        .parity_high_dout(parity_high_dout),
        .bank0_word      (bank0_word),
        .bank1_word      (bank1_word),
        .parity_word     (parity_word),
        .rd_lane_valid   (rd_lane_valid),
        .rd_lane         (rd_lane)
    );

    // Memory test
    bist_collar u_bist_collar (
        .clk              (clk),
        .rst_n            (slice_rst_n),
        .bist_en          (bist_en),
        .bist_valid       (bist_valid),
        .bist_write       (bist_write),
        .bist_addr        (bist_addr),
        .bist_data        (bist_data),
        .bist_inject      (bist_inject),
        .bist_clear       (bist_clear),
        .bist_fail        (bist_fail),
        .sram_bist_en     (sram_bist_en),
        .data_read_en     (bist_data_read),
        .data_write_en    (bist_data_write),
        .data_addr        (bist_data_addr),
        .bank0_write_data (bist_bank0_data),
        .bank1_write_data (bist_bank1_data),
        .parity_read_en   (bist_parity_read),
        .parity_write_en  (bist_parity_write),
        .parity_addr      (bist_parity_addr),
        .parity_write_data(bist_parity_data),
        .bank0_word       (bank0_word),
        .bank1_word       (bank1_word),
        .parity_word      (parity_word)
    );

    // Data banks
    sram_sp_512x64 u_data_bank0 (
        .clk            (clk),
        .read_en        (bank_read_en[0]),
        .write_en       (bank_write_en[0]),
        .addr           (bank0_addr),
        .write_data     (bank0_write_data),
        .read_data      (bank0_dout),
        .bist_en        (sram_bist_en),
        .bist_read_en   (bist_data_read),
        .bist_write_en  (bist_data_write),
        .bist_addr      (bist_data_addr),
        .bist_write_data(bist_bank0_data)
    );

    sram_sp_512x64 u_data_bank1 (
        .clk            (clk),
        .read_en        (bank_read_en[1]),
        .write_en       (bank_write_en[1]),
        .addr           (bank1_addr),
        .write_data     (bank1_write_data),
        .read_data      (bank1_dout),
        .bist_en        (sram_bist_en),
        .bist_read_en   (bist_data_read),
        .bist_write_en  (bist_data_write),
        .bist_addr      (bist_data_addr),
        .bist_write_data(bist_bank1_data)
    );

    // Parity bank, low and high halves of each word
    sram_tp_256x32 u_parity_low (
        .clk            (clk),
        .read_en        (parity_read_en),
        .read_addr      (parity_read_addr),
        .read_data      (parity_low_dout),
        .write_en       (parity_write_en),
        .write_addr     (parity_write_addr),
        .write_data     (parity_write_data[31:0]),
        .bist_en        (sram_bist_en),
        .bist_read_en   (bist_parity_read),
        .bist_read_addr (bist_parity_addr),
        .bist_write_en  (bist_parity_write),
        .bist_write_addr(bist_parity_addr),
        .bist_write_data(bist_parity_data)
    );

    sram_tp_256x32 u_parity_high (
        .clk            (clk),
        .read_en        (parity_read_en),
        .read_addr      (parity_read_addr),
        .read_data      (parity_high_dout),
        .write_en       (parity_write_en),
        .write_addr     (parity_write_addr),
        .write_data     (parity_write_data[63:32]),
        .bist_en        (sram_bist_en),
        .bist_read_en   (bist_parity_read),
        .bist_read_addr (bist_parity_addr),
        .bist_write_en  (bist_parity_write),
        .bist_write_addr(bist_parity_addr),
        .bist_write_data(bist_parity_data)
    );

endmodule
