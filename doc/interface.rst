Ixora-PRU interface
===================

Ixora-PRU refines a camera pose against up to 1,024 3D-2D correspondences by
iteratively reweighted Levenberg-Marquardt on SE(3). A host writes a
configuration packet and a record packet into the correspondence stream. The
block loads the records into an idle SRAM set, refines the pose, and returns a
header packet with the pose and a summary, followed by one result entry per
correspondence, on the result stream. While one problem is refined the next one
can load.

This note gives everything that is seen at the ports and in the test access
port's registers. All numbers in it are binding for the testbench.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, up to 1 GHz (800 MHz up to release 2.1)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - correspondence stream data
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - correspondence stream valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a packet
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - high on every beat of a configuration packet
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - correspondence stream ready
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - result stream data
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - result stream valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a result packet
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk``
     - high on header beats
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - result stream ready
   * - ``status_busy``
     - out
     - 1
     - ``clk``
     - a problem is held or memory BIST runs
   * - ``status_done``
     - out
     - 1
     - ``clk``
     - one-cycle pulse when a result packet ends
   * - ``status_converged``
     - out
     - 1
     - ``clk``
     - the last finished problem converged
   * - ``status_error``
     - out
     - 1
     - ``clk``
     - an error was seen (see Errors)
   * - ``tck``
     - in
     - 1
     -
     - test clock, 100 MHz, asynchronous to ``clk``
   * - ``trst_n``
     - in
     - 1
     - async
     - test reset, active low
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - TAP mode select and data in
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - TAP data out, changes on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``tck`` as core clock; changes only while ``rst_n`` is low
   * - ``scan_en``
     - in
     - 1
     - ``tck``
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - ``tck``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``tck``
     - scan chain outputs

In functional mode ``test_mode`` and ``scan_en`` are low. Every output is
driven from a flop. Both streams follow AXI4-Stream: a beat transfers on a
rising edge of ``clk`` where valid and ready are both high, and a source never
drops valid or changes data before its beat transfers.

Correspondence stream
---------------------

The host sends problems as a configuration packet followed by a record packet.
A packet ends with the beat that has ``s_axis_tlast`` high.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

Seven beats, all with ``s_axis_tuser`` high, ``s_axis_tlast`` on beat 6. Word
*w* of a beat is ``tdata[32w+31:32w]``. All real values are IEEE 754 binary32
(FP32).

.. list-table::
   :header-rows: 1

   * - beat
     - word 0
     - word 1
     - word 2
     - word 3
   * - 0
     - fx (px)
     - fy (px)
     - cx (px)
     - cy (px)
   * - 1
     - R00
     - R01
     - R02
     - t0 (m)
   * - 2
     - R10
     - R11
     - R12
     - t1 (m)
   * - 3
     - R20
     - R21
     - R22
     - t2 (m)
   * - 4
     - robust threshold k (px)
     - starting damping lambda0
     - damping increase factor
     - damping decrease factor
   * - 5
     - damping minimum
     - damping maximum
     - minimum depth z_min (m)
     - convergence threshold eps
   * - 6
     - control word
     - reserved, 0
     - reserved, 0
     - reserved, 0

The pose maps a point from the world frame to the camera frame,
``P' = R X + t``. Control word fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - correspondence count, 0 to 2047 (counts above 1,024 load 1,024)
   * - 23:16
     - iteration limit, the largest number of solve attempts
   * - 24
     - robust function: 0 Huber, 1 Cauchy
   * - others
     - reserved, ignored

Legal values are those a host would send for a real camera: fx and fy from 16 to
8,192 px, cx and cy from 0 to 4,096 px, R orthonormal within 1e-6, the length of t at most
256 m, k from 0.25 to 256 px, damping values positive with minimum at most
lambda0 at most maximum, factors above 1 (increase) and below 1 (decrease),
z_min up to 64 m and eps non-negative. The block does not check these
ranges; results for values outside them are not specified.

