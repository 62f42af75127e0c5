Release 1.0
===========

Release 1.0 is the RTL of change P1 (in-flight table of 17 entries, parity
port A shared between drain reads and fold reads, the top's exact copy of the
table) taken to GDS at both levels. The layouts come from one ``make
signoff`` in a clean clone of commit 56b5fc1 with an empty build folder. The
release runs of sign-off (``--release``) then ran on the same layouts at
commit 75062f8 (with the top's figures recorded, commit 1ca8f78), whose changes since 56b5fc1 touch the top's bench, the
documents, the records and the pending list, not the layouts.

What the clean run found
------------------------

The first clean run, at commit fa07a51, failed the top's sign-off on hold and
setup into slice 3 (up to 0.47 ns) and on two slew limits. The make that
``make signoff`` starts had chosen the slice's stand-in views before the
slice's final views existed, and every make below it laid the top out on
them (record *IR drop at the top's south-west corner and the stand-in
views*). ``make signoff`` now names the final views to the top's makes.
The same record gives the IR fix: the clock group muxes now stand under the
first slice's straps.

In the second clean run, at 56b5fc1, both levels reached GDS and the slice's
sign-off passed. The top's sign-off failed only its ``record`` check, because
the cell area (1,011,356 against 984,873 um2) and the excepted endpoints
(2,104 against 2,120) had moved from the previous top's recorded figures.
A rerun with ``--record`` on the same layouts ran while CI shared the
machine, and the top's mutant check then missed by one (25 of 30): mutant 11
(``u_mbist_ctrl.address`` never reset), which the quiet run had set aside as
changing only a RAM's idle pins, stayed undecided within sign-off's time
limit and counted as a survivor. The top's bench gained a case against
survivor 102 (commit 8b3ec88) before the release runs, and the top's record
was then written in a run of its own on a quiet machine.

The IR check's level runs ran beside the release run, whose start had
emptied the top's sign-off folder, so the check's summary first took the
estimated functional power as its basis (2.10% at 442.5 mW). The summary was
run again once the release run had measured the workload:

.. code-block:: text

   ir: workload power 161.7 mW from build/signoff/sba_top/report.json
   ir: basis 1.25 x 251.0 mW = 313.8 mW
   ir: shift VSS: scale 1.25, top 14.88 mV + slice 2.98 mV = 17.85 mV, 1.49% of 1.2 V
   PASS: worst 1.49% against 2.0% at 313.8 mW

``make handoff`` then assembled 61 files (416.1 MB) with its manifest, from
the checkout at 75062f8 with the recorded figures not yet committed
(``75062f8-dirty``), none of them stale.

Verdicts
--------

.. code-block:: text

   make signoff at 56b5fc1:
   SIGNOFF PASS sba_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL sba_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

   release runs at 75062f8:
   SIGNOFF PASS sba_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sba_top: 31 passed; not applicable: frozen, rebuilt, faults

   record run of the top at 75062f8 (--record, same layouts, quiet machine):
   SIGNOFF PASS sba_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's checks
--------------------

Each ran on the final layouts of the clean run at 56b5fc1 (the IR check after
the release runs, for the workload power of the top's run).

.. code-block:: text

   scan-sim-slice  PASS: 8 chains of sba_slice shifted and captured, 3167 flops, longest chain 396
   scan-sim-top    PASS: 56 chains of sba_top shifted at the staggered timing and captured, 22455 flops, longest chain 408
   xcheck          PASS: 13 control outputs known in all 495 cycles from reset
   mbist-gates     PASS: March C- passed on all 16 SRAMs and failed the four data bank 0 SRAMs under injection
   flat-timing     PASS: worst setup 0.248 ns and hold 0.052 ns over 4 modes and 2 corners on the final netlists
   clock-check     PASS: insertion, group skew, group means and stagger gaps within the limits at both corners
   area-check      PASS: hold cells 5.36% at the top, 3.48% in the block, widest channel 20.00 um, longest top chain 408
   group-paths     PASS: 764 endpoints reached from another group: 760 scan flop data pins and 4 clock gate enables under scan_en
   rate-check      45 figures judged, 2 beyond the storage bound reported (85.44 and 83.18, not judged); every order within the bound at most 80.0
   ir-check        PASS: worst 1.49% against 2.0% at 313.8 mW (summary rerun once the release run had measured the workload)
   inflight-proof  PASS in CI (five proof parts and the reach task at 17 entries)

Figures against the previous record
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous (16 entries, a016ce6 and 392074e)
     - Release 1.0
   * - Slice cells after synthesis
     - 13,316
     - 14,139
   * - Top cells after synthesis
     - 28,013
     - 30,059
   * - Slice die (um)
     - 1,194.72 x 1,341.90
     - 1,207.20 x 1,357.02
   * - Top die (um)
     - 4,919.04 x 1,732.92
     - 4,968.96 x 1,763.16
   * - Setup, slice / top (sign-off, ns)
     - +1.084 / +0.190
     - +1.026 / +0.249
   * - Hold, slice / top (sign-off, ns)
     - +0.075 / +0.057
     - +0.094 / +0.074
   * - Flat timing, setup / hold (ns)
     - -0.011 / -0.009 (capture, open)
     - +0.248 / +0.052
   * - Mutants at a release, slice / top
     - 18 of 30 / 23 of 30
     - 27 of 30 / 26 of 30 (control 16 of 20 / 20 of 20)
   * - Workload power (mW)
     - 155.2
     - 161.7
   * - IR with both levels at 1.25 times (worst)
     - 1.56%
     - 1.49%
   * - Sustained rate
     - 81.97 at seed 22, 84.96 for groups of 8 (open)
     - 80.00 for every order within the storage bound
   * - Longest chain, slice / top
     - 382 / 391
     - 396 / 408

Not run
-------

The kit's extra DRC rules and the stricter antenna deck of the closing notes
did not run on the release top. The stricter antenna deck ran once on the
previous top's GDS (commit 90ff45d) and found no marker; a run of the extra
rules on that GDS was stopped unfinished after two hours, to free the
machine for the release runs.
