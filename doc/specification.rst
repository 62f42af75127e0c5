Raintree-SBA specification
==========================

Raintree-SBA is the write-cache stripe buffer and RAID-5 parity engine of a
flash-recorder controller. It buffers host write segments, folds the parity of
each 4+1 stripe as the data arrives, and drains data and parity to the drive
channel. It is built in IHP SG13G2 at 120 MHz as a top level (``sba_top``)
that holds four placements of one hardened slice (``sba_slice``) and 16 SRAMs
in all.

What you see at the ports and registers is specified in *Raintree-SBA
interface*. The slice ports, addresses and pipeline stages are in
*Raintree-SBA microarchitecture*. This page gives the design behind them and
derives its main sizes and margins. No synthesis, layout or simulation had run
when it was written, so all cell counts, flop counts and areas below are
estimates. The first synthesis and layout runs replace these figures, and
their records are kept in ``runs/``.

Data flow
---------

A segment is 512 bytes, carried as 16 beats of 256 bits. Four data members and
one parity member form a stripe. Each beat is split into four 64-bit lanes,
and lane n goes to slice n. A slice therefore holds a quarter of each segment
and computes a quarter of each parity word, and the slices never exchange
data.

1. The top registers each host beat at the west edge, checks its tags, finds
   the stripe's parity slot and the member's segment slot, and sends one write
   command with the four lanes to the slices.
2. Each slice writes its lane into a data bank and folds it into the parity
   word of that stripe and beat.
3. When all 64 beats of a stripe are in and all its folds have committed,
   the top queues the stripe for drain. It reads the four data members and
   then the parity member from all slices in lockstep and sends the 80 beats
   out of the east edge.
4. The drive returns one completion per segment. A data segment is freed when
   its completion has arrived and all folds of its stripe have committed. The
   parity slot and the stripe's table entry are freed by the fifth completion.

Tag errors, aborts, stale completions and resets are handled as
*Raintree-SBA interface* describes.

The slices run in lockstep. No decision inside a slice depends on lane data, so
the four stay cycle for cycle alike. The top does not wait on a combinational
signal from a slice. It models the write queues and the in-flight table
itself, and compares the slices' registered status outputs with slice 0's to
set ``ERR.LOCKSTEP``.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - top
     - ``host_ingress``
     - Port and skid registers, tag checks, slot allocation, write commands
   * - top
     - ``stripe_table``
     - 16 open stripes in flops: tag, parity slot, member slots, fold counts
   * - top
     - ``seg_alloc``
     - Free list of the 64 segment slots and their two release bits
   * - top
     - ``drain_sched``
     - Queue of ready stripes, read sequence, egress credits
   * - top
     - ``drive_egress``
     - Lane capture, 16-beat egress buffer, output register, completion port
   * - top
     - ``apb_regs``
     - APB3 slave in the APB clock domain, status mirror, command handshake
   * - top
     - ``mbist_ctrl``
     - March C- controller for all 16 SRAMs, broadcast to the slices
   * - top
     - ``clock_reset``
     - Group clock muxes, reset synchronizers, test-mode controls
   * - slice
     - ``write_path``
     - Command register, one write queue per data bank, bank arbitration
   * - slice
     - ``parity_engine``
     - In-flight table, address match and forwarding, parity bank ports
   * - slice
     - ``read_path``
     - Read commands, SRAM output capture, lane output register
   * - slice
     - ``bist_collar``
     - Pattern expansion, compare and sticky fail flags for the slice's SRAMs

Rate and capacity
~~~~~~~~~~~~~~~~~

A stripe leaves as 80 beats and arrives as 64, so egress sets the rate at one
stripe per 80 cycles while ingress carries a beat in 64 of them. *Raintree-SBA
interface* defines how the figure is measured (section Sustained rate).

.. list-table::
   :header-rows: 1

   * - Item
     - Per slice
     - Derivation
   * - Data words
     - 1,024
     - two banks of 512
   * - Segment slots
     - 64
     - 1,024 words of 16 beats
   * - Parity words
     - 256
     - one 64-bit word per address of the two 256x32 banks
   * - Parity slots
     - 16
     - 256 words of 16 beats
   * - Open stripes
     - 16
     - one parity slot each, and 16 x 4 = 64 segment slots

Both limits are reached at the same load. This is why the host may have at
most 16 stripes partly sent, and why a beat that would start a 17th waits.

Storage bound
~~~~~~~~~~~~~

A stripe holds its table entry and parity slot from its first host beat until
its fifth completion. At one stripe per 80 cycles the 16 entries hold the
stripes that entered in the last 16 x 80 = 1,280 cycles, so a stripe that
lives longer than that makes storage, not egress, bound the rate. A stripe
lives longest when the host keeps S stripes partly sent at once, for example
S stripes interleaved beat by beat, and the last of them to drain is the one
that counts. With D in-flight entries (``SBA_INFLIGHT_ENTRIES``) and C the
completion latency from a segment's last drive beat to its completion:

.. list-table::
   :header-rows: 1

   * - Part of the last stripe's life
     - Cycles
   * - Receiving the S stripes at one beat a cycle
     - 64 x S
   * - Waiting for the other S - 1 stripes to drain
     - 80 x (S - 1)
   * - Drain latency with every other in-flight entry live ahead of its
       last fold
     - 23 + D - 1
   * - Its own 80 drive beats
     - 80
   * - Its last completion
     - C
   * - Total, which must not exceed 1,280
     - 144 x S + C + 22 + D

The rate of one stripe per 80 cycles therefore needs 144 x S + C <= 1,258 - D,
which is 1,241 at the chosen depth of 17. *Raintree-SBA interface* states
the condition in its section Sustained rate.

``make rate-check`` at commit 1ddb932 ran the host orders of
``tests/cases/rate_runs.txt`` on the RTL with 16-entry write queues. Every
one of the 63 figures within the bound was 80.00 cycles per stripe: 32 seeds
of the workload, members sent one after another, groups of 1 to 8
interleaved stripes with the completion latency at the bound's edge, 16
stripes drained back to back, and groups of 1 to 8 phased stripes (section
Data banks) at the bound's edge, at four more seeds, at swept latencies and
with a phase drawn for each stripe. Two orders beyond the bound were reported
and not judged.

.. list-table::
   :header-rows: 1

   * - Order beyond the bound
     - 144 x S + C
     - Cycles per stripe
   * - 8 stripes interleaved, completions 120 cycles past the bound
     - 1,361
     - 85.44
   * - 9 stripes interleaved, completions within 64 cycles
     - 1,360
     - 83.18

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Per slice
     - Size (µm)
     - Area (mm²)
   * - Data banks
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - 784.48 x 191.34
     - 0.150 each
   * - Parity banks
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2
     - 702.83 x 136.97
     - 0.096 each

