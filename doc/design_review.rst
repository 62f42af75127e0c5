Raintree-SBA design review
==========================

The plan was reviewed before design work, by reading it against the
requirements alone. The review worked concrete cases through it (area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards), recomputed its
budgets, and reported only faults that it could show with a failing case. The
plan was then fixed, and no target was relaxed.

The column Covered by names the run or check that covers each finding, as it
is named in the project. The status gives the result of the last run of it,
from the sign-off bench at both levels, ``make model``, ``make rate-check`` and
the records in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - ID
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
     - Status
   * - R1
     - Member 0 has committed parity word W. Member 1's beat misses and opens
       a pending entry, member 2's beat matches it one cycle later, and with
       the youngest match forwarded a second entry opens without the bank
       word, so member 0 is lost from the parity.
     - High
     - One live entry per parity word. Hits fold into it, a miss entry is
       marked pending, and the bank word is XORed in once when it returns. An
       entry writes again if a fold lands in or after its write cycle.
     - ``model/parity_pipeline.m`` (a miss followed by hits on the pending
       entry), bench run ``pending_hits``
     - Passes (``pending_hits``; both models)
   * - R2
     - With the bank chosen by ``beat[0]`` and 4-entry queues, S stripes
       interleaved beat by beat send 4S writes in a row to one bank, which the
       drain takes every other cycle. A cycle model gave 80, 81, 85, 89 and 93
       cycles per stripe for 1, 3, 4, 8 and 16 stripes.
     - High
     - Bank is ``beat[0] ^ member[0]``, and each bank has a write queue of 8
       entries. The same model then held 80.0 in every order tried up to 16
       stripes.
     - ``interleave16``, with the throughput figure at most 80.0
     - Passes for every order within the storage bound (``make rate-check``
       at a51fad1, 80.00). Groups of 8 interleaved stripes lie beyond it and
       are reported, not judged (*Raintree-SBA specification*, section
       Storage bound)
   * - R3
     - The read loop from the drain scheduler to the east edge and back is
       about 10 to 11 cycles against about 3 beats of buffering, which gives
       about 267 cycles per stripe.
     - High
     - An egress buffer of 16 beats at the east end, with credits equal to
       its depth. About 6,000 cells are added to the top's estimate.
     - ``workload`` (figure at most 80.0), ``drive_stalls`` (no beat lost or
       repeated)
     - Passes (``workload`` 80.00, ``drive_stalls``)
   * - R4
     - The host sends beat 0 of 17 stripes. The 17th finds no parity slot and
       holds ``host_ready`` low, the beats that would complete the first 16
       queue behind it, and nothing drains or frees. A stripe with a dropped
       bad-tag beat holds its slots forever in the same way.
     - High
     - At most 16 stripes may be partly sent, and a beat that starts a 17th
       waits until a stripe has drained and completed. A tag error aborts its
       stripe and records the error and tag, and software can abort a stripe
       over APB. How an aborted stripe is freed was changed by cases S1 and S2
       below.
     - ``model/lifecycle.m`` (deadlock), ``seventeenth``, ``tag_errors``
     - Passes (life-cycle model, ``seventeenth``, ``tag_errors``)
   * - R5
     - Completion (S, 0) frees slot X, which stripe T takes. A duplicate
       (S, 0) drops X's drive release, and T's fold release then frees X
       before T is drained. After a core reset alone, old completions match
       new stripes with the same tag in the same way.
     - Medium to high
     - A completion is applied only to a member that has been sent in full
       and has not completed, and any other is dropped and flagged.
       Completions after a core reset are handled by case S4 below.
     - ``completions``
     - Passes (``completions``)
   * - R6
     - TopMetal2 is horizontal and TopMetal1 belongs to the slices over their
       area, so the top's only north-south path is TopMetal1 in about 100 µm
       of margins and channels. One 9 µm strap carrying about 21 mA of SRAM
       current per slice drops about 33 mV (2.7%), against the top's 0.9%.
     - High
     - TopMetal2 buses in a north margin join each net's taps. TopMetal2
       straps run north to south over the slices' TopMetal1 straps of the same
       net, joined along the overlap, down to the spine. The top's drop is
       then estimated near 0.4% at 1.0 times the workload.
     - The sign-off ``ir`` check at both levels, and the project's IR script
       at 1.25 times the workload and in shift
     - Passes: 0.676% at the top and 0.044% in the slice (sign-off); 1.56%
       with both levels at 1.25 times the shift power (``make ir-check``)
   * - R7
     - The 84 APB nets need 84 vertical tracks over 1,310 µm, and a 20 µm west
       margin has about 56 after the usual global-route adjustments, before
       any strap.
     - High
     - A west margin of about 60 µm that carries no supply straps.
     - The top's global-route overflow report, kept in ``runs/``
     - Passes: 75 APB nets in 171 tracks of the margin, no gcell over its capacity (top routing record)
   * - R8
     - With members sent one after another, 48 fold reads in a row meet the
       16 parity drain reads of an earlier stripe on port A. Drain reads first
       stall ingress 16 cycles (84 cycles per stripe with any host gap), and
       fold reads first cost egress up to 16 cycles (96 per stripe).
     - Medium
     - Fold reads first, with drain reads running ahead into the egress
       buffer. Replaced by case S3 below, which puts drain reads first.
     - ``serial_members``, with the throughput figure at most 80.0
     - Passes (``serial_members`` 80.00)
   * - R9
     - 4 ns between tester edges less 1.0 ns of branch mismatch leaves 3.0 ns
       between group means, and 0.7 ns of skew within the groups then puts the
       nearest registers 2.3 ns apart, before pad and tester skew.
     - Medium
     - The gap is measured from one group's latest scan-flop clock to the next
       group's earliest, at both corners, and must be at least 3.0 ns. Branch
       means match within 0.3 ns and shift-mode skew stays within 0.5 ns per
       group. 0.2 ns of pad and tester skew is given to the chip and held as
       extra uncertainty between the shift clocks in capture.
     - The project's stagger script at both corners, on the routed design
     - Passes: gaps of at least 3.444 ns (slow) and 3.603 ns (fast), means
       within 0.152 ns, shift skew at most 0.216 ns (``make clock-check``)
   * - R10
     - With shift edges at 0 to 16 ns and an aligned capture edge at 20 ns,
       slice 3's flops get 4 ns, less than an SRAM's clock-to-output. A later
       capture leaves ``scan_en`` less than 4 ns to rise before the next
       shift.
     - Medium
     - ``scan_en`` changes in tester cycles without clock pulses, and the
       capture pulse comes at least 20 ns after the last group's last shift
       edge.
     - The scan shift simulation, which follows this protocol, and
       capture-mode timing
     - Passes in the scan shift simulation of the final netlists, in
       sign-off's capture mode, and in flat timing over all four modes
       (``make flat-timing``, figures in the README)
   * - R11
     - The requirements bring the clocks from the chip's clock pad, but the
       block needs five shift clocks with edges 4 ns apart and can't meet its
       stagger from one shift clock.
     - Medium
     - None to the architecture. Five groups can't be staggered on chip from
       one 50 MHz clock at both corners, because delay cells are 2.24 times
       slower at the slow corner, and a faster reference would change the
       shift clock. The integration notes ask for the five inputs and give
       the tester waveform.
     - *Raintree-SBA integration notes*, and the scan shift simulation with
       the five waveforms
     - Passes: 56 chains of the final netlists shift at the staggered
       waveform (``make scan-sim-top``)
   * - R12
     - The plan quoted 0.85 ns of SRAM input hold, which is the address pins'
       figure. Data and mask pins need 1.0 to 1.2 ns at the slow corner.
     - Minor
     - Figures corrected. SRAM clock pins may be tapped up to 0.3 ns early.
     - The project's hold-buffer share script, in every mode
     - Passes: hold cells 5.49% of the top's cell area and 1.61% of the
       slice's (``make area-check``); SRAM hold met at sign-off

