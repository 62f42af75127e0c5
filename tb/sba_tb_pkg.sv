// Testbench reference model

`timescale 1ns/1ps

`include "sba_defs.vh"

package sba_tb_pkg;

  // Register map
  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_CTRL         = 12'h004;
  localparam bit [11:0] REG_CMD          = 12'h008;
  localparam bit [11:0] REG_STATUS       = 12'h00C;
  localparam bit [11:0] REG_ERR          = 12'h010;
  localparam bit [11:0] REG_ERR_INFO     = 12'h014;
  localparam bit [11:0] REG_IRQ_MASK     = 12'h018;
  localparam bit [11:0] REG_MBIST_RESULT = 12'h01C;

  localparam bit [31:0] ID_VALUE = 32'h5342_4101;

  // Command bits
  localparam bit [31:0] CMD_RESUME      = 32'h1;
  localparam bit [31:0] CMD_ABORT       = 32'h2;
  localparam bit [31:0] CMD_RELEASE     = 32'h4;
  localparam bit [31:0] CMD_MBIST_START = 32'h8;

  // Status fields
  localparam int STATUS_HALTED     = 0;
  localparam int STATUS_CMD_BUSY   = 1;
  localparam int STATUS_MBIST_BUSY = 2;
  localparam int STATUS_MBIST_DONE = 3;
  localparam int STATUS_MBIST_FAIL = 4;

  // Error flags
  localparam int ERR_TAG_ERROR       = 0;
  localparam int ERR_UNKNOWN_BEAT    = 1;
  localparam int ERR_BAD_CPL         = 2;
  localparam int ERR_STALE_CPL       = 3;
  localparam int ERR_ABORT_REFUSED   = 4;
  localparam int ERR_RELEASE_REFUSED = 5;
  localparam int ERR_MBIST_REFUSED   = 6;
  localparam int ERR_LOCKSTEP        = 7;
  localparam int ERR_SLICE_OVERFLOW  = 8;

  localparam int SEGMENT_SLOTS = 64;
  localparam int TABLE_ENTRIES = 16;

  // Last host beat to first drive beat with both ports otherwise idle: fold
  // commit 8 cycles, fold report 2, drain queue 3, read path 10
  localparam int DRAIN_LATENCY_MAX = 23;

  // Each in-flight entry live ahead of the last beat's fold adds a cycle.
  // Every such entry holds the fold of a host beat taken in the DRAIN_WINDOW
  // cycles before the last beat, so those beats bound the count.
  localparam int INFLIGHT_ENTRIES = `SBA_INFLIGHT_ENTRIES;
  localparam int DRAIN_WINDOW = 5 * INFLIGHT_ENTRIES + 40;

  function automatic int drain_latency_bound(int window_beats);
    return DRAIN_LATENCY_MAX + ((window_beats < INFLIGHT_ENTRIES - 1) ? window_beats : INFLIGHT_ENTRIES - 1);
  endfunction

  // A stripe holds its table entry from its first host beat to its last
  // completion. At one stripe per 80 cycles the 16 entries hold the stripes
  // that entered in the last 16 x 80 cycles, so a stripe that lives longer
  // makes storage, not egress, bound the rate. With S stripes partly sent at
  // once, the last of a group is received in 64 x S cycles at one beat a
  // cycle, waits (S - 1) x 80 for the group's earlier stripes to drain, then
  // takes the drain latency with every other in-flight entry live ahead,
  // its 80 beats and the completion latency.
  localparam int STRIPE_CYCLES = 80;
  localparam int DRAIN_LATENCY_WORST = DRAIN_LATENCY_MAX + INFLIGHT_ENTRIES - 1;

  function automatic int storage_latency_limit(int open_stripes);
    return TABLE_ENTRIES * STRIPE_CYCLES - (64 + STRIPE_CYCLES) * open_stripes - DRAIN_LATENCY_WORST;
  endfunction

  function automatic bit within_storage(int open_stripes, int completion_cycles);
    return completion_cycles <= storage_latency_limit(open_stripes);
  endfunction

  // Completion outcomes
  localparam int CPL_APPLIED = 0;
  localparam int CPL_BAD     = 1;
  localparam int CPL_STALE   = 2;

  // Failure reporting
  int unsigned error_count = 0;
  int unsigned error_limit = 25;
  longint now_cycle = 0;

  function automatic void fail(string text);
    error_count++;
    $display("BENCH FAIL [cycle %0d, %0t]: %s", now_cycle, $time, text);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[cycle %0d, %0t] %s", now_cycle, $time, text);
  endfunction

  function automatic string err_names(bit [8:0] flags);
    string names [9] = '{"TAG_ERROR", "UNKNOWN_BEAT", "BAD_CPL", "STALE_CPL", "ABORT_REFUSED",
                         "RELEASE_REFUSED", "MBIST_REFUSED", "LOCKSTEP", "SLICE_OVERFLOW"};
    string text = "";
    for (int i = 0; i < 9; i++) begin
      if (flags[i]) text = (text == "") ? names[i] : {text, "|", names[i]};
    end
    return (text == "") ? "none" : text;
  endfunction

  // Seeded generator, the same sequence in every simulator
  class Random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h2545_F491_4F6C_DD1D + 64'h1234_5678_9ABC_DEF1;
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

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [255:0] beat_data();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // One host beat as offered at the port
  class HostBeat;
    bit [15:0] tag;
    bit [1:0] member;
    bit [3:0] beat;
    bit [255:0] data;
    int gap;

    function new(bit [15:0] tag, bit [1:0] member, bit [3:0] beat, bit [255:0] data, int gap);
      this.tag = tag;
      this.member = member;
      this.beat = beat;
      this.data = data;
      this.gap = gap;
    endfunction
  endclass

  // Order of one stripe's beats, each entry member * 16 + beat
  class Plan;
    bit [15:0] tag;
    int order [$];
    int gap_at;
    int gap_cycles;

    function new(bit [15:0] tag);
      this.tag = tag;
      gap_at = -1;
      gap_cycles = 0;
    endfunction

    // Blocks of stride beats, one member after another
    function void strided(int stride, int first_member);
      for (int base = 0; base < 16; base += stride) begin
        for (int k = 0; k < 4; k++) begin
          for (int b = base; b < base + stride && b < 16; b++) order.push_back(((first_member + k) % 4) * 16 + b);
        end
      end
    endfunction

    // One member in full, then the other three in blocks of stride beats
    function void member_ahead(int ahead, int stride);
      for (int b = 0; b < 16; b++) order.push_back(ahead * 16 + b);
      for (int base = 0; base < 16; base += stride) begin
        for (int k = 1; k < 4; k++) begin
          for (int b = base; b < base + stride && b < 16; b++) order.push_back(((ahead + k) % 4) * 16 + b);
        end
      end
    endfunction

    // Members of one parity a beat ahead of the others, so that the four
    // beats of each step go to one data bank
    function void phased(int ahead);
      for (int m = ahead; m < 4; m += 2) order.push_back(m * 16);
      for (int b = 0; b < 16; b++) begin
        for (int m = 1 - ahead; m < 4; m += 2) order.push_back(m * 16 + b);
        for (int m = ahead; m < 4; m += 2) if (b + 1 < 16) order.push_back(m * 16 + b + 1);
      end
    endfunction

    // Beats from first up to last of every member, interleaved beat by beat
    function void partial(int first, int last);
      for (int b = first; b < last; b++) begin
        for (int m = 0; m < 4; m++) order.push_back(m * 16 + b);
      end
    endfunction
  endclass

  // One drive-write completion waiting to be returned
  class Completion;
    bit [15:0] tag;
    bit [2:0] member;
    longint due;

    function new(bit [15:0] tag, bit [2:0] member, longint due);
      this.tag = tag;
      this.member = member;
      this.due = due;
    endfunction
  endclass

  // One stripe from its first accepted beat until it completes or is released
  class Stripe;
    int serial;
    bit [15:0] tag;
    bit [255:0] data [4][16];
    int next_beat [4];
    int received;
    bit in_table;
    bit aborted;
    bit draining;
    bit drained;
    bit left [5];
    bit done [5];
    int done_count;
    longint full_cycle;
    int full_taken;
    int window_beats;
    longint drain_cycle;

    function new(int serial, bit [15:0] tag);
      this.serial = serial;
      this.tag = tag;
      received = 0;
      in_table = 0;
      aborted = 0;
      draining = 0;
      drained = 0;
      done_count = 0;
      full_cycle = -1;
      full_taken = -1;
      window_beats = -1;
      drain_cycle = -1;
      for (int m = 0; m < 4; m++) next_beat[m] = 0;
      for (int m = 0; m < 5; m++) begin
        left[m] = 0;
        done[m] = 0;
      end
    endfunction

    function bit full();
      return received == 64;
    endfunction

    function bit [255:0] expected(int member, int beat);
      bit [255:0] value;
      if (member < 4) return data[member][beat];
      value = '0;
      for (int m = 0; m < 4; m++) value = value ^ data[m][beat];
      return value;
    endfunction

    function string name();
      return $sformatf("stripe 0x%04h (#%0d)", tag, serial);
    endfunction
  endclass

  // Port-level model of the stripe table, error flags and drain order
  class Model;
    Stripe live [$];
    int serial_next;
    bit [8:0] err_expect;
    bit [31:0] err_info_expect;
    bit halted;
    int order_tolerance;
    longint drain_cycles [$];
    Stripe drain_list [$];
    int accepted_beats;
    int dropped_beats;
    longint take_cycles [$];
    int applied_completions;
    int bad_completions;
    int stale_completions;

    function new();
      serial_next = 0;
      err_expect = '0;
      err_info_expect = '0;
      halted = 1;
      order_tolerance = 64;
      accepted_beats = 0;
      dropped_beats = 0;
      applied_completions = 0;
      bad_completions = 0;
      stale_completions = 0;
    endfunction

    function Stripe newest(bit [15:0] tag);
      for (int i = live.size() - 1; i >= 0; i--) begin
        if (live[i].tag == tag) return live[i];
      end
      return null;
    endfunction

    function Stripe oldest_full(bit [15:0] tag);
      foreach (live[i]) begin
        if (live[i].tag == tag && live[i].full() && !live[i].aborted) return live[i];
      end
      return null;
    endfunction

    function void remove(Stripe stripe);
      foreach (live[i]) begin
        if (live[i] == stripe) begin
          live.delete(i);
          break;
        end
      end
      admit();
    endfunction

    function int table_used();
      int used = 0;
      foreach (live[i]) begin
        if (live[i].in_table) used++;
      end
      return used;
    endfunction

    // Give waiting stripes a table entry in arrival order, one per tag
    function void admit();
      foreach (live[i]) begin
        if (!live[i].in_table) begin
          if (table_used() >= TABLE_ENTRIES) return;
          for (int j = 0; j < i; j++) begin
            if (live[j].tag == live[i].tag && live[j].in_table) return;
          end
          live[i].in_table = 1;
        end
      end
    endfunction

    // Count beats taken in the window before a cycle, and forget older ones
    function int window_beats(longint cycle);
      while (take_cycles.size() > 0 && take_cycles[0] < cycle - DRAIN_WINDOW) void'(take_cycles.pop_front());
      return take_cycles.size();
    endfunction

    // Apply a beat that crossed the host port
    function void host_accept(HostBeat beat, longint cycle);
      Stripe stripe = newest(beat.tag);
      int recent = window_beats(cycle);
      take_cycles.push_back(cycle);

      // Drop beats of an aborted stripe, and let a beat behind a fully
      // received stripe open the next one once that stripe completes
      if (stripe != null) begin
        if (stripe.aborted) begin
          dropped_beats++;
          return;
        end
        if (stripe.full()) stripe = null;
      end

      // Open a stripe, or flag a beat of an unknown one
      if (stripe == null) begin
        if (beat.beat != 0) begin
          err_expect[ERR_UNKNOWN_BEAT] = 1;
          dropped_beats++;
          return;
        end
        stripe = new(serial_next, beat.tag);
        serial_next++;
        live.push_back(stripe);
        admit();
      end

      // Abort on a beat out of order or a repeated member
      if (beat.beat != stripe.next_beat[beat.member]) begin
        err_expect[ERR_TAG_ERROR] = 1;
        err_info_expect = {8'h00, beat.beat, 2'b00, beat.member, beat.tag};
        stripe.aborted = 1;
        dropped_beats++;
        return;
      end

      stripe.data[beat.member][beat.beat] = beat.data;
      stripe.next_beat[beat.member]++;
      stripe.received++;
      accepted_beats++;
      if (stripe.full()) begin
        stripe.full_cycle = cycle;
        stripe.full_taken = taken_beats();
        stripe.window_beats = recent;
      end
    endfunction

    // Beats that crossed the host port, kept or dropped
    function int taken_beats();
      return accepted_beats + dropped_beats;
    endfunction

    // Find the stripe that starts draining and check the drain order. Stripes
    // fully received within order_tolerance cycles of each other may drain
    // in either order, because readiness also waits for folds and queued
    // writes that the ports do not show.
    function Stripe drain_begin(bit [15:0] tag, longint cycle);
      Stripe stripe = null;
      foreach (live[i]) begin
        if (live[i].tag == tag && live[i].full() && !live[i].aborted && !live[i].draining) begin
          stripe = live[i];
          break;
        end
      end
      if (stripe == null) begin
        fail($sformatf("drive port starts stripe 0x%04h, which has no fully received stripe waiting", tag));
        return null;
      end
      foreach (live[i]) begin
        Stripe other = live[i];
        if (other != stripe && other.full() && !other.aborted && !other.draining
            && other.full_cycle + order_tolerance < stripe.full_cycle) begin
          fail($sformatf("%s drains before %s, which was fully received %0d cycles earlier",
                         stripe.name(), other.name(), stripe.full_cycle - other.full_cycle));
        end
      end
      stripe.draining = 1;
      stripe.drain_cycle = cycle;
      drain_cycles.push_back(cycle);
      drain_list.push_back(stripe);
      return stripe;
    endfunction

    // Test in steps, because a simulator may evaluate both sides of || on a null handle
    function bit applies(Stripe stripe, bit [2:0] member);
      if (stripe == null) return 0;
      if (member > 4) return 0;
      if (!stripe.left[member]) return 0;
      return !stripe.done[member];
    endfunction

    // Apply a completion that crossed the completion port
    function int completion(bit [15:0] tag, bit [2:0] member);
      Stripe stripe;
      if (halted) begin
        err_expect[ERR_STALE_CPL] = 1;
        stale_completions++;
        return CPL_STALE;
      end
      stripe = oldest_full(tag);
      if (!applies(stripe, member)) begin
        err_expect[ERR_BAD_CPL] = 1;
        bad_completions++;
        return CPL_BAD;
      end
      stripe.done[member] = 1;
      stripe.done_count++;
      applied_completions++;
      if (stripe.done_count == 5) remove(stripe);
      return CPL_APPLIED;
    endfunction

    // Software abort, taken once the command has crossed
    function void abort(bit [15:0] tag);
      Stripe stripe = newest(tag);
      bit refused = 1;
      if (stripe != null) refused = stripe.aborted || stripe.full();
      if (refused) err_expect[ERR_ABORT_REFUSED] = 1;
      else stripe.aborted = 1;
    endfunction

    // Software release of an aborted stripe
    function void release_tag(bit [15:0] tag);
      Stripe stripe = newest(tag);
      bit refused = 1;
      if (stripe != null) refused = !stripe.aborted;
      if (refused) err_expect[ERR_RELEASE_REFUSED] = 1;
      else remove(stripe);
    endfunction

    function void core_reset();
      live.delete();
      take_cycles.delete();
      err_expect = '0;
      halted = 1;
    endfunction

    // Segment slots held by stripes whose folds have all committed
    function int used_slots();
      int used = 0;
      foreach (live[i]) begin
        if (live[i].in_table && !live[i].aborted) begin
          for (int m = 0; m < 4; m++) begin
            if (live[i].next_beat[m] > 0 && !live[i].done[m]) used++;
          end
        end
      end
      return used;
    endfunction

    function int waiting_stripes();
      int count = 0;
      foreach (live[i]) begin
        if (!live[i].aborted) count++;
      end
      return count;
    endfunction

    // Cycles per stripe between drain starts first and first + span
    function real rate(int first, int span);
      if (first + span >= drain_cycles.size()) return -1.0;
      return real'(drain_cycles[first + span] - drain_cycles[first]) / real'(span);
    endfunction
  endclass

endpackage