Sizes are read from the macros' LEF in the PDK. The four macros of a slice
take 0.493 mm². Each macro stands behind a wrapper (``sram_sp_512x64``,
``sram_tp_256x32``), with ``A_DLY`` and ``B_DLY`` tied to 1. Clock gates
(``clock_gate`` on ``sg13g2_slgcp_1``), clock muxes, synchronizers and reset
synchronizers have wrappers too.

Data banks
~~~~~~~~~~

A data word is ``slot x 16 + beat``. The bank is ``beat[0] ^ member[0]`` and
the address in the bank is ``{slot, beat[3:1]}``. Each bank serves one access
per cycle and drain reads go first. Ingress writes wait in a queue of 16
entries per bank, and a segment is drained only after its 16 writes have left
the queues.

The bank select includes ``member[0]`` because a select on ``beat[0]`` alone
fails when stripes interleave. With S stripes sent beat by beat, 4S writes in a
row then go to one bank while the drain takes that bank every other cycle. A
cycle model of that case gave 80, 81, 85, 89 and 93 cycles per stripe for 1,
3, 4, 8 and 16 stripes with 4-entry queues (*Raintree-SBA design review*, R2).

The queue depth follows from the longest run of writes to one bank. A bank
that is read every other cycle takes one write per two cycles, so a run of R
writes at one per cycle leaves about R/2 in its queue. It can leave R/2 + 1,
because a write never leaves its queue in the cycle it arrives, and the drain
reads one bank twice in a row where one member's segment ends and the next
begins. Each member's beats alternate
between the banks, so with S stripes partly sent the host can send, at each
beat, a member whose next beat goes to the same bank, until each of the 4S
members has sent one. R is therefore at most 4S. The phased order reaches it,
in which the odd members run one beat ahead of the even ones, so that the
four beats of each step share a bank. The storage bound (section Storage
bound) admits at most 8 stripes partly sent, so R is at most 32. A run of 32
can need 17 entries in some alignments with the drain, and the queue is 16
deep, since its pointers wrap as a power of two. The seventeenth write then
holds ingress for one cycle, which the 16 spare ingress cycles of each stripe
absorb. Each member writes 8 beats to each bank, so across a stripe the banks
stay balanced.

With 8 entries, runs of 20 to 32 writes held ingress often enough to miss the
rate. On the RTL before the queues were deepened (commit e4861ed), with the
bench's phased groups in which every stripe of a group takes the same phase,
``make rate-check`` measured 81.36, 82.11, 84.77 and 85.09 cycles per stripe
for groups of 5, 6, 7 and 8 stripes at the storage bound's edge. With 16
entries the same runs measure 80.00 (commit 1ddb932).

Parity banks and their ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A parity word is 64 bits, held as low and high halves in two 256x32 two-port
macros at ``{parity slot, beat}``. Port A reads and port B writes.

.. list-table::
   :header-rows: 1

   * - Access
     - Port
     - Per stripe, at most
     - Reason
   * - Fold reads
     - A
     - 48
     - members 1 to 3 may miss on each of the 16 words, and the first fold
       needs no read
   * - Drain reads
     - A
     - 16
     - the parity member
   * - Writes
     - B
     - 64
     - a write is issued only when its entry holds a fold not yet written
   * - Total
     -
     - 128
     - against 160 port-cycles (two ports for 80 cycles)

Port A carries 64 accesses in 80 cycles and port B 64. Port A serves, in each
cycle, the parity drain read first, then the oldest entry of the in-flight
table whose fold read is waiting, then a miss in the slice command register.
A write command may share its cycle with a parity drain read. Its fold read,
if it misses, then waits in its pending entry, and later folds to that word
hit the entry as usual. The bank word is XORed in once, when its read
returns. Ingress therefore keeps all 80 command slots of a stripe, and the
host waits only when the in-flight table would overflow (section In-flight
parity table).

The drain read goes first because egress sets the rate. With fold reads
first, a run of 48 misses (members sent one after another) would hold back
the parity reads, empty the egress buffer and cost egress up to 16 cycles per
stripe. With drain reads first the cost moves into the table, whose depth
covers the waiting reads of one parity burst.

The two-port macro has no same-address protection. A fold read is issued
only for a pending entry, and a pending entry never writes, so port A can't
read the word that port B is writing. A stripe is drained only after all its
folds have committed.

SRAM timing
~~~~~~~~~~~

The values below are read from the macros' Liberty at ``slow_1p08V_125C``, at
the smallest slew and load.

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock to output
     - With 5% derate
     - Left of 8.083 ns
   * - 512x64 data bank
     - 6.42 ns
     - 6.74 ns
     - 1.34 ns
   * - 256x32 parity bank
     - 5.25 ns
     - 5.51 ns
     - 2.57 ns

The 8.083 ns is the 8.333 ns period less 0.25 ns of setup uncertainty. What is
left must cover the wire to the next flop and its setup, so each SRAM output
is captured in a flop at the macro's pin edge with no logic in between.

Input hold at the macros is 0.85 ns on address pins and 1.0 to 1.2 ns on data
and mask pins at the slow corner. A flop on the same clock reaches these pins
sooner, so each of them needs delay. To save hold buffers, the SRAM clock pins
may be tapped up to 0.3 ns ahead of the flops that drive them, inside the
group's skew limit. The tap takes the same 0.3 ns from the setup of the
macro's inputs, which need about 1 ns at most, and adds it to the output
paths above.

In-flight parity table
----------------------

Folds into one parity word follow back to back through a one-cycle loop:
address match against all live entries, the forwarding select, and the XOR
into the entry. Pipelining can't remove this hazard, because a fold stays
outstanding until its write lands. The table depth ``INFLIGHT_ENTRIES``
(``SBA_INFLIGHT_ENTRIES``) is therefore set by how long entries live.

From the stage table in *Raintree-SBA microarchitecture* (section Timing of
the command bus), a fold without contention has committed by the start of
stage 6 for a hit or a first fold and of stage 8 for a miss, so at most 8
cycles after its host beat. A miss in the slice command register reads port
A in that cycle when no drain read and no waiting read want it, so an
uncontended miss keeps this bound. Under contention a fold waits behind
older entries on either port: a miss whose read finds port A busy waits in
its pending entry, and an entry ready to write waits on port B behind older
entries that are ready too. When no further beat arrives, a fold therefore
commits at most one cycle later for each older live entry, which is what the
drain-latency bound of *Raintree-SBA interface* counts. Later folds can make
older entries write again and delay it further.

