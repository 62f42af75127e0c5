Raintree-SBA integration notes
==============================

Raintree-SBA is handed to the chip as one hard block, ``sba_top``, with an
outline of about 4,820 x 1,640 µm (estimate). It holds four placements of the
hardened slice ``sba_slice`` and 16 SRAMs. Host ingress enters on the west
edge, drive egress and completions leave on the east edge, APB is on the north
edge at the west end, and the clock, reset, test and MBIST pins are at the
southwest corner. *Raintree-SBA specification* (section Floorplan) gives the
pin counts per edge, and *Raintree-SBA interface* gives every port and
register.

This page lists what the chip must provide around the block. Nothing had been
built or signed off when it was written, so check the results table in the
README before you rely on a figure here.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - Clock input
     - Frequency
     - Used in
   * - ``core_clk``
     - 120 MHz
     - functional operation and MBIST
   * - ``apb_pclk``
     - 50 MHz, asynchronous to ``core_clk``
     - functional operation and MBIST
   * - ``shift_clk_top``, ``shift_clk_s0`` to ``shift_clk_s3``
     - 50 MHz
     - scan shift and capture

Port budgets count from the block's mean clock arrival at its registers, not
from the clock pin. The block's five clock branches are balanced to one
insertion delay, of at most 5.1 ns from the ``core_clk`` pin to the far
slice's SRAMs at the slow corner. You must therefore balance the chip's clock
tree to that insertion delay, so that the registers on the chip side of each
port see the same clock edge as the block's registers. The same holds for
``apb_pclk``, and for the tester's data edges against ``shift_clk_top``. The
slices' scan ports are the exception, as described under the tester waveform
below. The measured insertion is in ``runs/own_checks.rst``. The port budgets themselves are in *Raintree-SBA specification*
(section Timing budgets).

Shift clocks and the tester waveform
------------------------------------

The block shifts in five groups (the top and slices 0 to 3), each on its own
shift clock, so that no two groups switch together. The chip must bring the
five shift clocks from the tester as separate inputs. In shift the tester
places their rising edges 4 ns apart in each 20 ns cycle, and in capture it
aligns them.

.. list-table::
   :header-rows: 1

   * - Input
     - Shift edge
     - Capture edge
   * - ``shift_clk_top``
     - 0 ns
     - aligned
   * - ``shift_clk_s0``
     - 4 ns
     - aligned
   * - ``shift_clk_s1``
     - 8 ns
     - aligned
   * - ``shift_clk_s2``
     - 12 ns
     - aligned
   * - ``shift_clk_s3``
     - 16 ns
     - aligned

Pad and tester skew between any two of these inputs must stay within 0.2 ns
at the block's pins. The block uses the rest of the 1 ns between its 3.0 ns
minimum gap and the 4 ns spacing.

A pattern is applied in four steps:

1. Shift with ``scan_en`` high and the staggered clocks, for as many cycles as
   the longest chain (at most 450).
2. Lower ``scan_en`` in a tester cycle without clock pulses.
3. Pulse all five clocks together once, at least 20 ns after the last group's
   last shift edge.
4. Raise ``scan_en`` in another tester cycle without clock pulses.

Hold ``scan_in_top`` and ``scan_in_slice`` steady from the cycle of step 2 to
the cycle of step 4. The capture mode's constraints take them as constant.

The top group's scan data counts from its clock at its registers, as the
functional ports do. The slices' groups have no register outside the slices,
so their scan data counts from the shift clock's edge at the block's pin:

* ``scan_in_top`` changes within 5 ns after the top's edge.
* ``scan_in_slice`` feeds all four slices, so it changes only after the slice
  3 edge and within 5 ns of it. It then holds until the slice 0 edge of the
  next cycle, 8 ns after the slice 3 edge.
* ``scan_out_top`` and ``scan_out_s0`` to ``scan_out_s3`` are strobed from
  15 ns after their group's edge until that group's next edge.

The edges are not made on chip because sg13g2 delay cells are 2.24 times
slower at the slow corner than at the fast one. A delay chain that gives 4 ns
steps at one corner gives steps that either overlap or wrap past the 20 ns
period at the other, and a faster reference clock would change the 50 MHz
shift clock.