Second review
-------------

The plan as fixed above was reviewed a second time, also by reading, and the
five cases below were found that way. Their fixes stand in the interface and
the specification. The covering runs are listed as a plan, and none of them
has run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - ID
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
     - Status
   * - S1
     - Software aborts a stripe while its segments are being drained. The
       abort frees its slots once its folds have committed, a new stripe
       writes into a slot that the drain is still reading, and the drive gets
       the new data under the old tag.
     - High
     - ``CMD.ABORT`` is accepted only while the stripe is partly sent. A beat
       with the tag of a stripe that has received all 64 beats waits until
       that stripe has completed.
     - ``tag_errors``
     - Passes (``tag_errors``)
   * - S2
     - The plan left the life of an aborted tag open. If the entry were freed
       at once, the host's remaining beats would count as unknown beats, and a
       member's beat 0 would open a new stripe that can't complete.
     - Medium
     - The aborted stripe keeps its entry and tag, and later beats with its
       tag are dropped until software writes ``CMD.RELEASE``. Its segment
       slots are freed once its folds have committed, and the parity slot and
       entry by the release.
     - ``tag_errors``
     - Passes (``tag_errors``)
   * - S3
     - Fold reads and parity drain reads share port A, the parity banks' only
       read port. With fold reads first, a run of misses holds back the drain
       reads, and egress, which sets the rate, loses up to 16 cycles per
       stripe.
     - Medium
     - The drain read goes first. First the ingress beat of that cycle
       waited one cycle, which left ingress exactly 64 slots in 80 and
       missed the rate at some seeds (81.97 at seed 22). Change P1 then let
       the write command share the cycle, with the fold read waiting in the
       in-flight table (section Review of change P1).
     - ``workload`` at 32 seeds, ``serial_members`` and interleaved groups in
       ``make rate-check``
     - Passes (``make rate-check`` at a51fad1: 45 orders within the storage
       bound at 80.00)
   * - S4
     - After a core reset alone, the drive still completes writes sent before
       the reset. Once the host has sent a stripe again under the same tag, an
       old completion is taken for the new member and frees its segment.
     - High
     - After a core reset the block halts. ``host_ready`` stays low and every
       completion is dropped as ``STALE_CPL`` until software writes
       ``CMD.RESUME``, which it does once the drive has nothing outstanding.
     - ``completions``
     - Passes (``completions``, ``core_reset``)
   * - S5
     - The plan gave port budgets without a clock reference. Counted from the
       clock pin, the ``drv_*`` outputs have 8.333 - 3.3 = 5.0 ns inside,
       which an insertion delay of up to 5.1 ns uses before the output
       register launches, and every input with a minimum delay of 0 needs
       about 5 ns of hold delay.
     - High
     - Port delays count from the block's mean clock arrival (the sign-off
       command's ``at_mean_arrival``). The chip must balance its clock to the
       block's insertion delay.
     - Port budgets in sign-off timing, and *Raintree-SBA integration notes*
     - Notes written, timing planned