The ports do not show which entries are live, so the interface counts the
host beats taken in a window of W cycles before the stripe's last beat
instead. W must cover the longest time for which a live entry can hold a fold
that no landed write carries yet, counted from the host port. A beat reaches
the top's copy of the table 1 cycle after it is taken, or up to 23 cycles
later if ingress holds it while the table is full, because the oldest entry
then needs at most the rest of a burst (16 cycles), its word (3) and two
writes (4). The entry's read then waits for at most one parity burst (16)
and the reads of the older entries (D - 1), and its bank word arrives 3
cycles after the read. Its write waits for the older entries' writes. An
older entry writes at most once for each fold that it takes, and a parity
word takes four folds, so that wait is at most 4 x (D - 1) cycles. The
entry's own write and retirement take 2. W is therefore 1 + 23 + 16 +
(D - 1) + 3 + 4 x (D - 1) + 2 = 5D + 40, which is 125 at depth 17. The terms
can overlap, so W is not tight, but every entry live ahead of the last fold
then holds the fold of a different beat taken in the window.

The top holds a copy of the table's control (addresses, live, pending, read
waiting, writing, fold counts, age order, allocation and retirement), fed with
the same write commands and parity drain reads a fixed number of cycles before
the slices see them. The slices' decisions never depend on lane data, so the
copy is exact, and the top holds a host beat only when it would open an entry
while every entry is live. A count of folds from issue to report would not do,
because it holds each fold for about 10 cycles against 2 to 4 cycles of real
table life, and would stop ingress during every parity burst.

The depth follows from the parity burst. A stripe's 16 parity drain reads
take port A for 16 cycles in a row. With the host sending a beat every cycle
and every beat a miss (members 1 to 3 sent one after another), 16 entries
open with their reads waiting. About 4 entries are already in progress when
the burst starts (a hit or first fold lives 2 cycles, an uncontended miss
4). After the burst port A serves one waiting read per cycle, oldest
first, and a served entry stays live 4 more cycles while its bank word
returns and its write lands. Writes leave on port B one per cycle in order of
opening, so an entry whose fold arrives during its own write stays live for a
second write. The host therefore never waits at about 20 entries, and at 16
the table can fill during a burst.

Each entry holds an 8-bit address, a 64-bit value and its flags, about 81
flops and about 7,000 µm² placed, about 0.45% of the slice core. The slice's
scan chains (8 when the depth was chosen) must stay at or under 450 flops each. The RTL works at any
depth from 8 to 24. Among the depths at which the host never waits on the
table in the workload, the one nearest the planned 14,000 cells per slice is
chosen. The table below gives, for each depth, the slice's cells and flops
after synthesis (four SRAMs included), the flops per chain with 8 chains, and
the cycles in which the top's copy of the table held ingress in the bench's
workload (seeds 1 and 21 to 25), ``serial_members``, ``interleave16`` and
``drive_stalls`` runs, from the RTL of change P1.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Flops
     - Per chain
     - Cycles held (workload / serial / interleave16 / stalls)
   * - 12
     - 10,669
     - 2,692
     - 337
     - 28 to 66 / 241 / 6 / 22
   * - 14
     - 12,002
     - 2,879
     - 360
     - 22 to 58 / 162 / 0 / 6
   * - 15
     - 12,783
     - 2,974
     - 372
     - 20 to 48 / 117 / 0 / 3
   * - 16
     - 13,400
     - 3,070
     - 384
     - 0
   * - 17
     - 14,143
     - 3,167
     - 396
     - 0
   * - 18
     - 14,883
     - 3,265
     - 408
     - 0
   * - 20
     - 16,304
     -
     - 433
     - not run
   * - 22
     - 17,664
     -
     - 458
     - not run

From 16 entries up the host never waits, and at most 16 entries were live
with 16 reads waiting. The depth is 17, which gives 14,143 cells, nearest the
planned 14,000, and one entry to spare over the measured peak. Chains then
held about 396 flops, and depths of 22 and more would have broken the
450-flop chain limit with 8 chains. The deeper write queues that came later
raised the slice to 16,563 cells in this count and 4,339 flops in release
1.1. With the queue slots in latches it has 2,086 flops in 10 chains (section
Scan).
The one-cycle loop (address match, hit and the XOR into the entry) keeps
4.55 ns of slack at the slow corner after synthesis at depth 17, against
4.93 ns before the change; the closest path in the engine is the lowest-free
search into the entries' load enables (0.159 ns with synthesis's wire
estimate, against 0.137 ns before).

Egress
------

The drain scheduler issues a read only against a free entry of the egress
buffer (a credit), and the credit returns when the beat leaves. The loop is:

.. list-table::
   :header-rows: 1

   * - Part of the loop
     - Cycles
   * - Issue to the slice command register (stages 0 to 3)
     - 3
   * - Slice read to ``rd_lane``
     - 3
   * - Return spine register, east capture, buffer write
     - about 3
   * - Output register and credit return
     - about 2
   * - Total
     - about 11

To send one beat per cycle, the buffer must hold at least as many beats as
the loop has cycles. The buffer has 16 entries (``SBA_EGRESS_BEATS``), which
leaves about 5 beats for a spine stage added in layout and for parity reads
running ahead. With the 3 beats of buffering that registers alone would give,
the rate would be about 3 beats per 10 cycles, or 267 cycles per stripe
(*Raintree-SBA design review*, R3). The buffer and its tag FIFO are about
4,500 flops, and about 6,000 cells are added to the top's estimate for them.

Top size
--------

The plan put the top at about 16,000 cells, and at about 22,000 with the egress
buffer. The synthesis of the release 1.1 layouts gave 30,254 standard cells,
9,825 of them flops, against the limit of 32,000. Release 1.4, around the
slice with its queue slots in latches and with the status mirror's 3-bit
settling count, gives 30,385 cells and 9,828 flops, and with four slices of
16,664 cells the block holds 97,041 cells after synthesis, where the plan
expected about 72,000. You should plan on these figures for the top: about
30,400 cells and 9,800 flops after synthesis.

The table counts by unit the synthesized netlist of release 1.4, from the
``make signoff`` of that release (30,385 cells, 9,828 flops). A flop belongs to the
unit that its name gives. A logic cell belongs to the unit whose flops it
feeds or, when it feeds none, to the unit whose flops drive it. Cells that
feed flops of several units are listed apart. Most of them are the stripe
lookup of stage 0, which ingress, the stripe table, the allocator and the
status logic share, and the fold release between the stripe table and the
drain scheduler.

.. include:: top_cells.inc

The estimate was low for these reasons:

* The egress buffer and its tags hold 4,528 flops, and its read port is a
  16-to-1 multiplexer on every data and tag bit. With the east capture and
  the output register (256 flops each), ``drive_egress`` has 9,117 cells
  where the plan allowed 6,000.
