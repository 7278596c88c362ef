Ixora-PRU test plan
===================

The top-level testbench ``ixora_pru_tb`` is written from the interface note
alone and sees the block only at its ports. It drives the correspondence
stream from the reference model's cases in ``tests/cases/``, checks every
result beat against the model bit for bit, and drives the test access port
like a JTAG host. The same bench runs in Verilator (two-state) and in the
four-state simulator. Each run is one ``+test=NAME`` entry and ends with
``BENCH PASS`` or ``BENCH FAIL``.

Testbench
---------

The bench is split into one file per part:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/ixora_pru_tb.sv``
     - clocks, resets, case loading, port monitor and the runs
   * - ``tb/pru_axis_source.sv``
     - correspondence stream source with random gaps and long holds
   * - ``tb/pru_axis_sink.sv``
     - result stream sink, ``m_axis_tready`` pacing, beat checks
   * - ``tb/pru_tap_driver.sv``
     - TAP state moves, instruction and data scans
   * - ``tb/pru_tb_pkg.sv``
     - TAP codes, status bits and the bench's own random generator
   * - ``tb/pru_rtl_checks.sv``
     - checks bound into the loader, the solver and the reciprocal, compiled
       with the unit testbenches (see Checks bound into the units)

``clk`` runs at the ``+period_ns`` given on the command line (1.0 ns at
sign-off from release 3.0, 1.25 ns before) and ``tck`` at 10 ns. At 1.0 ns
every ``tck`` edge comes 0.8 ns after a rising edge of ``clk``, and at
1.25 ns 0.175 ns after one. Every run starts with both resets low from
time zero at their minimum lengths: ``rst_n`` for 4 ``clk`` cycles and ``trst_n`` for 4 ``tck``
cycles. ``scan_en`` and ``scan_in`` stay 0, and so does ``test_mode`` outside
the ``test_mode`` run. The bench keeps its
own random generator, seeded by ``+seed``, so that a reseeded ``$urandom``
cannot change a run.

In the netlist simulations every flop, including the output flops, starts at
a random value or at all ones, and so does every bench variable that has no
initial value. The interface note fixes the outputs only once the reset has
reached their flops, so the power-up counts as a fall of ``rst_n`` at time
zero. The result sink samples nothing before the third ``clk`` edge, where
the stream ports must be closed, and starts from an empty state there.
``m_axis_tready`` is held low from time zero until ``rst_n`` rises. From the
third edge on, the power-up is judged like any other core reset (see Reset
checks).

Inputs change a quarter of a cycle after the rising edge of their clock. The
``clk`` outputs are sampled 5% of a cycle after each edge and again 10%
before the next one, and the two samples must match. ``tdo`` is sampled 0.5 ns
after each falling edge of ``tck`` and 0.6 ns before the next one. A
combinational path from any input to an output shows up as a difference.

With ``test_mode`` high the core runs on ``tck``, so the stream inputs, the
output samples and the cycle counts then follow ``tck`` in the same way.
``clk`` keeps running. The change of ``test_mode`` during ``rst_n`` can give
the core an extra clock edge, so two samples with an edge between them are not
compared.

A case is loaded with ``$readmemh``. A missing or malformed case file fails
the run. The bench splits each case into packets by the loading rules, so
that it knows which beats form a problem and which packets belong to no
problem and must raise ``status_error``.

Checks in every run
-------------------

- Every result beat equals the expected one in order, with ``m_axis_tuser``
  and ``m_axis_tlast``. A beat that is not expected fails.
- A presented result beat stays, unchanged, until it transfers (except
  across a core reset).
- ``status_done`` is high in exactly the cycle after the last beat of a
  packet transfers, and low otherwise. It is not judged from the fall of
  ``rst_n`` to the fourth edge after its rise.
- ``status_converged`` and ``status_error`` equal the summary word's bits 24
  and 25 of that packet in the ``status_done`` cycle, and change at no other
  time except a core reset. ``status_error`` may also rise from the first
  beat of a packet that belongs to no problem, must be high within 16 cycles
  of its last beat, and must stay high until the next ``status_done``.
- ``status_busy`` is high whenever ``m_axis_tvalid`` is high (outside that
  window), and from the first edge after the first beat of a problem's
  configuration packet transfers until its last result beat transfers. When
  the last packet ends after the last stream beat, it falls within 2 edges of
  that packet's end.
- The summary word's n and its short-packet, surplus and n-is-0 bits (10:0,
  27, 28 and 31), with bit 25 where any of them is set, follow from the
  configured count and the number of records sent, by the loading rules.
  The bench works them out itself, so that the model is held to the rules
  as well.
- After a core reset the stream ports are closed, and the status lines are
  low, as given in the next section.
- No output is unknown after the power-up reset (four-state run).
- A watchdog ends the run after 3,000,000 ``clk`` cycles, and every wait has
  its own limit.

Reset checks
~~~~~~~~~~~~

``rst_n`` is released a quarter of a cycle after a rising edge, and falls at
a random point between edges, or at time zero for the power-up. With edges
counted from the fall, the bench checks:

- ``s_axis_tready`` and ``m_axis_tvalid`` low after the third edge, up to and
  including the second edge after ``rst_n`` rises
- every status line low after the fifth edge, up to and including the third
  edge after ``rst_n`` rises
- a beat that waited through the reset transfers at the fourth edge after
  the rise, the first at which ``s_axis_tready`` can be high, and its problem
  completes

