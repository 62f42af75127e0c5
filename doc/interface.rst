Raintree-SBA interface
======================

Raintree-SBA takes host write segments on a 256-bit stream, stores them in
four slices, folds the RAID-5 parity of each 4+1 stripe as the data arrives,
and drains data and parity to the drive channel on a second 256-bit stream.
This page gives everything that can be seen at the block's ports and
registers. You can verify the block from it alone.

All transfers on the host, drive and completion ports follow the usual
valid/ready rule: a transfer happens on a rising ``core_clk`` edge where both
``valid`` and ``ready`` are high. A source holds ``valid`` and its payload
until the transfer. ``ready`` may change at any time.

Ports
-----

Clock, reset and host ingress (west edge; clock and reset at the southwest
corner):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock, 120 MHz (8.333 ns)
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously, released through
       synchronizers
   * - ``host_valid``
     - in
     - 1
     - A host beat is offered
   * - ``host_ready``
     - out
     - 1
     - The block takes the beat
   * - ``host_data``
     - in
     - 256
     - Beat data; bits ``64n+63:64n`` are lane n, stored by slice n
   * - ``host_stripe``
     - in
     - 16
     - Stripe tag
   * - ``host_member``
     - in
     - 2
     - Data member of the stripe, 0 to 3
   * - ``host_beat``
     - in
     - 4
     - Beat within the member's 512-byte segment, 0 to 15

Drive egress and completions (east edge):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``drv_valid``
     - out
     - 1
     - A drive beat is offered
   * - ``drv_ready``
     - in
     - 1
     - The drive takes the beat
   * - ``drv_data``
     - out
     - 256
     - Beat data, lanes as on ``host_data``
   * - ``drv_stripe``
     - out
     - 16
     - Stripe tag
   * - ``drv_member``
     - out
     - 3
     - Member 0 to 3, or 4 for the parity segment
   * - ``drv_beat``
     - out
     - 4
     - Beat 0 to 15
   * - ``cpl_valid``
     - in
     - 1
     - A drive-write completion is offered
   * - ``cpl_ready``
     - out
     - 1
     - The block takes the completion
   * - ``cpl_stripe``
     - in
     - 16
     - Stripe tag of the completed segment
   * - ``cpl_member``
     - in
     - 3
     - Member 0 to 4 of the completed segment

APB3 register port (north edge):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``apb_pclk``
     - in
     - 1
     - APB clock, 50 MHz, asynchronous to ``core_clk``
   * - ``apb_presetn``
     - in
     - 1
     - APB reset, active low, resets the APB domain alone
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - High except while the APB domain is in reset: every access completes
       without wait states once the domain is out of reset
   * - ``apb_pslverr``
     - out
     - 1
     - Error response, in the access phase
   * - ``irq``
     - out
     - 1
     - Interrupt, level, active high, in the APB domain

Test and MBIST (southwest corner):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``test_mode``
     - in
     - 1
     - 1 selects the shift clocks and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``shift_clk_top``, ``shift_clk_s0`` to ``shift_clk_s3``
     - in
     - 1 each
     - Shift and capture clocks of the five scan groups, 50 MHz
   * - ``scan_in_top``, ``scan_out_top``
     - in, out
     - 24 each
     - Scan chains of the top group
   * - ``scan_in_slice``
     - in
     - 10
     - Scan inputs broadcast to chain k of every slice
   * - ``scan_out_s0`` to ``scan_out_s3``
     - out
     - 10 each
     - Scan outputs of slice 0 to 3
   * - ``mbist_start``
     - in
     - 1
     - A rising edge starts the memory test, as ``CMD.MBIST_START`` does
   * - ``mbist_done``
     - out
     - 1
     - The memory test has finished; stays high until the next start or a
       core reset
   * - ``mbist_fail``
     - out
     - 1
     - Valid with ``mbist_done``: some SRAM failed

``mbist_start`` is sampled on ``core_clk``. In functional operation tie
``test_mode`` and ``scan_en`` low. The chain counts (24 and 10) follow from
synthesis and keep every chain under 450 flops.

Host ingress
------------

A segment is 16 beats of 256 bits. Four data members (0 to 3) form a stripe,
and the block computes the fifth, parity, member. The host must keep to these
rules:

* Within one member, beats come in order 0 to 15.
* Members of one stripe, and different stripes, may interleave beat by beat.
* At most 16 stripes may be partly sent at any time. A stripe is partly sent
  from its first beat until its 64th.

A beat with ``host_beat = 0`` and a stripe tag that has no table entry opens a
stripe. Each member takes a 512-byte segment slot at its beat 0. Every beat's
lane n is written into slice n and folded into the parity word of its stripe
and beat.