* Each stripe table entry keeps 118 flops (beat counts and slots per member,
  folded bits per beat, folds issued and committed, write-queue snapshots),
  so the table has 1,936 flops. Its lookup and fold bookkeeping make it the
  largest unit, at 9,643 cells, with another 2,230 cells shared with its
  neighbours.
* Ingress keeps its own model of the slices' in-flight table (change P1), so
  that it holds the host only when the table would overflow. The model's 17
  entries and their age order take 425 flops, and ``host_ingress`` has 1,302
  flops and 4,008 cells.
* Each slice has its own spine register of 175 flops for the command, the
  returned lane and the status, so 700 flops in all, which the plan did not
  count.
* Clock gates (52), the memory test controller (229 cells), and the APB
  registers with the core-side control (980 cells) are small.

Synthesis keeps every register of the RTL, in its own polarity, so that
sign-off's register check can follow the netlist. A trial synthesis of the
same RTL without that setting gave 30,096 cells and 9,675 flops. It merged
three of the four spine copies of the command fields (96 flops) and 12 other
flops that equal another, among them output registers of ``apb_prdata`` and
``cpl_ready``, and removed four constant ones, so keeping registers costs no
cells here. The spine copies and the output registers stay in any case,
because each slice takes its command from its own copy to stay in lockstep,
and the ports' outputs must leave from registers, one for each bit. Scan adds
no cells either. The
floorplan replaces each flop with a scan flop, which raises the flops' area
from 49.0 to 63.5 µm² each but leaves the count. Layout then adds buffers
along the 5.2 mm buses, the clock tree and hold delay cells. The final netlist
of the routed top of release 1.1 holds 45,792 cells besides the four slices,
with 10,731 buffers, 1,820 delay cells and 864 antenna diodes. Release 1.0's
held 46,465, with 11,820 buffers, 1,995 delay cells and 860 antenna diodes.

Floorplan
---------

The four slices stand in a row along the north edge with plain channels of
20 µm between them. A spine along the south edge holds the top's logic:
ingress at the west end, then the stripe table, allocator, drain scheduler,
APB and MBIST, and egress and completions at the east end. Each slice has its
pins on its south edge, facing the spine, and its lane registers sit in the
spine below it.

Slice outline
~~~~~~~~~~~~~

Utilization is standard-cell area (no fill or decap) plus macro area, over the
core area.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after scan, clock tree and repair
     - about 0.32 mm² (estimate)
   * - Macros
     - 0.49 mm²
   * - Utilization
     - 53%
   * - Core area, 0.81 / 0.53
     - about 1.53 mm² (estimate)
   * - Outline
     - about 1,170 x 1,310 µm (estimate)

The four macros stand in one column, in facing pairs. The two data banks turn
their pin edges toward a shared channel, and the two parity banks do the same
above them. The capture flops sit in these channels. The column is 784.5 µm
wide and holds 656.6 µm of macros in height. A logic column beside it and a
band along the south edge hold the rest of the logic. The slice has 214 signal
pins (the bits of its 30 ports, with 10 scan chains), all on its south edge.

The first synthesis (13,316 cells, 251,225 µm² before scan) replaced the
estimates, and ``make outline`` now derives the outline from each new
synthesis. Routing widened the data channel to 170 µm, because about 500 nets
leave it, and moved the column 48 µm in from the west edge, which leaves a
logic column of about 337 µm (record *Slice data channel*).

Change P1 grew the in-flight table to 17 entries, and release 1.0 froze the
outline that ``make outline`` derived from that RTL, 1,207.20 x 1,357.02 µm
from 264,872 µm² of synthesized cells and 3,167 flops (record *Both levels on
the 17-entry table*). Its routed slice was at 52.98% utilization, and its die
area of 1,638,200 µm² is locked as the die-area goal.

The write queues of 16 entries (section Data banks) add 1,168 flops. In
flops, ``make outline`` on that RTL gave a die of 1,275.36 x 1,432.62 µm
(1,827,107 µm², from 335,252 µm² of synthesized cells and 4,339 flops), and
release 1.1 was built in it. Kept at the frozen outline, that slice would
have been at 59.2% utilization.

The queue slots are therefore latches (section Write queues of the
microarchitecture), and the slice is built in the frozen die again. A slot
latch takes 27.2 µm² where a scan flop takes 63.5 µm², which saves about
85,000 µm² of the 2,336 slot bits, and one shared copy of the command for the
latches costs 73 flops. The core keeps two sites and one row from the die's
edge, where it kept ten sites and two rows before, which held no cell. The
narrower margins give the core 19,400 µm² more. The
estimate and the routed slice (record *Write queue latches*):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cell area
     - 288,080 µm²
   * - Scan swap of 2,086 flops
     - 30,279 µm²
   * - Clock tree and repair, 18%
     - 51,854 µm²
   * - Standard cells after growth
     - 370,213 µm²
   * - Macros
     - 492,738 µm²
   * - Die derived at 53%
     - 1,207.68 x 1,357.02 µm, one site wider than the frozen die
   * - Core in the frozen die
     - 1,205.28 x 1,349.46 µm, 1,626,477 µm²
   * - Utilization expected from the estimate
     - 53.1%
   * - Die
     - 1,207.20 x 1,357.02 µm, 1,638,195 µm²

The estimate's 18% of growth counts the latches like the logic. The routed
slice is at 52.9% utilization (``make area-check``), which meets the
specification's 53%, and its die equals the die-area goal.

Top outline
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Width (µm)
     - Height (µm)
   * - West margin for the APB nets
     - 60
     -
   * - Four slices
     - 4,680
     - 1,310
   * - Three channels of 20 µm
     - 60
     -
   * - East border, one channel wide
     - 20
     -
   * - Spine
     -
     - 280
   * - North margin for the supply buses
     -
     - 50
   * - Outline (estimate)
     - 4,820
     - 1,640

The ratio is 2.94, close to 3:1. ``make outline`` derives the top's die from
the slice's outline and the top's synthesis, with the spine sized at 55% row
utilization. The top is built in the die frozen with release 1.0's RTL, and
the floorplan reports the derived die beside it. With the slice in its
frozen die:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Width
     - 60 west margin + 4 x 1,207.20 + 3 x 20 channels + 20 east = 4,968.96 µm
   * - Synthesized top cells
     - 677,571 µm²
   * - Scan swap of 9,825 flops
     - 142,612 µm²
   * - Clock tree and repair, 18%
     - 121,963 µm²
   * - Cells after growth
     - 942,146 µm²
   * - Derived die, spine at 55%
     - 92 rows, 4,968.96 x 1,766.94 µm
   * - Frozen die
     - 4,968.96 x 1,763.16 µm, 8.761 mm², 2.82:1
   * - Spine in the frozen die
     - 1.26 + 91 rows of 3.78 + 2.52 to the slices, 347.76 µm on the track
       grid, 55.1% expected
   * - North margin
     - 10 + 2 x 16 buses + 6 + 10 tap band, 58.38 µm on the track grid

