Pass control and projection
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pass starts in ``pru_pass_ctrl``, which reads the pass's records from their
set at the lane rate. Each record reaches ``pru_projection`` two cycles after
its read. The projection transforms the point by the current pose, divides by
depth, applies the intrinsics, and hands the residual and the 2x6 Jacobian to
the robust weight unit. It accepts a record in any cycle that is at least
seven cycles after the previous one, and ``pr_valid`` follows ``rec_valid``
by exactly 23 cycles. Neither unit can stall.

Pass control
^^^^^^^^^^^^

When ``pass_start`` is high in cycle 0, the unit reads index *k* of set
``pass_set`` in cycle ``1 + k * P``, for *k* from 0 to n - 1, with n the
smaller of ``pass_count`` and 1,024. A pass of 0 records reads nothing, and a
``pass_start`` during a pass starts the new pass in its place. ``rd_valid``,
``rd_set`` and ``rd_index`` come from flops.

.. list-table::
   :header-rows: 1

   * - ``ACC_LANES``
     - 4
     - 5
     - 6
     - 7
     - 8
   * - read period ``P`` (cycles)
     - 14
     - 11
     - 9
     - 8
     - 7

Projection ports
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - core clock, synchronous reset, test enable of the unit's clock gate
   * - ``param_we``, ``param_addr[4:0]``, ``param_data[31:0]``
     - in
     - parameter writes from the solver (the unit note, Solver parameters to
       the front end); addresses 17 and 18 are ignored here
   * - ``jac_exp[0:5]``
     - out
     - column exponents, two's complement in 8 bits
   * - ``pass_start``
     - in
     - a pass starts; the depth tracker empties
   * - ``start_bits[4:0]``
     - in
     - the loader's depth bound, taken at the z_min write
   * - ``scale_keep``
     - in
     - the last pass is kept; the column scale moves to its records
   * - ``scale_miss``
     - out
     - the last pass missed its records' scale (Column exponents)
   * - ``rec_valid``, ``rec_index[9:0]``, ``rec_data[127:0]``
     - in
     - a record, at least seven cycles after the previous one
   * - ``pr_*``
     - out
     - the record's results (the unit note, Projection to robust weight), valid
       in the cycle of ``pr_valid``

Clocking
^^^^^^^^

Every flop of the unit sits behind the unit gate ``u_clock_gate``, enabled
while a record is in flight, in the cycle of a parameter write, a
``pass_start`` or a ``scale_keep`` and the one after it, and during reset. Below it, each register
group of 8 or more bits whose load cycle is known one cycle ahead has its own
``pru_clock_gate`` and no hold multiplexer. We set the rule as follows:

- The enable is a flop that is high exactly in the group's load cycle. It is
  set from ``stage_q`` or ``param_we`` one cycle ahead and is reset to 0.
- The gate's enable is that flop ORed with the inverted reset, so the group
  still takes its reset value in reset. The test enable is ``scan_en``.
- A gate drives at most 64 flops. A larger group is split between gates that
  share one enable flop.
- Each enable flop is asserted in the RTL to equal the group's load condition
  before gating (``stage_q[k]``, ``param_update_q``, ``pass_started_q``, or
  ``start`` and ``step`` in the reciprocal), so every simulation checks it.

Records come at least seven cycles apart, and at the six lanes of the block
one arrives every 9 cycles, so a gate that opens in one stage opens once in
9 cycles during a pass. The gates take the unit's gated clock, and each
enable flop is set and cleared in cycles in which the unit gate is open.

