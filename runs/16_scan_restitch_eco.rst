Run 16: scan re-stitch ECO on the release 1.0 layout
====================================================

In the release 1.0 netlist the first stage of the ``trst_n`` synchronizer
into ``clk`` drove the SI pin of ``u_stream_in.port_beat[58]`` besides the
inverter to its own second stage (design review, R26). The stitch rule of
the layout flow keeps synchronizer stages off a chain's tail only, so chain
2 left the synchronizer from its first stage. We fixed it by a metal-only
ECO on the routed 1.0 database (``make restitch``) and signed off the ECO's
layout with its own configuration, ``signoff/ixora_pru_restitch.toml``.

``make signoff SIGNOFF_FLAGS=--record`` ran on 8 threads on a build whose
base was rebuilt from the frozen flow: ``make check-base`` found the final
DEF's sha256 equal to release 1.0's (994206fe...). The ECO's DEF has sha256
2a665151....

Synchronizer stages
-------------------

``make check-sync`` on the release 1.0 netlist found six synchronizers and
13 stages, and one fault::

  synchronizer u_bist_link.u_trst_sync (pru_sync), clock net clknet_leaf_20__4481_
    1 first  SDFHx1  stage  u_bist_link.u_trst_sync.first$_DFF_P_, to q through INVx1 u_bist_link.u_trst_sync._03_;
                            scan hop to u_stream_in.port_beat[58]$_SDFF_PP0_/SI
        outside its synchronizer: 1 pins, u_stream_in.port_beat[58]$_SDFF_PP0_/SI
  FAIL u_bist_link.u_trst_sync stage 1 (first) drives u_stream_in.port_beat[58]$_SDFF_PP0_/SI outside its synchronizer
  SYNC FAIL: 6 synchronizers, 13 stages in build/ixora_pru/final.v

The first stages of the request, seen and core reset synchronizers already
hopped to their own second stage. The acknowledge synchronizer and the TAP's
``trst_n`` synchronizer run on ``tck`` and are not scanned. The core reset
synchronizer's second stage, ``port_rst_n``, is an output of its
synchronizer, because the port flops take their reset from it. Besides those
resets it drives the SI of ``status_busy``. The check allows it and lists it,
because a value that has passed two stages is synchronized. Moving that hop
to the third stage, 124 um away in another chain, would have needed two hops
across the block and the rerouting of the logic reset's root net.

The re-stitch
-------------

``scripts/sync_restitch.py`` tried two orders for the offending stage: the
first stage moved ahead of its own second stage, or the second stage moved
behind the first. The first gave 10.6 um of new hops and the second 12.5 um,
and the second would have rerouted the second stage's output, which has 20
functional loads. Both flops and their neighbours sit on chain 2, so no chain
changes length (4 chains of 870 flops, 12 of 869).

.. list-table::
   :header-rows: 1

   * - SI pin of
     - release 1.0 driver
     - release 1.1 driver
   * - ``u_stream_in.port_beat[58]``
     - ``u_bist_link.u_trst_sync.first`` (1.3 um)
     - ``u_stream_in.port_beat[66]`` (2.4 um)
   * - ``u_bist_link.u_trst_sync.first``
     - ``u_stream_in.port_beat[66]`` (1.1 um)
     - ``u_stream_in.port_beat[42]`` (3.4 um)
   * - ``u_bist_link.u_trst_sync.q``
     - ``u_stream_in.port_beat[42]`` (1.4 um)
     - ``u_bist_link.u_trst_sync.first`` (4.8 um)

Distances are between the flops' origins. ``flow/restitch.tcl`` moves the
three SI pins, destroys the wires of the three nets that lose or gain a pin
(``_2016_``, ``_2040_``, ``u_bist_link.u_trst_sync._01_``), and routes them
again incrementally with no constraints loaded. The router finished with 0
violations in 2 seconds. Every other net of the DEF kept its wiring, byte
for byte.

Frozen check and goals
----------------------

::

  PASS  frozen       18 of 18 items passed
          note: netlist: frozen.except allows 3 changes
  PASS  goals        8 of 8 items passed
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

