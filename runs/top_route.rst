Top routing and finish
======================

The global-route stage puts antenna diodes at the slices, routes, counts the
nets in the west margin, repairs antennas, evens out the top group's trees
and balances the branches on the routed wires, then repairs timing at both
corners. Detailed routing starts only from a global route that meets setup
within 0.05 ns and meets hold, and ends with a repair on extracted wires. A
balance stage then adds the clock delay that the extraction made as sign-off
makes it asks for, and routes the new nets. The finish stage fills the rows
with plain fill cells (no decap), checks the layout and writes the final DEF
and netlist. The GDS is then merged with the cells' and the slice's layouts.

Antenna diodes
--------------

The slice's abstract gives the top's router no gate behind a slice pin to
judge a long top wire by. An ``sg13g2_antennanp`` stands beside each slice
input, in the slice's lane band, and beside each gate that a slice output
drives: 492 and 348 diodes. The router's antenna check then found nothing
after the global route and after detailed routing. The stricter copy of the
kit's antenna deck was not run on the top's GDS.

Global route
------------

Metal2 to Metal5 keep 35%, 50%, 85% and 85% of their capacity for global
routing, TopMetal1 85%. No gcell edge ended over its real capacity. In the
last run 1,235 gcell edges were over the adjusted capacity after the first
route and 773 after the timing repair, each with free tracks. The most
crowded area, around (1,880, 140) um in the spine, asked for 98% of what
detailed routing can fill. One run before it asked 102% there, and detailed
routing closed in both.

The APB nets run down the west margin, 60 um wide and free of supply straps.
The stage counts the nets that cross the middle of the slices' height there
(``reports/4_1_west_margin.txt`` of the last run)::

    west margin: Metal2     26 nets across y = 1004 um,  43 tracks after adjustment
    west margin: Metal4     48 nets across y = 1004 um, 106 tracks after adjustment
    west margin: TopMetal1   3 nets across y = 1004 um,  22 tracks after adjustment
    west margin: 77 nets (77 of them APB port nets) in 171 tracks

All of them are APB nets (the nine APB inputs that no register reads carry no
wire past their port, and a net may cross on two layers), and they take 45%
of the margin's adjusted tracks. No entry of the congestion report lies in
the margin. The count stops the stage when the nets outnumber the tracks. Run
on an earlier route with the margin's layers cut to 5% of their capacity, it
stopped with 75 nets in 13 tracks.

Detailed route
--------------

The first detailed route ended with 160 Metal Spacing markers, all on
TopMetal1 at y = 1,674.5 to 1,675.5 um, between the VSS jumpers under the
VDD bus and the slices' outline. The slice's final abstract blocks
TopMetal1 over its whole outline, and the jumpers started 1.0 um above it
against the layer's spacing of 1.64 um. The power grid now starts them a
strap clearance (2 um) above the slices, and the next route had no marker.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Last run
   * - Router's rule markers
     - 160
     - 0
   * - Antenna violations (router's check)
     - 0
     - 0
   * - Wiring faults
     - 0
     - 0
   * - Setup WNS, slow, flow's extraction (ns)
     - 0.818
     - 0.105
   * - Hold WNS, fast, flow's extraction (ns)
     - 0.059
     - 0.040
   * - Hold buffers
     - 4,855 (4.8% of cell area)
     - 2,934 (3.4% of cell area)
   * - Cell area (um2)
     - 935,788
     - 908,519
   * - Utilization, cells and slices over the core
     - 89.4%
     - 89.1%

The last run's cells fill 56.8% of the spine's rows. Its setup slack is
smaller than the first route's because the flow now reads via and wire
resistance as sign-off does (see the record of the top's clock tree), and it
includes the later RTL changes in ``apb_regs`` and ``host_ingress``.

The GDS of the last run was merged from the final DEF with the standard
cells' GDS and the slice's final GDS (383 cells), which replaced all 61 cell
abstracts. Neither the kit's DRC deck nor LVS had run on it when this record
was written.
