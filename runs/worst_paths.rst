Worst paths of the release layouts
==================================

This record reads the three worst setup and the three worst hold paths that
sign-off reported in each of the four modes, at the slow and the fast
corner, and says what limits each group of them and what you would try
next. The tables at its end hold the paths of the release 1.2 layouts, which
the next section reads. The sections after it read release 1.1's, where the
groups that both releases share are described. Every path meets its check.

Release 1.2
-----------

The release 1.2 layouts are the slice DEF whose SHA-256 begins with
``5fa30e7884f552f7`` and the top DEF whose SHA-256 begins with
``799c0b8e418b00ce``, with the write queues' slots in latches, in the dies
frozen with release 1.0 (record *Release 1.2*). The reports are those of the
slice's sign-off and the top's release run on them, both ``SIGNOFF PASS``.

.. code-block:: text

   make worst-paths (clean clone, build folder of release 1.2)
   worst-paths: sba_slice func slow_1p08V_125C setup: 14 paths, worst +0.5213 ns
   worst-paths: sba_top mbist fast_1p32V_m40C hold: 15 paths, worst +0.0924 ns
   PASS: 96 paths from 2 levels written to runs/worst_paths.inc

What moved against release 1.1:

* ``slice-func-slow-s1`` to ``s3`` (+0.521 to +0.710 ns) run from the
  in-flight table's fold count of entry 11, at (1056, 556) in the logic
  column, to the port B write register near the parity banks, at x = 485,
  about 2,000 um and 20 stages. The write queue paths of release 1.1 left the
  top three, since the slots are latches. The narrower logic column puts the
  table farther from the register. At +0.5 ns nothing needs doing. You would
  place the port B write register nearer the table first.
* ``slice-func-slow-h2`` and ``h3`` (+0.360 and +0.363 ns) end at slot latches'
  D pins and are held against the latch's closing edge, with one delay cell
  each. At the fast corner the slice's worst hold is still the port B write
  register into its parity bank (+0.101 ns).
* ``slice-func-fast-s1`` (+2.880 ns, gating setup) is a slot gate's enable
  from ``write_slot``, which has half a cycle to the falling edge. Paths into
  the latches that borrow time carry a time borrowing block, which the table
  reads (``max time borrow``, ``actual time borrow``). None borrowed.
* ``top-func-slow-s1`` (+0.145 ns) is the group of release 1.1's top setup
  paths, ``u_drive_egress.completion_member[2]`` to the stripe table, 0.044 ns
  nearer its check than in release 1.1. The spine net that missed by
  0.034 ns on the first layout in the frozen die is no longer among the three
  (record *Write queue latches*).
* ``top-capture-fast-h1`` (+0.079 ns, removal) is ``apb_presetn`` into the
  APB reset synchronizer, and the other fast hold paths are the egress
  buffer's, as in release 1.1.

Release 1.1
-----------

This section reads the release 1.1 layouts: the slice DEF whose SHA-256
begins with ``99144b79b65203d1`` and the top DEF whose SHA-256 begins with
``3fc094430d0ebe7b``, with 16-entry write queues in flops, 10 slice chains,
the slice's ``rst_n`` bounded at 5.4 ns in layout and split VDD tap jumpers.
The reports are those of the sign-off runs of both levels on them. The
slice's run ends ``SIGNOFF OPEN`` with the die-area goal as its only open
item. The top's run ends ``FAIL`` on its mutant, IR and levels checks, while
its slack, clock and electrical checks pass.

The run read these reports and DEFs from a build folder outside the checkout
it ran in, which it named through the three variables below. The command is
shown with their defaults, which are the folders of a checkout that built
and signed off the layouts itself. You can repeat it in a checkout whose
build folder holds the release 1.1 layouts and their sign-off runs, or set
the variables to another build folder.

.. code-block:: text

   make worst-paths WORST_PATHS_SIGNOFF=build/signoff \
       WORST_PATHS_SLICE_DEF=build/sba_slice/final/sba_slice.def \
       WORST_PATHS_TOP_DEF=build/sba_top/final/sba_top.def
   worst-paths: sba_slice func slow_1p08V_125C setup: 14 paths, worst +0.9762 ns
   worst-paths: sba_top func slow_1p08V_125C setup: 20 paths, worst +0.1886 ns
   worst-paths: sba_top capture fast_1p32V_m40C hold: 30 paths, worst +0.0381 ns
   PASS: 96 paths from 2 levels written to runs/worst_paths.inc

