Raintree-SBA integration notes
==============================

Raintree-SBA is handed to the chip as one hard block, ``sba_top``. It holds
four placements of the hardened slice ``sba_slice`` in a row along its north
side and a spine of logic along its south edge, with 16 SRAMs inside the
slices. Host ingress enters on the west edge, drive egress and completions
leave on the east edge, APB enters on the north edge at the west end, and the
clock, reset, test and memory test pins sit at the west end of the south
edge. Supply enters at ten TopMetal2 taps on the north edge.

Figures marked *(release 1.4)* come from the release 1.4 layouts. Both
levels were built from synthesis to GDS in one build folder, each level's
sign-off ran on them, and the project's own checks ran on the same build
(section Sign-off status). Figures marked *(release 1.0)* come from release
1.0's layouts, one ``make signoff`` in a clean clone at commit 56b5fc1, and
were not measured again. A new layout of either level replaces these
figures, and the hand-off manifest names the layout behind every file.
Figures without a mark are fixed by the specification or the RTL.

Hand-off views
--------------

``make handoff`` copies the views of the finished layouts into
``build/handoff`` and writes ``manifest.tsv`` beside them. The manifest gives
every file's size and SHA-256, the commit of the checkout and whether it had
uncommitted changes, the make target and log of the run that made the file,
whether make would rebuild the file from that checkout, and which level's
sign-off read that exact file. The target lays out nothing. It writes the SDC
files from the final layouts, copies the rest, and ends with the timing check
of section Constraints. When a view is missing it names the target that
makes it and stops without writing a hand-off.

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
     - Made by
   * - ``gds``
     - ``sba_top.gds`` with the four slices, SRAMs and cells merged in, and
       ``sba_slice.gds``
     - ``make finish-top``, ``make finish-slice``
   * - ``lef``
     - ``sba_slice.lef``, the slice abstract
     - ``make abstract-slice``
   * - ``lib``
     - ``sba_slice_slow.lib``, ``_typ`` and ``_fast``, timing models of the
       slice at the three corners
     - ``make views-slice``
   * - ``netlist``
     - ``sba_top.v`` and ``sba_slice.v``, the final gate netlists with the
       scan chains stitched; ``u_slice0`` to ``u_slice3`` in the top are
       instances of ``sba_slice``
     - ``make finish-top``, ``make finish-slice``
   * - ``spef``
     - ``sba_top_slow.spef``, ``_typ`` and ``_fast``, and the same for
       ``sba_slice``, extracted as sign-off extracts
     - ``make spef-top``, ``make views-slice``
   * - ``sdc``
     - One file for each level, mode (func, shift, capture, mbist) and
       corner (slow, typ, fast), 24 in all (section Constraints)
     - ``make handoff-sdc``
   * - ``ir``
     - Static IR reports of both levels in func and shift, the summed table
       and its power basis (``ir_basis.txt``)
     - ``make ir-check``
   * - ``test``
     - Scan chain description, test protocol and the latch test's patterns
       of each level (section Chain description and test protocol)
     - ``make test-views``, ``make latch-test``
   * - ``reports``
     - Signal pins by edge and layer (``pins.txt``), clock arrivals and
       stagger gaps (``clock_check.txt``), and the sign-off report of each
       level
     - ``make handoff``, ``make clock-check``, sign-off

The hand-off holds no abstract or timing model of ``sba_top`` itself. Time
the block flat from its netlists and SPEF files, with the slice's Liberty for
``u_slice0`` to ``u_slice3``.

Constraints
-----------

The files in ``sdc`` are named after the level, the mode and the corner, for
example ``sba_top_func_slow.sdc``. Each one holds plain SDC commands and
sources no other file. ``make handoff`` writes them from the project's
constraints on the final layouts, so they carry the clocks, budgets and
exceptions that sign-off timed, and every exception keeps the comment above
it that gives its reason.

Port delays that count from the block's mean clock arrival (section Clocks
and port timing) name a register with ``-reference_pin``, the one whose
clock arrives nearest the mean of its clock's registers. That register can
differ from corner to corner, so you must read the file of the corner that
you time. Each file also sets the specification's 5% early and late derates
on cells and nets, on-chip-variation analysis and propagated clocks.

