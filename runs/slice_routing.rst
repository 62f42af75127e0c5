Slice routing
=============

The slice was taken from its placed database through global and detailed
routing. The first global route overflowed at the east end of the data
channel, and its timing repair added hundreds of hold buffers that no path
needed. Both had a cause outside the router's settings.

Constraints read before the tree flag
-------------------------------------

Each stage after the clock tree starts a new session and reads the flow SDC.
The global route stage read it without ``clock_tree_built``, so the port
budgets counted from an ideal clock while the registers were clocked about
1.9 ns later. Every input path then missed hold by the tree's insertion::

    u_write_path.command_lane[24]$_DFF_PP0_/SCD    2.01    0.22   -1.79 (VIOLATED)
    u_write_path.command_lane[2]$_DFF_PP0_/D       1.99    0.32   -1.67 (VIOLATED)
    [INFO RSZ-0032] Inserted 838 hold buffers.

Every stage after the tree now sets the flag before it loads its database.
The same global route then added 144 hold buffers, and utilization after it
fell from 54.1% to 53.1%.

Data channel mouth
------------------

With the 130 um data channel and the Metal2 and Metal3 adjustments of 0.65
and 0.5, the global route left 938 gcell edges over the adjusted capacity by
2,068 tracks, and 1.1% of the die asked for more than detailed routing can
fill. The congestion report put the horizontal edges in the channel east of
x = 500 um and the vertical ones along the east face of the lower data bank.
A count of the nets that leave the data channel explains it::

    data channel: 506 nets cross x=790 (signal 473 clock 33) reaching south 243 east 234 other 61

Half of them run to the south band, under the lower data bank. The bank
blocks Metal1 to Metal4 and leaves no vertical layer over it, and the column
stood against the west edge of the core, so all 506 nets left by the east
mouth. The router also squeezed some through the 4.8 um between the die edge
and the bank, where the tightest gcell asked for 133%.

The macro column now stands 48 um in from the west edge of the core, which
gives the west half of the channel a way south of its own, and the data
channel is 170 um tall. Both come out of the logic column and the south
band, so the outline and the utilization target are unchanged. At the
global route the channel heights and corridors gave:

.. list-table::
   :header-rows: 1

   * - Data channel (um)
     - West corridor (um)
     - Edges over the adjusted capacity
     - Tracks over
     - Die above 100%
   * - 130
     - 0
     - 938
     - 2,068
     - 1.1%
   * - 130
     - 48
     - 699
     - 1,285
     - 0.6%
   * - 170
     - 0
     - 392
     - 763
     - 0.4%
   * - 150
     - 48
     - 60
     - 70
     - 0.0%
   * - 170
     - 48
     - 69
     - 83
     - 0.0%
   * - 200
     - 48
     - 106
     - 117
     - 0.0%

The edges left at 170 um with the corridor were over by one or two tracks
each, mostly on Metal2 at the channel's mouth, with free tracks on every
edge. Metal2 and Metal3 now keep 40% and 30% of their capacity for pin
access instead of 65% and 50%, and the upper layers 15% as before. Detailed
routing takes seconds on this slice, so the larger reserve bought nothing.
The global route then leaves 3 edges over the adjusted capacity by one track
each, next to the south-east corner of the lower data bank. The detailed
route stage starts only when at most five edges are over and setup is met
within 0.05 ns. Given the global route of the 130 um channel it stopped::

    [ERROR FLW-0051] global route misses (setup 0.673, hold 0.087 ns, 696 gcell edges over capacity): not routed

Detailed routing and repair
---------------------------

Detailed routing finished with no violation in five iterations. The repair
on extracted wires then found 40 ends under the 0.1 ns hold margin and added
620 hold buffers, because it keeps every end near the margin in hand. With
the repair limited to the ends that miss the margin it added 21, and the
worst hold slack at the fast corner was 0.102 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Hold buffers at routing
     - Utilization
   * - Repair keeps every end in hand
     - 1.019
     - 0.122
     - 620
     - 53.5%
   * - Repair of the ends that miss
     - 1.021
     - 0.102
     - 21
     - 53.2%

Both rows are from the 170 um channel with the corridor, before the leaf
clusters of the clock tree were widened (see the run record on the slice's
clock tree), which took utilization to 53.0%. The figures are the flow's own,
on the platform's nominal extraction rules with the 5% derate.

What was not checked
--------------------

The 150 um channel was not routed in detail. The five-edge allowance is a
judgement on the runs above, not a rule of the kit.