Review of change P1
-------------------

After the first full pass, the design as built was read against the
requirements. Two findings led to one change of the parity banks' port A.

* Rate. A parity drain read took the slices' command slot and the host beat
  waited a cycle, so ingress had exactly 64 write slots in every 80 cycles.
  The workload at seed 22 measured 81.97 cycles per stripe against 80.0
  (``make rate-check``).
* Dead logic. The top limited folds outstanding from issue to report (about
  10 cycles) to 16, while a fold lives 2 to 4 cycles in the slice's table.
  ``make inflight-proof`` showed at most 4 live entries and none above entry
  4, so entries 5 to 15 and their issue-order logic never worked, and the
  mutants in them survived every bench.

Change P1 lets a write command share its cycle with a parity drain read. Port
A serves the drain read first, then the oldest entry whose fold read is
waiting, then a miss in the slice command register. A miss whose read can't
issue waits in its pending entry. The top holds a copy of the table's control
and holds ingress only when the table would overflow. The change was reviewed
once, by reading the requirements, the specification, the microarchitecture
and the change. That review found no case in which the change loses or
double-counts a fold, and it reported the findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - ID
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
     - Status
   * - P1-1
     - Depth 16, drive ready. Cycles 0 to 15 carry a parity burst while 16
       misses wait. From cycle 16 port A serves one read a cycle, and a served
       entry stays live 4 more cycles, so about 11 reads still wait when
       stripe R's last beat (a miss) arrives at cycle 30 and the host stops.
       R's first drive beat comes about 34 cycles after its last host beat,
       against the interface's 23.
     - Medium
     - The bound becomes 23 cycles plus one for each entry live ahead of the
       stripe's last fold (at most the depth less one), counted in the top's
       copy of the table, in *Raintree-SBA interface*, section Drive egress
       and completions. P1-R1 below widened the count from waiting reads to
       every older live entry.
     - The top bench's drain-latency check at the ports in every run, with
       N counted over the 5D + 40 cycles before the last beat. In
       ``pending_hits`` a stripe whose last beat follows a burst of waiting
       reads, with the host stopped, takes 27 cycles against 39
     - Fixed
   * - P1-2
     - Idle block, one miss. If only live entries could use port A, the
       command in the slice command register would read in stage 4 and commit
       at the start of stage 9, against the 8 cycles of the requirements.
     - Medium
     - A miss in stage 3 takes port A itself when no drain read and no older
       waiting read want it, and its entry opens with the read issued.
     - The slice's own bench (cycle-exact model of the engine at the slice's
       ports), the parity-pipeline model's uncontended-fold rule, and the
       reference model's 8-cycle scenario
     - Passes (slice bench, ``make model``)
   * - P1-3
     - Depth 8, members sent one after another. A registered count from the
       slice holds each command from issue to the report's return, about 9
       cycles against 4 of table life, so ingress takes about 8 beats per 9
       cycles and stops during the burst, under 60 beats per 80 cycles.
     - Medium
     - The top models the slice table's allocation and retirement with the
       same control logic, fed with the same commands ahead of the slices.
     - ``make inflight-proof`` (no overflow for any host input), the
       parity-pipeline model's full-table hold, ``make rate-check``
     - Passes (``make inflight-proof`` proves that the slice's table holds
       the top's copy's state of three cycles earlier and never overflows,
       with the two resets released up to two cycles apart; ``make
       model``)
   * - P1-4
     - Under exact modelling, 16 reads waiting after a burst plus about 4
       entries in progress need about 20 entries, and port B order can leave
       18 live at depth 16. Each entry adds about 81 flops and about
       7,000 µm². At depth 22 the 8 chains hold about 459 flops each, over
       450.
     - Medium
     - Depth derived from the burst and the port B order, checked by a reach
       cover on every entry, chosen nearest the planned slice size with
       chains at or under 450, and the slice and top outlines derived again
       from it (*Raintree-SBA specification*, section In-flight parity
       table).
     - ``make inflight-proof`` reach covers, the depth runs in the
       specification, the area check
     - Passes (depth 17, all 17 entries reached live, chains of 396 flops,
       slice at 52.98%)