To time the block as sign-off did, read these files for each corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Block
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C.lib``
     - ``*_slow_1p08V_125C.lib``
     - ``*_slow.spef``, ``*_slow.sdc``, ``sba_slice_slow.lib``
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C.lib``
     - ``*_typ_1p20V_25C.lib``
     - ``*_typ.spef``, ``*_typ.sdc``, ``sba_slice_typ.lib``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C.lib``
     - ``*_fast_1p32V_m55C.lib``
     - ``*_fast.spef``, ``*_fast.sdc``, ``sba_slice_fast.lib``

The standard-cell files must be revision 0.1.3 of the kit's library, as the
open flow's ihp-sg13g2 platform carries it. The kit's own ``libs.ref`` in
ihp-sg13g2 0.3.0 holds revision 0.1.4, whose delays leave the top's worst
setup slack about 0.24 ns lower (record *Hand-off SDC*), so its figures are
not sign-off's. The SRAM files are the kit's
``RM_IHPSG13_1P_512x64_c2_bm_bist`` and ``RM_IHPSG13_2P_256x32_c2_bm_bist``
views. At the top, the slice's Liberty stands for ``u_slice0`` to
``u_slice3``.

Your timer must also remove clock reconvergence pessimism and time recovery,
removal and clock gating checks. OpenSTA does all three by default. Without
the pessimism removal the top's worst hold slack in func at the slow corner of
release 1.0's layouts falls to -0.090 ns, and without the removal and gating
checks the worst hold slack of the top's capture mode at the fast corner moves
from 0.074 to 0.079 ns (record *Hand-off SDC*).

``make handoff-sdc-check`` starts a fresh OpenSTA session for every level,
mode and corner, reads only these files, and requires sign-off's worst setup
and hold slack within 5 ps. On release 1.0's layouts all 48 slacks agreed
within 0.004 ps (record *Hand-off SDC*), and on release 1.4's within 0.120 ps
(record *Release 1.4*). No other timer was tried.

Outline and pins
----------------

The die is 4,968.96 x 1,763.16 µm and each slice 1,207.20 x 1,357.02 µm. Signal pins use Metal2 to Metal5 only.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position *(release 1.4)*
   * - west
     - ``host_*``
     - 280
     - Metal3 184, Metal5 96
     - y = 105.4 to 314.6 µm
   * - east
     - ``drv_*``, ``cpl_*``
     - 302
     - Metal3 225, Metal5 77
     - y = 22.3 to 297.8 µm
   * - north
     - ``apb_*``, ``irq``
     - 84
     - Metal2 43, Metal4 41
     - x = 4.3 to 55.2 µm
   * - south, west end
     - clocks, resets, ``test_mode``, ``scan_*``, ``shift_clk_*``,
       ``mbist_*``
     - 110
     - Metal2 61, Metal4 49
     - x = 4.3 to 239.5 µm
   * - north
     - ``VDD``, ``VSS``
     - 5 taps each
     - TopMetal2
     - see Supply

``reports/pins.txt`` in the hand-off gives each port's pin count, layers and
span. The block draws its supply buses and straps on TopMetal2 and its
signals on Metal1 to TopMetal1, so you must route nothing over it.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Mean arrival at the top's registers, slow / typical / fast
       *(release 1.4)*
   * - ``core_clk``
     - ``core_clk``
     - 120 MHz
     - 3.816 / 2.384 / 1.583 ns
   * - ``apb_clk``
     - ``apb_pclk``
     - 50 MHz, asynchronous to ``core_clk``
     - 4.135 / 2.566 / 1.725 ns
   * - ``shift_clk_top``
     - ``shift_clk_top``
     - 50 MHz
     - 3.811 / 2.374 / 1.580 ns
   * - ``shift_clk_s0`` to ``shift_clk_s3``
     - same names
     - 50 MHz
     - ports count from the edge at the pin

The mean arrivals are the top's sign-off figures (``clock_arrival_*``). The
five branches of ``core_clk`` are balanced to one insertion.
``make clock-check`` times the clocks flat, with the slices' netlists and
SPEF files in place of their timing models.

