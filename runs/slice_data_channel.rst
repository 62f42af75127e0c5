Slice data channel height
=========================

The first floorplan left 70 um between the two data banks. A global route of
the slice after the clock tree (a probe, not a flow stage) overflowed along
that channel. The router reported 3% of the die asking for more than detailed
routing can fill, up to 173% near (720, 691) um, with 149 gcell edges short
of free tracks. Its lines stand in the tools' README.

A first probe with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above gave the same picture (up to 165%, 194 edges short). Its congestion
report listed 1,073 edges, 761 of them horizontal, nearly all between
y = 700 and 800 um and x = 300 and 800 um, which is the data channel. A
typical edge there read ``capacity:22 usage:36``. The channel carries the
banks' write data, addresses and controls in from the east and the capture
flops' outputs back out, about 360 nets past a gcell column, against 22
tracks in each 7.2 um of height. That needs about 118 um, and the channel is
now 130 um. The height comes out of the south band, so the outline and the
utilization are unchanged. The parity channel (60 um) showed little
congestion and was left as it was.

.. list-table::
   :header-rows: 1

   * - Data channel
     - Global route
     - WNS after route estimate (ns)
     - Utilization after the tree
   * - 70 um
     - 149 gcell edges short of free tracks, up to 173%
     - -1.459
     - 52.7%
   * - 130 um
     - 870 edges over the adjusted capacity by 1,514 tracks, none short
     - 0.988
     - 52.7%

The two probes in the table used a layer adjustment of 0.3 on Metal2 to
Metal5 and timed with ideal clocks. Detailed routing has not been run, so the channel is not yet
known to route clean.

The routed slice later showed about 500 nets leaving the channel, and the
channel is now 170 um tall with a corridor west of the macro column (run
record on the slice's routing).