.. list-table::
   :header-rows: 1

   * - gate
     - enable flop
     - registers
     - flops
     - open in
   * - ``u_scale_gate``
     - ``scale_load_q``
     - ``focal_exp_q``, ``focal_x_scaled_q``, ``focal_y_scaled_q``
     - 53
     - the cycle after each parameter write
   * - ``u_exponent_gate``
     - ``exponent_load_q``
     - ``jac_exp_q``, ``scale_exp_q``
     - 53
     - the cycle after each parameter write and each ``scale_keep``
   * - ``u_acc_zx_gate``
     - ``acc_load_q``
     - ``acc_zx_q``
     - 63
     - stages 3 to 8 (6 in 9)
   * - ``u_acc_y_gate``
     - ``acc_load_q``
     - ``acc_y_q``
     - 63
     - stages 3 to 8 (6 in 9)
   * - ``u_depth_gate``
     - ``stage6_load_q``
     - ``depth_q``, ``behind1_q``
     - 39
     - stage 6 (1 in 9)
   * - ``u_carry1_gate``
     - ``stage7_load_q``
     - ``carry1_q``
     - 59
     - stage 7 (1 in 9)
   * - ``u_z_gate``
     - ``stage7_load_q``
     - ``z_mantissa_q``, ``z_shift_q``
     - 30
     - stage 7 (1 in 9)
   * - ``u_reciprocal.u_divisor_gate``
     - ``u_reciprocal.start_load_q``
     - ``divisor_q``, ``triple_q``
     - 50
     - stage 8 (1 in 9)
   * - ``u_reciprocal.u_run_gate``
     - ``u_reciprocal.run_load_q``
     - ``remainder_q``, ``quotient_q``
     - 49
     - stages 8 to 14 (7 in 9)
   * - ``u_y_gate``
     - ``stage9_load_q``
     - ``y_mantissa_q``, ``y_shift_q``
     - 31
     - stage 9 (1 in 9)
   * - ``u_x_gate``
     - ``stage10_load_q``
     - ``x_mantissa_q``, ``x_shift_q``
     - 31
     - stage 10 (1 in 9)
   * - ``u_carry2_gate``
     - ``stage14_load_q``
     - ``carry2_q``
     - 59
     - stage 14 (1 in 9)
   * - ``u_shift_gate``
     - ``stage14_load_q``
     - ``x_right_q``, ``y_right_q``, ``u_right_q``, ``v_right_q``,
       ``inverse_right_q``, ``near_q``
     - 30
     - stage 14 (1 in 9)
   * - ``u_tangent_gate``
     - ``stage17_load_q``
     - ``x_q``, ``y_q``
     - 50
     - stage 17 (1 in 9)
   * - ``u_focal_ratio_gate``
     - ``stage17_load_q``
     - ``fx_over_z_q``, ``fy_over_z_q``
     - 50
     - stage 17 (1 in 9)
   * - ``u_ratio_gate``
     - ``stage17_load_q``
     - ``y_ratio_q``
     - 25
     - stage 17 (1 in 9)
   * - ``u_jac_stage18_gate``
     - ``stage18_load_q``
     - ``jac_u0_q``, ``jac_v1_q``
     - 36
     - stage 18 (1 in 9)
   * - ``u_prediction_gate``
     - ``prediction_load_q``
     - ``prediction_q``
     - 25
     - stages 19 and 20 (2 in 9)
   * - ``u_jac_stage20_gate``
     - ``stage20_load_q``
     - ``jac_u2_q``, ``jac_v2_q``, ``jac_u5_q``
     - 54
     - stage 20 (1 in 9)
   * - ``u_res_u_gate``
     - ``stage20_load_q``
     - ``res_u_q``, ``behind3_q``
     - 19
     - stage 20 (1 in 9)
   * - ``u_jac_u_stage21_gate``
     - ``stage21_load_q``
     - ``jac_u3_q``, ``jac_u4_q``, ``res_v_q``
     - 54
     - stage 21 (1 in 9)
   * - ``u_jac_v_stage21_gate``
     - ``stage21_load_q``
     - ``jac_v3_q``, ``jac_v4_q``, ``out_carry_q``
     - 63
     - stage 21 (1 in 9)
   * - ``u_jac_stage22_gate``
     - ``stage22_load_q``
     - ``jac_v5_q``
     - 18
     - stage 22 (1 in 9)