.. list-table::
   :header-rows: 1

   * - Figure *(release 1.4)*
     - Slow
     - Fast
   * - Latest arrival at the far slice's SRAMs (``u_slice3``)
     - 3.716 ns
     - 1.770 ns
   * - Spread of the five group means, func
     - 0.178 ns
     - 0.124 ns
   * - Spread of the five group means, shift
     - 0.184 ns
     - 0.122 ns

The specification's limits are 5.1 ns for the far slice's SRAMs at the slow
corner and 0.3 ns for the spread of the group means.

Port delays count from the block's mean clock arrival, not from the clock
pin. You must balance the chip's clock tree so that the chip's registers at
each port see their clock at the block's clock pin plus the mean arrival
above, at every corner. The budgets themselves are in *Raintree-SBA
specification* (section Timing budgets) and in the SDC files.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - Reference
   * - ``host_*``, ``drv_*``, ``cpl_*``, ``mbist_*``, idle ``scan_in_top``,
       ``scan_in_slice`` and ``scan_out_*``
     - func, mbist
     - ``core_clk``
     - mean arrival
   * - ``apb_*``, ``irq``
     - func, mbist
     - ``apb_clk``
     - mean arrival
   * - every functional port, ``scan_in_top``, ``scan_out_top``
     - shift, capture
     - ``shift_clk_top``
     - mean arrival
   * - ``scan_en``, ``core_rst_n``, ``apb_presetn``
     - capture
     - ``shift_clk_top``
     - mean arrival
   * - ``scan_in_slice``
     - shift
     - ``shift_clk_s3``
     - edge at the pin
   * - ``scan_out_s0`` to ``scan_out_s3``
     - shift, capture
     - ``shift_clk_s0`` to ``shift_clk_s3``
     - edge at the pin

Every input is driven by ``sg13g2_buf_4`` and every output sees 20 fF in the
constraints, so your drivers and loads must be no weaker and no heavier. In
scan test ``core_clk`` and ``apb_pclk`` must be held low.

Scan test
---------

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
at the block's pins. The block uses the rest of the 1 ns between the 3.0 ns
minimum gap and the 4 ns spacing. ``make clock-check`` measures the gaps
flat.

.. list-table::
   :header-rows: 1

   * - Gap *(release 1.4)*
     - Slow
     - Fast
   * - ``shift_clk_top`` to ``shift_clk_s0``
     - 3.304 ns
     - 3.733 ns
   * - ``shift_clk_s0`` to ``shift_clk_s1``
     - 3.480 ns
     - 3.773 ns
   * - ``shift_clk_s1`` to ``shift_clk_s2``
     - 3.424 ns
     - 3.762 ns
   * - ``shift_clk_s2`` to ``shift_clk_s3``
     - 3.415 ns
     - 3.807 ns
   * - ``shift_clk_s3`` to ``shift_clk_top``
     - 3.574 ns
     - 3.576 ns

The edges are not made on chip because sg13g2 delay cells are 2.24 times
slower at the slow corner than at the fast one. A delay chain that gives 4 ns
steps at one corner gives steps that either overlap or wrap past the 20 ns
period at the other, and a faster reference clock would change the 50 MHz
shift clock.

Chains
~~~~~~

Chain j of the top runs from ``scan_in_top[j]`` to ``scan_out_top[j]``.
Chain k of every slice takes ``scan_in_slice[k]``, and slice n's copy ends at
``scan_out_sn[k]``, so the four slices shift the same stimulus and return
their own responses.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Chains
     - Scan inputs
     - Scan outputs
     - Flops *(release 1.4)*
     - Longest chain *(release 1.4)*
   * - top
     - ``shift_clk_top``
     - 24
     - ``scan_in_top[23:0]``
     - ``scan_out_top[23:0]``
     - 9,828
     - 410
   * - slice n (0 to 3)
     - ``shift_clk_sn``
     - 10
     - ``scan_in_slice[9:0]``, shared
     - ``scan_out_sn[9:0]``
     - 2,086 each
     - 209

