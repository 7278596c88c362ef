Solver and problem control
~~~~~~~~~~~~~~~~~~~~~~~~~~

The solver is a small microcoded machine around the one FP32 multiply-add.
A sequencer reads 52-bit instructions from a ROM, a 79-entry register file
holds every FP32 value of a problem, and a handful of side units convert the
accumulator sums to FP32, convert the pose and intrinsics to the front end's
fixed point, compare, and seed the reciprocal square root. The whole
iteration control is microcode: it branches on flags from the solver and
from the problem control. ``pru_problem_ctrl`` is kept thin. It starts the
program when the loader offers a problem, turns the program's commands into
the handshakes of the unit note (Problem control), counts attempts and keeps
the bits of the summary word.

The ROM, the constant table and the program come from one generator, the
assembler in ``model/solver_program.py``. The interpreter in
``model/solver.py`` runs the same words and calls the multiply-add model, so
the model and the RTL carry out exactly the same operations in the same
order. ``model/problem.py`` adds the problem control and gives
``run_problem``.

Register file
^^^^^^^^^^^^^

Addresses are 7 bits. Entries 0 to 78 are flops, 96 to 112 are constants from
the generated table, and every other address reads as 0.

.. list-table::
   :header-rows: 1

   * - address
     - contents
   * - 0 to 11
     - accepted pose: R00 R01 R02 R10 R11 R12 R20 R21 R22 t0 t1 t2
   * - 12 to 32
     - accepted H, upper triangle row by row, undamped
   * - 33 to 38
     - accepted g
   * - 39, 40
     - accepted cost, damping lambda
   * - 41 to 45
     - lambda minimum, maximum, increase and decrease factors, eps
   * - 46, 47
     - ``|delta|^2`` of the last solve, candidate cost
   * - 48 to 68
     - work area: damped H, then its Cholesky factor with ``1/L_jj`` on the
       diagonal, then the step's rotation (48 to 56) and translation (57 to
       59) and the candidate rotation (60 to 68)
   * - 69 to 74
     - forward result, then the step ``delta = (v, omega)``; 69 to 71 then
       take the candidate translation
   * - 75 to 78
     - temporaries
   * - 96 to 112
     - 0, 1, 1/2, 3/2 and the 13 series coefficients

Each row has its own clock gate, so a write needs no hold multiplexer, and
a row stores the inverted word because the kit's flops have only an inverted
output. A result that is written in the cycle of a read is forwarded to the
read.

Operations and timing
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - op
     - effect
   * - ``fma d, a, b, c``
     - ``d = (+/-)(a * b) (+/-) c`` on ``pru_fma``, one rounding
   * - ``mov``, ``min``, ``max``
     - copy, smaller or larger of two values
   * - ``clt a, b``, ``cle a, b``
     - flag = ``a < b`` or ``a <= b``
   * - ``piv a``
     - bad-pivot flag set if ``a`` is negative, zero, subnormal, infinite or
       NaN; ``pclr`` clears it
   * - ``seed d, a``
     - ``d = 0x5F3759DF - (a >> 1)`` on the bit pattern
   * - ``cva d, term``
     - accumulator term 0 to 26, or the cost as term 27, to FP32
   * - ``ldc d, word``
     - configuration word 0 to 27, raw
   * - ``par address, a``
     - parameter write of ``a`` in the address's fixed-point format
   * - ``ctl command``
     - a command to the problem control
   * - ``br condition, target``, ``wait condition``, ``halt``
     - branch, stall until the condition holds, stop

Compares order the bit patterns as sign and magnitude, so -0 sorts below +0
and a NaN beyond the infinity of its sign. ``min`` and ``max`` return ``a``
on a tie.

The opcodes number the operations from 1 (``fma``) to 16 (``halt``) in the
order of the table, with ``pclr`` after ``piv``. Opcode 0 and opcodes 17 to
31 are unused. A word that holds one of them issues after its delay like any
other and changes nothing.

An instruction reads its operands when it issues, into operand registers
that feed the multiply-add and the side units. Every result appears six
cycles after issue and is forwarded into a read in that cycle, so a
dependent operation can issue six cycles after its producer. A parameter
write leaves the solver three cycles after issue and a command reaches the
problem control at the same distance, so a pass starts only after the writes
issued before it. Flags and the problem control's state have changed by the
fifth cycle after issue.

