Project checks beyond sign-off
==============================

The sign-off command leaves some of the block's targets unmeasured: the scan
shift through every chain at the staggered timing, control outputs in four
states after reset, the memory test on the netlists, timing across the
hierarchy, the clock tree's insertion, skew and stagger, the hold cell share,
utilization, channels, chain length, and IR drop at 1.25 times the larger of
the workload and shift. The project's own scripts in ``scripts/own`` cover
these. Each runs from one make target, prints its progress, and ends on a line
``PASS: ...`` or ``FAIL: reason`` with its figure. *Tools* (section Steps)
names the tool that runs each step.

Running the checks
------------------

You run every check with ``make own-checks``, or one at a time:

.. list-table::
   :header-rows: 1

   * - Target
     - What it measures
     - Limit
   * - ``scan-sim-slice``
     - Scan shift and capture through the slice's chains, as the chain
       description gives them, at the test protocol's timing
     - every strobe as the chain predicts
   * - ``scan-sim-top``
     - The same through the top's 24 chains and the slices' 40, with the
       five shift clocks 4 ns apart
     - every strobe as the chain predicts
   * - ``latch-test``
     - The write queue latch test at the pins: every stuck-at fault of the
       slot latches, their gates and the held command on the slice, and the
       same patterns through the top, fault-free (``runs/scan_test.rst``)
     - every fault detected; every predicted bit unloaded
   * - ``stuck-at``
     - The classifier on faults of known cause, then a sample of 2,000
       stuck-at faults at each level under random patterns and the latch
       test, with the undetected ones sorted by cause
     - no bar; the figure and its 95% interval
   * - ``xcheck``
     - Control outputs of the RTL in four states from reset
     - none unknown
   * - ``mbist-gates``
     - March C- over all 16 SRAMs on the netlists, clean and with
       ``CTRL.MBIST_INJECT``
     - clean passes, injection fails exactly the data bank 0 SRAMs
   * - ``flat-timing``
     - Setup and hold of the whole block, every mode, both corners
     - no negative slack
   * - ``clock-check``
     - Insertion to the far slice's SRAMs, group skew, group means, shift
       stagger gaps
     - 5.1 ns, 0.7 ns (0.5 ns in shift), 0.3 ns, 3.0 ns
   * - ``area-check``
     - Hold cell share, slice utilization, channels, chain length
     - under 10%, at most 53%, at most 25 um, at most 450
   * - ``ir-check``
     - Static drop per rail, top and slice added, in func and shift
     - 2% of 1.2 V
   * - ``group-paths``
     - Paths between shift groups and from the scan inputs, on the final
       netlists
     - only scan flop D pins and clock gate enables under ``scan_en``
       between groups, only scan inputs from the scan input ports
   * - ``inflight-proof``
     - The slice's in-flight table against the top's copy, by k-induction on
       the RTL from the ingress to the parity engine, with the two resets
       released up to two cycles apart
     - the slice's table follows the copy three cycles later and never
       overflows, and the slice takes every command the top offers
   * - ``own-bad-inputs``, ``group-paths-bad``, ``inflight-proof-bad``
     - Each check on an input made to fail it
     - every check fails for the fault put in

The limits are the specification's (*Raintree-SBA specification*, sections
Floorplan, Slice outline, Clock tree, Timing budgets, Shift stagger, Scan and
Static IR drop).

By default the checks read the final stage of both levels:
``build/sba_slice/final`` and ``build/sba_top/final`` for the layouts, the
hand-off netlists and the extracted parasitics. A check whose input is
missing fails and names the file. ``OWN_STAGE=place`` or ``OWN_STAGE=cts``
reads the placed or clock-tree layouts instead, and writes each level's
netlist and placement-estimated parasitics into ``build/own_checks/views``.
``OWN_SLICE_STAGE`` and ``OWN_TOP_STAGE`` set the two levels apart, so you can
check the final slice under the placed top. Reports stay in
``build/own_checks``, in a folder named after the stages.

How each check works
--------------------

