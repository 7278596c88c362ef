Ixora-PRU design review
=======================

The block plan was reviewed before design work, by reviewers who had only the
requirements and the plan, and again later on a second reading of the plan.
A third reading covered the constraints, the flow, the plan and the run
records of the finished block, and the release 1.1 rows take up defects that
the records of release 1.0 list. The release 2.0 rows come from a review of
the plan's chapter on register clock gates, the release 2.1 rows from a
review of its chapter on the ECO of the TAP's clock gates, the release 3.0
rows from a review of its chapter on the 1 GHz speed grade, the release
4.0 rows from a review of its chapter on six lanes, the release 4.2 rows
from a review of its depth bound and column scale, and the release 4.1 rows
from a review of the column scale that follows the records. Each row gives the
failing case, its severity, the fix taken into the specification or the
reason for none, and the test or run that must cover it. The status section
says what has run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Residual and Jacobian both scaled by w, so the sums carried w squared.
       900 inliers at +0.1 px and 124 outliers at -20 px (Huber, k = 1) gave a
       gradient of the wrong sign and the pose never moved.
     - high
     - Both are scaled by s = sqrt(prior x robust weight), the cost is formed
       from the unscaled residual, and the result memory stores w = s^2.
     - Bench case ``outliers_r1`` against the model, and the model's pose
       against the double-precision reference (``tests/cases/summary.txt``).
   * - R2
     - The next problem overwrote the pose and summary still being streamed.
     - high
     - A header register set, loaded at the end of the iterations. A problem
       owns its set, configuration copy and header until each is released.
     - Bench run ``backpressure``: back-to-back problems with ``m_axis_tready``
       held low across the end of a final pass.
   * - R3
     - After a rejection the next candidate was compared with the rejected
       cost, so a worse pose was accepted; damping compounded on re-solves.
     - medium
     - Iteration control keeps the accepted pose, cost, undamped H and g and
       the damping, and compares every candidate with the accepted cost.
     - Bench case ``reject_r3`` (an accepted step, then rejected candidates
       whose costs fall but stay above the accepted cost).
   * - R4
     - Gated registers saw no clock edge during reset, so ``status_busy``
       stayed unknown.
     - high
     - Every clock gate enable includes the synchronized reset.
     - Four-state simulation from all X with both resets at minimum length.
   * - R5
     - A registered ``m_axis_tready`` dropped or repeated a beat.
     - high
     - ``m_axis_tready`` drives the output stage's load enable directly.
     - Bench run ``backpressure``: random ready, single-cycle pulses, long
       holds; beat count, order and ``tlast`` checked.
   * - R6
     - At-speed BIST clocked no macro, because the macro clock gates followed
       functional activity.
     - high
     - Each wrapper holds its macro's clock gate, enabled by the chip enable
       after the BIST multiplexer.
     - Bench run ``bist``; the BIST simulation on the final netlist checks that
       every macro clock pin toggles.
   * - R7
     - A BIST request mid-load switched the wrappers while the port stayed
       open; ``rst_n`` alone restarted BIST; a stopped ``tck`` left the request
       unknown.
     - high
     - ``trst_n`` is synchronized into ``clk`` and masks every TAP control.
       BIST starts only from idle on a request edge seen outside reset, the
       ports close while it runs, an interrupted request reports aborted.
     - Bench runs ``bist`` and ``reset_both`` (both resets at minimum length
       with the request held high, and in each cycle of the handshake).
   * - R8
     - A port accepted a beat on the edge that reset the logic behind it.
     - high
     - Port ready and valid flops reset one stage earlier than the logic.
     - Bench run ``reset_core``: ``rst_n`` at every offset of a packet with
       ``tvalid`` held high, and an access in the first cycle after release.
   * - R9
     - The IR run would have used the macros' Liberty power, about a third of
       the stated 36 mW.
     - high
     - The limits give 3.5 and 2.0 mW per macro, which sign-off adds to each
       instance.
     - The IR report's power table.
   * - R10
     - The feeds depended on where the SoC placed each instance.
     - high
     - Instances are placed at a VDD bump site minus (25, 25) um (see R18).
     - The integration notes and the bump script.
   * - R11
     - A 284 um die loses the east bump column; the corner distances to a feed
       were understated.
     - medium
     - A width within 6 um of a whole column is widened to take it; the grid is
       sized on the feeds the frozen outline gets.
     - The bump script's count at the frozen outline and the IR map.
   * - R12
     - Status outputs against the insertion delay.
     - none
     - No change: port budgets count from the mean clock arrival, and the port
       registers must sit within 30 ps of it.
     - Port timing and port-register skew in the first full sign-off.
   * - R13
     - The lane rule picks 4 lanes on the plan's own estimate.
     - none
     - No change: the rule stands and the throughput target follows the lane
       count chosen after trial synthesis.
     - The per-unit cell report of the trial synthesis and ``pass_cycles``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R14
     - All prior weights 0: the normal matrix is zero, every pivot is 0, and
       a rejection that runs no pass never advanced a limit that counted
       passes. The solver looped and the input stalled until reset.
     - high
     - Every solve attempt counts against the iteration limit; a limit reached
       with only bad pivots since the last accepted step ends the problem at
       the accepted pose with error bit 26.
     - Bench case ``zero_priors``.
   * - R15
     - A record packet shorter than the count either hung the loader or used
       stale records.
     - high
     - ``s_axis_tlast`` always ends loading; n is the number received, with
       the short-packet error.
     - Bench case ``short_records``.
   * - R16
     - Points pushed behind the camera contributed nothing, so a bad step
       could lower the cost and be accepted.
     - high
     - A point below z_min adds no terms but adds prior x rho at the largest
       residual norm (4,096 px) to the cost, in every pass.
     - Bench case ``behind_camera`` and the model.
   * - R17
     - Port flops reset from the first, possibly metastable, synchronizer
       stage could open a port while the logic behind it was in reset.
     - high
     - A three-stage reset synchronizer: port flops from stage two, logic
       from stage three.
     - Bench run ``reset_core`` and the synchronizer's unit test.
   * - R18
     - The placement rule allowed an instance whose VDD and VSS bumps were
       swapped (a corner at (350, 0) um).
     - high
     - Each instance is unrotated and unmirrored, with its lower-left corner
       at a VDD bump site minus (25, 25) um.
     - The integration notes and the bump script.
   * - R19
     - BIST could overwrite a partly loaded problem that then ran as valid.
     - high
     - Idle means no configuration, record or result held anywhere, the skid
       buffer included. BIST closes the port, rechecks idle, and otherwise
       answers refused.
     - Bench run ``bist`` (a request while a problem is held is refused).

