Run fix800-01: the 800 MHz part of release 1.8, and its sign-off signoff-fix800-01
==================================================================================

The 800 MHz part takes the core-domain fixes (``eco/reset_and_scan_exit.patch``)
as a new layout, after the metal-only trials metal2-01 and metal2-02 missed
the north edge's output budget. The sources are the metal revision's with
the fixes; ``fix800/config.mk`` takes the released settings unchanged, so
the outline, pins, keep-out, bump rule and spare grid are the revision's.
``make fix800-final`` at four threads, with the files of commit ``f9bc02c``,
took about 10 minutes: base DEF md5 ``dd91a1c9``, final DEF with spares
``427863da``.

Layout
------

Synthesis gave 39,633 cells (the revision's synthesis 39,560: the scan exit
hold, its synchronizer, the ring's ``status_fresh`` and the port gates).
Global routing ended with 38 edges over, the tightest at (88.9, 82.1) um
beside the keep-out at 109% of what detailed routing can fill, and detailed
routing left no violation. The ECO on the routed layout:

.. code-block:: text

   ECO: setup fails in func_slow, capture_slow, bist_slow
   ECO: hold fails in func_slow, func_fast, shift_slow, shift_fast, capture_slow, capture_fast, bist_slow, bist_fast
   ECO: 35 resized, 4186 inserted, 0 removed, 1 moved

.. list-table:: The ECO's timing (flow, build/flow800 reports)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup, func at SS
     - +20.0 ps
     - +55.7 ps
   * - Hold, func at SS
     - -37.0 ps
     - +33.5 ps
   * - Hold, func at FF
     - -33.8 ps
     - +9.6 ps

The chains take 454 and 455 flops with 5 lockup latches; the scan exit
hold and its synchronizer are on none. The floorplan check reads 57.5%
routed with the spares, and the 1,275 spares lie in 100 groups with every
cell within 17.35 um of one.

Sign-off
--------

``make signoff-fix800 SIGNOFF_FLAGS="--record -j 6"`` at commit ``2b73bce``
(run signoff-fix800-01) ended ``SIGNOFF PASS vmu_800: 31 passed`` and wrote
the part's rows of ``runs/signoff.csv``. Frozen holds the outline, ports,
pins and pin order to metal-07 (4 of 4), and the faults passed 5 of 5: the
revision's three and the two halves of the status fix, each caught by the
reset run. An earlier start at commit ``1120f39`` stopped at the design
check: the bench had 13 runs where 12 are allowed, and sign-off's simulator
rejected an unbounded queue index in the new run, so the status cases moved
into the reset run (commit ``2b73bce``).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Metal revision (signoff-metal-02)
     - 800 MHz part of release 1.8
   * - Setup slack at SS
     - +37.2 ps (capture)
     - +59.2 ps (func, BIST)
   * - Hold slack at FF
     - +8.9 ps
     - +9.2 ps
   * - Power at the workload
     - 39.949 mW (lp-baseline)
     - 39.952 mW
   * - Static IR drop
     - 1.86%
     - 1.81% VDD, 1.49% VSS
   * - Clock skew in sign-off
     - 30 ps
     - 27.7 ps
   * - Mutants, coverage
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20; 98.75% lines, 94.12% branches

The own checks all passed: the bench in the four-state simulator on the
RTL and the routed netlist, reset, BIST with and without a stuck cell,
targets, mode buffers, spare report, the timing models and the routed
netlist's equivalence. The scan shift check with its exit read:

.. code-block:: text

   scan: exit load left u_test_hold.hold$_SDFF_PP1_ (chain 14, flop 442) at 0
   scan: exit, readies high 26 clk cycles after rst_n rose
   scan: exit, 799 clk edges after BYPASS checked
   scan: PASS, 24 chains, ports closed from scan mode until the core reset

Mutant 107 survives (the BIST engine's write strobe stuck at 1 in the March
state) beside 29, which has survived since release 1.1; no better test was
written for it in this run.
