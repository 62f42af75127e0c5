Raintree-SBA microarchitecture
==============================

The block is a top level (``sba_top``) that holds four copies of one hardened
slice (``sba_slice``, instances ``u_slice0`` to ``u_slice3``). Slice n stores
lane n (bits ``64n+63:64n``) of every beat and computes lane n of every parity
word. The slices never exchange data, and no decision inside a slice depends
on lane data, so the four run cycle for cycle alike. The top never waits on a
slice: it models the slices' write queues and in-flight table itself, and
only counts committed folds from a registered status output.

Addresses
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Segment slot
     - 6 bits, 64 slots
   * - Parity slot
     - 4 bits, equal to the stripe's table entry index
   * - Data word
     - slot x 16 + beat, 1,024 words in two banks of 512
   * - Data bank
     - ``beat[0] ^ member[0]``
   * - Address in the data bank
     - ``{slot, beat[3:1]}``, 9 bits
   * - Parity word address
     - ``{parity slot, beat}``, 8 bits, in both halves of the parity bank

Shared constants stand in ``rtl/sba_defs.vh``: ``SBA_INFLIGHT_ENTRIES`` (17),
``SBA_SCAN_CHAINS_SLICE`` (10), ``SBA_SCAN_CHAINS_TOP`` (24),
``SBA_EGRESS_BEATS`` (16), ``SBA_WRITE_QUEUE`` (16).

Slice ports
-----------

Every slice port is on the south edge. Inputs are driven from top registers
and sampled by slice registers, and outputs are slice registers, so no path
crosses the boundary without a register at each end.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Group clock (``core_clk`` in func and mbist, ``shift_clk`` in shift
       and capture)
   * - ``rst_n``
     - in
     - 1
     - Raw core reset; the slice releases it through its own synchronizer,
       bypassed when ``test_mode`` is 1
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10 each
     - Scan chains; ``scan_out`` is tied low in RTL and stitched in layout
   * - ``wr_valid``
     - in
     - 1
     - Write command: store a lane and fold it into a parity word
   * - ``wr_bank``
     - in
     - 1
     - Data bank
   * - ``wr_addr``
     - in
     - 9
     - Address in the data bank
   * - ``wr_paddr``
     - in
     - 8
     - Parity word address
   * - ``wr_first``
     - in
     - 1
     - This is the stripe's first fold into that parity word: open the entry
       with the lane, without a bank read
   * - ``wr_lane``
     - in
     - 64
     - Lane data
   * - ``rd_valid``
     - in
     - 1
     - Read command for the drain
   * - ``rd_parity``
     - in
     - 1
     - 1 reads the parity word ``rd_addr[7:0]``; 0 reads the data bank
   * - ``rd_bank``, ``rd_addr``
     - in
     - 1, 9
     - Data bank and address
   * - ``rd_lane_valid``, ``rd_lane``
     - out
     - 1, 64
     - Read result, exactly 3 cycles after the command is sampled
   * - ``st_fold_valid``
     - out
     - 1
     - A parity write has landed and its entry has retired or written again
   * - ``st_fold_pslot``
     - out
     - 4
     - Parity slot of that word
   * - ``st_fold_count``
     - out
     - 3
     - Folds that this write committed for the first time (1 to 4)
   * - ``st_error``
     - out
     - 2
     - Pulses: [0] write into a full write queue, [1] new entry with the
       in-flight table full
   * - ``bist_en``
     - in
     - 1
     - SRAMs on their BIST pins (MBIST running)
   * - ``bist_valid``, ``bist_write``
     - in
     - 1 each
     - One March operation this cycle, write or read
   * - ``bist_addr``
     - in
     - 9
     - Word address; the parity banks take part only below 256
   * - ``bist_data``
     - in
     - 1
     - Background bit, written to every data bit, or expected on a read
   * - ``bist_inject``
     - in
     - 1
     - Invert bit 0 of writes to data bank 0
   * - ``bist_clear``
     - in
     - 1
     - Clear the sticky fail flags
   * - ``bist_fail``
     - out
     - 4
     - Sticky fail flags: data bank 0, data bank 1, parity low, parity high

Timing of the command bus
-------------------------