Third reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R20
     - In shift mode the stream inputs were given 500 ps of hold after each
       ``tck`` edge. Nothing in the SoC gives it: the vision-fabric port
       switches on the same test clock, so a hold miss there was hidden.
     - medium
     - The inputs are timed from the edge, in the shift constraints and in
       the port budgets of the sign-off configuration. The functional hold
       buffers already cover them, so no repair was needed.
     - Sign-off's shift-mode hold at FF, before and after (run 13).
   * - R21
     - Comments in the constraints and the flow had drifted from the design:
       two-flop synchronizers for ``rst_n``, ``trst_n`` as a clock crossing,
       idle scan outputs in mission mode, side pins next to the TAP, and
       sixteen more.
     - low
     - Every comment was read against the RTL, the netlist, the logs and the
       platform files, and each wrong one was rewritten.
     - No check reads comments; the corrected text is in the commit history.
   * - R22
     - ``-hold_margin -0.01`` before routing gave no unit and no reason. The
       repair on extracted routes stated a 4 ps aim but started only below
       2 ps, and left a relaid block at 3.6 ps.
     - low
     - The -0.01 ps aim stays, with its reason: an aim just under zero pads
       no end that already meets hold (336 buffers against 2,027 in run 06).
       The routed repair now starts at its 4 ps aim, and aims setup at 45 ps
       so that a relaid block keeps the earlier margin.
     - Hold and setup at sign-off (run 13).
   * - R23
     - The plan still gave the pre-synthesis size and a 6-lane pass within
       9,400 cycles.
     - low
     - The plan, the lane-count record and the README give the first
       synthesis at 4 lanes (75,827 cells) and 14,336 cycles plus at most
       184 of fill.
     - The goal ``bench_pass_cycles`` at most 14,520 (run 13).
   * - R24
     - Seven surviving mutants were argued in the test plan, not tested.
     - medium
     - New tests wherever an input can show the change: a case with z_min
       below 0.0625 m (its handling now stated in the interface note), a BIST
       request timed against a problem's first beat, and ``status_busy``
       from the first edge after the first beat. Two survivors are caught;
       the six left are listed in the test plan as weaknesses, each with
       the reason that no legal input at 4 lanes shows it.
     - The mutant check (run 13).
   * - R25
     - The latest run records gave no worst paths.
     - low
     - The closure record of run 13 gives the worst setup path of ``func``
       at SS, the worst hold paths of both modes at FF, and the port
       registers' clock spread.
     - Run 13.

The same reading left these open:

- The stream port flops are not held under the north edge, as the stream
  chapter plans (floorplan chapter, Pins). The port budgets are met.
- Sign-off's equivalence of the RTL with the final netlist rests for 853 of
  43,464 compare points, all in the accumulator lanes, on random cycles
  rather than a proof.

Its first open point, a synchronizer's first stage that also drove another
flop's scan input, is R26 below.

Release 1.1
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R26
     - In the release 1.0 netlist the first stage of the ``trst_n``
       synchronizer into ``clk`` (``u_bist_link.u_trst_sync.first``) drives
       the SI pin of ``u_stream_in.port_beat[58]`` besides the inverter to
       its own second stage. The stitch rule keeps synchronizer stages off a
       chain's tail only, so a chain can leave a synchronizer from its first
       stage, and the node that may go metastable carries another pin and
       its wire.
     - medium
     - A metal-only ECO on the routed 1.0 database re-stitches chain 2 so
       that the first stage's scan successor is its own second stage. Three
       SI pins change and three nets are routed again; no cell is added,
       moved or resized. The stitch rule of the layout flow is unchanged,
       because the frozen flow must still rebuild the 1.0 database, and it
       stays a weakness for the next full rebuild.
     - ``make check-sync``, which fails on the 1.0 netlist and passes on
       the ECO's; sign-off of the ECO's layout with its ``[frozen]`` table;
       ``make check-scan`` on the ECO's netlist (run 16).
   * - R27
     - The read-back of release 1.0's views found ``m_axis_tready``'s setup
       and hold arcs 5 to 9 ps larger than the netlist's own port timing,
       and the shift SDC counting its port delays from a TAP register
       21.5 ps ahead of the core tree's mean arrival.
     - low
     - The model sessions time gate inputs on one net one by one, as
       sign-off does. The view sessions define the shift scenes and read
       the wires before the shift constraints. The read-back's own
       reference was wrong too: with the kit's clock-gate condition it
       could not time a gated register, and it now reads the libraries
       without it. The base flow's repair keeps the old reference.
     - ``make views-check`` on the ECO's views (runs 15 and 17).

Release 2.0
-----------