The configuration keeps ports, netlist, clock tree, placement, base layers,
pins, pin order and outline, and every wire and via from V5 to M9. Only the
three re-stitched flops are excepted from the netlist comparison. The new
wires lie on M1 to M5.

Timing before and after
-----------------------

Sign-off, release 1.0 (run 14) against the ECO (this run), worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, 1.0
     - setup, ECO
     - hold, 1.0
     - hold, ECO
   * - func, SS
     - +56.6
     - +56.6
     - +24.4
     - +24.4
   * - func, FF
     - +393.3
     - +393.3
     - +9.2
     - +9.2
   * - shift, SS
     - +1,150.5
     - +1,150.5
     - +24.4
     - +24.4
   * - shift, FF
     - +1,192.4
     - +1,192.4
     - +9.2
     - +9.2

The router's own timing of the new hops, in the ECO's timing session, gives
hold slack of +15.0 ps (first to second stage), +20.1 ps (``port_beat[42]``
to the first stage) and +19.1 ps (``port_beat[66]`` to ``port_beat[58]``) at
FF, and +41.8, +53.0 and +50.6 ps at SS. Every new hop meets hold, so no
other order was needed.

Resolution time of the first stages
-----------------------------------

Every synchronizer has an inverting gate between its stages, because the
kit's scan flops have QN only: an inverter, or a NOR2 where the stage has a
synchronous reset. The gate and its wires come out of the first stage's
resolution time. At SS, from the ECO's timing session:

.. list-table::
   :header-rows: 1

   * - synchronizer
     - clock
     - clock to QN, ps
     - gate and wires, ps
     - setup slack, ps
   * - ``u_reset_sync``
     - clk
     - 87.7
     - 29.1 (INVx1, 21 um to the second stage)
     - 1,068.9
   * - ``u_bist_link.u_trst_sync``
     - clk
     - 69.7 (67.3 in 1.0)
     - 16.5 (15.8 in 1.0)
     - 1,104.2
   * - ``u_bist_link.u_request_sync``
     - clk
     - 70.2
     - 15.8
     - 1,103.4
   * - ``u_bist_link.u_seen_sync``
     - clk
     - 70.8
     - 15.7
     - 1,103.0
   * - ``u_bist_link.u_acknowledge_sync``
     - tck
     - 59.3
     - 15.0
     - 9,875.9
   * - ``u_tap.u_trst_sync``
     - tck
     - 56.3
     - 13.3
     - 9,882.4

The re-stitch leaves the ``trst_n`` synchronizer's first stage with a longer
scan wire than before (4.8 um to its own second stage against 1.3 um to
``port_beat[58]``), so its output settles 3.1 ps later at SS. Its pins and
wire now all belong to its own synchronizer. The inverting gate and the
reset synchronizer's 21 um between stages stay weaknesses for the next full
rebuild, together with the stitch rule that let a chain leave a synchronizer
from its first stage.

Own checks
----------

::

  pass    check-scan      chain 2: length 870, 64 bits through, not inverted (all 16 chains pass)
  pass    check-reset
  pass    check-bist      passing run: BIST_STATUS 0003; fault on macro 9: BIST_STATUS 2001
  pass    check-targets   targets: 10 passed, 0 failed (port registers 13.0 ps off the mean)
  pass    check-sync      SYNC PASS: 6 synchronizers, 13 stages in build/ixora_pru/restitch.v
  pass    ir-report
  pass    check-sync-bad  SYNC FAIL on build/ixora_pru/final.v at stage 1 of u_bist_link.u_trst_sync
  make signoff: signed off; sign-off: SIGNOFF PASS ixora_pru_restitch: 29 passed; not applicable:
    antenna, rebuilt, levels, faults, record; 11 steps passed, 0 listed in signoff/pending, 0 failed

The run wrote the ECO's figures to ``runs/signoff.csv``. An earlier run of
the same stage, with the nets routed while the constraints were loaded, gave
another route of ``_2016_`` and the same verdict and figures.

Not checked
-----------

- Capture through the new hops in test mode, since the scan check only
  shifts.
- The functional loads of the reset synchronizer's second stage, which the
  plan gives it and the ECO leaves as they are.
