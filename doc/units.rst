Ixora-PRU units
===============

This note fixes the modules of ``ixora_pru`` and the signals between them. The
behaviour at the ports is in the interface note. Each unit's own chapter of the
plan gives its pipeline and number formats.

Common rules
------------

- Every module is in its own file ``rtl/NAME.sv``, with one statement per line.
  Shared constants and types are in the package ``pru_pkg``.
- Every flop has a synchronous reset. Core logic takes ``rst_n`` (active low,
  third synchronizer stage). The stream port ready and valid flops take
  ``port_rst_n`` (second stage). TAP logic takes ``tap_rst_n`` in the ``tck``
  domain.
- Clock gating: each unit, lane group and the solver has a ``pru_clock_gate``.
  Its enable is the unit's activity OR ``!rst_n``, so that synchronous resets
  reach gated flops, and its test enable is ``scan_en``.
- SRAMs, clock gates, clock mux and synchronizers are reached only through
  their wrappers.
- No ``initial`` blocks, no system tasks, no ``ifdef`` on tools in RTL.
  Assertions are allowed.
- Pipelined for 1.25 ns at SS: an 18x18 multiply takes two stages, a 48-bit
  accumulate one. From release 3.0 the same stages are built at 1.0 ns.

Module list
-----------

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``ixora_pru``
     - top: ports, clocking, resets, unit instances
   * - ``pru_pkg``
     - constants, widths, parameter map addresses
   * - ``pru_clock_mux``
     - ``clk`` or ``tck`` (when ``test_mode``) onto the core tree
   * - ``pru_clock_gate``
     - ICG wrapper
   * - ``pru_sync``
     - two-flop synchronizer for one bit
   * - ``pru_reset_sync``
     - three-stage reset synchronizer with second-stage tap
   * - ``pru_tap``
     - IEEE 1149.1 controller, IR, IDCODE, BYPASS, BIST_CTRL, BIST_STATUS
   * - ``pru_bist_link``
     - request/acknowledge crossing between ``tck`` and ``clk``
   * - ``pru_bist``
     - March C- controller for the twelve macros, at ``clk``
   * - ``pru_sram_256x128``, ``pru_sram_256x64``
     - macro wrappers: BIST multiplexers, comparator, macro clock gate
   * - ``pru_stream_in``
     - input port flops and skid buffer
   * - ``pru_loader``
     - configuration parser, shadow configuration, record writes, errors
   * - ``pru_depth_bound``
     - in the loader: a lower bound on each record's depth at the starting
       pose, and the bit length of the nearest
   * - ``pru_record_set``
     - one SRAM set: four record macros, bank mux, read register
   * - ``pru_io_record_merge``
     - joins the read outputs of the two record sets
   * - ``pru_result_store``
     - four result macros, write port, read port
   * - ``pru_stream_out``
     - header registers, result reader, output register stage
   * - ``pru_pass_ctrl``
     - issues record reads for a pass at the lane rate
   * - ``pru_projection``
     - ``R X + t``, reciprocal depth, intrinsics, residual, Jacobian
   * - ``pru_proj_multiplier``
     - shared two-stage multiplier of ``pru_projection``
   * - ``pru_proj_normalize``
     - leading-sign count and normalization of a camera-frame coordinate
   * - ``pru_proj_reciprocal``
     - radix-4 reciprocal of the normalized depth
   * - ``pru_robust_weight``
     - robust weight, square-root scaling, cost
   * - ``pru_robust_sqrt``
     - iterative square root of ``pru_robust_weight``
   * - ``pru_robust_divider``
     - iterative fraction divider of ``pru_robust_weight``
   * - ``pru_robust_multiplier``
     - two-stage multiplier of ``pru_robust_weight``
   * - ``pru_robust_log_table``
     - table of ``-ln(1 - d)/d`` for the Cauchy cost (generated)
   * - ``pru_accumulator``
     - ``ACC_LANES`` multiply lanes (6 in the block, 4 to 8 legal) in two
       groups, 27 term accumulators, cost accumulator
   * - ``pru_acc_lane``
     - one multiply lane of ``pru_accumulator``
   * - ``pru_fma``
     - FP32 fused multiply-add, five stages, dependent result in 5 cycles
   * - ``pru_fma_multiplier``
     - Booth mantissa multiplier of ``pru_fma``, carry-save output
   * - ``pru_fma_lzc``
     - leading-zero counter of ``pru_fma``
   * - ``pru_solver``
     - microcoded sequencer, FP32 register file, conversions
   * - ``pru_solver_rom``
     - solver microcode (generated)
   * - ``pru_problem_ctrl``
     - problem start, passes, accept/reject, damping, limits, release

Record read path
----------------