The top can issue a write command and a read command, data or parity, in the
same cycle, on their own buses. When a parity drain read and a write
command's fold read want the parity bank's port A in one cycle, the drain
read takes the port and the fold read waits in its pending entry of the
in-flight table. Ingress therefore has all 80 command slots of a stripe, 16
more than one stripe per 80 cycles needs.

Host beat to committed fold, without contention. A stage is the cycle in
which the named register holds the beat or its effect:

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Work in this cycle
   * - 0
     - host port register (skid)
     - tag lookup and checks, slot allocation, flow control
   * - 1
     - top command register (west)
     - carry the command to mid-spine
   * - 2
     - spine register (mid-spine, one copy per slice)
     - carry the command to the slice
   * - 3
     - slice command register
     - match against the in-flight table; a miss drives the parity read on
       port A unless a drain read or a waiting read takes it; the data bank
       serves a read or the oldest queued write
   * - 4
     - in-flight entry (hit or first)
     - SRAM access time; write register for port B loaded from the entry
   * - 5
     - port B write register (hit or first); capture flops (miss, read)
     - the hit's write lands at the end of this cycle; the bank word is folded
       into the pending entry
   * - 6
     - in-flight entry (miss); lane output register (read)
     - write register for port B loaded
   * - 7
     - port B write register (miss)
     - the miss's write lands at the end of this cycle

A fold has committed when its write has landed: by the start of stage 6 for a
hit or a first-member beat, and of stage 8 for a miss that reads in stage 3,
which is the specification's bound of 8 cycles from the host beat. Under
contention, and with no further beat, a fold commits at most one cycle later
for each older live entry, because a waiting read and a waiting write each
let one older entry go per cycle. Later folds can make older entries write
again. A read command sampled
into the slice command register in stage 3 gives ``rd_lane`` from the lane
output register in stage 6, 3 cycles after the slice sampled it. The credit
loop from a read issued in stage 0 to its beat leaving the egress buffer is
about 11 cycles, against 16 buffer entries.

Write queues
------------

Each data bank has a write queue of 16 entries. In the bank stage (stage 3, while the
command is in the slice command register), for each bank b:

* ``read_b``: a data read of bank b is in the bank stage.
* ``dequeue_b = occupancy_b > 0 && !read_b``; the oldest write goes to the bank.
* ``enqueue_b``: a write command for bank b is in the bank stage; it joins
  the queue at the end of the cycle.
* ``occupancy_b`` next = ``occupancy_b + enqueue_b - dequeue_b``. A write in
  the cycle it is enqueued is never dequeued in that cycle.

The queue's slots are latches (``sg13g2_dlhrq_1``), not flops. The command
register holds a write only for its bank-stage cycle, so ``write_path`` copies
every command into ``stored_addr`` and ``stored_lane`` at the end of that
cycle, and the queue notes the accepted write's slot in ``write_slot``. In the
low phase of the next cycle the slot's clock gate (``clock_gate_low``, an
inverted clock into ``sg13g2_lgcp_1``) opens the slot's latches, and they
close at the following rising edge. A slot therefore never opens at an edge
where the bank samples it, which matters for a write into a full queue: it
takes the slot that the bank reads in the accepting cycle. A write into an
empty queue can leave in the next cycle, through the open latch, which leaves
the path from the latch to the bank's pins half a cycle. The slots are reset
with the queue and are not on the scan chains, so their gates have no test
enable. In shift, a slot opens only where the shifted ``write_pending`` and
``write_slot`` select it.

The top applies the same equations in stage 0 to the commands it issues, so
its count equals the slice's count a fixed number of cycles later. It issues a
write to bank b only if ``occupancy_b < 16`` or ``dequeue_b``. It also counts
enqueues and dequeues per bank, and a stripe whose last beat has been issued
becomes data-ready once each bank's dequeue count has reached the enqueue count
taken at that beat. Only then may the drain read it. The counts are 5 bits
wide and wrap at 32, twice the depth, so that a count taken with 16 writes
queued is never equal to the dequeue count at once.

In-flight parity table
----------------------

