Run 13: whole sign-off on the corrected limits
==============================================

``make signoff`` in a fresh clone of commit c806271, with ``--record``, on 8
threads. Since run 12 the specification's limits set the throughput goal for
4 lanes (at most 14,520 cycles) and add the die area of the frozen outline
(at most 49,818 um2), so the pending list is gone. Three changes reach the
layout. The shift constraints time the stream inputs' hold from the clock
edge (R20). The repair on extracted routes starts hold rounds at its 4 ps
aim rather than at 2 ps, and aims setup at 45 ps (R22). The bench gained a
small-z_min case, a timed BIST request and a tighter ``status_busy`` check
(R24). The RTL and the outline are unchanged. The layout reached GDS in
173 s.

Verdict
-------

::

  SIGNOFF PASS ixora_pru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  make signoff: signed off; sign-off: SIGNOFF PASS ixora_pru: 28 passed; ...; 7 steps passed,
    0 listed in signoff/pending, 0 failed

The record check was not applicable because this run wrote
``runs/signoff.csv`` (setup, hold, power, cell area and wire length moved).
The same layout had passed a whole sign-off from the working tree before,
with the earlier bench, at 29 checks with the record check against run 12's
figures. The layout and sign-off took 52 minutes in all.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - setup slack, func SS
     - +56.8 ps
     - +56.6 ps
   * - hold slack, worst (FF, both modes)
     - +9.1 ps
     - +9.2 ps
   * - setup slack, shift SS
     - +1,161 ps
     - +1,151 ps
   * - stream inputs' hold, shift FF
     - +510.2 ps on a 500 ps input hold
     - +44.3 ps from the edge
   * - port registers on clk, worst from their mean (SS)
     - 9.2 ps
     - 12.9 ps
   * - clock skew, clock latency (SS)
     - 44.9 ps, 375 ps
     - 50.4 ps, 375 ps
   * - power at the workload
     - 56.4 mW
     - 56.5 mW
   * - IR drop, VDD and VSS
     - 1.56%, 1.42%
     - 1.57%, 1.42%
   * - cell area, signal wire
     - 12,559.5 um2, 695 mm
     - 12,615 um2, 696 mm
   * - routing violations
     - 0
     - 0
   * - mutants caught, all and control
     - 27 of 30, 15 of 20
     - 28 of 30, 16 of 20
   * - SLVT share of placed cells (own check)
     - 6.8%
     - 11.2%
   * - pass cycles, die area
     - 14,429, 49,817 um2
     - 14,429, 49,817 um2

Stream inputs in shift mode
---------------------------

Sign-off's shift-mode timing at FF was read once more with a report of the
paths from the stream inputs (its own script, with one report added):

.. list-table::
   :header-rows: 1

   * - layout and budget
     - worst hold from a stream input
   * - run 12, inputs held 500 ps after the edge
     - +510.2 ps at ``u_stream_in.port_beat[110]``
   * - run 12, inputs from the edge
     - +10.2 ps at ``u_stream_in.port_beat[110]``
   * - run 13, inputs from the edge
     - +44.3 ps at ``u_stream_in.port_beat[84]``

On the run-12 layout the functional-mode hold buffers already met the check
from the edge, so no exception was written. In run 13 the repair also saw
these paths and added two more buffers on some of them. The stream inputs
reach only D pins of scan flops (139 for ``m_axis_tready``, 1 to 3 for each
data bit). Their Liberty hold arcs carry a ``!SE`` condition, but one arc
without a condition stays, so the timer checks them while ``scan_en`` is 1.

Worst paths
-----------

Setup, ``func`` at SS, +56.6 ps: from
``u_robust_weight.u_norm_sqrt.remainder_q[9]`` to ``remainder_q[17]`` of the
same register, one step of the residual norm's square root. The data path
takes 1,124 ps from the clock pin: 81 ps of clock-to-QN and 41 cells, all but
one SLVT, none over 53 ps, with no net over 28 loads. The two flops hang on
different branches of the unit's gated tree, and the capture clock reaches
its flop 45 ps before the launch clock reaches its own (late against early,
derates included), of which 34 ps come back as common-path credit. Fewer
logic levels would move it (two root bits a cycle in place of the present
count, or a retimed remainder), and so would a capture clock placed some
10 ps later.

::

  u_robust_weight.u_norm_sqrt.remainder_q[9]$_SDFFE_PP0P_/CLK   0.3802
  ... 43 stages ...
  u_robust_weight.u_norm_sqrt.remainder_q[17]$_SDFFE_PP0P_/D    1.5042  arrival
                                                                1.5608  required
                                                                0.0566  slack (MET)

Hold, ``func`` at FF, +9.2 ps, and ``shift`` at FF, the same path at +9.2
ps: the scan hop from ``u_robust_weight.buffer_q[3][238]`` QN straight to the
SI pin of ``buffer_q[2][240]``. The launch is 31.5 ps of clock-to-QN with no
cell between. The capture flop sits on another leaf of the robust weight
unit's gated tree (leaf 29 against leaf 25), 30.4 ps later at FF, less
24.4 ps of common-path credit. The same path counts in ``func`` because the
SI hold arc has no condition on ``scan_en``. A hold buffer on the hop, or a
chain order that keeps the hop within one leaf, would move it.

::

  u_robust_weight.buffer_q[3][238]$_SDFFE_PP0P_/CLK   0.1981
  u_robust_weight.buffer_q[3][238]$_SDFFE_PP0P_/QN    0.2296
  u_robust_weight.buffer_q[2][240]$_SDFFE_PP0P_/SI    0.2297  arrival
                                                      0.2205  required
                                                      0.0092  slack (MET)

Port registers: sign-off's clock check places the 304 port registers on
``clk`` at most 12.9 ps from their mean arrival at SS (8.3 ps at TT and FF),
against the plan's 30 ps and sign-off's 62.5 ps. The project's own check
counts 273 of them, whose arrivals spread over 24 ps (446 to 470 ps). The 10 TAP port registers
on ``tck`` lie up to 34.8 ps from theirs, against 500 ps; the worst is
``tdo``'s falling-edge flop.

Own checks
----------

::

  pass    check-scan      16 chains, 64 bits through each
  pass    check-reset     flops unknown after the resets: 0
  pass    check-bist      passing run 0003; fault on macro 9 gives 2001, both after 2891 clk cycles
  pass    check-targets   10 passed, 0 failed (aspect 1.778:1 die, SLVT 11.2%,
                          port registers 446 to 470 ps, worst 13 ps from their mean of 459 ps)
  pass    ir-report       VDD 10.97 mV at (138.4, 160.7) um, 90.1 um from a feed;
                          VSS 9.91 mV at (142.0, 149.0) um, 74.5 um from a feed

The routed block ``runs/ixora_pru_route.png`` is drawn from this run's final
DEF. This run's VDD map was later replaced by the release run's map of the
peak window (run 14).

Not checked or estimated
------------------------

- Antenna rules (the kit has none), SRAM internals (black boxes), current
  density (no limit in the kit).
- Macro power (3.5 and 2.0 mW each, estimates) and paths through the macros
  (typical-only views with a 10% derate).
- Sign-off's equivalence of the RTL with the final netlist is not a full
  proof: 853 of 43,464 compare points, all in the accumulator lanes, rest on
  20,000 random cycles, and it compares with ``scan_en`` at 0 only.
- DRC ran on 102 of the die's 510 windows (sign-off's sample), and 90,367
  markers in 14 rules that stock blocks also break are not judged.
