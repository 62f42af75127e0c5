// APB registers

module apb_regs (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    // verilator lint_on UNUSEDSIGNAL
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,
    output reg         irq,

    output reg         command_request,
    output reg  [25:0] command_held,
    input  wire        command_acknowledge,

    output reg         mirror_request,
    input  wire        mirror_acknowledge,
    input  wire [62:0] mirror_source,

    output reg         mbist_inject
);

    localparam [31:0] ID_VALUE = 32'h53424101;

    localparam [9:0] ADDR_ID           = 10'd0;
    localparam [9:0] ADDR_CTRL         = 10'd1;
    localparam [9:0] ADDR_CMD          = 10'd2;
    localparam [9:0] ADDR_STATUS       = 10'd3;
    localparam [9:0] ADDR_ERR          = 10'd4;
    localparam [9:0] ADDR_ERR_INFO     = 10'd5;
    localparam [9:0] ADDR_IRQ_MASK     = 10'd6;
    localparam [9:0] ADDR_MBIST_RESULT = 10'd7;

    wire        command_seen;
    wire        mirror_seen;
    wire        command_busy;

    reg  [62:0] mirror;
    reg  [8:0]  irq_mask_err;
    reg         irq_mask_done;

    wire        setup;
    wire        access;
    wire [9:0]  word;
    wire        mapped;
    wire        handshake_write;
    wire        late_setup;
    wire        complete;
    reg  [31:0] read_value;
    reg         refused;

    wire        halted;
    wire        mbist_busy;
    wire        mbist_done;
    wire        mbist_fail;
    wire [4:0]  open_count;
    wire [6:0]  free_count;
    wire [8:0]  err;
    wire [21:0] err_info;
    wire [15:0] mbist_result;

    // The acknowledge synchronizers come out of reset high, so nothing starts until the core side is seen idle
    sync_2ff #(
        .RESET_VALUE(1'b1)
    ) u_command_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (command_acknowledge),
        .q    (command_seen)
    );

    sync_2ff #(
        .RESET_VALUE(1'b1)
    ) u_mirror_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (mirror_acknowledge),
        .q    (mirror_seen)
    );

    // Unpack the mirror
    assign halted = mirror[0];
    assign mbist_busy = mirror[1];
    assign mbist_done = mirror[2];
    assign mbist_fail = mirror[3];
    assign open_count = mirror[8:4];
    assign free_count = mirror[15:9];
    assign err = mirror[24:16];
    assign err_info = mirror[46:25];
    assign mbist_result = mirror[62:47];

    // Decode in the setup phase, so that read data and errors come from flops in the access phase
    assign setup = apb_psel & ~apb_penable;
    assign access = apb_psel & apb_penable;
    assign complete = access & apb_pready;

    // An access phase whose setup phase fell in reset is decoded late, with one wait state
    assign late_setup = access & ~apb_pready;
    assign word = apb_paddr[11:2];
    assign mapped = (word <= ADDR_MBIST_RESULT);
    assign handshake_write = apb_pwrite & ((word == ADDR_CMD) | (word == ADDR_ERR));
    assign command_busy = command_request | command_seen;

    always @* begin
        case (word)
            ADDR_ID:
                read_value = ID_VALUE;
            ADDR_CTRL:
                read_value = {31'd0, mbist_inject};
            ADDR_STATUS:
                read_value = {9'd0, free_count, 3'd0, open_count, 3'd0, mbist_fail, mbist_done, mbist_busy, command_busy, halted};
            ADDR_ERR:
                read_value = {23'd0, err};
            ADDR_ERR_INFO:
                read_value = {8'd0, err_info[21:18], 2'd0, err_info[17:16], err_info[15:0]};
            ADDR_IRQ_MASK:
                read_value = {15'd0, irq_mask_done, 7'd0, irq_mask_err};
            ADDR_MBIST_RESULT:
                read_value = {16'd0, mbist_result};
            default:
                read_value = 32'd0;
        endcase
    end

    // Hold ready low until the reset synchronizer has let the domain go
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            apb_pready <= 1'b0;
        else
            apb_pready <= 1'b1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apb_prdata <= 32'd0;
            apb_pslverr <= 1'b0;
            refused <= 1'b0;
        end else if (setup | late_setup) begin
            apb_prdata <= apb_pwrite ? 32'd0 : read_value;
            apb_pslverr <= ~mapped | (handshake_write & command_busy);
            refused <= ~mapped | (handshake_write & command_busy);
        end else if (complete) begin
            apb_prdata <= 32'd0;
            apb_pslverr <= 1'b0;
        end
    end

    // Write the local registers and start command handshakes at the end of the access phase
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_inject <= 1'b0;
            irq_mask_err <= 9'd0;
            irq_mask_done <= 1'b0;
            command_request <= 1'b0;
        end else begin
            if (complete & apb_pwrite & ~refused & (word == ADDR_CTRL))
                mbist_inject <= apb_pwdata[0];

            if (complete & apb_pwrite & ~refused & (word == ADDR_IRQ_MASK)) begin
                irq_mask_err <= apb_pwdata[8:0];
                irq_mask_done <= apb_pwdata[16];
            end

            if (complete & ~refused & handshake_write)
                command_request <= 1'b1;
            else if (command_request & command_seen)
                command_request <= 1'b0;
        end
    end

    // Hold the command word while it crosses; an APB reset alone leaves it for the core side to read
    always @(posedge clk) begin
        if (complete & ~refused & handshake_write)
            command_held <= {(word == ADDR_ERR), apb_pwdata[31:16], apb_pwdata[8:0]};
    end

    // Refresh the mirror continuously
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mirror_request <= 1'b0;
            mirror <= 63'd0;
        end else begin
            if (~mirror_request & ~mirror_seen)
                mirror_request <= 1'b1;
            if (mirror_request & mirror_seen) begin
                mirror_request <= 1'b0;
                mirror <= mirror_source;
            end
        end
    end

    // Raise the interrupt from the mirror
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            irq <= 1'b0;
        else
            irq <= (|(err & irq_mask_err)) | (mbist_done & irq_mask_done);
    end

endmodule
