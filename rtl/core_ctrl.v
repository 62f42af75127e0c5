// Core-domain control and error flags

module core_ctrl (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        command_request,
    input  wire [25:0] command_held,
    output reg         command_acknowledge,

    input  wire        mirror_request,
    output reg         mirror_acknowledge,
    output reg  [62:0] mirror_data,

    input  wire        inject_request,
    output wire        inject,

    input  wire        mbist_start,

    output wire        command_stall,
    output wire        command_abort,
    output wire        command_release,
    output reg  [15:0] command_tag,
    input  wire        abort_refused,
    input  wire        release_refused,
    input  wire        all_free,
    output wire        mbist_go,
    output reg         halted,
    output reg         port_closed,

    input  wire        tag_error,
    input  wire [21:0] tag_error_info,
    input  wire        unknown_beat,
    input  wire        bad_completion,
    input  wire        stale_completion,
    input  wire        lockstep_error,
    input  wire        overflow_error,

    input  wire [4:0]  open_count,
    input  wire [6:0]  free_count,
    input  wire        mbist_busy,
    input  wire        mbist_done,
    input  wire        mbist_fail,
    input  wire [15:0] mbist_result
);

    localparam KIND_ERR = 1'b1;

    wire        command_seen;
    wire        mirror_seen;
    reg  [2:0]  mirror_settle;
    wire        mirror_ready;
    wire        mirror_load;
    reg  [1:0]  settle;
    reg         armed;
    reg         command_valid;
    reg         command_kind;
    reg  [8:0]  command_bits;

    reg         start_level;
    reg         start_previous;
    reg         pin_start;
    wire        start_request;
    wire        mbist_refused;

    wire        resume;
    wire [8:0]  err_clear;
    wire [8:0]  err_event;
    reg  [8:0]  err;
    reg  [21:0] err_info;

    // Synchronize the handshake requests and the injection bit
    sync_2ff u_command_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (command_request),
        .q    (command_seen)
    );

    sync_2ff u_mirror_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (mirror_request),
        .q    (mirror_seen)
    );

    sync_2ff u_inject_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (inject_request),
        .q    (inject)
    );

    // Take commands from the APB domain.
    // A request already high when the synchronizer settles after a core reset was written before or
    // during that reset, so it is acknowledged and dropped.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 2'b00;
            armed <= 1'b0;
            command_acknowledge <= 1'b0;
            command_valid <= 1'b0;
            command_kind <= 1'b0;
            command_bits <= 9'd0;
            command_tag <= 16'd0;
        end else begin
            settle <= {settle[0], 1'b1};
            command_valid <= 1'b0;
            if (settle[1]) begin
                if (command_seen & ~command_acknowledge) begin
                    command_acknowledge <= 1'b1;
                    command_valid <= armed;
                    command_kind <= command_held[25];
                    command_bits <= command_held[8:0];
                    command_tag <= command_held[24:9];
                end
                if (~command_seen & command_acknowledge)
                    command_acknowledge <= 1'b0;
                if (~command_seen)
                    armed <= 1'b1;
            end
        end
    end

    // Detect a rising edge on the MBIST start pin; a level held through reset is no edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_level <= 1'b1;
            start_previous <= 1'b1;
            pin_start <= 1'b0;
        end else begin
            start_level <= mbist_start;
            start_previous <= start_level;
            pin_start <= start_level & ~start_previous;
        end
    end

    // Hold ingress in the cycle that applies a command, so the command sees a settled table
    assign command_stall = command_valid | pin_start;

    assign resume = command_valid & (command_kind != KIND_ERR) & command_bits[0];
    assign command_abort = command_valid & (command_kind != KIND_ERR) & command_bits[1];
    assign command_release = command_valid & (command_kind != KIND_ERR) & command_bits[2];

    // Start the memory test only with the table empty; a start during a test is ignored
    assign start_request = (command_valid & (command_kind != KIND_ERR) & command_bits[3]) | pin_start;
    assign mbist_go = start_request & ~mbist_busy & all_free;
    assign mbist_refused = start_request & ~mbist_busy & ~all_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            halted <= 1'b1;
            port_closed <= 1'b0;
        end else begin
            if (resume)
                halted <= 1'b0;
            if (mbist_go)
                port_closed <= 1'b1;
        end
    end

    // Keep the error flags; an event in the clearing cycle wins
    assign err_clear = (command_valid & (command_kind == KIND_ERR)) ? command_bits : 9'd0;

    assign err_event[0] = tag_error;
    assign err_event[1] = unknown_beat;
    assign err_event[2] = bad_completion;
    assign err_event[3] = stale_completion;
    assign err_event[4] = abort_refused;
    assign err_event[5] = release_refused;
    assign err_event[6] = mbist_refused;
    assign err_event[7] = lockstep_error;
    assign err_event[8] = overflow_error;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            err <= 9'd0;
            err_info <= 22'd0;
        end else begin
            err <= (err & ~err_clear) | err_event;
            if (tag_error)
                err_info <= tag_error_info;
        end
    end

    // Answer a mirror request with a snapshot that holds until the next request.
    // The snapshot has no reset, so a core reset never changes the word that the
    // APB domain may be capturing. An acknowledge that the reset cut short can
    // still be captured there for two apb_pclk cycles (40 ns) after the reset
    // asserts, with the snapshot from before the reset. The first answer after a
    // core reset therefore waits until the eighth core_clk edge after the domain
    // leaves reset, at least 75 ns after the reset asserted.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mirror_settle <= 3'd0;
        else if (~mirror_ready)
            mirror_settle <= mirror_settle + 3'd1;
    end

    assign mirror_ready = &mirror_settle;
    assign mirror_load = mirror_ready & mirror_seen & ~mirror_acknowledge;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mirror_acknowledge <= 1'b0;
        end else begin
            if (mirror_load)
                mirror_acknowledge <= 1'b1;
            if (~mirror_seen & mirror_acknowledge)
                mirror_acknowledge <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (mirror_load)
            mirror_data <= {mbist_result, err_info, err, free_count, open_count, mbist_fail, mbist_done, mbist_busy, halted};
    end

endmodule
