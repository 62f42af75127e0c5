Raintree-SBA protocol and reference models
==========================================

The stripe life cycle and the slice parity pipeline are the two protocols
that the block must get right before anything else, so each is checked by an
explicit-state Murphi model. ``model/lifecycle.m`` follows segments and
stripes at the level of messages between the host, the top, the slices, the
drive and software. ``model/parity_pipeline.m`` follows one slice's parity
engine cycle by cycle, as the microarchitecture describes it under "Timing of
the command bus" and "In-flight parity table". Both run at the smallest size
at which requests collide. ``model/sba_model.py`` is a transaction-level
reference model of the whole block, written from the interface
specification, for the testbench and for quick questions about outcomes,
with a cycle model of the in-flight table beside it.

Running the models
------------------

``make model`` generates each checker with rumur (Debian package ``rumur``),
compiles it with ``gcc -O2 -mcx16`` and runs it with 4 threads in
``build/model/``. A model passes only when the checker exits 0 and its log
reports "No error found". A checker that runs past 300 s fails, and so does
a missing tool. The target is not part of CI.

``make model-faults`` builds each faulty variant listed under
Counterexamples by editing one or two constants of a model into
``build/model/fault-NAME.m``, and passes only if the checker reports an
error for every one of them. You can run a single variant with
``make model-fault-NAME`` and read its trace in
``build/model/fault-NAME.log``.

.. list-table:: Results of one run of ``make model model-faults`` (4 checker threads)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - lifecycle
     - 1,186,363
     - 12,371,439
     - 185 s
     - no error, 13 covers hit
   * - parity_pipeline
     - 806,964
     - 2,664,971
     - 128 s
     - no error, 12 covers hit

Most of the time goes to the liveness check, which took about 112 of the
185 s for the life cycle and 110 of the 128 s for the pipeline. The two
targets together took 13 minutes in that run, most of it compiling the 17
checkers on a loaded machine. Every one of the 15 faulty variants failed.

Life-cycle model
----------------

The host offers one beat at a time and holds it until the block takes it. It
keeps to the interface rules: beats of a member in order, at most as many
stripes partly sent as the table has entries, and no new stripe under the tag
of an aborted stripe before software has released it. It may also send a beat
out of order at any time, which is a tag error, or a beat other than 0 under a
tag it is not sending. The block opens stripes, allocates segment slots,
issues one fold per beat to the slices, queues a stripe for drain when all its
beats have arrived and the slices have reported every fold, and drains it one
beat at a time. The drive owes one completion for each segment it has received
in full, and may also send early, duplicate and unknown completions.
Software aborts, stops the host, releases and resumes. One core reset and one
software abort are allowed in each run.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - table entries (parity slots)
     - 2
     - 16
   * - stripe tags
     - 3
     - 65,536
   * - data members
     - 2
     - 4
   * - beats per segment
     - 2
     - 16
   * - segment slots
     - 4
     - 64
   * - core resets, software aborts
     - 1 each per run
     - any

Tags, table entries and slots are scalarsets, and the block may take any free
entry or slot. This covers the priority encoders of the design and lets the
checker treat symmetric states as one. Three tags are the fewest at which a
beat can wait for a table entry as well as for an earlier stripe with its own
tag.

The model checks:

* Ownership: a segment slot is held by exactly one live member, and a tag has
  at most one table entry.
* Freeing: a segment slot is freed only after its segment has left the block
  in full and every fold of its stripe has committed (aborted stripes need
  only the folds). A completion is applied only to the drive write that it
  came from, which the model knows and the block does not.
* Data: every drained data beat was written by the member being drained, and
  parity is drained only after all its folds have committed.
* Order: the drive checks that each stripe arrives as its data members in
  order and then parity, beat by beat, and that stripes never interleave.
* Messages: a fold report for a parity slot that is free or in use by another
  stripe is an error, and so is a new member that finds no free segment slot.
