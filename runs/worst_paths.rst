Worst paths of the release 1.0 layouts
======================================

This record reads the three worst setup and the three worst hold paths that
sign-off reported for release 1.0 (commit 1ca8f78) in each of the four modes,
at the slow and the fast corner, and says what limits each group of them and
what would be tried next. Every path meets its check. The layouts are those
of the clean ``make signoff`` at commit 56b5fc1, and the reports are those of
the release runs of sign-off on them (record *Release 1.0*), read from the
release's own sign-off folders:

.. code-block:: text

   make worst-paths WORST_PATHS_SIGNOFF=/var/cache/sba-rel/signoff \
       WORST_PATHS_SLICE_DEF=/var/cache/sba-rel/sba_slice/final/sba_slice.def \
       WORST_PATHS_TOP_DEF=/var/cache/sba-rel/sba_top/final/sba_top.def
   worst-paths: sba_slice func slow_1p08V_125C setup: 14 paths, worst +1.0261 ns
   worst-paths: sba_top func slow_1p08V_125C setup: 20 paths, worst +0.2489 ns
   worst-paths: sba_top capture fast_1p32V_m40C hold: 30 paths, worst +0.0738 ns
   PASS: 96 paths from 2 levels written to runs/worst_paths.inc

``make worst-paths`` writes the tables at the end of this record from each
level's sign-off folder and the DEF that sign-off read. It stops with a FAIL
line and writes nothing when a report or a layout is missing, when a report
holds fewer than three paths, when a line of a path can't be read or does not
add up with the line before it, when a DEF's SHA-256 differs from the one in
sign-off's ``report.json``, or when a report's worst slack differs from the
figure that ``report.json`` records for its mode and corner. ``make
worst-paths-bad`` runs it on four changed copies of the release reports and
passes only when each fails for its own reason:

.. code-block:: text

   FAIL: .../sba_top/timing/func/slow_1p08V_125C/setup.rpt, path 16, path to u_stripe_table.single_slot[5]$_DFF_PP0_: the report ends before its data arrival time
   FAIL: missing report .../sba_slice/timing/shift/fast_1p32V_m40C/hold.rpt
   FAIL: .../sba_slice/timing/shift/slow_1p08V_125C/setup.rpt holds 2 paths, 3 needed
   FAIL: .../sba_top/timing/capture/fast_1p32V_m40C/hold.rpt, path 1, path to u_clock_reset.u_apb_reset.first_stage$_DFF_PN0_: cannot read line 76: -0.0724    1.6416   library removal margin
   PASS: the table failed on all four bad inputs

Redoing the analysis
--------------------

After a new ``make signoff``, ``make worst-paths`` rewrites the tables from
``build/signoff`` and the final DEF files. The text below names each path by
its place in the tables, such as ``top-func-slow-s1`` (the top, func mode,
slow corner, first setup path). It was written for the slice layout whose
SHA-256 begins with ``d7c8b69f`` and the top layout whose SHA-256 begins with
``a80b8c8b``. When the tables name other layouts, you check each group below
against the paths that now hold its places, and give a path that fits no
group a group of its own.

In every table the mbist paths are the func paths, place for place, because
the two modes differ only in ``bist_en``, which none of these paths passes
through.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
     - Worst slack (ns)
   * - Data bank read capture
     - ``slice-func-slow-s1`` to ``s3``
     - +1.026 setup
   * - Port B write data into the parity bank
     - ``h1`` to ``h3`` at the slow corner, every mode
     - +0.269 hold
   * - BIST data into data bank 0
     - ``h1`` to ``h3`` at the fast corner, every mode
     - +0.094 hold
   * - Scan ports against their budgets
     - shift and capture setup; ``s1`` and ``s3`` of func at the fast corner
     - +2.502 setup (shift, slow)
   * - Lane gate enable from ``wr_valid``
     - ``slice-func-fast-s2``
     - +3.526 gating setup (fast)

**Data bank read capture.** The worst setup path runs from data bank 0's
``A_DOUT`` to the read path's capture flops in the data channel, just above
the macro's top edge. The macro's clock-to-output (6.779 ns into 7 fF) is all
of the data path, and the wire adds under 1 ps. The macro's clock pin is
reached 0.073 ns after the capture flop's (2.055 against 1.982 ns), which
costs setup:

.. code-block:: text

   1    7.0025    0.0726    6.7787    8.8334 ^ u_data_bank0.u_macro/A_DOUT[16] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                  0.0544    0.0004    8.8338 ^ u_read_path.bank0_word[16]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                  0.0418    0.0010   10.3153 ^ u_read_path.bank0_word[16]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)

Nothing needs doing at +1.026 ns. If margin were needed, the data banks' clock
could be tapped ahead of the capture flops, as *Raintree-SBA specification*
allows (section SRAM timing), at the cost of hold on the macros' inputs.