The documents with the change written in (specification, microarchitecture
and interface) were then read against the requirements before the RTL, by a
reviewer who had no part in the change's detailed design. It found no case
that loses or double-counts a fold, reads and writes one parity word in one
cycle, overflows the table or deadlocks, and reported these findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - ID
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
     - Status
   * - P1-R1
     - Depth 16. A parity burst holds port A for 16 cycles while misses of
       three open stripes arrive one per cycle, then stripe Q sends 8 first
       folds and stripe R's last beat (a miss) arrives. Port B writes oldest
       first, so Q's and R's writes wait behind the entries served after the
       burst, and R's fold commits 11 cycles after its read, not 3. A bound
       that counts only waiting reads is then 6 to 9 cycles short.
     - Medium
     - Count every older live entry, on either port, in the commit delay and
       in the drain-latency bound, taken from the top's copy of the table in
       the cycle the beat's command enters it.
     - The sequence in ``pending_hits`` at depth 17: R's first drive beat
       comes 34 cycles after its last host beat, against a bound of 39
     - Fixed
   * - P1-R2
     - The documents chose the depth by a rule but gave no number, the
       microarchitecture still gave 16, and the scan section still budgeted
       the table at 1,200 flops. About 20 entries take the slice's
       utilization from 52.98% to about 54.8%.
     - Medium
     - Record the chosen depth with its synthesis count, chain length and
       the slice and top outlines derived again from it.
     - The depth runs and outlines in *Raintree-SBA specification*
     - Fixed (depth 17; outlines in sections Slice outline and Top
       outline)
   * - P1-R3
     - Statements left from before the change contradicted it (command slot
       fully used, at most 4 live entries, release without a fold check, "a
       word with a live entry is not read", table life of 5 cycles, dirty no
       longer defined).
     - Minor
     - Each statement corrected in the documents.
     - Reading of the documents
     - Fixed
   * - P1-R4
     - The interface promised 80 cycles per stripe for every host order,
       while orders with many stripes open at once are bound by storage.
     - Minor
     - State the host orders and completion latency under which 80.0 holds,
       derived from 16 stripes of storage against 16 x 80 cycles.
     - ``make rate-check`` at commit a51fad1: 45 host orders within
       144 x S + C <= 1,258 - D at 80.00 cycles per stripe, and two beyond
       it at 85.44 and 83.18 (*Raintree-SBA specification*, section Storage
       bound)
     - Fixed

