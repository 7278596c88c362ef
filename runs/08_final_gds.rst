Run 08: final stage, GDS and layout decks
=========================================

The routed layout of run 07 was taken to a final database, DEF, netlist and
GDS, and sign-off's drc, lvs and routing checks were run on that GDS
(``signoff run signoff/ixora_pru.toml --only drc,lvs,routing -j 8``).

Final stage
-----------

- Every gap in the rows is filled with plain filler cells of both Vt
  flavors. The taps stay where the floorplan put them. Decap cells were left
  out, because cells added after detailed routing can break spacing to the
  routed M1.
- The netlist is written without the fillers, which hold no logic. It keeps
  the taps, as the routed netlist did.
- The GDS is streamed from the final DEF by KLayout with the platform's layer
  map, so pins land on datatype 251, which sign-off reads as metal, and no
  copy to another datatype is needed. The cells' own layouts replace their
  LEF views and stay instances. Placement blockages are not streamed.
- The platform has no layout for the two SRAM macros. They stay empty cells,
  and sign-off takes them as black boxes with their LEF pins.

The first filler pass stopped with ``No fillers found for SLVTN``, because
the fill list held LVT cells only. SLVT fillers were added to the list.

Results
-------

::

  [INFO DPL-0001] Placed 695292 filler instances.
  PASS  lvs          7 of 7 items passed, 177 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  routing      5 of 5 items passed, 394 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  drc          3 of 3 items passed, 686 s

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - drc violations beyond the stock classes
     - 0
   * - stock drc markers (via arrays under the straps, cell abutment)
     - 74,282
   * - router violations
     - 0
   * - signal wire
     - 749 mm, none on M1, M8 or M9
   * - vias
     - 988,217
   * - lvs items
     - 7 of 7 (opens, shorts, ports, wells and the cells' layouts)
   * - GDS
     - 186 MB
   * - run time and peak memory of the three checks
     - 11.5 minutes, 11 GB

The stock markers are all of classes that the platform's own blocks show:
V7.M8.AUX.2 (21,630), V4.M5.AUX.2 (13,703), V5.M6.AUX.2 (12,119),
V2.M3.AUX.2 (6,630), M1.S.2 (6,001), LIG.S.4-5 (5,798), V6.M7.AUX.2 (4,771),
M4.S.5 (2,772) and a few hundred more in M5.S.5, GATE.S.1, LIG.LISD.S.7,
V0.S.1, M4.S.3, M4.S.4 and V1.S.4.

Views
-----

The hand-off views were written one corner a session from the functional
constraints without the ports' driving cells. The clock-to-output of
``m_axis_tvalid`` at the smallest load shows that each model took its own
corner:

.. list-table::
   :header-rows: 1

   * - corner
     - clock to m_axis_tvalid
   * - SS
     - 492 ps
   * - TT
     - 357 ps
   * - FF
     - 279 ps

Not checked
-----------

These checks ran on the layout of run 07. The RTL changed after it and the
whole flow was rebuilt from synthesis for run 09, so the deck results above
belong to that earlier layout. Timing, power and IR drop were not run here.
The macros' insides are not checked, since no layout exists for them.
