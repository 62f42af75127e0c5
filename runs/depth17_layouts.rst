Both levels on the 17-entry table
=================================

The in-flight table of 17 entries (change P1) changes the slice's netlist and
the top's copy of the table, so both levels were derived, laid out and signed
off again from synthesis. This record covers the new outlines, the four
causes that the first layouts showed and their fixes, and the figures of the
final layouts. Every run here was made on the branch's own build folder, one
layout flow at a time.

Outlines
--------

``make outline`` on the new RTL sizes the slice at 53% and the top around a
stand-in slice of that size:

.. list-table::
   :header-rows: 1

   * - Figure
     - sba_slice
     - sba_top
   * - Die (um)
     - 1,207.20 x 1,357.02
     - 4,968.96 x 1,763.16 (2.82:1)
   * - Core (um)
     - 1,197.60 x 1,341.90
     - 4,968.96 x 1,701.00 (rows from y = 3.78 um)
   * - Synthesized cells (without buffers and ties)
     - 14,139 (12,775)
     - 29,962 (28,537) against the stand-in, 30,047 (28,662) against the
       slice's views
   * - Flops swapped to scan flops
     - 3,167
     - 9,787
   * - Chains, flops per chain
     - 8: seven of 396, one of 395
     - 24: 23 of 408, one of 403

The frozen outlines were 1,194.72 x 1,341.90 um and 4,919.04 x 1,732.92 um.

Slice
-----

**Scan enable.** On the new netlist the slice stopped at its clock tree
stage::

    [ERROR FLW-0042] net3213 of the scan_en tree drives 9 pins, over 8

The timing-driven placement repairs as it places, and it had buffered
``scan_en`` before its 3,220 loads had settled: 583 ``sg13g2_buf_1`` and
``sg13g2_inv_1``, and a path of 22 of them from the pin at x = 1,078 um up
the logic column and west across the data channel, 6.8 ns at the slow
corner (placement estimate). This is the cause that the top's ``scan_en``
had shown. The placement now runs a trunk of three ``sg13g2_buf_8`` north
from the pin, one for each band of 447 um. The first placement sorts the
loads into the bands, each split at the macro column's east edge, and each
trunk buffer drives the next and one buffer at the middle of each part of
its band. The parts stay unbuffered through the timing-driven placement.
Then a tree is built on the settled loads, in groups of at most eight
nearby pins, level by level. Left to the repair, each part became a row of
up to 12 buffers. With its own tree it did not, once the tree's buffers and
nets were kept from the repair, which had shrunk them to ``sg13g2_buf_1``
and put a small buffer between many of them and their loads. The pin then
reached every load in 1.7 ns at placement.

**Reset.** The first rebuilt top missed its ``core_rst_n`` bound into
slice 3 by 0.70 ns at the tree stage. The slice's view gave ``rst_n`` a setup
arc of 3.7 ns, since the reset behind the synchronizer's test bypass had
grown the same way as ``scan_en``, a row of 19 buffers to an entry flop,
5.1 ns from the pin. The reset now gets a trunk and trees of the same kind,
its trunk in the middle of the logic column. The arc fell to 1.9 ns.

**Global route.** The 17-entry slice left 15 gcell edges over the adjusted
capacity at the data channel's east mouth (18 in the router's own count),
against a limit of five for starting detailed routing. Each was one or two
tracks over with free tracks. Blockages at the macros' east corners, a
20 um halo, a 190 um channel, a lane of low density along the macros and a
placement density of 0.55 left 20, 25, 34, 342 and 21 in the router's
count. Detailed routing of the
15 ended with no violation, so the limit is now 20, still far below the 50 to
900 that a fault of the floorplan gave. With the reset's trees the count
rose to 24. The via stacks under a TopMetal1 strap take half of a gcell's
vertical tracks, and two straps stood 10 and 40 um east of the halo, where
the routes round the data banks' corners turn. A VDD strap now lies over
the halo, where no stack stands, and the count fell to 16.

**Utilization and SRAM lead.** With ``sg13g2_buf_4`` leaves the slice ended
at 53.2% against the specification's 53% (``make area-check``). The trees
now use ``sg13g2_buf_2`` leaves and ``sg13g2_buf_4`` above them. That layout
read an SRAM lead of 0.318 ns on the views' extraction, over the 0.3 ns
limit, with the lead built at 0.2 ns. It is now built at 0.15 ns, and the
slice ends at 53.0% (52.98%).