In test mode the block's reset synchronizers are bypassed, so ``core_rst_n``
must be under tester control and held high while the chains shift.

Resets
------

The two resets are independent. While the logic behind a port is in reset,
that port accepts no transfer.

``core_rst_n`` may be asserted at any time. It clears all stripes, segments
and folds in flight, stops a memory test, and keeps the APB registers. After
its release the block is halted. ``host_ready`` stays low and completions are
dropped as stale. To restart:

1. Release ``core_rst_n``.
2. Wait until the drive has no writes outstanding from before the reset.
3. Write ``CMD.RESUME``. The host port opens again.

The first ``CMD.RESUME`` after power-up is part of normal start-up.

``apb_presetn`` resets the APB domain alone (``CTRL``, ``IRQ_MASK`` and the
status mirror). ``irq`` is low while it is asserted, and a command still
crossing to the core domain is dropped. Host and drive traffic go on.

Host and drive rules
--------------------

The host must keep the beats of each member in order (0 to 15) and may have
at most 16 stripes partly sent. A beat that would start a 17th stripe waits
with ``host_ready`` low until a fully received stripe has drained and
completed. That wait ends only through the drive port, so the drive must
accept beats and return completions without waiting for more host traffic.

The drive returns one completion per segment, after the segment has left the
block in full. A completion that arrives earlier, or twice, is dropped and
flagged in ``ERR.BAD_CPL``.

Memory test
-----------

You can start the memory test only when no stripe holds a table entry, that
is once all stripes have completed or been released, or after a core reset.

1. Write ``CMD.MBIST_START``, or raise ``mbist_start`` (sampled on
   ``core_clk``). While a stripe holds an entry, the start is refused and
   ``ERR.MBIST_REFUSED`` is set.
2. Wait for ``mbist_done``, about 5,200 core cycles (43 µs at 120 MHz).
3. Read ``mbist_fail``, or ``MBIST_RESULT`` for the failing SRAMs.
4. Assert and release ``core_rst_n``, then write ``CMD.RESUME``.

The test overwrites every SRAM, and the host port stays closed from the start
of the test until the core reset. ``CTRL.MBIST_INJECT`` makes the test report
the data bank 0 SRAMs as failing, to check the failure path.

Supply
------

VDD and VSS each enter at five TopMetal2 taps on the north edge, which you
connect to the chip's core ring. The block uses TopMetal2 for its supply
buses and straps and Metal1 to TopMetal1 for signals, so the chip routes
nothing over it.

The block's static IR budget is 2% per rail at 1.25 times the larger of the
sustained workload and shift at 50% toggle, counted from the taps. The drop
in the chip's ring up to the taps comes on top and belongs to the chip's
budget. The hand-off includes the block's IR reports for functional operation
and for shift.

Hand-off views
--------------

The Makefile builds these views from a clean checkout. None had been built when
this page was written.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The top's layout, merged with the slice and the SRAM macros
   * - LEF
     - The top's abstract: outline, pins, supply taps and obstructions
   * - Liberty
     - Timing model of the top, at the slow and the fast corner
   * - Netlist
     - Verilog of the top and the slice, with the scan chains stitched
   * - SPEF
     - Parasitics of the top and the slice, at each corner
   * - SDC
     - One file per mode: func, shift, capture and mbist
   * - IR reports
     - Static drop of the top and the slice, in functional operation and in
       shift
   * - Slice abstract
     - LEF and Liberty of ``sba_slice``

Slice abstract
~~~~~~~~~~~~~~

You need the slice abstract only to read the top's netlist with its hierarchy,
where ``u_slice0`` to ``u_slice3`` are instances of ``sba_slice``. The slice
is about 1,170 x 1,310 µm (estimate), with all 210 signal pins on its south
edge. Its signals use Metal1 to Metal5, and its supply pins are TopMetal1
straps, which the top joins to its TopMetal2 straps. The slice's Liberty
times the top's paths to the slice ports. Paths inside the slice are checked
in the slice's sign-off run and in a flat timing run across the hierarchy.