At the third edge the bench drops every expected result, since queued
problems and results are lost. The source keeps ``s_axis_tvalid`` high and
finishes the packet that it was sending. If no beat of a problem's
configuration packet had gone in, the whole problem goes in and its result
is expected. Otherwise the rest of the packet belongs to no problem and must
raise ``status_error``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - covers
   * - ``+test=workload``
     - ``workload`` (two 1,024-record problems) at one beat per cycle with
       ``m_axis_tready`` high, then ``pass_n1024``, ``pass_n0``,
       ``pass_scene_zmin0`` and ``pass_scene_zmin0p1``; checks that the
       second problem's records load at one beat per cycle while the first
       problem is refined, and that each pass length is within the limit;
       prints ``peak_start_ns``, ``peak_end_ns`` and ``pass_cycles``
     - throughput, peak workload window for the power analysis, R13
   * - ``+test=converge``
     - ``huber_small``, ``cauchy_small``, ``outliers_r1``, ``reject_r3``,
       ``priors_unequal``, ``behind_camera``, ``camera_far``,
       ``camera_near``, ``zmin_64``, ``damping_clamps``, ``zmin_small``,
       ``depth_power_two`` and ``residual_saturated`` back to back, then
       ``zmin_zero``, ``zmin_zero_plane``, ``zmin_crossing``,
       ``depth_bound_zero``, ``step_below_scale`` and ``depth_bound_edge``,
       each on a drained block and followed by its reference check
     - R1, R3, R16, both robust functions, other intrinsics and z_min,
       the damping limits, z_min below 0.0625 m and its 2^-14 m floor,
       depths of exactly a power of two, the residual-saturated flag,
       refinement at a z_min of 0, a record at the camera plane, records
       that cross z_min, a starting depth bound of 0, an accepted step
       that brings every record below the column scale, a depth bound at
       the top of its bit length
   * - ``+test=backpressure +seed=N``
     - ``back_to_back`` with random gaps on the source and random
       ``m_axis_tready`` with single-cycle pulses and long holds. Odd seeds
       use frequent short stalls, even seeds sparse ready pulses and holds of
       up to 1,500 cycles. ``m_axis_tready`` is held low from the start until
       the third problem's configuration has gone in (so across the first
       final pass and the second problem's start), and again from the end of
       the first packet until the second header has waited up to 400 cycles
     - R2, R5
   * - ``+test=errors``
     - first ``records_dropped`` on the idle block (see Record packets with
       no configuration), then one case at a time: ``count_1``,
       ``short_config``, ``count_0``, ``records_no_config``, ``count_1024``,
       ``count_over``, ``count_1500`` (a count of 1,500 and 1,500 records,
       so surplus but not short), ``count_1500_short`` (1,100 records, short
       and surplus), ``short_records``, ``repeated_config``, ``long_config``,
       ``zero_priors``; the summary bits come from the model's header. Then
       ``count_1`` and ``huber_small`` with every reserved field of the
       control word and of the records set at random, which must give the
       model's result unchanged, and ``count_1024`` with a count of 2,047,
       which must load 1,024 records and add the short-packet error (bits 27
       and 25) to the model's header
     - loading rules, R14, R15, error and status lines
   * - ``+test=reset_core``
     - ``rst_n`` falls after 0, 2, 4, 6, 9, 40 and 68 beats of
       ``huber_small`` (71 beats) with ``s_axis_tvalid`` held high, so that
       the ports close in the configuration packet, at its end, in the
       records and after the last record; a problem waiting through the
       reset; a held header; a result packet cut in the middle; BIST cut by
       ``rst_n``; a request raised while ``rst_n`` is low; the TAP
       instruction kept through ``rst_n``
     - R4, R7, R8, R17
   * - ``+test=reset_tap``
     - five ``trst_n`` pulses during ``back_to_back`` traffic, most in the
       middle of a scan, each followed by an IDCODE read from the first
       ``tck`` cycle after release; ``trst_n`` during BIST with ``tck``
       running and with ``tck`` stopped
     - R7, reset of the test domain alone
   * - ``+test=reset_both +seed=N``
     - both resets at minimum length from six random states: in traffic,
       during BIST, and with a header held; then a problem, IDCODE and
       BIST_STATUS
     - R4, R7
   * - ``+test=handshake``
     - the BIST request is written, and ``rst_n`` alone, ``trst_n`` alone or
       both start 0 to 23 ``clk`` cycles after Update-DR, then every fourth
       cycle up to 64, which spans the request's crossing into ``clk`` and
       the answer's crossing back into ``tck``; no run may follow, and every
       twelfth case is followed by a passing run and a problem
     - R7
   * - ``+test=bist``
     - a passing run with a problem offered during it, ``rst_n`` alone four
       times while a passing answer is shown and the request is still high,
       injected faults on macros 0, 7 and 11, refusal while a problem loads,
       while it is refined and while its result is held, abort by ``rst_n``,
       by ``trst_n`` and by both, a request raised during ``rst_n``, and a
       request timed against the first beat of a problem (see below)
     - R6 (result only), R7, R19
   * - ``+test=test_mode``
     - ``test_mode`` rises during ``rst_n``, then ``huber_small``,
       ``count_1`` and a passing BIST run with the core on ``tck`` while
       ``clk`` keeps running; ``test_mode`` falls during ``rst_n`` and
       ``count_1`` runs on ``clk`` again
     - the clock multiplexer
   * - ``+test=tap``
     - IDCODE after ``trst_n`` and after Test-Logic-Reset by ``tms``, the
       instruction capture value, BYPASS for ``1111`` and every unused code,
       IDCODE and BYPASS while ``rst_n`` is low
     - TAP

During every BIST run the bench checks that ``s_axis_tready`` and
``m_axis_tvalid`` are low and ``status_busy`` is high, that BIST_STATUS read
during the run shows none of done, pass, aborted and refused, and that
``status_busy`` stays high for 2,560 to 2,600 cycles. BIST_STATUS must read
``0003`` after a passing run, ``0001`` with the selected macro's fail bit
after an injected fault, and ``0000`` once the request has fallen. Writing
the request high a second time must start no run, and a fall followed at
once by a new rise, in two scans that follow each other, must start one.
When ``rst_n`` alone follows a passing run with the request still high,
BIST_STATUS must change from ``0003`` to aborted (``0004``, done not
checked) without a run. The reset clears the core's side of the answer
handshake while ``tck`` still shows the old answer, so the new answer must
wait until ``tck`` has seen the old one withdrawn.

For the timed request the source holds ``count_1`` back, the request is
written, and the configuration packet's first beat is offered 0 to 11 ``clk``
cycles after Update-DR, with ``s_axis_tvalid`` then held until the beat
transfers. A beat that goes in before BIST closes ``s_axis_tready`` leaves a
configuration held, so the answer must be refused. A later beat must wait
through a passing run and go in no earlier than 2,560 cycles after Update-DR.
In both cases the problem must then complete. Once a beat has waited, no later
offset may be refused, and the run fails unless both answers are seen, so that
the offsets span the closing edge (at 1.25 ns, beats offered up to 6 cycles
after Update-DR are refused).

Pass length
-----------

``pass_cycles`` is the length of one accumulation pass over 1,024 records,
pipeline fill included. For a problem, T is the number of ``clk`` edges from
the transfer of its last record to the first cycle in which
``m_axis_tvalid`` is high for its first header beat. The run measures T for
``pass_n1024`` (1,024 records, iteration limit 0, so exactly the starting and
the final pass) and for ``pass_n0`` (n of 0, which runs no pass), each on an
idle block with ``m_axis_tready`` high, and prints

``pass_cycles = (T(pass_n1024) - T(pass_n0)) / 2``, rounded up.

The difference removes the fixed cost of starting a problem and loading the
header. Any per-pass cost of the solver (converting the pose for the front
end) stays in the figure, which therefore slightly overstates the pass.

Two more cases time the pass on an ordinary scene at a small z_min.
``pass_scene_zmin0`` and ``pass_scene_zmin0p1`` hold the same 1,024 records
and differ only in z_min, which is 0 in the first and 0.1 m in the second.
The camera has fx 1,200 px, fy 1,130 px and its principal point at (960,
540) px, the records are spread over a 1920 x 1080 image at 8 to 40 m in
front of the start pose, and the iteration limit is 0. The run measures T
for each of them as for ``pass_n1024``, and gives each its own
``pass_cycles`` against ``pass_n0`` by the formula above.