* Deadlock: from every state the table can be emptied with no beat left on
  the host port, and no state is stuck.

Because a core reset or a software abort can empty the table from any state,
each is allowed only once. The liveness check is then decided on the states
reached after both have been used, and those include every configuration
reachable before them, since a tag error aborts a stripe the same way.

The model leaves out the data-bank write queues and the data-ready condition,
the shared command slot, the egress credit loop, the APB handshake and
``CMD_BUSY``, the APB reset, the memory test, the error flags, refused aborts
and lane data. A drain beat and a completion are each one atomic step.

Parity-pipeline model
---------------------

Each rule is one ``core_clk`` cycle in which the top issues a host beat, a
parity drain read, both, or nothing. A command passes the top command register
and the spine register and reaches the slice command register in stage 3,
where the write command and the drain read are handled together. The model
keeps the in-flight table with each entry's address, fold count, read-waiting
and writing flags and its age, the port A read through the SRAM output and
the capture register, the port B write register, the parity banks, the slice
status register and the top's table model.

The table's control is written once and run twice, as in the RTL. The slice
runs it on the command in its command register, and the top's table model
runs it on the same command in stage 0, so the model is the slice's table
three cycles ahead. The top holds a host beat only if the beat would open an
entry while its table model has every entry live. A held beat goes to neither
copy.

Port A serves one read a cycle in this order: the parity drain read in the
command register, the oldest entry whose fold read is waiting, and a miss in
the command register. A miss that gets the port opens its entry with the read
already issued. A miss that does not get it opens the entry with its read
waiting, and later folds to that word hit the entry as usual. The bank word
is merged once, two cycles after its read issues. An entry whose bank word is
waiting, being read or in the capture register does not write.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - data members
     - 3
     - 4
   * - parity slots
     - 2
     - 16
   * - parity words per slot
     - 2
     - 16
   * - in-flight entries
     - 2
     - ``SBA_INFLIGHT_ENTRIES`` (8 to 24)
   * - lane width
     - 4 bits
     - 64 bits

Member m's lane has bit m alone set, and a fourth bit marks whatever an
earlier stripe left in a bank word. The datapath is an XOR and no decision
depends on lane data, so these lanes show any fold that is lost, applied twice
or mixed with old bank content. Four parity words against two entries are the
fewest at which the table can fill and the top must hold, and two entries are
the fewest at which one fold read can wait behind another. Members and parity
slots are scalarsets, so the checker treats states that differ only by their
names as one.

Three members give every kind of beat the table meets: a first member, a
miss, and a hit on the pending entry. A fourth member's beats are further
hits and misses of the same kinds, and with four members the state space
grows past the time limit (8.1 million states after 245 s, still unfinished,
in a trial run), so the model is cut to three.

The model checks that:

