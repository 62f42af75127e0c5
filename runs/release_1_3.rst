Release 1.3
===========

Release 1.3 is release 1.2's design with a manufacturing test of the write
queues' slot latches, the test views in the hand-off, and a measured
stuck-at figure for each level (record *Scan test of the write queue latches
and stuck-at coverage*). It adds no logic. Both levels are signed off.

How it was built
----------------

``make signoff`` ran in a clean clone of commit 18f08d6 with an empty build
folder. That commit holds the release's RTL, constraints, flow and sign-off
configuration, and the fault simulator, but not yet the fault classifier or
the last changes to the project's checks. The run built both layouts and
signed off both levels. It was then stopped as the project's checks began,
and the clone was moved on to commit 4d3713c, which changes only the
project's checks, the hand-off's test files, CI and documents. The layouts
and both sign-off runs had taken 86 minutes. On the same build
folder these then ran:

* ``signoff run signoff/sba_slice.toml --release`` and the same for the top,
  each into its own folder;
* the remaining steps of ``make signoff``: the slice's views and the top's
  corner parasitics (both already current), ``make own-checks``, ``make
  group-paths``, ``make rate-check`` and ``make survivor-proof``;
* ``make handoff``, with its SDC check.

The layouts equal release 1.2's. The DEF and netlists of both levels are
identical byte for byte to those of release 1.2's build, and the GDS files
differ only in the dates of their library and cell records: a comparison of
every GDS record with those dates left out found no difference. ``make
full-decks`` was therefore not run again: its release 1.2 results stand
(record *Full DRC decks*).

Verdicts
--------

.. code-block:: text

   make signoff (clean clone of 18f08d6):
   SIGNOFF PASS sba_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sba_top: 31 passed; not applicable: frozen, rebuilt, faults

   release runs at 4d3713c:
   SIGNOFF PASS sba_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sba_top: 31 passed; not applicable: frozen, rebuilt, faults

Every figure of the release runs equals release 1.2's: setup +0.521 and
+0.145 ns, hold +0.101 and +0.079 ns, 16,664 and 30,554 synthesized cells,
and 26.47 and 168.38 mW at the slice and the top.

The project's checks
--------------------

.. code-block:: text

   scan-sim-slice   PASS: 10 chains of sba_slice shifted and captured, 2086 flops, longest chain 209
   scan-sim-top     PASS: 64 chains of sba_top shifted at the staggered timing and captured, 18169 flops, longest chain 410
   latch-test       PASS: 64 patterns detected every one of 4946 write queue latch faults
                    PASS: sba_top unloaded every predicted bit of 64 patterns, fault-free
   stuck-at         PASS: every fault of fault_causes_slice.txt got its cause
                    PASS: every fault of fault_causes_top.txt got its cause
                    PASS: sba_slice stuck-at sample of 2000: 1732 detected (86.60%, 95% interval 85.04 to 88.02%)
                    PASS: sba_top stuck-at sample of 2000: 1563 detected (78.15%, 95% interval 76.29 to 79.91%)
   xcheck           PASS: 13 control outputs known in all 495 cycles from reset
   mbist-gates      PASS: March C- passed on all 16 SRAMs and failed the four data bank 0 SRAMs under injection
   flat-timing      PASS: worst setup 0.145 ns and hold 0.079 ns over 4 modes and 2 corners on the final netlists
   clock-check      PASS: insertion, group skew, group means and stagger gaps within the limits at both corners
   area-check       PASS: hold cells 7.37% at the top, 3.58% in the block, widest channel 20.00 um, longest top chain 410
   ir-check         PASS: worst 1.22% against 2.0% at 325.0 mW
   group-paths      PASS: 764 endpoints reached from another group: 760 scan flop data pins and 4 clock gate enables under scan_en, ...
   rate-check       PASS: every order within the storage bound at most 80.0 cycles per stripe
   survivor-proof   PASS on every task: drain, 16 write queue offsets, command_addr, release, mbist and their cover tasks
   own-bad-inputs   PASS: every check failed on its bad input

The stuck-at samples' verdicts and causes equal, fault for fault, those of
the runs on release 1.2's build in the record *Scan test of the write queue
latches and stuck-at coverage*. ``make own-bad-inputs`` ran at 4d3713c on the
same build, and the three new bad inputs failed as they must: the latch test
without its read-back, the stuck-at reference with a fault left in, and the
classifier on a fault at an unknown instance.

The steps after the sign-off took about 80 minutes beside the release runs
and CI: own-checks 71 minutes, of which the latch test took 18 and the
stuck-at samples 43, and the rate check and survivor proofs 13.

Hand-off
--------

``make handoff`` at 4d3713c wrote 76 files (439.1 MB), none stale against the
checkout, among them the new ``test`` folder: both levels' chain
descriptions, test protocols and latch test patterns. Its SDC check timed
every level, mode and corner afresh from the hand-off alone:

.. code-block:: text

   PASS: 48 slacks from 24 sessions, largest difference 0.004 ps against 5.0 ps

CI
--

``.ci/run`` in a clean clone of 4d3713c with an empty home and an empty build
folder passed in 41 min 34 s (exit 0), beside the release runs and the
project's checks. Its latch test on the placed slice detected 256 of 256
faults. A first run at 796db43, which differs from 4d3713c in documents only,
ended after 53 min 29 s on a machine loaded with the release build, with no
error line. Its exit code was not captured.
