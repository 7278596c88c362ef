Stream ports, loader and result path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beats of the correspondence stream land in flops at the north pins and pass
through a two-entry skid buffer to the loader. The loader parses a
configuration packet into the shadow configuration and writes a record packet,
one beat per cycle, into whichever SRAM set is free. Each set holds four
256x128 macros with a registered bank mux and returns a record two cycles after
pass control asks for it. In the final pass the robust weight unit writes one
entry per record into the result store. The stream output then sends the
header from its own registers, followed by the entries two to a beat.

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - placed
   * - ``pru_stream_in``
     - 1
     - port strip under the north edge
   * - ``pru_loader``
     - 1
     - north band
   * - ``pru_record_set``
     - 2 (``SET`` 0 is set A, 1 is set B)
     - above its own set, A at the west end and B at the east end
   * - ``pru_io_record_merge``
     - 1
     - between the sets, next to the projection unit
   * - ``pru_result_store``
     - 1
     - above the result macros in the middle of the macro row
   * - ``pru_stream_out``
     - 1
     - north band and port strip

Input port
^^^^^^^^^^

``s_axis_tdata``, ``s_axis_tlast`` and ``s_axis_tuser`` are captured in every
cycle, and a port valid flop records whether a beat transferred. The loader
sees the oldest beat of the queue formed by the two skid entries and the port
flops, so a beat reaches it in the cycle after its transfer when the queue is
empty. ``s_axis_tready`` is a flop reset by ``port_rst_n``. Its next state is:

- Ready is low while ``bist_active`` is high.
- Inside a packet, ready is high while the queue holds at most one beat after
  this edge, so the beat that arrives after ready falls always has a skid
  entry.
- At a packet boundary, ready is high only when the queue is empty, no beat is
  taken in this cycle, and the loader raises ``load_open``.

The boundary flag is computed from the pins (``s_axis_tvalid``,
``s_axis_tready`` and ``s_axis_tlast``), so ready is already low at the first
beat of every packet. This is how a configuration packet waits with ready low
at its first beat. The test "no beat taken in this cycle" keeps ready low
until the loader has counted the last beat, because ``load_open`` comes from
the loader's state before the edge. Every packet boundary therefore costs two
idle cycles, and a 1,024-record packet still loads in 1,024 consecutive
cycles.

The pin paths end at the ready flop and the port flops. No input reaches an
output without a flop.

Loader
^^^^^^

The loader keeps two state variables, the state of the shadow configuration
and the kind of the packet in progress. The first beat's ``tuser`` and the
shadow state give the kind.

.. list-table::
   :header-rows: 1

   * - shadow state
     - meaning
     - a configuration packet
     - a record packet
   * - ``EMPTY``
     - no configuration
     - ``FILL``: written straight into the shadow
     - ``DROP``: dropped, stray error
   * - ``HELD``
     - a whole configuration waits for its records
     - ``STAGE``: written to rows 0 to 6 of the free set
     - ``LOAD``: written to the free set
   * - ``COPY``
     - a staged configuration moves into the shadow
     - waits
     - waits
   * - ``PENDING``
     - a loaded problem waits for ``prob_take``
     - waits
     - ``DROP``

A ``FILL`` packet of seven beats or more ends in ``HELD``. A shorter one ends
in ``EMPTY`` and raises a stray error. Beats after the seventh are dropped and
set the configuration error. A ``STAGE`` packet replaces a held configuration
only once it is whole: at its last beat the loader reads the seven staged rows
back through the set's read port and writes them into the shadow (``COPY``,
about ten cycles), then returns to ``HELD`` with the configuration error set. A
short ``STAGE`` packet raises a stray error and leaves the held configuration
and its errors as they were. Staging uses the set that the record packet will
take, so it costs no storage.

A ``LOAD`` packet claims the free set at its first beat. Record *i* goes to
macro ``i[9:8]``, row ``i[7:0]``. The record count counts every record
received and stops at 2,047, the largest configured count. A record is written
while the count is below both the configured count and 1,024, and each record
beyond that sets the surplus error. At the last beat the short error is set
when fewer records were received than the configured count, and the state
becomes ``PENDING``. A record packet whose configured count is 0 still claims
a set.

