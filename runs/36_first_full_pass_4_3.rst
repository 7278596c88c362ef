Run 36: first full sign-off of release 4.3
==========================================

Release 4.2 could leave the solver with normal equations whose translation
terms the column scale had lost. A record within the depth bound's error of
the camera set the starting scale to 2^-14 m (a camera 211.6 m from the
world origin, a record 1.94 m ahead, z_min 0), or an accepted step brought
every record nearer than the kept scale (a step of about 30 m towards
records 34 m away). No pass ran again at the moved scale, so every later
attempt met a zero pivot. Release 4.3 checks each kept pass (the starting
pass before the first attempt, and each accepted candidate) against the
scale of its own records, and runs one that missed once more at the same
pose before the solver factors its equations. A problem with a limit of 0
keeps no pass, so the starting pass still runs once.

The change is a tracker comparison in the projection (``scale_miss``), a
keep command and a sampled ``scale_missed`` in the problem control, a
branch condition in the solver and 34 microcode words. Synthesis moved from
74,491 to 74,535 cells by the flow's count before the run.

We cloned main at commit cb67f0a into an empty folder, linked an empty build
folder under ``/var/cache`` and ran ``make signoff THREADS=8 CPUS=0-7
SIGNOFF_FLAGS=--record``. It rebuilt the block from synthesis to GDS with
release 4.0's floorplan, grid and scripts, ran the whole sign-off in both
modes at SS, TT and FF, and then the project's own checks. Everything passed
in 72 minutes::

  pass    final (158 s)
  pass    signoff (2767 s)
  pass    check-scan
  pass    check-targets
  pass    check-scan-hops
  pass    equivalence (26 s)
  pass    tap-shift-bad (697 s)
  make signoff: signed off; sign-off: SIGNOFF PASS ixora_pru: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, record; 16 steps passed, 0 listed in signoff/pending, 0 failed

What was read
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.2 (run 34)
     - release 4.3 (run 36)
   * - setup at SS, worst path
     - +29.2 ps, robust weight unit, scale multiplier 1
     - +41.4 ps, robust weight unit, ``weight_q`` into the square root's
       remainder
   * - worst output at SS
     - +126.1 ps, ``m_axis_tdata[47]``
     - +111.5 ps, ``status_converged``
   * - hold at FF, both modes
     - +5.0 ps
     - +5.5 ps, ``u_bist_link.u_acknowledge_sync``
   * - shift setup at SS
     - +868.9 ps
     - +852.0 ps
   * - scan hops between gated subtrees, hold at FF
     - +10.4 ps over 416 hops
     - +9.7 ps over 406 hops
   * - mean clock arrival at the ``clk`` registers, SS, TT, FF
     - 466, 346, 277 ps
     - 421, 312, 250 ps
   * - port registers on ``clk`` from their mean at SS
     - 6.9 ps
     - 18.3 ps
   * - cells at synthesis, sign-off's count without buffers and ties,
       registers
     - 74,479, 74,240, 14,182
     - 74,441, 74,204, 14,183; bar 75,000
   * - cell area, placed utilization, starting utilization
     - 13,049 um2, 57.1%, 54.5%
     - 13,047 um2, 57.1%, 54.5%
   * - SLVT share of cells
     - 19.3%
     - 24.7%
   * - power over the peak window
     - 76.1 mW
     - 76.6 mW (macros 49.6, sequential 9.0, clock 4.7, combinational 13.4)
   * - static drop, VDD and VSS
     - 1.56%, 1.76%
     - 1.91%, 1.60%
   * - DRC, LVS, router violations
     - 0 new, pass, 0
     - 0 new, pass, 0
   * - RTL comparison on random cycles
     - 945 of 44,070 points
     - 939 of 44,073 points
   * - coverage, lines and branches
     - 99.0%, 97.7%
     - 99.0%, 97.8%
   * - mutants caught, whole draw and control draw
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - bench pass cycles, simulated time
     - 9,309 cycles, 33.2 s
     - 9,308 cycles, 30.0 s
   * - scan chains
     - 12 of 882 and 4 of 881 flops
     - 13 of 882 and 3 of 881 flops

The pass length fell by one cycle to 9,308, because the limit check of a
problem with a limit of 0 is no longer a branch target and waits one cycle
less. The two new cases converge within half of every bound:
``depth_bound_zero`` at 47.87 px^2 (reference 48.57) in 16 attempts and
``step_below_scale`` at 0.000 px^2 (reference 0.035) in 25.

The static drop on VDD rose from 1.56% to 1.91%, at a clock buffer of the
accumulator array, below the 2% at which the plan reconsiders the grid and
the 2.4% bar. The clock tree came out shallower than in run 34 (mean arrival
421 ps at SS against 466 ps), with more SLVT cells (24.7% against 19.3%).
Both follow the placement of this netlist, not a change of the flow.

Worst paths by unit
-------------------

Setup endpoints under 120 ps at SS in the functional mode, from
``checks/endpoint_slack.tcl`` and ``checks/endpoint_units.py`` on this run's
layout and extracted parasitics (1,413 endpoints, against 1,772 in run 34)::

  unit                     endpoints  worst ps
  u_robust_weight                330      41.4
  u_projection                   492      53.1
  u_accumulator                  280      53.5
  u_stream_out                   131      55.2
  u_loader                        23      56.5
  u_solver                       154      66.1
  u_stream_in                      1      89.7
  ports                            2     111.5

The solver, whose program grew by 34 words, meets with +66.1 ps, and the
problem control has no endpoint under 120 ps.

Mutants
-------

The draw follows the RTL. Mutants 10 and 23 were set aside by sign-off's
rule and redrawn. The survivors are 0, 1 and 7 in the whole draw and 92 and
104 in the control draw. Mutants 0, 1, 92 and 104 are run 34's: the fault
patches ``loader_copy_decode``, ``solver_row_reset`` and
``loader_config_beat`` plant 0, 92 and 104, which their unit testbenches
catch, and mutant 1 changes an opcode that no program word holds.

Mutant 7 is new among the survivors: bit 2 of the z coordinate stuck at 1 in
the depth bound's product. It moves a record's coarse depth by up to
1.6 cm, and so the starting scale by one bit in a few problems. In run 34
that changed the results. Here every such problem of the bench either keeps
its starting pass's scale or misses and repeats it at its own records'
scale, which hides the change. After this run the case ``depth_bound_edge``
joined the converge run: its nearest record's bound lies at the top of its
bit length, so the mutant moves the starting scale by one bit without a
miss, and three header beats differ from the model's (the fault patch
``depth_bound_point_bit`` on the RTL). The io unit testbench catches the
same patch ("BENCH FAIL: 2 errors"), and sign-off's fault list holds it.

Views
-----

``make picture``, ``make views-check`` and ``make views-check-bad`` ran in
the same build after the sign-off. The views read back clean (``VIEWS PASS:
42 passed, 0 failed``), and the copy with a moved pin fails as it must
(``VIEWS FAIL: 7 passed, 3 failed``). The models' clock-to-output agrees with
the netlist's port timing within 0.5 ps at every corner (the latest
``m_axis_tdata`` bits at 629.7, 452.6 and 378.5 ps at SS, TT and FF). The
layout picture and the drop maps in ``runs/`` come from this build.

Not run or not checked
----------------------

- Antenna rules and current density, as in every release: the kit has
  neither.
- Sign-off's comparison of the RTL with the netlist leaves 939 of 44,073
  compare points to random cycles.
