Release 1.4
===========

Release 1.4 mends the status mirror across a core reset. The slice is release
1.3's; the top was synthesized and laid out again by the scripted flow from the
changed RTL, with no ECO. Both levels are signed off.

The status mirror
-----------------

``core_ctrl`` answers each mirror request from the APB domain with a 63-bit
snapshot of the core's status and an acknowledge, and ``apb_regs`` takes the
snapshot on the ``apb_pclk`` edge where its request and the synchronized
acknowledge are both high. Up to release 1.3 the core reset cleared the
snapshot together with the acknowledge. The synchronized acknowledge stays high
in the APB domain for up to two ``apb_pclk`` cycles after the core has dropped
it, so a core reset that asserted in that window put the core's all-zero reset
word into the mirror: ``STATUS`` read 0 free segment slots, no open stripe and
``HALTED`` 0 until the first refresh after the reset ended. The same reset
changed the 63 snapshot bits asynchronously to ``apb_pclk`` while the APB flops
could be capturing them.

The mend (commit fd081a2) takes the snapshot out of the core reset; it is
loaded before every acknowledge. An acknowledge that a core reset cuts short
can still be captured in the APB domain for two ``apb_pclk`` cycles (40 ns)
after the reset asserts, with the snapshot from before the reset. After a core
reset the core therefore answers no mirror request before its eighth
``core_clk`` edge out of reset, at least 75 ns after the reset asserted, so a
short reset cannot reload the snapshot inside that window. The held command
word, the other word that crosses between the domains, had no reset already,
and an APB reset cannot change it while the core domain may still be reading
it (specification, section Resets). The crossing entries of the top's
configuration give these reasons.

The bench's resets run (``+test=resets +seed=12``) gained 40 core resets of an
idle block at spread phases of both clocks, with ``STATUS`` read back to back
during each reset and eight times after it; one reset in eight is shorter than
a core cycle. Every read must show 64 free slots, no open stripe, ``CMD_BUSY``
low and no memory test. Run by ``signoff run signoff/sba_top.toml --only
design,bench``, once in a copy of the working tree with release 1.3's
``rtl/core_ctrl.v`` and once in the working tree:

.. code-block:: text

   RTL of release 1.3 (old core_ctrl), new bench:
   fail run/test=resets,seed=12: BENCH FAIL ... resets: 57 of 595 STATUS reads during or just
        after an idle core reset did not show 64 free slots, no open stripe and no memory test
   mended RTL, same bench:
   PASS  bench        21 of 21 items passed

A first version of the test also failed on the mended RTL, for reasons in the
bench: its monitor missed reset pulses shorter than a cycle, and its first
round began before the last stripe of the traffic before it had completed.
Both were mended in the bench before the commit. The bench cannot show the
second half of the mend (the wait of eight edges), because a zero-delay
simulation captures either the old or the new snapshot, and both are valid
values; it rests on the timing argument above.

How it was built
----------------

``make signoff`` ran in a clean clone of commit fd081a2 with an empty build
folder, a plain folder inside the checkout. It built both layouts, signed off
the slice and ran every project check in 57 minutes, and ended
``signoff: failed: signoff-top own-checks``, for two reasons that the new top
layout brought:

* The top's sign-off failed only its ``record`` check: its setup slack (0.421
  against 0.145 ns), cell area and excepted endpoints moved beyond 2% of
  ``runs/signoff.csv``. ``signoff run signoff/sba_top.toml --record`` renewed
  the file (commit cc49714).
* The stuck-at classifier's cases at the top named four cells by their
  generated names, which the new synthesis gave to other cells. The cases now
  name cells of the same kinds in the new netlist, and the classifier gives all
  23 their causes (commit 141c40a).

With those two commits, ``make signoff`` ran again on the same build folder at
commit cc49714. Its content stamps rebuilt nothing, so it signed off both
levels and ran every project check on the layouts of the first run. On the
same build these then ran at cc49714:

* ``signoff run signoff/sba_slice.toml --release`` and the same for the top,
  each into its own folder;
* ``make full-decks-top`` and ``make full-decks-slice`` (record *Full DRC
  decks*);
* ``make handoff``, with its SDC check;
* ``make own-bad-inputs``.

The slice's DEF and netlist are identical, byte for byte, to those of a
second build of the same slice sources in another build folder on this
machine (the working tree at 67947ce, before the mend), and its sign-off
figures equal those recorded for it in ``runs/signoff.csv``. The build of release 1.3 was
not at hand, so the files were not compared with it.

Verdicts
--------

.. code-block:: text

   make signoff (clean clone of fd081a2):
   SIGNOFF PASS sba_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL sba_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
   signoff: failed: signoff-top own-checks

   signoff run signoff/sba_top.toml --record (fd081a2):
   SIGNOFF PASS sba_top: 30 passed; not applicable: frozen, rebuilt, faults, record

   make signoff (same build, cc49714):
   SIGNOFF PASS sba_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sba_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: both levels and every project check passed

   release runs at cc49714:
   SIGNOFF PASS sba_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sba_top: 31 passed; not applicable: frozen, rebuilt, faults

