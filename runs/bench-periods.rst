Bench timed from its clock periods
==================================

Release 1.3's grade failed sign-off under the release bars on two bench
runs at 1.111 ns (release-1.3). Both counted ``clk`` edges for the 800 MHz
clock ratios. ``test=resets`` held ``disp_ready`` to 22 to 29 edges after
``rst_n``, taking two ``ring_clk`` cycles as 16 edges, and released the
reset at eight phases, one ring cycle at 1.25 ns. ``test=tap`` captured the
BIST register 37 ``tck`` cycles after Update-DR and required the run not to
have ended there, which holds only while a ``tck`` cycle is 16 ``clk``
cycles. At 1.111 ns a ring cycle is 9.0009 ``clk`` periods and a ``tck``
cycle 18, so the design's correct 32 edges and its not-yet-done capture at
666 cycles both failed.

Fix
---

The specification now states the fetch and the BIST run against the
clocks (section Configuration fetch): ``disp_ready`` is high after 6 +
floor(2E) to 5 + ceil(3E) edges, with E the ``ring_clk`` period over the
``clk`` period, and done is readable two ``tck`` cycles after the run's
end, 647 ``clk`` cycles after Update-DR. The bench (commit ``f675d6d``)
takes the ``ring_clk`` and ``tck`` periods from one pair of constants used
by its clock generator, derives the window and ceil(E) release phases from
them and prints the window. It places the first BIST capture three whole
``tck`` cycles before the last ``tck`` cycle that ends inside the run, and
the second at the test procedure's 60 ``tck`` cycles, or later if the
run's end, the synchronizer and the margin need it. No other check of the
bench changed.

Before and after
----------------

Each run was made with ``signoff run CONFIG --only lock,design,bench`` on
the commit before (``9210a68``) and after the change. At 1.25 ns the
800 MHz configuration and the ECO print the same lines as before, with the
window line added:

::

   before, vmu_eco test=resets
     phase 0..7: disp_ready high after clk edge 27 26 25 24 23 22 29 28
   after
     window 22 to 29 clk edges at 1.250 ns, ring_clk 10 ns, 8 phases
     phase 0..7: disp_ready high after clk edge 27 26 25 24 23 22 29 28
   before and after, vmu_eco test=tap
     BIST register 0000 captured 592 cycles after Update-DR
     BIST register 0001 captured 960 cycles after Update-DR

At 1.111 ns (``vmu_900``):

::

   before, test=resets
     phase 0..7: disp_ready high after clk edge 29 29 28 27 26 25 24 32
     BENCH FAIL cycle 757: disp_ready rose 32 clk edges after rst_n, expected 22 to 29
   after
     window 24 to 33 clk edges at 1.111 ns, ring_clk 10 ns, 10 phases
     phase 0..9: disp_ready high after clk edge 29 29 28 27 26 25 24 32 31 30
     BENCH PASS
   before, test=tap
     BIST register 0000 captured 666 cycles after Update-DR
     BENCH FAIL cycle 5321: BIST reports done 0 at capture 666 cycles after Update-DR, the run takes 647
   after
     BIST register 0000 captured 576 cycles after Update-DR
     BIST register 0001 captured 1080 cycles after Update-DR
     BENCH PASS

The 1.111 ns runs show 24 to 32 edges. Edge 33 needs the request to meet a
``ring_clk`` edge within about 3 ps, which no release phase of the bench
hits.

Function checks
---------------

``signoff run CONFIG --only lock,design,bench,gatesim,coverage,mutants,faults``
on each configuration at commit ``c132f0e``, side by side at four threads
each:

=============================  ================  ================  ================
check                          ``vmu``           ``vmu_eco``       ``vmu_900``
=============================  ================  ================  ================
bench                          16 of 16          17 of 17          17 of 17
gatesim (both netlists)        22 of 22          24 of 24          24 of 24
coverage, lines and branches   98.7%, 94.1%      98.7%, 94.1%      98.7%, 94.1%
mutants, all and control       29/30, 19/20      29/30, 19/20      29/30, 19/20
faults                         5 of 5            3 of 3            8 of 8
=============================  ================  ================  ================

The grade's survivors are the ECO's, 29 (a write-buffer group bit that
needs six arrivals at one destination in a cycle) and 107 (the BIST write
held on during March reads), which no test can reach under the
specification (see the mutants record). The workload's figures did not
move (``bench_cycles`` 4721 at 1.25 ns and 4731 at 1.111 ns, as recorded),
so ``runs/signoff.csv`` needed no new record.

The new faults are caught at both periods:

::

   vmu_eco  ready_one_edge_early  BENCH FAIL cycle 569: disp_ready rose 21 clk edges after rst_n, expected 22 to 29
   vmu_eco  bist_done_early       BENCH FAIL cycle 5069: BIST reports done 1 at capture 592 cycles after Update-DR, the run takes 647
   vmu_900  ready_one_edge_early  BENCH FAIL cycle 666: disp_ready rose 23 clk edges after rst_n, expected 24 to 33
   vmu_900  bist_done_early       BENCH FAIL cycle 5231: BIST reports done 1 at capture 576 cycles after Update-DR, the run takes 647
   vmu_900  ring_guard_removed    BENCH FAIL cycle 11498: ring cycle 1277 (reset ended at byte 0 of a passing frame): ring_out 1/02, expected 0/00

The grade's four-state bench check runs all twelve runs and passes (4 s),
and ``make grade-checks-bad`` shows it fail on the first fault at
1.111 ns (``bench: FAIL, 1 of 1 runs failed (test=resets,period_ns=1.111)``).