The chapter on register clock gates and the rebuild was reviewed before
design work in the same way, across ordinary operation, limits and mode
changes, and the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A gate on the result stream's output stage, enabled from a flop,
       carries the previous cycle's ``m_axis_tready``: with ready falling
       as beat B1 is shown the stage still loads B2 and B1 is lost, and
       with ready rising a beat is sent twice.
     - high
     - A group whose load depends on an input port or a same-cycle
       handshake keeps its multiplexer. The output stage is one.
     - Bench runs ``backpressure`` (both seeds) and ``handshake`` on the
       2.0 RTL and netlists, each beat checked once and in order.
   * - G2
     - An outline re-derived from the smaller count at 54% is 7 to 11 um
       narrower than 285 um, so the east bump column and one feed per rail
       are lost, and the centred port moves about 5 um against the
       abutting vision-fabric port.
     - high
     - The release 1.0 outline, north pins, feeds and grid stay, and the
       2.0 netlist's starting utilization in it is reported.
     - The floorplan and target checks hold the die to 297.594 x 167.4 um
       and count 6 feeds per rail; 52.8% starting utilization (run 18).
   * - G3
     - The count dropped the synchronous reset with the hold multiplexer,
       so groups would load live data in reset.
     - medium
     - Every gated register keeps its reset, and each gate opens on reset.
     - The cells by unit and class against 1.1 (run 18) and the bench's
       reset runs.
   * - G4
     - A register-matched comparison with the 1.1 RTL cannot close: the
       enable flops are new state.
     - high
     - CI proves the 2.0 netlist equal to the 2.0 RTL. Each enable flop
       asserts that it equals its group's 1.1 load condition. A sequential
       comparison with the 1.1 RTL is tried on the accumulator array.
     - The assertions in every bench run, and ``make
       accumulator-equivalence`` (bounded, run 19).
   * - G5
     - A reset gate between synchronizer stages moved the output's reset
       by a cycle and left a stale TAP control for one cycle.
     - medium
     - Each stage's QN drives the next stage's D with no cell between. The
       reset acts before the first stage, with one gate after the last
       where the output's value in reset matters. The specification states
       each synchronizer's reset timing.
     - ``make check-sync`` (fails on 1.1, passes on 2.0) and the bench's
       reset runs at minimum length on the 2.0 netlist.
   * - G6
     - Nothing showed that a gate ever closes: an enable flop tied high
       reloads unchanged values and only power shows it.
     - medium
     - The run record gives each gate's enable duty over the workload run
       beside its schedule, and the enable assertions catch a gate open
       outside its load cycle.
     - ``make gate-duty`` and the assertions in every bench run.

Release 2.1
-----------

The chapter on the functional ECO of the TAP's clock gates was reviewed
before design work by one reviewer with only the requirements and the plan.
Four findings were taken into the chapter, and E1 was answered from the 2.0
netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Taking the TAP's ``trst_n`` synchronizer as a scan flop, the TAP
       would reset on chain bits in shift mode and never reach Shift-DR.
     - high as raised; no change
     - In the 2.0 final netlist both stages of ``u_tap.u_trst_sync`` and
       every TAP flop are non-scan cells, so the case does not arise. The
       TAP's ``bist_status`` input does come from scanned flops, so the
       shift-mode test reads no BIST_STATUS; it reads IDCODE and its
       ``tdi`` to ``tdo`` path through pauses, pulses ``trst_n`` in
       Shift-DR, and drives random ``scan_in`` data throughout.
     - The ECO's shift-mode TAP test (bench run ``tap`` with
       ``+tap_shift``) on the patched RTL and the ECO netlist.
   * - E2
     - With the new test in the testbench, the 2.0 configuration runs it
       on the frozen 2.0 RTL, where it fails by design, so CI's bench step
       could never pass.
     - high
     - The ECO's test goes in the ``eco/`` patch and runs in the ECO
       configuration's bench. ``make tap-shift-bad`` runs it on the 2.0 RTL
       and the 2.0 final netlist and must see it fail.
     - CI on every landing, and ``make tap-shift-bad`` in ``make signoff``.
   * - E3
     - Equivalence holds ``scan_en`` at 0, where every gate reduces to the
       clock ANDed with its latched enable, so the 2.0 netlist, a wrong ECO
       netlist and the right one all prove equal to the patched RTL.
     - medium
     - The change is shown by the shift-mode test on the ECO netlist and
       by a structural check of every gate's SE, seen to fail on the 2.0
       netlist. The scan shift simulation runs again on the ECO netlist.
     - ``make check-gates`` and ``make check-gates-bad``, ``make
       check-scan`` on the ECO netlist, in ``make signoff``.
   * - E4
     - Written as "a gate whose registers are on no chain", the rule also
       took the twelve macro gates, which clock no flop: twelve tie cells
       along the south row against a goal of two. A routed database is also
       filled, so a tie cell removes fillers against a goal of none removed.
     - medium
     - The rule reads "a gate whose fanout holds flops, none of them on a
       chain"; the macro gates keep ``scan_en``. Fillers are taken out only
       where a tie cell goes, and the frozen table and the goals say how
       fillers count.
     - ``make check-gates`` and the ECO configuration's frozen check and
       goals.
   * - E5
     - Checks for the mutant survivors that read the loader's copy reads or
       the solver's decode by hierarchical name find neither in the flat
       netlist, and a check that can't run fails.
     - medium
     - Those checks are assertion modules bound into the RTL, for RTL runs
       only; the gate-level runs stay at the ports.
     - The mutant check before and after on the same draw, the fault
       patches of the bound modules, and the gate-level runs on the ECO
       netlist.

Release 3.0
-----------

