Run 15: the view read-back on the 1.0 layout
============================================

The read-back of release 1.0's views failed on ``m_axis_tready``'s arcs and
on the shift SDC's reference pin (run 14). We traced both, changed the view
flow and wrote the timing models and both SDCs again on the 1.0 build (final
DEF sha256 994206fe..., no layout stage rerun, no layout input changed).
``make views-check`` now fails on one item, and the fault there lies in the
check's library for the clock gates, which was left as it is.

::

  pass  lib.ss.setup             worst s_axis_tdata[88]: Liberty -113.73 ps, netlist -113.46 ps, -0.27 ps
  pass  lib.ss.hold              worst s_axis_tvalid: Liberty 158.40 ps, netlist 158.68 ps, -0.28 ps
  pass  sdc.func.reference.clk   u_accumulator.sum_q[19][18] at 350.9 ps; source gives
                                 u_projection.product_b_q[16] at 350.9 ps (SS), -0.0 ps
  FAIL  sdc.shift.reference.tck  source [u_stream_out.issue_index[3], 371.18],
                                 view [u_accumulator.sum_q[4][12], none]
  VIEWS FAIL: 41 passed, 1 failed

``views-check-bad`` (two north pins swapped in a copy of the abstract) still
fails on those two pins.

Inputs on one net
-----------------

``m_axis_tready`` passes three hold buffers and an input buffer into the
load-enable logic of the 139 output registers. We reported its worst setup
and hold paths stage by stage in the model session and in the read-back's
OpenSTA on the same SS SPEF. Driver, slew and load were the same on both
sides: the model's first table entry is at zero slew on the clock and on the
data, as the read-back sets them, and the port sees the 0.76 fF of one
BUFx4 in both. Every stage agreed within 0.2 ps except two gates:

- ``u_stream_out._2765_`` (OA332x1), whose A2 and A3 sit on one net: 68.04
  ps against 59.14 ps on the setup path. The router's delay report gives
  59.10 ps from the table and 8.94 ps for inputs that switch together.
- ``u_stream_out._2527_`` (AO33x2), whose A1 and B1 sit on one net: 21.51
  ps against 29.15 ps on the hold path.

The router's timer takes inputs of a gate on one net as switching together,
and OpenSTA, in sign-off and in the read-back, times them one by one. The
model sessions now turn that off before writing each model.

.. list-table::
   :header-rows: 1

   * - ``m_axis_tready``, ps
     - netlist
     - release 1.0 model
     - now
   * - SS setup
     - 155.04
     - 164.10
     - 154.84
   * - SS hold
     - 180.74
     - 188.39
     - 180.62
   * - TT setup
     - 104.40
     - 111.20
     - 104.36
   * - TT hold
     - 134.50
     - 139.44
     - 134.51
   * - FF setup
     - 77.41
     - 82.94
     - 77.39
   * - FF hold
     - 107.67
     - 110.60
     - 107.66

No other arc moved.

Shift reference
---------------

The views' SDCs were written by the base flow's ``read_modes``, which reads
``shift.sdc`` before the shift scenes exist. ``at_mean_arrival tck`` then
measures on the functional scenes, where tck reaches only the TAP registers,
and took ``u_tap.data_shift[16]``. The session also had no wires. With the
shift scenes defined first but no wires, the core tree's mean on tck came
out at 245.8 ps at SS, against 373.6 ps with the extracted wires, and the
pick was ``u_set_b.rec_data[10]``.

``read_view_modes`` (``flow/view_modes.tcl``) reads a SPEF file, defines a
shift scene for each functional scene on the same libraries and wires, and
only then reads ``shift.sdc``. It also runs in a session of one corner,
where it names the functional scene after the corner. The abstract session
calls it on the SS hand-off SPEF, and the base flow keeps ``read_modes``.
With two corners it takes ``u_accumulator.sum_q[4][12]`` (373.57 ps at SS,
223.25 ps at FF, against means of 373.57 and 223.24 ps), behind the
accumulator's clock gate as sign-off's own choice at SS,
``u_accumulator.sum_q[25][45]``, is.

The read-back cannot time that register. It reads the kit's SEQ libraries,
whose clock gates carry ``when : "(ENA) + (!ENA * SE)"`` on the CLK to GCLK
arc. With ``scan_en`` at 1, OpenSTA then shows only ``(tck v)`` arrivals at
every register behind a gate, in sta and in openroad alike. Its source pick
is therefore the ungated register nearest the mean, and a gated view pick
reads "none". Sign-off reads copies of the SEQ libraries in which that
condition is removed from the ten clock-gate cells, and its pick at every
corner is a gated register.

We ran the read-back once more, unchanged, with sign-off's SEQ copies in
place of the kit's. This was a trial only.

.. list-table::
   :header-rows: 1

   * - shift reference at SS
     - kit's library
     - sign-off's library
   * - source constraints
     - issue_index[3], 371.2 ps
     - buffer_q[0][0], 373.7 ps
   * - release 1.0 view
     - data_shift[16], 352.2 ps, -19.0
     - data_shift[16], 352.2 ps, -21.5
   * - view now
     - sum_q[4][12], none
     - sum_q[4][12], 373.7 ps, +0.0

The check corrected
-------------------

The read-back's constraint sessions now read copies of the sequential
libraries without that condition, as sign-off's timing does (the project's
checks, Hand-off views). Its own choice from the source constraints is then
``u_robust_weight.buffer_q[0][0]`` at 373.7 ps, a gated register as well.
On the release 1.0 views the item still fails, at -21.5 ps, and on the views
written from the scan ECO's layout (run 16) the read-back passes, 42 of 42
items, with the shift reference at +0.0 ps.

Not run
-------

- ``make signoff`` and the layout stages. The layout stages' content stamps
  were compared with their inputs and are unchanged.
- The timing ECO with ``read_view_modes``; only sessions that write the
  SDCs were run with it.
