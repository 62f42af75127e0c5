Release 1.3
===========

Release 1.3 is release 1.2's design with a manufacturing test of the write
queues' slot latches, the test views in the hand-off, and a measured
stuck-at figure for each level (record *Scan test of the write queue latches
and stuck-at coverage*). It adds no logic. Both levels are signed off.

How it was built
----------------

``make signoff`` ran in a clean clone of commit 2f8e9a1 with an empty build
folder. The build folder was a plain folder inside the checkout, as it is in
CI, not a link to a folder elsewhere. The run built both layouts, signed off
both levels and passed every project check in 1 h 50 min (exit 0). On the
same build folder these then ran:

* ``signoff run signoff/sba_slice.toml --release`` and the same for the top,
  each into its own folder;
* ``make handoff``, with its SDC check;
* ``make own-bad-inputs``.

The layouts equal release 1.2's. The DEF and netlists of both levels are
identical byte for byte to those of the first release 1.3 build, described
below, which were identical to release 1.2's. Its GDS files differed from
release 1.2's only in the dates of their library and cell records. ``make
full-decks`` was therefore not run again: its release 1.2 results stand
(record *Full DRC decks*).

A first release 1.3 build
-------------------------

Release 1.3 was first built at commit 4d3713c, with build/ a link to a
folder outside the checkout: ``make signoff`` in a clean clone of 18f08d6,
moved on to 4d3713c for the project's checks, both release runs (PASS at
both levels, with the figures below) and ``make handoff``. The project's CI
then failed at 4d3713c. The latch test on the placed slice stopped after its
reference run, because the run's record was missing. The simulator runs each
batch row in a sandbox. It keeps a file that the row writes below the
current folder under the row's ``files/``, and any other file under
``root/``, and the batch hook copied back only the second kind. With build/
a link, every record lay outside the checkout and came back; in CI's plain
build folder it did not. The hook now copies back both kinds and fails if a
copy fails (commit 359d547), and the fault simulator names a missing record
plainly (2f8e9a1). Neither changes a layout, a constraint or a pattern.

Verdicts
--------

.. code-block:: text

   make signoff (clean clone of 2f8e9a1):
   SIGNOFF PASS sba_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sba_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: both levels and every project check passed

   release runs at 2f8e9a1:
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
latches and stuck-at coverage*, and the latch test's summaries and pattern
files equal the first release 1.3 build's. ``make own-bad-inputs`` ran at
2f8e9a1 on the same build, and the three bad inputs of the scan test failed
as they must: the latch test without its read-back, the stuck-at reference
with a fault left in, and the classifier on a fault at an unknown instance.

The project's checks after the top's sign-off took 50 minutes, the first
half beside the slice's release run: own-checks about 40 minutes, of which
the latch test took 7 and the stuck-at samples 23, then the group path
proof, the rate check and the survivor proofs 10. The whole ``make
signoff`` took 1 h 50 min, its first 40 minutes beside a CI run.

Hand-off
--------

``make handoff`` at 2f8e9a1 wrote 76 files (439.1 MB), none stale against the
checkout, among them the ``test`` folder: both levels' chain
descriptions, test protocols and latch test patterns. Its SDC check timed
every level, mode and corner afresh from the hand-off alone:

.. code-block:: text

   PASS: 48 slacks from 24 sessions, largest difference 0.004 ps against 5.0 ps

CI
--

``.ci/run`` in a clean clone of 2f8e9a1, with an empty home and a plain
build folder inside the checkout, passed in 39 min 53 s (exit 0), beside the
release build's first 40 minutes. Its latch test on the placed slice
detected 256 of 256 faults. A second run the same way at 72dd386, which
adds only these records to 2f8e9a1, passed in 34 min 24 s (exit 0). The project's CI at 4d3713c had failed after
34 min 38 s, as described above. A test run of .ci/run at 4d3713c had passed
in 41 min 34 s, because its build folder was a link outside the checkout.
