// Slice testbench

`timescale 1ns/1ps

`include "sba_defs.vh"

module sba_slice_tb;

  localparam int ENTRIES = `SBA_INFLIGHT_ENTRIES;
  localparam int QUEUE_DEPTH = `SBA_WRITE_QUEUE;

  string test_name;
  int seed;
  real period_ns;
  int unsigned error_count = 0;
  longint cycle = 0;

  // Slice ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [`SBA_SCAN_CHAINS_SLICE-1:0] scan_in = '0;
  wire [`SBA_SCAN_CHAINS_SLICE-1:0] scan_out;
  logic wr_valid = 1'b0;
  logic wr_bank = 1'b0;
  logic [8:0] wr_addr = '0;
  logic [7:0] wr_paddr = '0;
  logic wr_first = 1'b0;
  logic [63:0] wr_lane = '0;
  logic rd_valid = 1'b0;
  logic rd_parity = 1'b0;
  logic rd_bank = 1'b0;
  logic [8:0] rd_addr = '0;
  wire rd_lane_valid;
  wire [63:0] rd_lane;
  wire st_fold_valid;
  wire [3:0] st_fold_pslot;
  wire [2:0] st_fold_count;
  wire [1:0] st_error;
  logic bist_en = 1'b0;
  logic bist_valid = 1'b0;
  logic bist_write = 1'b0;
  logic [8:0] bist_addr = '0;
  logic bist_data = 1'b0;
  logic bist_inject = 1'b0;
  logic bist_clear = 1'b0;
  wire [3:0] bist_fail;

  sba_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_paddr     (wr_paddr),
    .wr_first     (wr_first),
    .wr_lane      (wr_lane),
    .rd_valid     (rd_valid),
    .rd_parity    (rd_parity),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_lane_valid(rd_lane_valid),
    .rd_lane      (rd_lane),
    .st_fold_valid(st_fold_valid),
    .st_fold_pslot(st_fold_pslot),
    .st_fold_count(st_fold_count),
    .st_error     (st_error),
    .bist_en      (bist_en),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_inject  (bist_inject),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // Reporting

  function automatic void fail(string text);
    error_count++;
    $display("BENCH FAIL [cycle %0d, %0t]: %s", cycle, $time, text);
    $error("%s", text);
    if (error_count >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[cycle %0d, %0t] %s", cycle, $time, text);
  endfunction

  // Seeded generator, independent of the simulator's own
  class Random;
    longint unsigned state;

    function new(longint unsigned start);
      state = start * 64'hD1B5_4A32_D192_ED03 + 64'h8CB9_2BA7_2F3D_8DD7;
    endfunction

    function longint unsigned next();
      longint unsigned mixed;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      return mixed ^ (mixed >> 31);
    endfunction

    function int below(int limit);
      longint unsigned bound = limit;
      return int'(next() % bound);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  Random rng;

  bit        checks_on = 1'b0;
  bit        readback_active = 1'b0;
  int        bist_quiet = 0;
  bit [63:0] readback_value;

  // Reference model: memories

  typedef struct {
    bit [8:0]  addr;
    bit [63:0] data;
    longint    serial;
  } queued_write_t;

  bit [63:0] data_mem [2][512];
  bit        data_known [2][512];
  longint    data_dropped_serial [2][512];
  bit [63:0] parity_mem [256];
  queued_write_t write_queue [2][$];
  longint    write_serial = 0;

  // Reference model: synchronizer and sampled commands
  bit        sync_first = 1'b0;
  bit        sync_second = 1'b0;

  bit        cw_valid;
  bit        cw_bank;
  bit [8:0]  cw_addr;
  bit [7:0]  cw_paddr;
  bit        cw_first;
  bit [63:0] cw_lane;
  bit        cr_valid;
  bit        cr_parity;
  bit        cr_bank;
  bit [8:0]  cr_addr;
  bit        cr_readback;

  // Reference model: in-flight table
  bit        entry_live [ENTRIES];
  bit [7:0]  entry_addr [ENTRIES];
  bit [63:0] entry_value [ENTRIES];
  bit        entry_pending [ENTRIES];
  bit        entry_waiting [ENTRIES];
  int        entry_folds [ENTRIES];
  bit        entry_writing [ENTRIES];
  longint    entry_opened [ENTRIES];
  bit [ENTRIES-1:0] word_requested;
  bit [ENTRIES-1:0] word_due;
  longint    open_serial = 0;

  bit        write_valid;
  bit [7:0]  write_addr;
  bit [63:0] write_data;
  int        write_folds;

  // Reference model: SRAM outputs, capture flops and read pipeline
  bit [63:0] dout [3];
  bit        dout_known [3];
  bit [63:0] captured [3];
  bit        captured_known [3];
  bit [2:0]  access_source;
  bit [2:0]  capture_source;
  bit        access_readback;
  bit        capture_readback;

  // Reference model: outputs
  bit        m_rd_valid;
  bit [63:0] m_rd_lane;
  bit        m_rd_known;
  bit        m_rd_readback;
  bit        m_fold_valid;
  bit [3:0]  m_fold_pslot;
  bit [2:0]  m_fold_count;
  bit [1:0]  m_error;
  bit [3:0]  m_bist_fail;

  // Reference model: memory test collar
  bit        m_sram_bist_en;
  bit        op_valid;
  bit        op_write;
  bit [8:0]  op_addr;
  bit        op_data;
  bit        op_inject;
  bit        op_clear;
  bit        access_read;
  bit        access_parity;
  bit        access_expected;
  bit        capture_read;
  bit        capture_parity;
  bit        capture_expected;

  // Specification level: parity as the XOR of members, data as the last write
  bit [63:0] spec_parity [256];
  bit [63:0] spec_data [2][512];
  int        spec_folds [16];
  int        reported_folds [16];
  bit [63:0] readback_expected [$];

  // Counters
  int        count_writes = 0;
  int        count_first = 0;
  int        count_hits = 0;
  int        count_misses = 0;
  int        count_pending_hits = 0;
  int        count_waiting_reads = 0;
  int        count_shared_cycles = 0;
  int        count_reads = 0;
  int        count_parity_reads = 0;
  int        count_lanes_checked = 0;
  int        count_reports = 0;
  int        count_overflows = 0;
  int        count_bank_overflows [2] = '{0, 0};
  int        count_resets = 0;
  int        count_bist_ops = 0;
  int        count_bist_checks = 0;
  int        count_bist_flagged = 0;
  int        count_busy_resets = 0;
  int        count_readback = 0;
  int        most_live = 0;

  // Clear what the slice's reset clears; the SRAMs keep their contents
  function automatic void model_reset();
    sync_first = 1'b0;
    sync_second = 1'b0;
    {cw_valid, cw_bank, cw_addr, cw_paddr, cw_first, cw_lane} = '0;
    {cr_valid, cr_parity, cr_bank, cr_addr, cr_readback} = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_live[i] = 1'b0;
      entry_pending[i] = 1'b0;
      entry_waiting[i] = 1'b0;
      entry_folds[i] = 0;
      entry_writing[i] = 1'b0;
    end
    word_requested = '0;
    word_due = '0;
    write_valid = 1'b0;
    write_addr = '0;
    write_data = '0;
    write_folds = 0;
    write_queue[0].delete();
    write_queue[1].delete();
    for (int s = 0; s < 3; s++) begin
      captured[s] = '0;
      captured_known[s] = 1'b1;
    end
    access_source = '0;
    capture_source = '0;
    access_readback = 1'b0;
    capture_readback = 1'b0;
    m_rd_valid = 1'b0;
    m_rd_lane = '0;
    m_rd_known = 1'b1;
    m_rd_readback = 1'b0;
    m_fold_valid = 1'b0;
    m_fold_pslot = '0;
    m_fold_count = '0;
    m_error = '0;
    m_bist_fail = '0;
    {m_sram_bist_en, op_valid, op_write, op_addr, op_data, op_inject, op_clear} = '0;
    {access_read, access_parity, access_expected, capture_read, capture_parity, capture_expected} = '0;

    // Folds in flight are lost, so restart the specification from what has landed
    for (int w = 0; w < 256; w++) spec_parity[w] = parity_mem[w];
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 512; a++) spec_data[b][a] = data_mem[b][a];
    end
    for (int p = 0; p < 16; p++) begin
      spec_folds[p] = 0;
      reported_folds[p] = 0;
    end
    readback_expected.delete();
  endfunction

  function automatic int live_match(bit [7:0] addr);
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_live[i] && entry_addr[i] == addr) return i;
    end
    return -1;
  endfunction

  function automatic int live_count();
    int count = 0;
    for (int i = 0; i < ENTRIES; i++) count += entry_live[i];
    return count;
  endfunction

  function automatic bit model_idle();
    return live_count() == 0 && write_queue[0].size() == 0 && write_queue[1].size() == 0 &&
           !write_valid && !cw_valid && !cr_valid && access_source == 0 && capture_source == 0 &&
           word_requested == 0 && word_due == 0;
  endfunction

  // Advance the model by one clock edge, from the values held before it
  function automatic void model_edge();
    bit        in_reset;
    bit [1:0]  read_bank;
    bit [1:0]  dequeue;
    bit [1:0]  enqueue;
    bit [1:0]  accept;
    bit [1:0]  overflow;
    int        match;
    int        free;
    bit        hit;
    bit        miss;
    bit        table_full;
    bit        fold_read;
    bit        direct_read;
    bit        drain_read;
    bit [7:0]  port_a_addr;
    int        granted;
    int        picked;
    bit [63:0] old_dout [3];
    bit        old_dout_known [3];
    bit [63:0] old_captured [3];
    bit        old_captured_known [3];
    bit        old_write_valid;
    bit [7:0]  old_write_addr;
    int        old_write_folds;
    bit [ENTRIES-1:0] old_word_requested;
    bit [3:0]  mismatch;
    queued_write_t head;
    queued_write_t incoming;

    // Step the reset synchronizer
    in_reset = test_mode ? !rst_n : !sync_second;
    if (rst_n) begin
      sync_second = sync_first;
      sync_first = 1'b1;
    end
    if (in_reset) return;

    for (int s = 0; s < 3; s++) begin
      old_dout[s] = dout[s];
      old_dout_known[s] = dout_known[s];
      old_captured[s] = captured[s];
      old_captured_known[s] = captured_known[s];
    end

    // Write queues in the bank stage
    for (int b = 0; b < 2; b++) begin
      read_bank[b] = cr_valid && !cr_parity && cr_bank == b;
      dequeue[b] = write_queue[b].size() != 0 && !read_bank[b];
      enqueue[b] = cw_valid && cw_bank == b;
      accept[b] = enqueue[b] && (write_queue[b].size() < QUEUE_DEPTH || dequeue[b]);
      overflow[b] = enqueue[b] && write_queue[b].size() == QUEUE_DEPTH && !dequeue[b];
    end

    // Match the write command against the table
    match = live_match(cw_paddr);
    free = -1;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_live[i]) free = i;
    end
    table_full = free < 0;
    hit = cw_valid && match >= 0;
    miss = cw_valid && match < 0;
    drain_read = cr_valid && cr_parity;

    // Give port A to the drain read, then the oldest waiting fold read, then a new miss
    granted = -1;
    if (!drain_read) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_waiting[i] && (granted < 0 || entry_opened[i] < entry_opened[granted])) granted = i;
      end
    end
    direct_read = !drain_read && granted < 0 && miss && !cw_first && !table_full;
    fold_read = granted >= 0 || direct_read;
    if (drain_read) port_a_addr = cr_addr[7:0];
    else if (granted >= 0) port_a_addr = entry_addr[granted];
    else port_a_addr = cw_paddr;
    if (granted >= 0) count_waiting_reads++;
    if (drain_read && cw_valid) count_shared_cycles++;

    // Pick the oldest entry that is ready to write
    picked = -1;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_folds[i] != 0 && !entry_pending[i] && !entry_writing[i]) begin
        if (picked < 0 || entry_opened[i] < entry_opened[picked]) picked = i;
      end
    end

    // Access the SRAMs at this edge
    if (!m_sram_bist_en) begin
      for (int b = 0; b < 2; b++) begin
        if (read_bank[b]) begin
          dout[b] = data_mem[b][cr_addr];
          dout_known[b] = data_known[b][cr_addr];
        end
      end
      if (drain_read || fold_read) begin
        dout[2] = parity_mem[port_a_addr];
        dout_known[2] = 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (dequeue[b]) begin
          head = write_queue[b].pop_front();
          data_mem[b][head.addr] = head.data;
          if (head.serial > data_dropped_serial[b][head.addr]) data_known[b][head.addr] = 1'b1;
        end
      end
      if (write_valid) parity_mem[write_addr] = write_data;
    end else if (op_valid) begin
      if (op_write) begin
        data_mem[0][op_addr] = {{63{op_data}}, op_data ^ op_inject};
        data_mem[1][op_addr] = {64{op_data}};
        data_known[0][op_addr] = 1'b1;
        data_known[1][op_addr] = 1'b1;
        spec_data[0][op_addr] = data_mem[0][op_addr];
        spec_data[1][op_addr] = data_mem[1][op_addr];
        if (!op_addr[8]) begin
          parity_mem[op_addr[7:0]] = {64{op_data}};
          spec_parity[op_addr[7:0]] = {64{op_data}};
        end
      end else begin
        dout[0] = data_mem[0][op_addr];
        dout[1] = data_mem[1][op_addr];
        dout_known[0] = data_known[0][op_addr];
        dout_known[1] = data_known[1][op_addr];
        if (!op_addr[8]) dout[2] = parity_mem[op_addr[7:0]];
      end
    end

    // Queue the write command
    if (cw_valid) begin
      count_writes++;
      if (accept[cw_bank]) begin
        incoming.addr = cw_addr;
        incoming.data = cw_lane;
        incoming.serial = ++write_serial;
        write_queue[cw_bank].push_back(incoming);
        spec_data[cw_bank][cw_addr] = cw_lane;
      end else begin
        count_overflows++;
        count_bank_overflows[cw_bank]++;
        data_known[cw_bank][cw_addr] = 1'b0;
        data_dropped_serial[cw_bank][cw_addr] = ++write_serial;
        for (int q = 0; q < write_queue[cw_bank].size(); q++) begin
          if (write_queue[cw_bank][q].addr == cw_addr) write_queue[cw_bank][q].serial = 0;
        end
      end
      spec_folds[cw_paddr[7:4]]++;
      if (cw_first && !hit) spec_parity[cw_paddr] = cw_lane;
      else spec_parity[cw_paddr] ^= cw_lane;
      if (cw_first) count_first++;
      if (hit) begin
        count_hits++;
        if (entry_pending[match]) count_pending_hits++;
      end else begin
        count_misses++;
      end
    end

    // Load the port B write register and report the write that lands
    old_write_valid = write_valid;
    old_write_addr = write_addr;
    old_write_folds = write_folds;
    write_valid = picked >= 0;
    if (picked >= 0) begin
      write_addr = entry_addr[picked];
      write_data = entry_value[picked];
      write_folds = entry_folds[picked];
    end
    m_fold_valid = old_write_valid;
    m_fold_pslot = old_write_addr[7:4];
    m_fold_count = old_write_folds[2:0];
    m_error = {miss && table_full, |overflow};

    // Update the entries
    old_word_requested = word_requested;
    word_requested = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      bit fold;
      bit merge;
      bit open;
      bit retire;

      fold = hit && match == i;
      merge = word_due[i];
      open = miss && free == i;
      retire = entry_writing[i] && entry_folds[i] == 0 && !fold;

      if (open) begin
        entry_addr[i] = cw_paddr;
        entry_value[i] = cw_lane;
        entry_folds[i] = 1;
        entry_live[i] = 1'b1;
        entry_pending[i] = !cw_first;
        entry_waiting[i] = !cw_first && !direct_read;
        entry_opened[i] = ++open_serial;
        word_requested[i] = direct_read;
      end else begin
        if (granted == i) begin
          entry_waiting[i] = 1'b0;
          word_requested[i] = 1'b1;
        end
        if (fold) entry_value[i] ^= cw_lane;
        if (merge) entry_value[i] ^= old_captured[2];
        if (picked == i) entry_folds[i] = fold;
        else if (fold) entry_folds[i]++;
        if (entry_folds[i] > 7) fail($sformatf("entry %0d holds %0d folds, more than its count can carry", i, entry_folds[i]));
        if (retire) entry_live[i] = 1'b0;
        if (merge) entry_pending[i] = 1'b0;
      end
      entry_writing[i] = picked == i;
    end
    word_due = old_word_requested;
    if (live_count() > most_live) most_live = live_count();

    // Read pipeline and lane output register
    if (|capture_source) begin
      m_rd_lane = '0;
      m_rd_known = 1'b1;
      for (int s = 0; s < 3; s++) begin
        if (capture_source[s]) begin
          m_rd_lane |= old_captured[s];
          m_rd_known &= old_captured_known[s];
        end
      end
    end
    m_rd_valid = |capture_source;
    m_rd_readback = capture_readback;
    capture_source = access_source;
    capture_readback = access_readback;
    access_source = {drain_read, read_bank};
    access_readback = cr_readback;
    for (int s = 0; s < 3; s++) begin
      captured[s] = old_dout[s];
      captured_known[s] = old_dout_known[s];
    end

    // Memory test collar
    mismatch[0] = capture_read && old_captured[0] != {64{capture_expected}};
    mismatch[1] = capture_read && old_captured[1] != {64{capture_expected}};
    mismatch[2] = capture_parity && old_captured[2][31:0] != {32{capture_expected}};
    mismatch[3] = capture_parity && old_captured[2][63:32] != {32{capture_expected}};
    m_bist_fail = (m_bist_fail & {4{!op_clear}}) | mismatch;
    capture_read = access_read;
    capture_parity = access_parity;
    capture_expected = access_expected;
    access_read = op_valid && !op_write;
    access_parity = op_valid && !op_write && !op_addr[8];
    access_expected = op_data;

    // Sample the ports
    m_sram_bist_en = bist_en;
    op_valid = bist_valid && bist_en;
    op_write = bist_write;
    op_addr = bist_addr;
    op_data = bist_data;
    op_inject = bist_inject;
    op_clear = bist_clear;
    cw_valid = wr_valid;
    cw_bank = wr_bank;
    cw_addr = wr_addr;
    cw_paddr = wr_paddr;
    cw_first = wr_first;
    if (wr_valid) cw_lane = wr_lane;
    cr_valid = rd_valid;
    cr_parity = rd_parity;
    cr_bank = rd_bank;
    cr_addr = rd_addr;
    cr_readback = rd_valid && readback_active;
  endfunction

  always @(posedge clk) begin
    cycle++;
    model_edge();
  end

  // Compare the outputs in the middle of each cycle
  task automatic check_outputs(string where);
    if (rd_lane_valid !== m_rd_valid)
      fail($sformatf("%s: rd_lane_valid is %b, expected %b", where, rd_lane_valid, m_rd_valid));
    else if (m_rd_valid && m_rd_known) begin
      count_lanes_checked++;
      if (rd_lane !== m_rd_lane)
        fail($sformatf("%s: rd_lane is %h, expected %h", where, rd_lane, m_rd_lane));
    end
    if (m_rd_valid && m_rd_readback) begin
      if (readback_expected.size() == 0) begin
        fail($sformatf("%s: read back with nothing expected", where));
      end else begin
        readback_value = readback_expected.pop_front();
        count_readback++;
        if (rd_lane !== readback_value)
          fail($sformatf("%s: read back %h, the specification gives %h", where, rd_lane, readback_value));
      end
    end
    if (st_fold_valid !== m_fold_valid)
      fail($sformatf("%s: st_fold_valid is %b, expected %b", where, st_fold_valid, m_fold_valid));
    else if (m_fold_valid) begin
      count_reports++;
      reported_folds[st_fold_pslot] += st_fold_count;
      if (st_fold_pslot !== m_fold_pslot || st_fold_count !== m_fold_count)
        fail($sformatf("%s: fold report slot %0d count %0d, expected slot %0d count %0d",
                       where, st_fold_pslot, st_fold_count, m_fold_pslot, m_fold_count));
    end
    if (st_error !== m_error)
      fail($sformatf("%s: st_error is %b, expected %b", where, st_error, m_error));
    if (bist_quiet >= 5 && bist_fail !== m_bist_fail)
      fail($sformatf("%s: bist_fail is %b, expected %b", where, bist_fail, m_bist_fail));
    if (scan_out !== '0)
      fail($sformatf("%s: scan_out is %h before the chains are stitched", where, scan_out));
  endtask

  always @(negedge clk) begin
    if (checks_on) check_outputs("outputs");
    if (bist_valid || bist_clear) bist_quiet = 0;
    else if (bist_quiet < 1000) bist_quiet++;
  end

  // Stimulus

  function automatic void idle_ports();
    wr_valid = 1'b0;
    wr_first = 1'b0;
    rd_valid = 1'b0;
    rd_parity = 1'b0;
    bist_valid = 1'b0;
    bist_write = 1'b0;
    bist_clear = 1'b0;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // A first member may open a word only when no live entry holds it at its bank stage
  function automatic bit word_free(bit [7:0] addr);
    return live_match(addr) < 0 && !(cw_valid && cw_paddr == addr);
  endfunction

  bit [7:0] working_words [$];
  bit [9:0] recent_data [$];

  function automatic void pick_working_set(int size);
    working_words.delete();
    for (int i = 0; i < size; i++) working_words.push_back(8'(rng.below(256)));
  endfunction

  // Drive one cycle of random traffic
  function automatic void drive_traffic(int write_percent, int read_percent, int parity_percent, int first_percent);
    bit [7:0] word;
    bit [9:0] location;
    idle_ports();

    if (rng.chance(write_percent)) begin
      word = working_words[rng.below(working_words.size())];
      wr_valid = 1'b1;
      wr_paddr = word;
      wr_first = word_free(word) && rng.chance(first_percent);
      wr_bank = rng.below(2);
      wr_addr = rng.chance(50) ? 9'(rng.below(16)) : 9'(rng.below(512));
      wr_lane = rng.next();
      recent_data.push_back({wr_bank, wr_addr});
      if (recent_data.size() > 16) void'(recent_data.pop_front());
    end

    if (rng.chance(read_percent)) begin
      rd_valid = 1'b1;
      rd_parity = 1'b0;
      if (recent_data.size() > 0 && rng.chance(50)) begin
        location = recent_data[rng.below(recent_data.size())];
      end else begin
        location = 10'(rng.below(1024));
      end
      {rd_bank, rd_addr} = location;
    end else if (rng.chance(parity_percent)) begin
      word = rng.chance(70) ? working_words[rng.below(working_words.size())] : 8'(rng.below(256));
      if (word_free(word) && !(wr_valid && wr_paddr == word)) begin
        rd_valid = 1'b1;
        rd_parity = 1'b1;
        rd_addr = {1'b0, word};
        count_parity_reads++;
      end
    end
    if (rd_valid) count_reads++;
  endfunction

  task automatic traffic(int count, int write_percent, int read_percent, int parity_percent, int first_percent);
    for (int c = 0; c < count; c++) begin
      if (c % 64 == 0) pick_working_set(1 + rng.below(6));
      drive_traffic(write_percent, read_percent, parity_percent, first_percent);
      @(negedge clk);
    end
    idle_ports();
  endtask

  // Let every fold land and every queue drain
  task automatic settle(string where);
    idle_ports();
    for (int c = 0; c < 40 && !model_idle(); c++) @(negedge clk);
    cycles(4);
    if (!model_idle()) fail($sformatf("%s: the model is still busy after 40 idle cycles", where));
    for (int p = 0; p < 16; p++) begin
      if (reported_folds[p] != spec_folds[p])
        fail($sformatf("%s: parity slot %0d reported %0d folds, %0d were written", where, p, reported_folds[p], spec_folds[p]));
    end
  endtask

  // Read every word back and compare with the specification level
  task automatic read_back(string where);
    int first_count = count_readback;
    settle(where);
    readback_active = 1'b1;
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 512; a++) begin
        idle_ports();
        rd_valid = 1'b1;
        rd_bank = b;
        rd_addr = a;
        if (data_known[b][a]) begin
          readback_expected.push_back(spec_data[b][a]);
          count_reads++;
        end else begin
          rd_valid = 1'b0;
        end
        @(negedge clk);
      end
    end
    for (int w = 0; w < 256; w++) begin
      idle_ports();
      rd_valid = 1'b1;
      rd_parity = 1'b1;
      rd_addr = w;
      readback_expected.push_back(spec_parity[w]);
      count_parity_reads++;
      @(negedge clk);
    end
    idle_ports();
    readback_active = 1'b0;
    cycles(6);
    if (readback_expected.size() != 0)
      fail($sformatf("%s: %0d read-back results missing", where, readback_expected.size()));
    note($sformatf("%s: %0d words read back", where, count_readback - first_count));
  endtask

  // Fill every SRAM with one background through the memory test pins
  task automatic fill_background(bit background);
    idle_ports();
    bist_en = 1'b1;
    @(negedge clk);
    for (int a = 0; a < 512; a++) begin
      bist_valid = 1'b1;
      bist_write = 1'b1;
      bist_addr = a;
      bist_data = background;
      count_bist_ops++;
      @(negedge clk);
    end
    idle_ports();
    cycles(2);
    bist_en = 1'b0;
    cycles(3);
  endtask

  // Assert the reset between clock edges and check that the slice drops its outputs at once
  task automatic assert_reset(string where);
    @(negedge clk);
    #(period_ns * (0.1 + 0.3 * rng.below(100) / 100.0));
    if (rd_lane_valid || st_fold_valid || bist_fail != 0) count_busy_resets++;
    rst_n = 1'b0;
    model_reset();
    count_resets++;
    #(period_ns * 0.05);
    if (rd_lane_valid !== 1'b0 || st_fold_valid !== 1'b0 || st_error !== 2'b00 || bist_fail !== 4'h0)
      fail($sformatf("%s: outputs not cleared as the reset asserts (rd_lane_valid %b, st_fold_valid %b, st_error %b, bist_fail %b)",
                     where, rd_lane_valid, st_fold_valid, st_error, bist_fail));
  endtask

  task automatic release_reset();
    @(negedge clk);
    #(period_ns * (0.1 + 0.3 * rng.below(100) / 100.0));
    rst_n = 1'b1;
  endtask

  task automatic startup();
    note($sformatf("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns));
    idle_ports();
    rst_n = 1'b0;
    model_reset();
    cycles(4);
    release_reset();
    cycles(3);
    checks_on = 1'b1;
    fill_background(rng.below(2));
    note("SRAMs filled through the memory test pins");
  endtask

  // Runs

  task automatic run_folds();
    startup();

    // Dense writes to a few words, so that hits land on pending and writing entries
    note("folds: dense writes over 1 to 6 words, data and parity reads");
    traffic(3000, 90, 30, 40, 40);
    read_back("after dense traffic");

    // Sparse traffic with more first members
    note("folds: sparse traffic, mostly first members");
    traffic(1500, 40, 40, 40, 80);
    read_back("after sparse traffic");

    // Stripes of four members, in member order and beat by beat
    note("folds: stripes in member order and interleaved beat by beat");
    for (int s = 0; s < 8; s++) begin
      bit [3:0] pslot = 4'(rng.below(16));
      bit interleave = s[0];
      for (int step = 0; step < 64; step++) begin
        int member = interleave ? step % 4 : step / 16;
        int beat = interleave ? step / 4 : step % 16;
        idle_ports();
        wr_valid = 1'b1;
        wr_paddr = {pslot, 4'(beat)};
        wr_first = member == 0;
        wr_bank = beat[0] ^ member[0];
        wr_addr = {pslot, 2'(member), 3'(beat >> 1)};
        wr_lane = rng.next();
        @(negedge clk);
      end
      idle_ports();
      settle("stripe");
    end
    read_back("after stripes");

    // Drain read bursts beside later members' misses, whose reads wait in the table
    note($sformatf("folds: drain read bursts beside a write every cycle, up to %0d live entries", ENTRIES));
    for (int round = 0; round < 8; round++) begin
      bit [7:0] round_words [$];
      int       round_folds [$];
      bit [7:0] word;
      int       pick;
      int burst = ENTRIES + rng.below(8);
      int misses = 0;
      for (int c = 0; c < burst + 6; c++) begin
        idle_ports();

        // Fold into a waiting entry, or miss on a new word while the table has room.
        // A word takes at most three folds, as members 1 to 3 give it.
        if (c < burst + (round == 0 ? 0 : 6)) begin
          pick = round_words.size() > 0 ? rng.below(round_words.size()) : 0;
          if (round_words.size() > 0 && round != 0 && round_folds[pick] < 3 && rng.chance(25)) begin
            wr_valid = 1'b1;
            wr_paddr = round_words[pick];
            wr_first = 1'b0;
            round_folds[pick]++;
          end else if (misses < ENTRIES) begin
            do word = 8'(rng.below(256)); while (word inside {round_words} || !word_free(word));
            round_words.push_back(word);
            round_folds.push_back(1);
            misses++;
            wr_valid = 1'b1;
            wr_paddr = word;
            wr_first = round != 0 && rng.chance(12);
          end
          if (wr_valid) begin
            wr_bank = rng.below(2);
            wr_addr = 9'(rng.below(512));
            wr_lane = rng.next();
          end
        end

        // Take port A with a drain read of another word
        if (c < burst) begin
          do word = 8'(rng.below(256)); while (word inside {round_words} || !word_free(word));
          rd_valid = 1'b1;
          rd_parity = 1'b1;
          rd_addr = {1'b0, word};
          count_parity_reads++;
          count_reads++;
        end
        @(negedge clk);
      end
      idle_ports();
      settle("drain burst");
    end
    read_back("after drain bursts");

    if (count_pending_hits == 0 || most_live < ENTRIES || count_parity_reads == 0 || count_waiting_reads == 0 ||
        count_shared_cycles == 0)
      fail($sformatf("the traffic reached %0d hits on pending entries, %0d live entries, %0d parity reads, %0d waiting fold reads and %0d writes beside a drain read",
                     count_pending_hits, most_live, count_parity_reads, count_waiting_reads, count_shared_cycles));
  endtask

  task automatic run_queues();
    bit [8:0] held [$];
    bit [8:0] address;
    startup();

    for (int round = 0; round < 12; round++) begin
      bit bank = round[0];
      int extra = 1 + rng.below(3);

      // Hold the bank with reads while writes fill its queue
      note($sformatf("queues: round %0d, bank %0d filled and overfilled by %0d", round, bank, extra));
      held.delete();
      for (int c = 0; c < QUEUE_DEPTH + extra; c++) begin
        idle_ports();
        rd_valid = 1'b1;
        rd_bank = bank;
        rd_addr = 9'(rng.below(512));
        do address = 9'(rng.below(512)); while (address inside {held});
        held.push_back(address);
        wr_valid = 1'b1;
        wr_bank = bank;
        wr_addr = address;
        wr_paddr = 8'(rng.below(256));
        wr_first = word_free(wr_paddr);
        wr_lane = rng.next();
        count_reads++;
        @(negedge clk);
      end

      // Write into the full queue in a cycle that dequeues, then read what was written
      idle_ports();
      if (rng.chance(50)) begin
        wr_valid = 1'b1;
        wr_bank = bank;
        do address = 9'(rng.below(512)); while (address inside {held});
        wr_addr = address;
        wr_paddr = 8'(rng.below(256));
        wr_first = word_free(wr_paddr);
        wr_lane = rng.next();
      end
      @(negedge clk);
      traffic(40 + rng.below(40), 60, 50, 20, 50);
      settle("queue round");
    end
    read_back("after overfilled queues");
    if (count_bank_overflows[0] == 0 || count_bank_overflows[1] == 0)
      fail($sformatf("writes met a full queue %0d times in bank 0 and %0d in bank 1", count_bank_overflows[0], count_bank_overflows[1]));
  endtask

  task automatic run_resets();
    startup();

    for (int round = 0; round < 10; round++) begin
      int length = 1 + rng.below(5);

      // Traffic, then a reset at a random point
      traffic(60 + rng.below(120), 85, 60, 30, 40);
      drive_traffic(90, 100, 0, 40);
      assert_reset($sformatf("reset %0d", round));
      if (round == 7) note($sformatf("resets: round %0d, reset for %0d cycles in test mode", round, length));
      else note($sformatf("resets: round %0d, reset for %0d cycles", round, length));
      if (round == 7) test_mode = 1'b1;

      // Offer reads and writes through the reset and the release
      for (int c = 0; c < length; c++) begin
        @(negedge clk);
        drive_traffic(90, 100, 0, 40);
      end
      release_reset();
      for (int c = 0; c < 6; c++) begin
        drive_traffic(90, 100, 0, 40);
        @(negedge clk);
      end
      if (round == 7) begin
        traffic(200, 85, 50, 30, 40);
        settle("test mode");
        test_mode = 1'b0;
      end
      if (round % 3 == 2) read_back($sformatf("after reset %0d", round));
    end

    // Reset in the middle of memory test operations
    note("resets: reset during memory test reads with a wrong background");
    settle("before memory test");
    bist_en = 1'b1;
    @(negedge clk);
    for (int c = 0; c < 20; c++) begin
      bist_valid = 1'b1;
      bist_write = 1'b0;
      bist_addr = 9'(rng.below(512));
      bist_data = ~data_mem[1][bist_addr][0];
      count_bist_ops++;
      @(negedge clk);
    end
    assert_reset("memory test");
    idle_ports();
    bist_en = 1'b0;
    cycles(3);
    release_reset();
    cycles(8);
    if (bist_fail !== 4'h0) fail($sformatf("bist_fail is %b after the reset", bist_fail));
    traffic(300, 80, 50, 30, 40);
    read_back("after the last reset");
    if (count_resets < 11 || count_busy_resets < 8)
      fail($sformatf("%0d resets applied, %0d of them with an output active", count_resets, count_busy_resets));
  endtask

  task automatic run_bist();
    bit [8:0] address;
    bit background;
    string text;
    startup();

    for (int round = 0; round < 24; round++) begin
      int operations = 8 + rng.below(24);
      bit wrong = round % 3 == 1;
      bit inject = round % 4 == 3;

      // Random operations, with a wrong expectation in some rounds
      text = $sformatf("bist: round %0d, %0d operations", round, operations);
      if (wrong) text = {text, ", one read expects the wrong background"};
      if (inject) text = {text, ", bit 0 of bank 0 inverted on writes"};
      note(text);
      bist_en = 1'b1;
      @(negedge clk);
      for (int c = 0; c < operations; c++) begin
        address = rng.chance(50) ? 9'(rng.below(512)) : {round[0], 8'(rng.below(8))};
        bist_valid = rng.chance(80);
        bist_write = rng.chance(40);
        bist_addr = address;
        bist_inject = inject;
        if (bist_write) bist_data = rng.below(2);
        else bist_data = data_mem[1][address][0] ^ (wrong && c == operations / 2);
        if (bist_valid) count_bist_ops++;
        @(negedge clk);
      end
      idle_ports();
      bist_inject = 1'b0;
      cycles(6);
      count_bist_checks++;
      if (m_bist_fail != 0) count_bist_flagged++;
      if (bist_fail !== m_bist_fail)
        fail($sformatf("bist round %0d: bist_fail is %b, expected %b", round, bist_fail, m_bist_fail));

      // Clear the flags in some rounds
      if (round % 2 == 1) begin
        bist_clear = 1'b1;
        @(negedge clk);
        bist_clear = 1'b0;
        cycles(6);
        if (bist_fail !== 4'h0) fail($sformatf("bist round %0d: bist_fail is %b after clearing", round, bist_fail));
      end
      bist_en = 1'b0;
      cycles(3);

      // Functional traffic over the words the test wrote, then read them through the test pins
      if (round % 6 == 5) begin
        traffic(100, 70, 60, 30, 50);
        settle("functional traffic between memory tests");
        bist_en = 1'b1;
        @(negedge clk);
        background = rng.below(2);
        for (int a = 0; a < 16; a++) begin
          bist_valid = 1'b1;
          bist_write = 1'b0;
          bist_addr = 9'(a);
          bist_data = background;
          count_bist_ops++;
          @(negedge clk);
        end
        idle_ports();
        cycles(6);
        if (bist_fail !== m_bist_fail)
          fail($sformatf("bist round %0d: bist_fail is %b after reading functional data, expected %b", round, bist_fail, m_bist_fail));
        bist_clear = 1'b1;
        @(negedge clk);
        bist_clear = 1'b0;
        bist_en = 1'b0;
        cycles(6);
      end
    end
    read_back("after memory tests");
    if (count_bist_checks < 24 || count_bist_flagged == 0)
      fail($sformatf("%0d memory test rounds checked, %0d with a fail flag", count_bist_checks, count_bist_flagged));
  endtask

  // Run selection and watchdog

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "folds";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    rng = new(longint'(seed));

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns * 200000.0);
        $display("BENCH FAIL: watchdog after 200000 cycles in run %s", test_name);
        $error("watchdog");
        $finish;
      end
    join_none

    case (test_name)
      "folds": run_folds();
      "queues": run_queues();
      "resets": run_resets();
      "bist": run_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("writes %0d (first %0d, hits %0d of which %0d on pending entries, misses %0d), most live entries %0d",
                   count_writes, count_first, count_hits, count_pending_hits, count_misses, most_live));
    note($sformatf("fold reads that waited %0d, writes beside a drain read %0d", count_waiting_reads, count_shared_cycles));
    note($sformatf("reads %0d (parity %0d), lanes checked %0d, read back %0d, fold reports %0d, queue overflows %0d, resets %0d, memory test operations %0d",
                   count_reads, count_parity_reads, count_lanes_checked, count_readback, count_reports, count_overflows, count_resets, count_bist_ops));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
