Release 1.3.1 from a clean clone
================================

Commit ``c132f0e`` was cloned into a new folder, with ``build/`` a link to
an empty folder, and ``make signoff`` was run there at the default four
threads. It rebuilt release 1.1's layout, release 1.2's ECO on it and the
900 MHz grade in its own work folder, and signed each off with
``--release``, followed by the project's own checks, the timing-model
check and the routed netlist's equivalence proof. It took 81 minutes
(71 for release 1.3, which ran no gate-level simulation, coverage or
mutants for the grade) and ended with make's exit status 0:

::

   SIGNOFF PASS vmu: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS vmu_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS vmu_900: 31 passed; not applicable: frozen, antenna, levels

The grade's four checks that failed in release-1.3 now pass: bench 17 of
17 items (all twelve runs at 1.111 ns), gatesim 24 of 24 (every run on the
synthesized and routed netlists from three random starts and all ones),
coverage 3 of 3 (98.7% of lines, 94.1% of branches) and mutants 2 of 2 (29
of 30 and 19 of 20 caught). Its faults check caught 8 of 8, among them
``ring_guard_removed``, ``ready_one_edge_early`` and ``bist_done_early``,
and its record check passed 22 of 22 against the rows that signoff-900-02
wrote, so no figure moved. The ECO's faults check caught 3 of 3.

Layouts
-------

The design did not change, and all three layouts were rebuilt bit for bit:

=============================  ==================  =============================
layout                         DEF md5             equal to
=============================  ==================  =============================
release 1.1 (800 MHz base)     92b78d83            route-09
release 1.2 (800 MHz, ECO)     4258bf0c            eco-05
900 MHz grade                  34f576ae            grade-03
=============================  ==================  =============================

The synthesized netlists are release 1.3's too (md5 0203057f for release
1.1, 889ec336 for the grade), and ``rebuilt`` found the committed views and
tables of each configuration equal to the ones just built (11 of 11 for
the grade).

Own checks
----------

Every own check passed on all three layouts:

====================  ============================  ============================  ============================
check                 release 1.1                   release 1.2 (ECO)             900 MHz grade
====================  ============================  ============================  ============================
four-state bench      11 runs pass                  12 runs pass                  12 runs pass at 1.111 ns
reset, RTL and        pass                          pass                          pass
netlist
scan shift            24 chains, 454 to 455         24 chains, 454 to 459         24 chains, 454 to 455
BIST through the TAP  pass, and with a stuck cell   pass, and with a stuck cell   pass, and with a stuck cell
floorplan, targets    pass                          pass                          pass
mode buffers          pass                          pass                          pass
timing-model check    56 figures within bounds      56 figures within bounds      56 figures within bounds
routed netlist        equivalent                    equivalent                    equivalent
against the RTL
====================  ============================  ============================  ============================

Figures
-------

The layout figures are release 1.3's, as the record checks show:

=====================  =============  ==============  =================
figure                 release 1.1    release 1.2     900 MHz grade
=====================  =============  ==============  =================
period                 1.25 ns        1.25 ns         1.111 ns
setup slack, SS        +63.2 ps       +63.2 ps        +14.6 ps
hold slack, FF         +8.9 ps        +8.9 ps         +10.1 ps
cell area              8,145.0 um2    8,176.5 um2     8,160.2 um2
power                  39.8 mW        40.0 mW         44.5 mW
bench cycles           4,721          4,721           4,731
=====================  =============  ==============  =================

Power rests on the register files' typical-only views and is an estimate.
A clean-clone CI run of the same commit with an empty home passed in 13.1
minutes while this run shared the machine.
