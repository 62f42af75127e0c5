Slice capture flops in the channels
===================================

Every SRAM output is sampled by a flop at the macro's pin edge. The first
floorplan on the stand-in netlist kept those flops in their channel with an
exclusive region. Detailed placement then moved the cells that the SRAM pins
need into the south band and the logic column: tie cells for the byte masks,
buffers and the repair cells, up to 744 um away. The stretched nets broke
slew limits after repair, and the scan enable tree ran at 1.5 ns slews::

    total displacement     357708.5 u
    max displacement          744.0 u
    delta HPWL                   25 %
    stage 3_place: setup wns -1.702 tns -72.24 (slow)

An inclusive region changed nothing, because the legalizer keeps other cells
out of a region all the same (710 um, WNS -1.756 ns). The fences were
dropped. The floorplan now places each capture flop itself, in front of the
output pin that it samples and in the rows nearest the bank's pin edge, and
fixes it. Everything else is free to use the channel.

On the RTL the first version of that placement filled one row before the
next, and a row runs the full core width, so flops were pushed past the end
of their bank, up to 914 um from their pins. Placement then put buffers in
front of 182 of the 192 flops. The row is now the one that keeps the flop
nearest its pin, and the largest distance is 29 um. The same run showed that
the check script's chain tracer took a functional output port behind a scan
flop for a second branch of the chain, which is fixed too.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Capture flops
     - WNS (ns)
     - TNS (ns)
     - Largest displacement (um)
   * - Stand-in
     - exclusive fence
     - -1.702
     - -72.24
     - 744
   * - Stand-in
     - inclusive fence
     - -1.756
     - -23.24
     - 710
   * - Stand-in
     - fixed at the pins
     - -0.304
     - -0.57
     - 152
   * - RTL
     - fixed, row by row
     - 0.211
     - 0.00
     - not read
   * - RTL
     - fixed, nearest row
     - 0.990
     - 0.00
     - 179

The remaining displacement comes from buffers that the timing-driven global
placement leaves over the SRAMs. They are legalized into the channels and
sized again by ``repair_design``. Hold was not judged, since clocks are ideal
before the tree.
