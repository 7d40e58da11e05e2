Run signoff-rf64-03: the derivative under the release bars
==========================================================

``signoff run signoff/vmu_rf64.toml --release`` at commit ac9162d on run
rf64-02's layout (DEF md5 13c999ab), the layout and views of
signoff-rf64-02, with 75 GB free on the disk. It took 38 minutes, 7 of
them in the fault runs, and ended::

    PASS  lock         3 of 3 items passed, 3 s
    PASS  rebuilt      12 of 12 items passed, 10 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 79 s
    PASS  placement    4 of 4 items passed, 82 s
    PASS  structure    7 of 7 items passed, 97 s
    PASS  grid         7 of 7 items passed, 102 s
    PASS  design       14 of 14 items passed, 233 s
    PASS  bench        17 of 17 items passed, 328 s
    PASS  macros       7 of 7 items passed, 329 s
    PASS  parasitics   3 of 3 items passed, 338 s
    PASS  electrical   25 of 25 items passed, 345 s
    PASS  corners      17 of 17 items passed, 368 s
    PASS  slack        84 of 84 items passed, 369 s
    PASS  frozen       2 of 2 items passed, 380 s
    PASS  crossings    14 of 14 items passed, 451 s
    PASS  coverage     3 of 3 items passed, 454 s
    PASS  equiv        6 of 6 items passed, 474 s
    PASS  lvs          7 of 7 items passed, 590 s
    PASS  routing      6 of 6 items passed, 696 s
    PASS  gatesim      24 of 24 items passed, 1072 s
    PASS  drc          3 of 3 items passed, 1083 s
    PASS  rtl          7 of 7 items passed, 1108 s
    PASS  mutants      2 of 2 items passed, 1178 s
    PASS  power        5 of 5 items passed, 1223 s
    PASS  ir           2 of 2 items passed, 1351 s
    PASS  exceptions   3 of 3 items passed, 1497 s
    PASS  clocks       38 of 38 items passed, 1498 s
    PASS  constrained  33 of 33 items passed, 1498 s
    PASS  sdc          40 of 40 items passed, 1503 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       22 of 22 items passed, 436 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS vmu_rf64: 32 passed; not applicable: antenna, levels

The record check compared 23 figures with the rows that signoff-rf64-02
wrote to runs/signoff.csv and found none moved beyond its bound, and all 22
faults were caught. The own checks of signoff-rf64-02 ran on this layout and
were not run again. This run signs off the derivative alone. The release
run, ``make signoff`` of all eight layouts from a clean clone, was not made
at this commit.
