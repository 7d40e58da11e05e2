Run grade-02: the grade's first layout
======================================

``make grade-final`` at commit 68721bd (synthesis with the fix of a8de6d8),
four threads, then ``make grade-signoff-inputs grade-handoff-views`` and the
whole sign-off run signoff-900-01 on it. The layout met timing; the
timing-model check failed, which decided run grade-03.

Synthesis at 1.111 ns
---------------------

39,143 cells (10,963 registers), 8,345.0 um2, in RVT, LVT and SLVT.
Synthesis's own estimate of the layout missed the clock by 239 ps on the
range check's product (``u_dispatch_queue.read_pointer`` to
``u_range_check.product_high[39]``), a ripple of full adders; release 1.2's
synthesis at 1.25 ns had read 129 ps short by the same estimate and closed
at +63.2 ps after layout.

Stages
------

=========================================  ==========  =========
stage (flow's own timing, SS, func)        setup, ps   hold, ps
=========================================  ==========  =========
global placement, timing-driven            -90.5
clock tree, after setup repair             +9.9        -32.3
global route, after repair                 +16.6
routed, before the ECO stage               +29.8       -36.5
ECO stage (4,457 hold buffers)             +28.1       +26.8 SS, +10.0 FF
=========================================  ==========  =========

Global routing ended with 25 tracks of overflow on 25 edges, which
detailed routing cleared (0 violations).

Layout
------

=================================  ==============================  =================
figure                             grade-02                        release 1.2
=================================  ==============================  =================
cells                              51,493                          51,755
cell area                          8,144.7 um2                     8,176.5 um2
routed utilization                 57.1% (bound 58.5%)             57.3%
LVT / RVT / SLVT cells             5,745 / 41,651 / 4,097          (no SLVT)
SLVT share of cells                7.96% (bound 25%)               0
hold buffers                       4,463, 370.9 um2, 4.55%         5.15%
=================================  ==============================  =================

Sign-off (signoff-900-01)
-------------------------

``signoff run signoff/vmu_900.toml --record``: setup +39.5 ps at SS in
func, capture and bist, hold +9.4 ps at FF in every mode; clock latency
222 ps, skew 31 ps, port skew 17.9 ps, clock slew 30.0 ps; slack 84 of 84,
electrical, DRC, LVS, routing, crossings and rtl passed. The run failed
on what its configuration got wrong, mended for the next run:

- power and ir: the workload was named ``test=workload``, which is not a
  run of the grade's bench (``test=workload,period_ns=1.111``);
  ``make flow-power`` now takes the run's name as a variable. Power and IR
  drop were therefore not measured on this layout; the first figures are
  grade-03's.
- faults: ``ring_guard_removed`` turned no item, because the resets run
  that catches it fails at 1.111 ns already (a listed miss); it is not
  planted in the grade. The other five faults were caught.
- bench (open), gatesim, coverage and mutants: the locked bench's resets
  and tap runs fail at 1.111 ns for clock ratios that the bench assumes
  (tb/pending); gatesim fails the same two runs on both netlists, and
  coverage and mutants cannot run while a run fails.

The flow's ECO stage read setup 11.4 ps below sign-off (+28.1 against
+39.5 ps). That sets the grade's ECO setup target: 10 ps in the flow gives
about 21 ps at sign-off, which leaves room for the few picoseconds that a
chip's flat timing reads worse inside a block.

Own checks
----------

``make grade-own-checks``: bench at 1.111 ns (10 runs pass, the 2 listed
misses fail as listed), reset, scan (24 chains), BIST with and without a
stuck cell, floorplan and targets, mode buffers, and the routed netlist's
equivalence with the patched RTL passed. The timing-model check failed:

::

   slow south store_data setup clk 339.7 (block) 328.3 (model) st_valid 11.4 ps optimistic  FAIL

The slow model asks 11.4 ps less setup of ``st_valid`` than the block
needs, over the check's bound of 10 ps (``st_mask[0]``: 10.0 ps). The
block's worst rising path from ``st_valid`` runs through a full adder's
arc from its carry output to its sum output (``FAx1`` ``CON`` to ``SN``)
in the store queue's count. Timing the block with that arc disabled gives
the model's figures exactly (782.8 ps of slack against the model's 782.7,
and 800.2 ps for ``st_mask[0]``): the model writer leaves out arcs from
one output of a cell to another. Release 1.1 and 1.2 had no port path
through such an arc that set a group's figure (their errors were 0.0 ps).

Decided: the grade bars ``FAx1`` in synthesis and layout (run grade-03),
so that no port path runs through the arc that the model leaves out.