**Scan shift.** The chains are traced in the netlist from each scan input,
through buffers and inverters, to its scan output, and every scan flop must
lie on one chain. The testbench follows the protocol in *Raintree-SBA
interface* (section Scan protocol): shifts with ``scan_en`` high and rising
edges at 0, 4, 8, 12 and 16 ns of each 20 ns cycle, ``scan_en`` low in a
cycle without pulses, one aligned capture pulse 24 ns after slice 3's last
shift edge, ``scan_en`` high in another cycle without pulses, then the
unload. ``scan_in_top`` changes 2 ns after the top's edge and
``scan_in_slice`` 2 ns after slice 3's, and each group's outputs are strobed
15.5 ns after its edge, as the integration notes ask. A model of each chain
predicts every strobe. Before the capture each flop's D and Q are sampled,
and after it each flop must hold D, or its old Q behind a closed clock gate.
The unload then checks every captured bit at the scan outputs. The cell
models are written from the kit's Liberty at run time, because the kit's UDP
models update Q in the same step as a later clock leaf, and lose bits behind
a clock tree in zero-delay simulation. The simulation has no delays, so hold
between the shift groups is left to flat timing and the stagger gaps of
``clock-check``.

**Reset check.** The RTL runs with host, drive, completion and APB data
inputs and the scan inputs unknown while their valid or select is low. Both
resets are asserted with the clocks running, the APB reset is released, then
the core reset, and ``CMD.RESUME`` is written. From two cycles into the reset
on, 13 control outputs are checked at every core clock.

**Memory test.** The bench starts March C- from ``mbist_start``, waits for
``mbist_done``, checks that the test took 4,900 to 5,500 cycles, and reads
``MBIST_RESULT``. After a core reset it sets ``CTRL.MBIST_INJECT`` and runs
again, expecting ``mbist_fail`` high and ``MBIST_RESULT`` 0x1111. Each level's
final netlist is taken where it exists, and its synthesized netlist until
then. The SRAMs run on the kit's behavioural models.

**Flat timing.** Both netlists are linked with the slices kept as instances,
the top's parasitics are read, and the slice's for each of ``u_slice0`` to
``u_slice3``. Each mode's top-level constraints are read in turn, with the
clocks propagated once both levels have a tree. The Liberty is the one that
sign-off reads, the flow platform's copy where it has one. The check fails
when more than 500 drivers have no parasitics, since the SPEF files then
belong to another layout. Reports per mode and corner are kept with the worst
paths.

**Clock check.** In the flat session, each register's clock arrival is read at
both corners. Groups are the top and each slice. In func the skew counts
flops and SRAM clock pins, and the means count flops, because the SRAM clocks
are tapped early on purpose. In shift the skew counts the scan flops of each
group, and the gap runs from one group's latest arrival to the next group's
earliest, slice 3 to the top's edge of the next cycle included. Skew is the
spread of the arrivals at one corner, and the span with the 5% derate on
both sides is printed beside it; the gaps take the derated arrivals. The check
fails at once when either level has no clock tree.

**Area check.** Hold cells are the repair's cells named ``hold`` and every
delay cell, since delay cells serve only hold. The share is taken of the
standard-cell area without fill and decap, for each level and for the block
(top and four slices). One database serves every mode, so the share holds for
every mode. Utilization counts cells and macros over the slice's core.
Channels are the gaps between the slices' outlines, and chains are traced in
each level's database.

**IR drop.** The power grid is analyzed at the typical corner, the slice fed
over its TopMetal1 supply pins and the top at its five north taps per net.
Power counts the extracted wires of a routed level and the estimated wires of
a placed one. Each slice instance at the top draws the slice's own power in
that mode. Shift
runs at 50% toggle per shift cycle. The functional activity is 0.1 per core
cycle, which stands in for the workload until sign-off's power check has
measured it (``power_mw`` of the top). The basis is 1.25 times the larger of
the workload's power and the shift power. Because a resistive grid's drop
follows its current, each mode's drops are scaled by the basis over that
mode's computed power, and the two levels' worst drops are added. The voltage
files and summaries of both modes are kept in the check's folder.

