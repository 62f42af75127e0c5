Write queue latches
===================

Release 1.1 built the slice with 16-entry write queues in flops, in a die of
1,275.36 x 1,432.62 µm that exceeds the die-area goal of 1,638,200 µm², the
die frozen with release 1.0's RTL. The slots of the two queues were 2,336 of
the slice's 4,339 scan flops. This record covers the change of those slots
to latches and the layouts that brought the slice back into the frozen die.

Cause
-----

A scan flop (``sg13g2_sdfrbpq_1``) takes 63.5 µm², and the slice's cell area
of the release 1.1 layouts was 455,390 µm² (sign-off), of which 274,782 µm²
were scan flops. The frozen die leaves room at 53% for about 359,000 µm² of
cells with the old die margins. A latch with reset (``sg13g2_dlhrq_1``)
takes 27.2 µm², which saves about 85,000 µm² on the slots.

Change
------

Each slot is a latch that opens in the low phase of the cycle after its
write is accepted, behind a clock gate on the inverted clock. ``write_path``
holds each command for that cycle in 73 more flops, shared by both queues.
Opening in the low phase keeps a slot closed at the edge where the bank reads
it, which a write into a full queue needs (microarchitecture, section Write
queues). The slice's unit testbench passed on the new RTL, the queue fill,
read priority and overflow cases included (``make slice-unit``).

Synthesis gave 288,080 µm² against 335,252 µm², and 2,086 flops against
4,339.

Layouts
-------

Every trial below took the frozen die and ran from synthesis with four
threads. The guard of the flow refuses detailed routing with more than 20
gcell edges over the adjusted capacity or setup below -0.05 ns at global
route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Utilization at global route
     - Edges over
     - Setup at global route (ns)
   * - Die margins 4.80 and 7.56 µm, data channel 170 µm, Metal2 and Metal3
       keep 40% and 30%, upper layers 15%
     - 53.55%
     - 94
     - +0.040
   * - Die margins 0.96 and 3.78 µm, data channel 190 µm
     - 52.93%
     - 75
     - -0.105
   * - and placement density 0.55
     - 53.14%
     - 313
     - -2.173
   * - and Metal3 at 15% over the channel's mouth
     - not read
     - 171
     - -0.047
   * - and die 1,240.32 x 1,319.22 µm
     - not read
     - 114
     - -0.042
   * - and data channel 210 µm
     - not read
     - 225
     - +0.106
   * - and west corridor 36 µm
     - not read
     - 293
     - -0.285
   * - and Metal2 and Metal3 keep 35% and 25%
     - 52.91%
     - 35
     - -0.093
   * - and Metal2 and Metal3 keep 30% and 20%
     - 52.93%
     - 39
     - -0.381
   * - and Metal2 and Metal3 keep 35% and 25%, upper layers 10%
     - 52.93%
     - 20, all with free tracks
     - -0.016

With the old margins the estimate and the layout were both over 53%. The
margins held no cell, and at two sites and one row the core gains 19,400
µm², which brings the slice under 53%. The congestion sat at the data
channel's east mouth (x 750 to 850 µm, y 600 to 800 µm), one or two tracks
over on the horizontal layers, where the logic column is 68 µm narrower than
in release 1.1's die. Spreading the cells, a wider channel and a narrower
corridor each moved cells into the corridor or the mouth and made it worse.
Keeping less of Metal2 and Metal3 for pin access, and 10% on the upper
layers, left 20 edges, each one track over with free tracks. The last two
rows of the table ran global route from the clock tree of the row before
them. The last one was detailed-routed with no rule violation and +0.240 ns
of setup, and its settings are the flow's.

The slice in its frozen die
---------------------------

The routed slice, as signed off in release 1.2 (record *Release 1.2*):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Slots in latches
   * - Die
     - 1,275.36 x 1,432.62 µm
     - 1,207.20 x 1,357.02 µm
   * - Cell area (sign-off)
     - 455,390 µm²
     - 368,138 µm²
   * - Utilization (``make area-check``)
     - 52.8%
     - 52.9%
   * - Flops, chains
     - 4,339, 10 of at most 434
     - 2,086, 10 of at most 209
   * - Setup, hold (sign-off)
     - +0.976 ns, +0.094 ns
     - +0.521 ns, +0.101 ns
   * - Workload power of one slice
     - 27.41 mW
     - 26.47 mW
   * - Mutants, top bench alone
     - 27 of 30, 16 of 20
     - 28 of 30, 18 of 20

The worst setup path moved from the write queues to the in-flight table's
fold count into the port B write register (``u_parity_engine.u_table.entry[11]
.u_entry.folds[2]`` to ``u_parity_engine.write_data[37]``). The slot latches'
half-cycle path from the gate to the data bank's pins kept about 2 ns.

The top around it
-----------------

With the slice in its frozen die the top's derived die is 4,968.96 x 1,766.94
µm, one spine row over the frozen 1,763.16 µm, and the top is built in the
frozen die with 91 spine rows. Its first layout missed in sign-off by one
endpoint each way:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.033607 ns (at least 0), u_spine0.fold_pslot[1]$_DFF_PP0_/Q to u_lockstep_check.mismatch$_DFF_PP0_/D
   fail hold/shift/fast_1p32V_m40C: -0.013905 ns (at least 0), scan_in_slice[3] to u_slice3/scan_in[3]

The setup path crosses the spine through small cells that drive 110 to 320 fF
each, which sign-off's extraction, with 12% more capacitance at the slow
corner, read 0.26 ns slower than the layout's. The layout's own view of the
path was +0.224 ns against a repair margin of 0.25 ns. The broadcast scan
input kept 0.05 ns of hold margin in the layout, and sign-off's extraction
at the fast corner took 0.064 ns of it. The setup margin of the route and
balance repairs went to 0.35 ns and the broadcast inputs' hold margin to
0.08 ns. A repair on sign-off's corner extractions after the balance was
tried first and dropped: with the layout's single SDC, in which test_mode and
scan_en are free, it read 0.318 ns of hold misses that sign-off's modes do
not have and added 2,100 hold buffers.

On the second layout sign-off's slack check passed every mode and corner,
with the worst setup +0.145 ns (``u_drive_egress.completion_member[2]`` to
``u_stripe_table.single_slot[3]``) and the worst hold +0.079 ns.