The chapter on the 1 GHz speed grade was reviewed before design work by one
reviewer with only the requirements and the plan. Four findings were taken
into the chapter.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A third multiply stage adds registers whose reset value no port
       shows, so a mutant of that reset survives a port-level testbench
       that is locked for the whole release, and checks bound to renamed
       or delayed internal signals would fail every RTL run.
     - high
     - Only the port-level testbench, its models and the cases are held
       for the release. The bound checks, the unit testbenches and the
       fault patches stay open and take the survivors' tests, and
       alternating recurrence copies are shown at the 7-cycle rate in
       their unit testbench.
     - The mutant and fault checks of the 3.0 sign-off, and the unit
       testbenches in CI.
   * - S2
     - A count of failing endpoints from placement parasitics leaves the
       output ports and the clock gates' enable checks unassigned.
     - medium
     - The release starts with sign-off's own timing of the routed 2.1
       database under the 3.0 constraints, with extracted parasitics, and
       every failing endpoint gets a unit and a planned fix.
     - Run 24.
   * - S3
     - The ``m_axis_tready`` path has about 435 ps at 1 GHz, not 465 ps,
       once the capture register's setup and skew are taken out.
     - medium
     - The chapter uses 435 ps, reads the path from the routed 2.1 database
       first, and plans a buffered spine along the strip above about
       400 ps.
     - The port budget check of the 3.0 sign-off.
   * - S4
     - The grid was kept without a figure for the higher load at 1 GHz.
     - medium
     - The chapter states release 2.1's 1.15% at 56.4 mW, about 1.6% when
       scaled, and the grid is re-sized only above about 2%.
     - The IR check of the first full pass and of the 3.0 sign-off.

Release 4.0
-----------

The chapter on the six-lane block at 1 GHz was reviewed before design work
by one reviewer with only the requirements and the plan. The reviewer
recomputed the chapter's figures (9 cycles a record, a pass of 9,309 cycles
of which 34 per pass are the solver's, 45.0 mW of macro estimates as in
run 26) and found them right. No functional fault was found at six lanes:
three terms a cycle and none split, one write a cycle into each
accumulator, records exactly 9 cycles apart from a 4-bit pass timer that
reaches 8, passes of 0, 1 and 1,024 records and a reset in mid-pass as at
four lanes, and results that do not depend on the lane count. Four findings
were taken into the chapter.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - With the group boundary at ``ceil(L/2)`` six lanes split into lanes 0
       to 2 and 3 to 5. H01 is products 2 and 3 of cycle 0, so lane 2's
       pair register adds lane 3's product. The path runs from lane 3's
       partial-product flops in the second group through its 36-bit product
       adder and the 37-bit pair adder into the first group, between flops
       under two different group gates. Nine of the 27 terms take it in
       every record, and the pair sums were the worst group at 1.0 ns on
       the routed release 2.1 layout (run 24).
     - medium
     - The first group ends on an even lane, ``HALF = 2 x ceil(L/4)``. Four
       and eight lanes keep their groups, and six split 4 + 2 with 14 and
       12 operand copies, so no pair crosses.
     - The accumulator unit testbench at six lanes with its group boundary
       check and its fault patch; the pair-sum endpoints named in the
       record of the first six-lane placement (run 28); hold at FF in
       sign-off.
   * - L2
     - The chapter's fan-out remedy aimed at the weight unit's output
       registers, whose load does not grow: they feed only the two groups'
       operand copies, 28 registers at four lanes and 26 at six. What
       grows is the
       one-hot cycle word ``select_slot_q``, one register a bit that steers
       both operands of every lane, 6 x 2 x 18 = 216 multiplexer inputs
       against 144. The accumulator's trial synthesis names the path from
       that word through the operand multiplexer into the partial products
       as its worst, with its slack falling from 40 ps at four lanes to
       21 ps at six.
     - medium
     - Each group keeps its own copy of the cycle word, loaded from the same
       ``accept``, and its operand multiplexers take that copy. An
       assertion in the RTL checks that every copy equals
       ``select_slot_q``. This is done in the RTL before any flow setting
       is tried, and the chapter names the path.
     - The cycle-word assertion in the accumulator unit testbench and its
       fault patch; the accumulator's endpoints in run 28.
   * - L3
     - The chapter's IR figure scaled the drop with total power, which is
       not a bound: the same scaling gave 1.45% for release 3.0, which
       measured 1.56% (run 26). The power that six lanes add is all logic,
       in the band above the macro row, while the macro estimates stay
       where they are. If that logic carries half or more of the worst
       point's drop, the drop passes the 2% at which the plan re-sizes the
       grid, though it stays under 2.4%, and the M7 straps already take
       their share of tracks.
     - medium
     - The drop is read at the first six-lane placement with the six-lane
       workload's activity, as early as sign-off's IR check can judge a
       layout, and any grid change is decided there.
     - The IR figure at the first six-lane placement in run 28, and the IR
       check of the 4.0 sign-off.
   * - L4
     - Four-lane figures were left in the checks and the test plan. The
       accumulator comparison that the project runs covers four lanes
       only, and the test plan gives the peak window over 300 ns of fill,
       which at 1 GHz is 256 ns. The lanes start 57 cycles after
       ``pass_start``, so nothing fails.
     - low
     - The comparison also runs at six lanes, and the test plan states the
       window at 1 GHz.
     - CI's accumulator comparison at six lanes, and the test plan's peak
       window at 1 GHz.

Release 4.1
-----------

