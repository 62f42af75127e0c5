Release 1.2
===========

Release 1.2 is release 1.1's function, 16-entry write queues included, with
the queues' slots in latches, built in the dies frozen with release 1.0
(record *Write queue latches*). Both levels are signed off.

How it was built
----------------

The layouts come from ``make signoff`` in a clean clone of commit f796616 with
an empty build folder. Before the top's sign-off began, the clone was moved
on to commit 3b6fc67, which changes only the top's recorded power in
``runs/signoff.csv`` (taken again from a run that reads the slices' reports).
The slice's sign-off in that run ended ``SIGNOFF PASS``. Its steps then ran as
follows, with the top's ordinary sign-off replaced by its release run, which
applies the same checks with nothing allowed open:

* the slice's and the top's layouts, the slice's views and the top's corner
  parasitics, each as ``make signoff`` builds them;
* ``signoff run signoff/sba_slice.toml`` and then its release run;
* ``signoff run signoff/sba_top.toml --release``;
* ``make own-checks``, ``make group-paths``, ``make rate-check`` and
  ``make survivor-proof``;
* ``make full-decks`` on both levels' final GDS.

The slice's DEF and netlist are identical byte for byte to those of the first
layouts of the same RTL, and the top's DEF to the layout on which the top's
slack was first seen to pass.

Verdicts
--------

.. code-block:: text

   make signoff, slice (clean clone of f796616):
   SIGNOFF PASS sba_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

   release runs at 3b6fc67:
   SIGNOFF PASS sba_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sba_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - sba_slice
     - sba_top
   * - Setup slack, every mode (slow)
     - +0.521 ns
     - +0.145 ns
   * - Hold slack, every mode (fast)
     - +0.101 ns
     - +0.079 ns
   * - Die
     - 1,207.20 x 1,357.02 µm (1,638,195 µm², goal at most 1,638,200)
     - 4,968.96 x 1,763.16 µm (8,761,072 µm², goal at most 8,761,080)
   * - Synthesized cells
     - 16,664
     - 30,554
   * - Cell area
     - 368,138 µm²
     - 1,002,935 µm²
   * - Workload power
     - 26.47 mW
     - 168.38 mW
   * - Mutants, top bench alone
     - 28 of 30, 18 of 20 (pass)
     - 28 of 30, 20 of 20 (pass), two set aside by rule

The top's mutants check took 2,969 s and its DRC 3,391 s in the release run,
which shared the machine with the full decks and the project's checks.

The project's checks
--------------------

.. code-block:: text

   scan-sim-slice  PASS: 10 chains of sba_slice shifted and captured, 2086 flops, longest chain 209
   scan-sim-top    PASS: 64 chains of sba_top shifted at the staggered timing and captured, 18169 flops, longest chain 410
   xcheck          PASS: 13 control outputs known in all 495 cycles from reset
   mbist-gates     PASS: March C- passed on all 16 SRAMs and failed the four data bank 0 SRAMs under injection
   flat-timing     PASS: worst setup 0.145 ns and hold 0.079 ns over 4 modes and 2 corners on the final netlists
   clock-check     PASS: insertion, group skew, group means and stagger gaps within the limits at both corners
   area-check      PASS: hold cells 7.37% at the top, 3.58% in the block, widest channel 20.00 um, longest top chain 410
   ir-check        PASS: worst 1.22% against 2.0% at 325.0 mW
   group-paths     PASS: 764 endpoints reached from another group: 760 scan flop data pins and 4 clock gate enables under scan_en
   rate-check      PASS: every order within the storage bound at most 80.0 cycles per stripe
   survivor-proof  PASS: every task (drain, 16 write queue offsets, command_addr, mbist, release, and their cover tasks)

The slice's utilization is 52.9% (``make area-check``), its hold cells 1.00%
of its cell area. ``make clock-check`` counts the slot latches' gates in each
slice's group: they open 3.63 to 4.22 ns after the falling edge at the slow
corner, and the slice groups' spread with them is at most 0.326 ns.

Decks, hand-off and worst paths
-------------------------------

* ``make full-decks`` on the slice's GDS: the kit's extra DRC rules passed in
  2,248 s and the antenna deck without diode credit found no marker in
  1,007 s. On the top's GDS the extra rules passed in 6,212 s, and the
  antenna deck found no marker in 2,517 s.
* ``make handoff`` at 3b6fc67, after the release runs: 70 files, 434.8 MB,
  none stale against the checkout, whose tree differed from 3b6fc67 only in
  the two pictures that the same layouts redraw. Its SDC check gave every
  level, mode and corner's worst setup and hold slack within 0.004 ps of the
  release runs (48 slacks from 24 sessions).
* ``make worst-paths`` on the release runs' reports wrote 96 paths (record
  *Worst paths of the release layouts*), after the table learned to read a
  latch's time borrowing block (commit 3cdc973). ``make worst-paths-bad``
  failed on all six bad inputs.

The extra rules and the antenna deck shared the machine with the top's
release run and the project's checks, so their times are longer than release
1.1's (1,105 s and 401 s for the slice).