Record packet
~~~~~~~~~~~~~

One beat per correspondence, ``s_axis_tuser`` low, ``s_axis_tlast`` on the
last record.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 23:0
     - X
     - signed, 14 fraction bits (m), range +-512 m
   * - 47:24
     - Y
     - as X
   * - 71:48
     - Z
     - as X
   * - 87:72
     - u (observed column)
     - unsigned, 4 fraction bits (px)
   * - 103:88
     - v (observed row)
     - unsigned, 4 fraction bits (px)
   * - 119:104
     - prior weight
     - unsigned, 16 fraction bits, 0 to 65535/65536
   * - 120
     - exclude
     - 1: the record takes no part in any pass
   * - 127:121
     - reserved
     - ignored

Loading rules
~~~~~~~~~~~~~

- A record packet belongs to the configuration packet before it. The pair is a
  problem. The first beat's ``s_axis_tuser`` decides the kind of a packet.
- ``s_axis_tlast`` always ends loading. The number of records used, *n*, is the
  smallest of the configured count, the number received and 1,024.
- Records beyond the configured count or beyond 1,024 are accepted and dropped
  until ``s_axis_tlast``, and the problem reports the surplus error.
- If fewer records arrive than the configured count, *n* is the number
  received and the problem reports the short-packet error.
- A record packet with no configuration packet before it is accepted and
  dropped, and raises ``status_error``. No problem and no result packet come of
  it.
- A configuration packet of fewer than seven beats is dropped, leaves the
  shadow configuration as it was, and raises ``status_error``. A configuration packet of more than seven beats keeps its
  first seven and drops the rest, and the problem reports the configuration
  error.
- A second configuration packet before the record packet replaces the first,
  and the problem reports the configuration error.

Flow control
~~~~~~~~~~~~

The block holds up to two problems: one that is refined and one that loads.
A configuration packet waits (``s_axis_tready`` low at its first beat) while
the shadow configuration belongs to a problem whose record packet has ended
and which the solver has not yet taken (it takes it when the problem starts).
A shadow configuration whose record packet has not begun is replaced, as the
loading rules say. A record packet waits while both SRAM
sets are owned. Inside a packet, ``s_axis_tready`` may fall at any beat, and
the block accepts one beat per cycle while it is high. Records load at one beat
per cycle, so a full problem loads in 1,024 cycles.

Result stream
-------------

Each problem returns one packet: four header beats with ``m_axis_tuser`` high,
then ceil(n/2) result beats with ``m_axis_tuser`` low. ``m_axis_tlast`` is on
the last beat (the fourth header beat when n is 0). Packets leave in the order
in which their configuration packets arrived. ``m_axis_tready`` may change in
any cycle, and each beat is presented until it transfers.

Header beats
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - beat
     - word 0
     - word 1
     - word 2
     - word 3
   * - 0
     - R00
     - R01
     - R02
     - t0
   * - 1
     - R10
     - R11
     - R12
     - t1
   * - 2
     - R20
     - R21
     - R22
     - t2
   * - 3
     - accepted cost
     - final damping
     - summary word
     - 0

The pose is the accepted pose in FP32. The accepted cost is the sum of
prior weight times rho over the n records at that pose, in px squared. Summary
word fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - n, the records used
   * - 15:11
     - 0
   * - 23:16
     - solve attempts
   * - 24
     - converged
   * - 25
     - error, the OR of bits 26 to 31
   * - 26
     - a run of bad pivots since the last accepted step (Refinement, step 4)
   * - 27
     - short record packet
   * - 28
     - surplus records dropped
   * - 29
     - configuration error
   * - 30
     - an accumulator saturated in the starting pass
   * - 31
     - n is 0

Result beats
~~~~~~~~~~~~