The bench fails when the figure of ``pass_n1024`` or of either scene is
above the specification's limit, 9,400 cycles at six lanes or 14,520 at
four, for example with "pass_scene_zmin0: pass_cycles 13947 above 9400".
The lane count cannot be seen at the ports, so the bench takes it from
``+lanes`` and assumes 6 without it. At a count with no stated limit it
prints the figures as not judged. ``+test=pass_length`` runs only the four
pass length cases, on a block just out of reset.

Both scenes give 9,308 cycles, like ``pass_n1024`` (run 36), and fail on
release 4.1, which ran their starting pass twice (13,947 cycles).

At the six lanes of the block a pass reads one record every 9 cycles. The
workload run prints ``pass_cycles`` 9,308 for ``pass_n1024`` and both
scenes, against the specification's limit of 9,400 (run 36), and release
3.0 printed 14,429 at four lanes (run 27). The plan's chapter on release
4.0 takes the figure apart, and its chapter on release 4.3 gives the one
cycle that release 4.3 saves.

Peak window
-----------

The peak workload is the accumulation pass with every lane busy while the
other set loads at one beat per cycle. At six lanes every lane is busy in
every cycle of a pass once the first record has reached the accumulator. In
``workload`` the second problem's configuration can go in only once the
first problem has started, so its records load while the first problem's
starting pass runs. The window opens at the transfer of the second problem's
257th record, which leaves the first pass at least 256 cycles to fill its
pipeline, 256 ns at 1 GHz, and closes at the transfer of its last record.
The run fails if those records take more than 8 cycles beyond one per beat,
or if the first problem's result appears before they have loaded.

Record packets with no configuration
------------------------------------

``records_dropped`` holds record packets of 1, 2, 7 and 30 beats and no
configuration packet. The source sends each packet on consecutive cycles
and stops after its last beat, with 10 idle cycles before the first packet
and 20 after each. From the first idle cycle to the last, ``status_busy``
must be low in every cycle, because nothing is held and BIST does not run.
The run fails if a packet does not go in on consecutive cycles. The checks
of every run see ``status_error`` rise after each packet.

Saturated residuals
-------------------

The residual is held in 18 bits at 2^-4 px, so a component beyond about
8,192 px saturates and sets bit 50 of the record's result entry.
``residual_saturated`` is the only case whose expected output has that bit
set. It is a 40-point scene (fx 800 px) with six more records at tangents
of 12 to 16 off the axis, observed inside the image, with a prior of 0.01
and an iteration limit of 3:

- four in front of z_min, far off in u, in v or in both, whose entries carry
  bit 50 (entries 3, 12, 19 and 26, so both halves of a result beat)
- one excluded and one behind z_min, whose entries must keep bit 50 at 0

The low prior keeps the far records from pulling the pose, since a Huber
term's gradient grows with the square of the tangent, so the four still
saturate in the final pass. We checked the case on a copy of the projection
that never sets the flag: the converge run failed on the four entries
(beats 5, 10, 13 and 17 of its packet, header included), which differed from
the model only in bit 50, and every other run passed.

Reference check
---------------

The model and the RTL share their arithmetic, so a fault in both passes the
bit-for-bit compare. Six cases are therefore also held to the
double-precision reference (``model/lm_reference.py``). ``zmin_zero`` is one
scene sent twice, at a z_min of 0 and of 0.5 m:

- fx 1,000 px, fy 1,040 px, cx 960 px, cy 540 px, Huber with k of 3 px
- lambda0 1e-3, factors 10 and 0.1, damping from 1e-7 to 1e7, iteration
  limit 40, eps 1e-12
- 200 points at depths of 8 to 40 m, spread over the image and observed from
  the true pose with 0.5 px of noise, and 10 of them moved by 20 to 80 px
- a start pose 0.3 to 1 degree and up to 0.3 m from the true pose

No point comes near either z_min, so both problems have the same reference
result.

``zmin_zero_plane`` and ``zmin_crossing`` place records where the column
scale of the translation terms is hardest to choose. Both use fx and fy of
800 px, cx 640 px, cy 360 px, Huber with k of 2 px, the damping of
``zmin_zero``, an iteration limit of 40 and eps 1e-10:

- ``zmin_zero_plane`` holds 100 points at 8 to 40 m with 0.5 px of noise
  and a start about 2 mm and 0.0005 rad from the true pose, and one more
  record at (0.5, 0.2, -0.01) m in the frame of the starting camera, at a
  z_min of 0. That record stays behind the camera throughout and adds
  8,182 px^2 to every cost.
- ``zmin_crossing`` holds ten points 1.6 m in front of the true camera and
  90 at 10 to 40 m, with 0.3 px of noise, and a start 0.8 m forward and
  6 cm to the side, at a z_min of 1 m. The near ten start behind z_min, and
  the optimum lies only where the solve has moved them in front of it.

``depth_bound_zero`` and ``step_below_scale`` check that the column scale
follows the records after a pass is kept. In the first the starting scale
comes from a depth bound of 0, and in the second an accepted step brings
every record below the scale of the starting pass. Both use Huber with k of
3 px, lambda0 2^-10, factors 4 and 0.25, a damping maximum of 65,536, eps
1e-12, an iteration limit of 40, a z_min of 0 and a prior weight of 1.0 on
every record (held as 0xFFFF):

- ``depth_bound_zero`` has fx 1,096.72 px, fy 1,117.62 px, cx 926.12 px,
  cy 501.44 px and a damping minimum of 2^-16. The starting camera lies
  211.6 m from the world origin, and the true pose 0.5 to 1 degree and up
  to 0.2 m on each axis from it. 200 points lie over the image at 8 to
  40 m in front of the start, and three more at 1.94, 1.98 and 2.00 m, all
  observed with 0.5 px of noise. The nearest, (172.066, 82.848, 92.414) m,
  has a coarse depth equal to its error E in the loader (354 at 2^-8 m,
  about 1.38 m), so its depth bound is 0. The generator draws the starting
  pose until that holds, prints it, and fails if the problem's bound over
  all records is not 0.
- ``step_below_scale`` has fx 1,076.60 px, fy 1,055.08 px, cx 930.34 px,
  cy 559.30 px and a damping minimum of 1e-7. 120 points lie 1.5 to 3 m in
  front of the true camera, each observed at the projection of the point
  as its record holds it, so the 2^-4 px observation field is the only
  error. The start is the true pose moved 32.85 m back along its optical
  axis, which puts the records 34.4 to 35.8 m ahead of it.

