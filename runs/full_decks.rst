Full DRC decks
==============

Sign-off's DRC of a release leaves out the kit's extra rules on a design of
over 10,000 cells, and the kit's antenna deck passes a gate whose net reaches
a diode through higher metal only. ``make full-decks`` runs both on each
level's final GDS: sign-off's ``drc`` check from a configuration that differs
from the level's own only in ``decks.extra_rules``, and a copy of the kit's
antenna deck that gives no diode credit. Both runs go to ``build/decks``.

Release 1.0
-----------

The first runs took release 1.0's GDS (slice ``d7c8b69f``, top
``a80b8c8b``), three cores for sign-off's DRC, with two other jobs on the
machine.

.. list-table::
   :header-rows: 1

   * - Level
     - Extra rules
     - Time
     - Antenna deck without diode credit
     - Time
   * - sba_slice
     - pass
     - 863 s
     - no marker
     - 372 s
   * - sba_top
     - 5 markers of Slt.c.TM1
     - 2,630 s
     - no marker
     - 1,410 s

::

    FAIL  drc          3 of 4 items passed, 2627 s
            fail rule/Slt.c.TM1: 5 of 'Max. TopMetal1 width without requiring
            a slit = 30.00' at (3505.68, 1738.97) in sba_top, (4492.88,
            1738.97) in sba_top, (511.28, 1738.97) in sba_top and 2 more

The markers sit at the five VDD taps, where a TopMetal1 jumper 40 um wide
carried each tap under the VSS bus to the VDD bus. The jumpers are now two
strips of 18.5 um with a 3 um gap (``flow/sba_top/pdn.tcl``), and the power
sources moved with the new outline. The kit's deck also wrote two M2 markers
inside slice 1, which sign-off leaves to the slice's own run, where the slice
passes.

Release 1.1
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - GDS (SHA-256)
     - Extra rules
     - Time
     - Antenna deck without diode credit
     - Time
   * - sba_slice
     - ``9cc3e4af``
     - pass
     - 1,105 s
     - no marker
     - 401 s
   * - sba_top
     - ``0bb33023``
     - pass
     - 2,766 s
     - no marker
     - 1,463 s

These GDS files come from the first build of release 1.1, in the working
tree's own build folder. The clean ``make signoff`` of release 1.1 wrote the
same layouts: its DEFs and netlists are identical byte for byte, and its GDS
files differ only in their header's date, which KLayout's layout comparison
confirms (slice ``dbc42115``, top ``b5100973``). The decks were not run
again on them.

A first run of the top's extra rules on release 1.1 started while the
slice's own sign-off was rewriting its report, so sign-off found no passed
slice to take as a black box and checked the four slices' contents too. Its
six extra-rule parts ran four to ten times longer than release 1.0's, and it
was stopped after 80 minutes with no marker in the one part that had
finished. The run in the table took the slice as a black box, as sign-off
does.

::

    decks: sba_top extra rules PASS in 2766 s
    decks: sba_top antenna deck PASS, no marker in 1463 s
    decks: sba_slice extra rules PASS in 1105 s
    decks: sba_slice antenna deck PASS, no marker in 401 s

Release 1.2
-----------

``make full-decks`` ran on the release 1.2 GDS of both levels, in the clean
clone that built them (record *Release 1.2*), beside the top's release run,
the project's checks and CI. No marker at either level:

::

    decks: sba_slice extra rules PASS in 2248 s
    decks: sba_slice antenna deck PASS, no marker in 1007 s
    decks: sba_top extra rules PASS in 6212 s
    decks: sba_top antenna deck PASS, no marker in 2517 s

The times are two to three times release 1.1's, from the load beside them.

Release 1.4
-----------

``make full-decks-top`` and then ``make full-decks-slice`` ran on the release
1.4 GDS (top ``8d2c7404``, slice ``dd2a6e41``), in the clean clone that built
them (record *Release 1.4*), beside the top's record run and the project's
checks. No marker at either level:

::

    decks: sba_top extra rules PASS in 1749 s
    decks: sba_top antenna deck PASS, no marker in 1162 s
    decks: sba_slice extra rules PASS in 575 s
    decks: sba_slice antenna deck PASS, no marker in 290 s