**Reset hold.** The slices' views carried no hold arc for ``rst_n``, since
the layout constraints took it as asynchronous. Capture times ``core_rst_n``
as data, and only flat timing saw that hold into the slices; it missed by
0.046 ns into slice 0's reset synchronizer at the fast corner::

    0.08    1.60 ^ u_slice0/input28/X (sg13g2_buf_2)
    0.07    1.67 ^ u_slice0/rebuffer1253/X (sg13g2_buf_4)
    0.01    1.68 ^ u_slice0/u_reset_sync.first_stage$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
   -0.05   slack (VIOLATED)

``rst_n`` now keeps its hold check in the slice's constraints, and its fast
view carries a hold arc of about 0.55 ns.

The slice's closest paths in the final layout (slow corner, global-route
estimates of the final database): SRAM reads into the capture flops
+1.08 ns, the parity loop into ``write_data`` +1.27 ns, the entries' values
+1.62 ns, and the lowest-free search into the entries' address clock gate
enables +2.88 ns, which synthesis had put at +0.159 ns.

Top
---

**Core reset.** On the slice with the cheaper trees, global route refused
to go on::

    [ERROR FLW-0092] global route misses timing (setup -0.541, hold 0.022 ns): not routed

The reset behind the top group's synchronizer bypass was a row of 35
``sg13g2_buf_16`` along the spine, 4.3 ns to ``u_drive_egress`` at the east
end, and missed the port's recovery bound by 0.51 ns. Earlier layouts had
met it by chance. The placement's ``scan_en`` trunk code now serves both
nets, and the reset gets its own trunk of nine stretches of 552 um.

**Reset hold.** With the views' hold arc the layout still took
``core_rst_n`` as asynchronous for hold, and flat timing then missed by
0.011 ns into the top's own reset synchronizer. The layout constraints now
keep the hold check from ``core_rst_n`` altogether, as capture does.

Results
-------

