Scan enable and the slice's timing views
========================================

Flat timing of the final netlists missed capture in two places (record
*Project checks on the final layouts*): ``scan_en`` reached a write queue flop
of slice 1 11 ps late at the slow corner, and a spine register missed hold
into slice 0 by 9 ps at the fast corner, while sign-off, which reads the
slices as timing views, passed both. This record covers the cause and fix of
each, and the top rebuilt with them from the same RTL and the same slice
layout. The slice was not laid out again; only its timing views were written
again.

Scan enable
-----------

The capture path from ``scan_en`` to slice 1 took 13.6 ns at the slow corner,
6.8 ns of them in the top (flat timing, ``capture_slow.txt``)::

    5.00    9.02 ^ input external delay
    0.03    9.04 ^ scan_en (in)
    0.12    9.17 ^ input342/X (sg13g2_buf_1)
    0.13    9.29 v rebuffer11577/Y (sg13g2_inv_2)
    ...
    0.41   15.80 ^ fanout20343/X (sg13g2_buf_2)
    0.26   16.06 ^ u_slice1/input29/X (sg13g2_buf_1)
    ...
    0.40   22.67 ^ u_slice1/rebuffer3166/X (sg13g2_buf_1)
   -0.01   slack (VIOLATED)

It was not hold padding: the layout read 1.69 to 3.03 ns of hold slack on
``scan_en`` at the four slice pins. Nor was it the constraint, which gives
``scan_en`` 13.6 ns. The net has 9,407 loads
(9,368 scan flops, 35 clock gates and the four slices) and no structure of
its own. The timing-driven placement repairs as it places, and it buffered
the net early, before the loads had settled. In the final database the tree
held 1,673 buffers and inverters (1,264 of them ``sg13g2_buf_1``), and the
path to slice 1 went through 24 of them, from the port at x = 318 um east to
x = 3,195 um, back west to x = 493 um and east again to the slice pin at
x = 2,346 um. The layout read the path as met with the slice's view, so no
repair shortened it.

The placement now builds the distribution before the timing-driven pass. A
trunk of ``sg13g2_buf_8`` runs east along the middle of the spine (y = 149 um)
in nine stretches of 547 um. Each trunk buffer drives the next one, one
``sg13g2_buf_8`` at the centroid of the scan flops and clock gates of its
stretch, and one ``sg13g2_buf_4`` below each slice pin in the stretch. The
trunk nets run on Metal4 and Metal5 and are kept from repair. The buffers are
held in place and the stretch nets left unbuffered while the timing-driven
placement runs, and the repair then builds each stretch's tree on settled
loads. On the rebuilt top (commit 5da57d3) the port reaches slice 0's pin in
1.3 ns at the slow corner through the port buffer, three trunk buffers and
the branch::

    0.03    8.84 ^ scan_en (in)
    0.15    8.99 ^ input342/X (sg13g2_buf_1)
    0.19    9.18 ^ scan_enable_trunk06867/X (sg13g2_buf_8)
    0.26    9.44 ^ scan_enable_trunk16865/X (sg13g2_buf_8)
    0.38    9.82 ^ scan_enable_trunk26863/X (sg13g2_buf_8)
    0.34   10.16 ^ scan_enable_slice6862/X (sg13g2_buf_4)

The layout reads its hold at every end positive without padding. The slice's
own ``scan_en`` tree was built the same way and still takes 6.6 ns from the
pin; it changes with the slice's next layout.

Timing views against the flat netlist
-------------------------------------