The column scale that follows the records, and the repeat of a pass that
misses it, were reviewed by one reviewer with only the requirements and the
plan. The reviewer recomputed the column bounds under the new rule and found
them below 2^17 LSBs for every depth at or above the scale, the accumulators
still free of saturation (a pair at most 2^35, 1,024 records at most 2^45),
a repeat that cannot miss again, an empty tracker when every record is
behind z_min or excluded, exponents that change only after a
``pass_start`` or a parameter write and so after every conversion, and a
repeat whose ``pass_start_next`` comes a cycle ahead as for any pass. Five
findings were taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - At a z_min of 0 (2^-14 m, bit length 1) and a nearest record at 1 m
       (bit length 15), ``14 > 1 + 4``, so the starting pass runs twice:
       about 18,550 cycles for 1,024 records. Any scene beyond about 4 mm
       repeats it, and the plan gave hosts no rule to avoid it.
     - medium
     - No design change. The starting pass has no depth to go by before it
       runs, and z_min's scale alone loses the columns, which is the fault
       that the change repairs. The interface note gives the exact rule and
       says that the repeat adds one pass to the problem, and the plan says
       that a host sending a z_min of 0 pays it. The pass itself keeps its
       length.
     - The bench's pass length, measured on a case that repeats no pass,
       and the repeat in the solver unit testbench and in the bench case
       ``zmin_zero``.
   * - M2
     - "z_min does not limit their precision" is false. At a z_min of 0.5 m
       (bit length 14), records at 8 to 40 m (18) and fx of 800 px the
       starting pass does not repeat (17 is not above 18), and the nearest
       entry is 6,400 LSBs where its own scale would give 51,200. A pass
       may keep a scale four bits coarser than its records call for.
     - medium
     - The note and the plan say that the nearest record uses at least 2^10
       of the 2^17 LSBs in any pass and 2^14 after a repeat, and the
       Accuracy section gives the rounding of the coarsest kept scale
       (4.9e-4 of the column's largest value).
     - The model's scene check at z_min of 0, 2^-13 and 0.5 m
       (``python3 -m model.problem``) and the bench case ``zmin_zero``.
   * - M3
     - The plan said that the starting pass repeats "always from 128
       times" z_min. For z_min in [2^k, 2^(k+1)) LSBs, 64 z_min already has
       a bit length six above z_min's.
     - low
     - 64 times.
     - The plan's text.
   * - M4
     - The interface note gave only "far beyond" z_min, and said that a
       repeat changes only the time. The header must match the model bit
       for bit, and the repeat's sums replace the first run's, which
       changes the step.
     - low
     - The note gives ``e``, ``b_t``, both miss conditions, the single
       repeat and that the second run's cost and sums replace the first.
     - The bench's bit-for-bit compare with the model on every case.
   * - M5
     - A record of prior weight 0 at 0.05 m among 1,023 records at 8 to
       40 m set ``e`` to 9 where the records that carry weight give 17, so
       they kept 8 bits fewer.
     - low
     - Records of prior weight 0 add no terms and no longer set the scale,
       as excluded and behind records did not. A record that carries weight
       still sets it, however small its robust weight.
     - The projection unit testbench, whose nearest records are an excluded
       one and one of prior weight 0 (segment 13 fails on a tracker that
       counts the latter).

Release 4.2
-----------

The depth bound of the starting pass, the column scale that moves only with
a kept pass and the rejection of a candidate that misses its scale (the
commits after 74eaaf6, up to dc974d4) were reviewed against the
requirements, the plan and the interface note, with the RTL and the model at
hand. The fixes below are those proposed in the review; the status at the
end of this document gives what was done.

The bound is safe for every legal configuration. We recomputed its error
term by term:

- The truncation of t2, with the projection's rounding of it, gives less
  than 1.01 U.
- The floor of each coordinate to U gives less than the sum of the row's
  magnitudes, at most 1.74 U for a legal row.
- The truncated row gives less than (S + 3)/256 U, where the 3 stands for
  the one's complement of negative coordinates.
- The floors of the sum and of S give less than 1 U each, and the rest of
  the projection's rounding less than 0.03 U.

The total stays below ``(S >> 8) + 4.8`` U, which leaves 2.2 U of the 7 in
E, and the same terms bound the upper end that decides whether a record
reaches z_min. z_min truncated to U never lies above the projection's
rounded z_min, and zero or negative values give a bound of 0 (bit length 1).
t2 saturates at 1,024 m and z_min at 512 m, beyond the legal ranges and on
the safe side, and the 25-bit cap meets the projection's own saturation at
2,048 m. A model sweep of about 1.4 million records at random legal poses
and z_min from -1 to 64 m, with coordinates at the edges of U, found no
tracked depth shorter than its bound. The smallest margin seen was 7.4 U.

The projection samples the bound of its own problem. The program writes
z_min three instructions before its take command, through the same
two-stage port, about 40 cycles after the bound has settled. While a problem
is pending the loader refuses configuration beats and drops record packets,
so nothing clears the bound before the take, and the next record packet
needs seven configuration beats after it.

No pass runs twice. Every pass command starts one pass, a rejected candidate
leaves the scale, a bad pivot runs no pass, and a problem with a limit of 0,
with n of 0 or with a saturated start keeps no scale and reads no miss.

We ran the solver unit testbench on this RTL and on 74eaaf6. We also ran the
top-level testbench, from a copy of this RTL with the assertions on, on the
cases ``reject_r3`` and ``zmin_small`` and on the configurations of N1 and
N2. The RTL matched the model bit for bit on all four. Synthesis, timing of
the new unit and sign-off were not run in this review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - At a z_min of 0 a record within E of the camera plane counts with a
       bound of 0, even when it lies behind the camera, so the starting
       pass takes z_min's scale (bit length 1). Camera at the identity,
       fx = fy = 800 px, cx 640 px, cy 360 px, limit 12, six records at 18
       to 36 m and one at (0.5, 0.2, -0.01) m, 1 cm behind the camera. The
       records in front lie 18 or more bit lengths above the scale, so
       columns 0 to 2 of every record round to 0 and H00, H11 and H22 are 0.
       Every attempt ends on a bad pivot, and the problem returns the start
       pose with error bit 26 (summary 0x060C0007). The six records alone
       converge in 10 attempts, and release 4.1 takes 9 steps with the
       seventh record. The model's own scene check (100 records at 8 to 40 m,
       z_min 0) fails the same way in all three seeds once such a record is
       added (20 bad pivots, no step). E is about 3 cm near the world origin
       and about 2 m for a camera 256 m from it. The host sees a bad-pivot
       error for well-posed data.
     - high
     - A starting pass that misses its scale runs once more at the scale of
       its own records before the solver reads it, as in release 4.1. The
       bound confines that repeat to problems with a counted record within
       about 2E of z_min, and the interface note gives the rule and its
       cost of one pass. Counting only records whose lower end clears z_min
       is not a fix, because a record just in front of z_min would then lie
       below the scale.
     - A bench case with this configuration, and the model's scene check
       with a record 1 cm behind the camera added to each scene.
   * - N2
     - A candidate that brings a record from behind z_min to a depth below
       the kept scale misses it and is rejected whatever its cost, so the
       solve cannot move such a record across z_min. Identity rotation,
       t = (0.05, -0.03, -0.8) m, fx = fy = 800 px, cx 640 px, cy 360 px,
       z_min 1 m, limit 40, 60 records at 10 to 40 m and 10 at a true depth
       of 1.6 m, which lie 0.8 m deep at the start. The kept scale is bit
       length 17 (4 m), so no candidate may bring the ten in front below
       4 m. The problem stops at t_z = -0.600 m with the ten at z_min, 19
       of its 32 candidates rejected for a miss, and reports converged with
       no error bit at a cost of 82,794 px^2. Release 4.1 reaches the
       double-precision pose (t_z = -0.0003 m) at 5.71 px^2 in 11 attempts.
       The integration notes promise that a problem at any legal z_min
       refines to the optimum.
     - high
     - A missed candidate is judged by its cost like any other, since the
       cost does not depend on the column scale. When it is accepted, the
       pass at the accepted pose runs once more at its own scale before the
       next solve and its sums replace the candidate's. A rejected
       candidate never runs twice, so ordinary problems keep one pass per
       command. With N1 this is one rule: a kept pass that missed its scale
       runs once more.
     - A bench case with this configuration, held to the double-precision
       pose.
   * - N3
     - The change adds a unit and changes the solver's decisions, but the
       plan has no release chapter for it and no run record holds its
       synthesis. The commit messages give 74,716 cells with the bound,
       74,877 with the rounded row and 74,329 after the shadow trim, against
       sign-off's bar of 75,000, and these runs decided the revert of the
       rounding and the trim. The run table ends at run 33. At 74,329 cells
       the block keeps 671 cells (0.9%) under the bar. The bound forms three
       10 x 18 products and a four-term sum in one cycle at 1.0 ns, and no
       placement or timing of it has run.
     - medium
     - A release 4.2 chapter in the plan with the unit's size, its paths
       and the remaining cell margin, reviewed before freeze. Records of the
       synthesis runs, and a placement at 1.0 ns before the RTL is frozen.
     - The run records, and the placement's worst paths through
       ``pru_depth_bound``.
   * - N4
     - The bound's 107 flops run on the free clock and load in every cycle,
       also while the block is idle. The configuration registers (66 bits)
       change only after a write of shadow row 3 or 5, and ``depth1_q`` and
       ``error1_q`` (35 bits) matter only in the cycle after
       ``record_written``, which is a flop. Both groups fall under the
       plan's rule for group gates (Clocks, resets and modes, Clock gates),
       and the gate table of Stream ports, loader and result path lists
       neither.
     - low
     - The configuration registers load behind a gate enabled one cycle
       after the row writes, or are formed from the shadow without
       registers. ``depth1_q`` and ``error1_q`` take a gate enabled from
       ``record_written``. The gate table lists both.
     - The enable assertions in every bench run, and the gate duty run.
   * - N5
     - The assertion at the z_min write checks only that no record is in
       the bound's second stage. A write in the cycle after the last
       record's write to the set, with ``record_written`` high, passes it
       although the bound has not yet taken that record. Nothing checks
       that the write comes before the take command, after which the next
       record packet clears the bound. The program meets both with room to
       spare, but a change of its order would go unseen.
     - low
     - ``settled`` also covers ``record_written``, and a second assertion
       holds every z_min write to a cycle in which the problem is pending
       (``prob_ready``).
     - The assertions in every bench run on the RTL.
   * - N6
     - Several documents still describe release 4.1 or miss the new unit:

       - Ixora-PRU units, Module list has no ``pru_depth_bound``, the
         unit tables have no ``prob_depth_bits``, ``scale_keep`` or
         ``pass_saturated``, and Problem control says that a pass that
         misses runs once more.
       - Test plan, Pass length explains why no pass of the workload
         repeats.
       - Stream ports, loader and result path, Clock gates and Registers
         give the shadow as 7 x 128 bits and list neither the bound's
         registers nor ``record_written``.
       - Interface note, Refinement says that every pass after the starting
         pass gives the nearest record at least 2^10 LSBs. A candidate that
         misses on the coarse side gives less, and so can the final pass of
         a problem with a limit of 0 or a saturated start, which runs at the
         starting scale.
       - The integration notes and the README still describe the repeat and
         its cost for a host at a z_min of 0.
     - low
     - Each text is corrected with the RTL, and the integration notes and
       the README gain the release 4.2 behaviour that a host sees.
     - The documents.
   * - N7
     - Solver and problem control, Cycle counts says that its counts agree
       with the unit bench and gives 798 cycles from an attempt to its
       candidate pass. The bench prints 809 on this RTL in every attempt
       that reaches its pass (mean 754, longest 809 over 71 attempts), and
       the chapter leaves the 11 cycles untraced. On 74eaaf6 the same bench
       prints a longest of 1,410 over 70 attempts, which the README reports,
       while the chapter of that release said at most 798.
     - low
     - The 11 cycles are traced, the table is corrected, and the plan and
       the README give the one measured figure.
     - The solver unit testbench's attempt figure.

