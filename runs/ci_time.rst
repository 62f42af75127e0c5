CI run time
===========

``make ci`` took about 29 minutes against the aim of 20. It ran its checks
one after another, and the function checks of the two levels alone took 26
of those minutes. Inside each, the simulator's C++ compile of the bench and
the mutant runs take nearly all the time (the top's bench took 4 minutes to
compile and 2 seconds to run), and sign-off's own checks are not the
project's to change.

The checks do not depend on each other, except along the slice's flow, so
``make ci`` now runs them three at a time. The slice's and the top's function
checks run side by side, and the third place takes the slice's flow,
equivalence, the early checks, the reset check and the in-flight proof in
turn. Every check uses at most four cores, so CI stays within 12 of the
machine's 15. Output is kept together for each check. Every check still runs,
and any check that fails or cannot run stops the run with an error.

Both runs started from an empty build folder on the same machine, while other
work kept its load between 9 and 15. The first timed each target of the
serial ``make ci`` at commit 90ff45d. The second ran ``.ci/run`` at commit
c03a51b.

.. list-table::
   :header-rows: 1

   * - Check
     - Serial, time of the check (s)
     - Three at a time, time from the start to its end (s)
   * - Lock
     - 1
     - 2
   * - Reset check (four states)
     - 2
     - 2
   * - In-flight proof
     - 61
     - 79
   * - Slice synthesis
     - 3
     - 4
   * - Slice floorplan, placement, floorplan and scan check
     - 9
     - 86
   * - Equivalence of the placed slice
     - 3
     - 89
   * - Slice early checks
     - 20
     - 124
   * - Slice clock tree, stand-in views, top synthesis
     - 18
     - 141
   * - Top early checks
     - 43
     - 228
   * - Slice function checks (bench, coverage, mutants)
     - 727
     - 756
   * - Top function checks (bench, coverage, mutants)
     - 833
     - 894
   * - Whole run
     - 1,719 (28.7 min)
     - 894 (14.9 min)

The whole run now takes as long as the top's function checks. Both runs gave
the same verdicts: lock passes; each level's function checks end PARTIAL with
only ``mutants`` open; the slice's floorplan and scan check passes, its
placed netlist is equivalent, both early checks pass, as do the reset check
and the in-flight proof. With a stand-in ``signoff`` that fails, ``.ci/run``
stopped after the lock with exit code 2.

An idle machine was not available, so neither figure is the time on a machine
that CI has to itself.

Later runs
----------

The write queues of 16 entries and the longer top bench lengthened the
function checks, and the mutant survivor proofs joined CI at commit 1925519.
A clean clone of 1925519, run with an empty home while the two levels'
sign-off ran beside it, took 19 min 0 s (``ci: ended after 19 min 0 s``),
again bound by the top's function checks (mutant check 1,001 s). The top's
mutants end open (25 of 30, the pending row), everything else passes.

Release 1.2
-----------

A clean clone of f5c3139, run with an empty home, passed in 37 min 48 s
(``ci: ended after 37 min 48 s``, exit 0), beside the top's antenna deck and,
for its second half, another CI run. Both levels' mutant checks passed (top
28 of 30, 1,961 s), and the in-flight proof's reach task took 855 s against
the limit of 900 s then, which commit 9ca422d raised to 30 minutes. A clean clone of
9ca422d, started beside it, passed in 39 min 56 s (exit 0), its reach task
in 936 s.