Hold slack at every slice input was compared pin by pin between flat timing
(the slice's netlist and SPEF inside the top) and the top read with the
slice's views, on the same top netlist and SPEF and the same constraints, one
corner loaded. Figures are flat minus view, over the 448 inputs that have a
hold check in capture at the fast corner:

.. list-table::
   :header-rows: 1

   * - Views written with
     - Mean (ns)
     - Range (ns)
   * - Kit's Liberty, no derates (as built)
     - -0.041
     - -0.048 to -0.031
   * - Platform's Liberty, no derates
     - -0.058
     - -0.064 to -0.050
   * - Kit's Liberty, 5% derates
     - +0.016
     - +0.011 to +0.029
   * - Platform's Liberty, 5% derates
     - -0.001
     - -0.005 to 0.000

Two causes add up. The top derates a view's delay arcs but not its setup and
hold arcs, so the derates of the slice's own clock and data paths, which the
flat netlist counts, were missing from the views (about 0.057 ns). The views
were also timed with the kit's Liberty (revision 0.1.4 of the standard cells)
where flat timing and sign-off read the flow platform's (0.1.3), which made
them about 0.016 ns more pessimistic and hid part of the first. The views are
now written with the platform's Liberty and with the budget's derates. Their
clock to output arcs and clock tree paths come out identical either way, and
setup into the slice at the slow corner agrees within 0.007 ns. Func mode at
the fast corner and shift agree the same way. The slice's reset input reads
about 0.25 ns worse in the new views, the derate of the slice's reset tree.

Hold margins of the layout
--------------------------

With the views fixed, the 0.05 ns that each slice kept for them is dropped.
What stays covers the spread between the layout's extraction and sign-off's
on the trunks. On the last final layout sign-off's extraction put the slice
pins 0.076, 0.098, 0.171 and 0.205 ns later than the layout's at the fast
corner, counted against the top group's mean, so the margins into slices 0
to 3 are 0.10, 0.12, 0.20 and 0.23 ns.

The first rebuild then missed hold by 2 ps at the fast corner in shift, from
``scan_in_slice[2]`` into slice 3. These inputs count from the clock's edge
at the pin and cross the block. Sign-off's extraction read the wire 0.13 ns
faster than the layout's and slice 3's clock 0.19 ns later (0.32 ns of hold
on this path, against the 0.23 ns of slice 3's margin). With 0.15 ns more
hold on the broadcast inputs, detailed routing ended at -0.163 ns of setup on
the same inputs, whose layout window is 3 ns. They now keep 0.05 ns.

The route stage refused the next global route at -0.006 ns of hold on
``drv_data[184]``, which the global route stage had ended at +0.074 ns. The
ports count from a reference register that is chosen when the constraints
are read, and the route stage read them before any wire was estimated. Read
again after the estimate, as sign-off reads them after its SPEF, the same
route met hold by 0.005 ns.

Port buffers
------------

The rebuild at commit 5da57d3 passed flat timing in every mode at both
corners and sign-off's slack (90 of 90 items, setup +0.050 ns and hold
+0.034 ns, the flat figures to the picosecond), but failed ``electrical``::

    FAIL  electrical   36 of 37 items passed, 208 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cpl_valid

The placement's repairs had taken away the buffer that ``buffer_ports`` put
on ``cpl_valid``, which drove a single gate. The port buffers are now kept
from the repairs. Kept at ``sg13g2_buf_4``, the reset's buffer left
``core_rst_n`` 0.24 ns short of its bound into slice 3 after the branch
balance, so the two reset ports' buffers stay free to be sized.

Results
-------

The top was rebuilt from synthesis to GDS at commit ef17720 from the same RTL
and slice layout, with the new views, then ``make spef-top flat-timing
clock-check area-check stagger-top`` and ``signoff run signoff/sba_top.toml
--only slack,electrical`` in a folder of its own. Before are the final
layouts' figures (record *Project checks on the final layouts*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Flat func, setup slow / hold fast (ns)
     - +0.219 / +0.060
     - +0.387 / +0.077
   * - Flat shift, setup slow / hold fast (ns)
     - +2.871 / +0.062
     - +2.430 / +0.058
   * - Flat capture, setup slow / hold fast (ns)
     - -0.011 / -0.009
     - +3.811 / +0.023
   * - Flat mbist, setup slow / hold fast (ns)
     - +0.219 / +0.060
     - +0.387 / +0.077
   * - Layout at finish, setup slow / hold fast (ns)
     - +0.075 / +0.080
     - +0.115 / +0.081
   * - Hold cells of the top, of the block (``make area-check``)
     - 5.49%, 3.17%
     - 4.70%, 2.85%
   * - Group means within, func slow (``make clock-check``, ns)
     - 0.146
     - 0.090
   * - Smallest shift gap, slow / fast (ns)
     - 3.444 / 3.603
     - 3.419 / 3.649
   * - Insertion to the far slice's SRAMs (ns)
     - 3.678
     - 3.497
   * - Sign-off slack and electrical
     - passed (setup +0.190, hold +0.057 ns)
     - passed, 90 and 37 items (setup +0.303, hold +0.057 ns)

Flat timing passes in every mode at both corners, and its worst hold, 23 ps
in capture at the fast corner, is ``core_rst_n`` into slice 0's reset
synchronizer. Sign-off, which reads the slices as their views, passed slack at
+0.303 ns of setup and +0.057 ns of hold, and electrical. ``make
stagger-top`` on sign-off's extraction put the group means 0.129 ns apart at
the slow corner and 0.092 ns at the fast one.

Not run on the rebuilt top: the whole sign-off, the scan shift simulation,
the memory test on the netlists, the IR check and the group path proof. The
slice's own ``scan_en`` tree (6.6 ns) and its layout were not changed.
