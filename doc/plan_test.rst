Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

The clock, reset and test logic sits at the west end of the block, next to
its pins. It contains the test clock multiplexer, the reset synchronizers, the
test access port (``pru_tap``) on ``tck``, the crossing of the BIST controls
(``pru_bist_link``), the March C- controller (``pru_bist``) on ``clk``, and
one wrapper around each of the twelve macros. The TAP and the ``tck`` half of
the crossing are not scanned. Everything else is ordinary core logic with
synchronous resets.

Clock multiplexer
^^^^^^^^^^^^^^^^^

``pru_clock_mux`` drives the root of the core tree with ``clk``, or with
``tck`` when ``test_mode`` is high. The kit has no clock multiplexer cell, so
the module instantiates an ``INVx2_ASAP7_75t_L`` on the select and an
``AO22x2_ASAP7_75t_L`` by name. Synthesis keeps both cells as written and
cannot merge the clock path into other logic. ``test_mode`` changes only
while ``rst_n`` is low, so the switch needs no glitch protection.

Clock gates
^^^^^^^^^^^

``pru_clock_gate`` is one ``ICGx2_ASAP7_75t_L`` (latch open while the clock
is low, then AND). Its test enable is ``scan_en``, so every gate is open in
shift mode. The rules for the enables are:

- A unit's gate is enabled by the unit's activity OR ``!rst_n``, so that the
  synchronous reset reaches every gated flop (design review, R4).
- Each macro wrapper has its own gate, enabled by the chip enable after the
  BIST multiplexer. BIST therefore always clocks the macro, and the macro sees
  no edge, and its output holds, in a cycle without an access (design review,
  R6).
- The BIST address counters and wrapper controls sit behind one gate that is
  open during a run and until those controls have returned to 0.
- A register group of 8 bits or more whose load is known one cycle ahead has
  its own gate below its unit's clock, enabled straight from a flop that is
  high in the load cycle, with the reset ORed in. An assertion in the RTL
  holds each such flop equal to the load condition that it replaces.

These group gates are:

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable flop
     - open in
   * - ``u_bist/u_address_gate`` (below the march gate)
     - ``bist_addr`` (8 bits)
     - ``address_load_q``, on ``clk``
     - every RUN cycle
   * - ``u_tap/u_upper_gate`` (on ``tck``)
     - shift register bits 31:16
     - ``upper_load_q``
     - Capture-DR, and Shift-DR with IDCODE
   * - ``u_tap/u_middle_gate`` (on ``tck``)
     - shift register bits 15:8
     - ``middle_load_q``
     - Capture-DR, and Shift-DR with IDCODE or BIST_STATUS

The BIST gate's enable also takes ``!trst_sync_n``, like the march gate,
because the address clears on either reset. The TAP enables take
``!tap_rst_n`` and the next state, which is known from ``tms`` one ``tck``
ahead. The TAP flops are on no scan chain, so from release 2.1 the two TAP
gates take a constant 0 as their test enable, and every other gate takes
``scan_en``. Release 2.0 gave the TAP gates ``scan_en`` too, which opened
them through the whole of shift mode (see Test access port below).

Other registers keep their hold multiplexers:

- Bits 7:0 of the TAP shift register, the instruction registers and
  BIST_CTRL. Each has fewer than 8 bits that load together.
- The answer register of ``pru_bist_link`` and the status register in
  ``tck``. Both load on a synchronized acknowledge in the same cycle.
- ``fail`` in ``pru_bist``. It clears when the controller leaves HOLD, which
  follows the synchronized request in the same cycle.
- The march index of ``pru_bist``. It steps in every cycle of elements 0 and
  5 and in every other cycle of elements 1 to 4, so a gate would close only
  in half of a run, and its D reads its Q through the incrementer in any
  case.

The kit's own Verilog holds only the RVT cells. Sign-off builds its cell
models from the Liberty, and we checked that the unit test builds and passes
in Verilator with models derived that way. The project's own simulations use
the small models in ``tb/models``.

Reset synchronizers
^^^^^^^^^^^^^^^^^^^

