Functional ECO, final layout of release 1.2
===========================================

This is the layout that release 1.2 hands off, built by ``make eco-final``
at commit 93b7baf on release 1.1's layout, which the same command rebuilt
first (DEF equal to route-09). The patch script reads the changed registers'
inputs through the layout's port buffers (run eco-04). Its sign-off run
signoff-eco-03 (``make signoff-eco SIGNOFF_FLAGS=--record``) ended
``SIGNOFF PASS vmu_eco`` with 31 checks passed.

Patch
-----

==================================================  =====
Item                                                Count
==================================================  =====
Registers with a new next state (all listed)        45
New registers (scan flops)                          11
Cone cells copied from the patched netlist          199
Isolation buffers on layout nets read by the cones  184
Timer-zero terms (``AND2x2``)                       8
Gates swept                                         72
Nets routed again, functional round                 678
Cells resized by the timing round                   2
Cells added, moved or removed by the timing round   0
Nets routed again, timing round                     6
==================================================  =====

``runs/eco-changes.txt`` (``make eco-changes``) lists every cell that the
two rounds added, removed, resized or moved, with its nets, and the 684 nets
whose wires the two rounds took off and routed again. It does not name the
other 225 nets that sign-off counts as rerouted, whose wires the router
changed in part around the new ones. Sign-off's frozen check counted 402 cells added, 72 removed, 2 resized, 0
moved and 909 nets rerouted, under the goals of 450 and 1,500 that were set
from the patch's size before the run. The 909 include the neighbours whose
wires the incremental global route took off in part and the detailed router
put back. The cone cells are the new timer logic (restart value, decrement
and select for each bank), the busy-time write and read-back bits in the
ring node, and the parts of the issue pick that the patched netlist computes
in other gates than the released one. Every other register's next state is
the released one, which the patch script checks under random patterns and
sign-off's ``equiv`` proves.

Timing
------

The timing round's own table (``flow/eco.tcl``), in ps:

=======  ======  ===============  =============
Mode     Corner  Setup WNS        Worst hold
                 before / after   before / after
=======  ======  ===============  =============
func     slow    40.4 / 57.8      32.1 / 32.1
func     fast    353.6 / 353.6    9.9 / 9.9
shift    slow    1803.9 / 1803.9  27.5 / 27.5
shift    fast    1888.1 / 1888.1  9.9 / 9.9
capture  slow    40.4 / 57.5      27.5 / 27.5
capture  fast    353.6 / 353.6    9.9 / 9.9
bist     slow    40.4 / 57.5      32.1 / 32.1
bist     fast    353.6 / 353.6    9.9 / 9.9
=======  ======  ===============  =============

Sign-off against release 1.1, in ps:

==========================================  ===================  ====================
Figure                                      Release 1.1          Release 1.2
                                            (signoff-07)         (signoff-eco-03)
==========================================  ===================  ====================
Setup at SS, func, capture and bist         +63.2                +63.2
Setup at SS, shift                          +1811.1              +1811.1
Hold at FF, every mode                      +8.9                 +8.9
Hold at SS, func and bist                   +32.7                +33.1
Clock latency, skew, slew                   232, 30, 26.9        232, 30, 28.4
==========================================  ===================  ====================

``make eco-hold`` times the 67 data and scan inputs that the patch made or
changed at FF: the worst is +20.4 ps in the functional mode
(``fetch_busy_time[4]`` scan input) and +27.4 ps in shift, above the
released 10 ps margin, so the timing round had no hold to repair.

The issue pick loop, from ``make flow-paths`` on release 1.1 and ``make
eco-paths`` on release 1.2 (open timer, func at SS, routed parasitics), fell
from +229.2 ps (``credit[29]`` to ``credit[11]``) to +131.8 ps
(``timer[24]`` to ``credit[11]``). The loop now starts at a timer's bit 0,
passes the new timer-zero term (an ``AND2x2``, 57 ps) and drives the
isolation buffers' inputs on the pick's nets. The ten worst paths stay in
the range check and the address generator (+58.1 ps, +58.3 on release 1.1),
and the head-latency path holds +76.1 ps (+76.4, estimate).

Scan chains
-----------

Each new flop went into the chain of the register that gives it its clock,
next to that register, at no added wire, and the spread stays within 8:

=====================================  =====  ========================
Chains                                 Flops  ``scan_out``
=====================================  =====  ========================
0 to 5, 7 to 10, 12 to 14, 16 to 22    454    true
23                                     455    inverted
6 (two ring flops)                     456    true
15 (four timer bits)                   458    true
11 (one core copy, four timer bits)    459    inverted
=====================================  =====  ========================

What went wrong and how it was fixed is in runs eco-02 to eco-04 and
signoff-eco-01.