The block has 64 chains and 18,172 scan flops. A pattern therefore shifts for
410 cycles, 8.20 µs at 50 MHz *(release 1.4)*. The write queues' slots are
latches and are not on the chains. Every chain lies inside one
group, so no chain crosses the stagger.

``make scan-sim-top`` simulates the final netlists through one pattern. It
traces the chains in the netlists, stops at the first difference from the
chain description (section Chain description and test protocol), and takes
its tester timing from the protocol. It loads all 64 chains at the staggered
timing, pulses the aligned capture and unloads them, and it read no wrong
bit. ``make scan-sim-slice`` runs the same test on the slice alone, 10 chains
of at most 209 flops, with the same result *(release 1.4)*. Neither runs the
protocol's setup or its capture with several pulses, which ``make
latch-test`` and ``make stuck-at`` run (section Write queue latch test).

Tester waveform and protocol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold ``test_mode`` at 1 for the whole test. A pattern is applied in four
steps:

1. Shift with ``scan_en`` high and the staggered clocks, for as many cycles as
   the longest chain.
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

In test mode the block's reset synchronizers are bypassed, so ``core_rst_n``
and ``apb_presetn`` must be under tester control. Hold them high while the
chains shift. In capture they are timed as data against ``shift_clk_top``.

Chain description and test protocol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off's ``test`` folder holds a scan chain description and a test
protocol for each level (``sba_top_chains.txt``, ``sba_top_protocol.txt``,
``sba_slice_chains.txt`` and ``sba_slice_protocol.txt``). ``make test-views``
writes them from the final netlists into ``build/test_views``, and ``make
handoff`` copies them. Both are plain text. Lines that start with ``#`` are
comments, the first of which names the script that wrote the file, and every
other line starts with a keyword. The top's description lists the slice flops
of its chains as well, so you need no slice file to test the whole block.

The description first gives the level, the scan enable with its shift value
(``scan_en`` 1) and the test mode setting (``test_mode`` 1). A ``chain`` line
follows for each chain:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - index
     - 0 to 23 for the top's own chains and 24 to 63 for slices 0 to 3 in
       turn, or 0 to 9 in the slice's file
   * - scan-in
     - Port bit, such as ``scan_in_slice[3]``
   * - scan-out
     - Port bit, such as ``scan_out_s2[3]``
   * - clock
     - Shift clock port (``shift_clk_top``, ``shift_clk_s0`` to
       ``shift_clk_s3``, or the slice's ``clk``)
   * - group
     - ``top``, ``slice0`` to ``slice3``, or ``clk`` in the slice's file
   * - length
     - Flops on the chain

Each chain's flops then follow in ``flop`` lines, from scan-in to scan-out,
with the chain index, the position (0 next to scan-in), the instance and a 1
where the path into the flop's scan input inverts. At the top a slice flop is
named after its slice instance, as in ``u_slice2/<flop>``. An ``output`` line
closes the chain with its scan-out bit and a 1 where the path from the last
flop to that port inverts. No path on the chains inverts *(release 1.4)*.

The protocol holds the timing given above and the steps of a test, in these
sections:

.. list-table::
   :header-rows: 1

   * - Section
     - Contents
   * - ``timing``
     - Tester cycle, pulse width, when ``scan_en`` and the functional
       inputs change, and when a functional output is strobed
   * - ``clocks``
     - Each shift clock with its group, shift edge and capture edge
   * - ``scan_inputs``
     - Each scan input's change time, the window in which it may change and
       the time until which it must hold
   * - ``scan_outputs``
     - Each scan output's strobe window
   * - ``ports``
     - Every port with its direction, role and width
   * - ``parameters``
     - ``shift_cycles``, the longest chain, and ``capture_pulses``
   * - ``setup``
     - Test mode, reset, the SRAM fill and a second reset, run once
   * - ``shift``
     - One load, which also unloads the capture before it
   * - ``capture_single``
     - ``scan_en`` low, one aligned pulse, ``scan_en`` high
   * - ``capture_multiple``
     - The same with ``capture_pulses`` aligned pulses one cycle apart

A step gives its number of cycles, the pulses in each (none, staggered or
aligned), the inputs that it drives and the outputs that it strobes. An
input that a step does not name keeps its value. Functional outputs are
strobed only where the setup waits for ``mbist_done``.

The setup fills every SRAM word with 0 so that a capture reads known data.
The slice alone writes 0 to all 512 addresses through its memory test port.
The top runs the memory test, whose last element reads 0 from every word,
and waits for ``mbist_done``. After the second reset every flop and latch
that has a reset is in reset and every SRAM word is 0. The top's 6,153 scan
flops without a reset *(release 1.4)* are unknown until the first shift
loads them.

The capture with several pulses is meant for the write queues' latches,
which are not on the chains. ``scan_en`` is low from the cycle before the first pulse to the cycle after
the last, and the functional inputs may change after each pulse for the next
one. The latch test uses four pulses, the file's ``capture_pulses``.

Write queue latch test
~~~~~~~~~~~~~~~~~~~~~~

The write queues' 2,336 slot latches in each slice are not on the chains, and
the memory test does not reach them. Test them with the 64 patterns of
``sba_slice_latch_patterns.txt`` or ``sba_top_latch_patterns.txt`` in the
hand-off's ``test`` folder, written by ``make latch-test``. Each pattern is a
load, a capture with four aligned pulses and an unload, after the protocol's
setup:

* a ``load`` line gives the bits of one scan input for every shift cycle of the
  load, first cycle first;
* a ``pulse`` line gives the functional inputs that change for that pulse;
* an ``unload`` line gives one scan output's expected bits from the cycle in
  which ``scan_en`` rises, with X where the bit is unknown.

A pattern leaves a write in slot s of both queues, moves it into a data bank
and reads it back into the bank's word register (specification, section
Latch test). On the slice, the 64 patterns detect every stuck-at fault of the
slot latches, their gates and the held command, 4,946 of 4,946, and on the
top they unload every predicted bit in all four slices *(release 1.4, make
latch-test)*. Your ATPG does not need to target these faults.

