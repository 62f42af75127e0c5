Project checks on the final layouts
===================================

The project's own checks had run on the final slice and the placed top only.
This record covers their first runs on both final layouts, what they found,
and the changes that followed. Every run here was made in a clean clone of
the repository with an empty build folder, so each also rebuilt both levels
from synthesis. The slice's DEF, netlist and timing views came out byte for
byte as before; only the GDS differs, by its time stamp.

First run on the final layouts
------------------------------

Commit 03fc359, the layouts that the earlier whole sign-off runs judged.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``flat-timing``
     - FAIL
     - shift slow setup -3.311 ns (``scan_in_slice[0]`` to slice 0), func
       slow setup -0.124 ns (``host_ingress``), all else met
   * - ``ir-check``
     - FAIL
     - func VSS 4.39% at a basis of 362.5 mW (estimated activity)
   * - ``scan-sim-slice``, ``scan-sim-top``, ``xcheck``, ``mbist-gates``
     - PASS
     - 56 chains of the top shifted and captured, 21,584 flops, 0 wrong;
       March C- on all 16 SRAMs, 0x1111 with injection
   * - ``clock-check``, ``area-check``
     - PASS
     - skew then counted with the 5% derate on both sides (see below)

Causes and changes
------------------

**Reference of the slices' scan ports.** The constraints counted every port
from ``at_mean_arrival`` of its clock. The slices' shift clocks have no
register outside the slices, and at the top the slices are timing models, so
both the layout and sign-off fell back to the clock's edge at the pin. Flat
timing sees the slices' flops, so there the broadcast input changed 3.6 ns
later at the slow corner, after the 4.8 ns of hold buffers that the layout
had put on it for the pin reading. The tester waveform in the integration
notes now counts the slices' scan ports from the pin, and the constraints
say so with ``-clock`` alone (commit 659c4dc). Shift slow setup in flat
timing became +0.295 ns on the same layout.

**Liberty revision.** Flat timing read the top's worst functional path
0.145 ns slower than sign-off, on the same SPEF. OpenSTA alone gave the
same -0.106 ns as the router's timer with the kit's Liberty, and +0.0386 ns,
sign-off's figure to the picosecond, with the flow platform's copy, which
sign-off reads. The kit holds revision 0.1.4 of the standard cells with pin
capacitance ranges, the platform 0.1.3. The checks now read what sign-off
reads (commit 77d19ae). The layout keeps the kit's, which is the slower.

**Extraction for views and checks.** The slice's timing views and SPEF were
extracted by the router with the platform's wire values, 2 ohms a via
against the kit's 20 and about half of sign-off's wire resistance. Both
levels' corner SPEFs now come from the extraction that sign-off uses, and the
slice's views are timed on them (commit e1b6450). Their capacitance matched
sign-off's SPEF net by net.

**IR analysis.** The router's power grid analysis read twice the drop of
OpenROAD's on the same grid and activity (top, func: 25.0 and 37.5 mV against
12.6 and 20.1 mV), and sign-off uses OpenROAD's. The IR check now runs under
OpenROAD (commit 4795d6a).

**Hold into the slices.** Flat timing read hold into the slices up to
0.03 ns worse than the slices' timing models, and 0.08 ns on slice 3's
broadcast inputs, and a scan output 0.02 ns short where the mean over every
register of the block lies after the top's own. The layout keeps 0.05 ns
more test-mode hold into each slice and 0.1 ns of hold at the core clock's
outputs (commits 0407191, d7604f1). The broadcast inputs are held against
slice 3 alone in layout, since slices 0 to 2 take them 4 to 12 ns before
they change, and capture leaves the scan inputs untimed, since ``scan_en``
is 0 there. ``make group-paths`` proves on the final netlists that the scan
inputs reach only scan flops' scan inputs under ``scan_en``, and that every
path between shift groups ends at a scan flop's D pin or a clock gate's
enable (760 and 4 endpoints), which the shift mode's multicycle paths rely
on.

**Setup margin at the top.** The top now repairs setup to 0.25 ns in hand
after the tree and at global route (commit e1b6450).

