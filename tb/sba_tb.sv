// Raintree-SBA top-level testbench

`include "sba_defs.vh"
`timescale 1ns/1ps

module sba_tb;
  import sba_tb_pkg::*;

  string test_name;
  int seed;
  real period_ns;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  // Host ingress
  logic host_valid = 1'b0;
  wire host_ready;
  logic [255:0] host_data = '0;
  logic [15:0] host_stripe = '0;
  logic [1:0] host_member = '0;
  logic [3:0] host_beat = '0;

  // Drive egress and completions
  wire drv_valid;
  logic drv_ready = 1'b0;
  wire [255:0] drv_data;
  wire [15:0] drv_stripe;
  wire [2:0] drv_member;
  wire [3:0] drv_beat;
  logic cpl_valid = 1'b0;
  wire cpl_ready;
  logic [15:0] cpl_stripe = '0;
  logic [2:0] cpl_member = '0;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;

  // Test and memory test
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic shift_clk_top = 1'b0;
  logic shift_clk_s0 = 1'b0;
  logic shift_clk_s1 = 1'b0;
  logic shift_clk_s2 = 1'b0;
  logic shift_clk_s3 = 1'b0;
  logic [23:0] scan_in_top = '0;
  wire [23:0] scan_out_top;
  logic [`SBA_SCAN_CHAINS_SLICE-1:0] scan_in_slice = '0;
  wire [`SBA_SCAN_CHAINS_SLICE-1:0] scan_out_s0;
  wire [`SBA_SCAN_CHAINS_SLICE-1:0] scan_out_s1;
  wire [`SBA_SCAN_CHAINS_SLICE-1:0] scan_out_s2;
  wire [`SBA_SCAN_CHAINS_SLICE-1:0] scan_out_s3;
  logic mbist_start = 1'b0;
  wire mbist_done;
  wire mbist_fail;

  sba_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .host_valid    (host_valid),
    .host_ready    (host_ready),
    .host_data     (host_data),
    .host_stripe   (host_stripe),
    .host_member   (host_member),
    .host_beat     (host_beat),
    .drv_valid     (drv_valid),
    .drv_ready     (drv_ready),
    .drv_data      (drv_data),
    .drv_stripe    (drv_stripe),
    .drv_member    (drv_member),
    .drv_beat      (drv_beat),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_stripe    (cpl_stripe),
    .cpl_member    (cpl_member),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .shift_clk_top (shift_clk_top),
    .shift_clk_s0  (shift_clk_s0),
    .shift_clk_s1  (shift_clk_s1),
    .shift_clk_s2  (shift_clk_s2),
    .shift_clk_s3  (shift_clk_s3),
    .scan_in_top   (scan_in_top),
    .scan_out_top  (scan_out_top),
    .scan_in_slice (scan_in_slice),
    .scan_out_s0   (scan_out_s0),
    .scan_out_s1   (scan_out_s1),
    .scan_out_s2   (scan_out_s2),
    .scan_out_s3   (scan_out_s3),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  Model model = new();
  Random rng_host;
  Random rng_drive;
  Random rng_cpl;

  longint cycle = 0;
  bit checks_on = 1'b0;
  bit core_clock_on = 1'b1;
  bit apb_clock_on = 1'b1;
  bit shift_clocks_on = 1'b0;
  bit shift_follows_core = 1'b0;
  bit apb_on_shift = 1'b0;
  int reset_check_from = 1;
  int reset_edges = 0;

  // Count core cycles
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    now_cycle = cycle + 1;
  end

  // Host driver

  HostBeat host_queue [$];
  HostBeat host_current = null;
  int host_gap_count = 0;
  int host_transfers = 0;
  int host_waits = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && checks_on && $isunknown(host_ready)) fail("host_ready is unknown");
    if (core_rst_n === 1'b1 && host_valid === 1'b1 && host_ready !== 1'b1) host_waits++;

    // Take a transfer
    if (core_rst_n === 1'b1 && host_valid === 1'b1 && host_ready === 1'b1) begin
      if (host_current == null) begin
        fail("host transfer with no beat offered");
      end else begin
        model.host_accept(host_current, cycle);
        host_transfers++;
        host_current = null;
      end
    end

    // Offer the next beat after its gap
    if (host_current == null && host_queue.size() > 0) begin
      if (host_gap_count < host_queue[0].gap) begin
        host_gap_count++;
      end else begin
        host_current = host_queue.pop_front();
        host_gap_count = 0;
      end
    end

    host_valid <= (host_current != null);
    if (host_current != null) begin
      host_data <= host_current.data;
      host_stripe <= host_current.tag;
      host_member <= host_current.member;
      host_beat <= host_current.beat;
    end
  end

  function automatic void host_flush();
    host_queue.delete();
    host_current = null;
    host_gap_count = 0;
  endfunction

  function automatic bit host_idle();
    return host_queue.size() == 0 && host_current == null;
  endfunction

  // Drive monitor and scoreboard

  int drv_ready_percent = 100;
  int drv_budget = -1;
  longint drive_busy_cycle = 0;
  int drain_latency_checked = 0;
  longint drain_latency_longest = 0;
  int drain_latency_longest_bound = 0;
  longint drain_latency_margin = -1000;
  Stripe monitor_stripe = null;
  int monitor_member = 0;
  int monitor_beat = 0;
  int drive_beats = 0;
  bit drv_held = 1'b0;
  logic [278:0] drv_held_payload;
  bit drive_checks_on = 1'b1;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      drv_held = 1'b0;
      monitor_stripe = null;
      drive_busy_cycle = cycle;
    end else if (checks_on && drive_checks_on) begin
      if ($isunknown(drv_valid)) fail("drv_valid is unknown");
      if (drv_valid === 1'b1 && $isunknown({drv_data, drv_stripe, drv_member, drv_beat}))
        fail("drive payload is unknown while drv_valid is high");

      // Hold the offer through a stall
      if (drv_held && (drv_valid !== 1'b1 || {drv_data, drv_stripe, drv_member, drv_beat} !== drv_held_payload))
        fail($sformatf("drive offer changed while stalled: stripe 0x%04h member %0d beat %0d became valid %b stripe 0x%04h member %0d beat %0d",
                       drv_held_payload[22:7], drv_held_payload[6:4], drv_held_payload[3:0],
                       drv_valid, drv_stripe, drv_member, drv_beat));

      if (drv_valid === 1'b1 && drv_ready === 1'b1) drive_transfer();

      drv_held = (drv_valid === 1'b1 && drv_ready !== 1'b1);
      drv_held_payload = {drv_data, drv_stripe, drv_member, drv_beat};

      // Note the last edge at which the drive port was not idle and ready
      if (drv_valid !== 1'b0 || drv_ready !== 1'b1) drive_busy_cycle = cycle;
    end else begin
      drive_busy_cycle = cycle;
    end

    drv_ready <= (drv_budget != 0) && (drv_ready_percent >= 100 || rng_drive.below(100) < drv_ready_percent);
  end

  function automatic void drive_transfer();
    bit [255:0] expected;
    string lanes;

    drive_beats++;
    if (drv_budget > 0) drv_budget--;

    // Start a stripe
    if (monitor_stripe == null) begin
      if (drv_member != 0 || drv_beat != 0)
        fail($sformatf("drive stripe 0x%04h starts at member %0d beat %0d", drv_stripe, drv_member, drv_beat));
      monitor_stripe = model.drain_begin(drv_stripe, cycle);
      monitor_member = 0;
      monitor_beat = 0;
      if (monitor_stripe == null) return;
      check_drain_latency(monitor_stripe);
    end

    // Check order and tag
    if (drv_stripe != monitor_stripe.tag)
      fail($sformatf("drive beat of stripe 0x%04h inside %s at member %0d beat %0d",
                     drv_stripe, monitor_stripe.name(), monitor_member, monitor_beat));
    if (drv_member != monitor_member || drv_beat != monitor_beat) begin
      fail($sformatf("%s: drive beat member %0d beat %0d, expected member %0d beat %0d",
                     monitor_stripe.name(), drv_member, drv_beat, monitor_member, monitor_beat));
      if (drv_member <= 4) begin
        monitor_member = drv_member;
        monitor_beat = drv_beat;
      end
    end

    // Compare data lane by lane
    expected = monitor_stripe.expected(monitor_member, monitor_beat);
    if (drv_data !== expected) begin
      lanes = "";
      for (int lane = 0; lane < 4; lane++) begin
        if (drv_data[64*lane +: 64] !== expected[64*lane +: 64])
          lanes = {lanes, $sformatf(" lane %0d seen %016h expected %016h;", lane,
                                    drv_data[64*lane +: 64], expected[64*lane +: 64])};
      end
      fail($sformatf("%s member %0d beat %0d data:%s", monitor_stripe.name(), monitor_member, monitor_beat, lanes));
    end

    // Advance and return completions for whole segments
    if (monitor_beat == 15) begin
      monitor_stripe.left[monitor_member] = 1;
      schedule_completion(monitor_stripe.tag, 3'(monitor_member));
      if (monitor_member == 4) begin
        monitor_stripe.drained = 1;
        if (model.drain_list.size() % 8 == 0) note($sformatf("%0d stripes drained", model.drain_list.size()));
        monitor_stripe = null;
      end else begin
        monitor_member++;
        monitor_beat = 0;
      end
    end else begin
      monitor_beat++;
    end
  endfunction

  // Hold the drain latency to its bound where nothing else can delay it: no
  // host beat taken and the drive port idle and ready since the last beat
  function automatic void check_drain_latency(Stripe stripe);
    longint latency = cycle - stripe.full_cycle;
    int bound;
    if (stripe.full_cycle < 0 || drive_busy_cycle >= stripe.full_cycle) return;
    if (model.taken_beats() != stripe.full_taken) return;
    bound = drain_latency_bound(stripe.window_beats);
    drain_latency_checked++;
    if (latency > drain_latency_longest) begin
      drain_latency_longest = latency;
      drain_latency_longest_bound = bound;
    end
    if (latency - bound > drain_latency_margin) drain_latency_margin = latency - bound;
    if (latency > bound)
      fail($sformatf("%s: first drive beat %0d cycles after its last host beat, above %0d (%0d beats taken in the %0d cycles before it)",
                     stripe.name(), latency, bound, stripe.window_beats, DRAIN_WINDOW));
  endfunction

  // Completion responder

  Completion cpl_queue [$];
  Completion cpl_current = null;
  bit manual_tags [bit [15:0]];
  localparam int CPL_JITTER = 16;
  int cpl_latency_min = 8;
  int cpl_latency_max = 64;
  bit cpl_sweep = 1'b0;
  bit cpl_twice = 1'b0;
  bit cpl_arm = 1'b0;
  longint cpl_after = 0;

  function automatic void insert_completion(Completion entry);
    int position = cpl_queue.size();
    for (int i = 0; i < cpl_queue.size(); i++) begin
      if (cpl_queue[i].due > entry.due) begin
        position = i;
        break;
      end
    end
    cpl_queue.insert(position, entry);
  endfunction

  function automatic void schedule_completion(bit [15:0] tag, bit [2:0] member);
    int latency;
    Completion entry;
    if (manual_tags.exists(tag)) return;
    if (cpl_sweep) latency = cpl_latency_min + (6 * model.drain_list.size()) % (cpl_latency_max - cpl_latency_min + 1);
    else latency = rng_cpl.between(cpl_latency_min, cpl_latency_max);
    latency += rng_cpl.below(CPL_JITTER);
    entry = new(tag, member, cycle + latency);
    insert_completion(entry);
    if (cpl_twice) begin
      entry = new(tag, member, cycle + latency + rng_cpl.between(1, 40));
      insert_completion(entry);
    end
  endfunction

  function automatic void inject_completion(bit [15:0] tag, bit [2:0] member);
    Completion entry = new(tag, member, cycle);
    insert_completion(entry);
  endfunction

  function automatic bit completions_idle();
    return cpl_queue.size() == 0 && cpl_current == null;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && checks_on && $isunknown(cpl_ready)) fail("cpl_ready is unknown");

    // Take a transfer
    if (core_rst_n === 1'b1 && cpl_valid === 1'b1 && cpl_ready === 1'b1) begin
      if (cpl_current == null) begin
        fail("completion transfer with none offered");
      end else begin
        void'(model.completion(cpl_current.tag, cpl_current.member));
        if (cpl_arm) begin
          cpl_after = cycle;
          cpl_arm = 1'b0;
        end
        cpl_current = null;
      end
    end

    // Offer the next completion that is due
    if (cpl_current == null && cpl_queue.size() > 0) begin
      if (cpl_queue[0].due <= cycle) cpl_current = cpl_queue.pop_front();
    end

    cpl_valid <= (cpl_current != null);
    if (cpl_current != null) begin
      cpl_stripe <= cpl_current.tag;
      cpl_member <= cpl_current.member;
    end
  end

  // Check the ports during core reset and cpl_ready after it. Eight cycles
  // after core_rst_n rises are allowed for the reset synchronizers.
  int run_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      if (reset_edges >= reset_check_from) begin
        if (host_ready !== 1'b0) fail("host_ready is not low during core reset");
        if (cpl_ready !== 1'b0) fail("cpl_ready is not low during core reset");
        if (drv_valid !== 1'b0) fail("drv_valid is not low during core reset");
      end
      reset_edges++;
      run_edges = 0;
    end else begin
      reset_edges = 0;
      run_edges++;
      if (checks_on && $isunknown({mbist_done, mbist_fail})) fail("mbist_done or mbist_fail is unknown");
      if (checks_on && run_edges > 8 && cpl_ready !== 1'b1) fail("cpl_ready is low outside core reset");
    end
  end

  // Check irq during APB reset, and apb_pready once the APB domain is out
  // of reset. The synchronizer may hold apb_pready low for three edges after
  // apb_presetn rises, which gives the two wait states that an access in
  // the first cycle may see.
  int apb_run_edges = 0;

  always @(posedge apb_pclk) begin
    if (apb_presetn !== 1'b1) apb_run_edges = 0;
    else apb_run_edges++;
    if (checks_on && apb_presetn !== 1'b1 && irq !== 1'b0) fail("irq is not low during APB reset");
    if (checks_on && apb_presetn === 1'b1 && $isunknown(irq)) fail("irq is unknown");
    if (checks_on && apb_run_edges > 3 && apb_pready !== 1'b1) fail("apb_pready is not high");
  end

  // APB master

  int irq_mask_value = 0;

  // In test mode the APB flops run on shift_clk_top, so the master follows it
  task automatic apb_rise();
    if (apb_on_shift) @(posedge shift_clk_top);
    else @(posedge apb_pclk);
  endtask

  task automatic apb_fall();
    if (apb_on_shift) @(negedge shift_clk_top);
    else @(negedge apb_pclk);
  endtask

  // Drive on the falling edge and sample on the rising edge, so that the
  // master never races the slave's registers.
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr, input bit aligned = 1'b0);
    int waits = 0;
    int waits_allowed;
    if (!aligned) apb_fall();
    waits_allowed = (apb_run_edges < 3 && !apb_on_shift) ? 2 : 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_fall();
    apb_penable = 1'b1;
    apb_rise();
    while (apb_pready !== 1'b1 && waits < 8) begin
      waits++;
      apb_rise();
    end
    if (waits > waits_allowed) fail($sformatf("apb_pready low for %0d cycles at address 0x%03h", waits, address));
    if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr unknown at address 0x%03h", address));
    if (!write && $isunknown(apb_prdata)) fail($sformatf("apb_prdata unknown at address 0x%03h", address));
    rdata = apb_prdata;
    slverr = apb_pslverr;
    apb_fall();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Two writes with no idle cycle between them. The second must be refused,
  // because CMD_BUSY is high from the first, and must leave the first
  // command as it was written.
  task automatic write_pair(input bit [11:0] first_address, input bit [31:0] first_data,
                            input bit [11:0] second_address, input bit [31:0] second_data);
    apb_fall();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = first_address;
    apb_pwdata = first_data;
    apb_fall();
    apb_penable = 1'b1;
    apb_rise();
    if (apb_pready !== 1'b1) fail($sformatf("apb_pready low in the first of two writes to 0x%03h", first_address));
    if (apb_pslverr !== 1'b0) fail($sformatf("first of two writes to 0x%03h answered with pslverr", first_address));
    apb_fall();
    apb_penable = 1'b0;
    apb_paddr = second_address;
    apb_pwdata = second_data;
    apb_fall();
    apb_penable = 1'b1;
    apb_rise();
    if (apb_pready !== 1'b1) fail($sformatf("apb_pready low in the second of two writes to 0x%03h", second_address));
    if (apb_pslverr !== 1'b1) fail($sformatf("write to 0x%03h right after a CMD write was not refused with pslverr", second_address));
    apb_fall();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic read_reg(input bit [11:0] address, output bit [31:0] data);
    bit slverr;
    apb_access(1'b0, address, 32'h0, data, slverr);
    if (slverr) fail($sformatf("APB read of 0x%03h answered with pslverr", address));
  endtask

  task automatic write_reg(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit slverr;
    apb_access(1'b1, address, data, unused, slverr);
    if (slverr) fail($sformatf("APB write of 0x%08h to 0x%03h answered with pslverr", data, address));
    if (address == REG_IRQ_MASK) irq_mask_value = data;
  endtask

  task automatic apb_cycles(int count);
    repeat (count) apb_rise();
  endtask

  // Wait two mirror refreshes with margin
  task automatic settle();
    apb_cycles(32);
  endtask

  task automatic wait_cmd_idle(string where);
    bit [31:0] status;
    for (int i = 0; i < 40; i++) begin
      read_reg(REG_STATUS, status);
      if (!status[STATUS_CMD_BUSY]) return;
    end
    fail($sformatf("STATUS.CMD_BUSY still high after 40 reads (%s)", where));
  endtask

  task automatic command(bit [31:0] value, string where);
    wait_cmd_idle(where);
    write_reg(REG_CMD, value);
    wait_cmd_idle(where);
  endtask

  task automatic resume(string where);
    command(CMD_RESUME, where);
    model.halted = 0;
  endtask

  task automatic abort_tag(bit [15:0] tag);
    command({tag, 16'h0} | CMD_ABORT, $sformatf("abort of 0x%04h", tag));
    model.abort(tag);
  endtask

  task automatic release_tag(bit [15:0] tag);
    command({tag, 16'h0} | CMD_RELEASE, $sformatf("release of 0x%04h", tag));
    model.release_tag(tag);
  endtask

  task automatic clear_err(bit [8:0] flags);
    wait_cmd_idle("ERR clear");
    write_reg(REG_ERR, {23'h0, flags});
    wait_cmd_idle("ERR clear");
    model.err_expect &= ~flags;
  endtask

  // Compare ERR, ERR_INFO and irq with the model
  task automatic check_err(string where, bit [8:0] ignore = '0);
    bit [31:0] err;
    bit [31:0] info;
    bit [31:0] status;
    bit irq_expect;
    settle();
    read_reg(REG_ERR, err);
    if ((err[8:0] & ~ignore) != (model.err_expect & ~ignore))
      fail($sformatf("%s: ERR reads %s, expected %s", where, err_names(err[8:0] & ~ignore),
                     err_names(model.err_expect & ~ignore)));
    if (model.err_expect[ERR_TAG_ERROR]) begin
      read_reg(REG_ERR_INFO, info);
      if ((info & 32'h00F3_FFFF) != model.err_info_expect)
        fail($sformatf("%s: ERR_INFO reads 0x%06h, expected 0x%06h", where, info & 32'h00F3_FFFF,
                       model.err_info_expect));
    end
    read_reg(REG_STATUS, status);
    irq_expect = |(err[8:0] & irq_mask_value[8:0]) || (status[STATUS_MBIST_DONE] && irq_mask_value[16]);
    if (irq !== irq_expect) fail($sformatf("%s: irq is %b, expected %b", where, irq, irq_expect));
    note($sformatf("%s: ERR %s", where, err_names(err[8:0])));
  endtask

  // Compare free segment slots and open stripes with the model. A stripe
  // counts as open from its first beat until it completes or is released,
  // aborted and fully received stripes included.
  task automatic check_slots(string where, int open_expect = -1);
    bit [31:0] status;
    int free_expect;
    settle();
    read_reg(REG_STATUS, status);
    free_expect = SEGMENT_SLOTS - model.used_slots();
    if (open_expect < 0) open_expect = model.table_used();
    if (status[22:16] != free_expect)
      fail($sformatf("%s: STATUS shows %0d free segment slots, expected %0d", where, status[22:16], free_expect));
    if (status[12:8] != open_expect)
      fail($sformatf("%s: STATUS shows %0d open stripes, expected %0d", where, status[12:8], open_expect));
  endtask

  task automatic expect_status_bit(int position, bit value, string where);
    bit [31:0] status;
    read_reg(REG_STATUS, status);
    if (status[position] !== value)
      fail($sformatf("%s: STATUS bit %0d is %b, expected %b (STATUS 0x%08h)", where, position, status[position], value, status));
  endtask

  // Waits

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic string state_text();
    string drive = "idle";
    string text;
    if (monitor_stripe != null)
      drive = $sformatf("inside %s member %0d beat %0d", monitor_stripe.name(), monitor_member, monitor_beat);
    text = $sformatf("host queue %0d%s, completions queued %0d%s, drive %s",
                     host_queue.size(), host_current != null ? " + offered" : "",
                     cpl_queue.size(), cpl_current != null ? " + offered" : "", drive);
    foreach (model.live[i]) begin
      Stripe s = model.live[i];
      text = {text, $sformatf("; %s received %0d%s%s%s%s left %b%b%b%b%b done %b%b%b%b%b", s.name(), s.received,
                              s.in_table ? "" : " waiting", s.aborted ? " aborted" : "", s.draining ? " draining" : "", s.drained ? " drained" : "",
                              s.left[0], s.left[1], s.left[2], s.left[3], s.left[4],
                              s.done[0], s.done[1], s.done[2], s.done[3], s.done[4])};
    end
    return text;
  endfunction

  function automatic bit traffic_done();
    return host_idle() && completions_idle() && monitor_stripe == null && model.waiting_stripes() == 0;
  endfunction

  task automatic wait_traffic(int bound, string what);
    int waited = 0;
    while (!traffic_done()) begin
      if (waited >= bound) begin
        fail($sformatf("%s not finished after %0d cycles: %s", what, bound, state_text()));
        return;
      end
      @(negedge core_clk);
      waited++;
    end
  endtask

  task automatic wait_host_idle(int bound, string what);
    int waited = 0;
    while (!host_idle()) begin
      if (waited >= bound) begin
        fail($sformatf("%s: host beats not taken after %0d cycles: %s", what, bound, state_text()));
        return;
      end
      @(negedge core_clk);
      waited++;
    end
  endtask

  task automatic wait_completions(int bound, string what);
    int waited = 0;
    while (!completions_idle()) begin
      if (waited >= bound) begin
        fail($sformatf("%s: completions not taken after %0d cycles: %s", what, bound, state_text()));
        return;
      end
      @(negedge core_clk);
      waited++;
    end
  endtask

  task automatic wait_drained(bit [15:0] tag, int bound, string what);
    int waited = 0;
    Stripe stripe = model.oldest_full(tag);
    if (stripe == null) begin
      fail($sformatf("%s: no fully received stripe 0x%04h to wait for", what, tag));
      return;
    end
    while (!stripe.drained) begin
      if (waited >= bound) begin
        fail($sformatf("%s: %s not drained after %0d cycles: %s", what, stripe.name(), bound, state_text()));
        return;
      end
      @(negedge core_clk);
      waited++;
    end
  endtask

  task automatic wait_drive_budget(int bound, string what);
    int waited = 0;
    while (drv_budget != 0) begin
      if (waited >= bound) begin
        fail($sformatf("%s: %0d drive beats still expected after %0d cycles", what, drv_budget, bound));
        return;
      end
      @(negedge core_clk);
      waited++;
    end
  endtask

  // Traffic generation

  bit used_tags [bit [15:0]];

  function automatic bit [15:0] fresh_tag();
    bit [15:0] tag;
    do tag = 16'(rng_host.next()); while (used_tags.exists(tag));
    used_tags[tag] = 1;
    return tag;
  endfunction

  // Build plans through a function, because a function call passed straight
  // to a constructor loses its value in some simulators
  function automatic Plan make_plan(bit [15:0] tag);
    Plan plan = new(tag);
    return plan;
  endfunction

  // Queue plans round robin, chunk beats from each in turn
  function automatic void queue_plans(Plan plans [$], int chunk, int gap_percent = 0, int gap_max = 0);
    int index [] = new[plans.size()];
    bit more = 1'b1;
    foreach (index[p]) index[p] = 0;
    while (more) begin
      more = 1'b0;
      foreach (plans[p]) begin
        for (int c = 0; c < chunk && index[p] < plans[p].order.size(); c++) begin
          int entry = plans[p].order[index[p]];
          int gap = 0;
          bit [255:0] data;
          HostBeat beat;
          if (gap_percent > 0 && rng_host.chance(gap_percent)) gap = rng_host.between(1, gap_max);
          if (index[p] == plans[p].gap_at) gap += plans[p].gap_cycles;
          data = rng_host.beat_data();
          beat = new(plans[p].tag, 2'(entry / 16), 4'(entry % 16), data, gap);
          host_queue.push_back(beat);
          index[p]++;
          more = 1'b1;
        end
      end
    end
  endfunction

  function automatic void queue_plan(Plan plan, int gap_percent = 0, int gap_max = 0);
    Plan plans [$];
    plans.push_back(plan);
    queue_plans(plans, 1, gap_percent, gap_max);
  endfunction

  function automatic void queue_beat(bit [15:0] tag, int member, int beat, int gap = 0);
    bit [255:0] data = rng_host.beat_data();
    HostBeat entry;
    entry = new(tag, 2'(member), 4'(beat), data, gap);
    host_queue.push_back(entry);
  endfunction

  // Mixed host orders with some tags reused after 24 stripes
  bit [15:0] mixed_tags [$];

  function automatic bit [15:0] mixed_tag();
    int index = mixed_tags.size();
    bit [15:0] tag;
    if (index >= 24 && rng_host.chance(25)) tag = mixed_tags[index - 24];
    else tag = fresh_tag();
    mixed_tags.push_back(tag);
    return tag;
  endfunction

  function automatic void queue_mixed(int count, int gap_percent = 0, int gap_max = 0);
    int made = 0;
    int pattern;
    Plan plans [$];
    Plan plan;
    while (made < count) begin
      pattern = rng_host.below(4);
      plans.delete();
      if (pattern == 2 && made + 2 <= count) begin
        for (int s = 0; s < 2; s++) begin
          plan = make_plan(mixed_tag());
          plan.strided(1, rng_host.below(4));
          plans.push_back(plan);
        end
        queue_plans(plans, 1, gap_percent, gap_max);
        made += 2;
      end else begin
        plan = make_plan(mixed_tag());
        case (pattern)
          0: plan.strided(1, rng_host.below(4));
          1: plan.strided(16, rng_host.below(4));
          default: plan.member_ahead(rng_host.below(4), rng_host.between(1, 4));
        endcase
        queue_plan(plan, gap_percent, gap_max);
        made++;
      end
    end
  endfunction

  // Start-up and end of run

  task automatic startup();
    bit [31:0] data;
    note($sformatf("test %s, seed %0d, core clock period %0.3f ns", test_name, seed, period_ns));

    // Reset both domains
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    reset_check_from = 1;
    cycles(12);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge core_clk);
    #(period_ns * 0.2);
    core_rst_n = 1'b1;
    checks_on = 1'b1;
    reset_check_from = 0;
    cycles(8);

    // Read ID and resume
    read_reg(REG_ID, data);
    if (data != ID_VALUE) fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, ID_VALUE));
    settle();
    expect_status_bit(STATUS_HALTED, 1'b1, "after power-up reset");
    if (host_ready !== 1'b0) fail("host_ready is high before the first RESUME");
    check_err("after power-up reset");
    check_slots("after power-up reset", 0);
    resume("start-up");
    settle();
    expect_status_bit(STATUS_HALTED, 1'b0, "after RESUME");
    note("started");
  endtask

  // Assert core_rst_n and clear what the bench holds for the core domain.
  // This is done here and not on a clock edge, because a short pulse may
  // fall between two edges.
  function automatic void assert_core_reset();
    core_rst_n = 1'b0;
    // A pulse shorter than a cycle may fall between two edges of the monitor
    run_edges = 0;
    cpl_arm = 1'b1;
    model.core_reset();
    host_flush();
    monitor_stripe = null;
    drv_held = 1'b0;
    drv_budget = -1;
  endfunction

  task automatic final_checks(string where);
    check_err(where);
    check_slots(where, 0);
    expect_status_bit(STATUS_HALTED, 1'b0, where);
    expect_status_bit(STATUS_CMD_BUSY, 1'b0, where);
    expect_status_bit(STATUS_MBIST_BUSY, 1'b0, where);
  endtask

  task automatic finish_run();
    note($sformatf("beats accepted %0d, dropped %0d; stripes drained %0d; drive beats %0d; completions applied %0d, bad %0d, stale %0d",
                   model.accepted_beats, model.dropped_beats, model.drain_list.size(), drive_beats,
                   model.applied_completions, model.bad_completions, model.stale_completions));
    if (drain_latency_checked > 0)
      note($sformatf("drain latency checked on %0d stripes, longest %0d cycles (bound %0d), closest %0d cycles under its bound",
                     drain_latency_checked, drain_latency_longest, drain_latency_longest_bound, -drain_latency_margin));
    else
      note("drain latency checked on no stripe");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  task automatic check_rate(string label, int first, int span, bit figure, int open_stripes = 2);
    real rate = model.rate(first, span);
    if (rate < 0.0) begin
      fail($sformatf("%s: only %0d stripes drained, %0d needed", label, model.drain_cycles.size(), first + span + 1));
      return;
    end

    // Report an order beyond the storage bound without judging it
    if (!within_storage(open_stripes, completion_max())) begin
      $display("%s_beyond_storage %0.2f", label, rate);
      note($sformatf("%s: %0d stripes partly sent and completions within %0d cycles are beyond the storage bound",
                     label, open_stripes, completion_max()));
      return;
    end
    if (figure) $display("FIGURE %s %0.2f", label, rate);
    else $display("%s %0.2f", label, rate);
    if (rate > real'(STRIPE_CYCLES))
      fail($sformatf("%s is %0.2f cycles per stripe, above %0d.0", label, rate, STRIPE_CYCLES));
  endtask

  // Longest time from a segment's last drive beat to its completion's transfer
  function automatic int completion_max();
    return cpl_latency_max + CPL_JITTER;
  endfunction

  // Take completion latencies from the command line, for the rate check;
  // +cpl_bound=N puts the longest N cycles past the storage bound of the
  // run's order, or before it when N is negative
  function automatic void latency_plusargs(int open_stripes);
    int value;
    if ($value$plusargs("cpl_max=%d", value)) cpl_latency_max = value;
    if ($value$plusargs("cpl_bound=%d", value)) begin
      cpl_latency_max = storage_latency_limit(open_stripes) + value - CPL_JITTER;
      if (cpl_latency_max < 0) cpl_latency_max = 0;
      cpl_latency_min = cpl_latency_max;
    end
    if ($value$plusargs("cpl_min=%d", value)) cpl_latency_min = value;
    if (cpl_latency_max < cpl_latency_min) cpl_latency_max = cpl_latency_min;
  endfunction

  // Runs

  task automatic run_workload();
    startup();
    cpl_sweep = 1'b1;
    cpl_latency_min = 8;
    cpl_latency_max = 200;
    latency_plusargs(2);
    note($sformatf("workload: 48 stripes in mixed orders, drive always ready, completion latency swept from %0d to %0d",
                   cpl_latency_min, completion_max()));
    queue_mixed(48);
    wait_traffic(48 * 240, "workload");
    check_rate("stripe_cycles", 8, 32, 1'b1);
    final_checks("end of workload");
  endtask

  task automatic run_interleave16();
    Plan plans [$];
    Plan plan;
    startup();
    cpl_latency_min = 8;
    cpl_latency_max = 48;
    latency_plusargs(8);

    // Send 16 stripes interleaved beat by beat
    note("interleave16: 16 stripes interleaved beat by beat");
    for (int s = 0; s < 16; s++) begin
      plan = make_plan(fresh_tag());
      plan.strided(1, 0);
      plans.push_back(plan);
    end
    queue_plans(plans, 1);

    // Send groups of eight, alternately stripe-minor and member-minor
    for (int group = 0; group < 5; group++) begin
      plans.delete();
      for (int s = 0; s < 8; s++) begin
        plan = make_plan(fresh_tag());
        plan.strided(1, rng_host.below(4));
        plans.push_back(plan);
      end
      queue_plans(plans, (group % 2 == 0) ? 1 : 4);
    end

    wait_traffic(56 * 400, "interleaved traffic");
    check_rate("stripe_cycles_interleave16", 0, 15, 1'b0, 1);
    check_rate("stripe_cycles_interleave8", 24, 24, 1'b0, 8);
    final_checks("end of interleave16");
  endtask

  // Groups of S stripes interleaved beat by beat, for the rate check
  task automatic run_interleave_groups();
    Plan plans [$];
    Plan plan;
    int group = 7;
    int groups;
    startup();
    cpl_latency_min = 8;
    cpl_latency_max = 48;
    void'($value$plusargs("group=%d", group));
    latency_plusargs(group);
    groups = (64 + group - 1) / group;
    note($sformatf("interleave_groups: %0d groups of %0d interleaved stripes, completions within %0d cycles",
                   groups, group, completion_max()));

    // Alternate stripe-minor and member-minor orders
    for (int g = 0; g < groups; g++) begin
      plans.delete();
      for (int s = 0; s < group; s++) begin
        plan = make_plan(fresh_tag());
        plan.strided(1, rng_host.below(4));
        plans.push_back(plan);
      end
      queue_plans(plans, (g % 2 == 0) ? 1 : 4);
    end
    wait_traffic(groups * group * 240 + completion_max(), "interleaved groups");

    // Leave out the first 24 stripes and the last group, which no later group follows
    check_rate($sformatf("stripe_cycles_interleave%0d", group), 24, groups * group - 24 - group, 1'b0, group);
    final_checks("end of interleave_groups");
  endtask

  // Groups of S stripes sent in phased order, so that runs of 4 x S writes
  // go to one data bank. Every stripe of a group takes the group's phase,
  // since stripes of opposite phases shorten each other's runs; +mixed=1
  // draws a phase for each stripe instead.
  task automatic run_bank_runs();
    Plan plans [$];
    Plan plan;
    int group = 4;
    int groups;
    int mixed = 0;
    int phase;
    startup();
    cpl_latency_min = 8;
    cpl_latency_max = 48;
    void'($value$plusargs("group=%d", group));
    void'($value$plusargs("mixed=%d", mixed));
    latency_plusargs(group);
    groups = (64 + group - 1) / group;
    note($sformatf("bank_runs: %0d groups of %0d phased stripes, %s, runs of up to %0d writes to one bank, completions within %0d cycles",
                   groups, group, mixed ? "a phase each" : "one phase a group", 4 * group, completion_max()));

    // Alternate stripe-minor order and pairs of beats, which give the same runs
    for (int g = 0; g < groups; g++) begin
      plans.delete();
      phase = rng_host.below(2);
      for (int s = 0; s < group; s++) begin
        plan = make_plan(fresh_tag());
        plan.phased(mixed ? rng_host.below(2) : phase);
        plans.push_back(plan);
      end
      queue_plans(plans, (g % 2 == 0) ? 1 : 2);
    end
    wait_traffic(groups * group * 240 + completion_max(), "phased groups");

    // Leave out the first 24 stripes and the last group, which no later group follows
    check_rate($sformatf("stripe_cycles_bank_runs%0d", group), 24, groups * group - 24 - group, 1'b0, group);
    final_checks("end of bank_runs");
  endtask

  task automatic run_serial_members();
    Plan plan;
    int stripes = 40;
    startup();
    cpl_latency_min = 8;
    cpl_latency_max = 64;
    latency_plusargs(1);
    void'($value$plusargs("stripes=%d", stripes));
    note($sformatf("serial_members: %0d stripes, members one after another, completions within %0d cycles",
                   stripes, completion_max()));
    for (int s = 0; s < stripes; s++) begin
      plan = make_plan(fresh_tag());
      plan.strided(16, s % 4);
      queue_plan(plan);
    end
    wait_traffic(stripes * 240 + completion_max(), "serial traffic");
    check_rate("stripe_cycles_serial_members", 8, stripes - 16, 1'b0, 1);
    final_checks("end of serial_members");
  endtask

  // Parity burst cases

  // Cycles from a parity drain read entering the ingress to its beat at the
  // drive port, with drv_ready high
  localparam int READ_TO_DRIVE = 10;

  task automatic wait_cycle(longint target);
    while (cycle < target) @(negedge core_clk);
  endtask

  // Send a stripe whole and return once its first beat has left the drive port
  task automatic start_drain(bit [15:0] tag, output Stripe stripe);
    Plan plan = new(tag);
    int waited = 0;
    plan.strided(16, 0);
    queue_plan(plan);
    stripe = null;
    while (stripe == null || !stripe.draining) begin
      if (waited >= 1000) begin
        fail($sformatf("stripe 0x%04h for a parity burst not draining after 1000 cycles: %s", tag, state_text()));
        stripe = null;
        return;
      end
      stripe = model.oldest_full(tag);
      @(negedge core_clk);
      waited++;
    end
  endtask

  // Return the cycle in which host beats must be queued so that the first
  // enters the ingress with the stripe's first parity drain read
  function automatic longint burst_start(Stripe stripe);
    return stripe.drain_cycle + 64 - READ_TO_DRIVE - 2;
  endfunction

  task automatic queue_member(bit [15:0] tag, int member, int first, int last);
    for (int b = first; b <= last; b++) queue_beat(tag, member, b);
  endtask

  // A parity burst holds port A for 16 cycles while misses of three open
  // stripes arrive one per cycle. Stripe Q then sends first folds, and the
  // last beat of stripe R, a miss, follows once the drive port is idle. R's
  // fold waits behind older entries on both parity ports, and its first drive
  // beat must still come within the drain latency bound.
  task automatic burst_then_last_beat(int first_folds);
    bit [15:0] open_tags [3];
    bit [15:0] tag_q = fresh_tag();
    bit [15:0] tag_r = fresh_tag();
    Stripe drain;
    Stripe last;
    longint start;
    longint first_taken;
    int transfers_before;
    int checked_before;
    Plan plan;
    note($sformatf("pending_hits: 16 misses in a parity burst, %0d first folds, then the last beat of a stripe", first_folds));

    // Open three stripes with member 0, and stripe R with all but its last beat
    for (int s = 0; s < 3; s++) begin
      open_tags[s] = fresh_tag();
      queue_member(open_tags[s], 0, 0, 15);
    end
    plan = new(tag_r);
    plan.strided(16, 0);
    void'(plan.order.pop_back());
    queue_plan(plan);
    wait_host_idle(400, "stripes before the burst");
    cycles(20);

    // Send the misses into the drain stripe's parity burst
    start_drain(fresh_tag(), drain);
    if (drain == null) return;
    start = burst_start(drain);
    if (cycle > start) fail($sformatf("parity burst %0d cycles too early for its misses", cycle - start));
    wait_cycle(start);
    transfers_before = host_transfers;
    for (int k = 0; k < 16; k++) queue_beat(open_tags[k % 3], 1, k / 3);
    queue_member(tag_q, 0, 0, first_folds - 1);

    // Take the misses in 16 cycles, beside the drain reads
    while (host_transfers == transfers_before && cycle < start + 20) cycles(1);
    first_taken = cycle;
    while (host_transfers - transfers_before < 16 && cycle < start + 40) cycles(1);
    if (cycle - first_taken != 15)
      fail($sformatf("16 host beats of a parity burst taken in %0d cycles", cycle - first_taken + 1));

    // Send R's last beat once the drain stripe has left
    wait_drained(drain.tag, 200, "stripe of the parity burst");
    wait_host_idle(100, "first folds after the burst");
    checked_before = drain_latency_checked;
    queue_beat(tag_r, 3, 15);
    wait_host_idle(100, "last beat after the burst");
    wait_drained(tag_r, 400, "stripe whose last beat follows the burst");
    last = model.drain_list[model.drain_list.size() - 1];
    if (drain_latency_checked == checked_before)
      fail("drain latency of the stripe after the parity burst was not checked");
    else
      note($sformatf("pending_hits: first drive beat %0d cycles after the last host beat, bound %0d",
                     last.drain_cycle - last.full_cycle, drain_latency_bound(last.window_beats)));

    // Finish the open stripes
    queue_member(open_tags[0], 1, 6, 15);
    queue_member(open_tags[1], 1, 5, 15);
    queue_member(open_tags[2], 1, 5, 15);
    for (int s = 0; s < 3; s++) begin
      queue_member(open_tags[s], 2, 0, 15);
      queue_member(open_tags[s], 3, 0, 15);
    end
    queue_member(tag_q, 0, first_folds, 15);
    for (int m = 1; m < 4; m++) queue_member(tag_q, m, 0, 15);
    wait_traffic(6 * 400, "stripes of the parity burst");
  endtask

  // Three stripes receive their last beats, misses, during a parity burst,
  // between misses of another stripe. Their fold reads wait and must go
  // oldest first, so the three drain in the order of their last beats. Four
  // misses just ahead of the burst free their entries during it, so that a
  // later stripe takes a lower entry than an earlier one.
  task automatic burst_oldest_first();
    bit [15:0] filler = fresh_tag();
    bit [15:0] lasts [3];
    Stripe drain;
    Plan plan;
    note("pending_hits: three last beats wait in a parity burst and drain oldest first");
    queue_member(filler, 0, 0, 15);
    for (int s = 0; s < 3; s++) begin
      lasts[s] = fresh_tag();
      plan = new(lasts[s]);
      plan.strided(16, 0);
      void'(plan.order.pop_back());
      queue_plan(plan);
    end
    wait_host_idle(400, "stripes before the burst");
    cycles(20);

    start_drain(fresh_tag(), drain);
    if (drain == null) return;
    wait_cycle(burst_start(drain) - 4);
    queue_member(filler, 1, 0, 3);
    queue_beat(lasts[0], 3, 15);
    queue_member(filler, 1, 4, 5);
    queue_beat(lasts[1], 3, 15);
    queue_member(filler, 1, 6, 8);
    queue_beat(lasts[2], 3, 15);
    queue_member(filler, 1, 9, 15);

    // Drain the three strictly in the order in which they were received
    model.order_tolerance = 0;
    wait_host_idle(100, "last beats in the burst");
    for (int s = 0; s < 3; s++) wait_drained(lasts[s], 600, "stripe whose last beat waited in the burst");
    model.order_tolerance = 64;
    queue_member(filler, 2, 0, 15);
    queue_member(filler, 3, 0, 15);
    wait_traffic(6 * 400, "stripes of the parity burst");
  endtask

  // Misses arrive one per cycle through a parity burst, then first folds of
  // two new stripes, until every entry of the in-flight table is live and
  // ingress holds beats. The write queues cannot fill, because no data bank
  // is read during the burst and the misses change bank every third beat.
  // Stripe Q opens among the misses, and its member 1 folds into Q's entry in
  // the cycle after that entry's write, so the entry writes again. Q's
  // member 2 then misses. The first folds wait on port B behind the older
  // entries, and several of them are ready to write at once.
  task automatic burst_full_table();
    bit [15:0] open_tags [3];
    bit [15:0] tag_q = fresh_tag();
    bit [15:0] first_tags [2];
    Stripe drain;
    int waits_before;
    note("pending_hits: misses and first folds from a parity burst on until the in-flight table is full");
    for (int s = 0; s < 3; s++) begin
      open_tags[s] = fresh_tag();
      queue_member(open_tags[s], 0, 0, 15);
    end
    wait_host_idle(400, "stripes before the burst");
    cycles(20);

    start_drain(fresh_tag(), drain);
    if (drain == null) return;
    wait_cycle(burst_start(drain));
    waits_before = host_waits;
    for (int k = 0; k < 16; k++) begin
      queue_beat(open_tags[k % 3], 1, k / 3);
      if (k == 8) queue_beat(tag_q, 0, 0);
      if (k == 9) queue_beat(tag_q, 1, 0);
    end
    queue_beat(tag_q, 2, 0);
    for (int s = 0; s < 2; s++) begin
      first_tags[s] = fresh_tag();
      queue_member(first_tags[s], 0, 0, 15);
    end
    wait_host_idle(300, "beats into a full table");
    if (host_waits == waits_before) fail("host_ready never fell while the in-flight table filled");
    else note($sformatf("pending_hits: host waited %0d cycles on a full in-flight table", host_waits - waits_before));

    // Finish the stripes
    queue_member(open_tags[0], 1, 6, 15);
    queue_member(open_tags[1], 1, 5, 15);
    queue_member(open_tags[2], 1, 5, 15);
    for (int s = 0; s < 3; s++) begin
      queue_member(open_tags[s], 2, 0, 15);
      queue_member(open_tags[s], 3, 0, 15);
    end
    for (int m = 0; m < 3; m++) queue_member(tag_q, m, 1, 15);
    queue_member(tag_q, 3, 0, 15);
    for (int s = 0; s < 2; s++) begin
      for (int m = 1; m < 4; m++) queue_member(first_tags[s], m, 0, 15);
    end
    wait_traffic(6 * 400, "stripes of the full table");
  endtask

  // Thirteen misses wait through a parity burst in entries 0 to 12. Three
  // first folds then take entries 0 to 2 as their misses leave, and one more
  // miss takes entry 3, so that the last miss of the burst, in entry 12, and
  // this younger miss in a lower entry are the two reads left waiting. They
  // must be read one after the other, oldest first.
  task automatic burst_age_order();
    bit [15:0] open_tags [3];
    bit [15:0] tag_z = fresh_tag();
    Stripe drain;
    note("pending_hits: a younger miss in a lower entry waits behind the last miss of a burst");
    for (int s = 0; s < 3; s++) begin
      open_tags[s] = fresh_tag();
      queue_member(open_tags[s], 0, 0, 15);
    end
    wait_host_idle(400, "stripes before the burst");
    cycles(20);

    start_drain(fresh_tag(), drain);
    if (drain == null) return;
    wait_cycle(burst_start(drain));
    for (int k = 0; k < 13; k++) queue_beat(open_tags[k % 3], 1, k / 3);
    queue_beat(tag_z, 0, 0, 8);
    queue_beat(tag_z, 0, 1);
    queue_beat(tag_z, 0, 2);
    queue_beat(open_tags[1], 1, 4);
    wait_host_idle(200, "beats around the burst");

    // Finish the stripes
    queue_member(open_tags[0], 1, 5, 15);
    queue_member(open_tags[1], 1, 5, 15);
    queue_member(open_tags[2], 1, 4, 15);
    for (int s = 0; s < 3; s++) begin
      queue_member(open_tags[s], 2, 0, 15);
      queue_member(open_tags[s], 3, 0, 15);
    end
    queue_member(tag_z, 0, 3, 15);
    for (int m = 1; m < 4; m++) queue_member(tag_z, m, 0, 15);
    wait_traffic(5 * 400, "stripes of the burst");
  endtask

  // Seventeen misses fill the in-flight table through a parity burst, the
  // oldest in entry 4 and the next three in entries 0 to 2, after four
  // earlier misses have held entries 0 to 3. Once the oldest miss has
  // written, a first fold of stripe N takes entry 4 as the miss in entry 2
  // becomes ready to write behind the one in entry 0. Folds into the entries
  // that port B writes in the next cycles keep all 17 live, so N's next beat
  // must wait for a free entry, and the slices must not report an overflow.
  task automatic burst_refold_full();
    bit [15:0] open_tags [3];
    bit [15:0] tag_x = fresh_tag();
    bit [15:0] tag_w = fresh_tag();
    bit [15:0] tag_n = fresh_tag();
    Stripe drain;
    int waits_before;
    note("pending_hits: a first fold reopens entry 4 in a full in-flight table beside older writes");
    for (int s = 0; s < 3; s++) begin
      open_tags[s] = fresh_tag();
      queue_member(open_tags[s], 0, 0, 15);
    end
    queue_member(tag_x, 0, 0, 15);
    queue_member(tag_w, 0, 0, 15);
    wait_host_idle(400, "stripes before the burst");
    cycles(20);

    // Send four misses ahead of the burst and seventeen from its start
    start_drain(fresh_tag(), drain);
    if (drain == null) return;
    wait_cycle(burst_start(drain) - 4);
    for (int k = 0; k < 19; k++) begin
      queue_beat(open_tags[k % 3], 1, k / 3);
      if (k == 4) begin
        queue_beat(tag_x, 1, 0);
        queue_beat(tag_w, 1, 0);
      end
    end

    // Fold into the entries that port B writes, around the first fold of N
    waits_before = host_waits;
    queue_beat(tag_x, 2, 0, 3);
    queue_beat(tag_n, 0, 0);
    queue_beat(tag_w, 2, 0);
    queue_beat(tag_x, 3, 0);
    queue_member(tag_n, 0, 1, 15);
    wait_host_idle(300, "beats around the reopened entry");
    if (host_waits == waits_before) fail("host_ready never fell while the reopened entry filled the in-flight table");
    check_err("first fold into a full in-flight table");

    // Finish the stripes
    queue_member(open_tags[0], 1, 7, 15);
    queue_member(open_tags[1], 1, 6, 15);
    queue_member(open_tags[2], 1, 6, 15);
    for (int s = 0; s < 3; s++) begin
      queue_member(open_tags[s], 2, 0, 15);
      queue_member(open_tags[s], 3, 0, 15);
    end
    queue_member(tag_x, 1, 1, 15);
    queue_member(tag_x, 2, 1, 15);
    queue_member(tag_x, 3, 1, 15);
    queue_member(tag_w, 1, 1, 15);
    queue_member(tag_w, 2, 1, 15);
    queue_member(tag_w, 3, 0, 15);
    for (int m = 1; m < 4; m++) queue_member(tag_n, m, 0, 15);
    wait_traffic(7 * 400, "stripes of the reopened entry");
  endtask

  // Sixteen misses of a parity burst take entries 0 to 15 and are read back
  // oldest first. Nine later misses take entries 0 to 8 again as they free,
  // and wait behind the burst's last miss in entry 15. A first fold of
  // stripe N then takes entry 9 in the cycle before that miss becomes ready
  // to write, so both are ready together and port B must write entry 15
  // first and entry 9 only after it.
  task automatic burst_reopened_entry();
    bit [15:0] open_tags [3];
    bit [15:0] tag_n = fresh_tag();
    Stripe drain;
    note("pending_hits: a first fold in entry 9 ready beside the burst's last miss in entry 15");
    for (int s = 0; s < 3; s++) begin
      open_tags[s] = fresh_tag();
      queue_member(open_tags[s], 0, 0, 15);
    end
    wait_host_idle(400, "stripes before the burst");
    cycles(20);

    // Send sixteen misses into the burst and nine as the first of them leave
    start_drain(fresh_tag(), drain);
    if (drain == null) return;
    wait_cycle(burst_start(drain));
    for (int k = 0; k < 25; k++) queue_beat(open_tags[k % 3], 1, k / 3, (k == 16) ? 5 : 0);
    queue_beat(tag_n, 0, 0, 3);
    queue_member(tag_n, 0, 1, 15);
    wait_host_idle(300, "beats around the reopened entry");

    // Finish the stripes
    queue_member(open_tags[0], 1, 9, 15);
    queue_member(open_tags[1], 1, 8, 15);
    queue_member(open_tags[2], 1, 8, 15);
    for (int s = 0; s < 3; s++) begin
      queue_member(open_tags[s], 2, 0, 15);
      queue_member(open_tags[s], 3, 0, 15);
    end
    for (int m = 1; m < 4; m++) queue_member(tag_n, m, 0, 15);
    wait_traffic(5 * 400, "stripes of the reopened entry");
  endtask

  task automatic run_pending_hits();
    Plan plans [$];
    Plan plan;
    int checked_before;
    startup();
    cpl_latency_min = 4;
    cpl_latency_max = 40;
    note("pending_hits: one member ahead, then the others close behind, strides 1 to 8");
    for (int s = 0; s < 24; s++) begin
      plan = make_plan(fresh_tag());
      if (s % 2 == 0) begin
        plan.member_ahead((s / 2) % 4, 1 + (s / 2) % 4);
        plan.gap_at = 16;
        plan.gap_cycles = (s * 3) % 14;
      end else begin
        plan.strided(1 + (s / 2) % 8, (s / 2) % 4);
      end
      queue_plan(plan, (s % 6 == 5) ? 30 : 0, 3);
    end

    // Send two groups of eight with eight writes in a row to one bank
    for (int group = 0; group < 2; group++) begin
      plans.delete();
      for (int s = 0; s < 8; s++) begin
        plan = make_plan(fresh_tag());
        plan.strided(1, group);
        plans.push_back(plan);
      end
      queue_plans(plans, 1);
    end
    wait_traffic(40 * 400, "pending-hit traffic");

    // Send stripes one at a time, so that each drains with both ports idle.
    // Every other stripe holds its last beat back for the whole window, so
    // that its bound is the bare 23 cycles.
    note("pending_hits: eight stripes one at a time, each within the drain latency bound");
    checked_before = drain_latency_checked;
    for (int s = 0; s < 8; s++) begin
      plan = make_plan(fresh_tag());
      case (s % 3)
        0: plan.strided(1, s % 4);
        1: plan.strided(16, s % 4);
        default: plan.member_ahead(s % 4, 1 + s % 4);
      endcase
      if (s % 2 == 0) begin
        plan.gap_at = 0;
        plan.gap_cycles = 3 * s;
      end else begin
        plan.gap_at = 63;
        plan.gap_cycles = DRAIN_WINDOW + s;
      end
      queue_plan(plan);
      wait_traffic(600 + DRAIN_WINDOW, "stripe sent alone");
    end
    if (drain_latency_checked - checked_before != 8)
      fail($sformatf("drain latency checked on %0d of 8 stripes sent alone", drain_latency_checked - checked_before));

    burst_then_last_beat(8);
    burst_then_last_beat(0);
    burst_oldest_first();
    burst_age_order();
    burst_full_table();
    burst_refold_full();
    burst_reopened_entry();
    final_checks("end of pending_hits");
  endtask

  task automatic run_seventeenth();
    bit [15:0] tags [17];
    Plan plans [$];
    Plan plan;
    int transfers_before;
    startup();
    cpl_latency_min = 8;
    cpl_latency_max = 40;
    for (int s = 0; s < 17; s++) tags[s] = fresh_tag();
    manual_tags[tags[0]] = 1;

    // Open 16 stripes with four beats of every member
    note("seventeenth: 16 stripes partly sent");
    for (int s = 0; s < 16; s++) begin
      plan = new(tags[s]);
      plan.partial(0, 4);
      plans.push_back(plan);
    end
    queue_plans(plans, 1);
    wait_host_idle(2000, "sixteen partial stripes");
    check_slots("sixteen stripes partly sent", 16);

    // Finish the first stripe and hold its completions
    plan = new(tags[0]);
    plan.partial(4, 16);
    queue_plan(plan);
    wait_host_idle(1000, "rest of the first stripe");
    wait_drained(tags[0], 2000, "first stripe");

    // Offer a 17th stripe, which must wait
    note("seventeenth: a 17th stripe is offered while 16 entries are in use");
    plan = new(tags[16]);
    plan.strided(1, 0);
    queue_plan(plan);
    for (int s = 1; s < 16; s++) begin
      plan = new(tags[s]);
      plan.partial(4, 16);
      queue_plan(plan);
    end
    while (host_current == null) cycles(1);
    transfers_before = host_transfers;
    cycles(400);
    if (host_transfers - transfers_before > 2)
      fail($sformatf("%0d beats taken while the 17th stripe should wait", host_transfers - transfers_before));
    if (host_ready !== 1'b0) fail("host_ready is high while the 17th stripe should wait");
    check_slots("17th stripe waiting");
    check_err("17th stripe waiting");

    // Complete the first stripe, data segments first
    note("seventeenth: first stripe completes");
    for (int m = 0; m < 4; m++) inject_completion(tags[0], 3'(m));
    wait_completions(200, "data completions of the first stripe");
    transfers_before = host_transfers;
    cycles(200);
    if (host_transfers - transfers_before > 0)
      fail($sformatf("%0d beats taken before the parity completion freed the table entry", host_transfers - transfers_before));
    manual_tags.delete(tags[0]);
    inject_completion(tags[0], 3'd4);
    wait_completions(200, "parity completion of the first stripe");
    transfers_before = host_transfers;
    cycles(200);
    if (host_transfers == transfers_before) fail("no beat taken 200 cycles after the first stripe completed");
    wait_traffic(17 * 400, "stripes after the wait");
    final_checks("end of seventeenth");
  endtask

  // Release a stripe in the cycles after its tag error, while the folds of
  // its last beats are still in flight. Fifteen stripes hold the other table
  // entries, so the stripe waiting behind the release takes the released
  // entry as soon as it is free. The APB write starts 0 to RELEASE_SWEEP - 1
  // cycles after the stripe's first beat is offered, so that the release lands
  // at every distance from the abort. A release that lands before the abort is
  // refused and written again.
  localparam int RELEASE_SWEEP = 20;

  task automatic release_race();
    bit [15:0] holders [15];
    bit [15:0] victim;
    bit [15:0] follower;
    bit [31:0] err;
    int landed = 0;
    int errors_before = error_count;
    Plan plan;

    note("tag_errors: release right after a tag error, folds in flight, a stripe waiting for the entry");
    for (int s = 0; s < 15; s++) begin
      holders[s] = fresh_tag();
      queue_beat(holders[s], 0, 0);
    end
    wait_host_idle(200, "stripes holding 15 entries");

    for (int offset = 0; offset < RELEASE_SWEEP; offset++) begin
      victim = fresh_tag();
      follower = fresh_tag();

      // Open the stripe, let beat 0 of member 1 miss, and fold members 2 and 3 into its pending entry
      wait_cmd_idle("release after a tag error");
      queue_beat(victim, 0, 0);
      queue_beat(victim, 1, 0, 8);
      queue_beat(victim, 2, 0);
      queue_beat(victim, 3, 0);
      queue_beat(victim, 2, 2);
      plan = new(follower);
      plan.strided(1, 0);
      queue_plan(plan);
      cycles(offset);
      write_reg(REG_CMD, {victim, 16'h0} | CMD_RELEASE);
      wait_cmd_idle("release after a tag error");

      // A release ahead of the tag error is refused; write it again
      read_reg(REG_ERR, err);
      if (err[ERR_RELEASE_REFUSED]) begin
        clear_err(9'h021);
        release_tag(victim);
      end else begin
        if (landed == 0) note($sformatf("tag_errors: the release lands after the tag error from %0d cycles on", offset));
        landed++;
        model.release_tag(victim);
        clear_err(9'h001);
      end
      wait_host_idle(1000, "stripe after the released entry");
      wait_drained(follower, 1000, "stripe after the released entry");
      wait_completions(400, "completions of the stripe after the released entry");
      cycles(4);
      if (error_count != errors_before) break;
    end
    note($sformatf("tag_errors: %0d of %0d releases landed after the tag error", landed, RELEASE_SWEEP));
    if (landed == 0 || landed == RELEASE_SWEEP)
      fail($sformatf("the release sweep did not cross the tag error (%0d of %0d landed after it)", landed, RELEASE_SWEEP));

    // Finish the stripes that held the table
    for (int s = 0; s < 15; s++) begin
      plan = new(holders[s]);
      for (int b = 1; b < 16; b++) plan.order.push_back(b);
      for (int m = 1; m < 4; m++) begin
        for (int b = 0; b < 16; b++) plan.order.push_back(m * 16 + b);
      end
      queue_plan(plan);
    end
    wait_traffic(15 * 400, "stripes that held the table");
  endtask

  task automatic run_tag_errors();
    bit [15:0] tag_a;
    bit [15:0] tag_b;
    bit [15:0] tag_c;
    bit [15:0] tag_d;
    bit [15:0] tag_e;
    bit [15:0] tag_f;
    bit [15:0] tag_x;
    bit [15:0] sweep [16];
    bit [31:0] data;
    bit slverr;
    Plan plans [$];
    Plan plan;
    int transfers_before;
    startup();
    tag_a = fresh_tag();
    tag_b = fresh_tag();
    tag_c = fresh_tag();
    tag_d = fresh_tag();
    tag_e = fresh_tag();
    tag_x = fresh_tag();
    cpl_latency_min = 8;
    cpl_latency_max = 40;
    write_reg(REG_IRQ_MASK, 32'h0000_0001);

    // Send a beat out of order
    note("tag_errors: beat out of order");
    for (int b = 0; b < 3; b++) queue_beat(tag_a, 0, b);
    queue_beat(tag_a, 0, 4);
    queue_beat(tag_a, 0, 3);
    for (int b = 0; b < 4; b++) queue_beat(tag_a, 1, b);
    wait_host_idle(200, "out-of-order beats");
    check_err("beat out of order");
    check_slots("stripe aborted by a tag error");
    clear_err(9'h001);
    check_err("after clearing TAG_ERROR");

    // Send a beat of an unknown stripe
    note("tag_errors: unknown stripe");
    queue_beat(tag_x, 2, 5);
    wait_host_idle(200, "unknown beat");
    check_err("unknown stripe");
    clear_err(9'h002);

    // Repeat a member after its 16 beats
    note("tag_errors: member repeated");
    for (int b = 0; b < 16; b++) queue_beat(tag_c, 1, b);
    queue_beat(tag_c, 1, 0);
    for (int b = 0; b < 4; b++) queue_beat(tag_c, 0, b);
    wait_host_idle(200, "repeated member");
    check_err("member repeated");
    clear_err(9'h001);

    // Abort over APB and drop later beats
    note("tag_errors: abort over APB");
    plan = new(tag_d);
    plan.partial(0, 8);
    queue_plan(plan);
    wait_host_idle(200, "stripe to abort");
    cycles(20);
    abort_tag(tag_d);
    plan = new(tag_d);
    plan.partial(8, 16);
    queue_plan(plan);
    queue_beat(tag_d, 0, 0);
    wait_host_idle(300, "beats of an aborted stripe");
    check_err("after abort over APB");
    check_slots("after abort over APB");

    // Abort a draining stripe, then make a same-tag beat wait for it
    note("tag_errors: abort of a draining stripe");
    manual_tags[tag_e] = 1;
    drv_budget = 0;
    plan = new(tag_e);
    plan.strided(1, 0);
    queue_plan(plan);
    wait_host_idle(300, "stripe to drain");
    cycles(40);
    drv_budget = 40;
    wait_drive_budget(400, "partial drain");
    abort_tag(tag_e);
    check_err("abort of a draining stripe");
    clear_err(9'h010);
    drv_budget = -1;
    wait_drained(tag_e, 400, "refused abort");
    abort_tag(tag_e);
    release_tag(tag_e);
    check_err("abort of a drained stripe, release of a live one");
    clear_err(9'h010);
    check_err("after clearing ABORT_REFUSED alone");
    clear_err(9'h020);
    plan = new(tag_e);
    plan.strided(2, 1);
    queue_plan(plan);
    while (host_current == null) cycles(1);
    transfers_before = host_transfers;
    cycles(300);
    if (host_transfers - transfers_before > 2)
      fail($sformatf("%0d beats taken while the same-tag stripe should wait", host_transfers - transfers_before));
    manual_tags.delete(tag_e);
    for (int m = 0; m < 5; m++) inject_completion(tag_e, 3'(m));
    wait_completions(200, "completions of the drained stripe");
    wait_host_idle(400, "same-tag stripe after completion");

    // Abort and release unknown tags, and write CMD while busy
    note("tag_errors: commands on unknown tags");
    wait_cmd_idle("busy test");
    write_reg(REG_CMD, {tag_b, 16'h0} | CMD_ABORT);
    apb_access(1'b1, REG_CMD, {tag_b, 16'h0} | CMD_RELEASE, data, slverr);
    if (!slverr) fail("CMD write while CMD_BUSY is high was not refused with pslverr");
    wait_cmd_idle("busy test");
    model.abort(tag_b);
    check_err("abort of an unknown tag, release refused while busy");
    clear_err(9'h010);
    write_reg(REG_CMD, {tag_b, 16'h0} | CMD_RELEASE);
    read_reg(REG_STATUS, data);
    if (!data[STATUS_CMD_BUSY]) fail("STATUS.CMD_BUSY low right after a CMD write");
    wait_cmd_idle("release of an unknown tag");
    model.release_tag(tag_b);
    check_err("release of an unknown tag");

    // Write ERR while a command crosses, and CMD while an ERR write crosses
    wait_cmd_idle("ERR write while busy");
    write_reg(REG_CMD, CMD_RESUME);
    apb_access(1'b1, REG_ERR, 32'h026, data, slverr);
    if (!slverr) fail("ERR write while CMD_BUSY is high was not refused with pslverr");
    wait_cmd_idle("ERR write while busy");
    check_err("ERR write refused while busy");
    write_reg(REG_ERR, 32'h020);
    apb_access(1'b1, REG_CMD, {tag_b, 16'h0} | CMD_ABORT, data, slverr);
    if (!slverr) fail("CMD write while an ERR write crosses was not refused with pslverr");
    wait_cmd_idle("CMD write while an ERR write crosses");
    model.err_expect &= ~9'h020;
    check_err("CMD write refused while an ERR write crosses");

    // Follow CMD writes at once by refused writes, at five phases of the core clock
    note("tag_errors: CMD writes followed by refused writes");
    for (int k = 0; k < 5; k++) begin
      wait_cmd_idle("CMD write pair");
      apb_cycles(k);
      write_pair(REG_CMD, {tag_b, 16'h0} | CMD_ABORT, REG_CMD, {tag_b, 16'h0} | CMD_RELEASE);
      wait_cmd_idle("CMD write pair");
      model.abort(tag_b);
    end
    check_err("aborts of an unknown tag, each followed by a refused release");
    clear_err(9'h010);

    // Abort and release in one write, abort twice, and complete an aborted stripe
    note("tag_errors: ABORT with RELEASE, a second abort, a completion of an aborted stripe");
    tag_f = fresh_tag();
    plan = new(tag_f);
    plan.partial(0, 3);
    queue_plan(plan);
    wait_host_idle(200, "stripe to abort with a release");
    command({tag_f, 16'h0} | CMD_ABORT | CMD_RELEASE, "abort with a release");
    model.abort(tag_f);
    model.err_expect[ERR_RELEASE_REFUSED] = 1;
    check_err("ABORT and RELEASE in one write");
    check_slots("ABORT and RELEASE in one write");
    clear_err(9'h020);
    abort_tag(tag_f);
    check_err("abort of an aborted stripe");
    clear_err(9'h010);
    inject_completion(tag_f, 3'd0);
    wait_completions(100, "completion of an aborted stripe");
    check_err("completion of an aborted stripe");
    clear_err(9'h004);
    release_tag(tag_f);
    check_slots("aborted stripe released");

    // Release the aborted stripes and send them again
    note("tag_errors: release and send again");
    release_tag(tag_a);
    release_tag(tag_c);
    release_tag(tag_d);
    check_err("after releases");
    check_slots("after releases");
    plan = new(tag_a);
    plan.strided(1, 2);
    queue_plan(plan);
    plan = new(tag_c);
    plan.strided(16, 0);
    queue_plan(plan);
    plan = new(tag_d);
    plan.member_ahead(3, 2);
    queue_plan(plan);
    wait_traffic(2000, "stripes sent again");

    // Refuse a release, then abort and release, in every table entry
    note("tag_errors: release, abort and release again with all 16 entries in use");
    for (int s = 0; s < 16; s++) begin
      sweep[s] = fresh_tag();
      plan = new(sweep[s]);
      plan.partial(0, 2 + s % 3);
      plans.push_back(plan);
    end
    queue_plans(plans, 1);
    wait_host_idle(1000, "sixteen partial stripes");
    for (int s = 0; s < 16; s++) release_tag(sweep[s]);
    check_err("release of 16 live stripes");
    check_slots("release of 16 live stripes", 16);
    clear_err(9'h020);
    for (int s = 0; s < 16; s++) abort_tag(sweep[s]);
    for (int s = 0; s < 16; s++) begin
      plan = new(sweep[s]);
      plan.partial(4, 16);
      queue_plan(plan);
    end
    wait_host_idle(2000, "beats of 16 aborted stripes");
    check_err("16 stripes aborted");
    check_slots("16 stripes aborted", 16);
    for (int s = 0; s < 16; s++) release_tag(sweep[s]);
    check_slots("16 stripes released", 0);
    plans.delete();
    for (int s = 0; s < 16; s++) begin
      plan = new(sweep[s]);
      plan.strided(1 + s % 4, s % 4);
      plans.push_back(plan);
    end
    queue_plans(plans, 4);
    wait_traffic(16 * 400, "16 stripes sent again");
    release_race();
    final_checks("end of tag_errors");
  endtask

  task automatic run_drive_stalls();
    int phase = 0;
    int ready_levels [5] = '{90, 50, 20, 0, 100};
    startup();
    cpl_latency_min = 4;
    cpl_latency_max = 100;
    note("drive_stalls: 24 stripes, drv_ready stalls at random, host gaps");
    queue_mixed(24, 20, 3);
    while (!traffic_done() && phase < 200) begin
      drv_ready_percent = ready_levels[rng_drive.below(5)];
      cycles(drv_ready_percent == 0 ? rng_drive.between(20, 600) : rng_drive.between(100, 400));
      phase++;
    end
    drv_ready_percent = 100;
    wait_traffic(24 * 400, "stalled traffic");
    final_checks("end of drive_stalls");
  endtask

  task automatic run_completions();
    bit [15:0] tags [6];
    bit [15:0] many [16];
    bit [15:0] tag_s;
    bit [15:0] tag_r;
    Plan plans [$];
    Plan plan;
    int drained_before;
    longint released_at;
    startup();
    cpl_latency_min = 8;
    cpl_latency_max = 40;

    // Return a completion twice
    note("completions: duplicate");
    tag_s = fresh_tag();
    manual_tags[tag_s] = 1;
    plan = new(tag_s);
    plan.strided(1, 0);
    queue_plan(plan);
    wait_host_idle(300, "stripe for duplicates");
    wait_drained(tag_s, 600, "stripe for duplicates");
    inject_completion(tag_s, 3'd0);
    inject_completion(tag_s, 3'd0);
    wait_completions(100, "duplicate");
    check_err("duplicate completion");
    check_slots("one data segment completed");
    clear_err(9'h004);
    for (int m = 1; m < 4; m++) inject_completion(tag_s, 3'(m));
    wait_completions(100, "data completions");
    check_slots("data segments completed, parity outstanding");
    inject_completion(tag_s, 3'd4);
    wait_completions(100, "parity completion");
    check_err("completions after a duplicate");
    check_slots("completions after a duplicate", 0);
    manual_tags.delete(tag_s);

    // Return completions of an unknown stripe and member
    note("completions: unknown stripe and member");
    inject_completion(fresh_tag(), 3'd2);
    wait_completions(100, "unknown stripe");
    check_err("completion of an unknown stripe");
    clear_err(9'h004);

    // Return completions before the segment has left
    note("completions: early");
    tag_s = fresh_tag();
    manual_tags[tag_s] = 1;
    drv_budget = 0;
    plan = new(tag_s);
    plan.strided(4, 1);
    queue_plan(plan);
    wait_host_idle(300, "stripe for early completions");
    cycles(100);
    inject_completion(tag_s, 3'd0);
    inject_completion(tag_s, 3'd6);
    wait_completions(100, "completion before the drain");
    drv_budget = 24;
    wait_drive_budget(300, "first segment and a half");
    inject_completion(tag_s, 3'd1);
    inject_completion(tag_s, 3'd0);
    wait_completions(100, "completions during the drain");
    drv_budget = 40;
    wait_drive_budget(300, "data segments");
    inject_completion(tag_s, 3'd4);
    wait_completions(100, "parity completion before the parity");
    check_err("early completions");
    clear_err(9'h004);
    drv_budget = -1;
    wait_drained(tag_s, 300, "stripe with early completions");
    for (int m = 1; m < 5; m++) inject_completion(tag_s, 3'(m));
    wait_completions(100, "completions after the drain");
    manual_tags.delete(tag_s);
    check_err("completions after early ones");
    check_slots("completions after early ones", 0);

    // Repeat a completion after its tag is reused
    note("completions: duplicate against a reused tag");
    tag_r = fresh_tag();
    plan = new(tag_r);
    plan.strided(1, 3);
    queue_plan(plan);
    wait_traffic(1000, "stripe before reuse");
    drv_budget = 0;
    plan = new(tag_r);
    plan.strided(1, 0);
    queue_plan(plan);
    wait_host_idle(300, "reused tag");
    cycles(60);
    inject_completion(tag_r, 3'd0);
    wait_completions(100, "duplicate against a reused tag");
    check_err("duplicate against a reused tag");
    clear_err(9'h004);
    drv_budget = -1;
    wait_traffic(1000, "reused tag");
    check_err("completions of the reused tag");

    // Return one completion early for each of 16 stripes, then every completion twice
    note("completions: 16 stripes with early and repeated completions");
    drv_budget = 0;
    plans.delete();
    for (int s = 0; s < 16; s++) begin
      many[s] = fresh_tag();
      plan = new(many[s]);
      plan.strided(2, s % 4);
      plans.push_back(plan);
    end
    queue_plans(plans, 2);
    wait_host_idle(3000, "16 stripes for early completions");
    cycles(100);
    for (int s = 0; s < 16; s++) inject_completion(many[s], 3'(s % 5));
    wait_completions(200, "early completions of 16 stripes");
    check_err("early completions of 16 stripes");
    clear_err(9'h004);
    drv_budget = -1;
    wait_traffic(16 * 300, "16 stripes after early completions");
    check_err("completions after early ones");
    plans.delete();
    for (int s = 0; s < 16; s++) begin
      plan = make_plan(fresh_tag());
      plan.strided(4, s % 4);
      plans.push_back(plan);
    end
    cpl_twice = 1'b1;
    queue_plans(plans, 4);
    wait_traffic(16 * 300, "16 stripes with repeated completions");
    cpl_twice = 1'b0;
    check_err("every completion returned twice");
    check_slots("every completion returned twice", 0);
    clear_err(9'h004);

    // Return completions across a core reset
    note("completions: core reset with completions outstanding");
    cpl_latency_min = 300;
    cpl_latency_max = 400;
    for (int s = 0; s < 6; s++) begin
      tags[s] = fresh_tag();
      plan = new(tags[s]);
      plan.strided(1 + s, s % 4);
      queue_plan(plan);
    end
    drained_before = model.drain_list.size();
    for (int waited = 0; model.drain_list.size() < drained_before + 3 || monitor_stripe == null; waited++) begin
      if (waited > 3000) begin
        fail($sformatf("stripes before the core reset not drained: %s", state_text()));
        break;
      end
      cycles(1);
    end
    cycles(7);
    #(period_ns * 0.3);
    assert_core_reset();
    note($sformatf("completions: core reset with %0d completions outstanding", cpl_queue.size()));
    if (cpl_queue.size() == 0) fail("no completion outstanding at the core reset");
    cycles(30);
    inject_completion(tags[0], 3'd0);
    #(period_ns * 0.45);
    core_rst_n = 1'b1;
    released_at = cycle;
    cycles(12);
    if (cpl_arm || cpl_after > released_at + 8)
      fail("completion offered across the core reset not taken within 8 cycles after the reset ended");
    wait_completions(600, "stale completions");
    check_err("stale completions while halted");
    expect_status_bit(STATUS_HALTED, 1'b1, "after core reset");
    resume("after stale completions");
    inject_completion(tags[1], 3'd0);
    wait_completions(100, "completion after RESUME");
    check_err("completion of a cleared stripe after RESUME");
    clear_err(9'h00C);

    // Send the same tags again
    note("completions: same tags after the reset");
    cpl_latency_min = 8;
    cpl_latency_max = 40;
    for (int s = 0; s < 6; s++) begin
      plan = new(tags[s]);
      plan.strided(1, s % 4);
      queue_plan(plan);
    end
    wait_traffic(6 * 400, "stripes after the reset");
    final_checks("end of completions");
  endtask

  task automatic run_core_reset();
    bit [31:0] data;
    bit slverr;
    bit [15:0] reused;
    int transfers_before;
    longint released_at;
    startup();
    cpl_latency_min = 20;
    cpl_latency_max = 100;
    drv_ready_percent = 80;
    write_reg(REG_CTRL, 32'h1);
    write_reg(REG_IRQ_MASK, 32'h0001_000C);

    // Reset the core in mid-traffic
    note("core_reset: 16 stripes, core reset after 3 have drained");
    queue_mixed(16);
    for (int waited = 0; model.drain_list.size() < 3 || host_idle(); waited++) begin
      if (waited > 3000) begin
        fail($sformatf("traffic before the core reset did not reach 3 stripes drained: %s", state_text()));
        break;
      end
      cycles(1);
    end
    reused = mixed_tags[0];
    cycles(3);
    #(period_ns * 0.3);
    assert_core_reset();
    note("core_reset: core_rst_n asserted");

    // Offer a beat and a completion across the reset
    queue_beat(reused, 0, 0);
    inject_completion(reused, 3'd1);
    transfers_before = host_transfers;

    // Write a command and read the configuration during reset
    write_reg(REG_CMD, CMD_RESUME);
    read_reg(REG_CTRL, data);
    if (data[0] !== 1'b1) fail($sformatf("CTRL reads 0x%08h during core reset, expected 0x1", data));
    read_reg(REG_IRQ_MASK, data);
    if ((data & 32'h0001_01FF) != 32'h0001_000C)
      fail($sformatf("IRQ_MASK reads 0x%08h during core reset, expected 0x0001000C", data));
    read_reg(REG_ID, data);
    if (data != ID_VALUE) fail($sformatf("ID reads 0x%08h during core reset", data));
    cycles(40);

    // Release mid-cycle and read STATUS in the next APB cycle
    #(period_ns * 0.6);
    core_rst_n = 1'b1;
    released_at = cycle;
    note("core_reset: core_rst_n released");
    apb_access(1'b0, REG_STATUS, 32'h0, data, slverr);
    if (slverr) fail("STATUS read right after core reset answered with pslverr");
    wait_cmd_idle("command written during core reset");
    if (cpl_arm || cpl_after > released_at + 8)
      fail("completion offered across the core reset not taken within 8 cycles after the reset ended");
    wait_completions(400, "completions across the reset");
    cycles(200);
    if (host_transfers != transfers_before) fail("host beat taken after core reset before RESUME");
    settle();
    expect_status_bit(STATUS_HALTED, 1'b1, "after core reset and a dropped RESUME");
    check_err("after core reset");
    check_slots("after core reset", 0);
    read_reg(REG_CTRL, data);
    if (data[0] !== 1'b1) fail($sformatf("CTRL reads 0x%08h after core reset, expected 0x1", data));
    clear_err(9'h008);
    check_err("after clearing STALE_CPL");
    write_reg(REG_CTRL, 32'h0);

    // Resume and run clean traffic with the same tags
    note("core_reset: RESUME and traffic again");
    resume("after core reset");
    cycles(100);
    if (host_transfers == transfers_before) fail("waiting host beat not taken 100 cycles after RESUME");
    for (int b = 1; b < 16; b++) queue_beat(reused, 0, b);
    for (int m = 1; m < 4; m++) begin
      for (int b = 0; b < 16; b++) queue_beat(reused, m, b);
    end
    queue_mixed(8);
    wait_traffic(10 * 400, "traffic after core reset");
    drv_ready_percent = 100;
    final_checks("end of core_reset");
  endtask

  // Core resets of an idle block at spread phases of both clocks, with STATUS
  // read back to back during each reset and eight times after it. The block
  // holds no segment, so every read must show 64 free slots, no open stripe
  // and no memory test; HALTED may keep its value from before the reset until
  // the mirror refreshes, and reads 1 after that.
  task automatic idle_core_resets(int rounds);
    bit [31:0] status;
    bit slverr;
    int bad_reads = 0;
    int reads = 0;
    realtime hold_until;
    check_slots("before the idle core resets", 0);
    for (int round = 0; round < rounds; round++) begin
      apb_cycles(rng_drive.between(0, 3));
      #(rng_drive.below(2000) / 100.0);
      assert_core_reset();
      // One round in eight is a pulse shorter than a core cycle
      if (round % 8 == 7) begin
        #(0.5 + rng_drive.below(700) / 100.0);
      end else begin
        hold_until = $realtime + 20.0 * rng_drive.between(4, 34);
        while ($realtime < hold_until) begin
          apb_access(1'b0, REG_STATUS, 32'h0, status, slverr);
          reads++;
          if (slverr || status[22:16] != SEGMENT_SLOTS || status[12:8] != 0 || status[4:1] != 0) begin
            bad_reads++;
            note($sformatf("resets: idle core reset %0d: STATUS 0x%08h during the reset", round, status));
          end
        end
        #(rng_drive.below(2000) / 100.0);
      end
      core_rst_n = 1'b1;
      for (int i = 0; i < 8; i++) begin
        apb_access(1'b0, REG_STATUS, 32'h0, status, slverr);
        reads++;
        if (slverr || status[22:16] != SEGMENT_SLOTS || status[12:8] != 0 || status[4:1] != 0) begin
          bad_reads++;
          note($sformatf("resets: idle core reset %0d: STATUS 0x%08h in read %0d after the reset", round, status, i));
        end
      end
      settle();
      expect_status_bit(STATUS_HALTED, 1'b1, $sformatf("after idle core reset %0d", round));
      check_slots($sformatf("after idle core reset %0d", round), 0);
      resume($sformatf("after idle core reset %0d", round));
    end
    if (bad_reads != 0)
      fail($sformatf("resets: %0d of %0d STATUS reads during or just after an idle core reset did not show 64 free slots, no open stripe and no memory test",
                     bad_reads, reads));
    note($sformatf("resets: %0d idle core resets, %0d STATUS reads during or just after them, %0d wrong", rounds, reads, bad_reads));
  endtask

  task automatic run_resets();
    bit [31:0] data;
    startup();
    cpl_latency_min = 8;
    cpl_latency_max = 120;
    for (int round = 0; round < 4; round++) begin
      note($sformatf("resets: round %0d", round));
      queue_mixed(rng_host.between(6, 11), 10, 2);
      drv_ready_percent = (round % 2 == 1) ? 60 : 100;
      cycles(rng_drive.between(150, 700));

      // Reset the APB domain alone in one round
      if (round == 2) begin
        note("resets: apb_presetn pulse");
        #3.1;
        apb_presetn = 1'b0;
        irq_mask_value = 0;
        apb_cycles(rng_drive.between(1, 6));
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
        apb_cycles(4);
        read_reg(REG_ID, data);
        if (data != ID_VALUE) fail($sformatf("ID reads 0x%08h after APB reset", data));
        cycles(rng_drive.between(20, 200));
      end

      // Reset the core domain for 1 to 30 cycles
      #(period_ns * (0.05 + 0.4 * rng_drive.below(100) / 100.0));
      assert_core_reset();
      note("resets: core_rst_n pulse");
      cycles(rng_drive.between(1, 30));
      #(period_ns * 0.3);
      core_rst_n = 1'b1;
      cycles(8);
      if (host_ready !== 1'b0) fail("host_ready high after core reset before RESUME");
      wait_completions(1000, "completions after core reset");
      check_err($sformatf("after core reset in round %0d", round));
      check_slots($sformatf("after core reset in round %0d", round), 0);
      expect_status_bit(STATUS_HALTED, 1'b1, "after core reset");
      if (model.err_expect != 0) clear_err(model.err_expect);
      resume("after core reset");
    end
    drv_ready_percent = 100;
    queue_mixed(6);
    wait_traffic(6 * 400, "traffic after the resets");
    idle_core_resets(40);
    final_checks("end of resets");
  endtask

  task automatic run_apb_reset();
    bit [31:0] data;
    bit slverr;
    startup();
    cpl_latency_min = 8;
    cpl_latency_max = 60;

    // Check the register map
    note("apb_reset: register map");
    apb_access(1'b0, 12'h020, 32'h0, data, slverr);
    if (!slverr || data != 0) fail($sformatf("unmapped read at 0x020: data 0x%08h pslverr %b", data, slverr));
    apb_access(1'b0, 12'hFFC, 32'h0, data, slverr);
    if (!slverr || data != 0) fail($sformatf("unmapped read at 0xFFC: data 0x%08h pslverr %b", data, slverr));
    read_reg(REG_CMD, data);
    if (data != 0) fail($sformatf("CMD reads 0x%08h", data));
    write_reg(REG_IRQ_MASK, 32'hFFFF_FFFF);
    read_reg(REG_IRQ_MASK, data);
    if ((data & 32'h0001_01FF) != 32'h0001_01FF) fail($sformatf("IRQ_MASK reads 0x%08h after writing ones", data));
    write_reg(REG_IRQ_MASK, 32'h0000_0002);
    write_reg(REG_CTRL, 32'h1);
    read_reg(REG_CTRL, data);
    if (data[0] !== 1'b1) fail($sformatf("CTRL reads 0x%08h, expected 0x1", data));
    write_reg(REG_CTRL, 32'h0);
    read_reg(REG_CTRL, data);
    if (data[0] !== 1'b0) fail($sformatf("CTRL reads 0x%08h, expected 0x0", data));
    write_reg(REG_CTRL, 32'h1);

    // Send traffic with an unknown beat
    note("apb_reset: 16 stripes with an unknown beat");
    queue_mixed(5);
    queue_beat(fresh_tag(), 3, 9);
    queue_mixed(11);
    while (!model.err_expect[ERR_UNKNOWN_BEAT]) cycles(1);
    check_err("unknown beat in traffic");

    // Reset the APB domain with a command still crossing
    note("apb_reset: apb_presetn asserted in mid-traffic");
    write_reg(REG_CMD, {fresh_tag(), 16'h0} | CMD_ABORT);
    #7.3;
    apb_presetn = 1'b0;
    irq_mask_value = 0;
    apb_cycles(6);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_access(1'b0, REG_ID, 32'h0, data, slverr, 1'b1);
    if (slverr || data != ID_VALUE) fail($sformatf("ID read in the first cycle after APB reset: 0x%08h pslverr %b", data, slverr));
    read_reg(REG_CTRL, data);
    if (data != 0) fail($sformatf("CTRL reads 0x%08h after APB reset", data));
    read_reg(REG_IRQ_MASK, data);
    if (data != 0) fail($sformatf("IRQ_MASK reads 0x%08h after APB reset", data));
    read_reg(REG_STATUS, data);
    if (data[STATUS_CMD_BUSY]) fail("STATUS.CMD_BUSY high after APB reset");

    // Check that core flags survive. The crossing abort may or may not have been taken.
    check_err("after APB reset", 9'h010);
    release_tag(fresh_tag());
    check_err("release after APB reset", 9'h010);
    clear_err(9'h032);
    wait_traffic(16 * 400, "traffic across APB reset");
    final_checks("end of apb_reset");
  endtask

  // The test takes about 5,200 cycles, and a run outside 4,900 to 5,500
  // cycles means that part of the March sequence was skipped or repeated.
  task automatic wait_mbist_done(longint started, string what);
    while (mbist_done !== 1'b1 && cycle - started < 9000) cycles(1);
    if (mbist_done !== 1'b1) begin
      fail($sformatf("%s: mbist_done not high after 9000 cycles", what));
      return;
    end
    note($sformatf("%s: mbist_done %0d cycles after the start", what, cycle - started));
    if (cycle - started < 4900 || cycle - started > 5500)
      fail($sformatf("%s took %0d cycles, expected about 5,200", what, cycle - started));
  endtask

  task automatic run_mbist_pass();
    bit [31:0] data;
    longint started;
    int transfers_before;
    bit [15:0] tag_open;
    Plan plan;
    tag_open = fresh_tag();

    // Start with a stripe open
    note("mbist: start refused while a stripe is open");
    plan = new(tag_open);
    plan.partial(0, 4);
    queue_plan(plan);
    wait_host_idle(200, "open stripe");
    command(CMD_MBIST_START, "MBIST start with a stripe open");
    model.err_expect[ERR_MBIST_REFUSED] = 1;
    check_err("MBIST start over APB with a stripe open");
    expect_status_bit(STATUS_MBIST_BUSY, 1'b0, "refused MBIST");
    if (mbist_done !== 1'b0) fail("mbist_done high after a refused start");
    clear_err(9'h040);
    @(negedge core_clk) mbist_start = 1'b1;
    cycles(4);
    mbist_start = 1'b0;
    model.err_expect[ERR_MBIST_REFUSED] = 1;
    check_err("MBIST start pin with a stripe open");
    if (mbist_done !== 1'b0) fail("mbist_done high after a refused start from the pin");
    expect_status_bit(STATUS_MBIST_BUSY, 1'b0, "refused MBIST from the pin");
    clear_err(9'h040);
    plan = new(tag_open);
    plan.partial(4, 16);
    queue_plan(plan);
    queue_mixed(3);
    wait_traffic(2000, "traffic before MBIST");

    // Run from the pin with a host beat waiting
    note("mbist: run from mbist_start");
    @(negedge core_clk) mbist_start = 1'b1;
    started = cycle;
    cycles(3);
    mbist_start = 1'b0;
    queue_beat(fresh_tag(), 0, 0);
    transfers_before = host_transfers;
    settle();
    expect_status_bit(STATUS_MBIST_BUSY, 1'b1, "MBIST running");

    // Start again while the test runs, which must not restart it
    cycles(1000);
    command(CMD_MBIST_START, "MBIST start while the test runs");
    wait_mbist_done(started, "MBIST");
    if (mbist_fail !== 1'b0) fail("mbist_fail high with no fault injected");
    cycles(300);
    if (mbist_done !== 1'b1) fail("mbist_done fell before a core reset");
    if (host_transfers != transfers_before) fail("host beat taken during or after MBIST");
    settle();
    expect_status_bit(STATUS_MBIST_DONE, 1'b1, "after MBIST");
    expect_status_bit(STATUS_MBIST_FAIL, 1'b0, "after MBIST");
    expect_status_bit(STATUS_MBIST_BUSY, 1'b0, "after MBIST");
    read_reg(REG_MBIST_RESULT, data);
    if (data != 0) fail($sformatf("MBIST_RESULT reads 0x%08h, expected 0", data));
    check_err("after MBIST");
  endtask

  task automatic core_reset_pulse(string where);
    #(period_ns * 0.3);
    assert_core_reset();
    cycles(2);
    if (mbist_done !== 1'b0) fail($sformatf("mbist_done high during core reset (%s)", where));
    cycles(10);
    #(period_ns * 0.4);
    core_rst_n = 1'b1;
    cycles(8);
    settle();
    expect_status_bit(STATUS_HALTED, 1'b1, where);
    resume(where);
  endtask

  task automatic run_mbist();
    bit [31:0] data;
    longint started;
    startup();
    cpl_latency_min = 8;
    cpl_latency_max = 40;
    write_reg(REG_IRQ_MASK, 32'h0001_0040);
    run_mbist_pass();

    // Start again with a fault injected in data bank 0 of every slice
    note("mbist: run again with CTRL.MBIST_INJECT");
    write_reg(REG_CTRL, 32'h1);
    wait_cmd_idle("MBIST start with injection");
    write_reg(REG_CMD, CMD_MBIST_START);
    started = cycle;
    wait_cmd_idle("MBIST start with injection");
    if (mbist_done !== 1'b0) fail("mbist_done still high after a new start");
    wait_mbist_done(started, "MBIST with injection");
    if (mbist_fail !== 1'b1) fail("mbist_fail low with a fault injected");
    settle();
    expect_status_bit(STATUS_MBIST_FAIL, 1'b1, "after MBIST with injection");
    read_reg(REG_MBIST_RESULT, data);
    if (data != 32'h0000_1111)
      fail($sformatf("MBIST_RESULT reads 0x%08h with injection, expected 0x00001111", data));
    check_err("after MBIST with injection");

    // Send traffic after a core reset
    write_reg(REG_CTRL, 32'h0);
    core_reset_pulse("after MBIST with injection");
    expect_status_bit(STATUS_MBIST_DONE, 1'b0, "after core reset");
    expect_status_bit(STATUS_MBIST_FAIL, 1'b0, "after core reset");
    read_reg(REG_MBIST_RESULT, data);
    if (data != 0) fail($sformatf("MBIST_RESULT reads 0x%08h after a core reset, expected 0", data));
    note("mbist: traffic after MBIST and core reset");
    queue_mixed(6);
    wait_traffic(6 * 400, "traffic after MBIST");
    final_checks("end of mbist");
  endtask

  task automatic shift_cycles(int count);
    repeat (count) @(negedge shift_clk_top);
  endtask

  // Offer one completion by hand while the core clock is stopped
  task automatic test_mode_completion(bit [15:0] tag, bit [2:0] member);
    int waited = 0;
    @(negedge shift_clk_top);
    cpl_valid = 1'b1;
    cpl_stripe = tag;
    cpl_member = member;
    @(posedge shift_clk_top);
    while (cpl_ready !== 1'b1 && waited < 20) begin
      waited++;
      @(posedge shift_clk_top);
    end
    if (cpl_ready !== 1'b1) fail("completion not taken in test mode");
    else void'(model.completion(tag, member));
    @(negedge shift_clk_top);
    cpl_valid = 1'b0;
  endtask

  // Offer one host beat by hand while the core clock is stopped
  task automatic test_mode_beat(bit [15:0] tag, bit [1:0] member, bit [3:0] beat);
    int waited = 0;
    HostBeat offered = new(tag, member, beat, rng_host.beat_data(), 0);
    @(negedge shift_clk_top);
    host_valid = 1'b1;
    host_stripe = tag;
    host_member = member;
    host_beat = beat;
    host_data = offered.data;
    @(posedge shift_clk_top);
    while (host_ready !== 1'b1 && waited < 40) begin
      waited++;
      @(posedge shift_clk_top);
    end
    if (host_ready !== 1'b1) fail("host beat not taken in test mode 40 cycles after RESUME");
    else model.host_accept(offered, cycle);
    @(negedge shift_clk_top);
    host_valid = 1'b0;
  endtask

  // Hold core_clk, and with it the top's shift clock, low while the four
  // slice clocks pulse together. Start off the generator's half-period ticks
  // so that no edge of the two meets.
  task automatic pulse_slices_alone(int count);
    @(negedge core_clk);
    core_clock_on = 1'b0;
    #(period_ns / 4.0);
    repeat (count) begin
      shift_clk_s0 = 1'b1;
      shift_clk_s1 = 1'b1;
      shift_clk_s2 = 1'b1;
      shift_clk_s3 = 1'b1;
      #(period_ns / 2.0);
      shift_clk_s0 = 1'b0;
      shift_clk_s1 = 1'b0;
      shift_clk_s2 = 1'b0;
      shift_clk_s3 = 1'b0;
      #(period_ns / 2.0);
    end
    core_clock_on = 1'b1;
  endtask

  // Reset the core domain in test mode, where the reset is not synchronized,
  // drop what the bench still holds for it and resume
  task automatic test_mode_core_reset(string where);
    @(negedge core_clk);
    assert_core_reset();
    cpl_queue.delete();
    cpl_current = null;
    cpl_valid = 1'b0;
    drive_checks_on = 1'b1;
    cycles(4);
    core_rst_n = 1'b1;
    cycles(8);
    resume(where);
  endtask

  // While a stripe drains, send twelve writes to one data bank (beat 0 of two
  // members of six new stripes) and clock the slices alone after six of
  // them. Each slice then takes the write and the data read held in its
  // spine register at every pulse, and where both name the bank its write
  // queue fills. All four slices report the same overflow, so
  // ERR.SLICE_OVERFLOW must be set and ERR.LOCKSTEP must stay clear.
  task automatic overflow_round(int bank);
    Stripe drain;
    bit [15:0] tags [6];
    bit [31:0] err;
    int run_start;
    int waited = 0;
    test_mode_core_reset($sformatf("RESUME before the bank %0d round", bank));
    start_drain(fresh_tag(), drain);
    if (drain == null) return;
    for (int s = 0; s < 6; s++) tags[s] = fresh_tag();
    run_start = host_transfers;
    for (int m = bank; m < 4; m += 2) begin
      for (int s = 0; s < 6; s++) queue_beat(tags[s], m, 0);
    end
    while (host_transfers - run_start < 4) begin
      if (waited >= 100) begin
        fail($sformatf("writes to data bank %0d not taken: %s", bank, state_text()));
        return;
      end
      cycles(1);
      waited++;
    end

    // Clock the slices alone; the drive port is not judged until the next reset
    drive_checks_on = 1'b0;
    repeat (6) pulse_slices_alone(20);
    cycles(40);
    settle();
    read_reg(REG_ERR, err);
    note($sformatf("test_mode: ERR %s after the slices were clocked alone on writes to bank %0d", err_names(err[8:0]), bank));
    if (!err[ERR_SLICE_OVERFLOW]) fail($sformatf("ERR.SLICE_OVERFLOW clear after the slices took writes to bank %0d alone", bank));
    if (err[ERR_LOCKSTEP]) fail($sformatf("ERR.LOCKSTEP set although the four slices were clocked alike (bank %0d)", bank));
  endtask

  // In test mode every shift clock follows core_clk, so the block runs as in
  // functional mode, with the reset synchronizers bypassed. One round fills
  // a write queue of each data bank.
  task automatic slices_apart();
    note("test_mode: shift clocks follow core_clk, slice clocks pulsed alone");
    shift_clocks_on = 1'b0;
    #40;
    apb_presetn = 1'b0;
    irq_mask_value = 0;
    shift_follows_core = 1'b1;
    core_clock_on = 1'b1;
    cycles(2);
    apb_presetn = 1'b1;
    for (int bank = 0; bank < 2; bank++) overflow_round(bank);

    // Stop the clocks low and clear the core domain
    @(negedge core_clk);
    assert_core_reset();
    core_clock_on = 1'b0;
    shift_follows_core = 1'b0;
    cpl_queue.delete();
    cpl_current = null;
    cpl_valid = 1'b0;
    drive_checks_on = 1'b1;
  endtask

  task automatic run_test_mode();
    bit [31:0] data;
    bit slverr;
    bit [15:0] tag_bad;
    bit [15:0] tag_x;
    bit [15:0] tag_y;
    startup();
    cpl_latency_min = 8;
    cpl_latency_max = 40;
    tag_bad = fresh_tag();
    tag_x = fresh_tag();
    tag_y = fresh_tag();

    // Leave a tag error and ERR_INFO behind
    note("test_mode: traffic and a tag error before test mode");
    queue_beat(tag_bad, 1, 0);
    queue_beat(tag_bad, 1, 2);
    queue_mixed(3);
    wait_host_idle(2000, "traffic before test mode");
    wait_traffic(3 * 400, "traffic before test mode");
    check_err("tag error before test mode");

    // Stop the functional clocks, enter test mode and reset both domains
    note("test_mode: core_clk and apb_pclk stopped, test_mode high, both resets asserted");
    core_clock_on = 1'b0;
    apb_clock_on = 1'b0;
    #40;
    assert_core_reset();
    apb_presetn = 1'b0;
    irq_mask_value = 0;
    test_mode = 1'b1;
    apb_on_shift = 1'b1;
    shift_clocks_on = 1'b1;
    shift_cycles(4);
    if (host_ready !== 1'b0) fail("host_ready is not low during core reset in test mode");
    if (cpl_ready !== 1'b0) fail("cpl_ready is not low during core reset in test mode");
    if (drv_valid !== 1'b0) fail("drv_valid is not low during core reset in test mode");
    if (apb_pready !== 1'b0) fail("apb_pready is not low during APB reset in test mode");
    if (irq !== 1'b0) fail("irq is not low during APB reset in test mode");

    // Release both resets and access APB in the first cycle. The reset
    // synchronizers are bypassed, so no wait state is allowed.
    note("test_mode: resets released, ID read in the first shift cycle");
    apb_presetn = 1'b1;
    core_rst_n = 1'b1;
    apb_access(1'b0, REG_ID, 32'h0, data, slverr, 1'b1);
    if (slverr || data != ID_VALUE)
      fail($sformatf("ID read in the first cycle after reset in test mode: 0x%08h pslverr %b", data, slverr));

    // The core domain also leaves reset at once, so cpl_ready is high by the
    // second shift edge, where a synchronizer would hold it low for a third
    if (cpl_ready !== 1'b1) fail("cpl_ready low two shift edges after the core reset ended in test mode");

    // Read core status through the mirror, which crosses on shift_clk_top alone
    settle();
    expect_status_bit(STATUS_HALTED, 1'b1, "after core reset in test mode");
    expect_status_bit(STATUS_CMD_BUSY, 1'b0, "after core reset in test mode");
    read_reg(REG_ERR_INFO, data);
    if (data != 0) fail($sformatf("ERR_INFO reads 0x%08h after a core reset, expected 0", data));
    check_err("after core reset in test mode");
    check_slots("after core reset in test mode", 0);

    // Follow a CMD write at once by a refused write, which must not replace it
    note("test_mode: CMD write followed by a refused write with no idle cycle");
    write_pair(REG_CMD, {tag_x, 16'h0} | CMD_ABORT, REG_CMD, {tag_y, 16'h0} | CMD_RELEASE);
    wait_cmd_idle("CMD write and a refused write in test mode");
    model.abort(tag_x);
    check_err("abort of an unknown tag in test mode");
    write_pair(REG_CMD, {tag_y, 16'h0} | CMD_RELEASE, REG_ERR, 32'h0000_0010);
    wait_cmd_idle("CMD write and a refused ERR write in test mode");
    model.release_tag(tag_y);
    check_err("release of an unknown tag in test mode");
    clear_err(9'h030);

    // Resume, then take a completion and a beat of unknown stripes
    note("test_mode: RESUME, an unknown completion and an unknown beat");
    write_reg(REG_IRQ_MASK, 32'h0000_0006);
    resume("RESUME in test mode");
    settle();
    expect_status_bit(STATUS_HALTED, 1'b0, "after RESUME in test mode");
    test_mode_completion(tag_x, 3'd1);
    test_mode_beat(tag_y, 2'd3, 4'd7);
    check_err("unknown completion and beat in test mode");
    clear_err(9'h006);
    check_err("errors cleared in test mode");
    slices_apart();

    // Leave test mode through a reset of both domains
    note("test_mode: test_mode low, functional clocks restarted");
    shift_clocks_on = 1'b0;
    #40;
    apb_on_shift = 1'b0;
    assert_core_reset();
    apb_presetn = 1'b0;
    test_mode = 1'b0;
    core_clock_on = 1'b1;
    apb_clock_on = 1'b1;
    startup();
    queue_mixed(4);
    wait_traffic(4 * 400, "traffic after test mode");
    final_checks("end of test_mode");
  endtask

  // Run selection and watchdog

  function automatic real watchdog_us(string name);
    case (name)
      "mbist": return 400.0;
      "interleave16": return 300.0;
      default: return 200.0;
    endcase
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    rng_host = new(longint'(seed) * 3 + 1);
    rng_drive = new(longint'(seed) * 3 + 2);
    rng_cpl = new(longint'(seed) * 3 + 3);

    // Stop a clock only in its low phase
    fork
      forever begin
        #(period_ns / 2.0);
        if (core_clock_on || core_clk) begin
          core_clk = ~core_clk;
          if (shift_follows_core) begin
            shift_clk_top = core_clk;
            shift_clk_s0 = core_clk;
            shift_clk_s1 = core_clk;
            shift_clk_s2 = core_clk;
            shift_clk_s3 = core_clk;
          end
        end
      end
      begin
        #3.7;
        forever begin
          #10.0;
          if (apb_clock_on || apb_pclk) apb_pclk = ~apb_pclk;
        end
      end
      forever begin
        #10.0;
        if (shift_clocks_on || shift_clk_top) begin
          shift_clk_top = ~shift_clk_top;
          shift_clk_s0 = shift_clk_top;
          shift_clk_s1 = shift_clk_top;
          shift_clk_s2 = shift_clk_top;
          shift_clk_s3 = shift_clk_top;
        end
      end
      begin
        #(watchdog_us(test_name) * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us: %s", test_name, watchdog_us(test_name), state_text()));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "interleave16": run_interleave16();
      "serial_members": run_serial_members();
      "interleave_groups": run_interleave_groups();
      "bank_runs": run_bank_runs();
      "pending_hits": run_pending_hits();
      "seventeenth": run_seventeenth();
      "tag_errors": run_tag_errors();
      "drive_stalls": run_drive_stalls();
      "completions": run_completions();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "mbist": run_mbist();
      "resets": run_resets();
      "test_mode": run_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