The sequencer issues in order and has no scoreboard. Each instruction
carries a 3-bit delay, the number of cycles it waits before it issues. The
assembler sets it from the operand times. A branch, wait or halt issues at
least five cycles after the instruction before it, and a branch target that
can also be reached by falling through waits six cycles after the
instruction before it, so every block entered by a jump starts with nothing
in flight. A taken branch costs one more cycle. The interpreter checks every
read against the time of its write, so a scheduling error fails the model
before it reaches the RTL.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - opcode
   * - 11:5, 18:12, 25:19, 32:26
     - register addresses d, a, b, c
   * - 33, 34
     - negate product, negate addend
   * - 43:35
     - immediate: branch target, term, configuration word, parameter
       address or command
   * - 46:44
     - issue delay
   * - 50:47, 51
     - branch or wait condition, and its inversion

Conversions
^^^^^^^^^^^

``cva`` takes the term as a 48-bit signed value (the cost unsigned), with
``H_jk`` scaled by ``2^(jac_exp[j] + jac_exp[k])``, ``g_j`` by
``2^(jac_exp[j] + RES_EXP)`` and the cost by ``2^COST_EXP``, as the unit note
states. It rounds to nearest even in five stages (select, magnitude,
leading zeros, normalize, round). The selected sum is registered before
anything else, because the 27 sums come from across the block. A result
below 2^-126 becomes a signed zero and one of 2^128 or more an infinity.

``par`` rounds to nearest with ties away from zero and saturates to a
signed 32-bit value, at the LSB of the parameter map. Zero and subnormals
give 0, and infinities and NaNs saturate by their sign. Address 18 takes bit
24 of the raw control word instead, the robust function select.

Programs
^^^^^^^^

One program of 442 words handles a problem. Its labels are:

.. list-table::
   :header-rows: 1

   * - label
     - work
   * - ``start``
     - reads the 28 configuration words, writes parameters 0 to 18, takes the
       configuration, branches to ``empty`` if n is 0, runs the starting pass
       and converts its cost, branches to ``saturated_start`` if it saturated,
       and converts H and g
   * - ``attempt``
     - stops at the limit, counts the attempt, damps the diagonal as
       ``fma(H_jj, lambda, H_jj)`` and factors in place by a right-looking
       Cholesky, with ``1/L_jj`` from three Newton steps
       ``y = y (3/2 - (p/2) y^2)`` from the seed
   * - ``solve``
     - forward and back substitution, then ``|delta|^2``, and ends the
       problem at the accepted pose if ``|delta|^2 <= eps``
   * - ``exponential``
     - ``a``, ``b``, ``c`` as polynomials in ``theta^2`` (terms up to
       ``theta^8``), ``R = I + a W + b W^2`` and
       ``t = v + b (omega x v) + c omega x (omega x v)``
   * - ``candidate``
     - candidate pose ``exp(delta) T``
   * - ``candidate_pass``
     - writes the candidate pose, runs the pass, converts its cost and
       compares it with the accepted cost
   * - ``accept``
     - copies pose and cost, converts the new H and g, lowers lambda
   * - ``bad_pivot``, ``reject``, ``increase``
     - report the kind of rejection, raise lambda, solve again
   * - ``finish``
     - writes the accepted pose, waits for ``results_free``, runs the final
       pass, loads the header, releases the set
   * - ``empty``
     - cost 0, waits for ``results_free``, loads the header, releases the set

Iteration control
^^^^^^^^^^^^^^^^^

The flow follows the interface note, Refinement:

1. The start reads the configuration, writes the parameters, takes the
   configuration and runs the starting pass. With n of 0 it goes straight to
   the header, and after a saturated starting pass straight to the final
   pass. Below the limit it keeps the starting pass, and runs the pass
   again at the starting pose when the keep reports a miss.
