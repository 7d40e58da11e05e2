Run signoff-3to2-02: sign-off of the 3:2 derivative
===================================================

``signoff run signoff/vmu_3to2.toml --record`` on run d3to2-02's layout
(DEF md5 f5315144) at commit 626c97c (19 minutes). It ended::

    SIGNOFF PASS vmu_3to2: 31 passed; not applicable: antenna, levels, record
    PASS  frozen       2 of 2 items passed
    PASS  slack        84 of 84 items passed
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       3 of 3 items passed

and wrote the configuration's 21 rows of runs/signoff.csv, which the record
check compares under ``--release``. The frozen comparison held the ports and
their order along each edge against the metal revision's routed DEF
(metal-07). The goals held the die at 19,473.5 um2 (at most 19,540) and the
aspect ratio at 1.5 (1.49 to 1.51). equiv compared the routed netlist with
the revision's synthesized netlist, and rtl with the revision's RTL (23 of
35,850 points, in the crossbar's payload registers, rest on random cycles).
Mutants kept the two survivors of every release since 1.1 (29 and 107), and
the three faults of the metal revision each failed their bench run.

The first sign-off of the derivative, signoff-3to2-01 on the layout of
commit 6991b10, passed 30 checks and failed one: the frozen pin order, with
105 pins in another order than in metal-07. Run d3to2-02 gives the cause and
the fix.

The own checks (``make derivative-own-checks``) on this layout passed the
bench in the four-state simulator on the revision's RTL and on the routed
netlist (12 runs each), reset on both, scan shift through the 24 chains,
BIST through the TAP with and without a stuck cell, the floorplan and
target checks with the derivative's settings (57.4% routed), the mode
buffers, the spare report (1,275 spares, every cell within 17.07 um of a
group) and the timing-model check of the derivative's views (56 figures,
every port within 10 ps optimistic and 20 ps pessimistic). The equivalence
proof of the routed netlist against the revision's RTL did not run: the
equivalence job's lockup latch rule stopped on a repair buffer between a
lockup latch and its scan input, which went unnoticed until release-1.5.
With the rule fixed (commit 2a7c44f) the proof passed on the same layout
(release-1.5).

Against the metal revision
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Metal revision (signoff-metal-02)
     - 3:2 derivative (signoff-3to2-02)
   * - Die
     - 197.64 x 98.82 um, 19,530.8 um2
     - 170.91 x 113.94 um, 19,473.5 um2
   * - Setup slack, SS
     - +37.2 ps (capture), +63.1 ps (func, bist)
     - +59.8 ps (capture), +59.6 ps (func, bist)
   * - Hold slack, FF
     - +8.9 ps
     - +9.6 ps
   * - Shift setup, SS
     - +1,811.1 ps
     - +1,844.4 ps
   * - Power at the workload (estimate)
     - 39.95 mW, clock 2.55 mW
     - 39.62 mW, clock 2.37 mW
   * - Static IR drop, worst rail (estimate)
     - 1.86%
     - 1.96% (VDD; VSS 1.76%)
   * - Clock tree, clk, at SS on the routed layout (clock report)
     - 252.4 ps mean latency, 30.5 ps skew, 39.4 ps slew (route-09's
       tree, which eco-05 and the revision keep)
     - 245.8 ps mean latency, 35.2 ps skew, 46.6 ps slew (d3to2-02)
   * - Hold buffers, share of cell area
     - 5.07% (5,313 cells)
     - 4.62% (4,703 cells)
   * - Signal wire length
     - 403,874 um
     - 383,138 um
   * - Cell area, cells
     - 8,296.0 um2, 53,030
     - 8,185.1 um2, 51,778
   * - Routed utilization (floorplan check)
     - 57.9%
     - 57.4%

The revision's capture figure is the path of its changed ``CREDITS`` bits
through a spare inverter; the derivative synthesized and placed the same
logic afresh, so capture reads like func. Wire length fell by 5%, as the
squarer die shortens the east-west paths. In the project's path report
(``make derivative-paths``, the static timer on the routed netlist and its
parasitics, func at SS) the head-latency path reads +55.7 ps, against
+92.8 ps on release 1.1's layout, next to the worst endpoint at +55.3 ps.

Not judged here: antenna (the kit has no rules), levels (no hardened
block). Power, IR drop and paths through the register files rest on their
typical-only views and are estimates.