**Skew.** The clock check counted skew from the earliest early arrival to the
latest late one, so the 5% derate on both sides added about 0.37 ns at
3.7 ns of insertion. On the new layout the top group's shift skew read
0.628 ns that way against 0.5 ns, with arrivals 0.257 ns apart. Skew is now
the spread of the arrivals at each corner, with the derated span printed
beside it; the stagger gaps keep the derated span (commit ac38c2e).

Intermediate layouts
--------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow setup, hold at the end (ns)
     - Outcome
   * - Setup margin 0.25, 0.1 ns more test-mode hold into every slice
     - stopped before detailed routing, hold -0.012 at global route
     - hold into slice 2's broadcast inputs and setup at slice 0's fought
       over the same nets
   * - Broadcast inputs held against slice 3 alone, scan inputs left out of
       capture
     - +0.125, +0.080
     - flat timing: func fast hold -0.024 (scan output), capture fast hold
       -0.016 (spine to slices), all setup met
   * - 0.05 ns more hold into each slice, 0.1 ns at the outputs (final)
     - +0.094, +0.080
     - see below

Final layouts
-------------

Both levels were built by ``make signoff`` in a clean clone at commit
a016ce6. The slice's whole sign-off ran there; the top's whole sign-off, with
``--record``, and the project's checks ran on the same layouts after commit
392074e (constraints of capture mode and the scan simulation only). The
top's corner SPEFs were extracted again by hand first, since the aborted
``make signoff`` had left those of an earlier layout, which flat timing then
misread (2,852 drivers without parasitics); flat timing now fails on such a
mismatch.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Figures
   * - ``signoff run signoff/sba_slice.toml``
     - OPEN, 28 passed, open: mutants
     - setup +1.084 ns, hold +0.075 ns, IR 0.044%, 24.2 mW, utilization
       52.98%, DRC 0, LVS clean; mutants 22 of 30 and 11 of 20
   * - ``signoff run signoff/sba_top.toml --record``
     - OPEN, 28 passed, open: mutants, levels
     - setup +0.190 ns, hold +0.057 ns, IR 0.676% (VSS), 155.2 mW, DRC 0,
       LVS clean, capacitance and slew within limits; mutants 23 of 30 and
       19 of 20
   * - ``scan-sim-slice``, ``scan-sim-top``
     - PASS
     - 8 chains of the slice; 56 chains of the block, 21,584 flops, with the
       scan inputs held through capture
   * - ``xcheck``, ``mbist-gates``
     - PASS
     - 13 control outputs known in 495 cycles; March C- on all 16 SRAMs of
       the final netlists, 0x1111 with injection
   * - ``flat-timing``
     - FAIL
     - func +0.219 / +0.060, shift +2.871 / +0.062, capture -0.011 / -0.009,
       mbist as func (setup slow / hold fast, ns)
   * - ``clock-check``
     - PASS
     - insertion 3.678 ns; skew 0.297 ns (slices, func) and 0.216 ns (top,
       shift); means within 0.152 ns; gaps 3.444 ns slow, 3.603 ns fast
   * - ``area-check``
     - PASS
     - hold cells 5.49% of the top, 1.61% of the slice, 3.17% of the block;
       utilization 53.0%; channels 20 um; chains 382 and 391
   * - ``ir-check``
     - PASS
     - 1.56% (func VSS) at 1.25 times the 236 mW of shift, the larger of
       shift and the 155.2 mW workload; shift 1.25% (VDD)
   * - ``group-paths``, ``inflight-proof``
     - PASS
     - 760 D pins and 4 clock gate enables between groups, 56 scan inputs;
       at most 4 live in-flight entries, none above entry 4
   * - ``rate-check``
     - FAIL
     - 84.96 (groups of 8 interleaved) and 81.97 (workload, seed 22)

The two flat timing misses are in capture. ``scan_en`` falls through 13.6 ns
of buffers at the slow corner, 6.6 ns of them inside slice 1, and reaches a
write queue flop 11 ps after its setup time. A spine register to slice 0's
command register misses hold by 9 ps at the fast corner. Sign-off, which
reads the slices as timing models, passes both, so the models read these
paths 10 to 20 ps more kindly than the flat netlist does. Not run: the kit's
extra DRC rules and the stricter antenna deck of the closing notes.