* a ready stripe's parity words hold exactly the XOR of its lanes,
* every fold sent is held in exactly one place (command registers, an entry,
  the write register, the status register or the top's committed count),
* a word has at most one live entry, and the table never overflows,
* fold reads issue in order of opening, and port A is never idle while a fold
  read waits,
* port A never reads the word that port B writes in the same cycle,
* a drain read never meets a live entry and returns the full parity,
* a fold report always names an open stripe,
* the top's table model equals the slice's table three cycles later,
* every stripe can drain.

The two port A checks together give the drain-latency rule of the interface.
A fold read that opens behind n waiting reads issues after at most n cycles
plus the drain reads that take the port meanwhile.

Covers confirm that the run reached a hit on a pending entry (design review
finding R1), a hit on an entry whose read is still waiting, a fold in the
cycle its entry's write issues and in the cycle it lands, the bank word and a
fold arriving together, a write command beside a drain read, a miss waiting
behind a drain read, a miss reading at once, every entry waiting for port A,
a waiting read issued while a younger one waits, a drain read during folds,
and a host beat held on a full table.

The model leaves out the data banks and write queues, data drain reads (to
the parity banks they are idle cycles), tag checks and aborts, and the other
three slices, which run the same cycles. The top counts a fold report in the
cycle after the write lands, the earliest it can. A longer return path only
delays the top's decisions. A drained parity slot is reused as soon as its
last parity read issues, sooner than completions allow, and any ready stripe
may start its parity reads, which includes the in-order queue. The 8-cycle
bound of an uncontended fold is not counted in the model. It follows from the
stage table once a miss reads in stage 3, and the reference model checks it.

Decisions
---------

The models forced these choices, which the specification must state:

1. A fold that arrives in the cycle its entry's write issues is not in that
   write. The entry stays dirty, writes again, and the fold is counted in the
   next write's ``st_fold_count``.
2. A fold that arrives in the cycle its entry's write lands keeps the entry
   live. An entry retires only when its write lands, it is not dirty and no
   fold arrives in that cycle.
3. An entry has at most one write in flight and issues its next write only
   after the previous one has landed.
4. An entry that retires in a cycle cannot be taken by a new entry in that
   cycle. New entries take the lowest free index, and "oldest first" means
   order of opening.
5. A command with ``wr_first`` never matches a live entry. The slice may treat
   a match as an error.
6. A stripe becomes ready for drain only from folds reported as committed,
   never from folds issued.
7. A release ends the aborted tag at once; the table entry and parity slot
   stay held until the last fold that the stripe started has committed. The
   life-cycle model and the reference model also keep the tag held until
   then, so that in them a beat with the tag waits with ``host_ready`` low.
8. A completion is matched by tag and member alone. A duplicate that arrives
   after its stripe has completed and the tag has been opened again, once the
   new member has left in full, is applied to the new member, and the new
   member's own completion is then dropped as ``BAD_CPL``. No data is lost,
   because a segment is freed only after it has left in full.
9. A completion owed from before a core reset does the same if software writes
   ``RESUME`` before the drive has returned it, which is why software must
   wait.
10. After a core reset the host resends from its first beat every stripe that
    had not completed, and may drop a beat it was offering while the core was
    in reset or halted. The drive discards a segment cut short by the reset.
11. The host must not start a stripe under the tag of an aborted stripe until
    software has released it, or every beat of the new stripe is dropped.
12. The block never waits for a segment slot, because 16 entries of 4 members
    use exactly 64 slots. The RTL may treat a missing slot as an error.
13. Port A serves the parity drain read in the slice command register first,
    then the oldest entry whose fold read waits, then a miss in the command
    register. Fold reads therefore issue in order of opening, which the
    drain-latency rule relies on.
14. A miss that reads port A at once opens its entry with the read marked
    issued. Otherwise the entry reads the word again and merges it twice.
15. An entry whose bank word is waiting, in the SRAM or in the capture
    register does not write. A write from it would land a value without the
    bank word.
16. The top decides a hold from its table model as it stands in the cycle of
    the beat, with entries whose writes land in that cycle still live. A
    model one cycle stale lets a beat overflow the table.

Counterexamples
---------------

Each faulty variant below failed as expected in the run named above. Cycles
in the pipeline traces count the top's stage-0 cycles from the first beat, and
a command reaches the slice three cycles later. State counts of failing runs
differ from run to run because the checker stops at the first error any
thread finds.

.. list-table::
   :header-rows: 1

   * - Variant
     - Failed check and trace
     - Bench case
   * - ``pipeline-forward-only`` (``FORWARD_ONLY``): the plan as it stood before
       review finding R1, where every beat opens its own entry from the
       youngest match
     - A ready stripe's parity is wrong. Three members send beat 1 at cycles
       3, 6 and 7. The second misses after the first has committed and reads
       the bank, and the third hits the pending entry and opens a second entry
       without the bank word, so one lane is lost.
     - ``pending_hits``: one member sent ahead and the other three close
       behind.
   * - ``pipeline-retire-on-landing`` (``RETIRE_ON_LANDING``): retire ignores
       a fold in the landing cycle
     - A fold is lost. One member's beat 0 opens an entry at cycle 0, and
       another member's beat 0 at cycle 2 reaches the slice in the cycle that
       entry's write lands.
     - ``pending_hits``, whose gaps of 0 to 13 cycles between the member sent
       ahead and the others cover the landing cycle.
   * - ``pipeline-drain-on-issue`` (``DRAIN_ON_ISSUE``): a stripe is queued
       when its last fold issues
     - A fold is reported for a stripe that is no longer open. The last beat
       of a stripe issues at cycle 7 and the stripe is queued at once, before
       the reports of its earlier beats' folds have arrived.
     - ``workload`` and ``serial_members``, where the drive is always ready
       and a stripe drains as soon as the block allows.
   * - ``pipeline-youngest-first`` (``YOUNGEST_FIRST``): fold reads issue
       youngest first
     - Fold reads overtake. One stripe is sent in full at cycles 4 to 9 and
       drains from cycle 16, while a second stripe is partly sent. At cycle
       16 a later member's beat 0 of the second stripe goes beside the first
       drain read, misses and waits. Its beat 1 at cycle 17 misses on a free
       port and reads ahead of the waiting beat 0.
     - New case: a miss beside a parity drain read and a miss to another
       word in the next cycle. The slice's port A must read the first word
       first, and the drain-latency check counts ``reads_waiting``.
   * - ``pipeline-read-under-drain`` (``READ_UNDER_DRAIN``): a fold read is
       issued while a drain read has port A
     - A ready stripe's parity is wrong. A stripe is sent in full by cycle 6
       and its drain reads go at cycles 14 and 16. A miss of the other stripe
       at cycle 14, beside the first drain read, receives the drained word
       through the address mux, and that stripe's parity is wrong when it is
       ready after cycle 21.
     - New case: write commands that miss in the cycles of a parity drain
       burst, with the drained parity and the later stripe's parity both
       checked.
   * - ``pipeline-late-miss-read`` (``LATE_MISS_READ``): a miss never reads in
       the cycle it opens (design review finding P1-2)
     - Port A is idle while a fold read waits. One member sends beats 0 and 1
       at cycles 0 and 2, and a later member's beat 0 at cycle 4 misses on an
       idle port after the first entry has retired.
     - New case: one later-member beat on an idle block, whose fold report
       (``st_fold_valid``) must come 8 cycles after the host beat.
   * - ``pipeline-merge-twice`` (``UNMARKED_READ``): a miss that reads at once
       keeps its read marked waiting
     - A ready stripe's parity is wrong. A member's beat 0 at cycle 0
       commits, another member's beat 0 at cycle 3 misses on an idle port,
       reads, reads again in the next cycle and merges the bank word twice.
       The stripe completes at cycle 7.
     - ``serial_members`` and ``pending_hits``, where later members miss on
       an idle port.
   * - ``pipeline-write-while-pending`` (``WRITE_WHILE_PENDING``): an entry may
       write while its bank word is due
     - A ready stripe's parity is wrong. A member sends beats 0 and 1 at
       cycles 0 and 2, and another member's beat 0 at cycle 3 misses. Its
       entry writes the lane alone before the bank word arrives.
     - ``pending_hits``, a miss followed by hits on the pending entry.
   * - ``pipeline-stale-hold`` (``STALE_HOLD``): the top holds from its table
       model as it was one cycle earlier
     - The table overflows. First beats to three different words go at
       cycles 0, 1 and 2 against two entries.
     - New case: at the RTL's depth, a parity drain burst beside misses to
       more words than the table has entries. The top must hold exactly
       while its table model is full, and ``ERR.SLICE_OVERFLOW`` stays
       clear.
   * - ``lifecycle-release-at-once`` (``RELEASE_AT_ONCE``): release frees the
       entry with folds in flight
     - A fold is reported for a free parity slot. One beat opens a stripe,
       software aborts it, stops the host and releases it, and then the
       slice reports the beat's fold.
     - ``tag_errors`` (abort, release and the tag sent again). The command
       handshake keeps a release at least about 10 APB cycles behind the
       abort, so the bench cannot make the release overtake a fold. The RTL
       must still follow decision 7.
   * - ``lifecycle-accept-unsent`` (``ACCEPT_UNSENT``, ownership check off):
       completions applied before the segment has left
     - A table entry is freed while it holds segments. Completions for
       members 0 and 1 and the parity member of a stripe that is still being
       sent are all applied.
     - ``completions``: early completions before the drain, mid-segment and
       for parity before it leaves.
   * - ``lifecycle-early-resume`` (``EARLY_RESUME``): ``RESUME`` before the
       drive's completions from before the reset
     - A completion is applied to a segment that it does not belong to. A
       stripe drains member 0, a core reset follows with its completion owed,
       software resumes at once, the same tag is sent again and drains member
       0, and the old completion arrives.
     - ``completions`` and ``core_reset``: completions owed across a core
       reset give ``STALE_CPL`` while halted, then the same tags again.
   * - ``lifecycle-late-duplicate`` (``LATE_DUPLICATE``): the drive may repeat
       a completion at any later time
     - A completion is applied to a segment that it does not belong to. A
       stripe completes, its tag is sent again, member 0 drains, and the
       drive repeats its first completion for member 0.
     - ``completions`` (a duplicate against a reused tag), which must expect
       the outcome in decision 8.
   * - ``lifecycle-host-limit`` (``HOST_LIMIT`` 3 against 2 entries)
     - Deadlock. Two stripes are open and partly sent, and the first beat of
       a third waits for an entry that neither can free.
     - ``seventeenth``.
   * - ``lifecycle-slots`` (``SLOTS`` 3 for 2 entries of 2 members)
     - No free segment slot for a new member, after three members of two
       stripes have started.
     - ``seventeenth`` and ``interleave16``, with all 64 slots in use.

The late-duplicate variant was also run with the ownership check turned off,
to confirm that no data is lost. That run stopped after 577 s and 9.4 million
states on the model's own limit, because the drive then owes two completions
of the same name. It is not part of ``make model-faults``, so decision 8 rests
on the acceptance rule and not on a complete run.

In-flight table proof
---------------------

``make inflight-proof`` checks the RTL of the in-flight table with
SymbiYosys and the yices solver (``scripts/own/inflight_proof/``). The
harness joins the host ingress with the top's table model and its hold, the
spine register, the core control and memory test controller, the slice's
write and read paths, which hold the slice command registers, the parity
engine and the memory test collar. Every host, stripe-table lookup,
drain-scheduler, APB command and ``mbist_start`` input is free in every
cycle, and so are the ingress's ``running`` and ``command_stall``. No rule
of the host port or the stripe table is assumed, and the proof does not rely
on the halt after a core reset. Scan enable is held low, because in shift
the table holds scan data.

The top's half of the harness and the slice's half reset from two
instances of the block's reset synchronizer. The raw reset is free in every
half cycle after the first and asserts both at once. Each synchronizer sees
the release up to four half cycles after the raw reset rises, on its own, so
the two halves leave reset up to two cycles apart in either order, the bound
of the specification (section Resets). ``test_mode`` is free and constant, so
the bypass is covered too, though on the harness's single clock. The spine's
valid and command registers reset with the top, as in the block, and its
lanes do not.

The proof leaves three points of the resets to reasoning. Both
synchronizers see the assertion in the same half cycle, where in the block
it reaches them up to one period apart, which the specification's argument
covers. Test mode runs on one clock, not on the five staggered capture
clocks. The harness holds one slice, and the other three, each with its own
synchronizer and the same bound against the top, are not compared with one
another.

The harness also holds the model's commands and drain reads for three
cycles, on the top's reset, and two shadow copies of the table that run on
them one and two cycles late. A command or read that the slice's registers
miss because its reset still holds them therefore shows as a difference. The
full control state of a table is compared: live, pending, read-waiting and
writing flags, fold counts, the addresses of every entry (free ones too,
because a free entry loads each command that it is offered), the age matrix,
and the bank-word flags ``word_requested`` and ``word_due``. The delays that
feed a comparison with the slice's table take the slice's reset.

.. list-table:: Tasks
   :header-rows: 1

   * - Task
     - Claim
     - Method
   * - ``prove_1``
     - The top's table model never takes a miss while every entry is live.
       The top command register, the spine register and the slice command
       registers carry exactly the model's write commands and parity drain
       reads, one cycle per stage. The slice's read register and memory test
       collar take every read and memory test request that the top offers,
       on the next edge. Each synchronizer sets its second stage only after
       its first.
     - k-induction, depth 10 half cycles
   * - ``prove_2``
     - The first shadow holds the model's state of one cycle earlier and
       never takes a miss while full.
     - k-induction, depth 4
   * - ``prove_3``
     - The second shadow holds the first shadow's state of one cycle
       earlier, never takes a miss while full, and is empty while the
       slice's reset is asserted.
     - k-induction, depth 4
   * - ``prove_4``
     - The slice's table holds the second shadow's state of one cycle
       earlier and never takes a miss while full, and the slice's overflow
       flag stays low.
     - k-induction, depth 4
   * - ``prove_5``
     - The slice's table holds the model's state of three cycles earlier.
     - k-induction, depth 8
   * - ``reach``
     - Each entry of the model is live, the top holds a beat, the slice
       takes a read on its first edge out of reset two cycles after the top
       left reset, and the slice leaves reset two cycles before the top, on
       traces from reset, the last two with ``test_mode`` low. The table
       state claims below hold on these traces.
     - cover, depth 50 half cycles
   * - ``bad``, ``bad_delay``, ``bad_state`` (``make inflight-proof-bad``)
     - Wrong claims that one entry always stays free, that the slice takes
       the model's commands two cycles later, and that the slice's table
       holds the model's state of two cycles earlier. Each must end on a
       counterexample.
     - bounded model check, k-induction, bounded model check
   * - ``bad_skew``, ``bad_release`` (``make inflight-proof-bad``)
     - Wrong inputs. With the resets released up to three cycles apart, the
       claims on the slice's read register and its parity drain read must
       fail. With the slice's reset released up to six cycles after the
       top's, each of the eight claims that the two resets touch must fail:
       the slice's write, read and three memory test registers, the empty
       second shadow, and the slice's table against the second shadow and
       against the model.
     - cover of each failing claim, depth 30 and 40

Each part assumes the claims of the parts before it, which are proved
without it, so the parts together prove every claim. The slice's table
therefore never overflows, for any input sequence after reset. Every claim
of the chain spans one cycle, which keeps each part cheap. Without the shadows, the solver has to relate the two tables across
four cycles. That found no answer in 10 to 20 minutes at depths of 8, 12
and 20 half cycles with copies of the table that followed the command stage
by stage, nor in 10 minutes with property-directed reachability. The direct
comparison alone at depth 12 had no answer after 3 minutes and was stopped,
and so were the shadows at depths 6 and 8 before the stage claims on the
command registers and the shadows' overflow claims were added. With those
claims, all parts in one task passed at depths 3, 4 and 6 in 190 to 245 s,
but a later run of the same task at depth 4 had no answer in 900 s, so the
task was split. A part of the proof that runs past 900 s fails.

``prove_1`` needs a depth of 10 half cycles, because from an arbitrary state
the slice's synchronizer can hold its reset for up to eight half cycles while
the top runs. At depth 4 its induction failed on a memory test start already
under way in the top. ``prove_4`` failed its induction until ``prove_1``
claimed the order of each synchronizer's stages, since from an arbitrary
state the top's reset could otherwise assert without the raw reset.

The reach task watches the model's table, which the slice's table follows
three cycles later, so the slice's table drops out of its entry covers and
each entry is reached three cycles sooner. An entry that is live in the
model is live in the slice three cycles later.

The table state claims are: one write, one bank read and one merge at a
time, a free entry holds no flag and no fold, a pending entry waits for
exactly one of the read, the SRAM and the capture register and is not
writing, live entries hold different words, and the age order is
transitive. They were helpers of an earlier proof of the engine alone and
hold on every reach trace, but they are not proved by induction here. A
single task that also asserted them had no answer in 900 s at depth 3. A
live entry may hold a fold count of 0 under free lookups, because eight
folds to one waiting entry overflow its 3-bit count. The stripe table never sends a word more than four
folds, so this does not arise in the block, and the claim is left out.

.. list-table:: Results of one run of ``make inflight-proof`` and ``make inflight-proof-bad`` at 17 entries, commit 2be8be9, two tasks at a time on a shared machine
   :header-rows: 1

   * - Task
     - Result
     - Time
   * - ``prove_1``
     - proved by k-induction
     - 9 s
   * - ``prove_2``
     - proved by k-induction
     - 73 s
   * - ``prove_3``
     - proved by k-induction
     - 83 s
   * - ``prove_4``
     - proved by k-induction
     - 29 s
   * - ``prove_5``
     - proved by k-induction
     - 24 s
   * - ``reach``
     - all 20 covers reached (both release orders at step 10, the last
       entry and the held beat at step 38), no claim failed on the traces
     - 386 s
   * - ``bad``
     - counterexample at step 44, every entry live
     - 28 s
   * - ``bad_delay``
     - counterexample at step 8
     - 5 s
   * - ``bad_state``
     - counterexample at step 10
     - 9 s
   * - ``bad_skew``
     - both claims fail at step 6
     - 3 s
   * - ``bad_release``
     - all eight claims fail, at steps 6 to 12
     - 23 s

That run took the five parts and the reach task two at a time, in 387 s.
``make inflight-proof`` runs them four at a time, so it takes about as long
as the reach task.

Reference model
---------------

``model/sba_model.py`` needs Python 3 and its standard library only. The
class ``Block`` takes host beats, gives drive beats in order with their
parity, takes completions, and answers APB reads and writes with the
registers and flags of the interface specification. It has no cycle timing.
Folds commit at once unless the block is built with ``hold_folds=True``, in
which case ``commit_folds()`` commits them. A memory test finishes at once,
with failing SRAMs given to the constructor as ``(slice, sram)`` pairs.
``STATUS.CMD_BUSY``, ``ERR.LOCKSTEP`` and ``ERR.SLICE_OVERFLOW`` always read
0. ``egress_bound_cycles(n)`` gives the egress bound of 80 cycles per stripe.

.. list-table::
   :header-rows: 1

   * - Call
     - Result
   * - ``host_ready(stripe, member, beat)``
     - Whether the block would take that beat now
   * - ``host_beat(stripe, member, beat, data)``
     - ``True`` if the beat is taken (stored or dropped), ``False`` if it
       waits
   * - ``drive_valid()``, ``drive_beat()``
     - The next drive beat as ``DriveBeat(stripe, member, beat, data)``
   * - ``completion(stripe, member)``
     - ``Completion.APPLIED``, ``BAD`` or ``STALE``
   * - ``apb_write(address, value)``, ``apb_read(address)``
     - ``pslverr``, or ``(value, pslverr)``
   * - ``core_reset()``, ``apb_reset()``, ``mbist_start()``
     - The pin and reset events
   * - ``irq``, ``mbist_done``, ``mbist_fail``
     - Output levels

The model also settles these points, which the interface specification must
state:

* ``STATUS`` open stripes counts every table entry in use, aborted and
  draining stripes included.
* A ``CMD`` write with several bits set acts on them in bit order: ``RESUME``,
  ``ABORT``, ``RELEASE``, ``MBIST_START``. ``RESUME`` when not halted has no
  effect.
* Writes to ``ID``, ``STATUS``, ``ERR_INFO`` and ``MBIST_RESULT`` are ignored
  without ``apb_pslverr``.
* A core reset also clears ``ERR_INFO`` and ``MBIST_RESULT``.
* Completions for an aborted stripe are dropped as ``BAD_CPL``.
* A beat other than 0 that waited on a stripe's tag becomes an unknown beat
  once that stripe has completed.
* ``RESUME`` does not reopen the host port after a memory test. Only a core
  reset does.

The reference model differs from the block in two more points, where the
interface specification gives the block's behaviour: in the model, an abort
of a stripe that is already aborted, and a second ``CMD.RELEASE`` while a
release waits for its folds, change nothing and set no flag. The block sets
``ERR.ABORT_REFUSED`` for the first, and ``ERR.RELEASE_REFUSED`` for the
second, because the first release has already ended the aborted tag.

The class ``ParityTable`` follows one slice's in-flight table cycle by
cycle, without lane data, under the same rules as the parity-pipeline model.
Each call of ``step(write, drain)`` is one cycle of the slice command register
(stage 3), with a write command given as ``(address, first)`` and a parity
drain read as an address, either of them optional. It returns the hit or
opened entry, the entry that read port A, the merge, the write issued and the
write that landed with its fold count. ``reads_waiting`` counts the fold reads
waiting for port A, and ``would_hold(address)``
tells whether the top holds a beat to that word. ``drain_latency_bound(n)``
gives the interface's bound for a stripe whose last fold read waits behind n
others.

``parity_burst(entries, start)`` sends members 1 to 3 of a stripe one after
another at one beat a cycle, every beat a miss, beside a 16-read parity burst
that starts at cycle ``start``. It returns the peak of live entries and of
waiting reads, the cycles in which the top holds a beat, and the order of the
fold reads. ``python3 model/sba_model.py --burst`` prints the worst of these
over every start for each depth from 8 to 24. This pattern alone is not the
workload, so the depth itself is set from the bench.

.. list-table:: ``--burst``, members sent one after another beside a parity burst
   :header-rows: 1

   * - Depth
     - Peak live entries
     - Peak reads waiting
     - Cycles held
   * - 8
     - 8
     - 8
     - 13
   * - 12
     - 12
     - 12
     - 9
   * - 15
     - 15
     - 15
     - 6
   * - 16 to 24
     - 16
     - 16
     - 0

At 16 entries and more the later members' beats hit the entries still
waiting from member 1, so the table holds one entry per word.

``python3 model/sba_model.py --self-test`` runs twelve scenarios and prints
PASS or FAIL for each: two stripes interleaved beat by beat, a tag error with
abort and release, early, duplicate and unknown completions, a 17th stripe
that waits, a stale completion after a core reset, a late duplicate after the
tag is reused, a release that waits for folds, refused commands with a memory
test, the egress bound, an uncontended miss that must commit within 8 cycles
of its host beat, fold reads that wait behind a parity burst and must
issue oldest first, and 3,000 cycles of random beats and drain reads at a
depth of 4, which must never overflow, never hold two entries for one word,
and report every fold. The checks compare the drive beats with what was sent, not
with the model's own state. ``--break NAME`` builds the model with a known
defect (``parity``, ``order``, ``duplicate``, ``tag``, ``limit``,
``youngest`` or ``late-miss``). Each was run and made the self-test fail with
exit code 1, in 7, 7, 2, 2, 1, 2 and 1 scenarios. The random scenario also
failed on an earlier draft of ``ParityTable`` that opened a miss at the
address of a write landing in the same cycle.