The frozen die leaves the spine one row fewer than the estimate asks for at
55%. The spine utilization is a planning figure of this project, not a limit
of the specification, and the routed top's figure is in the record *Write
queue latches*. Release 1.1's top was 5,241.60 x 1,823.64 µm around the
larger slice.

The APB pins are on the north edge at the west end and reach the spine down
the west margin. One pair of supply straps runs there on TopMetal2, with
TopMetal1 under it only in the spine and under the supply buses, to feed the
clock input buffers at the spine's south-west corner. Its width comes from the 84
APB nets over 1,310 µm. A 20 µm margin gives about 56 vertical tracks after
the usual global-route adjustments, which is too few. At 60 µm there are about
168 (*Raintree-SBA design review*, R7).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - West, on the spine
     - ``host_*``, on Metal3 and Metal5
     - 280
   * - East, on the spine
     - ``drv_*`` and ``cpl_*``, on Metal3 and Metal5
     - 302
   * - North, at the west end
     - ``apb_*`` and ``irq``
     - 84
   * - Southwest corner
     - clocks, resets, test and MBIST
     - 110
   * - North
     - five TopMetal2 taps each for VDD and VSS
     -

On the 280 µm spine edges the host and drive pins sit about 2 µm apart on
each of their two layers (Metal3 and Metal5 have a 0.42 µm pitch).

The 256-bit buses run along the spine. The lanes are delay-matched so that
all slices see a command in the same cycle, and a lane crosses at most two
slice widths in one cycle. The spine register at mid-spine provides this.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Port
     - Period
     - Modes
   * - ``core_clk``
     - ``core_clk``
     - 8.333 ns
     - func, mbist
   * - ``apb_clk``
     - ``apb_pclk``
     - 20 ns, asynchronous to ``core_clk``
     - func, mbist
   * - ``shift_clk_top``
     - ``shift_clk_top``
     - 20 ns
     - shift, capture
   * - ``shift_clk_s0`` to ``shift_clk_s3``
     - ``shift_clk_s0`` to ``shift_clk_s3``
     - 20 ns
     - shift, capture

At slice level the one clock port is ``clk``, named ``core_clk`` in func and
mbist and ``shift_clk`` in shift and capture.

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
   * - func
     - ``test_mode`` = 0, SRAMs on their functional pins
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1, shift clocks staggered
   * - capture
     - ``test_mode`` = 1, ``scan_en`` timed as a data input, shift clocks
       aligned
   * - mbist
     - ``test_mode`` = 0, SRAMs on their BIST pins, run at ``core_clk``

Clock tree
~~~~~~~~~~

The five groups (the top and slices 0 to 3) each have a clock mux at the
southwest corner that selects ``core_clk`` or the group's shift clock by
``test_mode``, and each has a separate trunk. The top group's APB flops have a
second mux that selects ``apb_pclk`` or ``shift_clk_top``. The trunks run
along the spine with a double-width rule to each slice's ``clk`` pin in the
middle of its south edge. The far slice's pin is about 4,215 µm from the west
edge (60 + 3 x 1,190 + 585), and its farthest SRAM clock pin about 1,000 µm
further north (estimate).

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
   * - Insertion from the ``core_clk`` pin to the far slice's SRAMs, at the
       slow corner
     - 5.1 ns
   * - Skew within a group
     - 0.7 ns
   * - Skew among a group's scan flops in shift mode
     - 0.5 ns
   * - Mean insertion of the five branches
     - within 0.3 ns of each other

Because the means must match, the trunks of the nearer groups are delayed to
the far slice's insertion, and the whole block shows one insertion delay to
the chip. Port budgets count from the mean clock arrival at the registers, so
the chip must balance its clock tree to that delay (see *Raintree-SBA
integration notes*).

Timing budgets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Setup
     - 8.333 ns less 0.25 ns uncertainty and 5% derate, at ``slow_1p08V_125C``
   * - Hold
     - 0.05 ns uncertainty, at ``fast_1p32V_m40C`` and at the slow corner
   * - ``host_*`` inputs and ``host_ready``
     - 3.75 ns outside, minimum 0
   * - ``drv_*`` and ``cpl_*``
     - 3.3 ns outside, minimum 0
   * - ``apb_*`` and ``irq``
     - 10 ns outside, minimum 0
   * - ``mbist_*``
     - 4 ns outside, minimum 0
   * - Every port in shift and capture
     - 5 ns outside, minimum 0; the slices' scan ports from the shift
       clock's edge at the pin (see Open points)
   * - Port drive and load
     - ``sg13g2_buf_4``, 20 fF
   * - Hold buffers
     - under 10% of cell area, in every mode

Every timing exception in the constraints carries a written reason.

Shift stagger
~~~~~~~~~~~~~

Shift current is the reason for the stagger. A full-toggle shift at 50 MHz
draws as much as the functional load, so the five groups must not switch
together. The tester places the rising edges of the five shift clocks 4 ns
apart in shift and aligns them in capture.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Shift edge
   * - top
     - ``shift_clk_top``
     - 0 ns
   * - slice 0
     - ``shift_clk_s0``
     - 4 ns
   * - slice 1
     - ``shift_clk_s1``
     - 8 ns
   * - slice 2
     - ``shift_clk_s2``
     - 12 ns
   * - slice 3
     - ``shift_clk_s3``
     - 16 ns

The gap is measured from one group's latest scan-flop clock arrival to the
next group's earliest, at both corners, and from slice 3 to the next top edge
as well. It must be at least 3.0 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Tester edge spacing
     - 4.0
   * - Pad and tester skew
     - -0.2
   * - Mismatch of the branches' mean insertion
     - -0.3
   * - Shift-mode skew of a group
     - -0.5
   * - Minimum gap
     - 3.0

The edges can't be made on chip. The sg13g2 delay cells are 2.24 times slower
at the slow corner than at the fast one (``sg13g2_dlygate4sd3_1``, 0.538 ns
against 0.240 ns at the smallest load). A chain that gives 3 ns per step at
the fast corner gives 6.7 ns at the slow one, so slice 3's edge lands at
26.9 ns, within 0.2 ns of slice 0's edge in the next cycle. The groups would
then overlap, and the broadcast scan inputs could not meet hold in all four
slices. A faster reference clock would change the 50 MHz shift clock. The
chip therefore brings five shift-clock inputs from the tester.