Result beat *b* carries entry 2b in bits 63:0 and entry 2b+1 in bits 127:64.
When n is odd, the upper half of the last beat is 0. Entry *i* belongs to the
*i*-th record of the problem.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 23:0
     - weight w, prior weight times robust weight
     - unsigned, 24 fraction bits, saturating at 0xFFFFFF
   * - 47:24
     - residual norm
     - unsigned, 8 fraction bits (px), saturating
   * - 48
     - excluded
     -
   * - 49
     - behind z_min
     -
   * - 50
     - residual saturated
     -
   * - 63:51
     - 0
     -

Bit 49 is 0 for an excluded record, and bit 50 is 0 for an excluded record
and for one behind z_min, because their residuals are not used.

Refinement
----------

The residual of record *i* at pose (R, t) is the observed point minus the
projection of ``P' = R X + t``: ``r = (u - (fx x'/z' + cx), v - (fy y'/z' + cy))``.
The robust weight follows from the residual norm ``|r|``:

.. list-table::
   :header-rows: 1

   * - function
     - weight
     - rho
   * - Huber
     - 1 if ``|r| <= k``, else ``k/|r|``
     - ``|r|^2/2`` if ``|r| <= k``, else ``k(|r| - k/2)``
   * - Cauchy
     - ``1/(1 + |r|^2/k^2)``
     - ``(k^2/2) ln(1 + |r|^2/k^2)``

A record with its exclude bit set contributes nothing, and its entry has weight
0 and residual norm 0. A record whose ``z'`` is below z_min contributes no
normal-equation terms, but adds prior times rho at the largest residual norm,
4,096 px, to the cost, and its entry has weight 0 and that norm. The cost of a
pose is the sum of prior weight times rho. The step is the twist
``delta = (v, omega)``, translation first, applied on the left:
``T_new = exp(delta) T``.

The depth test takes z_min in fixed point with an LSB of 2^-14 m (about 61 um).
The FP32 value is rounded to the nearest multiple of 2^-14 m, halfway cases
upwards, and a result below 2^-14 m is raised to 2^-14 m. Any z_min below
1.5 x 2^-14 m, zero and negative values included, therefore acts as 2^-14 m,
and a larger one is compared as given, to that rounding.

