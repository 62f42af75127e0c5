Hand-off of the final layouts
=============================

``make handoff`` was run at commit 89ad821 in a build folder that held a copy
of the final layouts' build (record *Project checks on the final layouts*),
with the sign-off reports of both levels and the results of
``make clock-check`` and ``make ir-check``. Nothing was rebuilt. It took
about 10 seconds and wrote 61 files, 391.5 MB, into ``build/handoff``.

.. code-block:: text

   handoff: ir/ir_basis.txt from the results in build/own_checks/ir_final
   handoff: IR PASS: worst 1.56% against 2.0% at 295.0 mW
   handoff: 61 files, 391.5 MB, commit 89ad821, 6 stale against this checkout

.. list-table::
   :header-rows: 1

   * - Files
     - Count
     - Make
     - Read by sign-off
   * - Slice LEF, Liberty at three corners, GDS
     - 5
     - current
     - the top's run read all five, the slice's run its GDS
   * - Slice netlist and SPEF at three corners
     - 4
     - current
     - not read (sign-off reads the DEF and extracts its own)
   * - Top GDS
     - 1
     - stale
     - the top's run
   * - Top netlist and SPEF at three corners
     - 4
     - stale
     - not read
   * - Pin table, from the top's DEF
     - 1
     - stale
     - the top's run read that DEF
   * - Mode SDC files, four a level
     - 8
     - committed
     - each level's run read its four
   * - SDC files that the mode files source
     - 7
     - committed
     - not listed in sign-off's inputs
   * - IR reports, clock report, sign-off reports, IR basis
     - 31
     - not judged by make
     - not applicable

The top's views are stale because commit 392074e changed
``constraints/sba_top_capture.sdc`` after the top was laid out, and the top's
synthesis stamp covers every constraint file. ``git diff a016ce6 89ad821``
over the constraints, RTL, flow and tools shows that file alone. The top's
sign-off ran after that change and read the new file, so the hand-off's SDC
and the top's layout are the pair that sign-off judged. A rebuild would start
again from the top's synthesis.

With ``sba_slice_typ.lib`` moved aside, the target stopped before copying
anything and left no hand-off behind:

.. code-block:: text

   handoff: missing build/sba_slice/final/sba_slice_typ.lib for lib/sba_slice_typ.lib, made by make views-slice
   FAIL: 1 of 44 views missing, so no hand-off was written
   make: *** [scripts/handoff.mk:34: handoff] Error 1

The IR basis comes from running the IR check's summary again on the copied
results, and its table matched the check's own ``ir_summary.txt``. The
hand-off holds no abstract or timing model of the top, because no target
makes one. Not checked: that the copied GDS files load in a layout viewer,
and that the SDC files read cleanly outside the project without the sign-off
command's SDC procedures.