``depth_bound_edge`` holds the loader's depth bound at the top of its bit
length, where one unit more in the coarse depth would raise the starting
scale by a bit. It has fx 1,210 px, fy 1,190 px, cx 960 px, cy 540 px,
Huber with k of 3 px, the damping of ``zmin_zero``, an iteration limit of
40, eps 1e-12, a z_min of 0.1 m and a prior weight of 1.0 on every record.
The starting camera lies 1.38 m from the world origin, and the true pose
0.3 to 1 degree and up to 0.3 m from it. 150 points lie over the image at
9.06 to 39.46 m in front of the start and one at 8.074 m, all observed with
0.5 px of noise. The generator moves the near record out along its ray in
steps of 2^-14 m until its lower end in the loader is 2,047 units of
2^-8 m (a coarse depth of 2,064 and an error E of 17), the largest bound of
bit length 17. Its own depth has bit length 18, so the starting pass runs
one bit below the scale of its nearest record, meets it, and the first
attempt solves its equations. The generator fails if the problem's bound is
not 17 or the record's bit length is not 18. The model converges after 11
attempts at 44.58 px^2, with a rotation gap of 2.5e-6 and a translation gap
of 0.12 mm.

The generator writes ``NAME.ref.hex`` beside each case. For each problem it
holds the reference's cost, its pose in header order, two pose bounds and a
cost bound, all as binary64. After the run the bench requires of each
problem:

- converged, with no error bit
- a cost within the cost bound of the reference's
- a rotation gap (the Frobenius norm of the difference of the rotation
  matrices) and a translation gap, in m, each within its bound

The pose bounds are one standard deviation of the reference pose under the
observation noise. The covariance of the twist is the noise variance times
the inverse of the reference's normal matrix at its optimum. The rotation
bound is the square root of twice the sum of the three rotation variances,
and the translation bound the square root of the sum of the three
translation variances. The block's fixed-point arithmetic may therefore move
the pose by less than the noise already does.

``step_below_scale`` has no noise, so its bounds use the block's own
resolution instead. The block truncates each record's cost to 2^-8 px^2 and
so sees no residual below 2^-3.5 px. Every pose at which all N residuals
stay below that is an optimum to it, and that spread of the pose is about
the one that a noise of 2^-3.5 sqrt(N/6) px gives over the six pose
parameters. For 120 records that is 0.40 px. The observation field's own 2^-4/sqrt(12) px
would make the bounds 22 times tighter. We ran the release 4.2 model on 80
noiseless scenes of this kind with starts 0 to 28 m behind, all of which
converged: their poses lay up to 20 times the tighter bounds from the
reference, and within 0.9 of the bounds used.

The cost bound is 0.5% of the reference's cost without the records behind
z_min, plus 2^-8 px^2 for every record that is not excluded. The block
truncates each record's cost to 2^-8 px^2, so its cost lies up to that much
below the reference's at the same pose (about 0.002 px^2 a record in these
cases). The fixed term of a record behind z_min is left out because 0.5% of
it would be 41 px^2.

.. list-table::
   :header-rows: 1

   * - case
     - reference cost (px^2)
     - cost bound (px^2)
     - rotation bound
     - translation bound (mm)
   * - ``zmin_zero``
     - 1,692.33
     - 9.24
     - 1.6e-4
     - 2.3
   * - ``zmin_zero_plane``
     - 8,202.66
     - 0.50
     - 2.9e-4
     - 3.9
   * - ``zmin_crossing``
     - 7.67
     - 0.43
     - 1.35e-4
     - 0.50
   * - ``depth_bound_zero``
     - 48.57
     - 1.04
     - 1.14e-4
     - 1.3
   * - ``step_below_scale``
     - 0.035
     - 0.47
     - 2.4e-4
     - 0.40
   * - ``depth_bound_edge``
     - 44.79
     - 0.81
     - 1.6e-4
     - 2.3

In ``zmin_zero`` a start 0.3 degree away lies 7.4e-3 from the reference, 47
times the rotation bound. We ran the release 4.0 model on 40 other seeds of
the scene. At 0.5 m every problem converged with its pose within 12% of both
bounds and its cost within 0.09% of the reference's. At a z_min of 0, where
that release scales the first three Jacobian columns to fx/2^-14 m, every
problem ended after 40 attempts with bit 26 set, at least 50 times the
rotation bound from the reference.

The other two cases fail on the column-scale rule of commit 893aa29, which
we built with its own model's expected outputs, so that every beat matched
and only the reference check failed. In ``zmin_zero_plane`` the record
behind the camera set the starting scale, every attempt was a bad pivot and
the block returned the starting pose with bit 26 (8,206.4 px^2, rotation
gap 8.7e-4). In ``zmin_crossing`` a candidate that brought the near ten
in front of z_min, below the kept pose's column scale, was rejected whatever
its cost, and the block stopped at 83,720 px^2, 0.60 m from the reference. From commit 3c366b8 both converge with every gap within
an eighth of its bound.

``depth_bound_zero`` and ``step_below_scale`` fail on release 4.2. We
built the converge run in Verilator on the release 4.2 RTL. Every result beat
matched the model, and each reference check failed on cost, rotation,
translation and summary:

.. list-table::
   :header-rows: 1

   * - case
     - release 4.2
     - reference
   * - ``depth_bound_zero``
     - the starting pass takes the column scale of z_min, every attempt is
       a bad pivot, and the block returns the starting pose with bit 26 and
       lambda 65,536 at 12,234 px^2, 2.0 m and 2.1e-2 from the reference
     - 48.57 px^2, converged after 4 attempts
   * - ``step_below_scale``
     - attempts 1 to 7 are rejected, attempt 8 is accepted (201,688 to
       120,332 px^2) with all 120 records below the kept scale, and 9 to 40
       are bad pivots, so the block stops with bit 26 at 120,332 px^2,
       2.75 m from the reference
     - 0.035 px^2, converged after 17 attempts

The bench prints, for example, "depth_bound_zero problem 0: cost 12234.035
px^2 is not within 1.036 px^2 of the reference's 48.571" and
"step_below_scale problem 0: translation 2.75e+00 m from the reference,
bound 3.95e-04 m". ``python3 -m model.problem`` holds three more scenes like
``depth_bound_zero`` (cameras 203.5, 227 and 246.5 m from the origin) and
seven like ``step_below_scale`` (starts 25, 32.85 and 40 m behind at z_min 0
and 0.5 m, and 36 m behind with lambda0 1e-6) to the double-precision
optimum, the noiseless ones within 2^-8 px^2 a record. All ten fail on the
release 4.2 model.

On release 4.3, where a kept pass that missed its scale runs again, both
cases converge with every gap within half its bound (run 36):

.. list-table::
   :header-rows: 1

   * - case
     - cost (px^2)
     - rotation gap
     - translation gap (mm)
     - attempts
   * - ``depth_bound_zero``
     - 47.87 (reference 48.57)
     - 8.2e-6
     - 0.56
     - 16
   * - ``step_below_scale``
     - 0.000 (reference 0.035)
     - 8.1e-6
     - 0.022
     - 25

TAP in shift mode (release 2.1)
-------------------------------