Stuck-at coverage
~~~~~~~~~~~~~~~~~

``make stuck-at`` fault-simulates a random sample of 2,000 stuck-at faults of
each level's final netlist under 64 random patterns and the latch test
(specification, section Stuck-at coverage). A fault counts only where an
unloaded scan-out bit differs and both are known *(release 1.4, make
stuck-at)*:

.. list-table::
   :header-rows: 1

   * - Level
     - Detected of 2,000
     - 95% interval
   * - Slice
     - 1,732 (86.6%)
     - 85.0 to 88.0%
   * - Top with four slices
     - 1,560 (78.0%)
     - 76.1 to 79.8%

Aim your ATPG at these faults, in this order:

* faults that one capture can test but the random patterns missed, most of
  those left (about 9% of the slice and 14% of the top in the sample);
* the logic between the last flops and the functional outputs, which you
  reach by strobing the outputs after the capture pulse;
* the resets, with a capture in which ``core_rst_n`` and ``apb_presetn``
  (``rst_n`` at the slice) pulse low;
* logic that feeds only the slot latches and the SRAMs, with sequential
  patterns that write and read back, as the latch test does.

The top's own cells were simulated under 16 random patterns without the SRAM
fill, and only the top's chains observed them. Their 61.4% is therefore
likely to be below what the full pattern set reaches.

Resets
------

The two resets are independent. While the logic behind a port is in reset,
that port accepts no transfer.

``core_rst_n`` may be asserted at any time, without a clock. Each of the five
groups releases it through its own synchronizer, on the second or third
``core_clk`` edge after the release reaches it, so the groups can leave reset
up to two cycles apart (*Raintree-SBA specification*, section Resets). It clears
all stripes, segments and folds in flight, stops a memory test, and keeps the
APB registers. After its release the block is halted, so ``host_ready``
stays low and completions are dropped as stale. To restart:

1. Release ``core_rst_n``.
2. Wait until the drive has no writes outstanding from before the reset.
3. Write ``CMD.RESUME``. The command reaches the core domain in about 10 APB
   cycles, while ``STATUS.CMD_BUSY`` reads 1, and the host port opens again.