Review of release 1.0
---------------------

Release 1.0 was read for what a chip team needs to take the block. The
findings below were entered in the release that followed, and none of them
eases a target.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - ID
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
     - Status
   * - R1-1
     - Phased host orders, in which the odd members of each stripe run one
       beat ahead of the even ones, send runs of 4 x S writes to one data
       bank. With 8 stripes partly sent, inside the storage bound, the runs
       are 32 long and the 8-entry queues held ingress: 81.36 to 85.09
       cycles per stripe for groups of 5 to 8, against 80.0.
     - High
     - Write queues of 16 entries, counts of 5 bits; the slice takes 10 scan
       chains and both outlines are derived again (change Q1 below).
     - ``make rate-check``: 63 orders within the bound at 80.00, phased
       groups of 1 to 8 among them
     - Fixed; the die-area goals are pending (signoff/pending)
   * - R1-2
     - The four modes' SDC files source sign-off's own procedures and pick
       their reference registers only when read, so the hand-off SDC cannot
       be read without a file outside the hand-off.
     - Medium
     - ``make handoff`` writes SDC for each level, mode and corner with the
       reference registers written out and each exception's reason as a
       comment.
     - ``make handoff-sdc-check``: a fresh timing session on hand-off files
       alone reproduces sign-off's worst setup and hold slack
     - Fixed
   * - R1-3
     - The kit's extra DRC rules and the antenna deck without diode credit
       had not run on the release top. Run on release 1.0's top, the extra
       rules found five Slt.c.TM1 markers, one at each VDD tap, where a
       TopMetal1 jumper 40 um wide ran under the VSS bus.
     - Medium
     - Each jumper is two strips of 18.5 um, since TopMetal1 wider than
       30 um needs slits.
     - ``make full-decks`` on both levels' final GDS
     - Fixed (extra rules and antenna deck clean on both levels of release
       1.1, record *Full DRC decks*)
   * - R1-4
     - The release record gave slack figures and no path, so nothing said
       what limits each mode.
     - Minor
     - ``make worst-paths`` writes the three worst setup and hold paths of
       each level, mode and corner from sign-off's reports, with a note on
       what limits each.
     - runs/worst_paths.rst
     - Fixed
   * - R1-5
     - ``host_ingress`` computed a count of fold reads waiting that nothing
       read.
     - Minor
     - Removed.
     - Sign-off's equivalence check of release 1.0's synthesized top against
       the changed RTL
     - Fixed
   * - R1-6
     - From a clean clone on a quiet machine the top's mutants came to 25 of
       30 against a bar of 26, the verdict having rested on a set-aside proof
       that finishes within its time limit.
     - Medium
     - Each survivor gets a test where an output can show it, or a proof
       that none can (``make survivor-proof``), in tests/cases/bench_runs.txt.
     - Sign-off's mutants check with the top's bench alone, at both levels;
       ``make survivor-proof`` and its bad inputs
     - Fixed: 28 of 30 at both levels with the top's bench alone at
       f796616 (signoff 1.6d, slots in latches). 23 of 30 in release 1.1's
       clean run and 25 of 30 at 0542f92, when sign-off left the five
       survivors undecided at its CPU limits. Every survivor changes no
       output (proved)
   * - R1-7
     - The in-flight proof applied one reset to the top's copy of the table
       and to the slice's, while the block releases them through separate
       synchronizers.
     - Medium
     - The proof takes two resets released up to two cycles apart, in
       either order, with the synchronizers and the memory-test control from
       the RTL; the specification states the bound (section Resets).
     - ``make inflight-proof``; resets three cycles apart and a late slice
       release each fail
     - Fixed
   * - R1-8
     - ``make -k signoff`` stopped at the top's sign-off failure and never ran
       the project's own checks.
     - Minor
     - Every step runs whatever the ones before gave, and the target fails
       at the end, naming the steps that failed.
     - ``make signoff``
     - Fixed