The TAP's two clock gates take a constant 0 as their test enable, as the
release 2.1 ECO made them and as the RTL has them from release 3.0. In
release 2.0 they took ``scan_en``, so in shift mode shift register bits 31:16
and 15:8 loaded on every ``tck`` and kept shifting outside Capture-DR and
Shift-DR. The ``+test=tap +tap_shift`` run runs this test after
``test_tap``. Sign-off allows twelve runs at most, so it adds none.

The test runs as follows:

- ``rst_n`` falls and stays low, ``test_mode`` rises while it is low, and
  then ``scan_en`` rises. From then until ``scan_en`` falls, ``scan_in``
  takes a new value from the bench's own generator on every ``tck``.
- The core stays in reset throughout. The RTL has no chains, so ``scan_en``
  only opens every clock gate, and the units' own enable assertions would
  fail on registers that then load on every ``tck``. The TAP does not
  depend on ``rst_n``.
- The port monitor and the result sink are off until ``rst_n`` rises again,
  because on a netlist the core outputs carry chain data in shift mode.
- Four IDCODE reads, each with two or three stays of 3 to 8 cycles in
  Pause-DR, left through Exit1-DR and entered again through Exit2-DR, one of
  them after the last bit. ``tdi`` is random in the pause states, and all 32
  bits are checked.
- Three 64-bit scans through IDCODE, with a pause after a bit from 4 to 23,
  after bit 31, after a bit from 32 to 51 and after the last bit. The first
  32 bits out must be the IDCODE value and the next 32 the first 32 bits
  sent.
- Three ``trst_n`` pulses of 4 ``tck`` cycles in a 64-bit Shift-DR, after 5
  to 44 bits, each followed by an IDCODE read and an IDCODE read through
  Pause-DR.
- ``scan_en`` falls, and ``trst_n`` clears the TAP and the test side of the
  BIST crossing, whose answer register only ``trst_n`` resets. ``test_mode``
  falls while ``rst_n`` is still low, and ``rst_n`` rises 8 ``clk`` cycles
  later. An IDCODE read, a BIST_STATUS read with done and pass at 0, and
  ``count_1`` follow in functional mode.

BIST_STATUS is not read in shift mode, because the answer that it captures
comes from scanned flops and has no defined value there.

The core out of reset is covered on the final netlist instead. The scan shift
check reads the TAP through this bench's driver while all 16 chains shift
with ``rst_n`` high: IDCODE reads straight and through Pause-DR, a 64-bit
scan through IDCODE, and two ``trst_n`` pulses in Shift-DR with BYPASS
loaded (Project checks, Scan shift).

In release 2.1 we built the testbench in Verilator with sign-off's options twice, with the
whole ECO patch applied and with the patch applied but the release 2.0
``rtl/pru_tap.sv``:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=tap +tap_shift``
   * - patched
     - ``BENCH PASS``, and the other eleven runs pass
   * - release 2.0
     - ``BENCH FAIL`` with 13 failed checks, every read that passes through
       Pause-DR, for example "IDCODE through Pause-DR (3 cycles after bits
       1, 22) read 0x40d06401 expected 0x1a0ce001". The straight IDCODE
       reads after ``trst_n`` pass.

The accesses take the ``tap`` run from 14 to 27 us of simulated time, and
``rst_n`` is low for 36% of it. In run 22 sign-off's gate-level runs passed
it on the synthesized patched RTL and on the ECO netlist, each from four
start states, and ``make tap-shift-bad`` saw it fail on the release 2.0
final netlist at the same reads as on the 2.0 RTL.

Readings of the interface note
------------------------------

Where the interface note leaves room, the bench tests the reading below.

- ``status_done`` is high in the cycle right after the last beat transfers,
  and ``status_converged`` and ``status_error`` take their new values in that
  same cycle.
- ``status_busy`` is high from the first ``clk`` edge after the first
  configuration beat transfers. It comes from a flop, so that edge is the
  first at which it can show the beat, and a later rise would leave the
  problem held while the line is low. While a packet that belongs to no
  problem is loading it is checked only in ``records_dropped``.
- After ``rst_n`` is released, an idle block opens ``s_axis_tready`` at the
  third edge after the rise, so a waiting beat goes in at the fourth.
- ``trst_n`` clears BIST_CTRL, so the request falls with it. The aborted bit
  after ``trst_n`` is therefore not checked, only that done and pass are 0,
  that the run stops (``status_busy`` low within 40 cycles of the fall of
  ``trst_n``) and that no run follows.
- After ``trst_n`` rises the host holds ``tms`` low for 4 ``tck`` cycles,
  from the first cycle, before it scans. That covers the edges at which the
  TAP still ignores ``tms`` (interface note, Resets).
- BIST_CTRL is not read back, because its captured value is not specified.
- A count of 2,047 with 1,024 records gives n of 1,024 and the short-packet
  error. The error bits do not change the refinement, so the result is the
  one of a count of 1,024 with bits 27 and 25 of the summary set.
- The reserved words of configuration beat 6 are written as 0 and are not
  varied, since the note gives them as 0 rather than ignored.
- ``m_axis_tdata`` and ``scan_out`` are held to the same no-unknown rule as
  the control outputs.
- A request that is still high after its answer counts as a request that is
  high when ``rst_n`` ends, so it is answered aborted.
- With ``test_mode`` high every ``clk`` figure of the note (reset length,
  port timing, BIST length) counts ``tck`` cycles.

Not tested
----------

- The clock pins of the macros during BIST (R6). The bench sees only BIST's
  result; the netlist simulation checks the clock pins.
- A beat in the input skid buffer or in the port flops when BIST decides
  whether the block is idle. No input sequence gives one. ``s_axis_tready``
  opens for the first beat of a packet only while the loader can take that
  beat, and the loader takes every beat of a packet in the cycle after it
  transfers, so no beat ever waits in the skid buffer (coverage shows its
  loads as never reached). BIST decides three edges after the last edge at
  which a beat can still go in, and by then the port flops have passed that
  beat on. The timed request of ``+test=bist`` runs across that edge.
- Legal configuration values outside the model's cases, and values outside
  the legal ranges, whose results are not specified.
- Scan shift, and the TAP in shift mode with ``rst_n`` high, which the scan
  shift simulation of the netlist covers.
- Metastability of the synchronizers. Simulation resolves every first stage
  in time, so the edge-late case of the reset rule is not reached.
- Every intermediate pose and cost, which are visible only through the
  final header.
- A BIST request that falls during a run without a reset, whose outcome the
  note does not give.
- The done bit of a refused or aborted answer, which the bench masks.

Checks bound into the units
---------------------------

Some rules of the plan concern signals that no port shows. Modules in
``tb/pru_rtl_checks.sv`` check them and are bound into the RTL modules with
``bind``. Sign-off's design check rejects a top-level testbench that reaches
inside the design, and it counts a ``bind`` as such, so the unit testbenches
compile the file instead. The top-level testbench and every gate-level run
stay at the ports.