Results on the placed top
-------------------------

These were the checks' first runs. The runs on the final layouts of both
levels, and what they changed, are in the record *Project checks on the
final layouts*.

The slice had reached its final stage, with extracted parasitics, and the top
its placement, laid out on an earlier slice abstract. The figures come from
``make own-checks OWN_TOP_STAGE=place`` except where a row names another run.

.. list-table::
   :header-rows: 1

   * - Check
     - Inputs
     - Result
     - Figures
   * - ``scan-sim-slice``
     - final slice
     - PASS
     - 8 chains (7 of 382 flops, 1 of 380), 3,054 flops, 0 wrong strobes,
       192 flops captured unknown (the SRAM output flops)
   * - ``scan-sim-top``
     - final slice, placed top
     - PASS
     - 56 chains, longest 391, 21,583 flops, 873 bits checked after the
       load and 22,512 after the capture, 0 wrong
   * - ``scan-sim-top`` (default stage)
     - final top
     - FAIL
     - no final top netlist
   * - ``xcheck``
     - RTL
     - PASS
     - 495 cycles, 0 unknown values, ``host_ready`` high after the resume
   * - ``mbist-gates``
     - synthesized top, final slice
     - PASS
     - 5,131 cycles per test, ``MBIST_RESULT`` 0x0 clean and 0x1111 with
       injection
   * - ``flat-timing``
     - final slice, placed top, ideal clocks
     - FAIL
     - shift slow setup -0.159 ns, all else met, hold worst 0.016 ns (fast)
   * - ``flat-timing`` (``OWN_STAGE=place``)
     - placed slice and top, ideal clocks
     - FAIL
     - shift slow setup -0.131 ns, hold -0.569 ns (slow) and -0.229 ns
       (fast) at the SRAM inputs
   * - ``clock-check``
     - final slice, placed top
     - FAIL
     - the top has no clock tree
   * - ``area-check``
     - final slice, placed top
     - FAIL
     - slice utilization 53.2%, hold cells 1.82% of the slice and 1.14% of
       the block, channels 20.00 um, chains 382 (slice) and 391 (top)
   * - ``ir-check``
     - final slice, placed top, estimated activity
     - FAIL
     - worst 44.05% (func VSS) at a basis of 342.5 mW, slice alone 0.51%
   * - ``own-bad-inputs``
     - as below
     - PASS
     - every check failed on its bad input