Status
------

What has run against rows R1 to R27, on the RTL frozen from commit 82f02d8
(release 1.0 and 1.1):

- R1, R3, R16: bench run ``converge`` (cases ``outliers_r1``, ``reject_r3``,
  ``behind_camera``) passes; the model's poses lie within 1e-4 of the
  double-precision reference (``tests/cases/summary.txt``).
- R2, R5: bench runs ``backpressure`` with both seeds pass.
- R4, R17: bench runs ``reset_core`` and ``reset_both`` pass; the four-state
  reset check of the netlist (``make check-reset``) found 17 unknown flops in
  the BIST crossing's inject fields, which the RTL change of commit 82f02d8
  cleared, and now finds none.
- R6: bench run ``bist`` passes; ``make check-bist`` on the final netlist sees
  every macro's clock pin toggle in a passing and an injected-fault run
  (run 11).
- R7, R19: bench runs ``bist``, ``handshake`` and ``reset_both`` pass,
  including refusal while a record packet is half loaded.
- R8: bench run ``reset_core`` passes at seven offsets of a packet.
- R9: sign-off's power check lists the twelve macros at 3.5 and 2.0 mW on top
  of their Liberty power (run 11, 36.0 mW of 56.4 mW), and the static drop is
  1.56% on VDD and 1.42% on VSS against 2.4%.