2. While the attempts are below the limit, an attempt factors the damped
   system. A bad pivot raises lambda and starts the next attempt. Otherwise
   a step with ``|delta|^2 <= eps`` ends the problem with lambda unchanged,
   and any other step runs the candidate pass and is accepted (lambda
   lowered) or rejected (lambda raised). An accept keeps the candidate's
   pass, and runs it again at the accepted pose when the keep reports a
   miss.
3. The final pass runs at the accepted pose once ``results_free`` is high,
   then the header is loaded and the set released.

These are the decisions that the note leaves to the design:

- A bad pivot raises lambda by the increase factor, as a rejected pass does.
- A subnormal pivot is bad, because the multiply-add reads it as zero.
- The candidate cost is compared with the accepted cost after both are
  converted to FP32, so two sums that round to the same value count as no
  improvement.
- A candidate pass that saturates an accumulator is rejected before the
  compare.
- Bit 26 is set when the limit ends the problem and at least one attempt
  has run since the last accepted step (or the start), all with bad pivots.
  It is also set when an attempt converges right after such a run. A limit
  of 0 runs no attempt and sets no bit 26.
- With n of 0 the header carries the starting pose, cost 0 and lambda0.
- The final pass always rewrites the accepted pose first, because the last
  pass may have been a rejected candidate.

Every pass command starts exactly one pass. The projection's column scale
(Pass control and projection, Column exponents) reaches the program only
through the keep and accept commands and the condition "missed". Each of the
two commands pulses ``scale_keep`` and samples the projection's
``scale_miss`` into ``scale_missed`` before the scale moves, so the scale
follows the records of every pose that the solver keeps, after the
conversions of that pass. On a miss the program issues one more pass
command at the same pose, unless the limit leaves no attempt to solve it,
with no parameter write before it, and converts
the 27 equation terms of that repeat but not its cost. The repeat runs at the
scale of its own records, so it cannot miss, and its cost and saturation
equal those of the pass it repeats (the model asserts this). A problem whose
limit is 0 issues no keep, so its starting pass runs once. ``scale_missed``
is not cleared when a problem starts, because the program reads it only
after a keep or an accept, which sample it first.