``pru_pass_ctrl`` issues one read every ``P = max(7, ceil(54 / ACC_LANES))``
cycles, for index 0 to n-1 of the pass's set. ``ACC_LANES`` is a parameter
of ``ixora_pru``, 6 in the block, so ``P`` is 9. The top passes it to pass
control and the accumulator. The index maps to macro
``index[9:8]`` and row ``index[7:0]``.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``rd_valid``, ``rd_set``, ``rd_index[9:0]``
     - pass control
     - record sets
     - read request in this cycle
   * - ``rec_valid``, ``rec_index[9:0]``, ``rec_data[127:0]``
     - record sets, through ``pru_io_record_merge``
     - projection
     - the record, two cycles after the request (macro, then bank mux register)

A pass has no stall: the final pass starts only when the result store is free.

Loading and result path
-----------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``beat_valid``, ``beat_data[127:0]``, ``beat_last``, ``beat_user``
     - stream in
     - loader
     - oldest beat of the input queue
   * - ``beat_ready``, ``load_open``
     - loader
     - stream in
     - the beat is taken in this cycle; the next packet can be taken
   * - ``load_valid``, ``load_write``, ``load_set``, ``load_index[9:0]``, ``load_data[127:0]``
     - loader
     - record sets
     - record write, or configuration staging write and read
   * - ``staged_valid``, ``staged_data[127:0]``
     - record sets, through ``pru_io_record_merge``
     - loader
     - a staged configuration row, two cycles after its read
   * - ``entry_read_valid``, ``entry_read_index[9:0]``
     - stream output
     - result store
     - entry read request
   * - ``entry_valid``, ``entry_data[63:0]``
     - result store
     - stream output
     - the entry, two cycles after the request
   * - ``stray_error``
     - loader
     - stream output
     - an error that belongs to no problem
   * - ``busy``, ``idle``
     - stream in, loader, record sets, result store, stream output
     - top
     - ``status_busy`` and ``core_idle`` terms

Record sets and the result store bring out each wrapper's BIST ports as
arrays of four, in macro order.

Projection to robust weight
---------------------------

One beat per record, a one-cycle ``pr_valid``.

.. list-table::
   :header-rows: 1

   * - signal
     - format
   * - ``pr_index[9:0]``
     - record index
   * - ``pr_res_u``, ``pr_res_v``
     - signed 18 bits, LSB 2^-4 px (``RES_EXP = -4``), saturating
   * - ``pr_res_sat``
     - a residual saturated
   * - ``pr_jac_u[0:5]``, ``pr_jac_v[0:5]``
     - signed 18 bits, column j has LSB ``2^jac_exp[j]``
   * - ``pr_prior[15:0]``
     - prior weight, 16 fraction bits
   * - ``pr_excluded``
     - the record's exclude bit
   * - ``pr_behind``
     - ``z'`` below z_min (its Jacobian and residual are don't care)

``jac_exp[0:5]`` (signed 8 bits each) is set by the projection, columns 3 to
5 from fx and fy and columns 0 to 2 from the column scale, which follows the
records' depths (plan, Column exponents). It changes in the cycle after a
parameter write or a ``scale_keep`` and is constant through a pass. The
Jacobian columns are, with ``x' y' z'`` the camera-frame point:

- ``Ju = [fx/z', 0, -fx x'/z'^2, -fx x'y'/z'^2, fx (1 + x'^2/z'^2), -fx y'/z']``
- ``Jv = [0, fy/z', -fy y'/z'^2, -fy (1 + y'^2/z'^2), fy x'y'/z'^2, fy x'/z']``

Robust weight to accumulator and result store
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - format
   * - ``rw_valid``, ``rw_index[9:0]``
     - one beat per record
   * - ``rw_sj_u[0:5]``, ``rw_sj_v[0:5]``
     - ``s * J``, signed 18 bits, same LSB as J; 0 for excluded or behind
   * - ``rw_sr_u``, ``rw_sr_v``
     - ``s * r``, signed 18 bits, LSB 2^-4 px
   * - ``rw_cost[31:0]``
     - prior times rho, unsigned, LSB 2^-8 px^2 (``COST_EXP = -8``), saturating
   * - ``rw_entry[63:0]``
     - the result entry of the interface note (w, norm, flags)

``s = sqrt(prior * robust weight)`` is unsigned with 17 fraction bits, at most
1.0.

Accumulator to solver
---------------------

``pru_accumulator`` clears on ``pass_start`` and raises ``pass_done`` when the
last record's products are summed, ``ceil(54 / ACC_LANES) + 3`` cycles
after that record's ``rw_valid`` (12 at six lanes). Its sums are held until
the next ``pass_start``.

.. list-table::
   :header-rows: 1

   * - signal
     - format
   * - ``acc_sum[0:26]``
     - signed 48 bits: H upper triangle row by row (00 01 02 03 04 05 11 12 ..
       55), then g 0 to 5. ``H_jk = acc * 2^(jac_exp[j] + jac_exp[k])``,
       ``g_j = acc * 2^(jac_exp[j] + RES_EXP)``
   * - ``acc_cost``
     - unsigned 48 bits, ``cost = acc * 2^COST_EXP``
   * - ``acc_saturated``
     - an accumulator saturated during the pass