``host_ready`` is low in each of these cases, and the beat waits:

* The core domain is in reset, halted (see Resets), running the memory test,
  or waiting for a core reset after it.
* The beat would open a stripe while all 16 table entries are in use. Entries
  are freed when a stripe has completed or an aborted stripe is released, so
  the wait ends without further ingress.
* The beat carries the tag of a stripe that has received all 64 beats and has
  not completed. It waits until that stripe has completed and then opens a new
  stripe under the same tag.
* The slices' write queues are full, or the beat's parity fold would open an
  entry of the in-flight parity table while every entry is live.

``host_ready`` is driven from a register, so it can fall one cycle after the
condition arises. The block holds the beat that arrived in that cycle in its
skid register, and no beat is lost.

Tag errors
~~~~~~~~~~

A beat of an open stripe whose beat number is not the member's next expected
one (out of order, or a member repeated after its 16 beats) is a tag error.
The block accepts and drops the beat, sets ``ERR.TAG_ERROR``, records the tag
in ``ERR_INFO``, and aborts the stripe.

A beat with ``host_beat`` other than 0 whose tag has no table entry is
accepted, dropped, and sets ``ERR.UNKNOWN_BEAT``. No stripe is changed.

Aborted stripes
~~~~~~~~~~~~~~~

An aborted stripe keeps its table entry and tag, and every later beat with its
tag is accepted and dropped, until software releases it with
``CMD.RELEASE``. Its segment slots are freed once all folds that it started
have committed. Its parity slot and table entry are freed once the release
has come and every fold that it started has committed, in whichever order
the two happen.
Software must see that the host has stopped sending the stripe before it
releases the tag, and can then have the host send the stripe again from the
start.

Software can abort a stripe with ``CMD.ABORT`` while it is partly sent. An
abort of a stripe that has received all 64 beats, or of an unknown tag, is
refused and sets ``ERR.ABORT_REFUSED``. A release of a tag that is not
aborted is refused and sets ``ERR.RELEASE_REFUSED``.

Drive egress and completions
----------------------------

When all 64 beats of a stripe have been received and every parity fold has
committed, the stripe is queued for drain. Stripes drain in the order in which
they became ready. A stripe's 80 beats leave in this order: member 0 beats 0
to 15, members 1, 2 and 3 likewise, then the parity member (4) beats 0 to 15.
Beats of different stripes never interleave. The parity beat is the XOR of
the four data beats of the same number.

The first drive beat of a stripe transfers at most 23 + min(D - 1, N)
``core_clk`` cycles after its last host beat, if no other stripe is draining
or waiting to drain, ``drv_ready`` stays high, and no further host beat is
taken in that time. D is the depth of the in-flight parity table
(``SBA_INFLIGHT_ENTRIES``, 17), and N is the number of host beats taken in the
5D + 40 cycles (125 at depth 17) before the last host beat. Each of those
beats can leave a fold in the table ahead of the last beat's fold, and each
such fold can hold it back by a cycle on the parity banks' ports, mainly
after a parity drain burst. With no host beat taken in the window the bound
is 23 cycles.

The drive returns one completion per segment, members 0 to 4. A completion is
accepted (``cpl_ready`` high) in every cycle in which the core domain is not in
reset. It is applied only if its stripe is in the table and its member has
left the block in full and has not completed. Any other completion is dropped
and sets ``ERR.BAD_CPL``. While the block is halted after a core reset, every
completion is dropped and sets ``ERR.STALE_CPL``.

A data segment is freed when its completion has arrived and all parity folds
of its stripe have committed. The stripe's table entry and parity slot are
freed when all five completions have arrived.

``drv_valid`` may stay high across cycles with ``drv_ready`` low. The payload
does not change until the transfer.

Sustained rate
~~~~~~~~~~~~~~

With ``drv_ready`` always high and the host always ready to send, the block
moves one stripe per 80 cycles, bounded by its 80 egress beats. Ingress
carries a stripe's 64 beats in 64 of those 80 cycles, because parity drain
reads share cycles with write commands. The figure is
measured at the drive port as the cycles between the first beat of stripe k
and that of stripe k+32, divided by 32, in steady state. It must be at most
80.0.

The rate holds only while the 16 stripes of storage suffice for the host
order, because a stripe keeps its storage from its first host beat until its
last completion. With at most S stripes partly sent at any time, and every
completion offered within C cycles of its segment's last drive beat, the
block sustains one stripe per 80 cycles if 144 x S + C <= 1,258 - D, with D
as above (1,241 at depth 17). For example, 8 stripes interleaved beat by beat
need every completion within 89 cycles, and 9 or more stripes partly sent
exceed the condition at any completion latency. Beyond it, storage and not
egress bounds the rate. *Raintree-SBA specification* derives the condition
(section Storage bound).

