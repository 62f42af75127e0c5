Hand-off SDC
============

Until this change the hand-off carried the mode SDC files as sign-off reads
them. They sourced the sign-off command's SDC procedures and chose each
port's reference pin only when they were read, so a chip team could not
read them. ``make handoff`` now writes one file for each level, mode and
corner. A timing session on the final layout and its parasitics sources the
project's constraints as sign-off does and records every constraint command
that they call, with its objects written back as the queries that found
them. The register that ``at_mean_arrival`` chose is written out as
``-reference_pin``, and each command goes under the comments above it in
the source. The writer stops on an exception whose paragraph has no comment
beyond its label. ``make handoff-sdc-check`` then times every level, mode
and corner in a fresh OpenSTA session that reads the hand-off's netlist,
SPEF, slice Liberty and SDC and the kit's Liberty, and nothing else.

The figures are from release 1.0's layouts (the build of record
*Release 1.0*) and must be measured again on the next release's layouts.

Run
---

``make handoff`` ran at commit 49d5290 with no uncommitted changes. It
wrote the 24 SDC files, 4 sessions at a time (top sessions about 20 s,
slice sessions about 8 s), assembled 70 files (416.3 MB) with none stale,
and ended with the check. The whole target took 3 min 19 s, and
``make handoff-sdc-check`` alone took 1 min 18 s.

.. code-block:: text

   PASS: 24 SDC files written in build/handoff_sdc/sdc
   handoff: 70 files, 416.3 MB, commit 49d5290, 0 stale against this checkout
   PASS: 48 slacks from 24 sessions, largest difference 0.004 ps against 5.0 ps

Sign-off's figures are the ``setup_slack_MODE_CORNER_ns`` and
``hold_slack_MODE_CORNER_ns`` of each level's ``report.json``. The check
also found the hand-off's GDS and slice Liberty among the inputs that those
reports list, with the same SHA-256.

.. list-table:: Worst slack in ns, sign-off against the fresh session; differences in ps
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup, sign-off
     - Setup, fresh
     - Diff.
     - Hold, sign-off
     - Hold, fresh
     - Diff.
   * - sba_slice
     - func
     - slow
     - 1.026070
     - 1.026070
     - 0.000
     - 0.268695
     - 0.268696
     - +0.001
   * - sba_slice
     - func
     - typ
     - 3.118500
     - 3.118500
     - 0.000
     - 0.188969
     - 0.188969
     - 0.000
   * - sba_slice
     - func
     - fast
     - 3.474827
     - 3.474827
     - 0.000
     - 0.093676
     - 0.093676
     - 0.000
   * - sba_slice
     - shift
     - slow
     - 2.501473
     - 2.501473
     - 0.000
     - 0.268706
     - 0.268706
     - 0.000
   * - sba_slice
     - shift
     - typ
     - 2.979434
     - 2.979434
     - 0.000
     - 0.188994
     - 0.188994
     - 0.000
   * - sba_slice
     - shift
     - fast
     - 3.253371
     - 3.253371
     - 0.000
     - 0.093664
     - 0.093664
     - 0.000
   * - sba_slice
     - capture
     - slow
     - 6.163911
     - 6.163910
     - -0.001
     - 0.268695
     - 0.268696
     - +0.001
   * - sba_slice
     - capture
     - typ
     - 6.785501
     - 6.785501
     - 0.000
     - 0.188969
     - 0.188969
     - 0.000
   * - sba_slice
     - capture
     - fast
     - 7.141797
     - 7.141797
     - 0.000
     - 0.093664
     - 0.093664
     - 0.000
   * - sba_slice
     - mbist
     - slow
     - 1.026070
     - 1.026070
     - 0.000
     - 0.268695
     - 0.268696
     - +0.001
   * - sba_slice
     - mbist
     - typ
     - 3.118500
     - 3.118500
     - 0.000
     - 0.188969
     - 0.188969
     - 0.000
   * - sba_slice
     - mbist
     - fast
     - 3.474827
     - 3.474827
     - 0.000
     - 0.093676
     - 0.093676
     - 0.000
   * - sba_top
     - func
     - slow
     - 0.248944
     - 0.248942
     - -0.002
     - 0.140754
     - 0.140751
     - -0.003
   * - sba_top
     - func
     - typ
     - 2.123700
     - 2.123700
     - 0.000
     - 0.132064
     - 0.132064
     - 0.000
   * - sba_top
     - func
     - fast
     - 2.989871
     - 2.989871
     - 0.000
     - 0.078880
     - 0.078881
     - +0.001
   * - sba_top
     - shift
     - slow
     - 2.591793
     - 2.591794
     - +0.001
     - 0.140858
     - 0.140854
     - -0.004
   * - sba_top
     - shift
     - typ
     - 2.736540
     - 2.736540
     - 0.000
     - 0.132017
     - 0.132017
     - 0.000
   * - sba_top
     - shift
     - fast
     - 2.832492
     - 2.832492
     - 0.000
     - 0.078864
     - 0.078865
     - +0.001
   * - sba_top
     - capture
     - slow
     - 4.093668
     - 4.093664
     - -0.004
     - 0.140754
     - 0.140751
     - -0.003
   * - sba_top
     - capture
     - typ
     - 8.058462
     - 8.058463
     - +0.001
     - 0.132017
     - 0.132017
     - 0.000
   * - sba_top
     - capture
     - fast
     - 10.426996
     - 10.426997
     - +0.001
     - 0.073757
     - 0.073756
     - -0.001
   * - sba_top
     - mbist
     - slow
     - 0.248944
     - 0.248942
     - -0.002
     - 0.140754
     - 0.140751
     - -0.003
   * - sba_top
     - mbist
     - typ
     - 2.123700
     - 2.123700
     - 0.000
     - 0.132064
     - 0.132064
     - 0.000
   * - sba_top
     - mbist
     - fast
     - 2.989871
     - 2.989871
     - 0.000
     - 0.078880
     - 0.078881
     - +0.001