``make worst-paths`` writes the tables at the end of this record from each
level's sign-off folder and the DEF that sign-off read. It stops with a FAIL
line and writes nothing when a report or a layout is missing, when a report
holds fewer than three paths, when a line of a path or of a latch's time
borrowing block can't be read (seen on a copy with ``max time borrow``
misspelt), or does not
add up with the line before it, when a DEF's SHA-256 differs from the one in
sign-off's ``report.json``, or when a report's worst slack differs from the
figure that ``report.json`` records for its mode and corner. ``make
worst-paths-bad`` runs it on six changed copies of these inputs and passes
only when each fails for its own reason. The last two bad inputs are new in
this release, because release 1.0's four did not reach the two checks against
``report.json``:

.. code-block:: text

   FAIL: .../sba_top/timing/func/slow_1p08V_125C/setup.rpt, path 17, path to u_slice3: the report ends before its data arrival time
   FAIL: missing report .../sba_slice/timing/shift/fast_1p32V_m40C/hold.rpt
   FAIL: .../sba_slice/timing/shift/slow_1p08V_125C/setup.rpt holds 2 paths, 3 needed
   FAIL: .../sba_top/timing/capture/fast_1p32V_m40C/hold.rpt, path 1, path to u_clock_reset.u_apb_reset.first_stage$_DFF_PN0_: cannot read line 73: -0.0715    1.7404   library removal margin
   FAIL: .../sba_top/timing/capture/fast_1p32V_m40C/hold.rpt: worst slack 0.0381 differs from hold_slack_capture_fast_1p32V_m40C_ns = 9.9
   FAIL: build/worst_paths/bad/sba_top.def is not the layout that sign-off read (SHA-256 9059c2a8971a34eb, expected 3fc094430d0ebe7b)
   PASS: the table failed on all six bad inputs

The text names each path by its place in the tables, such as
``top-func-slow-s1`` (the top, func mode, slow corner, first setup path).
When the tables name other layouts, you check each group below against the
paths that now hold its places, and give a path that fits no group a group of
its own. In every table the mbist paths are the func paths, place for place,
because the two modes differ only in ``bist_en``, which none of these paths
passes through.

Some figures below were read beyond the three paths of a report, or on
release 1.0's layouts for comparison. They come from a timing session in
OpenROAD on sign-off's own database and parasitics of the level and the
slice's timing views of the same release, with the mode's constraints of
this release, which are those of release 1.0 for the top. That session gives +0.0381 ns for ``top-capture-fast-h1`` and +0.1886 ns
for ``top-func-slow-s1``, as sign-off does. Such figures are marked
*(session)*.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
     - Worst slack (ns)
     - Release 1.0
   * - Data bank read capture
     - ``s1`` to ``s3`` of func and mbist at the slow corner
     - +0.976 setup
     - +1.026
   * - Scan hops in the write queues
     - ``h1`` to ``h3`` at the slow corner, every mode
     - +0.345 hold
     - not in the table
   * - Port B write data into the high parity bank
     - ``h1``, ``h2`` at the fast corner, every mode
     - +0.094 hold
     - +0.094 (BIST data into data bank 0)
   * - Scan hop in the parity engine
     - ``h3`` at the fast corner, every mode
     - +0.113 hold
     - not in the table
   * - Ports against their budgets
     - every other setup path
     - +2.365 setup (shift, slow)
     - +2.502

**Data bank read capture.** The worst setup path runs from data bank 0's
``A_DOUT`` to the read path's capture flops, as in release 1.0. The macro's
clock-to-output (6.801 ns) is the whole data path. The macro's clock pin is
now reached only 0.028 ns after the capture flop's (1.903 against 1.875 ns),
yet the slack fell by 0.050 ns, because the two branches now part after the
tree's second level, so the timer gives back less pessimism:

.. code-block:: text

                  0.1230    0.0026    1.9025 ^ u_data_bank0.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
   1    7.4442    0.0735    6.8005    8.7031 ^ u_data_bank0.u_macro/A_DOUT[44] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                  0.0463    0.0012   10.2077 ^ u_read_path.bank0_word[44]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                            0.0471   10.0048   clock reconvergence pessimism

Release 1.0 got 0.120 ns of pessimism back on this path. Nothing needs doing
at +0.976 ns. If margin were needed, the macro and the 64 capture flops of a
bank would be kept on one branch to a lower level of the tree.