- R10, R11, R18: ``make check-targets`` counts 6 VDD and 6 VSS bumps on the
  frozen outline, each on the site of its own net (run 11).
- R12: the port registers on ``clk`` lie at most 12.9 ps from their mean
  arrival at SS against sign-off's bar of 62.5 ps, and 13 ps from their own
  mean in ``make check-targets`` (run 13). Run 11 gave 34.2 ps here, which
  was the TAP's registers on ``tck`` (bar 500 ps), not the ``clk`` ports.
- R13: run 05 (lane count).
- R14, R15: bench run ``errors`` (cases ``zero_priors``, ``short_records``)
  passes.
- R20: sign-off's shift-mode hold from the stream inputs at FF, timed from
  the edge, is +10.2 ps on the run-12 layout and +44.3 ps on run 13's.
- R21: no check; the corrected comments are in the constraints and the flow.
- R22: run 13 holds +56.6 ps setup and +9.2 ps hold at sign-off.
- R23: ``bench_pass_cycles`` is 14,429 against at most 14,520 (run 13).
- R24: the mutant check catches 28 of 30 and 16 of 20 (run 13). Bench run
  ``converge`` (case ``zmin_small``) catches the z_min mutant, and ``tap``
  first, then ``converge`` and ``errors``, the idle term of the port flops.
- R25: the record of run 13, section Worst paths.
- R26: ``make check-sync`` fails on the 1.0 final netlist at stage 1 of
  ``u_bist_link.u_trst_sync`` and passes on the ECO's netlist; the ECO's
  sign-off keeps every cell and routes three nets again (run 16).
- R27: ``make views-check`` passes on the views of release 1.1 and still
  fails on release 1.0's shift SDC (runs 15 and 17).

What has run against rows G1 to G6, on the release 2.0 RTL frozen from
commit 3e071b2:

- G1: bench runs ``backpressure`` (both seeds) and ``handshake`` pass on
  the 2.0 RTL, the synthesized netlist and the final netlist, each from
  four start states (runs 19 and 20). The output stage keeps its
  multiplexer; ``scripts/held_flops.py`` still counts it as held (run 18).
- G2: the floorplan and target checks hold the die to 297.594 x 167.4 um
  and count 6 feeds per rail; the 2.0 netlist fills 52.8% of the core
  against 53.9% for release 1.0 (runs 18 and 20).
- G3: every gated register keeps its synchronous reset, and the reset runs
  pass on the RTL and both netlists; the cells by unit and class against
  1.1 are in run 18.
- G4: the enable assertions hold in every bench run on the RTL; CI proves
  the placed netlist equal to the 2.0 RTL and sign-off proves the final
  netlist equal to the synthesized one; the bounded comparison of the
  accumulator array with 1.1 finds no difference in its first 10 cycles
  and is not a proof (run 19).
- G5: ``make check-sync`` fails on the release 1.1 synthesis netlist at
  the cells between stages and passes on the 2.0 final netlist after the
  flow holds the nets between stages from repair (runs 19 and 20); the
  reset runs at minimum length pass on the 2.0 netlists.
- G6: ``make gate-duty`` finds no gate that never closes; each new gate's
  duty over the peak window matches its schedule (run 20).

What has run against rows E1 to E5, on the release 2.0 layout and the ECO
of release 2.1:

- E1: the gate audit finds every TAP flop and both stages of
  ``u_tap.u_trst_sync`` off the chains in the 2.0 final netlist. The
  shift-mode TAP test, which reads no BIST_STATUS, passes on the patched RTL
  and in sign-off's gate-level runs on the ECO netlist (run 22).
- E2: the test lives in ``eco/tap_test_enable.patch``; CI's bench on the 2.0
  RTL passes, and ``make tap-shift-bad`` sees the test fail on the 2.0 RTL
  and the 2.0 final netlist (run 22).
- E3: ``make check-gates`` passes on the ECO netlist and ``make
  check-gates-bad`` sees it fail on both TAP gates of the 2.0 netlist;
  ``check-scan`` shifts all 16 chains through the ECO netlist; both
  equivalence runs pass and are recorded as blind to the change (run 22).
- E4: the rule takes the two TAP gates and no macro gate; the frozen check
  passes 6 of 6 with 2 cells added, none removed, resized or moved, and 3
  nets rerouted, and sign-off counts no filler (run 22).
- E5: the bound checks run in the unit testbenches only. Sign-off's fault
  check catches the four fault patches; its mutant check stays at 27 of 30
  and 18 of 20 on the same draw, because its runs use neither the unit
  testbenches nor assertions (run 22).

What has run against rows S1 to S4, on the release 3.0 RTL and layouts at
1.0 ns:

- S1: no register stage was added (run 25), so no new reset value is
  hidden and no bound check needed a change. The unit testbenches pass in
  CI, with the multiply-add's 5-cycle latency and the solver's forwarding as
  checks of their own. In the 3.0 sign-off (run 26) the mutant check draws
  from the 3.0 RTL and catches 27 of 30 and 18 of 20, with release 2.0's
  survivors, the fault check sees each of the four patches fail its unit
  testbench, and the gate-level runs pass 24 of 24.