The first ``CMD.RESUME`` after power-up is part of normal start-up.

``apb_presetn`` resets the APB domain alone (``CTRL``, ``IRQ_MASK`` and the
status mirror), and the domain leaves reset on the second ``apb_pclk`` edge
after it rises. ``irq`` is low while it is asserted. A ``CMD`` or ``ERR``
write that has completed is applied, unless ``apb_presetn`` asserts within one
``core_clk`` cycle after the write's last ``apb_pclk`` edge; then it may be
dropped. Host and drive traffic go on.

Host and drive rules
--------------------

The host must keep the beats of each member in order (0 to 15) and may have
at most 16 stripes partly sent. A beat that would start a 17th stripe waits
with ``host_ready`` low until a fully received stripe has drained and
completed. That wait ends only through the drive port, so the drive must
accept beats and return completions without waiting for more host traffic.

``host_ready`` can also fall while all 17 entries of the slices' in-flight
parity table are live, which can happen after a burst of parity drain reads.
That wait ends as the waiting folds commit, without any further traffic.
When no other stripe drains, the first drive beat of a stripe leaves at most
23 + min(16, N) ``core_clk`` cycles after its last host beat, where N is the
number of host beats taken in the 125 cycles before that beat.
*Raintree-SBA interface* gives the exact conditions (section Drive egress and
completions).

The drive returns one completion per segment, after the segment has left the
block in full. A completion that arrives earlier, or twice, is dropped and
flagged in ``ERR.BAD_CPL``. *Raintree-SBA interface* gives every rule at the
ports and registers.

Memory test
-----------

You can start the memory test only when no stripe holds a table entry, that
is once all stripes have completed or been released, or after a core reset.

1. Write ``CMD.MBIST_START``, or raise ``mbist_start`` (sampled on
   ``core_clk``). While a stripe holds an entry, the start is refused and
   ``ERR.MBIST_REFUSED`` is set.
2. Wait for ``mbist_done``, which rises when *Raintree-SBA interface*
   (section Memory test) says, about 42.8 µs after the start at 120 MHz.
3. Read ``mbist_fail``, or ``MBIST_RESULT`` for the failing SRAMs.
4. Assert and release ``core_rst_n``, then write ``CMD.RESUME``.

The test overwrites every SRAM, and the host port stays closed from the
start of the test until the core reset. ``CTRL.MBIST_INJECT`` makes the test
report the data bank 0 SRAMs as failing (``MBIST_RESULT`` = 0x1111), to
check the failure path.

The cycle count was measured by the bench's MBIST run on the RTL and by
``make mbist-gates`` on the final netlists *(release 1.4)*. On those
netlists March C- passes on all 16 SRAMs, and under injection it fails the
four data bank 0 SRAMs alone.

Supply
------

VDD and VSS each enter at five taps on the north edge, which you connect to
the chip's core ring. Each tap is a TopMetal2 rectangle of 40.0 x 5.38 µm
whose centre lies 2.69 µm inside the north edge.

.. list-table::
   :header-rows: 1

   * - Net
     - Tap centres, x from the west edge *(release 1.4)*
   * - ``VDD``
     - 507.44, 1,494.64, 2,454.64, 3,501.84, 4,489.04 µm
   * - ``VSS``
     - 597.44, 1,584.64, 2,631.84, 3,591.84, 4,579.04 µm

The block's static IR budget is 2% per rail at 1.25 times the larger of the
sustained workload and shift at 50% toggle, counted from the taps. The IR
analysis held all five taps of a net at the ideal supply voltage, so the ring
must feed every tap and keep the taps of one net at one voltage. The drop in
the ring up to the taps comes on top of the block's and belongs to the chip's
budget.

.. list-table::
   :header-rows: 1

   * - Case *(release 1.4)*
     - Power
     - Current per net at 1.2 V
   * - Sustained workload (sign-off power of the workload run)
     - 167.3 mW
     - 139 mA
   * - Shift at 50% toggle (IR analysis)
     - 260.0 mW
     - 217 mA
   * - Functional at 10% activity per cycle (IR analysis)
     - 375.0 mW
     - 313 mA
   * - IR basis: 1.25 x the larger of workload and shift
     - 325.0 mW
     - 271 mA

