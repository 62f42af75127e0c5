include = "signoff/sba_slice.limits.toml"
design = "designs/sba_slice.json"

[files]
synth = "build/sba_slice/synth/sba_slice.v"
def = "build/sba_slice/final/sba_slice.def"
gds = "build/sba_slice/final/sba_slice.gds"

# Modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/sba_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sba_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sba_slice_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sba_slice_mbist.sdc"]

# Data and parity banks
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Port budgets toward the top
# Each functional port has a spine register in the top at its other end. The
# top keeps 4.0 ns of the core period for its side, and the slice the rest.
[[timing.port]]
name = ["wr_*", "rd_*", "st_*", "bist_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Idle scan pins share the period as the functional ports do.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Broadcast scan inputs change up to 17 ns after slice 0's own shift edge.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 16.0]

# Test inputs come from top pins through buffers alone.
[[timing.port]]
name = ["scan_in*", "scan_en", "rst_n"]
modes = ["capture"]
input_ns = [0.0, 8.0]

# Scan outputs carry the top's clock insertion and the wire to its pins.
[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan enable and test mode at their functional values
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in after the floorplan and stitched after placement"

# Write queue slots
[[allow]]
what = "latch"
names = ["u_write_path.u_queue0.slot*", "u_write_path.u_queue1.slot*"]
reason = "each write queue stores its 16 slots in latches, written in the low phase of the cycle after the write is accepted"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously, released through the slice's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode passes rst_n around the synchronizer; the tester holds it high in shift and drives it as timed data in capture"

# Slice bench at its own ports, for coverage and mutants
[[extra_bench]]
top = "sba_slice_tb"
files = ["tb/sba_slice_tb.sv"]
plusargs = [
    "+test=folds +seed=1",
    "+test=queues +seed=2",
    "+test=resets +seed=3",
    "+test=bist +seed=4",
    "+test=folds +seed=5",
    "+test=resets +seed=6",
]

# Power of the top's workload run
[power]
workload = "test=workload,seed=1"

# Kit decks
# The extra rules take over an hour on a die of this size and run on one core;
# a release of over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

# Outline frozen with release 1.0's RTL (specification, Slice outline)
[[goal]]
figure = "die_width_um"
min = 1207.19
max = 1207.21
[[goal]]
figure = "die_height_um"
min = 1357.01
max = 1357.03
