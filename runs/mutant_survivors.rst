Mutant survivors of the top
===========================

Release 1.1's clean run caught 23 of the top's 30 drawn mutants with the top's
bench, against a bar of 26. The bench then gained two parity burst cases and
a test mode round that clocks the slices apart (tests/cases/bench_runs.txt),
which answer the three survivors that an output can show. This record covers
the mutant runs with that bench on release 1.1's RTL, and the proofs that the
five survivors left change nothing that the ports show.

Runs
----

Each run is ``signoff run signoff/sba_top.toml --only
design,bench,coverage,mutants -j 4`` at commit 0542f92, with its own
``--out``. The first two shared the machine with each other and with a
gate-level run of the bench; the third ran alone.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Time of the mutant check
   * - Loaded, as configured
     - 25 of 30
     - 20 of 20
     - 986 s
   * - Loaded, ``patience = 4`` in a copy of the configuration
     - 25 of 30
     - 20 of 20
     - 1,010 s
   * - Alone, as configured
     - 25 of 30
     - 20 of 20
     - 984 s
   * - Release 1.1's clean ``make signoff`` (4a14e94), old bench
     - 23 of 30
     - 20 of 20
     - 2,414 s

Every run reported the same survivors::

    survivor 1 (all): rtl/drain_sched.v:66: u_drain_sched.queue is never reset
    survivor 11 (all): rtl/mbist_ctrl.v:58: u_mbist_ctrl.address is never reset
    survivor 12 (all): rtl/write_queue.v:81: u_slice3.u_write_path.u_queue0.head is never reset
    survivor 13 (all): rtl/write_path.v:38: u_slice3.u_write_path.command_addr is never reset
    survivor 30 (all): rtl/stripe_entry.v:122: u_stripe_table.entry[4].u_entry.received[2] stuck at 1 ...

Sign-off's proof that a mutant changes no output ran each of the five under
``prlimit --cpu=20`` and left an empty log, and its analysis that sets aside
a change of a RAM's idle pins ran mutant 11 under ``prlimit --cpu=54`` with
the same result (``mutants/proofs/proof11.log.cmd`` and
``spread11.log.cmd``). With ``patience = 4`` both limits were unchanged,
although ``signoff help`` says that patience multiplies every tool's
time-out. At dfe4397, whose slices had two fewer scan ports, the analysis of
mutant 11 finished in one run and the top reached 26. The new cases pass on
release 1.1's synthesized and final netlists (``--only gatesim`` at 0542f92,
24 of 24 in 482 s). The slice's configuration caught 30 of 30 and 20 of 20
with both benches, and 28 of 30 and 19 of 20 with the top's bench alone (the
release count), in 577 s.

Proofs
------

``make survivor-proof`` at commit e7996d3, four tasks at a time, took
1 min 47 s. Every proof and cover task passed, the slowest being
``command_addr`` (write_path with both queues, 70 s). ``make
survivor-proof-bad`` failed each claim as it must, on an output claim in
every case::

    PASS: drain_bad fails as it must with read_pointer never reset as well (survivor_props.sv:87.9-88.75)
    PASS: queue_bad fails as it must with occupancy never reset as well (survivor_props.sv:301.9-301.69)
    PASS: command_bad fails as it must with command_valid never reset as well (survivor_props.sv:188.9-189.86)
    PASS: mbist_bad fails as it must with running never reset as well (survivor_props.sv:414.9-414.95)
    PASS: release_bad fails as it must with beats taken out of order (survivor_props.sv:538.13-538.89)

Several forms of the write queue's proof did not finish before the one that
landed. ABC's PDR on the pair gave no answer in 250 s, since latch
correspondence found nothing to merge once the heads differ. k-induction
that related the live slots through variable indices stopped at its
30-minute limit. Every slot of one copy equals the slot of the other as far
from its head, not only the live ones, so the head mutant changes no output
of the queue at all; that claim through variable indices was stopped after
15 minutes, and with the offset between the heads free and a single reset it
stopped at its 15-minute limit. The same claim was proved on queues of 4 and
8 entries in 18 s and 266 s, and fixing the offset, one task for each, took
every task at 16 entries to about 10 s.

Result
------

The ordinary sign-off runs at commit 1925519, on the release 1.1 layouts in
the build folder of the first 1.1 build, with the new bench and the pending
row as a tool limit::

    SIGNOFF OPEN sba_slice (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN sba_top (not signed off): 28 passed; open: mutants, levels, goals; not applicable: frozen, rebuilt, faults

The top's levels check is open because the slice's report is OPEN on its
die-area goal. Setup and hold slack, power and every other figure equal the
release runs' (top +0.18863 ns setup, +0.038123 ns hold, 171.85 mW).

The top stays at 25 of 30 against 26, and no bench can raise it, since no
port shows any of the five survivors. ``signoff/pending`` lists the item as a
tool limit, with ``make survivor-proof`` standing in.

Sign-off 1.6d and the latch queues
----------------------------------

The machine's sign-off command is now version 1.6d, and commit f796616
stores the write queues' slots in latches (record *Write queue latches*),
which changes the draw in ``write_queue.v`` and ``write_path.v``. The top's
full sign-off on the first layouts of that RTL caught 28 of 30 and 20 of 20:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2427 s
           note: all: set aside by rule, without proof, and redrawn: 15, 24. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 1 (all): rtl/drain_sched.v:66: u_drain_sched.queue is never reset
           note: survivor 13 (all): rtl/mbist_ctrl.v:58: u_mbist_ctrl.address is never reset
           note: nothing fails under the pending row sba_top:mutants in signoff 1.6d: remove the row if its fault is mended

Mutant 15 is command_addr of slice 3 never reset, the old survivor 13, and
24 is a data bank's read enable stuck at 1, which sign-off set aside before
too. Its analysis of a RAM's idle pins finished for both here, where it was
killed at 54 s before. The write queue head and the release mask are not
drawn now. The tool-limit row is gone, and with it ``signoff/pending``.

The write path's proof stopped at its 30-minute limit on the latch queues,
and ABC's PDR had not finished after 25 minutes. Its queues are now free in
the proof (``queue_stub.sv``), copy b's answers tied to copy a's, and the
claims add that both copies give their queues the same inputs in every
cycle, which with equal queues from one reset carries to the bank pins. It
takes 2 s. The write queue's own proof takes about a minute a task with the
latches, 16 tasks at four at a time.