The table has ``SBA_INFLIGHT_ENTRIES`` entries. Each holds a parity word
address, a 64-bit value, a count of folds not yet carried by a write, and the
flags pending (waiting for the bank word), read waiting (its bank read not yet
issued) and writing (a write is in flight). An entry is dirty while its count
is not zero. A parity word has at most one live entry.

* A write command is compared with every live entry.
* On a match the entry's value is XORed with the lane and written back into
  the same entry in that cycle, and the entry becomes dirty.
* On a miss with ``wr_first`` the lane opens a new entry, dirty.
* On a miss without ``wr_first`` the lane opens a pending entry, which needs
  the parity word from port A. Port A serves, in order, a parity drain read,
  the oldest entry whose read is waiting, and then this miss. A miss that gets
  the port reads in stage 3 and its entry opens with the read issued;
  otherwise the entry opens with its read waiting. The bank word is XORed into
  the entry once, two cycles after its read issues. Hits in between fold into
  the entry as usual.
* An entry that is dirty and not pending issues a write of its current value on
  port B and clears dirty; when the write lands, the entry retires unless it is
  dirty again, in which case it writes again. One write is issued per cycle,
  oldest entry first.
* Each landed write reports ``st_fold_valid`` with the parity slot and the
  number of folds it carried that no earlier write had carried.
* The engine never reads a parity word on port A in the cycle in which port B
  writes it. A pending entry is never eligible to write, and a drain reads
  only a stripe whose folds have all committed, so a word being written has
  no read outstanding.

These rules of the table were settled by the parity-pipeline model:

* A fold that arrives in the cycle in which its entry's write is issued is not
  in that write. The entry stays dirty, writes again, and the fold counts in
  the next write's ``st_fold_count``.
* An entry retires only when its write lands, it is not dirty, and no fold
  arrives in that cycle. It has at most one write in flight.
* An entry that retires in a cycle is not reused in that cycle. New entries
  take the lowest free index, and oldest first means order of opening.
* A write command with ``wr_first`` never matches a live entry. The slice
  folds it as a hit if it does.
* The top queues a stripe for drain from folds reported as committed, never
  from folds issued.

The top holds a copy of the table's control logic, the same module without
the 64-bit values, in ``host_ingress``. It is fed in stage 0 with the write
commands and parity drain reads that the slices will see in stage 3, so in
every cycle it holds the state that the slices' tables will hold three cycles
later. A beat whose command would miss while every modelled entry is live is
held (``host_ready`` low), so the slices' tables never overflow. A hit or a
beat that finds a free entry never waits. The drain-latency bound in
*Raintree-SBA interface* (section Drive egress and completions) counts host
beats at the ports, not the copy's waiting reads.

Top pipeline and tables
-----------------------

* ``host_ingress``: port register and skid register, stage 0 lookup in the
  stripe table, tag checks, slot allocation from ``seg_alloc``, ``wr_first``
  from the stripe's per-beat "folded" bits, the write-queue and in-flight
  models, and the command register.
* ``stripe_table``: 16 entries: state (free, open, full, ready, draining,
  drained, aborted), tag, member slots, beats received per member, folded bits
  per beat, folds issued and committed, sent and completed flags per member,
  write-queue snapshot and data-ready flag.
* ``seg_alloc``: 64-slot free mask with a priority encoder, two release bits
  per slot (drive, fold).
* ``drain_sched``: FIFO of ready stripes, the 80-read sequence, credits equal
  to the egress buffer's free entries less reads in flight. It issues a read
  command in stage 0 when it has a credit. Parity reads go beside ingress's
  write commands.
* ``drive_egress``: return spine register, east capture, 16-beat buffer with
  a sideband FIFO of tags, output register, and the completion port.
* ``apb_regs``: APB3 slave, ``CTRL``, ``IRQ_MASK``, the mirror, and the
  four-phase handshakes to and from the core domain.
* ``mbist_ctrl``: March C- sequencer broadcast to all slices, result
  collection.
* ``clock_reset``: the five group clock muxes and the APB clock mux (select
  ``test_mode``), reset synchronizers with test bypass.

The top compares every slice's ``st_*`` and ``rd_lane_valid`` with slice 0's
each cycle, from registers, and sets ``ERR.LOCKSTEP`` on any difference.