**Parity bank write data.** At the slow corner the worst hold in every mode
ends at ``B_DIN`` of the low parity bank, from the port B write register
``u_parity_engine.write_data``. The macro asks 0.976 ns of hold there, and the
register and the macro's clock pin are reached within 0.05 ns of each other
(2.04 to 2.09 ns). Each bit carries a ``sg13g2_dlygate4sd3_1`` of 0.59 to 0.63
ns, which with the register's clock-to-output makes up most of the 1.2 to 1.3
ns data path. The margin of +0.269 ns needs no work. An earlier tap of the
parity banks' clock would take from it first.

**BIST data.** At the fast corner the slice's worst hold, +0.094 ns in every
mode, runs from ``u_bist_collar.operation_data``, the background bit, to
``A_BIST_DIN`` of data bank 0. The register and the macro's BIST clock pin are
reached together (0.881 and 0.876 ns), so the 0.348 ns hold of the macro must
come from the data path alone: the register's clock-to-output (0.202 ns), one
``sg13g2_dlygate4sd2_1`` (0.149 ns) and a buffer that feeds five pins.
Sign-off times these pins in func and shift as well, where the banks take
their functional pins. If this margin shrinks, a second delay cell on each
branch of ``operation_data`` costs nothing, since the net's setup paths are
not among the reports' worst.

**Scan ports.** In shift and capture, and at the fast corner in func, the
worst setup paths start or end at scan ports, and their slack is what the
slice's share of the port budget leaves. The broadcast inputs keep 3.75 ns of
the 20 ns cycle in shift, and ``scan_in[7]`` uses 0.673 ns of it, 0.646 ns of
that in its input buffer, which is a ``sg13g2_dlygate4sd3_1`` (+2.502 ns). The
outputs run from the chains' last flops to the pins on the south edge, 758 to
1,048 um from cell to cell (+6.164 ns in capture). These figures move only
with the budgets or with the chains' ends, which a new stitch will move.

**Lane gate enable.** ``wr_valid`` reaches the enable of
``u_write_path.u_lane_gate`` in 0.110 ns, so its +3.526 ns at the fast corner
is the 4 ns input budget, not logic.

Top
---

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
     - Worst slack (ns)
   * - Completion release into the stripe table
     - ``top-func-slow-s1``
     - +0.249 setup
   * - Stage 0 lookup back into the host port register
     - ``top-func-slow-s2``, ``s3``; ``top-func-fast-s1`` to ``s3``
     - +0.252 setup
   * - Scan data across the egress buffer's clock gates
     - every other top hold path
     - +0.079 hold (fast)
   * - Broadcast scan inputs between groups
     - ``top-shift-slow-s1`` to ``s3``, ``top-shift-fast-s1`` to ``s3``
     - +2.592 setup
   * - Scan enable along the spine
     - ``top-capture-slow-s1`` to ``s3``, ``top-capture-fast-s1`` to ``s3``
     - +4.094 setup
   * - APB reset in capture
     - ``top-capture-slow-h2``, ``h3``; ``top-capture-fast-h1``, ``h2``
     - +0.074 removal (fast)

**Completion release.** The block's worst setup path, +0.249 ns, runs from the
completion port register ``u_drive_egress.completion_member[2]`` to
``u_stripe_table.single_slot[5]``, the slot that the completed member
releases. The port register does not stand by its pins on the east edge. It
was placed at (2192, 68), at the west end of ``drive_egress`` and 2.8 mm from
its pins, next to the stripe entries, whose flops spread from x = 1,000 to
2,440 um. The member bits reach the entries' accept logic at x = 2,120 to
2,330 um. The result for one entry then crosses 1,000 um of wire from a
``sg13g2_nand2_2`` to the slot select at x = 1,150 um, and the select ends in
two weak four-input gates that drive the last 177 um to the register at (1003,
215):

.. code-block:: text

   5  241.3514    0.7733    0.6097    7.8140 ^ _29862_/Y (sg13g2_nand2_2)
   6   21.8850    0.4016    0.5385    8.3526 v _29866_/Y (sg13g2_nor2_1)
   1   33.1467    0.9279    0.9591   10.0574 ^ _30191_/Y (sg13g2_nor4_1)
   1   40.0284    0.8244    1.0379   11.0954 v _30192_/Y (sg13g2_nand4_1)

The clock costs another 0.346 ns, since the capture flop's leaf on the top
group's tree is reached at 3.598 ns and the launch flop's at 3.944 ns. What
limits this path is wire, 1,958 um from cell to cell in one cycle, driven by
cells that the repair left small because the path met. Next, the select's last
two levels would be sized up and the 1,000 um net buffered. Keeping the stripe
entries in a shorter stretch of the spine would shorten both. A register on
the completion beside the stripe table would cut the path in two, but adds a
cycle to the completion latency that the storage bound counts.