Both resets are asynchronous at the pins and are sampled as data, so no flop
of the block has an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - clock
     - stages
     - outputs
   * - ``pru_reset_sync`` on ``rst_n``
     - ``clk``
     - 3
     - ``port_rst_n`` (stage 2), ``rst_n`` (stage 3)
   * - ``pru_sync`` in ``pru_tap``
     - ``tck``
     - 2
     - ``tap_rst_n``
   * - ``pru_sync`` in ``pru_bist_link``
     - ``clk``
     - 2
     - ``trst_sync_n``, the core's copy of ``trst_n``

After the ``rst_n`` pin changes between two edges, the outputs follow at these
``clk`` edges (one edge later if the first stage resolves late):

.. list-table::
   :header-rows: 1

   * - edge after the pin changes
     - ``port_rst_n``
     - ``rst_n``
     - effect
   * - 1
     - old level
     - old level
     - first stage takes the pin
   * - 2
     - new level
     - old level
     - port flops see their reset change
   * - 3
     - new level
     - new level
     - port flops close or may open, the logic sees its reset change
   * - 4
     -
     -
     - logic flops reset, or run for the first time

The ports are therefore closed one edge before the logic resets, and open
only when the logic leaves reset. The minimum lengths in the interface note
(4 ``clk`` cycles for ``rst_n``, 4 ``tck`` and 4 ``clk`` cycles for
``trst_n``) cover these two and three stages. The two ``trst_n`` copies have
no reset of their own, which keeps the core's copy independent of ``rst_n``.

Test access port
^^^^^^^^^^^^^^^^

``pru_tap`` is the IEEE 1149.1 state machine with a 4-bit instruction
register that captures ``0001``. The instruction codes and the fields of the
BIST registers are those of the interface note, Test access port. All data
registers share one 32-bit shift register, and ``tdi`` enters it at the top
bit of the selected register.

.. list-table::
   :header-rows: 1

   * - instruction
     - length
     - Capture-DR loads
     - Update-DR
   * - IDCODE
     - 32
     - ``0x1A0CE001``
     - nothing
   * - BIST_CTRL
     - 8
     - the held control bits, bits 7:6 as 0
     - bits 5:0 into the control register
   * - BIST_STATUS
     - 16
     - the answer as seen in ``tck``
     - nothing
   * - BYPASS (every other code)
     - 1
     - 0
     - nothing

Test-Logic-Reset, reached by ``trst_n`` or by five ``tms`` cycles, selects
IDCODE and clears BIST_CTRL. Bits 7:6 of BIST_CTRL are ignored, so they are
not stored. ``tdo`` comes from a flop on the falling edge of ``tck``. It
carries the shifted bit in Shift-IR and Shift-DR and is 0 in every other
state, since the pin has no tri-state driver.

The TAP behaves in shift mode as in functional mode. Its flops, its enable
flops and its ``trst_n`` synchronizer are on no scan chain, and its gates'
test enables are tied low, so the shift register loads only in Capture-DR and
Shift-DR and holds in Pause-DR, the exit states, Update-DR and
Run-Test/Idle. The one exception is BIST_STATUS, whose Capture-DR takes the
answer from scanned flops, so its value is undefined while the chains shift.
In release 2.0 bits 31:8 of the shift register loaded on every ``tck`` in
shift mode, because ``scan_en`` held their gates open, and an IDCODE read
through Pause-DR returned shifted bits. Release 2.1 corrects this by an ECO
on the routed 2.0 layout.

BIST crossing
^^^^^^^^^^^^^

Every signal between ``tck`` and ``clk`` passes ``pru_bist_link``:

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - scheme
   * - ``trst_n``
     - pin to ``clk``
     - two-flop synchronizer, ``trst_sync_n``
   * - run request, BIST_CTRL bit 0
     - ``tck`` to ``clk``
     - two-flop synchronizer, reset by ``rst_n``
   * - inject enable and macro, bits 5:1
     - ``tck`` to ``clk``
     - qualified: loaded on the rising edge of the synchronized request
   * - acknowledge
     - ``clk`` to ``tck``
     - two-flop synchronizer
   * - answer, 16 bits
     - ``clk`` to ``tck``
     - qualified: loaded on the rising edge of the synchronized acknowledge
   * - acknowledge as seen in ``tck``
     - ``tck`` to ``clk``
     - two-flop synchronizer

