Raintree-SBA
============

Raintree-SBA is the write-cache stripe buffer and RAID-5 parity engine of a
flash-recorder controller, built in IHP SG13G2 at 120 MHz as a top level with
four hardened slices and 16 SRAMs.

Start with the specification for the design and its sizes. The interface is
the contract that you verify against, and the microarchitecture gives the
slice ports and pipeline stages. The integration notes are for the chip team,
and the design review lists the faults found in the plan and the runs that
cover them.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   integration
   design_review