Change Q1 (16-entry write queues, 10 slice chains) was then read against the
requirements by a reviewer with no part in it, who worked the runs, the
storage bound and the queue counts through and reported the findings below.
It found that 4 x S is the longest run to one bank for any legal order, that
at most 8 stripes fit the storage bound, that the 5-bit counts tell every
occupancy from 0 to 16 apart, and that the top's model of the queues equals
the slices' queues three cycles later in every run tried.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - ID
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
     - Status
   * - Q1-R1
     - The slice grows to 1,275.36 x 1,432.62 um at 53% utilization, past
       the frozen outline's 1,638,200 um2, and the top to 5,241.60 x
       1,823.64 um. Kept at the old outline, the slice would sit at 59.2%.
     - High
     - Both outlines derived again by ``make outline``. The write queues'
       slots went into latches (commit 2ffc315), and both levels are built
       in the frozen dies.
     - Sign-off's goals check
     - Passes: both die-area goals are met, and nothing is pending
   * - Q1-R2
     - The rate check drew a phase for each stripe, so a group reached the
       full run of 4 x S only when all its stripes drew the same one; groups
       of 8 peaked at 9 to 13 queued writes. The 8-entry figures understated
       the loss (80.33 to 81.72).
     - Medium
     - One phase for each group, three runs with a phase for each stripe
       kept; the 8-entry figures measured again (81.36 to 85.09).
     - ``make rate-check``
     - Fixed
   * - Q1-R3
     - A run of R writes can leave R/2 + 1 in its queue, since a write never
       leaves in the cycle it arrives and the drain reads one bank twice where
       segments meet. A run of 32 then needs 17 entries in some alignments,
       and the interface said that it fits.
     - Minor
     - Text corrected: the seventeenth write holds ingress for one cycle,
       which costs no drive beat; the depth stays a power of two.
     - ``make rate-check`` (groups of 8 at 80.00)
     - Fixed
   * - Q1-R4
     - The slice's unit testbench in tests/cases/slice assumed 8-entry
       queues and 8 chains, and its lint step failed; no target ran it.
     - Minor
     - Brought up to date and run by ``make slice-unit``.
     - ``make slice-unit``
     - Fixed
   * - Q1-R5
     - The stripe table and its entries used the queue count width without
       reading the shared constants, so they did not read on their own.
     - Minor
     - Both include them.
     - Synthesis and lint
     - Fixed
   * - Q1-R6
     - The documents still gave 8 slice chains, 56 chains in all, 14,139
       cells for the slice and 210 slice pins, and sized chains with 10% to
       spare where 10 chains of 434 leave 3.6%.
     - Minor
     - Figures updated from the runs of release 1.1; the spare is stated as
       what the final count leaves.
     - Reading of the documents
     - Fixed

Weaknesses found later by reasoning, and not yet reviewed, are listed in
*Raintree-SBA specification*, section Open points.

Change L1 (write queue slots in latches, the slice back in its frozen die)
was then read against the requirements by a reviewer with no part in it, who
worked a write into a full queue that dequeues, a write into an empty queue
that leaves at once, back-to-back writes, a reset in the cycle after a write,
shift and capture, the hold at the latches' closing edge and simulation races
through the RTL and the routed slice. Each came out as the change intends,
and the top's model of the queues needs no change. The reviewer timed the
routed slice on placement estimates, and ran no gate simulation,
equivalence or sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - ID
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
     - Status
   * - L1-R1
     - No manufacturing test reaches the 2,336 slot latches. Their outputs
       reach only the data banks' functional pins, which the memory test
       bypasses, and the 73 flops of the held command and the slot gates'
       enables now feed only them. A stuck-at fault on one slot bit passes
       scan, capture and the memory test. As scan flops, the slots were
       tested.
     - Major
     - None in this change. Change L2 adds a sequential pattern set at the
       pins that writes each slot through the queue into a data bank and
       reads it back (finding L2-R1).
     - ``make latch-test`` (4,946 of 4,946 faults detected)
     - Fixed in L2
   * - L1-R2
     - The change's record, the specification's outline and scan figures and
       the project's own checks were not yet brought up to the new RTL.
     - Minor
     - Figures taken from the runs of the new layouts, and every check run
       on them.
     - Record *Write queue latches*
     - Fixed
   * - L1-R3
     - The comment of ``clock_gate_low`` said that no register samples a slot
       at its closing edge. A write into an empty queue that leaves in the
       next cycle is sampled by the bank exactly then, through a half-cycle
       path from the latch's gate (+1.98 ns at the slow corner).
     - Minor
     - Comment corrected. The path stays timed in every mode.
     - Sign-off slack
     - Fixed
   * - L1-R4
     - The clock check counts flops and SRAMs alone, so the slot latches'
       gate pins are outside its skew and insertion limits. At the slow
       corner the gates opened 1.78 to 1.92 ns after the clock's edges,
       against 1.72 to 1.89 ns at the flops.
     - Minor
     - ``make clock-check`` counts the slot latches' gate pins in their
       group's skew, measured from the falling edge that opens them.
     - ``make clock-check``
     - Fixed

