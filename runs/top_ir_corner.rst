IR drop at the top's south-west corner, and the stand-in views
==============================================================

The first project checks on the layouts of the 17-entry table failed the IR
check at 2.25% against 2.0% (func VSS, both levels at 1.25 times the 245 mW
of shift), where the layouts before change P1 read 1.56%. This record covers
the cause, the trials and the fix, and a fault of ``make signoff`` that the
same runs brought out.

Cause
-----

The drop was local. Along the spine the top's func VSS drop stays at 4 to
6 mV, but in the corner below x = 90 um and y = 50 um it rises to 26.4 mV
(before scaling). The pins with the largest drop are the clock group muxes
and the buffers that the branch balance adds right after them
(``clk_pad_apb*``, ``clk_pad_slice1*``, ``u_clock_reset.u_*_mux``). These
toggle every cycle, and the floorplan put the muxes from x = 8 um, while the
first slice straps stand at 66.5 um (VDD) and 98.4 um (VSS). The Metal1
rails alone fed the cluster.

.. code-block:: text

   ir:   worst top pin FILLER_1_0 at (0.2, 11.3) um, 26.41 mV before scaling
   clk_pad_apb18002 3.724 11.717 26.4
   u_clock_reset.u_apb_mux.u_cell 11.246 11.011 26.4

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Layout
     - Result
   * - Strap pair in the west margin (VSS at 10 um, VDD at 30 um, TopMetal2
       to the buses, TopMetal1 in the spine)
     - Global route hold -0.011 ns, ``scan_in_slice[5]`` into slice 3, so
       the flow did not route it
     - Withdrawn (commit fa07a51)
   * - Clock muxes from x = 66 um
     - Global route hold -0.006 ns on the same inputs
     - Not routed
   * - Clock muxes from x = 66 um, routed past the gate as a trial only
     - Routed; top func VSS 8.84 mV before scaling
     - The corner's drop gone; not kept
   * - Clock muxes from x = 66 um, on the slice's final views
     - Global route hold +0.077 ns, final +0.023 ns setup and +0.074 ns hold
       in the flow; sign-off's ``slack`` and ``electrical`` pass (setup
       +0.249, hold +0.074 ns)
     - IR 1.49% (shift VSS) against 2.0%; kept (commit 58efd26)

The first three trials ran in a build whose top had been laid out on the
slice's stand-in views (see below), so their hold misses at global route say
nothing about the changes themselves. Only the last trial counts. Its IR
figure was taken with the workload power of the first clean run
(160.5 mW), since its own build had no sign-off run:

.. code-block:: text

   ir: basis 1.25 x 251.0 mW = 313.8 mW
   ir: func  VSS: scale 0.89, top 8.05 mV + slice 3.12 mV = 11.17 mV, 0.93% of 1.2 V
   ir: shift VSS: scale 1.25, top 14.88 mV + slice 2.98 mV = 17.85 mV, 1.49% of 1.2 V
   PASS: worst 1.49% against 2.0% at 313.8 mW

The strap pair was not tried again on the final views, because moving the
muxes removes the cause without a change to the grid or to the west margin,
which carries the APB nets.

The stand-in views in ``make signoff``
--------------------------------------

The first clean ``make signoff`` of the 17-entry layouts (commit fa07a51,
empty build folder) passed at the slice and failed at the top:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.47387 ns (at least 0), core_rst_n to u_slice3/rst_n
   fail hold/shift/fast_1p32V_m40C: -0.47662 ns (at least 0), scan_in_slice[6] to u_slice3/scan_in[6]
   fail hold/capture/fast_1p32V_m40C: -0.18068 ns (at least 0), u_spine3.wr_paddr[7]$_DFF_PP0_/Q to u_slice3/wr_paddr[7]; 222 of 29888 endpoints miss
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_slice3/bist_addr[7] 2.544 ns (at most 2.505)
   SIGNOFF FAIL sba_top (not signed off): 28 passed; failed: slack, electrical, record

The top's layout had balanced its clock branches to a slice insertion of
1.726 to 2.213 ns (slow), the spread of the slice's clock-tree stage that
the stand-in views carry, while the final views give 0.286 ns of spread. The
make that ``make signoff`` starts chose the views once, when the slice's
final views did not exist yet, and exported its choice to every make below
it, so the top was laid out on the stand-ins. Earlier top layouts had been
built in folders where the views already existed, which is why they passed.
``make signoff`` now names the final views to the top's makes (commit
193422d).

Not run here: the whole sign-off of the trial layouts. The final layouts
are those of the clean run that the release record names.
