Top clock tree
==============

The top has six group muxes at the south-west corner. The top group's mux
feeds about 9,200 scan flops and 35 clock gates along the spine, the APB mux
the 143 APB flops, and each slice's mux the slice's ``clk`` pin. The clock
stage buffers the seven clock ports, builds the top group's and the APB
flops' trees, lays a trunk of ``sg13g2_buf_16`` from each slice mux along the
spine to the slice's pin, balances the branches with buffers right after the
muxes, and repairs setup and hold at both corners. The global-route stage
evens out the top group's trees and balances again on the routed wires.
After detailed routing the branches are balanced once more, on an extraction
made as sign-off makes it, and the stagger check reads the final layout the
same way.

The slices' insertion comes from their timing views (``min_clock_tree_path``
and ``max_clock_tree_path`` on ``clk``). The views were remade by the slice
flow during this work, and every figure below from the second run on uses the
views of the slice's run in progress at the time. The last ones give 1.65 to
1.94 ns at the slow corner and 0.69 to 0.82 ns at the fast one.

The first tree
--------------

The first tree, built on stand-in slice timing as one tree from ``core_clk``
through the muxes, read 4.02 to 4.69 ns at the slices' clock pins. Run again
for a look at the arrivals, it gave for slice 3 (slow corner)::

    (core_clk ^) r 1.482:4.858 f ---:4.944
    (shift_clk_s3 ^) r 1.375:1.545 f ---:---

The late figure is not the clock. ``test_mode`` had its input delay counted
from the registers' mean clock arrival (about 3.3 ns), and its arrival
reached the slices' pins through the muxes' select inputs. The clock itself
reached the pins at 0.64 to 1.55 ns. The tree was still wrong in three ways:
the four pins were 0.9 ns apart, the top group's flops spread from 1.39 to
2.74 ns, and the builder had put 16 buffers on ``shift_clk_top`` to balance
the two mux inputs that it feeds.

The layout SDC now counts ``test_mode`` from the clock port, and the
trees are built by script, as below.

Trees of the top group
----------------------

Built in one call, each net's tree stood alone: the flops behind the 35
clock gates came up to 1.4 ns after the others (0.75 to 4.02 ns at the slow
corner, APB flops included). The gated branches are therefore built first,
then the top group's and the APB flops' trees above them, so the builder
counts each gated branch's delay.

Two more changes came from the global route. With leaf clusters of at most
60 um, 3,844 leaf buffers drove 2.4 flops each (137,000 um2, 12.7% of the
cell area), and the top group's spread of register midpoints grew from
0.128 ns on the placement to 0.359 ns on the global routes, because the
router put long nets of the egress buffer's gated trees on lower layers. The
global route's hold repair then added 4,221 buffers. With clusters of up to
200 um and the trees' upper nets held to Metal4 and Metal5, the tree took
about 700 buffers behind the top mux and the spread on the global routes
was 0.197 ns.

Trunks and balancing
--------------------

The trunks have 1, 3, 4 and 5 stages for slices 0 to 3, at about 720 to
950 um, and run on Metal4 and Metal5 with a rule of double width and
spacing. A first balance, made before the trunks had their layers, left the
groups' means 1.01 ns apart: the trunk to slice 3 was estimated at 1.96 ns
on the default layers and at 1.06 ns on Metal4 and Metal5. The rule and
layers are now given when each trunk is laid.

Each slice pin is brought to the latest one, and the top group and the APB
flops to the slices' mean plus the slice's own insertion. Buffers after the
mux add about 0.1 ns each at the slow corner, and the last one is sized to
come nearest the target. The top group's tree has more wire in its delay than
the trunks and slices. Balanced at the slow corner alone, the means were
0.036 ns apart there and 0.20 ns apart at the fast corner. The flow now
balances the sum of the two corners' means. From the last run's clock stage::

    clock: slice0 branch at 0.749 ns before balancing (corners summed)
    clock: slice3 branch at 1.732 ns before balancing (corners summed)
    clock: slice0 branch at 1.735 ns after 6 buffers, target 1.732 (corners summed)
    clock: top branch at 4.317 ns after 1 buffers, target 4.287 (corners summed)
    clock: apb branch at 4.311 ns after 18 buffers, target 4.317 (corners summed)