The slice's figures equal release 1.3's: setup +0.521 ns, hold +0.101 ns,
16,664 synthesized cells, 26.47 mW. The top's, against release 1.3's:

.. list-table::
   :header-rows: 1

   * - Figure (release run)
     - Release 1.3
     - Release 1.4
   * - Setup slack, worst mode and corner
     - +0.145 ns
     - +0.421 ns (func and mbist, slow)
   * - Hold slack, worst mode and corner
     - +0.079 ns
     - +0.043 ns (shift, fast)
   * - Synthesized cells
     - 30,554
     - 30,385
   * - Cell area
     - 1,002,940 um2
     - 979,791 um2
   * - Wire length
     - 4.595 m
     - 4.587 m
   * - Workload power
     - 168.38 mW
     - 167.35 mW
   * - Mutants caught, all and control logic
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The two survivors are the same as before: ``u_drain_sched.queue`` and
``u_mbist_ctrl.address`` without their resets, which ``make survivor-proof``
proves change no output. The bench's twelve runs took 62 to 72 s of
simulation in these runs, on a loaded machine; release 1.3's bench took 80 s
in one run on the same machine beside them.

The project's checks
--------------------

From the second ``make signoff`` (cc49714), and ``make own-bad-inputs`` on
the same build:

.. code-block:: text

   scan-sim-slice   PASS: 10 chains of sba_slice shifted and captured, 2086 flops, longest chain 209
   scan-sim-top     PASS: 64 chains of sba_top shifted at the staggered timing and captured, 18172 flops, longest chain 410
   latch-test       PASS: 64 patterns detected every one of 4946 write queue latch faults
                    PASS: sba_top unloaded every predicted bit of 64 patterns, fault-free
   stuck-at         PASS: every fault of fault_causes_slice.txt got its cause
                    PASS: every fault of fault_causes_top.txt got its cause
                    PASS: sba_slice stuck-at sample of 2000: 1732 detected (86.60%, 95% interval 85.04 to 88.02%)
                    PASS: sba_top stuck-at sample of 2000: 1560 detected (78.00%, 95% interval 76.13 to 79.76%)
   xcheck           PASS: 13 control outputs known in all 495 cycles from reset
   mbist-gates      PASS: March C- passed on all 16 SRAMs and failed the four data bank 0 SRAMs under injection
   flat-timing      PASS: worst setup 0.420 ns and hold 0.042 ns over 4 modes and 2 corners on the final netlists
   clock-check      PASS: insertion, group skew, group means and stagger gaps within the limits at both corners
   area-check       PASS: hold cells 4.61% at the top, 2.44% in the block, widest channel 20.00 um, longest top chain 410
   ir-check         PASS: worst 1.39% against 2.0% at 325.0 mW
   group-paths      PASS: 764 endpoints reached from another group: 760 scan flop data pins and 4 clock gate enables under scan_en, ...
   rate-check       PASS: every order within the storage bound at most 80.0 cycles per stripe
   survivor-proof   PASS on every task: drain, 16 write queue offsets, command_addr, release, mbist and their cover tasks
   own-bad-inputs   PASS: every check failed on its bad input (11 bad inputs)

The slice's stuck-at sample gave release 1.3's 1,732 detected faults. At the
top, 717 of the 2,000 sampled faults lie in the top's own cells, of which 440
are detected (61.4%), and 1,120 of the 1,283 in the slices (87.3%); the
specification's section Stuck-at coverage gives the causes. The sample
changed with the netlist (902,282 faults in the population, against
912,442), so the top's figure is not a fault-for-fault comparison with
release 1.3's 78.2%.

The first ``make signoff`` (fd081a2) had printed the same summary line for
every check that both ran, and the classifier's top cases had failed on the
old names as described above. ``make signoff`` took 57 minutes from an empty
build folder (21:27 to 22:24 UTC), and 51 minutes on the built layouts
(22:55 to 23:46), beside the top's record run, the full decks and the
release runs.

Hand-off
--------

``make handoff`` at cc49714 wrote 76 files (433.7 MB), none stale against the
checkout, with both levels' chain descriptions, test protocols and latch test
patterns. Its SDC check timed every level, mode and corner afresh from the
hand-off alone:

.. code-block:: text

   PASS: 48 slacks from 24 sessions, largest difference 0.120 ps against 5.0 ps

The largest difference is the top's mbist setup at the fast corner (3.041561
against 3.041681 ns). The west and east pins moved by up to 5.1 um along their
edges with the new layout; the integration notes give the new spans.

Full DRC decks
--------------

Both levels' GDS passed the kit's extra DRC rules and the antenna deck
without diode credit, with no marker (record *Full DRC decks*): top 1,749 s
and 1,162 s, slice 575 s and 290 s.

CI
--

``.ci/run`` in a clean clone of 72b92ce (the mend and the document
corrections), with an empty home and a plain build folder inside the
checkout, passed in 29 min 1 s (exit 0), beside the first release build. Its
latch test on the placed slice detected 256 of 256 faults. A second run the
same way at ea1e597, which adds the records and documents of the release,
passed in 22 min 21 s (exit 0).