.. list-table::
   :header-rows: 1

   * - bound into
     - rule
     - unit testbench
   * - ``pru_loader``
     - A staged read on the set port comes only while the shadow state is
       ``COPY`` (one cycle later, because the port is registered), seven in
       each copy, rows 0 to 6 in order.
     - ``make unit-io``
   * - ``pru_loader``
     - The configuration beat count changes only when a beat of a
       configuration packet is taken. It then counts that packet's beats up
       to 7, and it holds through record packets.
     - ``make unit-io``
   * - ``pru_solver``
     - Every register row reads 0 in the first cycle after a core reset.
     - ``make unit-solver``
   * - ``pru_solver``
     - The program stops only in the cycle after a halt word issues.
     - ``make unit-solver``
   * - ``pru_solver``
     - A result that is written to a register row in the cycle of an operand
       read of that row is the value that the operand register takes. The
       run prints how many multiply-add results were forwarded, and fails if
       none was forwarded over a different stored value.
     - ``make unit-solver``
   * - ``pru_proj_reciprocal``
     - After d digits the quotient q and the partial remainder r satisfy
       q z + r = 2^(21 + 2d) with r below the divisor z, so the quotient
       before the clamp is exactly floor(2^47 / z).
     - ``make unit-projection``

A broken rule prints ``BENCH FAIL`` with the unit's name through ``$error``,
which stops the run. We checked with temporary prints that the unit
testbenches reach every rule: the I/O testbench runs six configuration
copies, the solver testbench 22 halts and two core resets, and the
projection testbench 30 divisions by exactly 2^23.

The projection testbench has a thirteenth parameter set for this, with the
identity rotation, a z_min of 2^-2 m and points at depths of exactly 2^-3
to 2^8 m and one LSB either side. The case ``depth_power_two`` gives the
top-level testbench the same depths in front of the camera: its start pose
is exactly the identity, so the starting pass divides by depths that
normalize to exactly 2^23, and two points lie behind a z_min of 2^-3 m.

The multiply-add testbench checks its latency at the ports. Every operation
must give ``out_valid`` exactly 5 cycles after it enters, with the model's
result for its operands, and ``out_valid`` must be low in every other cycle
after reset. A fault prints ``BENCH FAIL: latency`` with the cycle and the
operands. The run times 26,500 results, and the mid-stream reset flushes 4
operations.

The solver testbench forwards 11,026 multiply-add results into operand reads,
10,145 of them over a different stored value. The latency and forwarding
checks were each seen to fail on a copy of the RTL: the first with a sixth
register stage in the multiply-add, the second with the bypass taken out of
the solver's read ports, at the first forwarded read.

Kept passes that miss their scale
---------------------------------

The column scale of the translation columns moves only with a kept pass. The
starting pass is kept by a keep command (12) when the problem goes on to an
attempt, and every accepted candidate by its accept command (6). A kept pass
misses its scale when a tracked record lay below the scale, so that the record
added no translation terms, or when the scale lay more than 4 bits below the
scale that the pass's nearest tracked record sets. The projection shows this on
``scale_miss``, which follows its depth tracker and scale exponent. The problem
control samples it into ``scale_missed`` at each keep and accept command and
pulses ``scale_keep`` in the next cycle. The microcode branches on
``scale_missed`` (condition 8) to a repeat of the pass at the same pose, with
no parameter write in between, and solves the equations of the repeat. The
repeat gives the cost and saturation of the pass it repeats. The repeat block
first checks the limit. An accepted candidate that missed when the attempts
have reached the limit is not repeated, and the problem goes on to the pose
writes and its final pass. A problem with a limit of 0 keeps no pass.

Solver testbench
~~~~~~~~~~~~~~~~

The front end of ``model/solver_vectors.py`` misses its scale in chosen passes
and returns the miss from its keep, as the projection does. The pass after a
kept miss runs at the scale of the kept pass's records. It plays back the cost
and saturation of the missed pass with other sums, and counts as a repeat when
no parameter write came before it. At the limit that pass is the final pass.
Where the nearest quarter of the records lay below the scale, the repeat adds
their translation terms, and where the scale was too coarse, the repeat's
translation exponents are 5 lower. The generator also runs every problem with a
repeat a second time, with repeats that play back the missed pass's own sums,
and stops if the parameter writes and the header come out the same. The bench
can therefore tell which equations the solver took. Five problems follow the
sixteen of the plan (Solver and problem control, Verification):

.. list-table::
   :header-rows: 1

   * - problem
     - passes that miss
     - what the run shows
   * - ``start_missed``
     - the starting pass, scale too coarse
     - the start repeated, then two accepts and convergence
   * - ``candidate_missed``
     - every other pass, nearest records below the scale
     - two accepted candidates repeated
   * - ``missed_at_limit``
     - every pass, limit 2
     - the start and the first accept repeated, the second accept (at the
       limit) not repeated and followed by the final pass
   * - ``limit_zero_missed``
     - the starting pass, limit 0
     - no keep command and no repeat
   * - ``random_sums_missed``
     - every pass, random positive definite sums
     - the start and two accepts repeated, four missed candidates rejected

The bench drives ``scale_miss`` as the projection would. It is a random bit
while a pass runs, the pass's own miss from ``pass_done`` on, and low from the
second edge after ``scale_keep`` or a z_min write, when the projection's scale
or tracker has moved. In every cycle the bench checks that:

- ``scale_keep`` comes exactly one cycle after each keep or accept command and
  at no other time;
- ``scale_missed`` equals the miss of the last kept pass (low after a reset);
- the next pass after a keep or accept command is a repeat (a pass command
  with no parameter write before it) exactly when the kept pass missed and
  fewer attempts than the limit have run;
- a repeat's pass command is the command right after the keep or accept, and
  no parameter write comes between them;
- after a kept pass that missed at the limit, the next command is the final
  pass;
- the command right after keeping a pass that met its scale is not a pass;
- no attempt command comes between a missed keep and the ``pass_done`` of its
  repeat, or the end of the problem when the miss was at the limit;
- no keep command comes in a problem with a limit of 0, after an attempt, or
  twice in a problem.

At each header the ``scale_keep`` pulses must equal the keep commands plus the
accepts, and a problem must have one keep command exactly when an attempt ran.
The run fails if it saw no repeat of a starting pass, none of an accepted
candidate, no accepted candidate that missed at the limit, or no missed
starting pass under a limit of 0. The generator stops when no starting pass, no
repeated candidate, no candidate at the limit or no rejected candidate missed.
The 21 problems, with the run cut by ``rst_n``, repeat 3 starting passes and 5
accepted candidates, take 1 accepted candidate that missed at the limit
straight to its final pass and give 52 ``scale_keep`` pulses. The pulse count
at the header cannot fail on its own, because any pulse that it would count
wrong already fails the check of every cycle.