**Scan hops in the write queues.** At the slow corner the worst hold in every
mode is a chain hop inside the new 16-entry queue 0, from ``slot[2]`` to
``SCD`` of ``slot[3]``, 11 to 22 um apart. The capture flop is clocked 0.20
ns after the launch flop (2.090 against 1.887 ns) and the data path is the
flop's clock-to-output of 0.33 ns. The margin needs no work. Release 1.0's
slow-corner group, port B write data into the parity bank (+0.269 ns), is no
longer among the five worst of its report, so it has at least +0.357 ns.

**Parity bank write data.** At the fast corner the worst hold in every mode
is +0.094 ns, as in release 1.0, but on another path: from
``u_parity_engine.write_data[55]``, behind the parity engine's write clock
gate, to ``B_DIN[23]`` of the high parity bank. The register and the macro's
clock pin are reached together (0.821 and 0.828 ns), so the macro's 0.370 ns
of hold comes from the data path alone: the register's clock-to-output into
123 fF (0.309 ns) and one ``sg13g2_dlygate4sd1_1`` (0.190 ns). The layout
repairs hold to 0.10 ns on its own extraction, and sign-off's extraction
reads these pins a little below that. Release 1.0's BIST data into data bank
0 is now above the fifth path of the report (+0.119 ns). If this margin
shrinks, a second delay cell on the port B data bits is the first step.
``h3`` is a chain hop in the parity engine (``word_due[15]`` to
``entry[4].value[4]``, 60 um) whose capture flop is clocked 0.116 ns later.

**Ports against their budgets.** The other setup paths start or end at the
slice's pins on the south edge, and their slack is what the slice's share of
the port budget leaves:

* In shift, ``scan_in[4]`` reaches the first flop of its chain over 432 um
  through its input buffer, a ``sg13g2_dlygate4sd3_1`` of 0.744 ns
  (+2.365 ns, against +2.502 ns on ``scan_in[7]`` 234 um from its first flop
  in release 1.0). These move only with the budgets or the chains' ends.
* In capture, ``scan_out[1]`` leaves ``command_addr[8]``, the chain's last
  flop, whose Q also feeds functional logic, through two ``sg13g2_buf_1``
  that drive six and four loads, 1,136 um to the pin (+5.798 ns slow,
  +3.364 ns in func at the fast corner).
* In func at the fast corner, ``rd_lane[31]`` leaves its register at
  (553, 733), 1,006 um from its pin, and a ``sg13g2_buf_1`` drives the last
  99 fF (+3.221 ns against the 4 ns output budget). Sizing that buffer
  would be the first step if the budget tightened.

Release 1.0's lane gate enable from ``wr_valid`` (+3.526 ns) is no longer in
the fast-corner table.

Top
---

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
     - Worst slack (ns)
     - Release 1.0
   * - Idle broadcast scan inputs into slice 3
     - ``s1`` to ``s3`` of func and mbist at the slow corner
     - +0.189 setup
     - +0.562 *(session)*
   * - Status mirror in the test modes
     - ``h1`` to ``h3`` of shift and capture at the fast corner
     - +0.038 hold
     - +0.109 *(session)*
   * - Scan hops in the egress buffer
     - ``h1`` to ``h3`` of func and mbist at the fast corner; ``h3`` of func
       and mbist, and ``h1`` to ``h3`` of shift and capture, at the slow
       corner
     - +0.048 hold (fast)
     - +0.079
   * - APB select into the read data register
     - ``h1``, ``h2`` of func and mbist at the slow corner
     - +0.228 hold
     - +0.314
   * - Host valid into the port register
     - ``s1`` to ``s3`` of func and mbist at the fast corner
     - +3.163 setup
     - +2.990
   * - Broadcast scan inputs between groups
     - ``s1`` to ``s3`` of shift
     - +2.924 setup
     - +2.592
   * - Scan enable along the spine
     - ``s1`` to ``s3`` of capture
     - +5.424 setup
     - +4.094

**Status mirror.** The block's worst hold, +0.038 ns in shift and capture at
the fast corner, is new. It runs from ``u_core_ctrl.mirror_data`` to the D
pin of ``u_apb_regs.mirror``, the APB side's copy of the status word. In
functional operation this is a crossing from ``core_clk`` to ``apb_clk``
under a synchronized handshake, with no hold check. In the test modes both
registers take ``shift_clk_top``, the launch through the top group's tree and
the capture through the APB branch, which part at the group muxes beside the
clock port. Capture uses the D pin, so the check is real there. Shift reports
the same path, although ``scan_en`` leaves D unused in shift. The two
registers lie 52 um apart near the south-west corner, and the data path is
0.216 ns:

