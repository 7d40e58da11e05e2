Release 1.3 from a clean clone
==============================

Commit ``1abb158`` was cloned into a new folder, with ``build/`` a link to
an empty folder, and ``make signoff`` was run there at the default four
threads. It rebuilt release 1.1's layout and signed it off, built release
1.2's ECO on it and signed that off, then synthesized and laid out the
900 MHz grade in its own work folder and signed it off, each with
``--release`` and followed by the project's own checks, the timing-model
check and the routed netlist's equivalence proof. It took 71 minutes and
ended with make's exit status 2, because the grade's sign-off failed under
the release bars:

::

   SIGNOFF PASS vmu: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS vmu_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF FAIL vmu_900 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels

The grade's four failed checks are exactly the items that ``tb/pending``
lists: the locked bench's ``test=resets`` and ``test=tap`` runs at
1.111 ns, the same two runs in gate-level simulation on the synthesized and
routed netlists, and coverage and mutants, which cannot run while a run
fails. The release bars allow no open item, so the listed items fail there
(outside the release bars the same layout ends ``SIGNOFF OPEN``, run
signoff-900-02). Every other check of the grade passed, among them slack,
clocks, electrical, sdc, constrained, exceptions, crossings, equiv, rtl,
drc, lvs, power, ir, rebuilt (11 of 11), goals (6 of 6, with the area
budget), faults (5 of 5) and record (22 of 22).

Layouts
-------

All three layouts were rebuilt bit for bit:

=============================  ==================  =============================
layout                         DEF md5             equal to
=============================  ==================  =============================
release 1.1 (800 MHz base)     92b78d83            route-09
release 1.2 (800 MHz, ECO)     4258bf0c            eco-05
900 MHz grade                  34f576ae            grade-03
=============================  ==================  =============================

so ``rebuilt`` found the committed views and tables of each equal to the
ones just built. The grade's flow ran in its own work folder
(``build/flow900``, review S5): after the run, release 1.1's chain file
``build/flow/vmu_scan_chains.csv`` still had the time at which release
1.1's placement wrote it (23:04, the grade's flow began at 23:49) and the
content of the working build's, and the grade's chain file stood apart in
``build/flow900``.

Own checks
----------

Every own check passed on all three layouts:

====================  ============================  ============================  ===================================
check                 release 1.1                   release 1.2 (ECO)             900 MHz grade
====================  ============================  ============================  ===================================
four-state bench      11 runs pass                  12 runs pass                  10 runs pass; the 2 listed fail
                                                                                  once each, as expected
reset, RTL and        pass                          pass                          pass
netlist
scan shift            24 chains, 454 to 455         24 chains, 454 to 459         24 chains, 454 to 455
BIST through the TAP  pass, and with a stuck cell   pass, and with a stuck cell   pass, and with a stuck cell
floorplan, targets    pass                          pass                          pass
mode buffers          pass                          pass                          pass
reset-to-ready                                                                    24 to 32 edges, within 24 to 33
window
timing-model check    56 figures within bounds      56 figures within bounds      56 figures within bounds
routed netlist        equivalent                    equivalent                    equivalent
against the RTL
====================  ============================  ============================  ===================================

Figures
-------

=====================  =============  ==============  =================
figure                 release 1.1    release 1.2     900 MHz grade
=====================  =============  ==============  =================
period                 1.25 ns        1.25 ns         1.111 ns
setup slack, SS        +63.2 ps       +63.2 ps        +14.6 ps
hold slack, FF         +8.9 ps        +8.9 ps         +10.1 ps
cells placed           51,425         51,755          52,392
cell area              8,145.0 um2    8,176.5 um2     8,160.2 um2
synthesized cells      39,707         39,572          41,001
clock latency, skew    232, 30 ps     232, 30 ps      226, 26 ps
power                  39.8 mW        40.0 mW         44.5 mW
IR drop, worst rail    1.86%          1.86%           2.08%
wire length            394,739 um     400,692 um      383,210 um
=====================  =============  ==============  =================

Power and IR drop rest on the register files' typical-only views and are
estimates. The run was the only heavy job on the machine.

An earlier clean-clone run of commit ``85f51c3``, before the grade's
expected-failure and reset-window checks, gave the same three verdicts and
the same three DEFs in 75 minutes; this run, which also runs those checks,
replaces it as the release run.
