Runs
====

Setup figures are the flow's own, at the slow corner with 5% derate and
0.25 ns uncertainty, and hold figures at the fast corner. Before the clock
tree the clocks are ideal, so hold there says little. Area is cells and
macros. Overflow counts the gcell edges over the router's adjusted capacity.
DRC counts the router's checker after detailed routing; the kit's deck ran in
the sign-off runs that the records name. The stand-in rows used a throwaway
netlist with the slice's ports and SRAMs, made before the RTL existed.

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
   * - RTL, global route, SDC read without the tree flag
     - global route
     - 0.788
     - 0.00
     - 0.100 after 838 hold buffers
     - 808 edges by 1,502 tracks
     - not routed
     - 850,384
     - slice_routing
   * - RTL, data channel 130 um, no west corridor
     - global route
     - 0.737
     - 0.00
     - 0.090
     - 938 edges by 2,068 tracks, 1.1% of the die over 100%
     - not routed
     - 834,950
     - slice_routing
   * - RTL, data channel 170 um, west corridor 48 um, SRAM lead 0.25 ns
     - detailed route
     - 1.021
     - 0.00
     - 0.102
     - 69 edges by 83 tracks
     - 0
     - 836,647
     - slice_routing
   * - RTL, the same with an SRAM lead of 0.2 ns, Metal2 and Metal3 at 0.65
       and 0.5, leaf clusters of 60 um (first sign-off)
     - GDS, sign-off
     - 0.963
     - 0.00
     - 0.101
     - 48 edges by 55 tracks
     - 0
     - 837,082
     - slice_signoff
   * - RTL, Metal2 and Metal3 at 0.4 and 0.3, leaf clusters of 100 um
     - GDS, views, sign-off
     - 1.002
     - 0.00
     - 0.101
     - 3 edges by 3 tracks
     - 0
     - 833,074
     - slice_clock_tree, slice_signoff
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
   * - Top, first tree through the group muxes, stand-in slice timing
     - clock tree, constraint check failed
     - 0.455
     - 0.00
     - 0.050
     - not routed
     - not run
     - not saved
     - top_clock_tree
   * - Top, slice views, script trunks, top tree in two calls, 60 um clusters
     - global route
     - 0.484
     - 0.00
     - 0.062
     - 1,358 edges, all with free tracks
     - not run
     - 1,076,739 cells and 4 slices
     - top_clock_tree
   * - Top, 200 um clusters, upper tree nets on Metal4 and Metal5
     - detailed route, 160 markers
     - 0.818
     - 0.00
     - 0.059
     - 843 edges, all with free tracks
     - 160
     - 935,788 cells and 4 slices
     - top_clock_tree, top_route
   * - Top, VSS jumpers 2 um clear of the slices
     - GDS, sign-off of slack, electrical and clocks
     - 0.818 (flow), -0.129 (sign-off)
     - 0.00 (flow)
     - 0.059 (flow), -0.156 (sign-off)
     - 843 edges, all with free tracks
     - 0
     - 935,788 cells and 4 slices
     - top_route, top_signoff
   * - Top, kit via resistance, clock port buffers, broadcast scan bound
     - GDS, sign-off of slack, electrical and clocks
     - 0.132 (flow), -0.009 (sign-off)
     - 0.00 (flow)
     - 0.080 (flow), -0.115 (sign-off)
     - 1,552 edges, all with free tracks
     - 0
     - 942,343 cells and 4 slices
     - top_signoff
   * - Top, no wide rule on the top tree, LEF wire resistance, setup margin
     - GDS, sign-off of slack, electrical and clocks
     - 0.230 (flow), met (sign-off)
     - 0.00
     - 0.080 (flow), -0.137 (sign-off)
     - 309 edges, all with free tracks
     - 0
     - 909,395 cells and 4 slices
     - top_signoff
   * - Top, corners summed in balancing, hold margin into the slices
     - GDS, sign-off of slack, electrical and clocks
     - 0.112 (flow), met (sign-off)
     - 0.00
     - 0.081 (flow), met (sign-off)
     - 330 edges, all with free tracks
     - 0
     - 923,303 cells and 4 slices
     - top_clock_tree, top_signoff
   * - Top, branch balance on sign-off's extraction, new RTL of apb_regs and host_ingress
     - GDS, whole sign-off
     - 0.107 (flow), -0.043 (sign-off)
     - 0.00
     - 0.065 (flow), met (sign-off)
     - 459 edges, all with free tracks
     - 0
     - 944,123 cells and 4 slices
     - top_route, top_signoff
   * - Top, chains not ending on APB flops, core reset bound 0.4 ns in hand
     - GDS, whole sign-off OPEN (mutants, levels)
     - 0.105 (flow), 0.039 (sign-off)
     - 0.00
     - 0.040 (flow), 0.007 (sign-off)
     - 773 edges, all with free tracks
     - 0
     - 908,519 cells and 4 slices
     - top_clock_tree, top_route, top_signoff
   * - Top, setup margin 0.25, 0.1 ns more test-mode hold into every slice
     - global route, stopped before detailed routing
     - 0.028 (flow)
     - 0.00
     - -0.007 (flow)
     - not recorded
     - not routed
     - not recorded
     - final_checks
   * - Top, broadcast hold against slice 3 alone, scan inputs out of capture
     - GDS, flat timing and clock checks
     - 0.125 (flow), -0.135 (flat, kit Liberty)
     - 0.00
     - 0.080 (flow), -0.066 (flat, kit Liberty)
     - not recorded
     - 0
     - 913,750 cells and 4 slices
     - final_checks
   * - Top, 0.05 ns more hold into each slice, 0.1 ns at the outputs
     - GDS, whole sign-off FAIL (electrical, constrained, record)
     - 0.094 (flow), 0.439 (sign-off)
     - 0.00
     - 0.080 (flow), met (sign-off)
     - not recorded
     - 0
     - 923,348 cells and 4 slices
     - final_checks
   * - Top, 15% capacitance margin, only the scan inputs' hold out of capture
     - GDS, whole sign-off (record Final layouts)
     - 0.075 (flow)
     - 0.00
     - 0.080 (flow)
     - 628 edges, all with free tracks
     - 0
     - 919,044 cells and 4 slices
     - final_checks
   * - Top, scan_en trunk, views with derates, margins on sign-off's extraction
     - GDS, sign-off of slack and electrical FAIL (port buffer on cpl_valid)
     - 0.023 (flow), 0.050 (flat and sign-off)
     - 0.00
     - 0.077 (flow), 0.035 (flat), 0.034 (sign-off)
     - 543 edges, all with free tracks
     - 0
     - 920,721 cells and 4 slices
     - top_scan_enable
   * - Top, the same with the port buffers kept
     - GDS, sign-off of slack and electrical passed, flat timing passed
     - 0.115 (flow), 0.387 (flat), 0.303 (sign-off)
     - 0.00
     - 0.081 (flow), 0.023 (flat), 0.057 (sign-off)
     - 91 edges, all with free tracks
     - 0
     - 918,638 cells and 4 slices
     - top_scan_enable
   * - 17 entries, scripts as they stood
     - clock tree, stopped (a scan_en net over the fanout limit)
     - 0.990 (placement)
     - 0.00
     - -0.219 (placement)
     - not routed
     - not routed
     - 825,414
     - depth17_layouts
   * - 17 entries, scan_en trunk and trees
     - global route, refused (15 edges over the limit of 5)
     - 0.930
     - 0.00
     - 0.100
     - 18 edges (15 at the route's gate), 1 or 2 tracks over, all with free tracks
     - not routed
     - 851,964
     - depth17_layouts
   * - The same, blockages at the macros' east corners
     - global route
     - 1.117
     - 0.00
     - 0.101
     - 20 edges, all with free tracks
     - not routed
     - 850,632
     - depth17_layouts
   * - The same, a 40 um lane of 40% density east of the macros
     - global route
     - 0.853
     - 0.00
     - 0.101
     - 342 edges, all with free tracks
     - not routed
     - 857,113
     - depth17_layouts
   * - The same, macro halo 20 um
     - global route
     - 0.986
     - 0.00
     - 0.100
     - 25 edges, all with free tracks
     - not routed
     - 851,171
     - depth17_layouts
   * - The same, data channel 190 um
     - global route
     - 1.180
     - 0.00
     - 0.101
     - 34 edges, all with free tracks
     - not routed
     - 853,386
     - depth17_layouts
   * - The same, placement density 0.55
     - global route
     - 0.948
     - 0.00
     - 0.100
     - 21 edges, all with free tracks
     - not routed
     - 855,172
     - depth17_layouts
   * - scan_en trunk, detailed routing from up to 20 edges
     - GDS, views
     - 0.956
     - 0.00
     - 0.101
     - 18 edges (15 at the route's gate), all with free tracks
     - 0
     - 852,069
     - depth17_layouts
   * - Reset trunk and trees as well
     - global route
     - 1.030
     - 0.00
     - 0.100
     - 31 edges (24 at the route's gate), all with free tracks
     - not routed
     - 859,735
     - depth17_layouts
   * - VDD strap over the halo
     - GDS, views
     - 1.049
     - 0.00
     - 0.101
     - 18 edges (16 at the route's gate), all with free tracks
     - 0
     - 854,918
     - depth17_layouts
   * - rst_n hold kept in the slice's constraints
     - GDS, views
     - 1.045
     - 0.00
     - 0.101
     - 14 edges (12 at the route's gate), all with free tracks
     - 0
     - 854,840
     - depth17_layouts
   * - Trees of sg13g2_buf_2 and sg13g2_buf_4, SRAM lead 0.15 ns
     - GDS, views, whole sign-off
     - 1.017 (flow), 1.026 (sign-off)
     - 0.00
     - 0.100 (flow), 0.094 (sign-off)
     - 19 edges (16 at the route's gate), all with free tracks
     - 0
     - 851,354
     - depth17_layouts
   * - Top, 17 entries, on the slice with its scan_en trunk
     - global route, refused (core_rst_n into slice 3)
     - -0.698 (tree), -0.009 (global route)
     - -4.30 (tree)
     - -0.011 (global route)
     - not recorded
     - not routed
     - not recorded
     - depth17_layouts
   * - Top on the slice with reset trunks
     - GDS, flat timing FAIL (capture hold)
     - 0.148 (flow), 0.431 (flat)
     - 0.00
     - 0.075 (flow), -0.046 (flat)
     - 416 edges, all with free tracks
     - 0
     - 978,161 cells and 4 slices
     - depth17_layouts
   * - Top, core_rst_n hold kept into the slices
     - GDS, flat timing passed, slice utilization FAIL (53.2%)
     - 0.203 (flow), 0.361 (flat)
     - 0.00
     - 0.081 (flow), 0.067 (flat)
     - not recorded
     - 0
     - 1,011,479 cells and 4 slices
     - depth17_layouts
   * - Top on the slice with smaller tree buffers
     - global route, refused (core reset recovery at the east end)
     - -0.506
     - -39.13
     - 0.003
     - 929 edges, all with free tracks
     - not routed
     - 981,199 cells and 4 slices
     - depth17_layouts
   * - Top, core reset trunk
     - GDS, flat timing FAIL (capture hold into the top's synchronizer)
     - 0.049 (flow), 0.357 (flat)
     - 0.00
     - 0.031 (flow), -0.011 (flat)
     - not recorded
     - 0
     - 983,165 cells and 4 slices
     - depth17_layouts
   * - Top, core_rst_n hold kept everywhere
     - GDS, flat timing passed, whole sign-off PASS, IR check FAIL (2.25%)
     - -0.062 (flow), 0.456 (flat), 0.380 (sign-off)
     - -0.12 (flow)
     - 0.073 (flow), 0.060 (flat), 0.074 (sign-off)
     - 705 edges, all with free tracks
     - 0
     - 984,873 cells and 4 slices
     - depth17_layouts
   * - Top, west margin strap pair (on stand-in slice views)
     - global route, refused (hold into slice 3)
     - 0.028
     - 0.00
     - -0.011
     - not recorded
     - not routed
     - not recorded
     - top_ir_corner
   * - Top, clock muxes from 66 um (on stand-in slice views)
     - global route, refused (hold into slice 3)
     - -0.002
     - not recorded
     - -0.006
     - not recorded
     - not routed
     - not recorded
     - top_ir_corner
   * - Top, first clean run at fa07a51 (on stand-in slice views)
     - GDS, sign-off FAIL (slack and slew into slice 3, record)
     - -0.035 (flow at route), -0.474 (sign-off)
     - -0.11 (flow at route)
     - -0.003 (flow at route), -0.496 (sign-off)
     - not recorded
     - 0
     - 995,177 cells and 4 slices
     - top_ir_corner
   * - Top, clock muxes from 66 um, on the slice's final views (release)
     - GDS, whole sign-off PASS, every project check passed
     - 0.023 (flow), 0.248 (flat), 0.249 (sign-off)
     - 0.00 (flow)
     - 0.074 (flow), 0.052 (flat), 0.074 (sign-off)
     - not recorded
     - 0
     - 1,011,356 cells and 4 slices
     - release_1_0
   * - Slice, 16-entry write queues, first run
     - GDS, clean
     - +1.055
     - 0.00
     - +0.101
     - 15 edges, all with free tracks
     - 0
     - 950,145 with macros (flow)
     - write_queue_depth
   * - Top on it
     - global route, refused (core_rst_n to slice 3)
     - -0.161
     - -0.48 (at route)
     - +0.002
     - 131 edges, all with free tracks
     - not routed
     - 8,291,665 with slices (flow)
     - write_queue_depth
   * - Slice, rst_n bound 4.0 ns in layout
     - global route, refused
     - -0.617
     - -680.31
     - +0.100
     - 8 edges
     - not routed
     - 948,151 with macros (flow)
     - write_queue_depth
   * - Slice, rst_n bound 5.4 ns in layout (release 1.1)
     - GDS, sign-off OPEN (die-area goal pending)
     - +0.428 (flow), +0.976 (sign-off)
     - 0.00 (flow)
     - +0.101 (flow), +0.094 (sign-off)
     - 14 edges, all with free tracks
     - 0
     - 455,390 cells (sign-off), 948,132 with macros (flow)
     - write_queue_depth
   * - Top on it, TopMetal1 tap strips (release 1.1)
     - GDS, sign-off timing PASS
     - -0.025 (flow), +0.275 (flat), +0.189 (sign-off)
     - -0.04 (flow)
     - +0.058 (flow), +0.038 (flat), +0.038 (sign-off)
     - 96 edges, all with free tracks
     - 0
     - 987,040 cells (sign-off), 8,295,464 with slices (flow)
     - write_queue_depth
   * - Slice, latch queues, frozen die, margins 4.80/7.56 um, channel 170 um
     - global route, refused
     - +0.040
     - not read
     - +0.103
     - 94 edges
     - not routed
     - 860,528 with macros (flow), 53.55%
     - write_queue_latches
   * - Slice, latch queues, margins 0.96/3.78 um, channel 190 um
     - global route, refused
     - -0.105
     - not read
     - +0.100
     - 75 edges
     - not routed
     - 860,978 with macros (flow), 52.93%
     - write_queue_latches
   * - Same, placement density 0.55
     - global route, refused
     - -2.173
     - not read
     - +0.099
     - 313 edges
     - not routed
     - 864,285 with macros (flow)
     - write_queue_latches
   * - Same, Metal3 at 15% over the channel mouth
     - global route, refused
     - -0.047
     - not read
     - +0.101
     - 171 edges
     - not routed
     - not read
     - write_queue_latches
   * - Same, die 1,240.32 x 1,319.22 um
     - global route, refused
     - -0.042
     - not read
     - +0.099
     - 114 edges
     - not routed
     - not read
     - write_queue_latches
   * - Same, channel 210 um
     - global route, refused
     - +0.106
     - not read
     - +0.102
     - 225 edges
     - not routed
     - not read
     - write_queue_latches
   * - Same, west corridor 36 um
     - global route, refused
     - -0.285
     - not read
     - +0.099
     - 293 edges
     - not routed
     - not read
     - write_queue_latches
   * - Same, Metal2 35%, Metal3 25% kept
     - global route, refused
     - -0.093
     - -0.30
     - +0.100
     - 35 edges
     - not routed
     - 860,657 with macros (flow)
     - write_queue_latches
   * - Same, Metal2 30%, Metal3 20% kept
     - global route, refused
     - -0.381
     - -40.34
     - +0.100
     - 39 edges
     - not routed
     - 860,887 with macros (flow)
     - write_queue_latches
   * - Same, Metal2 35%, Metal3 25%, upper layers 10% kept
     - detailed route
     - +0.240
     - 0.00
     - +0.101
     - 20 edges, all with free tracks
     - 0
     - 860,876 with macros (flow)
     - write_queue_latches
   * - Slice, latch queues in the frozen die (release 1.2)
     - GDS, sign-off PASS
     - +0.240 (flow), +0.521 (sign-off)
     - 0.00 (flow)
     - +0.101 (flow and sign-off)
     - 20 edges, all with free tracks
     - 0
     - 368,138 cells (sign-off), 860,876 with macros (flow)
     - write_queue_latches
   * - Top on it, frozen die, setup repair margin 0.25 ns
     - GDS, sign-off slack FAIL
     - +0.224 (flow), -0.034 (sign-off)
     - 0.00 (flow)
     - +0.047 (flow), -0.014 (sign-off)
     - not read
     - 0
     - 7,556,726 with slices (flow)
     - write_queue_latches
   * - Top, setup margin 0.35 ns, broadcast hold 0.08 ns (release 1.2)
     - GDS, sign-off slack PASS
     - +0.296 (flow), +0.145 (sign-off)
     - 0.00 (flow)
     - +0.035 (flow), +0.079 (sign-off)
     - not read
     - 0
     - 1,002,940 cells (sign-off), 7,555,713 with slices (flow)
     - write_queue_latches
   * - Top with the mended status mirror (release 1.4)
     - GDS, sign-off PASS
     - +0.385 (flow), +0.421 (sign-off)
     - 0.00 (flow)
     - +0.033 (flow), +0.043 (sign-off)
     - 635 edges after balancing, all with free tracks
     - 0
     - 979,791 cells (sign-off), 7,532,569 with slices (flow)
     - release_1_4
