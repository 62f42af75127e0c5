// Shared constants

`ifndef SBA_DEFS_VH
`define SBA_DEFS_VH

`define SBA_INFLIGHT_ENTRIES 17
`define SBA_SCAN_CHAINS_SLICE 10
`define SBA_SCAN_CHAINS_TOP 24
`define SBA_EGRESS_BEATS 16
`define SBA_WRITE_QUEUE 16

// Write queue counts wrap at twice the depth, so that a full queue is told
// from an empty one
`define SBA_QUEUE_COUNT 5

`endif