The problem control keeps the attempt count, the limit and the count from the
control word (taken from the solver's own read of word 24), n as the
smallest of the configured count, ``prob_received`` and 1,024, and the
summary bits. Its commands and the branch conditions are:

.. list-table::
   :header-rows: 1

   * - code
     - command
     - effect in the problem control
   * - 0
     - take
     - ``prob_take`` pulse
   * - 1, 2
     - pass, final
     - ``pass_start`` with ``pass_final`` low or high; pass busy until
       ``pass_done``
   * - 3
     - attempt
     - attempts + 1
   * - 4, 5, 6
     - bad pivot, reject, accept
     - bad-pivot run: set by a bad pivot if it is the first attempt since
       the last accept; cleared by a reject or an accept; an accept also
       keeps the candidate's pass as command 12 does
   * - 7, 8
     - converged, saturated start
     - summary bits 24 and 30
   * - 9, 10, 11
     - header, release, done
     - ``header_load``, ``set_release``, problem ends
   * - 12
     - keep
     - ``scale_keep`` pulse, ``scale_miss`` sampled into ``scale_missed``

.. list-table::
   :header-rows: 1

   * - condition
     - source
   * - flag, bad pivot
     - solver
   * - ``acc_saturated``
     - accumulator
   * - limit reached (attempts at or above the limit), n is 0, pass idle,
       ``results_free``, missed (``scale_missed``)
     - problem control

Cycle counts
^^^^^^^^^^^^

The counts are issue cycles of the program, from the model's schedule, and
agree with the unit bench.

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - start, configuration to the starting pass
     - 94
   * - keep of the starting pass, before the first attempt
     - 11
   * - repeat of a kept pass that missed, besides the pass
     - 45
   * - damping and factor
     - 454
   * - substitution and ``|delta|^2``
     - 163
   * - exponential map
     - 127
   * - candidate pose and its parameter writes
     - 54
   * - one attempt, to its candidate pass
     - 798
   * - accept after the pass
     - about 60
   * - final pass set-up and header
     - about 30

The unit bench measures 809 cycles from the attempt command to the
candidate's ``pass_start`` in every attempt that reaches its pass, 454 to a
bad-pivot command, and 755 on average over its 73 attempts. The 11 cycles
between the parts above and the measured attempt were not traced. The factor
dominates: each of its six pivots waits for ten dependent operations of the
reciprocal square root.

Accuracy
^^^^^^^^

``python3 -m model.problem`` solves 200 random symmetric positive definite
systems (condition numbers up to about 15,000, scales from 1e-3 to 1e6) with
the microcode and compares the step with a double-precision solve of the
same FP32 inputs. The worst relative error is 4.5e-7, against a limit of
1e-4. The exponential map of random twists (translation about 0.5 m and
rotation about 0.3 rad per axis) is within 2.9e-7 of the double-precision
map of the same twist, against a limit of 1e-5.

The same command runs whole problems through the bit-accurate model: an
800 px camera with 100 records at 8 to 40 m, 0.5 px of noise, a start
0.01 rad and 0.2 m off and a limit of 20, for three scenes at each z_min of
0, 2^-13 and 0.5 m, three with a record 1 cm behind the camera at a z_min
of 0, three with ten records that cross a z_min of 1 m, three with a camera
200 to 250 m from the origin and a depth bound of 0, and seven noiseless
starts 25 to 40 m behind their records. Every run must converge, and the
double-precision cost at its pose must lie within 1e-3 of the
double-precision optimum, or within 2^-8 px^2 a record of it for the
noiseless starts. The worst is 9.2e-4 (ten records crossing z_min, seed 3),
and 0.078 px^2 on the noiseless starts. On release 4.2's model the ten
scenes of a bound of 0 and of a far start end unconverged after 40 attempts.

Ports
^^^^^

``pru_solver``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - core clock, reset, test enable of the solver's clock gates
   * - ``start``
     - in
     - start the program at address 0 (one cycle)
   * - ``running``
     - out
     - the program runs
   * - ``command_valid``, ``command[3:0]``
     - out
     - one command to the problem control
   * - ``config_read``, ``config_addr[4:0]``
     - out
     - configuration word read, one cycle, to the problem control
   * - ``limit_reached``, ``problem_empty``, ``pass_idle``, ``results_free``
     - in
     - branch conditions from the problem control
   * - ``shadow_data[31:0]``
     - in
     - loader's shadow read port, combinational on ``shadow_addr``
   * - ``param_we``, ``param_addr[4:0]``, ``param_data[31:0]``
     - out
     - parameter writes to the front end
   * - ``acc_sum[0:26][47:0]``, ``acc_cost[47:0]``, ``acc_saturated``
     - in
     - accumulator sums, stable from ``pass_done`` to the next
       ``pass_start``
   * - ``jac_exp[0:5][7:0]``
     - in
     - column exponents from the projection, signed
   * - ``pose_word[0:11][31:0]``, ``cost_word``, ``damping_word``
     - out
     - accepted pose, cost and lambda, straight from the register file

``pru_problem_ctrl``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - core clock, reset, test enable of the control word's clock gate
   * - ``prob_ready``, ``prob_set``, ``prob_received[10:0]``, ``prob_errors[3:0]``
     - in
     - loader's offered problem
   * - ``prob_take``, ``shadow_addr[4:0]``
     - out
     - configuration taken; shadow read address, registered
   * - ``shadow_data[31:0]``
     - in
     - the control word is taken from the solver's read of word 24
   * - ``set_release``, ``release_set``
     - out
     - the final pass of the set has ended
   * - ``pass_start``, ``pass_set``, ``pass_final``, ``pass_count[10:0]``
     - out
     - start a pass
   * - ``pass_done``
     - in
     - sums ready; a pulse, or a level that falls in the cycle after
       ``pass_start``
   * - ``scale_keep``
     - out
     - one cycle after each keep and accept command; the projection moves
       its column scale to the last pass
   * - ``scale_miss``
     - in
     - the last pass missed its records' scale, sampled with ``scale_keep``
   * - ``scale_missed``
     - out
     - the kept pass missed its scale (the solver's condition "missed")
   * - ``results_free``
     - in
     - previous header and results have drained
   * - ``header_load``, ``header_data[0:3][127:0]``, ``header_count[10:0]``
     - out
     - header beats of the interface note; data valid with ``header_load``
   * - ``ctrl_idle``
     - out
     - no problem held, this unit's term of ``core_idle`` and, inverted, of ``status_busy``
   * - ``solver_start``, ``solver_running``
     - out, in
     - start the program; it runs
   * - ``command_valid``, ``command[3:0]``, ``config_read``, ``config_addr[4:0]``
     - in
     - from the solver
   * - ``limit_reached``, ``problem_empty``, ``pass_idle``, ``solver_results_free``
     - out
     - branch conditions to the solver
   * - ``pose_word[0:11]``, ``cost_word``, ``damping_word``
     - in
     - from the solver, for the header

The loader's read port must be combinational on ``shadow_addr``: the solver
takes ``shadow_data`` two cycles after it issues the read, one cycle after
the problem control registers the address. The problem control starts a
problem only while the solver is stopped, and the loader may replace the
shadow configuration from the cycle after ``prob_take``.

The configured count and the limit (19 bits) sit behind their own clock
gate. Its enable is the flop ``control_read``, which is high exactly in the
cycle in which the control word is on ``shadow_data``, so these registers
need no hold multiplexer. The start registers (``received``, the error bits
and the set) keep theirs, because a problem starts when the loader offers one
and the solver is stopped in the same cycle. So do the attempt counter, which
steps on a solver command, and the registers of ``pru_pass_ctrl``. The pass
control's read index and remaining count (21 bits) restart on
``pass_start``, which that unit does not see a cycle ahead.

Size
^^^^

A trial synthesis of ``pru_solver`` with ``pru_fma`` at a 1,250 ps period
gives 15,490 cells, 3,715 of them flops, and meets the period with 52 ps to
spare by the synthesis estimate, which trades spare time for area. The
latest path is inside the multiply-add.
The multiply-add alone is 3,862 cells and the ROM 991. The register file is
the largest part, 2,528 flops and three 79-way read multiplexers of about
1,500 cells each. ``pru_problem_ctrl`` is 763 cells, most of them buffers
on the header words. The plan's estimate was 14,000 cells for the solver.

Verification
^^^^^^^^^^^^

The unit bench ``tests/unit/solver_tb.sv`` drives ``pru_solver`` and
``pru_problem_ctrl`` with a behavioural loader and front end that plays back
the model's sums 40 cycles after each ``pass_start``, and checks every
parameter write, every pass and all four header beats bit for bit, and that
every accepted step lowers the accepted cost. Its first eight
problems are: two accepted runs that converge, a run with rejections, an
all-zero H that ends on the limit with bit 26, n of 0 with a short-packet
error, a saturated starting pass, a limit of 0 with load errors, and a
saturated candidate pass. Eight more stress the conversions: four with n of 0
whose configuration words are random patterns and corner values (rounding
ties, saturation, zeros, subnormals, infinities, NaN), and four whose passes
return random sums, one with random column exponents from -128 to 127 and
three with a positive definite H, so that the solve and the exponential map
run on random values.

The solver takes ``acc_saturated`` straight from the bench's front end, as it
takes it from the accumulator in the top level. While a pass runs, the sums
read as a marked pattern and ``acc_saturated`` as a random bit, so a read
before ``pass_done`` shows in the writes or the header. In every cycle the
bench checks that ``pass_start`` follows exactly the pass and final commands,
that ``pass_idle`` returns after ``pass_done`` and that ``scale_keep`` pulses
exactly one cycle after each keep and accept command. At each header the
number of pulses must equal the accepts, plus one when an attempt has run.
The bench's checks of missed passes and their repeats are in the test plan
(Kept passes that miss their scale). A candidate whose pass saturated must be rejected,
and the run fails if it saw no such candidate or no ``scale_keep`` pulse. The
run with rejections then starts again and is cut by ``rst_n`` in its second
attempt. After the reset both units must be idle, and the problem must run
again from the start to the same header.

The bench sums come from a double-precision pinhole pass in
``model/solver_vectors.py``, so that the bench does not depend on the
front-end models. It runs in Verilator and in the simulator.