.. code-block:: text

                  0.0337    0.0009    1.5381 ^ u_core_ctrl.mirror_data[9]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                  0.0187    0.0003    1.7538 v u_apb_regs.mirror[9]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
   1   21.8633    0.0251    0.0624    1.4948 ^ clk_pad_apb17807/X (sg13g2_buf_4)
                  0.0205    0.0018    1.7657 ^ u_apb_regs.mirror[9]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                           -0.0050    1.8107   clock reconvergence pessimism
                           -0.0951    1.7157   library hold time
                                      0.0381   slack (MET)

The capture clock is 0.228 ns behind the launch clock. Three effects add up
to it:

* The balance step pads the APB branch up to the top group's mean arrival.
  That mean rose with the wider top, from 1.647 to 1.786 ns at the fast
  corner in the layout's group report, so the APB branch lacked 0.523 ns
  (corners summed) against 0.432 ns, and its chain after the mux grew from
  22 buffers and 1.21 ns to 25 buffers and 1.37 ns in sign-off's reports.
* The mirror source registers sit on an early leaf near the root. Their
  clock rose only from 1.497 to 1.538 ns, against 1.660 to 1.766 ns at the
  APB register (release 1.0's figures from the session).
* The two clock paths share only the port buffer, so the 5% early and late
  derates count on 1.5 to 1.7 ns of each.

The layout did not repair the path because its own extraction reads the top
tree's first four levels, which drive 125 to 350 fF of trunk wire each,
about 0.11 ns slower than sign-off's does. On the final layout the layout's
own timing put ``mirror_data[24]`` at 1.648 ns and the path at +0.139 ns,
above its 0.08 ns hold margin, while sign-off puts them at 1.539 ns and
+0.040 ns. Next, the layout constraints would give the APB registers' clock
pins 0.10 ns more hold uncertainty, as the slices already get through their
clocks' hold uncertainty, so that the repair pads the 63 mirror bits. Their
setup side is bounded at one APB period in func and has a 20 ns cycle in
capture.

The APB reset's removal check, release 1.0's worst hold at +0.074 ns, fell
to +0.051 ns for the same reason: ``apb_presetn`` counts from the top group's
mean arrival (1.580 ns) and the synchronizer sits on the APB branch
(1.762 ns). The layout takes this port as asynchronous and keeps no hold
check on it, where capture times it as data. It is outside the tables
(``asynchronous`` group of the capture report). Next, the layout constraints
would keep the hold check from ``apb_presetn`` as they already do from
``core_rst_n``.

**Idle broadcast scan inputs.** The worst setup in func, +0.189 ns, is the
nominal 1 ns input delay that functional timing gives the idle scan pins,
counted from the top group's mean arrival, to ``scan_in`` of slice 3 at
x = 3,946 um. The chains carry nothing outside scan test, so this check only
keeps the wire timed. The net crosses 5.2 mm in 24 to 35 stages, seven to
twelve of them hold cells for the shift-mode hold at slice 3. Against release
1.0 *(session)*:

.. list-table::
   :header-rows: 1

   * - Figure (ns, slow)
     - Release 1.0, ``scan_in_slice[2]``
     - Release 1.1, ``scan_in_slice[3]``
   * - Reference register's clock (input delay counts from it)
     - 3.894
     - 4.284
   * - Data path
     - 5.122
     - 5.411
   * - Slice 3's clock pin
     - 1.441
     - 1.802
   * - Setup time of the slice's view
     - -1.054
     - -0.999
   * - Slack
     - +0.562
     - +0.189

The reference register's clock rose 0.39 ns and slice 3's clock, padded
toward the top group's mean, rose 0.36 ns. Of the 0.373 ns lost, 0.289 ns is
the longer path to the farther slice and 0.055 ns the smaller credit of the
new slice's view. The hold side of the same nets, in shift at slice 3, fell
from +0.136 to +0.106 ns (group ``shift_clk_s3`` of the shift report, outside
the tables), so the window between the two narrows as the top widens. Next,
the weakest stages of the inverter chain (``sg13g2_inv_1`` of 0.32 to
0.35 ns into 50 to 56 fF) would be sized up, which shortens the setup side
without touching the hold cells.

The paths that limited the top's setup in release 1.0 are now well clear.
The completion release into the stripe table has +1.001 ns and the stage 0
loop of host ingress +0.94 ns, and the worst path between two top registers,
``u_core_ctrl.command_tag[15]`` to a stripe entry's ``bank0_ready``, has
+0.639 ns *(session)*. ``core_rst_n`` into slice 3's ``rst_n`` has +0.911 ns
against +0.423 ns in release 1.0, since the slice's reset arc fell to 1.29 ns
under its layout bound (``path`` group of the func report).

**Scan hops in the egress buffer.** As in release 1.0, these are chain hops
from ``Q`` to ``SCD`` between entries of ``drive_egress`` on different gated
branches. At the fast corner ``entry[15]``'s gate sits one leaf deeper than
``entry[1]``'s, and the capture flop is clocked 0.238 ns later (1.851 against
1.613 ns) with 0.131 ns of data, for +0.048 ns. ``h2`` and ``h3`` already
carry one ``sg13g2_dlygate4sd2_1``. The layout repaired these to its 0.08 ns
margin on its own extraction, and sign-off's reads them 0.03 ns lower. Next,
each entry's flops would be stitched in a run of their own, or the layout's
hold margin raised by 0.05 ns, since these ``SCD`` nets carry no functional
path.

