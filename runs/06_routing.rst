Run 06: first routing
=====================

Global and detailed routing of the layout after the clock tree, on M2 to M7
for signals and clocks, with setup and hold repaired on the global routes in
both modes. The point was to learn early whether the floorplan routes: the
macro channels, the north strip where both scrambled buses cross, and the
grid's M5 to M7 straps.

First route
-----------

Global routing ended without overflow, but detailed routing left four
violations, all at the macros::

  violation type: Metal Spacing
    srcs: inst:u_set_a.g_bank\[1\].u_sram.u_macro inst:u_set_a.g_bank\[2\].u_sram.u_macro
    bbox = (45.6100, 2.1600) - (45.6300, 86.1600) on Layer M4
  violation type: Metal Spacing
    srcs: net:u_result_store._0068_ inst:u_result_store.g_bank\[0\].u_sram.u_macro
    bbox = (145.4320, 44.1600) - (145.4560, 44.2080) on Layer M4

Back-to-back macros stood 0.02 um apart after rounding to sites, which left a
sliver between their M4 obstructions. In the result stacks the upper macro
sat on the lower one, and the wire to its lowest pin touched the lower
macro's obstruction.

Fix
---

Macros back to back and in a stack now stand 0.96 um apart (20 M4 tracks).
Set B moved two sites west to stay inside the core after rounding.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - detailed-route violations
     - 4 before the fix, 0 after
   * - global-route overflow
     - 2 tracks on 2 gcell edges after the incremental update
   * - tightest area
     - 121% of what detailed routing can fill, at the foot of a set A channel
   * - share of the die above 100%
     - 2.2%
   * - signal wire
     - 953 mm
   * - layer use, M2 to M7
     - 11%, 18%, 23%, 10%, 22%, 9%

The north strip is not among the crowded areas, so at this density the
grid's straps leave the crossing buses enough tracks.

Timing on the global routes, both modes:

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - worst setup slack
     - +22.2 ps
     - +22.5 ps
   * - worst hold slack
     - -12.4 ps
     - +4.2 ps
   * - hold buffers
     -
     - 391

With the repair's default hold margin, ends that already met hold narrowly
were padded too, and the last hold pass took 2,027 buffers. An aim of
-0.01 ps leaves those ends alone, and the same pass took 336.

Not checked
-----------

Parasitic extraction, timing after detailed routing, fill, the GDS and the
IR drop were not run, so no sign-off figure exists for this layout.
