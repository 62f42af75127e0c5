Write queues of 16 entries
==========================

The specification's open points listed host orders that make longer runs of
writes to one data bank than the 8-entry write queues hold. This record covers
the rate that those orders reached, the change to 16 entries, and the first
layouts of both levels on the new RTL. Every run was made in one build
folder, one layout flow at a time, with other jobs on the machine.

Rate
----

The bench's ``bank_runs`` run sends groups of S stripes in phased order: the
odd members of each stripe run one beat ahead of the even ones, so the four
beats of each step go to one bank, and with the group sent stripe-minor the
runs are 4 x S writes long. ``make rate-check`` with these orders, at the
storage bound's edge:

.. list-table::
   :header-rows: 1

   * - Group of S stripes
     - 8 entries (e4861ed), cycles per stripe
     - 16 entries (1ddb932), cycles per stripe
   * - 5
     - 81.36
     - 80.00
   * - 6
     - 82.11
     - 80.00
   * - 7
     - 84.77
     - 80.00
   * - 8
     - 85.09
     - 80.00

The 8-entry column is the bench of 1ddb932 on the RTL of e4861ed. An earlier
form of the run drew a phase for each stripe, which shortens the runs where
phases differ, and gave 80.33 to 81.72. A probe of the ingress's hold
reasons in that earlier run with 8 stripes (seed 74) counted 126 cycles held by a full
write queue, against none in ``interleave_groups`` with 8 stripes. Both runs
also held about 800 cycles for a free stripe entry, which is the storage
bound's wait and costs no drive beat. The queue holds delay a group's last
beats, so the drain of the next group starts late and the drive port idles.

The specification (section Data banks) now derives the depth from the longest
run, 4 x S writes with at most 8 stripes partly sent. The queues are 16
entries, and the top's model of them and the enqueue and dequeue counts are
5 bits wide. A run of 32 can need 17 entries, which holds ingress for a
cycle at a time and costs no drive beat. With 16 entries every one of the 63
figures within the bound is 80.00, and the two orders beyond it are
unchanged at 85.44 and 83.18.

The change adds 1,168 flops to the slice (4,339 in all), which no longer
fit 8 chains of 450, so the slice has 10 chains of at most 434.

Outlines
--------

``make outline`` on the new RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - sba_slice
     - sba_top
   * - Die (um)
     - 1,275.36 x 1,432.62 (was 1,207.20 x 1,357.02)
     - 5,241.60 x 1,823.64 (was 4,968.96 x 1,763.16)
   * - Die area (um2)
     - 1,827,107 against the limit's 1,638,200
     - 9,558,788 against the limit's 8,761,080
   * - Synthesized cell area (um2)
     - 335,252 (was 264,872)
     - 674,305
   * - Flops swapped to scan flops
     - 4,339 (was 3,167)
     - 9,825

Both die-area goals are listed in signoff/pending with this derivation. Kept
at the old outline, the slice would sit at 59.2% utilization against the
specification's 53%.

First layouts
-------------

The slice closed on its first run (setup +1.055 ns, hold +0.101 ns, no rule
violation). The top's global route then missed setup by 0.161 ns on one
path, from ``core_rst_n`` to slice 3's ``rst_n``:

::

    0.00    3.22 ^ input external delay
    0.13    3.35 ^ input40/X (sg13g2_buf_8)
    ...
    0.09    4.50 ^ u_slice3/rst_n (sba_slice)
            7.93   max_delay
           -3.55   library setup time
           -0.12   slack (VIOLATED)

The slice's view gave ``rst_n`` a setup arc of 3.50 ns, against 1.92 ns in
release 1.0. The arc runs through the reset synchronizer's test bypass to
every flop. In the new slice the repairs after the clock tree had strung
about 25 small buffers on one branch of the reset tree, 4.71 ns from the pin
to a flop of ``u_bist_collar``, and the top's wider slices leave less of the
core period for the wire to slice 3.

Layout now bounds the slice's ``rst_n`` at 5.4 ns from the registers' mean
clock arrival (``constraints/sba_slice_flow.sdc``), so that the repairs keep
that tree fast. A first try at 4.0 ns, which left out the 1.3 ns of mean
arrival, could not be met (setup -0.617 ns at global route) and was not
routed. At 5.4 ns the arc fell to 1.29 ns and the top routed.

The kit's extra DRC rules, run on release 1.0's top, found five Slt.c.TM1
markers, one at each VDD tap, where a TopMetal1 jumper 40 um wide ran under
the VSS bus. TopMetal1 wider than 30 um needs slits, so each jumper is now two
strips of 18.5 um (``flow/sba_top/pdn.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Result
   * - Slice, first run
     - +1.055
     - +0.101
     - clean; views' rst_n arc 3.50 ns
   * - Top on it, global route
     - -0.161
     - +0.002
     - not routed
   * - Slice, rst_n bound 4.0 ns
     - -0.617 (global route)
     - +0.100
     - not routed
   * - Slice, rst_n bound 5.4 ns
     - +0.428 (against the bound)
     - +0.101
     - clean; views' rst_n arc 1.29 ns
   * - Top on it, final (flow)
     - -0.025
     - +0.058
     - clean; the flow's miss is its own tighter bound on scan_in_slice
       into slice 3
   * - Top on it, sign-off slack, clocks and electrical
     - +0.189
     - +0.038
     - pass

The top's sign-off hold of +0.038 ns is 0.036 ns less than release 1.0's.