**Stage 0 lookup.** The next two paths (+0.252 and +0.274 ns) are the stage 0
loop of ``host_ingress``. They run from the host port register's stripe tag
(``port_stripe[8]``) through the tag compare in the stripe entries and the
flow control back to the port register's load select (``port_stripe[2]`` and
``[3]``). The port register's 16 bits were placed between x = 978 and 1,673
um, 1.0 to 1.7 mm from the host pins, while the skid register stayed within
830 um of them. The path crosses the spine three times, 2,915 um from cell to
cell. The tag bit drives 210 fF to the compare at x = 1,850 to 2,030 um (0.844
ns of clock-to-output), the match returns to x = 1,040 um through two
``sg13g2_inv_8``, and the decision reaches bit 2 at x = 1,519 um through a
``sg13g2_nor2_1`` into 87 fF (0.942 ns, 1.18 ns slew) and a
``sg13g2_a221oi_1`` (0.624 ns). The clock costs 0.395 ns more (3.930 ns at
launch, 3.535 ns at capture). Next, the last two stages would be sized up, and
the stripe tags and the port register would be kept together. The same
registers end the fast corner's worst setup paths, from ``host_valid`` across
1.6 mm of spine (+2.990 ns against the 3.75 ns budget). At the slow corner the
host input paths are not among the report's five worst ``core_clk`` paths, so
each has more than +0.367 ns. Note that the specification puts the host port
register at the west edge, and the layout does not.

**Scan data across clock gates.** Every other top hold path is a scan chain
hop from ``Q`` to ``SCD`` inside ``drive_egress``, with ``shift_clk_top`` in
place of ``core_clk`` in the test modes. The data path is the flop's
clock-to-output alone (0.13 to 0.34 ns over at most 65 um), so the slack is
the skew between the two flops' branches. At the slow corner
``entry[12].beat[134]`` is clocked behind its entry's gate
(``u_drive_egress.entry[12].u_beat_gate``) at 3.402 ns, and the east capture
flop ``east_data[249]`` behind no gate at 4.022 ns. That is 0.62 ns against
hold, inside the 0.7 ns group limit, for +0.141 ns. At the fast corner the
skew runs the other way, from ``east_data[214]`` at 1.505 ns into
``entry[5].beat[231]`` at 1.743 ns, for +0.079 ns. The chains are stitched by
location, so neighbours on different gated branches follow each other. Next,
each entry's flops would be stitched in a run of their own, or these ``SCD``
nets, which no functional path uses, would take a delay cell. Sign-off checks
these pins in func and mbist too, where ``scan_en`` is 0.

**Broadcast scan inputs.** In shift the worst setup paths carry
``scan_in_slice[k]`` from slice 3's edge at 16 ns, plus the tester's 5 ns, to
slice 0's next edge at 24 ns. The slice's timing view gives back 1.16 ns of
its clock insertion as a negative setup time. ``scan_in_slice[1]`` passes six
hold cells, three of them delay cells of 0.32 to 0.64 ns, between its pin and
its input buffer ``input344``, so every slice's branch carries them. They are
there for the other side of the window, hold at slice 3, where
``scan_in_slice[5]`` has +0.136 ns at the fast corner (group ``shift_clk_s3``
of the same report, outside the table). This is the crossing between shift
groups that the stagger makes tight, and its hold side, not setup, is the one
to watch. Next, if the hold side moves, delay would be added on slice 3's
branch alone rather than before the fan-out.

**Scan enable.** In capture ``scan_en`` is timed as data from the south-west
corner to every scan flop. The worst reaches ``SCE`` of
``u_drive_egress.east_data[139]`` at x = 4,008 um through 32 stages and 4,410
um, 9.876 ns at the slow corner. Nineteen of the stages are ``sg13g2_buf_1``
of up to 0.43 ns with up to eight loads. The 20 ns capture cycle leaves +4.094
ns, and nothing needs doing.

**APB reset in capture.** The block's worst hold, +0.074 ns at the fast
corner, is the removal check of ``apb_presetn`` at both flops of the APB reset
synchronizer. The pin is on the north edge at (29, 1763), and the net runs
1,460 um down the west margin to the synchronizer at (57, 302) through one
``sg13g2_buf_2``, 0.192 ns over 1,492 um. Its minimum input delay of 0 is
counted from the register at the top group's mean arrival, reached at 1.523
ns, while the synchronizer sits on the APB branch, reached at 1.664 ns:

.. code-block:: text

                  0.0204    0.0021    1.6640 ^ u_clock_reset.u_apb_reset.first_stage$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                            0.0500    1.7140   clock uncertainty
                           -0.0724    1.6416   library removal time
                                      0.0738   slack (MET)

A delay cell on ``apb_presetn`` at the synchronizer would add margin at no
cost, because the recovery side of this port has more than 4 ns in capture.

Not checked
-----------

* Only the three worst paths of each report were read. Sign-off's reports
  hold five paths per path group, so the three worst of a report are always
  among them, but a path group's sixth path and beyond was not seen. The
  host input paths at the slow corner are one such case.
* The typical corner was not tabulated.
* A macro's place is its origin, not the place of the pin on the path, so
  the data path lengths leave macros out.
* A report cut exactly between two paths that still holds three paths is not
  detected, unless the cut removes its worst path, which the figure check
  then catches.
* The next release changes both layouts (the slices' write queues grow from
  8 to 16 entries), so every figure here holds for release 1.0 alone.

.. include:: worst_paths.inc
