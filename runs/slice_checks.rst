Slice flow checks on bad inputs
===============================

Each check that the slice flow makes was run once on an input made to fail
it. The damaged databases and SDC were scratch copies in the build folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - Constraints match something
     - the flow SDC with ``set_input_delay`` on ``wr_lanes*``
     - ``[ERROR FLW-0001] 1 names in ... match nothing``, stage stops
   * - Constraints match something
     - stand-in SDC naming the output ``bist_fail`` as an input
     - FLW-0001, stage stops
   * - Every endpoint constrained
     - output delays taken off ``rd_lane``
     - ``There are 65 unconstrained endpoints``, FLW-0002
   * - Macros legal
     - a data bank unfixed and moved off the grid
     - ``[ERROR FLW-0003] macro u_data_bank0.u_macro is not fixed``
   * - Supplies connected
     - one cell's VDD pin disconnected
     - ``[ERROR FLW-0007] 1 supply pins are not connected``
   * - Floorplan and scan targets
     - a data bank turned to R0, ``wr_valid`` on the north edge, a cell in a
       halo
     - keep-outs, data pair, capture flops and pin side failed, exit 1

The floorplan check's output on that database::

    FAIL: keep-outs: 1331 cells within the macro halos of 12.0 x 10.0 um
    FAIL: data pair: u_data_bank0.u_macro R0 under u_data_bank1.u_macro R0,
          pin edges south south, channel -121.0 um
    FAIL: capture flops: 192 flops on SRAM outputs, 128 outside their channel
    FAIL: pin side: 210 signal pins, 1 off the south edge wr_valid
    FAIL: 4 checks of the floorplan and scan targets failed

The chain checks were not given a damaged chain. They failed once on the good
database, through a fault in the tracer that the capture-flop record
describes.