Projection testbench
~~~~~~~~~~~~~~~~~~~~

The vectors of ``model/projection_vectors.py`` give the model's miss with each
state that the testbench checks, held to ``DepthScale.missed``. The testbench
compares ``scale_miss`` with it after a segment's writes, after the segment's
records and after a ``scale_keep``. It also checks that ``scale_miss`` is low
after every ``pass_start`` and unchanged in the cycle after ``scale_keep``,
before the scale moves. The scale segments include a miss by each reason and a
scale that lies exactly 4 bits below its nearest record's, which is met. The
run counts the segment ends by reason and fails if it saw no miss of either
reason or no met scale. It sees 7 misses by a record below the scale, 4 by the
slack and 13 met scales, at 8 lanes and at 6. Both testbenches also pass in the
four-state simulator.

Fault patches
~~~~~~~~~~~~~

Each patch in ``tests/faults/`` makes one change to a copy of the RTL, and
the unit testbench must fail with the line given. The microcode patches edit
words of the generated ROM.

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - what the run prints
   * - ``problem_keep_at_attempt.patch``
     - ``scale_keep`` also after the first attempt command
     - ``make unit-solver``: "problem 0: scale_keep 1, expected 0, after 1
       keep commands and 0 accepts"
   * - ``problem_miss_unsampled.patch``
     - ``scale_missed`` never sampled
     - ``make unit-solver``: "problem 16 pass 1: scale_missed 0, the last
       kept pass missed its scale"
   * - ``solver_missed_condition.patch``
     - branch condition 8 reads low
     - ``make unit-solver``: "problem 16 pass 1: command 3 after keeping a
       pass that missed its scale, not a pass"
   * - ``solver_repeat_writes.patch``
     - a missed start branches to ``candidate_pass``, which writes the pose
       first
     - ``make unit-solver``: "problem 16: parameter write to address 0
       between a kept pass that missed its scale and its repeat"
   * - ``solver_repeat_no_wait.patch``
     - the repeat goes on to the attempt right after its pass command
     - ``make unit-solver``: "problem 16: attempt 1 on the equations of pass
       0, which missed its scale, before its repeat ended"
   * - ``solver_keep_before_limit.patch``
     - the keep command before the limit check
     - ``make unit-solver``: "problem 5: keep command with limit 0 after 0
       attempts and 0 keep commands"
   * - ``solver_keep_lost.patch``
     - the keep command carries code 13, which the problem control ignores
     - ``make unit-solver``: "problem 0: 0 keep commands and 2 attempts"
   * - ``solver_repeat_at_limit.patch``
     - the repeat's limit branch is never taken (condition always, inverted)
     - ``make unit-solver``: "problem 18 pass 5: command 1 after keeping a
       pass that missed its scale at the limit of 2 attempts, not the final
       pass"
   * - ``projection_slack_five.patch``
     - a slack of 5 bits
     - ``make unit-projection``: "segment 17 after its records: scale_miss 0,
       the model's miss 1 (the scale more than 4 bits below its nearest
       record's)"
   * - ``projection_slack_three.patch``
     - a slack of 3 bits
     - ``make unit-projection``: "segment 18 after its records: scale_miss 1,
       the model's miss 0 (no reason)"
   * - ``projection_miss_below.patch``
     - ``scale_miss`` without the record below the scale
     - ``make unit-projection``: "segment 3 after its records: scale_miss 0,
       the model's miss 1 (a tracked record below the scale)"

Accumulator testbench
---------------------

``make unit-accumulator`` runs ``tests/unit/accumulator_tb.sv`` at every
lane count from 4 to 8, and ``make unit-accumulator-6`` runs one count. The
testbench is compiled with assertions on, so the checks inside
``pru_accumulator`` take part. It builds two arrays on the same stimulus, one
48 bits wide and one 40 bits wide, because a 48-bit sum cannot saturate
within 2,047 records of 18-bit terms. Every term sum, the cost sum and the
saturation flag are compared with vectors from ``model/accumulator_vectors.py``:
22 passes of 0 to 2,047 records, six of them saturating at 40 bits. Records
come one schedule apart (at least 7 cycles), one in eight with 1 to 5 more
cycles, and each pass ends with an extra record beyond its count. A reset
falls in the middle of a 1,024-record pass, which then runs again.

Before the vectors, the testbench reads the lane-group boundary of each
array, the first lane of its group 1, and checks it against the schedule. Term t is written by lane
2t mod L, which adds the product of the next lane whenever both products of
the term fall in one cycle. Both lanes of such a pair must lie in one group,
so that no pair sum runs from one group gate's flops to the other's. Each run
prints the group sizes and the number of pairs that cross:

.. list-table::
   :header-rows: 1

   * - lanes
     - groups
     - pair sums that cross
     - judged
   * - 4
     - 2 + 2
     - 0 of 27
     - yes
   * - 5
     - 4 + 1
     - 5 of 27
     - no
   * - 6
     - 4 + 2
     - 0 of 27
     - yes
   * - 7
     - 4 + 3
     - 4 of 27
     - no
   * - 8
     - 4 + 4
     - 0 of 27
     - yes

At an odd lane count every lane holds an even product in some cycle, so a
pair crosses under any boundary that leaves both groups with a lane. The
testbench prints those counts and does not fail on them. A crossing pair is
a path between two group gates and gives the same sums.

Two fault patches show the six-lane checks at work. Sign-off's faults check
applies each to a copy of the project and runs ``make unit-accumulator-6``,
which must fail with the line given.

.. list-table::
   :header-rows: 1

   * - patch
     - change
     - what the run prints
   * - ``accumulator_group_boundary.patch``
     - the release 3.0 boundary, ceil(L/2), which splits six lanes 3 + 3
     - "term 1 pairs lanes 2 and 3 across the group boundary at lane 3
       (width 48)". The run counts nine such terms in each array, and
       every result still matches the model.
   * - ``accumulator_select_copy.patch``
     - group 1's copy of the cycle word loaded from ``select_slot_q``, one
       cycle late
     - "cycle word copy of lane group 1 differs from select_slot_q" from
       the assertion in the array at the first record, which stops the
       run

``make accumulator-equivalence`` compares the array with that of release 1.1
by bounded model checking at 4 and 6 lanes, and CI runs the six-lane task.
Neither finds a difference in the first 10 clock cycles after power-up, in
155 s at 4 lanes and 199 s at 6. That window holds one record's first writes
but no second record and no end of a pass, so it is a bounded check and not
a proof (Accumulator equivalence, Outcome).

Mutants that no test reaches
----------------------------