The crossing follows these rules:

- While ``trst_sync_n`` is low the core sees the request, the inject enable
  and the macro number at 0, whatever ``tck`` does (design review, R7).
- The host keeps the inject fields unchanged while the request is high
  (interface note, Test access port), so they are stable when the
  synchronized request rises.
- The controller's answer is copied into a 16-bit answer register when the
  acknowledge rises. A new answer is posted only after the acknowledge as
  seen in ``tck`` has fallen, so the answer register never changes while
  ``tck`` may be loading it.
- The answer register is reset only by ``trst_sync_n``. It is TAP state, and
  a core reset alone must not change it under a load in ``tck``. The
  acknowledge itself falls with either reset.
- In ``tck`` the status register takes the answer once, when the synchronized
  acknowledge rises, and reads 0 while the acknowledge is low. BIST_STATUS
  therefore clears about four ``clk`` cycles and three ``tck`` cycles after
  the request falls.

The request reaches the controller two to three ``clk`` cycles after its
Update-DR, and an answer shows in BIST_STATUS about three ``tck`` cycles after
the controller gives it.

Controller
^^^^^^^^^^

``pru_bist`` runs on the core clock and resets with ``rst_n``. Its states are:

.. list-table::
   :header-rows: 1

   * - state
     - cycles
     - action
   * - WAKE
     - 4 after either reset
     - waits out the request synchronizer, then goes to HOLD with aborted if
       the request is high or ``trst_n`` cut a run, else to IDLE
   * - IDLE
     -
     - goes to CHECK on a high request, which here is always a new rising
       edge
   * - CHECK
     - 4
     - raises ``bist_active`` to close the ports, samples ``core_idle`` in the
       last cycle, then goes to RUN, or to HOLD with refused
   * - RUN
     - 2,560
     - ``bist_en`` high, one March C- operation per cycle
   * - DRAIN
     - 3
     - the last read is compared, then HOLD with done and pass
   * - HOLD
     - until the request changes
     - posts the answer, goes to IDLE when the request falls, or to CHECK
       when it rises

The special cases are handled as follows:

- The WAKE count outlasts the request synchronizer, which restarts at 0 with
  ``rst_n``. A request held high through a reset of either domain is
  therefore answered aborted without a run, and is never taken for a new
  rising edge.
- A low ``trst_sync_n`` sends the controller to WAKE, stops a run at once and
  sets aborted, and the answer aborted is posted when the reset ends. If
  ``tck`` was stopped, the TAP still holds the request and the answer clears
  when it falls. If ``tck`` ran, the TAP reset has cleared the request, so
  HOLD waits for the next rising edge instead, which starts a new run.
- Lowering the request during CHECK, RUN or DRAIN stops the run and gives no
  answer.
- Apart from that case, the answer holds until the request falls.

The interface note's bound is under 2,600 ``clk`` cycles a run. From the
request reaching the controller to the posted answer a run takes 1 + 4 +
2,560 + 3 = 2,568 cycles, which the unit test measures (one fewer when the
run starts from HOLD).

March C- sequence
^^^^^^^^^^^^^^^^^

All twelve macros run the same operations in parallel. Data is the all-zero
or all-one background, replicated to every bit of the word.

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
     - cycles
   * - 0
     - up
     - w0
     - 256
   * - 1
     - up
     - r0, w1
     - 512
   * - 2
     - up
     - r1, w0
     - 512
   * - 3
     - down
     - r0, w1
     - 512
   * - 4
     - down
     - r1, w0
     - 512
   * - 5
     - up
     - r0
     - 256

A read and the write that follows it use the same address in consecutive
cycles. The pipeline of a read is:

1. The controller registers chip enable, write enable, address and value.
2. The macro reads at the next edge.
3. The controller raises ``bist_check`` with the expected value, and the
   wrapper compares the whole word.
4. The wrapper registers ``bist_mismatch``, and the controller ORs it into
   the macro's sticky fail bit.

