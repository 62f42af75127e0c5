Top floorplan, power grid and placement
=======================================

The top was laid out first on a throwaway stand-in netlist with the top's
ports, the four slices and about 7,700 flops, then on the synthesized RTL.
The RTL runs use the slice's abstract from the slice flow's placement
(1,194.72 x 1,341.90 um) and stand-in slice timing views made from the
slice's ports, since the slice flow writes no Liberty yet. Every timing figure
below therefore rests on assumed slice pin timing (1 ns setup, 2 ns clock to
output at the slow corner) and is an estimate for paths into and out of the
slices.

Outline
-------

The floorplan derives the outline from the slice abstract and the netlist and
writes the derivation to ``reports/outline.txt``::

    outline: width = 60.0 west + 4 x 1194.72 + 3 x 20.0 channels + 20.0 east = 4919.04 um
    outline: synthesized top cells                633973 um2
    outline: scan swap of 9367 flops               135964 um2
    outline: tree and repair, 18%                  114115 um2
    outline: spine at 55% = 1.26 + 87 rows of 3.78 um + 2.52 to the slices, to the track grid: 332.64 um
    outline: north margin = 10.0 + 2 x 16.0 buses + 6.0 + 10.0 tap band, to the track grid: 58.38 um
    outline: die 4919.04 x 1732.92 um, 2.84:1, 8.524 mm2

The slice is 25 um wider and 32 um taller than planned, and the top's cells
need a spine of 333 um rather than 280 um, so the outline is 2.84:1 against
the planned 3:1.

Lane registers
--------------

The first placement on the stand-in stopped at once, with the cells outside
the regions at 1,560% of the rows left to them. Each slice's lane registers
had been given a region over the whole spine height below the slice. The
placer keeps every other cell out of a region, so the four regions left the
rest of the logic only the spine below the margins and channels.
The regions are now bands of 8 rows (30 um) along the slices' south edges,
which hold the 175 lane registers of each slice next to its pins.

Power grid
----------

VDD and VSS each have a 16 um TopMetal2 bus in the north margin, VDD the
southern one. A TopMetal2 strap is drawn over every TopMetal1 strap of the
same net in the slices, from the south edge of the spine up to its bus, and a
TopMetal1 strap under it in the spine takes the via stacks from the rails.
VSS straps pass under the VDD bus on TopMetal1. VSS taps rise from their bus
to the north edge, and VDD taps stand in a band at the edge and reach the VDD
bus under the VSS bus on 40 um TopMetal1 jumpers. The west margin, the
channels and the east margin carry no straps.

On the stand-in the first grid failed its connectivity check, with both
rails at the ends of the spine cut off. The VDD rail along the spine's top
edge (y = 291.06 um) lay on the slices' Metal1 obstruction, and the VSS rail
at y = 0 lay half outside the die, below the spine straps. The core now
starts 1.26 um above the die edge, and 2.52 um separate the last row from the
slices. The grid then passed the connectivity check on both nets. The
TopMetal1 to TopMetal2 joins over each slice strap are arrays of 684 by 2
cuts along the whole slice height, 80 per net.

The taps are written to ``reports/power_taps.txt`` for the constraints'
power sources:

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - x (um)
     - y (um)
   * - VDD
     - TopMetal2
     - 469.80, 1504.52, 2464.52, 3439.24, 4413.96
     - 1730.23
   * - VSS
     - TopMetal2
     - 619.80, 1594.52, 2569.24, 3589.24, 4563.96
     - 1730.23

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Logic cells
     - Spine utilization
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - Stand-in, regions over the spine
     - 27,057 (synthesis)
     - not placed
     - not placed
     - not placed
     - not placed
   * - Stand-in, 8-row lane bands
     - 26,546
     - 51.7%
     - 0.493
     - 0.00
     - -0.026
   * - RTL
     - 26,455 (synthesis), 28,690 (placed)
     - 51.2%
     - 1.569
     - 0.00
     - -0.224

Logic cells leave out buffers and ties, and the placed count holds 9,367 scan
flops in 24 chains of at most 391. Setup is at the slow corner with 5% derate
and 0.25 ns uncertainty, hold at the fast corner with ideal clocks. Core
utilization with the slices is 88.0%. The early sign-off run on
``2_place.def`` gave SIGNOFF PARTIAL with lock, sdc (44 items), constrained
(20) and exceptions (2) passed. It found no Liberty for the slice, so paths to
and from the slices were not judged there.

The deepest path of the RTL leaves the host port register for the stripe
table lookup and state update. Synthesis built it with 27 cells and 0.017 ns
to spare by its estimate, from ``u_host_ingress.port_member[0]`` to
``u_stripe_table.entry[2].u_entry.state[0]``. After placement and repair the
worst register path has 28 cells and 1.569 ns of slack, from
``u_core_ctrl.pin_start`` to ``u_stripe_table.entry[12].u_entry.member[1].slot[0]``.

Not yet run or open
-------------------

* Routing, global route overflow, the APB nets down the west margin and
  IR drop were not run. No slice power exists to feed an IR analysis.
* Hold is not repaired before the clock tree.
* A first clock tree on this placement gave 4.02 to 4.69 ns of insertion at
  the slow corner from ``core_clk`` to the four slices' clock pins, which
  leaves under 0.5 ns for the far slice's own tree within 5.1 ns. The clock
  stage then stopped at the constraint check: with the clock tree built, the
  nine APB inputs that the register map never reads (``apb_paddr[1:0]`` and
  ``apb_pwdata[15:9]``) show as unconstrained endpoints.
* The equivalence of the placed top netlist was not checked.