Flat timing, final slice under the placed top, with ideal clocks and the top's
wires estimated (``make flat-timing OWN_TOP_STAGE=place``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Setup fast (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - func
     - 0.985
     - 3.240
     - 0.148
     - 0.016
   * - shift
     - -0.159
     - 1.507
     - 0.148
     - 0.016
   * - capture
     - 2.655
     - 9.390
     - 0.148
     - 0.016
   * - mbist
     - 0.985
     - 3.240
     - 0.148
     - 0.016

IR drop, final slice under the placed top, at the estimated functional activity
(``make ir-check OWN_TOP_STAGE=place``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Net
     - Scale
     - Top (mV)
     - Slice (mV)
     - Sum
   * - func
     - VDD
     - 1.25
     - 375.0
     - 4.9
     - 31.7%
   * - func
     - VSS
     - 1.25
     - 522.5
     - 6.1
     - 44.0%
   * - shift
     - VDD
     - 1.71
     - 229.5
     - 3.0
     - 19.4%
   * - shift
     - VSS
     - 1.71
     - 316.8
     - 3.6
     - 26.7%

Findings
--------

The final slice's utilization is 53.2%, over the 53% target. The flow's own
report on ``6_final`` gives the same figure (cells 344,344 um2, macros
492,738 um2, core 1,572,394 um2). The outline was sized for 340,775 um2 of
cells after the tree and repair (``reports/outline.txt``), and the final slice
holds 3,569 um2 more. The slice flow must bring it back under the target.

Shift setup misses by 0.159 ns from ``scan_in_slice[0]`` to the first flop of
slice 0's chain 0. The tester changes the broadcast input up to 5 ns after
slice 3's edge, which leaves 3 ns to slice 0's next edge, and the spine wire
from the corner pin uses 2.57 ns of it. Clocks are ideal here. Once the trees
exist, the input delay follows slice 3's mean arrival and the capture follows
slice 0's, so the figure moves only by the difference of the two means.

The top's drop is led by the six clock muxes at the south-west corner
(``u_clock_reset.u_apb_mux.u_cell`` at x = 11 um: 300 mV on VDD and 418 mV on
VSS before scaling). Before the tree each mux drives its whole group's clock
net, and the muxes sit in the west margin, which carries no straps, so their
current runs about 100 um along Metal1 rails to the first strap. The figure
will change with the tree's root buffers, but root buffers in that margin
would meet the same rails. The slice alone drops 3.88 mV (VDD) and 4.86 mV
(VSS) at 54.8 mW on its extracted wires, 0.41% of 1.2 V, within its 0.7%
share. Both figures rest on the estimated activity.

Bad inputs
----------

``make own-bad-inputs`` runs each check on an input made to fail it, most of them
from ``tests/cases/own``,
and passes only when each check fails with the fault in its verdict.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Verdict
   * - Scan shift
     - ``scan_enable_cut.sed`` ties the scan enable of
       ``u_parity_engine.table_overflow`` low in a copy of the slice netlist
     - FAIL: 19 strobes differ on ``scan_out[5]`` (final slice), 194 on the
       placed slice
   * - Reset check
     - ``xcheck_ready_unreset.sed`` drops ``host_ready`` from the reset in a
       copy of the RTL
     - FAIL: 20 unknown values on control outputs after reset
   * - Memory test
     - ``mbist_stuck_bit.sed`` holds bit 5 of every single-port SRAM word at 0
       in a copy of the kit's model
     - FAIL: ``mbist_fail`` high and ``MBIST_RESULT`` 0x3333 in the clean run
   * - Flat timing
     - ``flat_tight/sba_top_func.sdc`` adds 5 ns of setup uncertainty on
       ``core_clk``
     - FAIL: func slow setup -3.765 ns, fast -1.510 ns
   * - Area
     - ``area_wide_channel.awk`` moves ``u_slice1`` 10 um east in a copy of
       the top's DEF
     - FAIL: channel ``u_slice0`` to ``u_slice1`` 30.00 um
   * - IR drop
     - ``ir_heavy_workload.json`` gives a workload of 2 W
     - FAIL: 321.52% at a basis of 2,500 mW
   * - Clock check
     - the placed layouts, which have no tree
     - FAIL: the place stage has no clock tree

The clock check's limits were exercised once on the final slice under the
placed top with the tree test taken out of a scratch copy of the script. It
reported the far slice's SRAMs at 7.431 ns and failed 22 limits, because the
top's untreed nets dominate. Those figures describe no real tree.

Two faults of the checks themselves were found while they were developed:

.. list-table::
   :header-rows: 1

   * - Fault
     - Before
     - After
   * - Slices 1 to 3 were strobed 3.5 to 11.5 ns into the next cycle, which
       before the capture cycle fell after the capture pulse
     - 12 wrong strobes on ``scan_out_s1`` to ``s3``
     - strobe moved ahead of the pulse, 0 wrong
   * - The clock's rising edge was read in seconds and subtracted from
       arrivals in nanoseconds, so the edge counted twice
     - gap slice 0 to slice 1 8.530 ns
     - 4.530 ns

Not checked yet
---------------

* Everything at the top's final stage: there is no final top netlist, layout
  or parasitics, so the default ``scan-sim-top``, ``flat-timing``,
  ``clock-check``, ``area-check`` and ``ir-check`` fail on the missing files.
* Insertion, skew, group means and stagger gaps: the top has no clock tree.
* The workload's power: sign-off's power check has not run, so the IR figures
  rest on an activity of 0.1 and ``ir-check`` fails until ``power_mw`` exists.
* Hold between shift groups in simulation: the scan simulation has no delays.
* The memory test on the final top netlist, which does not exist yet.
