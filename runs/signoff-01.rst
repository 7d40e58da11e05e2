First whole sign-off
====================

The whole sign-off ran on the layout of route-02 in 37 minutes. Timing,
clocks, constraints, electrical rules, routing, LVS, power and drop passed.
Three checks failed:

::

   FAIL  gatesim      21 of 22 items passed, 1044 s
           fail final/test=tap: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 10373:
           disp_ accepts a transfer in a test mode, after: tap: scan mode entered and left
   FAIL  drc          3 of 4 items passed, 1092 s
           fail rule/M7.W.5: 514 of 'Min. vertical width of M7 : 44nm' at (150.12, 56.10) in vmu,
           (150.12, 56.06) in vmu, (150.12, 53.36) in vmu and 511 more; stock blocks have none
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vmu: run once with --record, and commit it

The M7 markers are the power grid's via stacks between M6 and M8. The wide
power via rule between M6 and M7 cuts a V6 of 288 by 32 nm with no
enclosure, so each M7 pad is 32 nm tall against the deck's 44 nm. The grid
script now leaves that rule out, and the plain rule gives pads of 32 by
54 nm (run route-03).

The gate simulation fails on the routed netlist only. In the TAP run the
bench raises ``scan_en`` for 180 cycles in scan mode with random
``scan_in``. In the routed netlist the chains are stitched, so the shift
loads random values into every scan flop, the ready registers among them,
and in scan mode the ready gates take ``rst_n``, which the bench holds
high. ``disp_ready`` and ``st_ready`` then rise while the bench still
offers traffic. The synthesized netlist has no chains and passes. This is
not a layout fault: either the ready gates must also take the scan mode,
or the bench must hold ``rst_n`` low or stop its traffic while it shifts.

The record check wants a row in ``runs/signoff.csv``, which a run with
``--record`` writes once the other checks pass.

=========================  =====================================
figure                     value
=========================  =====================================
setup slack, worst mode    +46.5 ps (func and bist, SS)
hold slack, worst mode     +4.5 ps (every mode, FF)
clock skew, latency        32 ps, 332 ps
clock slew at registers    31.6 ps
port skew                  15.9 ps
power (workload window)    40.2 mW, 29.1 mW of it in the macros
IR drop                    1.60% VDD (11.2 mV), 1.29% VSS (9.0 mV)
router violations          0
DRC markers judged         514 (M7.W.5), 21,292 stock not judged
utilization                55.8%
=========================  =====================================