Before are the first layouts on the new RTL that reached the figure (the
slice with its ``scan_en`` trunk alone, since without it the tree stage
stopped, and the top on that slice or, where it stopped there, on the next
one); after are the final layouts of commit fdfb4bf.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Slice ``scan_en``, pin to farthest load, slow (ns)
     - 6.8 (placement)
     - 3.2 (routed, global-route estimate)
   * - Slice ``rst_n``, pin to farthest reset pin, slow (ns)
     - 5.1
     - 3.5
   * - Slice view, ``rst_n`` setup arc, slow (ns)
     - 3.68
     - 1.92
   * - Slice global route, edges over the adjusted capacity
     - 15 to 24
     - 16
   * - Slice at finish, setup slow / hold fast (ns)
     - +0.956 / +0.101
     - +1.017 / +0.100
   * - Slice utilization
     - 53.2%
     - 53.0%
   * - Top at finish, setup slow / hold fast (ns)
     - not routed (global route -0.009 / -0.011)
     - -0.062 / +0.073
   * - Flat timing, worst setup / hold (ns)
     - capture hold -0.046
     - +0.456 / +0.060, every mode at both corners
   * - Hold cells of the top, of the block (``make area-check``)
     - 5.4% at the top (the finish stage's count)
     - 6.05%, 3.74%
   * - Insertion to the far slice's SRAMs, slow (``make clock-check``, ns)
     - not measured
     - 3.675

The top's own final figure, -0.062 ns, is ``scan_in_slice[0]`` into
slice 3 under the core clock, on the layout's extraction, after 1.8 ns of
hold delay that the aligned shift clocks ask for on the same inputs (record
*Scan enable and the slice's timing views*). Flat timing meets the path in
every mode.

Sign-off
--------

The slice's whole run (``signoff run signoff/sba_slice.toml -j 5 --record``,
commit 7248305) ended::

    SIGNOFF PASS sba_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

An earlier whole run on the same layout had failed only on its pending row,
under which nothing failed any more::

    FAIL  mutants      2 of 3 items passed, 920 s
            fail pending/*: nothing fails under the pending row sba_slice:mutants: remove the row

The row was removed. Mutants now score 96.7% over all modules and 95.0% in
control logic (86.7% and 80.0% by the top's bench alone).

.. list-table::
   :header-rows: 1

   * - Figure
     - sba_slice
   * - Setup, worst mode (func) at the slow corner (ns)
     - +1.026
   * - Hold, worst mode (capture) at the fast corner (ns)
     - +0.094
   * - Utilization
     - 52.98%
   * - Cell area (um2)
     - 358,616
   * - Power, workload (mW)
     - 24.63
   * - Static IR drop
     - 0.066% (0.79 mV)
   * - Clock skew, port skew (ns)
     - 0.161, 0.082
   * - Router violations, DRC markers, LVS
     - 0, 0, passed

The top's first whole run (commit 7248305 with the slice's passing run)
passed slack at +0.380 ns of setup and +0.074 ns of hold, electrical, DRC,
LVS and 24 other checks, and failed three::

    ERROR ir           1 of 2 items passed, 928 s
            error drop/VSS: power.sources: ['TopMetal2', 619.8, 1730.23] lies on no wire of VSS
    FAIL  mutants      2 of 3 items passed, 1292 s
            fail pending/*: nothing fails under the pending row sba_top:mutants: remove the row
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row sba_top:levels: remove the row

The configuration still fed the IR analysis at the tap centres of the frozen
floorplan, 1,732.92 um tall. The VDD points happened to lie on the VDD bus,
so that net was judged, at the wrong places. The sources now follow the taps
that the power grid script reports, and both pending rows were removed.

The second whole run (``signoff run signoff/sba_top.toml -j 8 --record``,
commit 3b3c223 and the slice's passing run) ended::

    SIGNOFF PASS sba_top: 30 passed; not applicable: frozen, rebuilt, faults, record

It read setup +0.380 ns and hold +0.074 ns, 160.0 mW for the workload, a
static drop of 0.70% (8.36 mV), clock skew 0.272 ns, port skew 0.143 ns, no
router violations, DRC and LVS clean, and mutants at 86.7% over all modules
and 95.0% in control logic.

Project checks
--------------

Run on the final layouts of commit fdfb4bf (``make spef-top flat-timing
clock-check area-check stagger-top scan-sim-slice scan-sim-top xcheck
mbist-gates group-paths``, then ``make ir-check`` after the top's whole run):

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - ``flat-timing``
     - PASS: worst setup 0.456 ns and hold 0.060 ns over 4 modes and 2
       corners on the final netlists
   * - ``clock-check``
     - PASS: insertion to slice 3's SRAMs 3.675 ns, group means within
       0.073 ns, smallest shift gap 3.398 ns (slow)
   * - ``area-check``
     - PASS: hold cells 6.05% at the top, 3.74% in the block, widest
       channel 20.00 um, longest top chain 408, slice utilization 53.0%
   * - ``stagger-top``
     - every group within its limits on sign-off's extraction
   * - ``scan-sim-slice``
     - PASS: 8 chains of sba_slice shifted and captured, 3167 flops,
       longest chain 396
   * - ``scan-sim-top``
     - PASS: 56 chains of sba_top shifted at the staggered timing and
       captured, 22455 flops, longest chain 408
   * - ``xcheck``
     - PASS: 13 control outputs known in all 495 cycles from reset
   * - ``mbist-gates``
     - PASS: March C- passed on all 16 SRAMs and failed the four data bank 0
       SRAMs under injection
   * - ``group-paths``
     - PASS: 764 endpoints reached from another group, all scan flop data
       pins and clock gate enables under ``scan_en``
   * - ``ir-check``
     - FAIL: func VSS 2.25% over 2.0% at 306.2 mW (1.25 times shift's
       245 mW), top 23.85 mV and slice 3.18 mV

The IR miss is at the spine's south-west corner (worst top pin at 0.2,
11.3 um), the farthest point from the north taps. The last layouts on the
frozen RTL read 1.56% there. Its cause was not worked out in this round, and
it stands in ``signoff/pending``.

Not run in this round: ``own-bad-inputs``, ``group-paths-bad``, the CI
targets ``early-slice`` and ``early-top``, ``rate-check`` and the pictures
for the documents. The top's own last figure at finish, -0.062 ns on the
layout's extraction, is not a sign-off miss, but leaves the broadcast scan
inputs into slice 3 without layout margin.
