// Host ingress

`include "sba_defs.vh"

module host_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         host_valid,
    output reg          host_ready,
    input  wire [255:0] host_data,
    input  wire [15:0]  host_stripe,
    input  wire [1:0]   host_member,
    input  wire [3:0]   host_beat,

    input  wire         running,
    input  wire         command_stall,

    output wire [15:0]  lookup_tag,
    output wire [1:0]   lookup_member,
    output wire [3:0]   lookup_beat,
    input  wire         lookup_hit,
    input  wire         lookup_open,
    input  wire         lookup_aborted,
    input  wire         lookup_expected,
    input  wire         lookup_first,
    input  wire [5:0]   lookup_slot,
    input  wire [3:0]   lookup_entry,
    input  wire         entry_valid,
    input  wire [3:0]   entry_index,
    input  wire         slot_valid,
    input  wire [5:0]   slot_index,

    output wire         write_issue,
    output wire         stripe_open,
    output wire         stripe_abort,
    output wire         slot_take,
    output wire [`SBA_QUEUE_COUNT-1:0] snapshot0,
    output wire [`SBA_QUEUE_COUNT-1:0] snapshot1,
    output reg  [`SBA_QUEUE_COUNT-1:0] dequeue_count0,
    output reg  [`SBA_QUEUE_COUNT-1:0] dequeue_count1,

    input  wire         read_valid,
    input  wire         read_parity,
    input  wire         read_bank,
    input  wire [8:0]   read_addr,

    output reg          command_wr_valid,
    output reg          command_wr_bank,
    output reg  [8:0]   command_wr_addr,
    output reg  [7:0]   command_wr_paddr,
    output reg          command_wr_first,
    output reg  [255:0] command_wr_data,
    output reg          command_rd_valid,
    output reg          command_rd_parity,
    output reg          command_rd_bank,
    output reg  [8:0]   command_rd_addr,

    output wire         tag_error,
    output wire [21:0]  tag_error_info,
    output wire         unknown_beat
);

    localparam QUEUE_DEPTH = `SBA_WRITE_QUEUE;
    localparam COUNT_PAD = `SBA_QUEUE_COUNT - 1;
    localparam INFLIGHT = `SBA_INFLIGHT_ENTRIES;

    reg          port_valid;
    reg  [255:0] port_data;
    reg  [15:0]  port_stripe;
    reg  [1:0]   port_member;
    reg  [3:0]   port_beat;
    reg          skid_valid;
    reg  [255:0] skid_data;
    reg  [15:0]  skid_stripe;
    reg  [1:0]   skid_member;
    reg  [3:0]   skid_beat;

    wire         accept;
    wire         port_free;
    wire         port_load;
    wire         skid_valid_next;
    wire         port_take;
    wire         skid_load;
    wire         port_clk;
    wire         skid_clk;

    wire         active;
    wire         beat_zero;
    wire         bank;
    wire         drop_aborted;
    wire         drop_unknown;
    wire         drop_order;
    wire         drop;
    wire         write_hit;
    wire         write_new;
    wire         command_slot_free;
    wire [5:0]   write_slot;
    wire [3:0]   write_entry;

    reg  [`SBA_QUEUE_COUNT-1:0] occupancy0;
    reg  [`SBA_QUEUE_COUNT-1:0] occupancy1;
    reg  [`SBA_QUEUE_COUNT-1:0] enqueue_count0;
    reg  [`SBA_QUEUE_COUNT-1:0] enqueue_count1;
    wire         read_bank0;
    wire         read_bank1;
    wire         enqueue0;
    wire         enqueue1;
    wire         dequeue0;
    wire         dequeue1;
    wire         queue_room;

    wire [7:0]   write_paddr;
    wire         write_first;
    wire         model_match;
    wire         model_full;
    wire         table_room;

    // Take a beat into the port register, or the skid register behind it
    assign accept = host_valid & host_ready;
    assign port_free = ~port_valid | port_take;
    assign port_load = port_free & (skid_valid | accept);
    assign skid_valid_next = ~port_free & (skid_valid | accept);
    assign skid_load = accept & ~port_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_stripe <= 16'd0;
            port_member <= 2'd0;
            port_beat <= 4'd0;
            skid_valid <= 1'b0;
            skid_stripe <= 16'd0;
            skid_member <= 2'd0;
            skid_beat <= 4'd0;
            host_ready <= 1'b0;
        end else begin
            if (port_free)
                port_valid <= skid_valid | accept;

            if (port_load & skid_valid) begin
                port_stripe <= skid_stripe;
                port_member <= skid_member;
                port_beat <= skid_beat;
            end else if (port_load) begin
                port_stripe <= host_stripe;
                port_member <= host_member;
                port_beat <= host_beat;
            end

            skid_valid <= skid_valid_next;

            if (skid_load) begin
                skid_stripe <= host_stripe;
                skid_member <= host_member;
                skid_beat <= host_beat;
            end

            host_ready <= running & ~skid_valid_next;
        end
    end

    clock_gate u_port_gate (
        .clk        (clk),
        .enable     (port_load),
        .test_enable(scan_en),
        .gated_clk  (port_clk)
    );

    clock_gate u_skid_gate (
        .clk        (clk),
        .enable     (skid_load),
        .test_enable(scan_en),
        .gated_clk  (skid_clk)
    );

    always @(posedge port_clk) begin
        port_data <= skid_valid ? skid_data : host_data;
    end

    always @(posedge skid_clk) begin
        skid_data <= host_data;
    end

    // Look the beat up in the stripe table
    assign lookup_tag = port_stripe;
    assign lookup_member = port_member;
    assign lookup_beat = port_beat;

    assign active = port_valid & running & ~command_stall;
    assign beat_zero = (port_beat == 4'd0);
    assign bank = port_beat[0] ^ port_member[0];

    // Drop beats that can never be written
    assign drop_aborted = lookup_hit & lookup_aborted;
    assign drop_unknown = ~lookup_hit & ~beat_zero;
    assign drop_order = lookup_hit & lookup_open & ~lookup_expected;
    assign drop = active & (drop_aborted | drop_unknown | drop_order);

    // Write the next beat of an open stripe, or open a stripe at beat 0
    assign write_hit = lookup_hit & lookup_open & lookup_expected & (~beat_zero | slot_valid);
    assign write_new = ~lookup_hit & beat_zero & entry_valid & slot_valid;

    assign command_slot_free = table_room & queue_room;

    assign write_issue = active & (write_hit | write_new) & command_slot_free;
    assign stripe_open = write_issue & ~lookup_hit;
    assign stripe_abort = active & drop_order;
    assign slot_take = write_issue & beat_zero;
    assign port_take = drop | write_issue;

    assign tag_error = stripe_abort;
    assign tag_error_info = {port_beat, port_member, port_stripe};
    assign unknown_beat = active & drop_unknown;

    // Model the slices' write queues as they will see these commands at stage 3
    assign read_bank0 = read_valid & ~read_parity & ~read_bank;
    assign read_bank1 = read_valid & ~read_parity & read_bank;
    assign enqueue0 = write_issue & ~bank;
    assign enqueue1 = write_issue & bank;
    assign dequeue0 = (occupancy0 != {`SBA_QUEUE_COUNT{1'b0}}) & ~read_bank0;
    assign dequeue1 = (occupancy1 != {`SBA_QUEUE_COUNT{1'b0}}) & ~read_bank1;

    assign queue_room = bank ? ((occupancy1 < QUEUE_DEPTH) | dequeue1) : ((occupancy0 < QUEUE_DEPTH) | dequeue0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupancy0 <= {`SBA_QUEUE_COUNT{1'b0}};
            occupancy1 <= {`SBA_QUEUE_COUNT{1'b0}};
            enqueue_count0 <= {`SBA_QUEUE_COUNT{1'b0}};
            enqueue_count1 <= {`SBA_QUEUE_COUNT{1'b0}};
            dequeue_count0 <= {`SBA_QUEUE_COUNT{1'b0}};
            dequeue_count1 <= {`SBA_QUEUE_COUNT{1'b0}};
        end else begin
            occupancy0 <= occupancy0 + {{COUNT_PAD{1'b0}}, enqueue0} - {{COUNT_PAD{1'b0}}, dequeue0};
            occupancy1 <= occupancy1 + {{COUNT_PAD{1'b0}}, enqueue1} - {{COUNT_PAD{1'b0}}, dequeue1};
            enqueue_count0 <= enqueue_count0 + {{COUNT_PAD{1'b0}}, enqueue0};
            enqueue_count1 <= enqueue_count1 + {{COUNT_PAD{1'b0}}, enqueue1};
            dequeue_count0 <= dequeue_count0 + {{COUNT_PAD{1'b0}}, dequeue0};
            dequeue_count1 <= dequeue_count1 + {{COUNT_PAD{1'b0}}, dequeue1};
        end
    end

    // Enqueue counts that include this beat, kept by the stripe at its last beat
    assign snapshot0 = enqueue_count0 + {{COUNT_PAD{1'b0}}, ~bank};
    assign snapshot1 = enqueue_count1 + {{COUNT_PAD{1'b0}}, bank};

    // Form the command
    assign write_slot = beat_zero ? slot_index : lookup_slot;
    assign write_entry = lookup_hit ? lookup_entry : entry_index;
    assign write_paddr = {write_entry, port_beat};
    assign write_first = ~lookup_hit | lookup_first;

    // Model the slices' in-flight tables three cycles ahead of their command registers.
    // The slices decide nothing on lane data, so this copy holds exactly their state.
    inflight_table #(
        .ENTRIES(INFLIGHT)
    ) u_table_model (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .command_valid (write_issue),
        .command_paddr (write_paddr),
        .command_first (write_first),
        .drain_read_en (read_valid & read_parity),
        .any_match     (model_match),
        .table_full    (model_full),
        .miss          (),
        .claim         (),
        .hit           (),
        .word_due      (),
        .issue         (),
        .fold_read_en  (),
        .fold_read_addr(),
        .live          (),
        .waiting       (),
        .entry_folds   (),
        .entry_addr    ()
    );

    // Hold a beat that would open an entry in a full table
    assign table_room = model_match | ~model_full;

    // Load the command register

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_wr_valid <= 1'b0;
            command_wr_bank <= 1'b0;
            command_wr_addr <= 9'd0;
            command_wr_paddr <= 8'd0;
            command_wr_first <= 1'b0;
            command_rd_valid <= 1'b0;
            command_rd_parity <= 1'b0;
            command_rd_bank <= 1'b0;
            command_rd_addr <= 9'd0;
        end else begin
            command_wr_valid <= write_issue;
            command_wr_bank <= bank;
            command_wr_addr <= {write_slot, port_beat[3:1]};
            command_wr_paddr <= write_paddr;
            command_wr_first <= write_first;
            command_rd_valid <= read_valid;
            command_rd_parity <= read_parity;
            command_rd_bank <= read_bank;
            command_rd_addr <= read_addr;
        end
    end

    always @(posedge clk) begin
        command_wr_data <= port_data;
    end

endmodule