A pattern is applied as *Raintree-SBA interface* describes in its section Scan
protocol. The capture pulse comes at least 20 ns after the last group's last
shift edge, because with capture at 20 ns slice 3's flops would get 4 ns, less
than an SRAM's clock-to-output. The capture constraints add 0.2 ns of
uncertainty between the shift clocks for pad skew.

Scan
----

The block uses broadcast scan with staggered shift. The four slices are one
hardened layout, so they have the same chains in the same order and take the
same stimulus. Chain k of each slice takes ``scan_in_slice[k]``, and each
slice has separate outputs. Broadcast schemes of this kind, in which one
tester channel drives several chains, are described in the survey *Test
compression* (section Variants). The block needs no decompressor such as the
one in *Embedded Test Decompressor to Reduce the Required Channels and Vector
Memory of Tester for Complex Processor Circuit*, because identical slices
already share their stimulus. No compactor is used either, so an unknown value
from an SRAM output masks only the scan cell that captures it.

.. list-table::
   :header-rows: 1

   * - Group
     - Chains
     - Inputs
     - Outputs
     - Flops
     - Longest chain
   * - top
     - J = 24
     - ``scan_in_top``
     - ``scan_out_top``
     - 9,825
     - 410
   * - each slice
     - K = 10
     - ``scan_in_slice``, shared by the four slices
     - ``scan_out_s0`` to ``scan_out_s3``
     - 2,086
     - 209

The top's flops and chains are those of the release 1.1 layouts, and the
slice's those of the layouts with the queue slots in latches (``make
area-check``, ``make scan-sim-top``). A chain holds at most 450 flops.
The plan sized the chains with about 10% to spare, about 405 flops, while the
flop counts were estimates: about 9,000 at the top and about 4,300 in each
slice. The slice estimate is mainly the in-flight table (about 1,200 at the
planned 16 entries, about 1,380 at the chosen 17), the write queues (about
2,340 at 16 entries, now latches off the chains) and the command, capture and
output registers (about 450). The top's is mainly the egress buffer (about 4,500), the stripe table
(about 1,900) and the port and spine registers (about 2,000).

The slice had 8 chains of at most 396 flops in release 1.0. Its write queues
were then deepened from 8 to 16 entries (section Data banks), which added
1,168 flops, and release 1.1 had 10 chains of at most 434. The queue slots
are now latches, which leaves 2,086 flops in the same 10 chains of at most
209, so the slice keeps its scan ports. The block has 64 chains (24 + 4 x 10)
and 18,172 scan flops, and a pattern shifts for 410 cycles, the top's longest
chain.

Every chain lies inside one group, so no chain crosses a stagger and no
lock-up latch is needed. The top's chains include its APB flops, which shift
on ``shift_clk_top``. The one net that crosses groups in shift is each
``scan_in_slice`` bit, which fans out to all four slices and must meet hold at
slice 3's edge, on which it changes, and setup at slice 0's next edge. In
capture ``scan_en`` is 0 and the scan inputs reach only the scan flops' scan
inputs, so capture leaves them untimed. The slice's ``scan_out`` is tied low in the RTL and the
chains are stitched in layout.

Latch test
~~~~~~~~~~

The write queues' 2,336 slot latches in each slice are off the chains, and
the memory test writes the data banks through their own port, so neither scan
nor the memory test reaches them. They are tested by sequential scan
patterns: the chains load a write that is already in the queue, several
aligned capture pulses carry it through a slot into a data bank and read it
back, and the next shift unloads the bank's word register. Test access logic
was the other way. It would need a test enable on the 32 slot gates and an
observation of the queue heads in scan flops, about 150 flops or a
compactor of the same order, in a slice that stands at 52.9% of its 53%
utilization bound. The patterns need no new logic, and the capture mode
already times them. Its clocks are the aligned 20 ns pulses of a multi-pulse
capture. Sign-off's audit of the capture mode lists every slot latch's data
pin (2,336), every slot gate's enable (32) and the data banks' inputs among
the endpoints that it times (release 1.2 sign-off, slow corner, the one whose
audit it writes).

Each pattern tests one slot of both queues and reads it back from one bank,
so that 64 patterns cover 16 slots, two banks and both values of each bit.

.. list-table::
   :header-rows: 1

   * - Step
     - What happens
   * - Load
     - The held command is address A and lane D, and the write path's
       command register holds the next write (the complements of A and D).
       In both queues ``write_pending`` is 1 and ``write_slot`` is s, the
       head is s - 1 and the occupancy is 2. The read command register is
       empty and the memory test port is off.
   * - Low phase after the last shift edge
     - Slot s opens and takes (A, D) in both queues.
   * - Pulse 1
     - Each bank writes slot s - 1. The held command changes to the
       complements, so a slot gate that is stuck open shows at pulse 2.
   * - Pulse 2
     - Each bank writes slot s at A. The pins ask for address A of bank b.
   * - Pulse 3
     - Bank b reads A.
   * - Pulse 4
     - ``bank0_word`` or ``bank1_word`` takes the word, which the next shift
       unloads.

The second pattern for each slot and bank loads the complements of A and D,
so that every latch bit holds 0 in one pattern and 1 in the other. A stuck
address bit writes D elsewhere, and the read of A returns an older word. At
the top the same loads reach all four slices through ``scan_in_slice``. The
read command comes from the host ingress's read command register, loaded with
A and b, through the spine register, and every other top flop loads 0.

``make latch-test`` simulates the patterns on the final netlists with the
SRAM models, in four states and at the pins, after the protocol's setup
(integration notes, section Chain description and test protocol). On the
slice it injects every fault of the list one at a time: both stuck-at values
at the output of each slot latch, at each slot gate's enable and gated clock,
and at the output of each of the 73 flops of the held command, 4,946 faults
from the final netlist. A fault counts as detected only where an unloaded
scan-out bit differs from the fault-free machine's and both are known. All
4,946 are detected (release 1.3 build, record *Release 1.3*). The fault-free
run unloads the read-back word predicted
for every pattern (4,096 bits). On the top it runs the same patterns
fault-free through all four slices at the staggered shift: each slice
unloads its predicted words (16,384 bits) and the four unload the same bits.
Without the read-back, 46 of 128 faults drawn evenly from the list are left
undetected and the check fails (``make own-bad-inputs``).

Stuck-at coverage
~~~~~~~~~~~~~~~~~

