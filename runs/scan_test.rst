Scan test of the write queue latches and stuck-at coverage
==========================================================

Release 1.2 put the write queues' slots in latches that no chain reaches,
so a stuck-at fault in a slot passed scan, capture and the memory test
(review finding L1-R1). This record covers the sequential patterns that now
test the latches, the fault simulation that measures them, and the stuck-at
sample of each level. Every run below took the release 1.2 netlists, which
the release 1.3 rebuild reproduced byte for byte (record *Release 1.3*).

Latch test
----------

The patterns need no new logic (specification, section Latch test). Each
loads a write that is already in the queue, and four aligned pulses carry it
through slot s into a data bank and back into the bank's word register.
``make latch-test-slice`` injects each fault of the list from the final
netlist, one a row, and compares the unloaded scan-out bits with the
fault-free machine's:

.. code-block:: text

   faults: sba_slice: 10 chains, 2086 flops, longest 209, as the chain description gives them
   faults: 64 patterns, 14493 tester cycles, 4096 predicted unload bits
   faults: latch fault list: 2473 sites, 4946 faults
   faults: reference: 4096 of 4096 predicted unload bits as expected
   faults: detected 4946 of 4946 faults (100.00%, 95% interval 99.92 to 100.00%)
   PASS: 64 patterns detected every one of 4946 write queue latch faults

The first run of the list left 572 faults undetected. Each slot's two
patterns had drawn their address and data afresh, so a latch bit could hold
the same value in both. The second pattern now loads the complements of the
first's address and data, and every fault is detected. The test was not
changed for any fault in particular.

``make latch-test-top`` runs the same 64 patterns through the whole top,
fault-free, at the staggered shift. The slices take their loads through the
broadcast inputs, and the read command reaches them through the host
ingress's read command register and the spine:

.. code-block:: text

   faults: reference: memory test in the setup ended with done 1 and fail 0
   faults: reference: 16384 of 16384 predicted unload bits as expected
   faults: reference: 1683456 unloaded bits known, 0 unknown
   faults: reference: in the unloads of the latch test, the four slices differed in 0 of 26304 cycles
   PASS: sba_top unloaded every predicted bit of 64 patterns, fault-free

The top's first setup raised ``mbist_start`` before the first pulse after
the reset, and the memory test never started (review finding L2-R4). The
setup now pulses once with ``mbist_start`` low first.

Without the read-back (``make own-bad-inputs``), 46 of 128 faults drawn
evenly from the list are left undetected and the check fails. The other 82
still show, through reads and writes of the banks while the chains shift.

Stuck-at sample
---------------

``make stuck-at`` draws 2,000 faults at random, with seed 4, from both values
at every connected pin of every logic cell of a level's final netlist, and
runs 64 random patterns with one capture pulse each, then the latch test.

On the slice:

.. code-block:: text

   faults: 128 patterns, 28061 tester cycles, 4096 predicted unload bits
   faults: sample of 2000 faults from 145244 (seed 4) on 1984 pins
   faults: reference: 268800 unloaded bits known, 0 unknown
   faults: detected 1732 of 2000 faults (86.60%, 95% interval 85.04 to 88.02%)
   causes: 8 ram_input, 29 latch_input, 9 output, 39 reset, 10 redundant, 173 random

On the top, the 1,270 sampled faults inside the slices ran on the slice
alone, with the inputs recorded in the whole top's fault-free run, and the
730 of the top's own cells on the top with its slices replayed:

.. code-block:: text

   faults: 128 patterns, 58876 tester cycles, 16384 predicted unload bits
   faults: sample of 2000 faults from 912442 (seed 4) on 1998 pins
   faults: reference: memory test in the setup ended with done 1 and fail 0
   faults: top's own cells: 16 random patterns, 7026 tester cycles, reference with the slices
   faults: top's own cells: the replayed slices unloaded 157824 of 157824 known top bits as the whole top
   faults: u_slice0: the replay unloaded 526080 of 526080 known bits as in the top
   faults: detected 1563 of 2000 faults (78.15%, 95% interval 76.29 to 79.91%)
   causes: 2 test_mode, 5 ram_input, 21 latch_input, 10 output, 26 clock, 34 reset, 26 redundant, 313 random

The other three slices' replays matched as slice 0's did. Of the top's own
cells 457 of 730 are detected, and 1,106 of 1,270 inside the slices. The
specification's section Stuck-at coverage tables the causes.

The top's own cells first ran on the whole top, flattened, with 32 and then
16 random patterns. At about five faults a minute on eight jobs that would
have taken over two hours, and the runs were stopped. With the slices
replayed, the 730 faults took about 20 minutes on six jobs, about 40 a
minute.

Simulation time
---------------

The simulator ran a slice at about 100,000 tester cycles a second, and four
slices side by side at about 17,000. The whole top, flattened, ran at about
200 to 500, and the top with its slices as separate modules at about 50. With
the slices left out the top ran at about 2,000. The cause was not found. The
top's own cells were therefore simulated with each slice replaced by the
outputs that it gave in the whole top's fault-free run. Every slice output
comes from a flop, so in a capture with one pulse no fault of the top can
change what the slices give it. The replacement's fault-free run unloaded
every known bit of the top's own chains as the whole top did. A fault of the
top that shows only in a slice's chains is counted undetected.

A later measurement on the release 1.3 build (clean clone of 2f8e9a1) ran
the stuck-at samples' fault-free runs on one simulator thread, on a machine
running nothing else, each cut after a given number of tester cycles. One
series, with compilation alone (no cycle) at 1.7 s:

.. code-block:: text

   whole top, 58,876 cycles:  2,000: 12.8 s   4,000: 16.6 s   6,000: 20.1 s
                              8,000: 21.9 s  12,000: 22.6 s  58,876: 33.2 s
   slice, 28,061 cycles:      1,000: 3.1 s    2,000: 3.1 s   28,061: 3.8 s

Whole runs repeated from 33 to 40 s at the top and 3.5 to 3.8 s at the
slice. So a fault row of the whole top simulates for 31 to 38 s against a
slice's 2 s, 15 to 20 times as long, where the runs of the first
measurement, on a loaded machine, had suggested far more. About 20 s of it
falls in the first 8,000 tester cycles, the reset and the memory test of the
setup (5,402 pulses). After that the whole top runs at about 4,500 cycles a second and
the slice at about 40,000. Two guesses were ruled out. One SRAM model alone
took about 10 us an access, through either port, with a known or an unknown
address. Starting every register at 0 in place of X shortened the runs by a
quarter at most. The top with slice stubs ran its 7,026 cycles in 6.4 to
11.2 s over four runs, 2.1 s of it compilation: about 800 to 1,600 cycles a
second, slower than the whole top after its setup. The cause of that is not
known either.

Not run
-------

* The latch faults were not simulated at the top. The top run shows that the
  patterns work at the block's pins, and the slice inside the top takes the
  same loads and read commands.
* Faults on the SRAM macros' own pins and on antenna diodes are not in the
  sample. The memory test covers the macros.
* No pattern pulses a reset in capture, so faults that only a reset shows
  stay undetected (cause ``reset``).