**APB select.** ``apb_psel`` counts from the APB group's mean register,
early-derated, and ``apb_prdata`` is captured 0.45 ns later on the same
branch with no pessimism given back, in both releases. The slack fell from
+0.314 to +0.228 ns because synthesis now decodes the select into each read
data bit with one ``sg13g2_nor2b_1``, where release 1.0 had an inverter and a
``sg13g2_a21o_1`` (0.475 against 0.566 ns of data). At the fast corner the
same paths have +0.061 ns, just outside the table. A delay cell on
``apb_psel`` after its input buffer would add margin to every read data bit
at once.

**Host valid.** At the fast corner ``host_valid`` reaches the port
register's load select in 0.81 ns over 1,108 um (+3.163 ns against the
3.75 ns budget). The three port register bits in the table lie at x = 795 to
905 um, where release 1.0 placed the register between 978 and 1,673 um.

**Broadcast scan inputs in shift.** ``scan_in_slice`` changes 5 ns after
slice 3's edge and is taken at slice 0's next edge. The slack rose from
+2.592 to +2.924 ns. Slice 0's clock pin, padded to the higher group mean, is
reached 0.41 ns later, and the path to slice 0 passes three hold cells
instead of six. The new slice's view gives back 0.836 ns as negative setup
time, against 1.16 ns.

**Scan enable.** In capture ``scan_en`` reaches ``SCE`` of
``u_spine3.wr_lane[31]`` through 28 stages and 8.52 ns, against 32 stages and
9.88 ns in release 1.0, for +5.424 ns of the 20 ns cycle.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Slice, worst setup
     - +1.026 (data bank read)
     - +0.976 (data bank read)
   * - Slice, worst hold
     - +0.094 (BIST data, fast)
     - +0.094 (parity bank write data, fast)
   * - Top, worst setup
     - +0.249 (completion release)
     - +0.189 (idle scan input into slice 3)
   * - Top, worst hold
     - +0.074 (APB reset removal, capture)
     - +0.038 (status mirror, shift and capture)
   * - Top, APB reset removal
     - +0.074
     - +0.051
   * - Top, status mirror hold
     - +0.109 *(session)*
     - +0.038
   * - Top, broadcast scan input hold at slice 3 (shift, fast)
     - +0.136
     - +0.106

Not checked
-----------

* Only the three worst paths of each report were tabled. Sign-off's reports
  hold five paths per path group, so the three worst of a report are always
  among them, but a group's sixth path and beyond is not seen in them. The
  figures marked *(session)* were read in a timing session outside ``make``,
  on sign-off's database and parasitics, and the layout's own view of the
  mirror path came from its finish stage's extraction. No make target
  repeats either.
* The typical corner was not tabulated.
* A macro's place is its origin, not the place of the pin on the path, so the
  data path lengths leave macros out.
* A report cut exactly between two paths that still holds three paths is not
  detected, unless the cut removes its worst path, which the figure check
  then catches.
* Both remedies for the top's hold above (a hold margin at the APB registers,
  the hold check from ``apb_presetn`` in layout) are proposals. Neither was
  tried.

.. include:: worst_paths.inc