Within the condition the rate holds for every order that the port accepts.
Members of a stripe may come one after another or interleaved beat by beat
in any phase, for example with the odd members one beat ahead of the even
ones, and stripes may come one after another or interleaved with each other.
The longest run of writes to one data bank that such an order makes (32
writes with 8 stripes partly sent) can hold ``host_ready`` low for a single
cycle at a time, which costs no drive beat.

Meeting on one resource
-----------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two beats to one parity word, back to back
     - Both fold, in arrival order; the second is forwarded from the first in
       the in-flight table. No stall while the table has room.
   * - A fold and the bank write of the same parity word in one cycle
     - The fold lands in the table entry; the entry writes its word again.
   * - Ingress write and egress read on one data bank in one cycle
     - The read goes first; the write waits in the bank's write queue.
   * - Fold read and parity drain read on one parity port
     - The drain read goes first. The beat is taken, and its fold read waits
       in the in-flight table until port A is free, oldest first.
   * - A completion and the drain of the same segment
     - A completion that arrives before the segment has left in full is
       dropped as ``BAD_CPL``. This includes a completion taken in the cycle
       in which the segment's last beat leaves the port.
   * - An APB write of ``ERR`` and a hardware event on the same bit
     - The event wins; the bit stays set.
   * - ``CMD.ABORT`` and the last beat of the same stripe
     - The order is free: whichever the core domain takes first decides, and
       the other is treated as arriving second.

Further rules
-------------

These rules were settled while the life-cycle and parity-pipeline models were
written (see the page on the models). The bench holds the block to them.

* A completion is matched by stripe tag and member alone. A duplicate that
  arrives after its tag has been reused, and after the new member has left in
  full, is applied to the new member, whose own completion then sets
  ``BAD_CPL``. The segment has left the block by then, so no data is lost,
  but the drive should never repeat a completion.
* Completions for an aborted stripe set ``BAD_CPL``.
* ``CMD.RELEASE`` ends the aborted tag at once, so a later beat with that tag
  can open a new stripe. The old table entry and parity slot stay held until
  every fold that the aborted stripe started has committed.
* The host must not start a stripe under an aborted tag before software has
  released it.
* After a core reset the host sends again, from its first beat, every stripe
  that had not completed. The beat offered while the core was in reset or
  halted may be dropped by the host. The drive discards a segment cut short by
  the reset.
* A beat other than 0 that waited on a fully received stripe's tag is an
  unknown beat once that stripe has completed.
* The open-stripe count in ``STATUS`` counts every table entry in use,
  including aborted and draining stripes.
* A ``CMD`` write with several bits set acts in bit order: ``RESUME``,
  ``ABORT``, ``RELEASE``, ``MBIST_START``. ``RESUME`` while not halted has no
  effect.
* A core reset also clears ``ERR_INFO`` and ``MBIST_RESULT``.
* After the memory test only a core reset reopens the host port, not
  ``RESUME``.
* The block never waits for a segment slot, because 16 stripes of 4 members
  use exactly the 64 slots.

Resets
------

``core_rst_n`` clears every stripe, segment, in-flight fold, write queue and
error flag, and stops any memory test. It keeps the APB registers. While it is
asserted ``host_ready``, ``cpl_ready`` and ``drv_valid`` are low. After it
ends, the core domain is halted: ``host_ready`` stays low and completions are
dropped as stale until software writes ``CMD.RESUME``. Software writes RESUME
once the drive has no writes outstanding from before the reset. The first
RESUME after power-up is part of normal start-up.

The APB domain leaves reset on the second ``apb_pclk`` edge after
``apb_presetn`` rises, because the reset is released through a synchronizer.
Until then ``apb_pready`` is low, so an access started in the first cycle
after the reset ends waits one or two cycles and then completes as usual.

``apb_presetn`` resets the APB domain alone: ``CTRL``, ``IRQ_MASK`` and the
mirror of core status. ``irq`` is low while it is asserted. A ``CMD`` or
``ERR`` write that has completed is applied, unless ``apb_presetn`` asserts
within one ``core_clk`` cycle after the write's last ``apb_pclk`` edge; then it
may be dropped. Host and drive traffic go on.

A command written while the core domain is in reset, or in flight when a core
reset starts, is dropped; ``STATUS.CMD_BUSY`` then clears. During a core reset
the mirrored registers keep the values from before it; the first refresh after
the reset ends shows the cleared state.

Memory test
-----------