The group gates drive 1,004 of the unit's 2,397 flops in synthesis. The
following registers keep a load enable at D:

- the parameters written on ``param_we`` (rotation, translation, focal
  lengths, principal point and z_min, 495 flops), because ``param_we`` is an
  input of the unit and is not known a cycle ahead,
- the point and ``carry0_q``, captured on ``rec_valid`` (131 flops), for the
  same reason,
- ``behind2_q`` and ``res_sat_q``, one bit each, and the depth tracker
  ``tracker_q``, 5 bits.

The stage, rotation and multiplier registers load in every cycle of the unit
clock and hold nothing, so they have no gate of their own. The row
accumulators read their own value through the adder, so the held-flop count
of ``scripts/held_flops.py`` still lists their 126 flops, although nothing is
held there.

Number formats
^^^^^^^^^^^^^^

The four shared multipliers of the projection take two signed 25-bit
operands. The point is rotated by three 32 x 13 multipliers, which take the
rotation entries as written and each coordinate in two 12-bit halves. A
coordinate of the camera-frame point is normalized
before the division, so that the reciprocal and the ratios keep 24
significant bits whatever the depth.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - R, t
     - as written: signed 32 bits at 2^-30 and at 2^-14 m
   * - fx, fy, cx, cy
     - clamped to 0 to 2^22 - 1 at 2^-8 px when written
   * - z_min
     - clamped to 1 to 2^23 - 1 at 2^-14 m when written
   * - products and sums of ``R X + t``
     - signed 56 and 63 bits at 2^-44 m
   * - camera-frame point x', y', z'
     - signed 38 bits at 2^-26 m, saturating at +-2,048 m
   * - normalized coordinate
     - signed 25 bits, the top bits after a left shift by its leading sign
       bits ``s``, so that ``x' = x_n 2^(13 - s)`` in units of 2^-26 m
   * - reciprocal of depth
     - unsigned 24 bits, ``floor(2^47 / z_n)``, clamped to 2^24 - 1
   * - ratio mantissas
     - signed 25 bits, ``x_n * inv / 2^24``, so that ``x'/z' = ratio 2^(s_z - s_x - 23)``
   * - scaled focal lengths
     - unsigned 24 bits, shifted left until the larger one fills bit 23
   * - tangents x'/z', y'/z'
     - signed 25 bits at 2^-18, saturating at +-64
   * - 1 + x'^2/z'^2, 1 + y'^2/z'^2, x'y'/z'^2
     - signed 25 bits at 2^-18, saturating at +-64
   * - fx/z', fy/z'
     - signed 25 bits, LSB ``2^(jac_exp[0] - 7)``
   * - predicted offsets fx x'/z', fy y'/z'
     - signed 25 bits at 2^-8 px, saturating at +-65,536 px
   * - residual
     - signed 18 bits at 2^-4 px, saturating at +-131,071
   * - Jacobian column j
     - signed 18 bits at ``2^jac_exp[j]``, saturating at +-131,071

Shifts truncate towards minus infinity, except the last step of the residual
and of each Jacobian entry, which rounds half up. A negated entry is rounded
and saturated first and then negated, so that both rows saturate
symmetrically.

Schedule
^^^^^^^^

