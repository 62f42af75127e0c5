Slice layout views for sign-off
===============================

The first early sign-off run on the placed DEF could not read it::

    ERROR placement    0 of 1 items passed
        error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file
        VIA GENERATE rule in technology (viaTop1Array).

Sign-off reads a layout against the open flow platform's LEF views of the
kit, whose technology LEF names the via rules ``viagen56`` and ``viagen67``.
The flow had read the kit's own technology LEF, which names them
``viaTop1Array`` and ``viaTop2Array`` and sets a TopMetal1 pitch of 3.28 um
against the platform's 2.28 um. The power grid's Metal5 to TopMetal1 vias
were written under the kit's names.

The flow now reads the platform's technology and cell LEF, and each SRAM's
LEF from the platform where it has one (the 512x64 macro) and from the kit
otherwise (the 256x32 macro). Liberty still comes from the kit, because the
platform's copy of the 512x64 view states the output pins' load limit as
``6.4e-14`` in a library whose unit is the picofarad.

.. list-table::
   :header-rows: 1

   * - Run
     - Early sign-off
     - WNS (ns)
   * - Kit LEF
     - FAIL: placement, sdc, constrained and exceptions could not run
     - 0.990
   * - Platform LEF
     - PARTIAL: lock, sdc (38 items), constrained (33), exceptions (3) passed
     - 0.975

The early run leaves slack, placement legality and clocks to the whole run,
which was not run. The platform's 512x64 load limit has not been read by
sign-off's electrical check yet, and may fail it at the SRAM outputs.