Wire values against sign-off
----------------------------

Three differences between the layout's timing and sign-off's came out of the
sign-off runs (see the record of the top's sign-off runs):

* The platform's wire values set 2 ohms a cut on Via1 to Via4 against the
  kit's 20, and sign-off extracts with the kit's. The flow now takes every
  via layer's resistance from the technology LEF. The trunk to slice 3 then
  read 0.667 to 0.760 ns at the fast corner, against 0.493 to 0.559 ns
  before and 0.676 to 0.774 ns at sign-off.
* Sign-off's extraction reads double-width wires at the layer's default
  width. Long nets without a rule read within 21% of sign-off's resistance
  when the flow's extraction takes it from the LEF, but nets with the wide
  rule read half of it. The builder's own rule on half the top tree's levels
  therefore hid delay in one gated branch (0.13 ns at the fast corner), and
  the top tree is now built without it.
* The trunks keep the double-width rule that the plan asks for, so sign-off
  puts the slices' pins 0.02, 0.04, 0.10 and 0.16 ns later at the fast
  corner, and 0.02 to 0.24 ns at the slow one, than the flow does. The
  layout SDC keeps that much more hold on paths into each slice in test
  modes.

On sign-off's own extraction the means of a layout balanced on the flow's
were 0.283 ns apart at the slow corner and 0.258 ns at the fast one, against
0.3. The flow therefore extracts the routed layout with OpenROAD as sign-off
does (the same rules, via resistances and DEF, which gave sign-off's SPEF
value for value), reads what each branch lacks there, and adds it after the
muxes, counted on the flow's own estimate, since only the new buffers' short
nets change. In the last run::

    balance: slice0 branch lacks 0.351 ns (corners summed)
    balance: slice2 branch lacks 0.104 ns (corners summed)
    balance: slice3 branch lacks 0.000 ns (corners summed)
    balance: top branch lacks 0.230 ns (corners summed)
    balance: 8 buffers added after the group muxes

Results
-------

The last run, on the extraction made as sign-off makes it (``make
stagger-top``). Skew is the spread of the registers' midpoints between early
and late arrival. For a slice it is the spread that the view gives, SRAMs
included. Gaps take each group's earliest early and latest late arrival.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
   * - Mean, top group (ns)
     - 3.377
     - 1.579
     -
   * - Means of slices 0 to 3 (ns)
     - 3.305 to 3.419
     - 1.469 to 1.577
     -
   * - Means within (ns)
     - 0.114
     - 0.110
     - 0.3
   * - Skew, top group (ns)
     - 0.205
     - 0.186
     - 0.5
   * - Skew, each slice (ns)
     - 0.290
     - 0.128
     - 0.5
   * - Smallest gap (ns)
     - 3.288, slice 2 to slice 3
     - 3.568, top to slice 0
     - 3.0
   * - ``core_clk`` to the far slice's latest register (ns)
     - 3.646
     -
     - 5.1

On the flow's own extraction the same layout reads 0.238 ns (slow) and
0.173 ns (fast) between the means, since that extraction reads the trunks
early. The top group's spread from earliest early to latest late arrival is
0.610 ns at the slow corner. That is the figure in the gaps, where the 5%
derates of its 3.4 ns of insertion count in full.

The group report stopped the clock stage on the 1.01 ns of the first balance
and on a top group spread of 0.511 ns, then counted with derates. The stagger
check failed on a missing extraction, as it should.

Not checked
-----------

* The slices' arrivals come from their views, not from a flat run. The
  views' earliest arrival is an SRAM clock pin, built 0.2 ns ahead of the
  flops, so the slices' skew and gaps count the SRAMs as scan flops.
* Flat timing across the hierarchy and the scan shift simulation at the
  staggered timing were not run.