The first three Jacobian columns are scaled by the bit length ``b`` of a
depth at 2^-14 m. While the records load, the block bounds the depth of every
record at the starting pose from below, to within E, about 2.7 cm plus 1/256
of the sum of the record's coordinate magnitudes. The starting pass uses
``e = max(b(z_min), b_L)``, with ``b_L`` the shortest bit length of these
bounds among the records that surely lie at or beyond z_min, are not
excluded and have a prior weight above 0. After the starting pass, and after
every accepted candidate, ``e`` becomes ``max(b(z_min), b_t - 1)``, with
``b_t`` the smallest ``b(z')`` among that pass's records in front of z_min
that are not excluded and have a prior weight above 0, and ``e`` stays when
there is none. A record with ``b(z') < e`` adds no translation terms (its
first three Jacobian entries are 0) in that pass.

The solver solves only the equations of a pass that fits its records. A
pass misses its records when one of the records counted for ``b_t`` had
``b(z') < e``, or when ``b_t - 1`` lies more than four above ``e``. A kept
pass that missed runs once more at the same pose and its new ``e`` before any
attempt solves its equations, and the solver takes the equations of that
repeat. When the limit leaves no attempt, the pass does not repeat. Cost
and saturation do not depend on ``e``, so the repeat cannot change them and
cannot miss again. A rejected candidate is judged by its cost alone
and never repeats.

The starting pass can miss only when a record lies within about 2E of z_min
or nearer than about 2E to the camera, and a problem whose limit is 0 never
repeats it. An accepted candidate can miss only when its step brings a
record nearer than half the nearest depth at the kept pose, or takes the
nearest record more than 16 times further. In every pass that the solver
solves, the nearest record uses at least 2^10 of the columns' 2^17 LSBs, and
at least 2^14 in a repeat. A problem takes one pass longer for each repeat.

A problem runs as follows:

1. A pass at the starting pose gives the accepted cost and the normal
   equations ``H = sum w J^T J``, ``g = sum w J^T r``, at the column scale of
   the depth bound (above). If the limit is above 0 and that pass missed its
   records, it runs once more before the first attempt.
2. Each solve attempt damps the diagonal (``H_jj (1 + lambda)``), factors by
   Cholesky and solves ``H_damped delta = g``. A pivot that is not positive or
   not finite rejects the attempt without a pass.
3. Otherwise a pass at the candidate pose gives its cost. If that cost is below
   the accepted cost and no accumulator saturated, the candidate is accepted:
   its pose, cost and normal equations become the accepted ones and lambda is
   multiplied by the decrease factor, down to the minimum. If the
   candidate's pass missed its records, the pass runs once more at the
   accepted pose and its equations become the accepted ones. Otherwise
   lambda is multiplied by the increase factor, up to the maximum, and the accepted
   equations are solved again.
4. The problem converges when a solve attempt gives a step with
   ``|delta|^2 <= eps``. That step is not taken, runs no pass and leaves
   lambda as it was, and the problem ends at the accepted pose. Fixed-point
   costs are exact to 2^-8 px^2, so near the optimum candidates stop
   improving and are rejected while the damping rises and the steps shrink;
   the step test ends the problem there. A problem stops at convergence or
   when the solve attempts reach the iteration limit.
   If the limit is reached and at least one attempt has run since the last
   accepted step (or the start), all with bad pivots, the problem reports
   error bit 26. A problem that converges right after such a run of bad
   pivots reports bit 26 as well.
5. A final pass at the accepted pose writes every entry, and the header is
   loaded.

If the starting pass saturates an accumulator, no step is tried and the
problem reports bit 30. A problem with n of 0 runs no pass and reports bit 31.
A problem's numbers are those of the reference model, bit for bit: fixed-point
projection, weight and accumulation, and an FP32 solver whose multiply-add
rounds once to nearest even.

The block is built with six accumulator lanes, and a pass then reads one
record every 9 cycles. The lane count changes only the timing at the ports,
because the 48-bit sums cannot saturate in any pass that the block can start
and so do not depend on the order of the writes. The length of a pass over
1,024 records, measured at the ports (test plan, Pass length), is bounded in
the plan (Refinement schedule) as a sign-off goal, not as a check of the
testbench.

Status lines
------------

.. list-table::
   :header-rows: 1

   * - line
     - behaviour
   * - ``status_busy``
     - high from the ``clk`` edge after the one that transfers the first beat
       of a configuration packet until the edge after the one that transfers
       the last beat of its problem's result packet, and while memory BIST
       runs
   * - ``status_done``
     - high for one cycle after the last beat of a result packet transfers
   * - ``status_converged``
     - the converged bit of the last finished problem, updated with
       ``status_done``; low after reset
   * - ``status_error``
     - the error bit of the last finished problem, updated with
       ``status_done``, and low after reset. An error that belongs to no
       problem sets it until the next ``status_done``, from the second
       ``clk`` edge after the one that transfers the beat that shows the
       error (the first beat of a record packet with no configuration, the
       last beat of a short configuration packet).

Test access port
----------------

The TAP follows the IEEE 1149.1 state machine on ``tck``, with a 4-bit
instruction register that captures ``0001``. There is no boundary scan
register. Instructions:

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - ``0001``
     - IDCODE (after reset)
     - 32 bits, ``0x1A0C_E001``: version 1, part 0xA0CE, manufacturer field 0
   * - ``1000``
     - BIST_CTRL
     - 8 bits, see below, held through Update-DR
   * - ``1001``
     - BIST_STATUS
     - 16 bits, read only
   * - ``1111`` and all others
     - BYPASS
     - 1 bit

BIST_CTRL: bit 0 is the run request, bit 1 enables a fault injection, bits 5:2
select the macro (0 to 7 the record macros, set A then set B, 8 to 11 the
result macros), bits 7:6 are ignored. With injection on, bit 0 of every word
written to the selected macro is inverted, so that March C- must report it.
While the run request is high, BIST_CTRL is written only with the same bits
5:1, except by the write that lowers the request.

BIST_STATUS: bit 0 done, bit 1 pass (all macros good), bit 2 aborted, bit 3
refused, bits 15:4 the fail bit of each macro, in the order above. Done is
set only by a run that completes. A refused or aborted answer sets bit 3 or
bit 2 alone.

In shift mode (``test_mode`` and ``scan_en`` high) the TAP works as in
functional mode, whatever the chains carry: every data register holds
outside Capture-DR and Shift-DR, and IDCODE reads ``0x1A0C_E001`` through
any number of pauses. BIST_STATUS captures core flops that are shifting, so
its value read in shift mode is undefined. Release 2.0 differed here: bits
31:8 of its data register shifted on every ``tck`` in shift mode, pauses
included.

Memory BIST
~~~~~~~~~~~

A run starts on a rising edge of the run request that the core sees outside
reset. The core then closes ``s_axis_tready``, and starts March C- on all twelve
macros at once if it is idle: no configuration, record or result held, nothing
in the input skid buffer and no problem running. If not, it answers refused.
While March C- runs, ``s_axis_tready`` and ``m_axis_tvalid`` are low and
``status_busy`` is high, from the fourth ``clk`` edge after the one at which
``s_axis_tready`` falls until the edge at which it rises again. A refused
request does not raise ``status_busy``. A run takes 10 x 256 macro operations plus a few cycles of pipeline, under 2,600 ``clk`` cycles. Done, pass, fail,
aborted and refused stay until the run request falls, and the next run needs a
new rising edge. A run cut by ``trst_n`` is answered aborted when the reset
ends. If the reset has also cleared the request (``tck`` running), that answer
stays until the next rising edge of the request. A request that is high when a reset of either domain ends is
answered aborted without a run. BIST leaves both SRAM sets free.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - every core flop returns to its reset value; both streams close, queued
       problems and results are lost, BIST stops. The TAP keeps its state, and
       an outstanding run request is answered aborted.
   * - ``trst_n``
     - 4 ``tck`` cycles and 4 ``clk`` cycles
     - the TAP goes to Test-Logic-Reset with IDCODE selected and BIST_CTRL at
       0. The core sees every TAP control at its reset value from the
       synchronized ``trst_n``, even with ``tck`` stopped; a BIST run in
       progress stops and reports aborted. Problems are not affected.

Each reset is synchronized in its own domain. The stream ports close one
``clk`` edge before the logic behind them enters reset and open only after it
has left reset. The synchronizer has three stages: the port flops take their
reset from the second and the logic from the third. ``s_axis_tready`` and
``m_axis_tvalid`` are low from the third ``clk`` edge after ``rst_n`` falls
(one edge later if the first stage resolves late) until the third edge after
it rises, and a beat offered in the first cycle that ``s_axis_tready`` is high
is taken.

``trst_n`` reaches the TAP through a two-stage synchronizer on ``tck`` and
the core through another on ``clk``. The TAP is in Test-Logic-Reset from the
third rising ``tck`` edge after ``trst_n`` falls, and ``tdo`` is 0 from the
falling edge before it. The core sees every TAP control at its reset value
from the second ``clk`` edge. After ``trst_n`` rises, ``tms`` is ignored at
the first two rising ``tck`` edges (three if the first stage resolves late),
so a host holds ``tms`` high for three ``tck`` cycles before it moves the TAP.

In release 2.0 the synchronizers carry no reset gate between stages (plan,
Synchronizers). Nothing seen at the ports moves against release 1.1. Inside
the BIST handshake the request and acknowledge copies clear one edge later
than before, and the minimum lengths above still hold every register that
reads them in reset through that edge, so they are unchanged.