- S2: run 24 times the routed 2.1 database under the 3.0 constraints with
  sign-off's extraction and gives every one of its 2,266 failing endpoints a
  unit. The fix for all of them, synthesis and every flow stage at 1.0 ns,
  is judged in run 25.
- S3: in the routed 2.1 database the 128 output data flops miss by up to
  85 ps from ``m_axis_tready``. After the rebuild at 1.0 ns the path meets
  with +52.0 ps at SS (run 25), so no spine was built, and the port budget
  check (``constrained``) passes 19 of 19 in the 3.0 sign-off (run 26).
- S4: the peak window draws 70.9 mW with the scaled macro estimates, and
  the static drop is 1.56% on VDD and 1.34% on VSS against 2.4%, so the
  grid is kept (run 26).

What has run against rows L1 to L4, on the six-lane RTL of commit 5874da8:

- L1: the accumulator's unit testbench checks every scheduled pair sum
  against the group boundary at four, six and eight lanes, and fails at six
  lanes on a fault patch with the release 3.0 boundary (term 1, lanes 2 and
  3). The pair sums are the block's worst setup group at placement (+34.9 ps,
  run 28) and after routing (+45.0 ps, run 29), each between flops of one
  group; their hold at FF is +14.1 ps or more (run 29).
- L2: the copies' assertion runs in every unit testbench run, and a fault
  patch that loads group 1's copy a cycle late stops the six-lane run on it
  (sign-off's fault check in run 30). The paths from the copies into the
  partial products meet with +37.1 ps at placement (run 28) and +52.6 ps
  after routing (run 29); none starts at ``select_slot_q``.
- L3: sign-off's IR check cannot judge a placed layout (its extraction finds
  no routed net), so the drop was read on the first routed six-lane layout,
  ten minutes of flow later: 1.53% on VDD and 1.64% on VSS at 75.6 mW, below
  the 2% trigger, so the grid is kept (run 28, and the same figures in the
  sign-off of run 29).
- L4: the test plan gives the peak window at 1 GHz, and CI runs the
  accumulator comparison at six lanes (no difference in the first 10 cycles,
  about 3.5 minutes).

What has run against rows M1 to M5, on the release 4.1 RTL frozen from
commit 4b70290:

- M1: the bench's pass length is 9,309 cycles on ``pass_n1024``, whose
  starting pass does not repeat (its nearest record is five bit lengths
  above z_min, a repeat needs six), and the case ``zmin_zero`` repeats its
  starting pass at z_min 0 and passes (runs 32 and 33). The solver unit
  testbench checks that a missed pass that is neither final nor a repeat is
  followed by the same pass.
- M2: ``python3 -m model.problem`` holds three scenes at z_min 0, 2^-13 m
  and 0.5 m within 1e-3 of the double-precision optimum (worst 1.5e-4),
  and the bench holds ``zmin_zero`` to the double-precision pose within one
  standard deviation under its noise.
- M3, M4: the plan and the interface note state the rule; the bench's
  bit-for-bit compare with the model passes on every case (run 33).
- M5: the projection unit testbench fails at segment 13 on a tracker that
  counts a record of prior weight 0, and passes on the RTL.

Release 4.2 took rows N1 to N7 as follows, on the RTL from commit c23cf8c:

- N1, N2: not by the repeat that the rows propose, because every pass must
  run once. Only a record whose lower end surely lies at or beyond z_min
  sets the depth bound, and a record below the column scale adds no
  translation terms in that pass, where its columns saturated before. Every
  candidate is judged by its cost. ``python3 -m model.problem`` runs three
  scenes of each row (a record 1 cm behind the camera at z_min 0, and ten
  records crossing a z_min of 1 m), all converge within 3.6e-4 of the
  double-precision optimum, and the check fails on either old rule (every
  attempt a bad pivot, or costs of about 83,000 px^2 against 8). The bench
  cases ``zmin_zero_plane`` and ``zmin_crossing`` hold one scene of each to
  the double-precision reference; on the RTL of commit 893aa29 they end
  unconverged after 40 attempts (costs 8,206 and 83,720 px^2 against 8,203
  and 7.7), and on this RTL they converge in 9 and 13.
- N3: the plan has a release 4.2 chapter, and run 34 records the synthesis
  runs that decided the truncated row and the shadow trim. The block is
  74,479 cells at synthesis and 74,240 by sign-off's count (run 34), and
  the depth bound's worst endpoint meets with +44.5 ps at SS, against
  +29.2 ps for the whole block.
- N4: the bound's converted row, t2 and z_min and its first stage are behind
  two clock gates, and an assertion fires at cycle 129 of the io unit bench
  when the enable misses a write of row 5.
- N5: ``depth_settled`` also covers the record in the set port, and the
  z_min write asserts ``prob_ready``; the io unit bench checks
  ``depth_settled`` in every cycle and fails on the old definition.
- N6: the documents were corrected with the RTL.
- N7: the plan gives the unit bench's 809 cycles and leaves the 11 cycles
  between its parts and the measured attempt untraced.

Release 4.3 takes the repeat that rows N1 and N2 proposed, for kept passes
only. Two scenes showed that a bound cannot always set the starting scale and
that a candidate can leave its scale far behind: a record at 1.94 m with a
camera 211.6 m from the origin, whose bound is 0 at a z_min of 0, and a step
of about 30 m towards records 34 m away. On the RTL of release 4.2 both ended
with every later attempt a bad pivot. The starting pass and an accepted
candidate are now checked against their own records' scale when they are
kept, and one that missed runs once more at the same pose before the solver
factors its equations. The starting pass is still run once, and a problem
with a limit of 0 never repeats it. The bench cases ``depth_bound_zero`` and
``step_below_scale`` hold one scene of each kind to the double-precision
reference.