The writer chose the same reference register as sign-off (the ``nearest``
lines of its ``sta.tsv``) in 22 of the 24 files. In the top's shift and
capture files of the fast corner it chose ``u_drive_egress.entry[4].beat[55]``
where sign-off chose ``u_drive_egress.entry[3].beat[104]``. In the fresh
session the two clock pins' arrivals, midway between early and late, lie
1 fs apart (1.6040225 and 1.6040235 ns). The SPEF's rounding decides such a
tie, because the hand-off's fast SPEF holds capacitances already scaled by
0.88, where sign-off's scales them through its capacitance unit. The slacks
of those files agree within 0.001 ps.

The writer runs in OpenROAD, as sign-off's timing does. Run once in the
router's own session instead, the constraints' helper took its other branch
and chose other registers at the slow corner:
``u_parity_engine.u_table.entry[8].u_entry.addr[4]`` for the slice's func
file and ``u_drive_egress.entry[10].beat[22]`` for the top's ``core_clk``.
The slacks of those two files still agreed with sign-off's, but the files
would not have named sign-off's reference pins.

Bad input
---------

``make handoff-sdc-bad`` copies the top's shift SDC of each corner with the
multicycle path from ``shift_clk_top`` to the slices removed
(``tests/cases/handoff/drop_group_multicycle.awk``), and times those three
files against the rest of the hand-off. Without the second edge the 4 ns
stagger becomes the setup budget of the top group's paths into the slices,
and the check failed as it must:

.. code-block:: text

   check: sba_top shift slow setup: 0.144000 ns against sign-off's 2.591793 ns, -2447.793 ps
   check: sba_top shift typ setup: 1.694433 ns against sign-off's 2.736540 ns, -1042.107 ps
   check: sba_top shift fast setup: 2.541895 ns against sign-off's 2.832492 ns, -290.597 ps
   FAIL: 3 faults, slacks that differ from sign-off or sessions that did not read cleanly; 6 slacks from 3 sessions, largest difference 2447.793 ps against 5.0 ps
   bad input: the check failed as it must

Three more faults were tried by hand and failed as they must. The check
stopped before timing when the slice's report lacked
``hold_slack_func_fast_1p32V_m40C_ns``. It failed the slice's func file at
the fast corner with ``[get_ports bist_en]`` changed to a port that does not
exist, on the read warning alone, although both slacks still agreed. The
writer stopped on a copy of ``constraints/sba_slice_func.sdc`` with the two
lines of reason above the reset's bound removed
(``set_max_delay has no reason in a comment above it``).

Timer settings and Liberty
--------------------------

Sign-off reads the standard cells from the open flow's ihp-sg13g2 platform
(revision 0.1.3) and the SRAMs from the kit's ``libs.ref``. The kit's own
standard-cell files are revision 0.1.4. Timed with those instead, the
hand-off's files gave the top's func setup slack at the slow corner as
0.005 ns against 0.249 ns, and the top's capture hold slack at the fast
corner as 0.037 ns against 0.074 ns. The reference pins in those files were
chosen with revision 0.1.3, so these figures are approximate.

Sign-off also turns on recovery, removal and clock gating checks, which
OpenSTA does by default, and keeps its default clock reconvergence
pessimism removal. Each was switched off once in the fresh session. Without
the pessimism removal the top's func slack at the slow corner fell to
0.038 ns setup and -0.090 ns hold. Without the recovery, removal and gating
checks only the top's capture hold at the fast corner moved, from 0.074 to
0.079 ns. The integration notes tell the reader to keep all of them on.

Not checked
-----------

The files were read in OpenSTA alone, and no other timer was tried. The
check compares the worst slack of each side, not every endpoint, so a
constraint lost from a path that is not the worst would pass unless its
read raises a warning. The hand-off SPEF is the project's extraction, which
equals sign-off's at the typical corner and differs from it at the other two
only in the rounding of the scaled capacitances.

Release 1.1
-----------

``make handoff`` in the clean build of release 1.1 (commit a527c42), after
the release runs, wrote the 24 files again from the new layouts and checked
them against the release runs' reports: 70 files in the hand-off, 445.8 MB,
none stale. Every slack agreed within 0.005 ps.

.. code-block:: text

   check: sba_slice func     slow   setup     0.976188     0.976188     +0.000
   check: sba_slice func     fast   hold      0.093980     0.093981     +0.001
   check: sba_top   func     slow   setup     0.188629     0.188630     +0.001
   check: sba_top   func     fast   hold      0.047480     0.047479     -0.001
   check: sba_top   shift    slow   hold      0.238978     0.238983     +0.005
   check: sba_top   capture  fast   hold      0.038123     0.038125     +0.002
   PASS: 48 slacks from 24 sessions, largest difference 0.005 ps against 5.0 ps