Each term sums two products per record (u row and v row). The products of a
record are scheduled in a fixed order over the lanes, and two products of one
term that land in the same cycle are added before the accumulator. At six
lanes both products of every term land in the same cycle and in the same
lane group.

Solver parameters to the front end
----------------------------------

The solver writes fixed-point parameters through a write port
(``param_we``, ``param_addr[4:0]``, ``param_data[31:0]``), each a signed
32-bit value:

.. list-table::
   :header-rows: 1

   * - address
     - parameter
     - LSB
   * - 0 to 8
     - R00 R01 R02 R10 R11 R12 R20 R21 R22
     - 2^-30
   * - 9 to 11
     - t0 t1 t2
     - 2^-14 m
   * - 12 to 15
     - fx fy cx cy
     - 2^-8 px
   * - 16
     - z_min
     - 2^-14 m
   * - 17
     - k
     - 2^-8 px
   * - 18
     - bit 0: robust function (0 Huber, 1 Cauchy)
     -

Values are rounded to nearest, ties away from zero, and saturate.

The projection applies a write two cycles later, ``jac_exp`` included, and
the robust weight unit derives k squared from a write of k in the next three
cycles. Every write must therefore end before ``pass_start``, and none may
fall inside a pass.

Problem control
---------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``prob_ready``, ``prob_set``, ``prob_received[10:0]``, ``prob_errors[3:0]``
     - loader
     - problem control
     - a loaded set and its shadow configuration wait; errors are short packet,
       surplus, configuration error, in header bit order 27 to 29 (bit 3 spare)
   * - ``prob_depth_bits[4:0]``, ``depth_settled``
     - loader
     - projection, top-level assertion
     - the depth bound's bit length for the starting pass's column scale, and
       no record in flight in the bound
   * - ``shadow_addr[4:0]``, ``shadow_data[31:0]``
     - problem control, loader
     - loader, solver and problem control
     - read port on the 28 configuration words (beat * 4 + word),
       combinational on the address
   * - ``prob_take``
     - problem control
     - loader
     - the shadow configuration is copied; the loader may take the next one
   * - ``set_release``, ``release_set``
     - problem control
     - loader
     - the final pass of the set has ended; a problem with n of 0 releases its
       set when it ends
   * - ``pass_start``, ``pass_set``, ``pass_final``, ``pass_count[10:0]``
     - problem control
     - pass control, projection, accumulator, result store
     - start a pass
   * - ``pass_done``
     - accumulator
     - problem control
     - sums ready
   * - ``scale_keep``
     - problem control
     - projection
     - the last pass is kept (a keep or an accept command); the column
       scale moves to its records
   * - ``scale_miss``
     - projection
     - problem control
     - the last pass missed its records' scale; sampled at a keep or an
       accept command into ``scale_missed``, the solver's condition "missed"
   * - ``results_free``
     - stream output
     - problem control
     - previous header and results have drained
   * - ``header_load``, ``header_data[0:3][127:0]``, ``header_count[10:0]``
     - problem control
     - stream output
     - load the header registers; streaming then starts
   * - ``core_idle``
     - loader, problem control, stream in/out
     - BIST
     - nothing held anywhere, sampled four cycles after ``bist_active`` rises
   * - ``bist_active``
     - BIST
     - stream in, stream out
     - ports closed, from the request edge through the idle check and the run
   * - ``bist_en``
     - BIST
     - wrappers, loader, top
     - wrappers switched to BIST, only in a run, and a term of ``status_busy``; its fall ends the run

``bist_active`` is also high for the four cycles of the idle check when the
request is then refused, so a unit that clears state at the end of BIST must
take that from ``bist_en``.

Macro wrappers
--------------

``pru_sram_256x128`` (``pru_sram_256x64`` alike, 64-bit data):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``scan_en``
     - in
     - core clock; test enable of the macro's clock gate
   * - ``ce``, ``we``, ``addr[7:0]``, ``wdata``
     - in
     - functional access
   * - ``rdata``
     - out
     - macro output, valid the cycle after a read
   * - ``bist_en``, ``bist_ce``, ``bist_we``, ``bist_addr[7:0]``, ``bist_value``
     - in
     - BIST access; ``bist_value`` is replicated to every data bit
   * - ``bist_inject``
     - in
     - invert data bit 0 on BIST writes
   * - ``bist_check``, ``bist_expect``
     - in
     - compare ``rdata`` with ``bist_expect`` replicated, this cycle
   * - ``bist_mismatch``
     - out
     - registered compare result

The macro's clock gate is enabled by the chip enable after the BIST
multiplexer.
