Slice clock tree
================

The slice's tree starts at ``clk`` in the middle of its south edge and feeds
3,054 scan flops, 35 clock gates and the 12 clock pins of the four SRAMs.
Leaf clusters hold at most 8 sinks, the cells' fanout limit. The builder's
skew bound is 0.2 ns. The SRAM clock pins are built 0.2 ns ahead of the
flops to save hold buffers at the SRAM inputs. After the tree the flow reads
the SDC again with the tree flag set, so that the port budgets count from the
built tree, and repairs setup, then hold with 0.1 ns to spare, at the slow and
fast corners together.

SRAM lead
---------

The lead is asked for as a latency on the SRAM clock pins, which the builder
turns into skew and then removes. It does so by delaying the flops, not by
tapping the SRAMs higher in the tree, so the lead costs insertion. At the
tree stage, on the same placement:

.. list-table::
   :header-rows: 1

   * - Lead asked (ns)
     - Lead built, slow (ns)
     - Flop insertion mean, slow (ns)
     - Hold buffers at the tree
   * - 0
     - 0.017
     - 1.515
     - 288
   * - 0.1
     - 0.164
     - 1.797
     - 276
   * - 0.2
     - 0.192
     - 2.000
     - 184

A lead of 0.25 ns came out at 0.297 ns once the global route's wires were
estimated, against the specification's 0.3 ns, so the flow asks for 0.2. The
lead of 0.2 saves about 100 hold buffers in each slice and costs about 0.5 ns
of insertion at the slow corner. The top's clock stage measured 3.46 ns from
``core_clk`` to the far slice's latest register with these views, against the
specification's 5.1 ns, so the cost was taken.

The builder got no distance between buffers. Its root and trunk kept every
net at 8 pins or fewer and every clock pin under 75 ps of slew at the typical
corner, as sign-off's electrical and clock checks found.

Leaf clusters
-------------

With leaf clusters of at most 60 um most leaf buffers drove two or three
flops, and the tree took 1,499 buffers (19,570 um2, 5.7% of the cell area).
With 100 um it took 1,018:

.. list-table::
   :header-rows: 1

   * - Cluster span (um)
     - Clock buffers
     - Utilization after routing
     - Flop skew, slow (ns)
     - Sign-off mean arrival, slow (ns)
   * - 60
     - 1,499
     - 53.2%
     - 0.336
     - 1.850
   * - 100
     - 1,018
     - 53.0%
     - 0.355
     - 2.044

The second row's layout also has the eased Metal2 and Metal3 adjustments of
the run record on the slice's routing. Its insertion is 0.19 ns higher at the
slow corner.

Scan enable
-----------

``scan_en`` reaches the 3,054 scan flops and 35 clock gates through a tree of
548 buffers and inverters in 22 levels, built by placement's repair, with at
most 8 pins on any net. The clock stage walks it and fails on a net over the
limit. With a limit of 3 it stopped::

    [ERROR FLW-0042] net2896 of the scan_en tree drives 5 pins, over 3

Figures for the top
-------------------

The flow's own figures after fill, with the platform's nominal extraction and
the 5% derate, earliest early to latest late arrival:

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Skew (ns)
     - SRAM lead (ns)
   * - slow
     - flops
     - 1.742
     - 1.921
     - 2.097
     - 0.355
     -
   * - slow
     - SRAMs
     - 1.622
     - 1.739
     - 1.845
     - 0.223
     - 0.181
   * - fast
     - flops
     - 0.743
     - 0.825
     - 0.901
     - 0.158
     -
   * - fast
     - SRAMs
     - 0.684
     - 0.754
     - 0.810
     - 0.126
     - 0.071

Skew with the SRAMs counted is 0.475 ns at slow and 0.217 ns at fast,
against the specification's 0.7 ns in the group. Among the flops alone it is
0.355 ns and 0.158 ns, against 0.5 ns among scan flops in shift, which runs
through the same tree. The stage fails when either limit or the 0.3 ns lead
is passed. With limits of 0.05 ns it stopped::

    [ERROR FLW-0041] core_clk misses its limits: slow flop skew 0.355, slow skew with macros 0.475, slow macro lead 0.181, ...

The timing views carry the corner's wire values and no derate, since the top
derates the slice's arcs with its own cells. The flops' arrivals there are
1.732, 1.810 and 1.875 ns (earliest, mean, latest) at slow, 1.074, 1.129 and
1.173 ns at typical, and 0.697, 0.744 and 0.777 ns at fast. Sign-off's mean
arrival at the registers is 2.044, 1.293 and 0.861 ns, with a clock skew
figure of 0.113 ns and 74 ps of clock slew (run record on the slice's
sign-off).

Figures at the global route are not held to the limits. Clock wires
estimated from global routes read about 0.13 ns more skew at slow than once
extracted (0.483 against 0.355 ns among the flops).