Cycle 0 is the cycle of ``rec_valid``. The operands of a multiplier are
registered in the cycle named below, the two partial products one cycle
later, and the reader adds them in the cycle after that.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - record captured
   * - 1 to 6
     - rotation: multipliers A and B take the low and high halves of the z'
       row (cycles 1 to 3) and of the x' row (cycles 4 to 6), multiplier C
       the y' row, one half per cycle
   * - 3 to 8
     - row sums with t, z' complete in cycle 5, x' and y' in cycle 8
   * - 6
     - depth test: a z' below z_min is replaced by z_min and flagged
   * - 7, 9, 10
     - normalizer on z', y', x'
   * - 8 to 14
     - reciprocal, one digit in cycle 8 and two in each later cycle
   * - 14
     - shift amounts from the three normalizing shifts, fx and the column
       scale; depth tracker
   * - 15
     - x/z and y/z mantissas, fx/z', fy/z'
   * - 17
     - tangents, fx/z' and fy/z' registered; x x, y y, x y, fx x
   * - 18
     - Ju0, Jv1; fy y, (fx/z') x, (fy/z') y, fx y
   * - 19
     - u prediction; fx (1 + x x), fy (1 + y y), fx x y, fy x y
   * - 20
     - u residual, v prediction, Ju2, Jv2, Ju5; fy x
   * - 21
     - v residual, Ju3, Ju4, Jv3, Jv4
   * - 22
     - Jv5
   * - 23
     - ``pr_valid``

Each multiplier, the normalizer and the reciprocal serve a record within
seven consecutive cycles (the rotation multipliers in cycles 1 to 6, the
other four in cycles 15 to 20), so records seven or more cycles apart never
meet on one. For the same reason no register holds a value for longer than
seven cycles. The fields that the end of the pipeline needs (u, v, prior,
exclude, index and the depth flag) are copied forward every seven cycles.
Steps that fall in different cycles share their logic: one saturation of the
row sums serves z', y' and x', one shifter and one residual unit serve u and
then v, and each multiplier has one rounding unit for the Jacobian entries
that it forms.

Reciprocal
^^^^^^^^^^

The reciprocal of the normalized depth ``z_n``, which lies in
[2^23, 2^24), is ``floor(2^47 / z_n)``, computed by radix-4 restoring
division. The partial remainder starts at 2^21. Each digit is the largest q
from 0 to 3 for which ``4r - q z_n`` is not negative, found from three
subtractions of ``z_n``, ``2 z_n`` and ``3 z_n`` (held from the first
cycle), and that difference becomes the next remainder. Thirteen digits give
the exact quotient, which is at most 2^24. The first digit is 1 only for
``z_n = 2^23``, so it takes the load cycle alone, and the other twelve take
two per cycle over the next six. The quotient 2^24 is clamped to 2^24 - 1.

The unit reads the reciprocal once, in cycle 15. For fx/z' and fy/z' it is
first shifted right by ``b - e``, where ``b = 25 - s_z`` is the bit length of
the depth at 2^-14 m and ``e`` the column scale (below). This puts the
product in the scale of column 0 with seven guard bits. A depth with
``b < e`` is not shifted, and its fx/z' and fy/z' are replaced in cycle 17.

Column exponents
^^^^^^^^^^^^^^^^

Columns 3 to 5 scale with the focal length alone. Columns 0 to 2 scale as
fx/z', so their scale follows the depths of the records. The projection keeps
a column scale ``e``, the bit length of a depth at 2^-14 m, and sets it for
each pass from the depths of the pass before.

Let ``e_f`` be the bit length of the larger of fx and fy (as written, at
2^-8 px) and ``b(z)`` the bit length of a depth z at 2^-14 m, which is
``25 - s_z`` for a normalized depth. Then ``max(fx, fy) < 2^(e_f - 8)`` px,
and a record with ``b(z') >= e`` lies at ``z' >= 2^(e - 15)`` m. Each
column's exponent keeps its bound below 2^17 LSBs for every such record with
both tangents within T = 2, that is up to 63 degrees off the axis in each
direction:

.. list-table::
   :header-rows: 1

   * - columns
     - bound
     - ``jac_exp``
   * - 0, 1
     - ``f / z' < 2^(e_f - e + 7)``
     - ``e_f - e - 10``
   * - 2
     - ``T f / z'``
     - ``e_f - e - 9``
   * - 3, 4
     - ``(1 + T^2) f < 8 f``
     - ``e_f - 22``
   * - 5
     - ``T f``
     - ``e_f - 24``

The scale moves as follows:

- A write of z_min starts a problem. It sets ``e = max(b(z_min), b_L)``,
  with ``b_L`` the loader's depth bound (``start_bits``, Stream ports,
  loader and result path, Depth bound), or ``e = b(z_min)`` when the bound
  is 31, and empties the depth tracker. Every problem writes z_min before
  its starting pass, so nothing carries over from the problem before. Other
  writes leave ``e`` and the tracker alone.