The loader writes the sets through one registered port (``load_valid``,
``load_write``, ``load_set``, ``load_index``, ``load_data``), which also
carries the staged reads. The 25 shadow words sit in six rows of 128 bits and
one of 32, each behind its own clock gate, so a row loads without an enable
multiplexer.

Depth bound
^^^^^^^^^^^

The starting pass needs its column scale before it starts (Projection,
Column exponents), so the loader bounds the nearest depth at the starting
pose while the records load. The configuration's depth row (R20, R21, R22 and
t2) and z_min arrive before the records and sit in the shadow, and
``pru_depth_bound`` takes each record in the cycle after its write to the set.

We work in units U of 2^-8 m. The row is truncated toward zero to 2^-8 and
the point, t2 and z_min are truncated to U, so three 10 x 18 products and the
translation give a coarse depth ``zc`` in one cycle. For a row of length at
most 1 the projection's depth lies within

``E = (S >> 8) + 7``

units of ``zc``, where S sums the magnitudes of the truncated coordinates
(one's complement for a negative one, which the 7 covers). The row's
truncation gives less than S/256, the truncation of the point 2 U
(the row's entries sum to at most the square root of 3), t2 and the floor of
the sum 1 U each, and the projection's own rounding of the pose less than
0.1 U. The rest is margin.

In the next cycle a record that is not excluded, has a prior above 0 and
surely lies at or beyond z_min (``zc - E >= z_min``) counts with the bound
``zc - E``. Its bit length at 2^-14 m (the bound's bit length plus 6, or 1
for a bound of 0, at most 25) updates the smallest so far. A record that may
lie on either side of z_min does not count, because it would pull the scale
down to z_min's for every record, as a single record just behind the camera
does at a z_min of 0. The value starts at 31 with the first beat of a record
packet and holds until the next one. Records beyond the configured count or beyond 1,024 are not
written and do not count.

The depth of a counting record is at least its bound, so no counting record
lies below the starting scale, whatever the pose and the points. A tracked
record that does not count lies within 2E of z_min. The bound is close when
E is small against the depths. When every record lies at least 4E beyond
z_min, the starting scale is within one bit of the scale that the pass's own
records give.

The bound only spares the starting pass a repeat. Where a record that does
not count lies below the starting scale, or where a record nearer than about
2E to the camera pulls the scale more than four bits below the pass's own,
the starting pass misses its records, and a problem that attempts a solve
runs it again at its own scale before the first attempt (Projection, Column
exponents). The starting pass itself runs once, so the pass length does
not depend on the bound.

E is 2.7 cm plus 1/256 of the record's coordinate sum. Near the world
origin that is about 1% of a record's distance plus the 2.7 cm, so a scene
whose records lie 12 cm or more beyond z_min keeps the starting scale within
one bit. A camera 256 m from the origin, the
farthest that a legal pose allows, has E of about 2 m, so records from about
8 m keep it within one bit there, and records within about 4 m of z_min do
not count. Case ``depth_bound_zero`` of the test plan is such a scene.

The unit takes about 2,100 cells at synthesis, most of them in the three
products.

Problem hand-over
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``prob_ready``
     - the shadow is ``PENDING``, and the fields below hold until ``prob_take``
   * - ``prob_set``
     - the set that holds the records
   * - ``prob_received[10:0]``
     - records received, up to 2,047 (problem control takes n as the smallest
       of this, the configured count and 1,024)
   * - ``prob_errors[3:0]``
     - short packet, surplus, configuration error, 0
   * - ``prob_depth_bits[4:0]``
     - the depth bound's bit length for the starting pass (31 when no record
       counts); the projection takes it at the z_min write, which comes after
       the bound has taken the last record (asserted with ``depth_settled``)
   * - ``shadow_addr[4:0]``, ``shadow_data[31:0]``
     - word ``beat * 4 + word``, read combinationally (the reserved words 25 to
       27 are not held, and they and addresses 28 to 31 read 0)
   * - ``prob_take``
     - one cycle, after which the next configuration may load
   * - ``set_release``, ``release_set``
     - one cycle, after which the set is free
   * - ``stray_error``
     - one cycle, for an error that belongs to no problem (to the stream output)

``prob_ready`` rises together with the last record write in the loader's set
port, and the macro takes that write one edge later, so the first read of the
set must come at least two cycles after ``prob_ready`` rises. Problem control
must release the set of every problem it takes, including a problem with n of
0 that runs no pass. A set that is never released stops the
loading of every problem after the next one.

Record sets
^^^^^^^^^^^

A set takes the loader's port when ``load_set`` names it and a pass read when
``rd_set`` names it. The macro is chosen by ``index[9:8]`` and only that macro
is enabled. The read pipeline is two registers deep: the macro output is valid
in the cycle after the request, and the bank mux feeds the read register,
which is clocked only when a read returns. ``rec_valid`` marks a pass read and
``staged_valid`` a loader read.

The loader touches only a free set and a pass reads only an owned one, so the
two never meet in one set. If they did, the loader's access would be done and
the pass read lost. An assertion in the set checks this. ``pru_io_record_merge``
joins the two sets' outputs, and picks the pass record and the staged row
separately because a copy from one set can return in the same cycle as a pass
read of the other.

Result store
^^^^^^^^^^^^

``pass_final`` is sampled with ``pass_start`` and held until the next pass
starts. Entries are written only in the final pass (``rw_valid``,
``rw_index``, ``rw_entry``), so a pass that is not final leaves the store as
it was while earlier results stream out. Entry *i* is in macro ``i[9:8]``,
row ``i[7:0]``. A read returns two cycles after the request, as in the sets.
The final pass starts only when ``results_free`` is high, so writes and reads
never meet. If they did, the write would be done and the read lost.

Stream output
^^^^^^^^^^^^^

``header_load`` is taken only when the output is idle. It loads the four
header beats into clock-gated registers and ``header_count`` (n), and the
output passes through ``HEADER``, ``RESULTS`` and ``TAIL`` (the last beat is
in the output register) back to ``IDLE``. ``results_free`` is high in
``IDLE``, so it falls with ``header_load`` and rises in the cycle after the
last beat transfers.

The reader fills one assembly register of 128 bits. When it is empty and
entries remain, it reads entries 2b and 2b+1 in consecutive cycles and writes
them into the lower and upper halves as they return. A last beat with one
entry gets 0 in its upper half. With ``m_axis_tready`` high, one idle cycle
separates the last header beat from the first result beat, and result beats
follow at most six cycles apart. The 1,024 entries of a full problem leave in
about 3,100 cycles, a third of one pass.

The output register stage holds ``m_axis_tdata``, ``m_axis_tlast``,
``m_axis_tuser`` and ``m_axis_tvalid``. It loads when ``m_axis_tvalid`` is low
or ``m_axis_tready`` is high, with ``m_axis_tready`` taken straight from the
pin (design review, R5). The beat source is the header register selected by
the beat counter, or the assembly register. New beats are not presented while
``bist_active`` is high.

.. list-table::
   :header-rows: 1

   * - status line
     - next value
   * - ``status_done``
     - the last beat of a packet transfers in this cycle
   * - ``status_converged``
     - header bit 88 (summary bit 24) when the last beat transfers, else held
   * - ``status_error``
     - header bit 89 (summary bit 25) OR ``stray_error`` when the last beat transfers, else itself OR ``stray_error``

Ownership
^^^^^^^^^

A problem owns three things, and each is released on its own (design review,
R2).

.. list-table::
   :header-rows: 1

   * - resource
     - owned from
     - released by
   * - SRAM set
     - the first beat of the record packet
     - ``set_release`` at the end of the final pass, or ``bist_en`` for both
   * - shadow configuration
     - the first beat of the configuration packet
     - ``prob_take``, when the problem starts
   * - header registers and result store
     - ``header_load``
     - the transfer of the packet's last beat

While a problem is ``PENDING`` the port stays closed at packet boundaries. A
record packet with no free set, and a replacing configuration with no free
set to stage in, also wait at the boundary. Because problem control takes a
problem only after the previous one has ended and released its set, a held
configuration always finds one set free.

Idle and busy
^^^^^^^^^^^^^

Every module gives ``idle`` to the BIST idle check (``core_idle`` is their
AND with problem control's ``ctrl_idle``) and ``busy`` to ``status_busy``.

.. list-table::
   :header-rows: 1

   * - module
     - idle
     - busy
   * - ``pru_stream_in``
     - port flops and skid buffer empty
     - the port flops hold the first beat of a configuration packet
   * - ``pru_loader``
     - no packet in progress, shadow ``EMPTY``, no set owned, no write in flight
     - a packet in progress that is not dropped, shadow not ``EMPTY``, a set owned or a write in flight
   * - ``pru_record_set``
     - no read in flight
     - a read in flight
   * - ``pru_result_store``
     - no read in flight
     - a read in flight
   * - ``pru_stream_out``
     - ``IDLE``
     - not ``IDLE``

``status_busy`` is a flop on ``port_rst_n``. Its next state is the OR of the
busy terms above, ``ctrl_idle`` low and ``bist_en``. It rises at the ``clk``
edge after the one that transfers the first configuration beat and falls at
the edge after the one that transfers the last result beat. The terms join
without a gap:

- The first beat of a packet always transfers with the queue empty and the
  loader ready, so the loader takes it from the port flops in the next cycle
  and the input port's term lasts that one cycle.
- Problem control is active from before ``prob_take`` until after
  ``header_load``, which covers the step from the loader to the stream output.
- The stream output leaves ``IDLE`` at the edge that transfers the last beat.
  Problem control releases its set and ends within three cycles of
  ``header_load``, and even a header-only packet ends five cycles after it.

A dropped record packet never makes the block busy, and neither does the
``tuser`` of a later beat. The loader still counts such a packet as not idle,
so a BIST request in mid-packet is refused. ``bist_en`` is high only in RUN
and DRAIN, so a refused request leaves ``status_busy`` low.

Resets
^^^^^^

``s_axis_tready`` and ``m_axis_tvalid`` take ``port_rst_n``, the second
synchronizer stage, and every other flop takes ``rst_n``, the third (design
review, R8). The port closes at the third edge after the reset pin falls,
while the logic behind it runs one edge longer and counts a beat taken at that
edge. After release the port reopens at the third edge, when the logic has
left reset, and takes a beat that is waiting. The loader, the set ownership
and the stream output all return to their empty states, so queued problems and
results are lost.

Clock gates
^^^^^^^^^^^

Every gate is a ``pru_clock_gate`` with ``scan_en`` as its test enable and
``!rst_n`` in its enable.

.. list-table::
   :header-rows: 1

   * - module
     - gates
     - registers
   * - ``pru_stream_in``
     - 2
     - each skid entry (130 bits)
   * - ``pru_loader``
     - 7
     - each shadow row (128 bits, the last 32)
   * - ``pru_depth_bound``
     - 2
     - row, t2 and z_min (66 bits), loaded at the edge after their shadow
       row is written; the first stage (35 bits), with each record
   * - ``pru_record_set``
     - 1
     - read register (128 bits)
   * - ``pru_result_store``
     - 1
     - read register (64 bits)
   * - ``pru_stream_out``
     - 4
     - header (512 bits), each assembly half (64 bits), packet count (11 bits)

A register group of 8 bits or more whose load is known one cycle ahead has a
gate of its own, enabled straight from a flop that is high in the load cycle,
so it needs no hold multiplexer. The packet count's gate takes
``header_load``, which problem control raises only while the stream output is
idle. An assertion in the RTL holds each such enable equal to the load
condition that it replaces.

Some groups keep their multiplexers:

- The output register stage loads when ``m_axis_tvalid`` is low or
  ``m_axis_tready`` is high. An enable from a flop would carry the previous
  cycle's ready and lose or repeat a beat (design review, G1).
- The loader's record count loads when a beat is taken, a handshake of the
  same cycle. Its other held registers have fewer than 8 bits.
- The result reader's index restarts on ``header_load``, which this unit
  does not see a cycle ahead. It is a counter, so its D reads its Q in any
  case.

Registers
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - module
     - register
     - bits
     - reset
   * - ``pru_stream_in``
     - ``s_axis_tready``
     - 1
     - 0 (``port_rst_n``)
   * -
     - port flops, valid, first beat
     - 130, 1, 1
     - 0
   * -
     - skid entries, valid
     - 2 x 130, 2
     - 0
   * -
     - boundary
     - 1
     - 1
   * - ``pru_loader``
     - shadow configuration
     - 6 x 128 + 32
     - 0
   * -
     - shadow state, packet kind, in packet, configuration beat, long
     - 2, 2, 1, 3, 1
     - ``EMPTY``, ``DROP``, 0, 0, 0
   * -
     - set owned, preferred set, write set
     - 2, 1, 1
     - 0
   * -
     - record count, errors, copy counters, stray error
     - 11, 3, 2 x 3, 1
     - 0
   * -
     - set port, record written, depth configuration written
     - 1 + 1 + 1 + 10 + 128, 1, 1
     - 0
   * - ``pru_depth_bound``
     - row, t2, z_min
     - 3 x 10, 19, 17
     - 0
   * -
     - first stage: valid, coarse depth, error
     - 1, 22, 13
     - 0
   * -
     - depth bits
     - 5
     - 31
   * - ``pru_record_set``
     - read stage, read register
     - 12, 1 + 1 + 10 + 128
     - 0
   * - ``pru_result_store``
     - final pass, read stage, read register
     - 1, 3, 1 + 64
     - 0
   * - ``pru_stream_out``
     - ``m_axis_tvalid``
     - 1
     - 0 (``port_rst_n``)
   * -
     - output register, header, count, phase, beat
     - 130, 4 x 128, 11, 2, 2
     - 0, ``IDLE``
   * -
     - reader, assembly
     - 11 + 2 + 1 + 1 + 1 + 10, 128 + 2
     - 0
   * -
     - status lines
     - 3
     - 0

Size
^^^^

Each module was synthesized alone at 1,250 ps with the LVT SS libraries. The
set and store counts include their wrappers (249 and 133 cells each, macro
included). Inside the top's synthesis at 4 lanes the stream ports, loader,
sets, result store and output came to 7,185 cells (run 05).

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - registers
     - slack (ps)
   * - ``pru_stream_in``
     - 1,081
     - 395
     - 455
   * - ``pru_loader``
     - 2,082
     - 1,071
     - 123
   * - ``pru_record_set`` (each)
     - 1,608
     - 156
     - 542
   * - ``pru_io_record_merge``
     - 271
     - 0
     - 326
   * - ``pru_result_store``
     - 834
     - 73
     - 609
   * - ``pru_stream_out``
     - 2,054
     - 817
     - 164

Against the plan's estimates, the ports, loader and configuration come to
3,163 cells (estimate 4,000), and the stream output to 2,054 (estimate 1,500,
of which the header registers are 512 flops). With the port budgets of the
specification in place of the trial's, ``m_axis_tready`` to the output
register has 305 ps to spare and the input pins to ``s_axis_tready`` 406 ps.

Unit bench
^^^^^^^^^^

``tests/unit/io_tb.sv`` connects the six modules with behavioural stand-ins of
problem control and pass control, and ends with ``BENCH PASS``. Its depth
bound phase reads vectors that the model writes. It runs in Verilator::

   python3 -m model.depth_bound_vectors --out build/unit/io
   verilator --binary --timing -Wno-fatal --build-jobs 2 --top-module io_tb \
     -Mdir build/unit/io/obj \
     tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
     rtl/pru_pkg.sv rtl/pru_clock_gate.sv rtl/pru_reset_sync.sv \
     rtl/pru_sram_256x128.sv rtl/pru_sram_256x64.sv \
     rtl/pru_stream_in.sv rtl/pru_depth_bound.sv rtl/pru_loader.sv rtl/pru_record_set.sv \
     rtl/pru_io_record_merge.sv rtl/pru_result_store.sv rtl/pru_stream_out.sv \
     tb/pru_rtl_checks.sv tests/unit/io_tb.sv
   build/unit/io/obj/Vio_tb +depth_vectors=build/unit/io/depth_vectors.hex

.. list-table::
   :header-rows: 1

   * - case
     - check
   * - counts 0, 1, 2, 5, 1,024, over, short, and counts above 1,024 with fewer, as many and more records, up to 2,100
     - configuration words, records received, n, load errors, every record read back, every entry streamed
   * - repeated, short (alone and after a whole one) and long configuration
     - the configuration that is kept, the configuration error, stray errors
   * - records with no configuration
     - stray error, no problem, ``status_error`` until the next packet ends
   * - records with no configuration (1, 2, 7 and 30 beats, one with ``tuser`` high on a later beat), then one problem
     - the OR of the busy terms and the stand-in's own busy, before each edge, is low throughout the records and high exactly from the edge that transfers the first configuration beat to the edge that transfers the last result beat
   * - a 1,024-record packet from a steady source
     - 1,024 records in 1,024 consecutive cycles
   * - four problems back to back with a slow stand-in
     - a configuration packet waits with ready low at its first beat, and none is taken while a problem waits
   * - 26 random problems with source gaps and holds, ``m_axis_tready`` random, in single-cycle pulses and in long holds
     - sets alternate, one problem loads while another is held, beat count, order, ``tlast`` and ``tuser`` of every packet
   * - ``bist_active`` with a problem held, then a run with ``bist_en``
     - ports closed, the held problem intact
   * - core reset at each of 11 input beats, 6 output beats, and 3 times with both streams busy, ``tvalid`` held high
     - no transfer while the logic is in reset, ports closed at the third edge and open at the third edge after release, the waiting beat taken and its problem completed
   * - 221 problems from the depth vectors: random legal poses and records, z_min 0 and 64 m, coordinates of 0, -1 LSB and +-512 m, records behind z_min, excluded or of prior weight 0, no counting record, records beyond the configured count and beyond 1,024, replacing configurations (whole, long and short) by the copy path, a record packet with no configuration, and 40 problems of random bit patterns
     - ``prob_depth_bits`` equal to the model's bound, read after the 28 configuration words with ``depth_settled`` high, and the records used equal to the model's
   * - every record packet that loads, in the depth bound phase
     - ``prob_depth_bits`` is 31 in the cycle after the loader takes the first beat
   * - every phase
     - ``depth_settled`` is low exactly in the cycle after a counting record (not excluded, prior weight above 0) is on the set port

The expected bound of each problem comes from the loading rules of the
stream model and the bit-exact depth bound model. A missing vector file, a
file without its trailer and a problem count that differs from the model's
fail the bench. Each of these checks was seen to fail on one bad input: an
expected bound changed, the exclude or prior test removed from the bound, a
bound that is never emptied, ``depth_settled`` tied high or low, records
beyond the count passed to the bound, and a vector file changed, cut short or
left out.

We check that the bound is safe on the model. ``python3 -m model.depth_bound``
(in CI, about 17 seconds) projects 144,000 records of 3,000 legal
configurations with the parameters that the solver writes. A third of the
configurations are built to push the coarse depth's error to either end of
its bound, and records are aimed at z_min, just below powers of two, at tiny
depths and at the +-512 m limit. Every tracked record counts and none lies
below the bound's bit length. The projected depth lies at least 2.45 U
inside the upper end of the error bound and 4.47 U inside the lower end
(U = 2^-8 m). With the error constant lowered from 7 to 4 the check fails on
the error bound, and at 3 on tracked records that no longer count.

The bound is coarse where the coordinates are large against the depth,
because its error is about 2^-8 of the coordinates' sum, up to 1.76 m for a
camera 256 m from the origin. It has the nearest record's bit length in 96%
of the scenes in view whose camera lies within 8 m of the origin. For a
camera 32 to 256 m from the origin it lies 13 or 14 bits below in 11% of the
scenes, those whose nearest record lies within the error and whose z_min is
near 0, because the bound then falls back to z_min. In 14% of these scenes
the starting pass's scale, which is never below z_min's, lies more than four
bits below the nearest record. Its translation columns then give that record
fewer than the 2^10 of their 2^17 LSBs that the interface note
(Refinement) states for any pass, and about 2^3 in the worst scenes.

The bench also passes in the four-state simulator. Build and run take about
18 seconds, nearly all of it the C++ compile.
