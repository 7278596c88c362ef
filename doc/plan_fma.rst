FP32 multiply-add
~~~~~~~~~~~~~~~~~

The solver does all of its arithmetic on one fused multiply-add unit,
``pru_fma``. It computes ``(+/-)(a * b) (+/-) c`` on IEEE 754 binary32 values
and rounds once, to nearest even, on the exact result. The unit has five
register stages and takes a new operation in every cycle. It has no stall
input, so an operation always leaves exactly five cycles after it enters.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - core clock, synchronous reset (active low)
   * - ``in_valid``
     - in
     - an operation enters in this cycle
   * - ``a[31:0]``, ``b[31:0]``, ``c[31:0]``
     - in
     - operands, binary32
   * - ``negate_product``, ``negate_addend``
     - in
     - invert the sign of ``a * b`` or of ``c``
   * - ``out_valid``
     - out
     - ``result`` holds an operation's result in this cycle
   * - ``result[31:0]``
     - out
     - ``(+/-)(a * b) (+/-) c``, driven from the output register

Reset clears every stage, so ``out_valid`` stays low until five cycles after
the first operation that enters after reset. The reference model is
``fma(a, b, c, negate_product, negate_addend)`` in ``model/fp32.py``, and the
unit matches it bit for bit.

Number rules
^^^^^^^^^^^^

We keep the rules that are cheapest in hardware and still safe for the
solver. Subnormals are not supported, and no exception flags are kept.

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - normal operands
     - the exact ``(+/-)(a * b) (+/-) c``, rounded once to nearest even
   * - subnormal operand
     - read as a zero of the same sign
   * - NaN operand, ``inf * 0``, ``inf - inf`` after the negations
     - canonical NaN ``0x7FC00000``
   * - infinite product or addend, otherwise
     - that infinity, with its sign after the negation
   * - rounded magnitude of 2^128 or more
     - infinity with the result's sign
   * - rounded magnitude below 2^-126
     - zero with the result's sign (flush to zero)
   * - nonzero terms that cancel exactly
     - +0
   * - zero product and zero addend
     - -0 if both are negative after the negations, else +0

Tininess is judged after rounding, with an unbounded exponent. A result that
rounds up to 2^-126 is therefore kept as the smallest normal, and one just
below it is flushed.

For the solver these rules are safe. A legal problem's values are fixed-point
sums scaled by the column exponents, far from both ends of the binary32 range.
A pivot that flushes to zero or becomes infinite or NaN fails the pivot test
(not positive or not finite) and rejects the step, as the refinement rules
require.

Stages
^^^^^^

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - registered at its end
   * - 1
     - unpack and classify the operands, radix-4 Booth rows of the two 24-bit
       mantissas (13 rows and one row of negation bits and sign constants),
       six levels of 3:2 compressors, exponent sum and addend shift amount
     - product as sum and carry (2 x 48 bits), shift, window exponent, signs,
       special-value class
   * - 2
     - 48-bit carry-propagate add of the product (P), forced to zero for a
       zero operand; addend (C) shifted right into a 74-bit window, with a
       sticky bit for the bits that leave it
     - product, aligned addend, sticky
   * - 3
     - ``P + C`` or ``P - C`` in 76 bits, with ``C - P`` formed beside it and
       kept when ``P - C`` is negative, and the result sign
     - magnitude, sticky, sign
   * - 4
     - leading-zero count (a balanced tree), left shift to normalize, round and
       sticky bits, exponent
     - 23 fraction bits, round, sticky, exponent, zero flag
   * - 5
     - round to nearest even, exponent carry, overflow and flush, special-value
       select
     - ``result``, ``out_valid``

The addend starts at bits 73:50 of the window, two places above the product
(bits 47:0), and moves right by ``ea + eb - ec - 100``. The amount is
clamped at both ends:

- Below 0 the addend is so large that the product lies under a quarter of its
  last place. The addend stays at the top, the window takes the addend's
  exponent, and the product rounds there exactly as the smaller true product
  would. A zero product takes the same path.
- Above 74 the whole addend lies below the window and only sets the sticky
  bit.

When addend bits leave the window during a subtraction, the exact difference
is ``P - C - 1`` plus a fraction between 0 and 1. Stage 3 subtracts that one
and keeps the sticky bit set. This can only happen while the product is the
larger term, so the difference is never negative.

Latency and bypass
^^^^^^^^^^^^^^^^^^

Operands presented in cycle t give ``out_valid`` and ``result`` in cycle
t + 5. The solver forwards ``result`` into its operand multiplexers, so an
operation issued in cycle t + 5 can take it as an operand. A chain of
dependent operations therefore issues every five cycles, and independent
operations can issue in every cycle in between.

``result`` comes straight from a flop, and the operands go into stage 1
logic, so the bypass path is the solver's register-file read and operand
multiplexer followed by stage 1. Stage 1 is the unit's longest stage, and the
rest of the cycle belongs to the solver.

Trial synthesis
^^^^^^^^^^^^^^^

The unit was synthesized alone with the SS LVT libraries, without the
``x1p`` and ``xp`` cells, at 1,250 ps with operands arriving 250 ps into the
cycle:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 3,862, of which 449 flops
   * - 1,250 ps period
     - met by the synthesis estimate, with the stage 3 add/subtract the latest
       path
   * - period reached when pushed (500 ps target)
     - about 540 ps

To see the depth of each stage we also synthesized for a 500 ps period with
operands arriving at the clock edge. The arrival times at each stage's
registers, by ideal clocks and before any repair, were:

.. list-table::
   :header-rows: 1

   * - stage
     - arrival (ps)
   * - 1, from the operand ports
     - 622
   * - 2
     - 528
   * - 3
     - 515
   * - 4
     - 527
   * - 5
     - about 495

Stage 1 is the worst, and its path is the Booth selection and the compressor
tree behind an operand bit with a large unbuffered fanout. The worst paths of
stages 2 and 3 start at the unbuffered reset input. Every stage is well
inside the 1,000 ps of logic that the timing budget allows. Stage 1 leaves
about 380 ps of that budget for the solver's register-file read and operand
multiplexer. These are
figures of the unit alone. The block's own runs replace them.

Verification
^^^^^^^^^^^^

The unit test drives the RTL with 26,500 operations from the model, one per
cycle with short gaps, and compares every result and its latency. The
operations cover random patterns, solver-range values, near and exact
cancellation, the whole alignment range with sparse mantissas that make ties,
overflow, results near 2^-126 on both sides, zeros, subnormals, infinities
and NaNs, each with random negations. One reset arrives in mid-stream with
four operations in flight, and an operation enters in the first cycle after
it.
