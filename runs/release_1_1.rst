Release 1.1
===========

Release 1.1 is the RTL with 16-entry write queues (record *Write queues of 16
entries*) and without the ingress's unread count, taken to GDS at both
levels. It is not signed off. Both dies exceed the die-area goals that the
specification's limits locked at release 1.0's outlines, and the top's mutant
check is under its bar; all three stand in ``signoff/pending``. Every other
check of sign-off and every project check passes on the release layouts.

The layouts come from one ``make signoff`` in a clean clone of commit 4a14e94
with an empty build folder, which took 43 minutes. Its DEFs and netlists are
identical byte for byte to those of the first build of the same RTL, on
which ``make full-decks`` ran (record *Full DRC decks*). The sign-off runs
below then ran on the same layouts at commit a527c42, whose changes since
4a14e94 are the slice's recorded figures, the pending row for the top's
mutants, documents and records.

Verdicts
--------

.. code-block:: text

   make signoff at 4a14e94:
   SIGNOFF FAIL sba_slice (not signed off): 28 passed; failed: record; open: goals; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL sba_top (not signed off): 28 passed; failed: mutants, levels; open: goals; not applicable: frozen, rebuilt, faults
   signoff: failed: signoff-slice signoff-top

   slice at a527c42, its figures recorded:
   SIGNOFF OPEN sba_slice (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

   release runs at a527c42 (--release, which admits nothing open):
   SIGNOFF FAIL sba_slice (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL sba_top (not signed off): 28 passed; failed: mutants, levels, goals; not applicable: frozen, rebuilt, faults

The slice's ``record`` failed in the clean run because its figures had moved
from release 1.0's; they were recorded from the same layouts (``--record``)
before the runs at a527c42. The top's figures had been recorded the same way
and matched (17 of 17). The top's ``levels`` fails whenever the slice's
report is not a pass, which the slice's pending goal makes it.

.. list-table::
   :header-rows: 1

   * - Figure
     - sba_slice
     - sba_top
   * - Setup slack, every mode (slow)
     - +0.976 ns
     - +0.189 ns
   * - Hold slack, every mode (fast)
     - +0.094 ns
     - +0.038 ns
   * - Die
     - 1,275.36 x 1,432.62 um (1,827,107 um2, goal at most 1,638,200)
     - 5,241.60 x 1,823.64 um (9,558,788 um2, goal at most 8,761,080)
   * - Synthesized cells
     - 16,559
     - 30,254
   * - Cell area
     - 455,390 um2
     - 987,040 um2
   * - Workload power
     - 27.41 mW
     - 171.85 mW
   * - Mutants, top bench alone
     - 27 of 30, 16 of 20 (pass)
     - 23 of 30, 20 of 20 (bar 26)

The project's checks
--------------------

Each ran in the clean ``make signoff`` at 4a14e94, on its layouts:

.. code-block:: text

   scan-sim-slice  PASS: 10 chains of sba_slice shifted and captured, 4339 flops, longest chain 434
   scan-sim-top    PASS: 64 chains of sba_top shifted at the staggered timing and captured, 27181 flops, longest chain 434
   xcheck          PASS: 13 control outputs known in all 495 cycles from reset
   mbist-gates     PASS: March C- passed on all 16 SRAMs and failed the four data bank 0 SRAMs under injection
   flat-timing     PASS: worst setup 0.275 ns and hold 0.038 ns over 4 modes and 2 corners on the final netlists
   clock-check     PASS: insertion, group skew, group means and stagger gaps within the limits at both corners
   area-check      PASS: hold cells 5.09% at the top, 2.55% in the block, widest channel 20.00 um, longest top chain 410
   ir-check        PASS: worst 1.78% against 2.0% at 348.8 mW
   group-paths     PASS: 764 endpoints reached from another group: 760 scan flop data pins and 4 clock gate enables under scan_en
   rate-check      PASS: every order within the storage bound at most 80.0 cycles per stripe

The IR check took 1.25 times the shift power (279.0 mW) as its basis, since
the top's workload run measured 171.85 mW. The worst rail was shift VDD: the
top's 19.50 mV and the slice's 1.82 mV.

Decks, hand-off and CI
----------------------

* ``make full-decks``: the kit's extra DRC rules and the antenna deck without
  diode credit found no marker at either level (top 2,766 s and 1,463 s,
  slice 1,105 s and 401 s).
* ``make handoff`` at a527c42, after the release runs: 70 files, 445.8 MB,
  none stale. Its SDC check gave every level, mode and corner's worst setup
  and hold slack within 0.005 ps of the release runs (record *Hand-off
  SDC*).
* ``make worst-paths`` on the release runs' reports gave the same 96 paths as
  on the first build (record *Worst paths of the release 1.1 layouts*).
* CI (``.ci/run`` in a clean clone of ef4c98b, empty home folder) passed in
  16 minutes 47 seconds; the top's mutants ended open there, as the pending
  list says.

Not done
--------

The top's mutant check is under its bar. No test answers the three survivors
that an output can show (the top's copy of the table at entry 4, the lockstep
compare of slice 1, a stripe entry's release mask); tests against them were
started and did not land in this release. The other four survivors are registers that no
output can show without a reset, listed with their reasons in
``tests/cases/bench_runs.txt``.
