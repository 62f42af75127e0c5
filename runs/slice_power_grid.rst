Slice power grid without core Metal5 straps
===========================================

The plan gives the slice Metal1 rails, Metal5 straps, which also cross the
SRAMs' Metal4 supply pins, and TopMetal1 straps as its supply pins. The first
grid drew Metal5 straps over the whole core, and the grid generator stopped::

    [WARNING PDN-0178] Remaining channel (801.6000, 510.0800) - (1178.8800,
    525.6400) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs parallel to the Metal1 rails, so the rails reach TopMetal1 only
through via stacks, and a Metal5 strap of the other net under a TopMetal1
strap blocks the stack at that crossing. Metal5 straps over standard cells
carry no current that the stacks do not carry.

The core grid now has Metal1 rails and TopMetal1 straps (4 um wide, VDD and
VSS alternating every 30 um), with stacks from Metal1 to TopMetal1. Metal5
straps (1.8 um, every 9.45 um) are drawn over the SRAMs alone, in a macro
grid that joins them to the SRAMs' Metal4 pins and to TopMetal1. Every supply
pin is connected and both nets pass ``check_power_grid``.

Static IR drop has not been analyzed, so the slice's 0.7% share of the
specification's limit is unchecked.