``CMD.MBIST_START`` or a rising edge on ``mbist_start`` runs a March C- test
over all 16 SRAMs. It may start only when no stripe has a table entry. Otherwise
it is refused and sets ``ERR.MBIST_REFUSED``. The test overwrites every SRAM.
``mbist_done`` rises on the 5,131st rising ``core_clk`` edge after
``mbist_start`` rises, with ``mbist_fail`` and ``MBIST_RESULT`` giving the
outcome. Until the next core
reset the host port stays closed.

``CTRL.MBIST_INJECT`` inverts bit 0 of every write to data bank 0 of each
slice during the test, so that the test reports those four SRAMs as failing.
It exists to test the failure path.

Registers
---------

Registers are 32 bits wide at word addresses. Unmapped addresses read 0 and
answer with ``apb_pslverr``. Bits that the table does not name read 0, and
writes to them are ignored. Values that the core domain owns are read from a
mirror in the APB domain, so no access waits on the core clock.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53424101
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``MBIST_INJECT``
   * - 0x008
     - ``CMD``
     - WO
     - [0] ``RESUME``, [1] ``ABORT``, [2] ``RELEASE``, [3] ``MBIST_START``,
       [31:16] ``TAG`` for abort and release. Reads 0.
   * - 0x00C
     - ``STATUS``
     - RO
     - [0] ``HALTED``, [1] ``CMD_BUSY``, [2] ``MBIST_BUSY``,
       [3] ``MBIST_DONE``, [4] ``MBIST_FAIL``, [12:8] open stripes,
       [22:16] free segment slots
   * - 0x010
     - ``ERR``
     - RW1C
     - [0] ``TAG_ERROR``, [1] ``UNKNOWN_BEAT``, [2] ``BAD_CPL``,
       [3] ``STALE_CPL``, [4] ``ABORT_REFUSED``, [5] ``RELEASE_REFUSED``,
       [6] ``MBIST_REFUSED``, [7] ``LOCKSTEP``, [8] ``SLICE_OVERFLOW``
   * - 0x014
     - ``ERR_INFO``
     - RO
     - Last tag error: [15:0] stripe, [17:16] member, [23:20] beat
   * - 0x018
     - ``IRQ_MASK``
     - RW
     - [8:0] enable for each ``ERR`` bit, [16] enable for ``MBIST_DONE``
   * - 0x01C
     - ``MBIST_RESULT``
     - RO
     - [4n+k] SRAM k of slice n failed; k is 0 and 1 for data banks 0 and 1,
       2 and 3 for the low and high parity banks

A write to ``CMD`` or ``ERR`` is carried to the core domain by a handshake.
``STATUS.CMD_BUSY`` is high from the write until the core domain has taken it,
which takes about 10 APB cycles. A write to ``CMD`` or ``ERR`` while
``CMD_BUSY`` is high is refused with ``apb_pslverr`` and has no effect. A
mirrored value, and ``irq``, show a change within 24 APB cycles. For about two APB
cycles after an APB reset ``CMD_BUSY`` reads 1, and the mirror reads 0 until
its first refresh. A command written during a core reset is dropped, and
``CMD_BUSY`` clears once the core reset has ended.

Writes to read-only registers are ignored without an error. A ``CMD`` write
with both ``ABORT`` and ``RELEASE`` for an open stripe applies the abort and
refuses the release, and for an aborted stripe refuses the abort and applies
the release. An abort of a stripe that is already aborted is refused and sets
``ERR.ABORT_REFUSED``. ``MBIST_START``
while the test runs is ignored.

``irq`` is high while any ``ERR`` bit is set with its ``IRQ_MASK`` bit, or
``STATUS.MBIST_DONE`` is set with ``IRQ_MASK[16]``.

``ERR.LOCKSTEP`` is set when the slices' status outputs differ in any cycle.
``ERR.SLICE_OVERFLOW`` is set when a slice reports a write into a full write
queue or a full in-flight table, which the top's own flow control should
never allow.

Scan protocol
-------------

In scan test ``test_mode`` is 1. Each of the five groups (the top and slices
0 to 3) shifts on its own clock. The tester places the rising edges of
``shift_clk_top`` and ``shift_clk_s0`` to ``shift_clk_s3`` at 0, 4, 8, 12 and
16 ns of each 20 ns shift cycle, so that no two groups switch together. Chain k
of every slice takes ``scan_in_slice[k]``, and each slice has its own outputs.

A pattern is applied as follows:

1. Shift with ``scan_en`` high and the staggered clocks, for as many cycles as
   the longest chain.
2. Lower ``scan_en`` in a tester cycle without clock pulses.
3. Capture with one pulse on all five clocks together, at least 20 ns after
   the last group's last shift edge.
4. Raise ``scan_en`` in another tester cycle without clock pulses.