With injection on, the wrapper of the selected macro inverts bit 0 of every
BIST write, so that the first r0 fails. A macro number from 12 to 15 selects
no macro.

Macro wrappers
^^^^^^^^^^^^^^

``pru_sram_256x128`` and ``pru_sram_256x64`` have the ports of the unit note,
Macro wrappers, plus ``clk`` and ``scan_en``. Each holds one macro
(``fakeram_256x128`` or ``fakeram_256x64``), the BIST multiplexers on chip
enable, write enable, address and data, the bit 0 inversion for injection,
its own clock gate on the multiplexed chip enable, and the comparator. The
comparator flop has no reset because it follows ``bist_check``, which the
controller resets. The functional logic never reaches a macro pin directly.

The kit's behavioural model of the fakeram ORs each write into the old word,
so March C- run on it reports every macro failed. The project's simulations
use corrected models in ``tb/models``, which store the written word and keep
``rd_out`` while the chip enable is low.

Trial synthesis
^^^^^^^^^^^^^^^

We synthesized each module alone with the SS LVT libraries, without the
``x1p`` and ``xp`` cells, at 1,250 ps. Every module met the period by the
synthesis estimate, with over 700 ps to spare (the TAP, timed at the core
period rather than its own 10 ns, kept about 280 ps).

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - flops
   * - ``pru_bist``
     - 271
     - 61
   * - ``pru_tap``
     - 225
     - 53
   * - ``pru_bist_link``
     - 150
     - 48
   * - ``pru_sram_256x128`` (macro and gate included)
     - 249
     - 1
   * - ``pru_sram_256x64`` (macro and gate included)
     - 133
     - 1

With eight and four wrappers this is about 3,150 cells for BIST, TAP and
wrappers, against the 4,500 of the size estimate. The clock multiplexer
stayed as its two kit cells.

Verification
^^^^^^^^^^^^

The unit test ``tests/unit/dft_tb.sv`` (file list ``tests/unit/dft.f``) runs
the real wrappers, with the corrected macro models, behind the TAP, the
crossing and the controller. It checks:

- the clock multiplexer in both positions, and the edges at which
  ``port_rst_n``, ``rst_n`` and ``tap_rst_n`` change
- the IR capture value, IDCODE after reset and by instruction, BYPASS by its
  code and by an unused one, BIST_CTRL written and read back, BIST_STATUS,
  and Test-Logic-Reset by ``tms``
- a functional write and read through a wrapper, and that the output holds
  with the chip enable low
- a passing run, and runs with a fault injected on macros 0, 7 and 11 and on
  no macro, each with exactly 2,560 edges on every macro clock pin and an
  answer within 2,600 cycles
- a refused request while ``core_idle`` is low, with no macro switched or
  clocked
- a request lowered during a run, which stops it without an answer
- a run cut by ``rst_n`` at its minimum length, a run cut by ``trst_n`` with
  ``tck`` running (followed by a passing run from HOLD) and with ``tck``
  stopped, a request held high through both
  resets, and ``rst_n`` alone after a finished run, each answered as above
  and without a new run
- ``rst_n`` at each of 24 ``clk`` offsets after an answer, each answered
  aborted
- at every ``tck`` edge, that BIST_STATUS holds one of the answers the
  sequence can give, never a mix of two
- that no control output is unknown after the resets

The bench runs ``tck`` at 9.98 ns, so that the phase between the two clocks
drifts through every offset in the course of a run.

It ends in ``BENCH PASS``. Build and run take about 15 seconds on two
threads::

   verilator --binary --timing --timescale 1ns/1ps -j 2 --top dft_tb -f tests/unit/dft.f -Mdir build/unit/dft -o dft_tb
   build/unit/dft/dft_tb

The same file list was also run once in the four-state simulator, with the
same result. There, the X check found a control output left unknown when the
reset of one register was removed on purpose, so the check is live.

On the final netlist, the BIST run with the macro clock check (design
review, R6) and the scan shift simulation through all 16 chains pass, and so
do sign-off's crossing and timing checks of the whole block (run 12).