With the draw of the present text the mutant check catches 27 of 30 mutants
over all modules and 18 of 20 in control logic, on the release 4.0 RTL at six
lanes as on release 2.0. Seven of the catches are hangs. Two more mutants,
both in the robust weight unit, were set aside by sign-off's rule without a
proof and redrawn. One of them, a count limit of 0 in place of 1 in the
square root's gate enable flop, fails the enable assertion of ``make
unit-robust``. The other, the reset left out of the robust multiplier's
product gate enable, was not tried on a unit testbench. The draw holds four accumulator mutants, in the term
write flops, a lane multiplier, ``select_slot_q`` and an operand copy gate,
and the bench catches all four. The five survivors are those of release 2.0,
and each is listed below with the test that now answers it.

Sign-off's mutant runs simulate a flattened copy of the RTL, without
assertions, in the top-level testbench only, so the bound checks cannot
catch a mutant there and these figures do not move. Instead, a fault patch
in ``tests/faults/`` makes the survivor's change in the RTL, and the unit
testbench that compiles the check must fail on it.

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - test, and what it prints with the fault patch
   * - loader
     - the configuration copy also reads while a loaded problem waits
       (bit 0 of the shadow state ignored in the copy decode)
     - copy window rule; ``loader_copy_decode.patch`` fails ``make unit-io``
       with "set read of row 0 outside a configuration copy"
   * - loader
     - the configuration beat count also advances in record packets
     - beat count rule; ``loader_config_beat.patch`` fails ``make unit-io``
       with "configuration beat count 1 in a record packet, expected 7"
   * - solver
     - the reset left out of register row 73's clock gate enable
     - reset rule; ``solver_row_reset.patch`` fails ``make unit-solver``
       with "register row 73 reads ffffffff after a core reset"
   * - projection
     - bit 15 of the reciprocal's first partial remainder inverted
     - division rule; ``reciprocal_first_remainder.patch`` fails ``make
       unit-projection`` with "after 1 digits of 2^47 / 800000 the quotient
       is 0000001 and the remainder 008000"
   * - solver
     - opcode bit 2 ignored in the halt decode
     - decode testbench (below); ``solver_halt_decode.patch`` fails ``make
       unit-solver-decode`` with "the program stopped before the marker of
       opcode 20 in pass 1"

The reciprocal survivor is not a missing case, as this note said for
release 2.0. The converge run already divides by exactly 2^23, because a
point behind a z_min that is a power of two continues at z_min. The model
counts 225 such divisions in ``camera_far``, ``camera_near``, ``zmin_64``
and ``zmin_small``. The changed bit leaves a partial remainder of 2^15
where it should be 0, which adds 2^16 to the quotient of 2^24, and the
clamp gives 2^24 - 1 for both. With the fault patch applied the projection
testbench still matches the model on every output, and only the bound
check fails. The new vectors and ``depth_power_two`` keep the case at the
ports, but they cannot catch this change there.

The halt decode change matters only for opcode 20. No word of the microcode
ROM holds it, and an unused address reads as halt, so no run of the problem
program can show the change, and sign-off's mutant check keeps it as a
survivor. The decode testbench below catches it.

Solver decode testbench
~~~~~~~~~~~~~~~~~~~~~~~

``make unit-solver-decode`` builds ``pru_solver`` with a test ROM in place
of the microcode ROM and runs ``tests/unit/solver_decode_tb.sv`` on it, with
the solver's bound checks. ``model/solver_decode_program.py`` writes the ROM
to ``tests/unit/solver_decode_rom.sv`` from the opcodes that the problem
program leaves unused (0 and 17 to 31), and the make rule fails when the
committed ROM is out of date.

The test program sets pose row 1 to 2.0 and the compare flag to 0, and then
runs every unused opcode twice, once with the bad-pivot flag clear and once
with it set. Each unused word names pose row 1 as its destination, reads 0
and 1 as operands, and holds the last ROM address, which reads as halt, as
its immediate. A word that decoded as any defined operation would therefore
write the row, change a flag, write a parameter, send a command, read a
configuration word or branch to a halt. In the second run its condition is
inverted, so that a word taken as a wait stalls. After each word the program
writes the parameter address equal to the opcode, with 0 as data, and after
each run it branches to a command of its own if a flag changed. The halt
word ends the program, and a command follows it that only a failed halt can
reach.

The testbench checks at the ports that the parameter writes come in order,
that no command or configuration read leaves the solver, that pose row 1
keeps 2.0, and that the program stops only after the last parameter write.
Every unused word issues five cycles after the parameter write before it,
which has left the solver by then, so a stop names the word that caused it.
The testbench reports the stop half a cycle before the bound halt rule does.

With ``solver_halt_decode.patch`` the run fails at the first word of opcode
20. We also saw it fail on copies of ``pru_solver.sv`` in which the halt
never stops the program, or in which the branch, wait, register write,
compare, pivot, ``pclr``, ``par``, ``ctl`` or ``ldc`` decode ignores one
opcode bit. Each failed at the word of the unused opcode that the change
reaches, or for a flag at the end of the run.

Depth bound operand
~~~~~~~~~~~~~~~~~~~

Sign-off's mutant check on the release 4.3 RTL kept mutant 7 alive. It
holds bit 2 of the z coordinate operand of the depth bound's product for
k = 2 at 1. The operand is the record's z truncated to 2^-8 m, so the bit
is 4 units (about 1.6 cm), and for a record whose bit is 0 the coarse depth
rises by up to 4 units times R22. Where that lifts the bound's bit length
above the nearest record's own, the starting pass misses, and its repeat at
the record's scale gives the equations of the true design. The change shows
at the ports only when the starting scale moves and the starting pass still
meets its records.

``depth_bound_edge`` is such a problem. Its near record has the bit at 0 and
R22 is 254/256, so the mutant raises the coarse depth from 2,064 to 2,068
units and the bound from bit length 17 to 18, which the record's own bit
length of 18 still meets. The first attempt then solves equations at
another column scale, and 9 of the 12 pose words in the header differ in
their low bits. Cost, lambda, summary and entries are unchanged, and the
reference check still passes.

``depth_bound_point_bit.patch`` makes the change in the product alone, so
the error sum keeps the true coordinate. We built the top-level testbench
in Verilator on a copy with the patch and ran ``+test=converge`` at 1.0 ns.
It failed with "BENCH FAIL 3 check(s) failed in test converge" on the first
three beats of packet 22, the header of ``depth_bound_edge``, for example
"m_axis: beat 0 of packet 22: got tuser 1 tlast 0
3f7f02b93cb2dc0c3cf47d9d3f7fd32d, expected tuser 1 tlast 0
3f7f02a63cb2dc253cf47d7f3f7fd32d". The three beats are those that the model
gives with the same change in its coarse depth. The run passes on the
unpatched RTL. ``make unit-io`` fails on the patch as well, with "problem
172 depth bound 14, expected 15" and "problem 210 depth bound 16, expected
15", but sign-off's mutant runs use the top-level testbench alone.

The case adds 27,000 cycles to the converge run (567,000 to 594,000 at
1.0 ns), about 0.5 s in Verilator. The twelve runs take 31 to 34 s
together, against sign-off's 40 s.