``make stuck-at`` measures the share of stuck-at faults that the scan test
detects, on a random sample of 2,000 faults of each level's final netlist.
The sample is drawn from both values at every connected pin of every logic
cell, with seed 4; antenna diodes and the SRAM macros' own pins are left out.
The patterns are 64 random loads, each with one capture pulse and random
values on the functional inputs, followed by the 64 patterns of the latch
test, after the protocol's setup. Detection is judged as in the latch test.
At the top, a fault in a slice is simulated on the slice alone, with the
inputs that the slice had in the top's fault-free run. Its check first
replays the fault-free machine and must unload every known bit that the slice
unloaded in the top. Such a fault counts only where the slice's own scan
outputs show it, so a fault that would show only in the top's flops is
counted undetected. The figures come from ``make stuck-at`` in the release
1.4 build (record *Release 1.4*). The slice's equal release 1.3's.

.. list-table::
   :header-rows: 1

   * - Level
     - Faults in the population
     - Sampled
     - Detected
     - Share, 95% interval
   * - Slice
     - 145,244
     - 2,000
     - 1,732
     - 86.6% (85.0 to 88.0%)
   * - Top with four slices
     - 902,282
     - 2,000 (1,283 in the slices)
     - 1,560 (1,120 in the slices)
     - 78.0% (76.1 to 79.8%)

The interval is the Wilson score interval of the sample. A fault row of the
whole top simulates 15 to 20 times as long as a slice's, most of it in the
setup's memory test, so the top's own cells, 717 of its sampled faults, get
a shorter test: 16 random patterns after a reset,
without the SRAM fill or the latch test, with each slice replaced by the
outputs that it gave in the whole top. Every slice output comes from a flop,
so in a capture with one pulse no fault of the top's own cells can change
them. Of those 717, 440 are detected (61.4%), against 1,120 of 1,283 (87.3%)
inside the slices.

Undetected faults are sorted by cause by a structural analysis and a
solver on the full-scan, one-capture model of the netlist, in which flop,
latch and SRAM outputs and the inputs are free. ``random`` means that such a
model has a test, found by the solver and replayed on the netlist, not that
random patterns could reach it. ``redundant`` holds only in that model.

.. list-table::
   :header-rows: 1

   * - Cause
     - Slice
     - Top, own cells
     - Top, in the slices
   * - Testable with one capture, missed by the random patterns
       (``random``)
     - 173
     - 191
     - 94
   * - Reset pins and nets, which no pattern pulses in capture (``reset``)
     - 39
     - 19
     - 26
   * - Paths that end only at the slot latches' or SRAMs' inputs
       (``latch_input``, ``ram_input``)
     - 37
     - 0
     - 37
   * - Clock pins and clock nets (``clock``)
     - 0
     - 41
     - 0
   * - Paths that end only at outputs that scan test does not strobe
       (``output``)
     - 9
     - 7
     - 0
   * - Held constant by ``test_mode`` (``test_mode``)
     - 0
     - 0
     - 0
   * - On scan paths, with no one-capture test but a shift test
       (``scan_path``)
     - 0
     - 4
     - 0
   * - Redundant, tie cells included (``redundant``)
     - 10
     - 15
     - 6
   * - Behind an SRAM output (``ram_output``)
     - 0
     - 0
     - 0
   * - Total undetected
     - 268
     - 277
     - 163

There is no bar on these figures. The random patterns leave most of the
undetected faults, and ATPG for the chip should target them first. The rest
need patterns of other kinds: a capture that pulses the resets, strobes of
the functional outputs after the capture, and sequential patterns like the
latch test for logic that feeds only the latches and SRAMs. The clock faults
lie on gated clock branches of flops without a reset. Stuck, such a branch
leaves its flops unknown in simulation, and an unknown bit never counts as
detected. None of the causes points to a design fault (review finding
L2-R8).

Resets
------

What each reset does at the ports is given in *Raintree-SBA interface*
(section Resets). ``core_rst_n`` asserts asynchronously, and each group
releases it through a reset synchronizer of its own, which ``test_mode``
bypasses. ``apb_presetn`` resets the APB domain alone, through a synchronizer
in that domain. While the logic behind a port is in reset, the port accepts
no transfer. After a core reset the core domain stays halted until software
writes ``CMD.RESUME``, so completions for segments sent before the reset
can't free a slot that has been used again.

A reset of one domain alone clears only that domain's side of the two
handshakes between the APB and core domains: the requests and
``CTRL.MBIST_INJECT`` on the APB side, the acknowledges on the core side.
Each of these reaches the other domain through a two-flop synchronizer, so
the reset arrives there as an ordinary change of level. The held command word
and the mirror's snapshot have no reset, so neither reset changes a word that
the other domain may be reading. A core reset can cut short the acknowledge of
a mirror request, and the APB domain may then still take the snapshot, the
one from before the reset, until its synchronizer has seen the acknowledge
fall, at most two ``apb_pclk`` cycles (40 ns). The core domain therefore
answers no mirror request before its eighth ``core_clk`` edge out of reset,
at least 75 ns after the reset asserted, so the snapshot is not loaded again
while that capture can happen. After an APB reset the command word can be
written again only once the APB domain has seen the core's acknowledge low
through its own synchronizer, no sooner than the sixth ``apb_pclk`` edge
after the reset ends, while the core domain sees the request fall within
three ``core_clk`` edges of the reset's assertion.

A synchronizer takes the release on the first ``core_clk`` edge after it
arrives, or on the next one when its first stage resolves late, and lets its
group go one edge later. The constraints bring ``core_rst_n`` to all five
synchronizers within one clock period of the pin, so the top and a slice
leave reset at most two cycles apart, in either order. In test mode the
bypass gives every group the tester's release in the same shift cycle.
Counting only the registers on the way, and neither the halt nor the empty
drain queue, a read reaches a slice's ports no sooner than two edges after
the top leaves reset, and a write or a memory test request no sooner than
four, so the slice is out of reset on the edge that takes the first of
them. The top's copy of the in-flight table and the slice's table therefore
start from the same empty state. The assertion reaches all groups within one
period and holds them in reset together, so it leaves no difference either.

At the top, that bound runs through the slice's timing view, whose setup arc
on ``rst_n`` covers the synchronizer's test bypass to every flop of the
slice. Layout therefore bounds ``rst_n`` inside the slice at 5.4 ns from the
registers' mean clock arrival, to keep the repairs after the clock tree from
lengthening that tree. On the release 1.1 slice the arc is 1.29 ns, against
3.50 ns without the bound (record *Write queues of 16 entries*).

Power grid
----------

In the slice, Metal1 rails run along the rows and Metal5 straps cross them,
also over the SRAMs' Metal4 supply pins. TopMetal1 straps form the slice's
supply pins. Slice signals stay on Metal1 to Metal5.

