// Raintree-SBA top level

`include "sba_defs.vh"

module sba_top (
    input  wire                            core_clk,
    input  wire                            core_rst_n,

    input  wire                            host_valid,
    output wire                            host_ready,
    input  wire [255:0]                    host_data,
    input  wire [15:0]                     host_stripe,
    input  wire [1:0]                      host_member,
    input  wire [3:0]                      host_beat,

    output wire                            drv_valid,
    input  wire                            drv_ready,
    output wire [255:0]                    drv_data,
    output wire [15:0]                     drv_stripe,
    output wire [2:0]                      drv_member,
    output wire [3:0]                      drv_beat,

    input  wire                            cpl_valid,
    output wire                            cpl_ready,
    input  wire [15:0]                     cpl_stripe,
    input  wire [2:0]                      cpl_member,

    input  wire                            apb_pclk,
    input  wire                            apb_presetn,
    input  wire                            apb_psel,
    input  wire                            apb_penable,
    input  wire                            apb_pwrite,
    input  wire [11:0]                     apb_paddr,
    input  wire [31:0]                     apb_pwdata,
    output wire [31:0]                     apb_prdata,
    output wire                            apb_pready,
    output wire                            apb_pslverr,
    output wire                            irq,

    input  wire                            test_mode,
    input  wire                            scan_en,
    input  wire                            shift_clk_top,
    input  wire                            shift_clk_s0,
    input  wire                            shift_clk_s1,
    input  wire                            shift_clk_s2,
    input  wire                            shift_clk_s3,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [`SBA_SCAN_CHAINS_TOP-1:0]   scan_in_top,
    // verilator lint_on UNUSEDSIGNAL
    output wire [`SBA_SCAN_CHAINS_TOP-1:0]   scan_out_top,
    input  wire [`SBA_SCAN_CHAINS_SLICE-1:0] scan_in_slice,
    output wire [`SBA_SCAN_CHAINS_SLICE-1:0] scan_out_s0,
    output wire [`SBA_SCAN_CHAINS_SLICE-1:0] scan_out_s1,
    output wire [`SBA_SCAN_CHAINS_SLICE-1:0] scan_out_s2,
    output wire [`SBA_SCAN_CHAINS_SLICE-1:0] scan_out_s3,

    input  wire                            mbist_start,
    output wire                            mbist_done,
    output wire                            mbist_fail
);

    wire         top_clk;
    wire         apb_clk;
    wire [3:0]   slice_clk;
    wire         top_rst_n;
    wire         apb_rst_n;

    wire [15:0]  lookup_tag;
    wire [1:0]   lookup_member;
    wire [3:0]   lookup_beat;
    wire         lookup_hit;
    wire         lookup_open;
    wire         lookup_aborted;
    wire         lookup_expected;
    wire         lookup_first;
    wire [5:0]   lookup_slot;
    wire [3:0]   lookup_entry;
    wire         entry_valid;
    wire [3:0]   entry_index;
    wire         slot_valid;
    wire [5:0]   slot_index;
    wire         write_issue;
    wire         stripe_open;
    wire         stripe_abort;
    wire         slot_take;
    wire [`SBA_QUEUE_COUNT-1:0] snapshot0;
    wire [`SBA_QUEUE_COUNT-1:0] snapshot1;
    wire [`SBA_QUEUE_COUNT-1:0] dequeue_count0;
    wire [`SBA_QUEUE_COUNT-1:0] dequeue_count1;

    wire         read_valid;
    wire         read_parity;
    wire         read_bank;
    wire [8:0]   read_addr;
    wire         ready_valid;
    wire [3:0]   ready_entry;
    wire [3:0]   head_entry;
    wire         head_ready;
    wire [15:0]  head_tag;
    wire [23:0]  head_slots;
    wire         drain_start;
    wire [3:0]   drain_start_entry;
    wire         drain_end;
    wire [3:0]   drain_end_entry;
    wire         side_valid;
    wire [3:0]   side_entry;
    wire [15:0]  side_tag;
    wire [2:0]   side_member;
    wire [3:0]   side_beat;
    wire         credit_return;
    wire         sent_valid;
    wire [3:0]   sent_entry;
    wire [2:0]   sent_member;

    wire         completion_valid;
    wire [15:0]  completion_tag;
    wire [2:0]   completion_member;
    wire         stale_completion;
    wire         bad_completion;

    wire         group_valid;
    wire         group_drive;
    wire [3:0]   group_mask;
    wire [23:0]  group_slots;
    wire         single_valid;
    wire [5:0]   single_slot;
    wire         all_free;
    wire [4:0]   open_count;
    wire [6:0]   free_count;

    wire         command_wr_valid;
    wire         command_wr_bank;
    wire [8:0]   command_wr_addr;
    wire [7:0]   command_wr_paddr;
    wire         command_wr_first;
    wire [255:0] command_wr_data;
    wire         command_rd_valid;
    wire         command_rd_parity;
    wire         command_rd_bank;
    wire [8:0]   command_rd_addr;

    wire         tag_error;
    wire [21:0]  tag_error_info;
    wire         unknown_beat;

    wire         command_request;
    wire [25:0]  command_held;
    wire         command_acknowledge;
    wire         mirror_request;
    wire         mirror_acknowledge;
    wire [62:0]  mirror_data;
    wire         inject_request;
    wire         inject;
    wire         command_stall;
    wire         command_abort;
    wire         command_release;
    wire [15:0]  command_tag;
    wire         abort_refused;
    wire         release_refused;
    wire         mbist_go;
    wire         halted;
    wire         port_closed;
    wire         lockstep_error;
    wire         overflow_error;

    wire         bist_en;
    wire         bist_valid;
    wire         bist_write;
    wire [8:0]   bist_addr;
    wire         bist_data;
    wire         bist_inject;
    wire         bist_clear;
    wire         mbist_busy;
    wire [15:0]  mbist_result;

    wire [3:0]   wr_valid;
    wire [3:0]   wr_bank;
    wire [35:0]  wr_addr;
    wire [31:0]  wr_paddr;
    wire [3:0]   wr_first;
    wire [255:0] wr_lane;
    wire [3:0]   rd_valid;
    wire [3:0]   rd_parity;
    wire [3:0]   rd_bank;
    wire [35:0]  rd_addr;
    wire [3:0]   rd_lane_valid;
    wire [255:0] rd_lane;
    wire [3:0]   st_fold_valid;
    wire [15:0]  st_fold_pslot;
    wire [11:0]  st_fold_count;
    wire [7:0]   st_error;
    wire [15:0]  bist_fail;
    wire [3:0]   lane_valid;
    wire [255:0] lane;
    wire [3:0]   fold_valid;
    wire [15:0]  fold_pslot;
    wire [11:0]  fold_count;
    wire [7:0]   slice_error;
    wire [15:0]  slice_fail;

    // Scan chains of the top group are stitched in layout
    assign scan_out_top = {`SBA_SCAN_CHAINS_TOP{1'b0}};

    // Clocks and resets
    clock_reset u_clock_reset (
        .core_clk     (core_clk),
        .apb_pclk     (apb_pclk),
        .shift_clk_top(shift_clk_top),
        .shift_clk_s0 (shift_clk_s0),
        .shift_clk_s1 (shift_clk_s1),
        .shift_clk_s2 (shift_clk_s2),
        .shift_clk_s3 (shift_clk_s3),
        .test_mode    (test_mode),
        .core_rst_n   (core_rst_n),
        .apb_presetn  (apb_presetn),
        .top_clk      (top_clk),
        .apb_clk      (apb_clk),
        .slice0_clk   (slice_clk[0]),
        .slice1_clk   (slice_clk[1]),
        .slice2_clk   (slice_clk[2]),
        .slice3_clk   (slice_clk[3]),
        .top_rst_n    (top_rst_n),
        .apb_rst_n    (apb_rst_n)
    );

    // Host ingress, stages 0 and 1
    host_ingress u_host_ingress (
        .clk              (top_clk),
        .rst_n            (top_rst_n),
        .scan_en          (scan_en),
        .host_valid       (host_valid),
        .host_ready       (host_ready),
        .host_data        (host_data),
        .host_stripe      (host_stripe),
        .host_member      (host_member),
        .host_beat        (host_beat),
        .running          (~halted & ~port_closed),
        .command_stall    (command_stall),
        .lookup_tag       (lookup_tag),
        .lookup_member    (lookup_member),
        .lookup_beat      (lookup_beat),
        .lookup_hit       (lookup_hit),
        .lookup_open      (lookup_open),
        .lookup_aborted   (lookup_aborted),
        .lookup_expected  (lookup_expected),
        .lookup_first     (lookup_first),
        .lookup_slot      (lookup_slot),
        .lookup_entry     (lookup_entry),
        .entry_valid      (entry_valid),
        .entry_index      (entry_index),
        .slot_valid       (slot_valid),
        .slot_index       (slot_index),
        .write_issue      (write_issue),
        .stripe_open      (stripe_open),
        .stripe_abort     (stripe_abort),
        .slot_take        (slot_take),
        .snapshot0        (snapshot0),
        .snapshot1        (snapshot1),
        .dequeue_count0   (dequeue_count0),
        .dequeue_count1   (dequeue_count1),
        .read_valid       (read_valid),
        .read_parity      (read_parity),
        .read_bank        (read_bank),
        .read_addr        (read_addr),
        .command_wr_valid (command_wr_valid),
        .command_wr_bank  (command_wr_bank),
        .command_wr_addr  (command_wr_addr),
        .command_wr_paddr (command_wr_paddr),
        .command_wr_first (command_wr_first),
        .command_wr_data  (command_wr_data),
        .command_rd_valid (command_rd_valid),
        .command_rd_parity(command_rd_parity),
        .command_rd_bank  (command_rd_bank),
        .command_rd_addr  (command_rd_addr),
        .tag_error        (tag_error),
        .tag_error_info   (tag_error_info),
        .unknown_beat     (unknown_beat)
    );

    // Stripes
    stripe_table u_stripe_table (
        .clk              (top_clk),
        .rst_n            (top_rst_n),
        .lookup_tag       (lookup_tag),
        .lookup_member    (lookup_member),
        .lookup_beat      (lookup_beat),
        .lookup_hit       (lookup_hit),
        .lookup_open      (lookup_open),
        .lookup_aborted   (lookup_aborted),
        .lookup_expected  (lookup_expected),
        .lookup_first     (lookup_first),
        .lookup_slot      (lookup_slot),
        .lookup_entry     (lookup_entry),
        .entry_valid      (entry_valid),
        .entry_index      (entry_index),
        .write_issue      (write_issue),
        .stripe_open      (stripe_open),
        .stripe_abort     (stripe_abort),
        .new_slot         (slot_index),
        .snapshot0        (snapshot0),
        .snapshot1        (snapshot1),
        .dequeue_count0   (dequeue_count0),
        .dequeue_count1   (dequeue_count1),
        .fold_valid       (fold_valid[0]),
        .fold_pslot       (fold_pslot[3:0]),
        .fold_count       (fold_count[2:0]),
        .ready_valid      (ready_valid),
        .ready_entry      (ready_entry),
        .command_stall    (command_stall),
        .command_tag      (command_tag),
        .command_abort    (command_abort),
        .command_release  (command_release),
        .abort_refused    (abort_refused),
        .release_refused  (release_refused),
        .completion_valid (completion_valid),
        .completion_tag   (completion_tag),
        .completion_member(completion_member),
        .bad_completion   (bad_completion),
        .sent_valid       (sent_valid),
        .sent_entry       (sent_entry),
        .sent_member      (sent_member),
        .drain_start      (drain_start),
        .drain_start_entry(drain_start_entry),
        .drain_end        (drain_end),
        .drain_end_entry  (drain_end_entry),
        .head_entry       (head_entry),
        .head_tag         (head_tag),
        .head_slots       (head_slots),
        .head_ready       (head_ready),
        .group_valid      (group_valid),
        .group_drive      (group_drive),
        .group_mask       (group_mask),
        .group_slots      (group_slots),
        .single_valid     (single_valid),
        .single_slot      (single_slot),
        .all_free         (all_free),
        .open_count       (open_count)
    );

    // Segment slots
    seg_alloc u_seg_alloc (
        .clk         (top_clk),
        .rst_n       (top_rst_n),
        .take        (slot_take),
        .slot_valid  (slot_valid),
        .slot_index  (slot_index),
        .group_valid (group_valid),
        .group_drive (group_drive),
        .group_mask  (group_mask),
        .group_slots (group_slots),
        .single_valid(single_valid),
        .single_slot (single_slot),
        .free_count  (free_count)
    );

    // Drain reads
    drain_sched u_drain_sched (
        .clk          (top_clk),
        .rst_n        (top_rst_n),
        .push_valid   (ready_valid),
        .push_entry   (ready_entry),
        .head_entry   (head_entry),
        .head_ready   (head_ready),
        .head_tag     (head_tag),
        .head_slots   (head_slots),
        .start_valid  (drain_start),
        .start_entry  (drain_start_entry),
        .end_valid    (drain_end),
        .end_entry    (drain_end_entry),
        .credit_return(credit_return),
        .read_valid   (read_valid),
        .read_parity  (read_parity),
        .read_bank    (read_bank),
        .read_addr    (read_addr),
        .side_valid   (side_valid),
        .side_entry   (side_entry),
        .side_tag     (side_tag),
        .side_member  (side_member),
        .side_beat    (side_beat)
    );

    // Egress buffer, drive port and completions
    drive_egress u_drive_egress (
        .clk              (top_clk),
        .rst_n            (top_rst_n),
        .scan_en          (scan_en),
        .lane_valid       (lane_valid[0]),
        .lane             (lane),
        .side_valid       (side_valid),
        .side_entry       (side_entry),
        .side_tag         (side_tag),
        .side_member      (side_member),
        .side_beat        (side_beat),
        .drv_valid        (drv_valid),
        .drv_ready        (drv_ready),
        .drv_data         (drv_data),
        .drv_stripe       (drv_stripe),
        .drv_member       (drv_member),
        .drv_beat         (drv_beat),
        .credit_return    (credit_return),
        .sent_valid       (sent_valid),
        .sent_entry       (sent_entry),
        .sent_member      (sent_member),
        .cpl_valid        (cpl_valid),
        .cpl_ready        (cpl_ready),
        .cpl_stripe       (cpl_stripe),
        .cpl_member       (cpl_member),
        .halted           (halted),
        .completion_valid (completion_valid),
        .completion_tag   (completion_tag),
        .completion_member(completion_member),
        .stale_completion (stale_completion)
    );

    // Core-domain registers
    core_ctrl u_core_ctrl (
        .clk                (top_clk),
        .rst_n              (top_rst_n),
        .command_request    (command_request),
        .command_held       (command_held),
        .command_acknowledge(command_acknowledge),
        .mirror_request     (mirror_request),
        .mirror_acknowledge (mirror_acknowledge),
        .mirror_data        (mirror_data),
        .inject_request     (inject_request),
        .inject             (inject),
        .mbist_start        (mbist_start),
        .command_stall      (command_stall),
        .command_abort      (command_abort),
        .command_release    (command_release),
        .command_tag        (command_tag),
        .abort_refused      (abort_refused),
        .release_refused    (release_refused),
        .all_free           (all_free),
        .mbist_go           (mbist_go),
        .halted             (halted),
        .port_closed        (port_closed),
        .tag_error          (tag_error),
        .tag_error_info     (tag_error_info),
        .unknown_beat       (unknown_beat),
        .bad_completion     (bad_completion),
        .stale_completion   (stale_completion),
        .lockstep_error     (lockstep_error),
        .overflow_error     (overflow_error),
        .open_count         (open_count),
        .free_count         (free_count),
        .mbist_busy         (mbist_busy),
        .mbist_done         (mbist_done),
        .mbist_fail         (mbist_fail),
        .mbist_result       (mbist_result)
    );

    // APB registers
    apb_regs u_apb_regs (
        .clk                (apb_clk),
        .rst_n              (apb_rst_n),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .irq                (irq),
        .command_request    (command_request),
        .command_held       (command_held),
        .command_acknowledge(command_acknowledge),
        .mirror_request     (mirror_request),
        .mirror_acknowledge (mirror_acknowledge),
        .mirror_source      (mirror_data),
        .mbist_inject       (inject_request)
    );

    // Memory test
    mbist_ctrl u_mbist_ctrl (
        .clk        (top_clk),
        .rst_n      (top_rst_n),
        .start      (mbist_go),
        .inject     (inject),
        .fail       (slice_fail),
        .bist_en    (bist_en),
        .bist_valid (bist_valid),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .bist_inject(bist_inject),
        .bist_clear (bist_clear),
        .busy       (mbist_busy),
        .done       (mbist_done),
        .failed     (mbist_fail),
        .result     (mbist_result)
    );

    // Lockstep compare of the registered slice status
    lockstep_check u_lockstep_check (
        .clk       (top_clk),
        .rst_n     (top_rst_n),
        .fold_valid(fold_valid),
        .fold_pslot(fold_pslot),
        .fold_count(fold_count),
        .error     (slice_error),
        .lane_valid(lane_valid),
        .mismatch  (lockstep_error),
        .overflow  (overflow_error)
    );

    // Spine registers, one set for each slice, so that every slice sees a command in the same cycle

    spine_stage u_spine0 (
        .clk              (top_clk),
        .rst_n            (top_rst_n),
        .command_wr_valid (command_wr_valid),
        .command_wr_bank  (command_wr_bank),
        .command_wr_addr  (command_wr_addr),
        .command_wr_paddr (command_wr_paddr),
        .command_wr_first (command_wr_first),
        .command_wr_lane  (command_wr_data[0 +: 64]),
        .command_rd_valid (command_rd_valid),
        .command_rd_parity(command_rd_parity),
        .command_rd_bank  (command_rd_bank),
        .command_rd_addr  (command_rd_addr),
        .wr_valid         (wr_valid[0]),
        .wr_bank          (wr_bank[0]),
        .wr_addr          (wr_addr[0 +: 9]),
        .wr_paddr         (wr_paddr[0 +: 8]),
        .wr_first         (wr_first[0]),
        .wr_lane          (wr_lane[0 +: 64]),
        .rd_valid         (rd_valid[0]),
        .rd_parity        (rd_parity[0]),
        .rd_bank          (rd_bank[0]),
        .rd_addr          (rd_addr[0 +: 9]),
        .rd_lane_valid    (rd_lane_valid[0]),
        .rd_lane          (rd_lane[0 +: 64]),
        .st_fold_valid    (st_fold_valid[0]),
        .st_fold_pslot    (st_fold_pslot[0 +: 4]),
        .st_fold_count    (st_fold_count[0 +: 3]),
        .st_error         (st_error[0 +: 2]),
        .bist_fail        (bist_fail[0 +: 4]),
        .lane_valid       (lane_valid[0]),
        .lane             (lane[0 +: 64]),
        .fold_valid       (fold_valid[0]),
        .fold_pslot       (fold_pslot[0 +: 4]),
        .fold_count       (fold_count[0 +: 3]),
        .error            (slice_error[0 +: 2]),
        .fail             (slice_fail[0 +: 4])
    );

    spine_stage u_spine1 (
        .clk              (top_clk),
        .rst_n            (top_rst_n),
        .command_wr_valid (command_wr_valid),
        .command_wr_bank  (command_wr_bank),
        .command_wr_addr  (command_wr_addr),
        .command_wr_paddr (command_wr_paddr),
        .command_wr_first (command_wr_first),
        .command_wr_lane  (command_wr_data[64 +: 64]),
        .command_rd_valid (command_rd_valid),
        .command_rd_parity(command_rd_parity),
        .command_rd_bank  (command_rd_bank),
        .command_rd_addr  (command_rd_addr),
        .wr_valid         (wr_valid[1]),
        .wr_bank          (wr_bank[1]),
        .wr_addr          (wr_addr[9 +: 9]),
        .wr_paddr         (wr_paddr[8 +: 8]),
        .wr_first         (wr_first[1]),
        .wr_lane          (wr_lane[64 +: 64]),
        .rd_valid         (rd_valid[1]),
        .rd_parity        (rd_parity[1]),
        .rd_bank          (rd_bank[1]),
        .rd_addr          (rd_addr[9 +: 9]),
        .rd_lane_valid    (rd_lane_valid[1]),
        .rd_lane          (rd_lane[64 +: 64]),
        .st_fold_valid    (st_fold_valid[1]),
        .st_fold_pslot    (st_fold_pslot[4 +: 4]),
        .st_fold_count    (st_fold_count[3 +: 3]),
        .st_error         (st_error[2 +: 2]),
        .bist_fail        (bist_fail[4 +: 4]),
        .lane_valid       (lane_valid[1]),
        .lane             (lane[64 +: 64]),
        .fold_valid       (fold_valid[1]),
        .fold_pslot       (fold_pslot[4 +: 4]),
        .fold_count       (fold_count[3 +: 3]),
        .error            (slice_error[2 +: 2]),
        .fail             (slice_fail[4 +: 4])
    );

    spine_stage u_spine2 (
        .clk              (top_clk),
        .rst_n            (top_rst_n),
        .command_wr_valid (command_wr_valid),
        .command_wr_bank  (command_wr_bank),
        .command_wr_addr  (command_wr_addr),
        .command_wr_paddr (command_wr_paddr),
        .command_wr_first (command_wr_first),
        .command_wr_lane  (command_wr_data[128 +: 64]),
        .command_rd_valid (command_rd_valid),
        .command_rd_parity(command_rd_parity),
        .command_rd_bank  (command_rd_bank),
        .command_rd_addr  (command_rd_addr),
        .wr_valid         (wr_valid[2]),
        .wr_bank          (wr_bank[2]),
        .wr_addr          (wr_addr[18 +: 9]),
        .wr_paddr         (wr_paddr[16 +: 8]),
        .wr_first         (wr_first[2]),
        .wr_lane          (wr_lane[128 +: 64]),
        .rd_valid         (rd_valid[2]),
        .rd_parity        (rd_parity[2]),
        .rd_bank          (rd_bank[2]),
        .rd_addr          (rd_addr[18 +: 9]),
        .rd_lane_valid    (rd_lane_valid[2]),
        .rd_lane          (rd_lane[128 +: 64]),
        .st_fold_valid    (st_fold_valid[2]),
        .st_fold_pslot    (st_fold_pslot[8 +: 4]),
        .st_fold_count    (st_fold_count[6 +: 3]),
        .st_error         (st_error[4 +: 2]),
        .bist_fail        (bist_fail[8 +: 4]),
        .lane_valid       (lane_valid[2]),
        .lane             (lane[128 +: 64]),
        .fold_valid       (fold_valid[2]),
        .fold_pslot       (fold_pslot[8 +: 4]),
        .fold_count       (fold_count[6 +: 3]),
        .error            (slice_error[4 +: 2]),
        .fail             (slice_fail[8 +: 4])
    );

    spine_stage u_spine3 (
        .clk              (top_clk),
        .rst_n            (top_rst_n),
        .command_wr_valid (command_wr_valid),
        .command_wr_bank  (command_wr_bank),
        .command_wr_addr  (command_wr_addr),
        .command_wr_paddr (command_wr_paddr),
        .command_wr_first (command_wr_first),
        .command_wr_lane  (command_wr_data[192 +: 64]),
        .command_rd_valid (command_rd_valid),
        .command_rd_parity(command_rd_parity),
        .command_rd_bank  (command_rd_bank),
        .command_rd_addr  (command_rd_addr),
        .wr_valid         (wr_valid[3]),
        .wr_bank          (wr_bank[3]),
        .wr_addr          (wr_addr[27 +: 9]),
        .wr_paddr         (wr_paddr[24 +: 8]),
        .wr_first         (wr_first[3]),
        .wr_lane          (wr_lane[192 +: 64]),
        .rd_valid         (rd_valid[3]),
        .rd_parity        (rd_parity[3]),
        .rd_bank          (rd_bank[3]),
        .rd_addr          (rd_addr[27 +: 9]),
        .rd_lane_valid    (rd_lane_valid[3]),
        .rd_lane          (rd_lane[192 +: 64]),
        .st_fold_valid    (st_fold_valid[3]),
        .st_fold_pslot    (st_fold_pslot[12 +: 4]),
        .st_fold_count    (st_fold_count[9 +: 3]),
        .st_error         (st_error[6 +: 2]),
        .bist_fail        (bist_fail[12 +: 4]),
        .lane_valid       (lane_valid[3]),
        .lane             (lane[192 +: 64]),
        .fold_valid       (fold_valid[3]),
        .fold_pslot       (fold_pslot[12 +: 4]),
        .fold_count       (fold_count[9 +: 3]),
        .error            (slice_error[6 +: 2]),
        .fail             (slice_fail[12 +: 4])
    );

    // Slices; each releases the raw core reset through its own synchronizer

    sba_slice u_slice0 (
        .clk          (slice_clk[0]),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in_slice),
        .scan_out     (scan_out_s0),
        .wr_valid     (wr_valid[0]),
        .wr_bank      (wr_bank[0]),
        .wr_addr      (wr_addr[0 +: 9]),
        .wr_paddr     (wr_paddr[0 +: 8]),
        .wr_first     (wr_first[0]),
        .wr_lane      (wr_lane[0 +: 64]),
        .rd_valid     (rd_valid[0]),
        .rd_parity    (rd_parity[0]),
        .rd_bank      (rd_bank[0]),
        .rd_addr      (rd_addr[0 +: 9]),
        .rd_lane_valid(rd_lane_valid[0]),
        .rd_lane      (rd_lane[0 +: 64]),
        .st_fold_valid(st_fold_valid[0]),
        .st_fold_pslot(st_fold_pslot[0 +: 4]),
        .st_fold_count(st_fold_count[0 +: 3]),
        .st_error     (st_error[0 +: 2]),
        .bist_en      (bist_en),
        .bist_valid   (bist_valid),
        .bist_write   (bist_write),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_inject  (bist_inject),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[0 +: 4])
    );

    sba_slice u_slice1 (
        .clk          (slice_clk[1]),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in_slice),
        .scan_out     (scan_out_s1),
        .wr_valid     (wr_valid[1]),
        .wr_bank      (wr_bank[1]),
        .wr_addr      (wr_addr[9 +: 9]),
        .wr_paddr     (wr_paddr[8 +: 8]),
        .wr_first     (wr_first[1]),
        .wr_lane      (wr_lane[64 +: 64]),
        .rd_valid     (rd_valid[1]),
        .rd_parity    (rd_parity[1]),
        .rd_bank      (rd_bank[1]),
        .rd_addr      (rd_addr[9 +: 9]),
        .rd_lane_valid(rd_lane_valid[1]),
        .rd_lane      (rd_lane[64 +: 64]),
        .st_fold_valid(st_fold_valid[1]),
        .st_fold_pslot(st_fold_pslot[4 +: 4]),
        .st_fold_count(st_fold_count[3 +: 3]),
        .st_error     (st_error[2 +: 2]),
        .bist_en      (bist_en),
        .bist_valid   (bist_valid),
        .bist_write   (bist_write),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_inject  (bist_inject),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[4 +: 4])
    );

    sba_slice u_slice2 (
        .clk          (slice_clk[2]),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in_slice),
        .scan_out     (scan_out_s2),
        .wr_valid     (wr_valid[2]),
        .wr_bank      (wr_bank[2]),
        .wr_addr      (wr_addr[18 +: 9]),
        .wr_paddr     (wr_paddr[16 +: 8]),
        .wr_first     (wr_first[2]),
        .wr_lane      (wr_lane[128 +: 64]),
        .rd_valid     (rd_valid[2]),
        .rd_parity    (rd_parity[2]),
        .rd_bank      (rd_bank[2]),
        .rd_addr      (rd_addr[18 +: 9]),
        .rd_lane_valid(rd_lane_valid[2]),
        .rd_lane      (rd_lane[128 +: 64]),
        .st_fold_valid(st_fold_valid[2]),
        .st_fold_pslot(st_fold_pslot[8 +: 4]),
        .st_fold_count(st_fold_count[6 +: 3]),
        .st_error     (st_error[4 +: 2]),
        .bist_en      (bist_en),
        .bist_valid   (bist_valid),
        .bist_write   (bist_write),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_inject  (bist_inject),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[8 +: 4])
    );

    sba_slice u_slice3 (
        .clk          (slice_clk[3]),
        .rst_n        (core_rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in_slice),
        .scan_out     (scan_out_s3),
        .wr_valid     (wr_valid[3]),
        .wr_bank      (wr_bank[3]),
        .wr_addr      (wr_addr[27 +: 9]),
        .wr_paddr     (wr_paddr[24 +: 8]),
        .wr_first     (wr_first[3]),
        .wr_lane      (wr_lane[192 +: 64]),
        .rd_valid     (rd_valid[3]),
        .rd_parity    (rd_parity[3]),
        .rd_bank      (rd_bank[3]),
        .rd_addr      (rd_addr[27 +: 9]),
        .rd_lane_valid(rd_lane_valid[3]),
        .rd_lane      (rd_lane[192 +: 64]),
        .st_fold_valid(st_fold_valid[3]),
        .st_fold_pslot(st_fold_pslot[12 +: 4]),
        .st_fold_count(st_fold_count[9 +: 3]),
        .st_error     (st_error[6 +: 2]),
        .bist_en      (bist_en),
        .bist_valid   (bist_valid),
        .bist_write   (bist_write),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_inject  (bist_inject),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[12 +: 4])
    );

endmodule