``make ir-check`` scales each mode's analysis to the basis and adds the
drops of the two levels. On the release 1.4 layouts the worst is 1.39%
(shift VSS, 15.62 mV at the top and 1.10 mV in the slice) against 2.0%, and
func reads 0.80%. Sign-off's own static IR analysis, at the power of its
workload run, passed at both levels: 6.61 mV (0.55%) at the top and 0.71 mV
(0.06%) in the slice *(release 1.4)*. Release 1.1's worst was 1.78% at a
shift power of 279.0 mW, with the write queues' slots in scan flops. The
clock group muxes are placed from x = 66 µm, under the first slice's straps.
With them at x = 8 µm on earlier layouts, the balancing buffers beside them
drew the top's func VSS drop to 2.25%. How the current divides among the
taps was not analysed.

Sign-off status
---------------

Release 1.4 is signed off at both levels, and nothing is pending. Its
layouts come from ``make signoff`` in a clean clone of commit fd081a2, and
the release runs below ran on them at commit cc49714 (record *Release 1.4*).
Its slice is release 1.3's and release 1.2's. Releases 1.3 and 1.2 were
signed off, release 1.1 (commit a527c42) was not, and release 1.0 was
signed off, with both release runs passing at commit 75062f8 (committed as
1ca8f78).

.. list-table::
   :header-rows: 1

   * - Run *(release 1.4)*
     - Verdict
     - Figures
   * - ``signoff run signoff/sba_slice.toml --release``
     - PASS, 30 checks passed
     - Setup +0.521 ns, hold +0.101 ns. Mutants 30 of 30 and 19 of 20 in
       control logic with the slice's own bench, 28 and 18 with the top's
       bench alone.
   * - ``signoff run signoff/sba_top.toml --release``
     - PASS, 31 checks passed
     - Setup +0.421 ns, hold +0.043 ns. Mutants 28 of 30 and 20 of 20 in
       control logic.

The project's own checks ran on the same layouts.

.. list-table::
   :header-rows: 1

   * - Check *(release 1.4)*
     - Result
   * - ``make scan-sim-slice``
     - 10 chains, 2,086 flops, longest chain 209, no wrong bit
   * - ``make scan-sim-top``
     - 64 chains at the staggered timing, 18,172 flops, longest chain 410,
       no wrong bit
   * - ``make latch-test``
     - 4,946 of 4,946 faults of the slot latches detected on the slice;
       every predicted bit unloaded through the top, fault-free
   * - ``make stuck-at``
     - 1,732 of 2,000 sampled faults detected in the slice, 1,560 of 2,000
       in the top with four slices
   * - ``make xcheck``
     - 13 control outputs known in all 495 cycles from reset
   * - ``make mbist-gates``
     - March C- passes on all 16 SRAMs and fails the four data bank 0 SRAMs
       under injection
   * - ``make flat-timing``
     - worst setup +0.420 ns and hold +0.042 ns over 4 modes and 2 corners
   * - ``make clock-check``
     - insertion, group skew, group means and stagger gaps within the
       specification's limits at both corners
   * - ``make area-check``
     - hold cells 4.61% of the top's cell area, 2.44% of the block's and
       1.00% of the slice's, slice utilization 52.9%, channels between
       slices 20.00 µm, longest top chain 410
   * - ``make group-paths``
     - 764 endpoints reached from another group, 760 scan flop data pins and
       4 clock gate enables, all under ``scan_en``; 34 scan input ports reach
       only scan flop scan inputs
   * - ``make rate-check``
     - all 63 orders within the storage bound at 80.00 cycles per stripe
   * - ``make ir-check``
     - worst 1.39% against 2.0% at 325.0 mW (shift VSS)
   * - ``make full-decks``
     - the kit's extra DRC rules and the antenna deck without diode credit
       find no marker: slice 575 s and 290 s, top 1,749 s and 1,162 s

Timing in every mode at the slow, typical and fast corners, DRC of the main
rules, LVS, antennas and IR pass at both levels in these runs.