VDD and VSS each enter the top at five TopMetal2 taps on the north edge, from
the chip's core ring. The taps of each net feed a TopMetal2 bus in the north
margin. From the buses, TopMetal2 straps are drawn north to south by script,
against the layer's preferred direction, over each slice's TopMetal1 straps of
the same net, joined to them along the overlap, and continued down to the
spine. Where a strap passes the other net's bus it drops to TopMetal1 in the
margin. A VDD tap reaches its bus under the VSS bus on TopMetal1 as two
strips of 18.5 µm, because TopMetal1 wider than 30 µm needs slits under the
kit's extra DRC rules. Top signals stay on Metal1 to TopMetal1, and the west
APB margin carries no straps.

The top must carry its current in its own metal, because a slice's straps are
not part of the top's analysis. Without the north-south TopMetal2 straps the
top's only path from the taps would be TopMetal1 in about 100 µm of margins
and channels, and about 21 mA of SRAM current per slice would drop about
33 mV on one 9 µm strap (*Raintree-SBA design review*, R6).

Static IR drop
~~~~~~~~~~~~~~

The limit is 2% per rail at 1.25 times the larger of the sustained workload
and shift at 50% toggle. Because the drops of the two levels add, the limit
is shared between them and set at 1.0 times the workload.

.. list-table::
   :header-rows: 1

   * - Level
     - At 1.0 times the workload
     - At 1.25 times
   * - Slice
     - 0.7%
     - 0.875%
   * - Top
     - 0.9% (estimated near 0.4% with the north-south straps)
     - 1.125%
   * - Sum
     - 1.6%
     - 2.0%

A static grid is resistive, so its drop scales with the current. A cell in a
slice sees the top's drop from the tap to the slice's straps plus the slice's
drop below them, and 1.6% at 1.0 times becomes 1.6 x 1.25 = 2.0% at
1.25 times. The sign-off command checks each level against its share at the
workload's power. A project script checks the sum at 1.25 times, for the
workload and for shift.

Verification
------------

The reference model and two protocol models come before the RTL: one of the
segment and stripe life cycle at the message level (``model/lifecycle.m``)
and one of the parity pipeline cycle by cycle (``model/parity_pipeline.m``).
The top-level bench is self-checking and tests the slices where they stand.
Its runs are:

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``workload``
     - Sustained traffic, prints the throughput figure, gives the activity for
       power, and sweeps the completion latency
   * - ``interleave16``
     - 16 stripes interleaved beat by beat, prints the throughput figure
   * - ``serial_members``
     - Members sent one after another, prints the throughput figure
   * - ``pending_hits``
     - One member sent ahead and three interleaved close behind, so hits land
       on a pending miss entry
   * - ``seventeenth``
     - A 17th stripe waits, then proceeds
   * - ``tag_errors``
     - Bad tags, aborts, releases and a new stripe under a tag still in use
   * - ``drive_stalls``
     - ``drv_ready`` stalls at random, no beat lost or repeated
   * - ``completions``
     - Duplicate, unknown, early and post-reset completions
   * - ``core_reset``
     - Core reset in mid-traffic, an access in the first cycle after, resume
   * - ``apb_reset``
     - APB reset in mid-traffic and an access in the first cycle after
   * - ``mbist``
     - The memory test, with and without fault injection

Project scripts cover the scan shift simulation through every chain at the
staggered timing, a four-state reset simulation, flat timing across the
hierarchy, MBIST on the final netlists, insertion delay, group skew and
stagger spacing, the hold-buffer share, utilization, channel width, IR drop
at 1.25 times and in shift, and chain length. None of these had run when this
page was written.

Open points
-----------

These weaknesses were found by reasoning while the specification was written,
or by the runs named with them.

* The 16 stripes of storage serve stripes being received, drained and
  waiting for completions. Host orders beyond the storage bound (section
  Storage bound), with many stripes partly sent at once or a long completion
  latency, are bound by storage rather than by egress. ``make rate-check``
  at commit 1ddb932 measures 85.44 cycles per stripe for groups of 8
  interleaved stripes with completions 120 cycles past the bound, and 83.18
  for groups of 9.
* The slices' scan ports are timed from the shift clock's edge at the
  block's pin, not from a mean arrival at registers. The specification's
  limits time every port in shift and capture from the mean arrival, which
  the top-level sign-off cannot take for the slices' groups, since their
  registers sit inside the slices' timing models. Flat timing found that the
  two readings differ by the slices' insertion (3.3 ns at the slow corner),
  and the integration notes now give the tester the pin-referenced waveform.
* The stagger budget takes 0.5 ns of group skew once for the pair of groups.
  A group whose arrivals bunch at one end of its spread uses more on one side,
  so the measured gap, not the budget, is the check.
* The SRAM macros' fast Liberty is characterized at ``fast_1p32V_m55C``, while
  hold is signed off at ``fast_1p32V_m40C``.
* The stuck-at figures are samples of 2,000 faults, with the top's own cells
  under a shorter test than the slices (section Stuck-at coverage). Faults
  of the top's own cells count only where the top's chains show them, and
  faults in the slices only where the slice's chains show them, so faults
  that would show in the other's chains count undetected. No pattern pulses
  a reset in capture or strobes a functional output.
* The top's mutant check catches 28 of 30 with the top's bench, against a
  bar of 26, only since sign-off's analysis of a RAM's idle pins finishes
  for two mutants (signoff 1.6d, ``tests/cases/bench_runs.txt``). The two
  survivors are registers that are never reset but always loaded before
  use, and ``make survivor-proof`` proves that neither changes what the
  ports show.
* The top synthesizes to 30,385 cells against its limit of 32,000, which
  leaves 5.0% (section Top size). The slice keeps a wide margin (16,664
  against 28,000).
* The broadcast scan inputs reach slice 3 within a narrow window, hold at
  slice 3's shift edge and setup at slice 0's next one. The layout keeps
  0.08 ns of hold margin on these inputs, since 0.15 ns broke the setup side
  (record *Scan enable and the slice's timing views*) and 0.05 ns missed by
  0.014 ns around the smaller slice (record *Write queue latches*), and the flow's own
  final reading of the setup side can fall below zero where sign-off's
  passes, as it did on the release 1.1 top (-0.025 ns, record *Write queues
  of 16 entries*).
* ``make inflight-proof`` proves that the slice's table holds the state of
  the top's copy of three cycles earlier and never overflows, with the two
  resets released up to two cycles apart. The table's own rules (one write
  at a time, distinct addresses, age order) are checked only on the traces
  of its reach task. The proof asserts both resets in the same half cycle
  and runs test mode on a single clock, so the spread of the assertion and
  the staggered capture clocks rest on the reasoning of section Resets.
* The IR shares are set at the workload. If shift at 50% toggle draws more,
  only the 1.25 times check in shift covers it.