Change L2 (test of the slot latches, test views in the hand-off, stuck-at
figures) adds no logic. The findings below came up while it was built and
run on the release 1.2 netlists. No separate review of the change was held.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - ID
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
     - Status
   * - L2-R1
     - Finding L1-R1: a stuck-at fault on a slot latch, a slot gate's enable
       or gated clock, or a flop of the held command passes every test.
     - Major
     - 64 sequential patterns of four aligned capture pulses at the pins
       write one slot of both queues into the data banks and read it back
       into a word register. Test access logic would have cost about 150
       flops in a slice at 52.9% of its 53% bound. Sign-off's capture mode
       already times the pulses at 20 ns, the latch data pins and the slot
       gate enables among its endpoints.
     - ``make latch-test``: 4,946 of 4,946 faults detected on the slice, the
       top fault-free through all four slices, and the bad input without
       the read-back fails
     - Fixed
   * - L2-R2
     - The hand-off gives the chip's DFT team no chain description and no
       test protocol, only prose in the integration notes.
     - Major
     - ``make test-views`` writes a chain description and a test protocol
       for each level from the final netlists, and ``make handoff`` copies
       them with the latch test's patterns. The scan simulations read their
       chains and timing from them.
     - ``make scan-sim-slice``, ``make scan-sim-top``, and the bad input of
       a description with two flops swapped
     - Fixed
   * - L2-R3
     - No figure says how much of the logic the scan test reaches.
     - Major
     - ``make stuck-at`` measures a sample of 2,000 faults at each level and
       sorts the undetected ones by cause (specification, section Stuck-at
       coverage).
     - ``make stuck-at``, and the bad input of a reference recorded with a
       fault left in
     - Fixed
   * - L2-R4
     - The memory test starts on a rising edge of ``mbist_start`` that a
       clock pulse sees. A setup that raised it before the first pulse after
       reset started nothing, and ``mbist_done`` never rose.
     - Minor
     - The protocol's setup pulses once with ``mbist_start`` at 0 first. The
       design is unchanged. The interface already asks for a rising edge
       that the clock samples.
     - ``make latch-test`` (the top's setup must end with ``mbist_done``
       at 1 and ``mbist_fail`` at 0)
     - Fixed
   * - L2-R5
     - A setup that raised ``scan_en`` in the first shift cycle would shift
       that cycle's edges with ``scan_en`` still low.
     - Minor
     - The protocol raises ``scan_en`` in a cycle without pulses at the end
       of the setup.
     - ``make latch-test``, ``make stuck-at``
     - Fixed
   * - L2-R6
     - The top's 6,090 scan flops without a reset are unknown after the
       setup until the first load.
     - Minor
     - None needed: the first unload is not compared, and the protocol says
       so.
     - Test protocol, section setup
     - Accepted
   * - L2-R7
     - Records named the build folders of one machine, so a reader could not
       repeat their commands in a clean clone.
     - Minor
     - Commands name folders relative to the checkout or as make variables.
     - Reading of the records
     - Fixed
   * - L2-R8
     - The stuck-at samples leave 268 faults of the slice and 437 of the top
       undetected. Besides faults that one capture can test, they include
       the logic between the last flops and the functional outputs, which
       scan-out alone does not show, reset pins, logic that feeds only the
       slot latches or SRAMs, and gated clock branches of flops without a
       reset, which a stuck fault leaves unknown in simulation.
     - Minor
     - None in the design: each cause needs another pattern kind (output
       strobes, a reset pulse in capture, sequential patterns) or is
       redundant. The integration notes give the chip's ATPG these targets.
     - ``make stuck-at`` (``causes.txt``)
     - Accepted

