Ixora-PRU integration notes
===========================

Ixora-PRU is one hard block, ``ixora_pru``, instantiated twice in the SoC, once
per vision cluster. These notes give what chip integration needs to place,
supply, clock and test it.

Placement
---------

- Each instance is placed unrotated and unmirrored (orientation N), with its
  lower-left die corner at a VDD bump site of the package minus (25, 25) um.
  The bump sites lie on a 50 um grid, VDD where i + j is even. The block's own
  sites at (25 + 50i, 25 + 50j) um then carry the nets that its grid and its
  IR analysis assume. A corner that only matches the grid modulo 50 um can put
  VSS where VDD is expected.
- The north edge abuts the vision-fabric port. Its 268 pins are on M5 at a
  0.768 um pitch, centred on the edge, in the order of the pin-order file
  delivered with the views.
- The highest bump row over the block carries other blocks' signals and feeds
  nothing in the block.

Supply
------

- VDD and VSS only. The block's grid reaches M9, and it is fed only at the
  bump sites that the source script lists for the frozen outline.
- The static drop budget is 3% per rail at 1.25 times the peak workload's
  power, or 2.4% at that power, and the whole of it is spent inside the
  block. A drop in the package or in a grid above the block comes on top and
  must be budgeted by the SoC.
- The macro power in the IR analysis is an estimate: 3.5 mW for each 256x128
  macro and 2.0 mW for each 256x64 macro, added to each macro's Liberty power.

Clocks and resets
-----------------

- ``clk`` at 800 MHz and ``tck`` at up to 100 MHz are asynchronous. Both enter
  on the west edge.
- ``rst_n`` and ``trst_n`` are asynchronous at the pins and synchronized
  inside. Their minimum lengths and effects are in the interface note, Resets.
- ``test_mode`` changes only while ``rst_n`` is low. In functional mode tie
  ``test_mode`` and ``scan_en`` low.

Timing at the ports
-------------------

The stream and status ports are timed against the mean clock arrival at the
block's port registers. The block assumes that its inputs arrive 500 ps after
the clock edge, and that its stream outputs are needed 550 ps and its status
outputs 625 ps before the next edge, with the drivers and loads of the
specification's limits.

Test
----

- 16 scan chains from ``scan_in[15:0]`` on the west edge to ``scan_out[15:0]``
  on the east edge, shifted by ``tck`` with ``test_mode`` and ``scan_en``
  high. The chains invert, because the scan flops have only an inverted
  output.
- Memory BIST is started and read through the TAP (interface note, Test access
  port). The IDCODE manufacturer field is 0 and must be set by the SoC if a
  JEDEC code is wanted.

Hand-off views
--------------

``make views`` writes the views from the final database:

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - ``ixora_pru.gds``
     - the block with the cells' layouts merged; the SRAMs stay empty cells
   * - ``ixora_pru.lef``
     - the abstract; its supply pins are the M9 strap pieces under the 12
       feeding bumps' pads (24 a net) and the straps' ends at the die edge
   * - ``ixora_pru_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - a timing model for each corner
   * - ``ixora_pru_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the extracted wires for each corner
   * - ``ixora_pru.v``
     - the final netlist, without fillers
   * - ``ixora_pru_func.sdc``, ``ixora_pru_shift.sdc``
     - the constraints of each mode as the final database reads them
   * - ``ixora_pru_north_pins.txt``
     - the north pin order, west to east

Each timing model is written in a session with only its own corner loaded,
because with several corners loaded the fast model took the slow corner's
clock-to-output and would hide hold misses at the top. The models are timed
without the ports' driving cells, so that the SoC's own drivers count once.
From the views of run 12, ``status_done`` has a clock-to-output of 528 ps at
SS, 380 ps at TT and 296 ps at FF at the smallest load and clock slew.

For the SoC's clock tree and its hold margins:

- Sign-off reads the mean clock arrival at the port registers of the run 12
  layout as 352 ps at SS, 262 ps at TT and 211 ps at FF.
- The worst hold slack inside the block is +9.1 ps at FF. Flat timing of a
  block inside its top can read hold a few ps worse than the block alone.
- Paths through the SRAMs rest on their typical-only timing views, with a 10%
  derate at the other corners.
