Runs
====

Slice runs through placement and the clock tree. Setup figures are at the
slow corner with 5% derate and 0.25 ns uncertainty. Before the clock tree the
clocks are ideal, so hold there says little. Area is cells and macros. The
stand-in rows used a throwaway netlist with the slice's ports and SRAMs, made
before the RTL existed. No run has been routed, so no DRC count exists yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Stand-in, capture flops fenced (exclusive)
     - placement
     - -1.702
     - -72.24
     - -0.088
     - not routed
     - not run
     - 797,501
     - slice_capture_flops
   * - Stand-in, fences inclusive, ties placed first
     - placement
     - -1.756
     - -23.24
     - -0.122
     - not routed
     - not run
     - 797,768
     - slice_capture_flops
   * - Stand-in, capture flops fixed at their pins
     - placement
     - -0.304
     - -0.57
     - -0.277
     - not routed
     - not run
     - 794,716
     - slice_capture_flops
   * - RTL, first run
     - placement, check failed
     - 0.211
     - 0.00
     - -0.231
     - not routed
     - not run
     - 813,212
     - slice_capture_flops
   * - RTL, capture rows chosen by distance
     - placement, check passed
     - 0.990
     - 0.00
     - -0.226
     - not routed
     - not run
     - 809,696
     - slice_capture_flops
   * - RTL, platform LEF views
     - placement, early sign-off partial
     - 0.975
     - 0.00
     - -0.230
     - not routed
     - not run
     - 809,627
     - slice_platform_lef
   * - RTL, data channel 70 um
     - clock tree, global-route probe
     - 1.061 (tree), -1.459 (probe)
     - 0.00 (tree), -1.66 (probe)
     - 0.100
     - 3% of the die over capacity, up to 173%, 149 gcell edges short
     - not run
     - 825,109
     - slice_data_channel
   * - RTL, data channel 130 um
     - clock tree, global-route probe
     - 0.990 (placement), 1.033 (tree), 0.988 (probe)
     - 0.00
     - 0.100
     - 870 gcell edges over the adjusted capacity by 1,514 tracks, none short
     - not run
     - 810,603 (placement), 828,451 (tree)
     - slice_data_channel
   * - Top, stand-in netlist, lane regions over the spine
     - placement stopped, no room outside the regions
     - not placed
     - not placed
     - not placed
     - not routed
     - not run
     - 555,178 cells (synthesis) and 4 slices
     - top_floorplan
   * - Top, stand-in netlist, 8-row lane bands
     - placement
     - 0.493
     - 0.00
     - -0.026
     - not routed
     - not run
     - 715,458 cells and 4 slices of 1,534,957
     - top_floorplan
   * - Top, RTL, slice abstract, stand-in slice timing
     - placement, early sign-off partial
     - 1.569
     - 0.00
     - -0.224
     - not routed
     - not run
     - 819,154 cells and 4 slices of 1,603,195
     - top_floorplan