- In cycle 14 of every record in front of z_min, not excluded and with a
  prior weight above 0, the tracker takes ``b(z')`` if that is smaller than
  its value. The other records add no terms, so they do not set the scale.
  The empty tracker holds 31, above every depth.
- ``pass_start`` empties the tracker and leaves ``e``.
- In the cycle after ``scale_keep``, ``e`` becomes ``max(b(z_min), b_t - 1)``
  when the tracker ``b_t`` is not empty. The problem control sends
  ``scale_keep`` when the solver keeps the starting pass, before its first
  attempt, and when it accepts a candidate. A rejected candidate leaves ``e``, so
  every candidate is judged against the scale of the last kept pose. The bit
  of headroom lets a record come up to twice as near in the next pass and
  still lie within the scale.
- ``jac_exp`` loads with ``e`` and after every parameter write, so it holds
  the exponents of a pass through the solver's conversions, which come
  before the next ``scale_keep``.
- ``scale_miss`` is high when the tracker is not empty and either
  ``b_t < e`` or ``max(b(z_min), b_t - 1) > e + 4``. The problem control
  samples it with the keep, two cycles before ``e`` moves.

A ``pass_start`` during a pass empties the tracker while records are still
in flight, and they count toward the new pass, except one whose cycle 14
falls in the cycle after ``pass_start``. The problem control starts a pass
only after ``pass_done``, so this does not arise in the block.

A record whose depth lies below the scale (``b(z') < e``) adds no
translation terms in that pass (below), and every other record keeps its
bits. The solver judges each candidate by its cost alone, which does not
depend on the scale. A record lies below the scale only in two cases:

- In the starting pass, when the loader could not tell it from a record at
  or behind z_min, because its depth lies within the bound's error of z_min
  (Stream ports, loader and result path, Depth bound). Every record whose
  bound counts lies at or above the scale.
- In a candidate pass, when the step brings it nearer than the scale, which
  lies between a quarter and a half of the nearest depth of the kept pose,
  for example from behind z_min to just in front of it.

A kept pass (the starting pass, or an accepted candidate) in which a
tracked record lay below the scale has missed its records. It also misses
when its scale lies more than four bits below the one that its nearest
record sets, so that the record could keep fewer than 2^10 LSBs. This happens in the starting pass when a loose bound lets one
record pull the scale down (a record nearer than about 2E to the camera),
and in a candidate whose records all lie more than 16 times further than at
the kept pose. On a miss the solver runs the kept pass again at the same
pose (Solver and problem control, Iteration control). The repeat runs at
``max(b(z_min), b_t - 1)``, the scale of its own records, so it cannot miss,
and the solver never factors equations from a pass that missed.

Rounding the bounds up to powers of two and the bit of headroom cost at most
three of the 18 bits, so in a pass at a kept scale the nearest record uses at
least 2^14 LSBs in the column of the larger focal length. A candidate whose
records lie further than at the kept pose gives its nearest record fewer
bits, one fewer for each doubling of the depth, until the next keep. The
starting pass gives the nearest counting record at least 2^14 when the bound
is within a bit of it (Depth bound). An 18 x 18 product is below 2^34 and a
term sums at most 2,048 of them, so the 48-bit accumulators cannot overflow
under this or any other scale.

A record with ``b(z') < e`` (a record in front that is nearer than the scale,
or a record behind z_min, which continues at z_min) takes
``fx/z' = fy/z' = 0`` in cycle 17, so Ju0, Jv1, Ju2 and Jv2 are 0 and the
record adds no translation terms. Its rotation columns and residual are
exact. The robust weight unit ignores a record behind z_min in any case.

Saturation
^^^^^^^^^^

- The residual saturates at +-131,071 LSBs and raises ``pr_res_sat``. The
  predicted offsets saturate at +-65,536 px, which always saturates the
  residual as well.
- A Jacobian entry saturates at +-131,071 LSBs without a flag. This happens
  only for points beyond the tangent bound, for example rotation columns at
  wide angles. Beyond a tangent of 64 the tangent terms saturate themselves, so
  such a point gets a clipped Jacobian, not an exact one. Its residual is
  exact up to its own saturation.
- A point with ``z' < z_min`` continues with ``z' = z_min``, so that every
  later step stays in range, and raises ``pr_behind``. Its residual and
  Jacobian are then those of the clamped point, which the robust weight unit
  ignores.
- The camera-frame point saturates at +-2,048 m, and the intrinsics and
  z_min are clamped when written. Legal problems reach none of these
  limits.

Accuracy
^^^^^^^^

The model is compared with double precision on two families of 40 random
scenes of 400 points each, with the same rounded pose, intrinsics and
points. The cameras range from fx of 16 to 8,192 px, the poses up to 200 m
from the origin, and the points lie in the image within the tangent bound.
In the first family z_min is 1/16 to 16 m and the points lie at z_min to
8 z_min. In the second z_min is 2^-14 m and the points lie at d to 8 d, with
d from 0.1 to 8 m. Each scene is projected with the scale that its own
records give, which a kept pass has. A pass at a scale four bits coarser,
as a starting pass may have when its depth bound is loose and a candidate
after a pose step, gives its nearest record at least 2^10 LSBs, so its
rounding alone
reaches 2^-11 (4.9e-4) of the column's largest value. The command is ``python3 -m model.projection_vectors
--accuracy``.

.. list-table::
   :header-rows: 1

   * - figure
     - z_min to 8 z_min
     - z_min 2^-14 m, 0.1 to 64 m
   * - Jacobian error, of the column's largest value in the scene
     - 5.2e-5
     - 1.1e-4
   * - residual error
     - 0.036 px, 1.3e-4 of the scene's largest residual
     - 0.036 px, 1.3e-4 of the scene's largest residual

The residual error is half an LSB of rounding plus about 0.005 px. With the
rotation rounded to 25 bits the residual error reached 0.48 px on points near
the camera in a world frame far from the origin, which is why the rotation
takes the full 32-bit entries. The second family loses one bit against the
first to the scale's headroom.

Trial synthesis
^^^^^^^^^^^^^^^

Each unit was synthesized alone with the SS LVT libraries, without the
``x1p`` and ``xp`` cells. These are figures of the units alone, before
layout, and the block's runs replace them.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - timing
   * - ``pru_projection`` at 1,250 ps
     - 17,920
     - 2,324
     - met
   * - ``pru_projection`` at 1,000 ps
     - 18,208
     - 2,324
     - met, latest arrival 979 ps
   * - ``pru_pass_ctrl`` at 1,250 ps
     - 157
     - 28
     - met with 599 ps to spare

The latest path is the first stage of a 25 x 25 multiplier (an operand
register through one partial product into its register). Synthesis spends
spare time on area, and by its own guess a build for speed would have about
500 ps to spare at 1,250 ps. With those four multipliers and the reciprocal
left out, the rest of the projection is 11,056 cells, of which 1,758 are
flops and about 2,800 are the three rotation multipliers. Each 25 x 25
multiplier is about 1,500 cells and the reciprocal about 1,000.

The plan estimated 13,000 cells for the projection, so the unit is about
4,900 cells over. The causes are the seven multipliers that the seven-cycle
window needs, the full-precision rotation, and the enable and reset gates of
the registers that hold values between records. When synthesis inserts clock
gates for the enabled registers the count falls to 16,434. Narrowing the
multipliers that serve only the Jacobian would save about 1,000 cells more,
at the cost of two to four of the 18 bits in columns 3 and 4, and is not
done.

Verification
^^^^^^^^^^^^

The unit test drives ``pru_pass_ctrl`` and ``pru_projection`` together with
4,470 records from the model in 25 segments, and compares every output bit and
the latency. A segment starts with parameter writes or with a ``pass_start``
alone, and a ``scale_keep`` pulse may follow its records. The test checks the
column exponents after the writes and after the ``pass_start``, which must
also empty the depth tracker. Once the records have left it checks the
exponents and the tracker, and it checks them again after a ``scale_keep``,
whose exponents must not change before the cycle after it.
``start_bits`` is driven with the writes and in the cycle after them, and is
random in every other cycle.

Thirteen segments are parameter sets (normal, narrow and wide cameras, and one
with the identity rotation). Their z_min writes take a ``start_bits`` of 31,
equal to b(z_min), below it and above it in turn, and every third set is
kept. The records cover points in front of the camera, near z_min, behind it,
at the image edge, outside the field of view and far away, excluded records,
and observations at the image border. In the thirteenth 30 records have a
depth of exactly a power of two, where the reciprocal's first digit is 1, and
a bound check holds the reciprocal's quotient and remainder to the division
at every digit.

The last twelve take one camera with z_min at 2^-12 m and records at 2 to
12 m, whose nearest tracked record has a bit length n:

- the starting pass at z_min's scale, which is kept;
- a candidate pose that brings that record to a bit length of n - 5, so its
  nearest records and its records behind z_min lie below the kept scale.
  The pass is not kept, runs again after a ``pass_start`` alone at the same
  scale, and is then kept;
- the same pass at the scale that it set, with its nearest record one bit
  above it;
- the first pose again, whose records call for a scale five bits above the
  kept one;
- z_min writes with a ``start_bits`` of n - 5, n (the nearest record at the
  scale), n + 1 (below it), equal to b(z_min) and below it;
- a pass of untracked records alone, whose keep must leave the scale;
- z_min just below the candidate pose's nearest record, whose keep must hold
  the scale at b(z_min).

An excluded record and a record of prior weight 0 lie nearest at the first
pose, so that tracking either shows. The generator stops when a model change
moves one of these segments off the case it was made for, and the test fails
unless at least one keep moved the scale and one met an empty tracker.

The unit's flag for a depth below the scale (``near_q``, read in cycle 17)
must match the model's for every record. A record below the scale must come
out with Ju0 to Ju2 and Jv0 to Jv2 at exactly 0, while its residual and
rotation columns are compared with the model on their own. A record at the
scale or one bit above it, under a focal length above 0, must keep at least
2^14 LSBs in Ju0 or Jv1. The tracked records below the scale are counted in
each segment, and the count must equal the model's. Across the segments 473
tracked records and 169 records behind z_min lie below the scale, 883 lie at
it and 609 one bit above, and the test fails unless it meets each kind.

Even sets and every segment that starts a pass run through the pass control,
whose read cadence, indices and set are checked. Odd sets are driven directly
with random gaps of 7 to 12 cycles. One reset arrives with records in flight,
none of them may appear, and the tracker must be empty after it. The
parameter writes that follow start in the first cycle after it, and the scale
must take their ``start_bits``. A pass of 0 records must read nothing, a count
of 2,047 must read 1,024 records, and a ``pass_start`` after 15 reads must
restart the reads at index 0 of the new set.

The test was run with ``make unit-projection PROJECTION_LANES=N`` for every
lane count from 4 to 8 (8 is the default), and with
``PROJECTION_VECTORS=--any``, whose parameter words, records and
``start_bits`` are random bit patterns. It also passes in the four-state
simulator, where it checks as well that ``pr_valid`` and ``rd_valid`` are
never unknown after reset. A gate-level simulation and an equivalence check
of the unit were not run.
