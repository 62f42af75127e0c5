Slice sign-off
==============

The sign-off command ran twice on the whole slice, each time after a run of
the three timing checks alone. The first run took the layout with Metal2 and
Metal3 at 0.65 and 0.5 and leaf clusters of 60 um, the second the layout with
0.4 and 0.3 and 100 um (run records on the slice's routing and clock tree).
Both failed only on the bench and the checks that run it, which fail on the
RTL as well.

The command refused to start in the working tree::

    SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

An uncommitted ``tb/pending`` of the bench stood beside ``signoff/pending``
at the time. Both runs were therefore made on a copy of the working tree
without it, on the same build folder. The second run was made with
``--record`` and wrote ``runs/signoff.csv``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack (ns)
     - 1.024
     - 1.084
   * - Hold slack (ns)
     - 0.096
     - 0.075
   * - Utilization
     - 53.24%
     - 52.98%
   * - Cell area (um2)
     - 344,344
     - 340,336
   * - Mean clock arrival, slow (ns)
     - 1.850
     - 2.044
   * - Clock skew (ns)
     - 0.160
     - 0.113
   * - Port skew (ns)
     - 0.090
     - 0.057
   * - Clock slew (ps)
     - 70
     - 74
   * - Power, workload (mW)
     - 24.30
     - 24.22
   * - Static IR drop
     - 0.047%
     - 0.044%
   * - Router violations, DRC markers, LVS faults, antenna nets
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Checks passed
     - 24
     - 24

Slack of the second run by mode and corner, in ns. No path fails, so the
total negative slack is 0 everywhere:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - func
     - 1.084
     - 3.267
     - 0.285
     - 0.179
     - 0.111
   * - shift
     - 2.435
     - 3.212
     - 0.285
     - 0.179
     - 0.111
   * - capture
     - 4.219
     - 6.934
     - 0.227
     - 0.123
     - 0.075
   * - mbist
     - 1.084
     - 3.267
     - 0.285
     - 0.179
     - 0.111

The worst port register lies 0.042 ns from the mean clock arrival at the slow
corner (limit 0.5 ns in func and mbist, 0.6 ns in shift and capture). The
static drop of 0.044% is against the slice's share of 0.7%, with both supplies
fed over all of their TopMetal1 pin shapes, as the top feeds them.

The hand-off SPEF files of the second layout hold 246.9, 220.4 and 194.0 pF
of wire capacitance at the slow, typical and fast corners, against sign-off's
242.6, 216.6 and 190.6 pF of wire capacitance, so the views' wire values
follow sign-off's within 2%. The routed picture in ``doc/images`` is drawn by
``make picture-slice`` from the final DEF of the second layout.

Failing items
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Diagnosis
   * - bench
     - ``fail run/test=interleave16: BENCH FAIL [cycle 6110, 50921.0 ns]:
       stripe_cycles_interleave8 is 84.04 cycles per stripe, above 80.0``
     - The top's RTL misses the stripe rate when eight stripes interleave.
       The run fails on the RTL, before any layout.
   * - bench
     - ``fail run/test=apb_reset: BENCH FAIL [cycle 960, 8004.0 ns]: ID read
       in the first cycle after APB reset: 0x00000000 pslverr 0``
     - The top's APB slave answers 0 in the first cycles after
       ``apb_presetn`` rises. The run fails on the RTL.
   * - coverage, mutants
     - ``run test=interleave16 of sba_tb does not pass``
     - Both stop on the failing bench run before they measure anything.
   * - gatesim
     - ``fail final/test=interleave16`` and ``fail final/test=apb_reset``,
       from every start, on the synthesized and the final netlist
     - The same two runs fail as on the RTL. The 18 other items pass, so
       the final netlist behaves as the RTL does in every run.
   * - record (first run only)
     - ``runs/signoff.csv has no row for sba_slice``
     - The file did not exist. The second run wrote it.

The slice is tested where it stands, by the top's bench, so these items
belong to the top's RTL and bench. None of them is in ``signoff/pending`` for
the slice yet.

What sign-off did not check
---------------------------

The DRC run read no density rule, and the slice's GDS has no metal fill. The
SRAMs are the kit's black boxes in DRC and LVS. Equivalence and the RTL check
compared the netlists with ``scan_en`` and ``test_mode`` at 0, so the scan
chains were not compared. The shift stagger, the scan shift simulation and
the hold cell share are the project's own checks and were not run here.

Third run
---------

The third whole run took the same layout with the bench of eleven sign-off
runs plus ``test_mode``, the power workload named with its seed, and the
kit's extra DRC rules left out (``[decks] extra_rules = false``, as a release
above 10,000 cells does). It ended::

    OPEN  mutants      0 of 2 items passed, 1234 s
            fail all: 60 % (at least 85), 18 of 30 caught
            fail control: 40 % (at least 70), 8 of 20 caught
    SIGNOFF OPEN sba_slice (not signed off): 27 passed; open: mutants

Bench, coverage and gatesim pass, and so do power (24.2 mW), IR drop, DRC
and LVS. The figures are those of the second run. The survivors are listed in
``signoff/pending`` with their cause.
