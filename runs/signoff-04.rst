Whole sign-off after the RTL changes at freeze
==============================================

The ring node's post-reset guard and the range table's read by comparison
changed the RTL after freeze (commits ``59573fc`` and ``e60200d``). The layout
was rebuilt from that RTL with the flow of signoff-03 unchanged (route-06,
commit ``1f541d1``, outline fixed at 197.64 x 98.82 um) and passed the whole
sign-off with the new locked limits in 44 minutes, at four threads:

::

   PASS  equiv        6 of 6 items passed, 695 s
   PASS  slack        84 of 84 items passed, 1079 s
   PASS  gatesim      22 of 22 items passed, 1434 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS vmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals now include the fixed outline (19,530.8 um2 against 19,540), the
unaligned load rate and the store rate. Equivalence proved the synthesized
netlist with the RTL's x free. The own checks passed on the same layout.

=======  ==============  ==============  ==============  ==============
mode     setup SS (ps)   hold SS (ps)    setup FF (ps)   hold FF (ps)
=======  ==============  ==============  ==============  ==============
func     +60.6           +10.1           +350.1          +3.5
capture  +60.6           +7.6            +349.8          +2.7
shift    +1841.7         +7.6            +1912.6         +2.7
bist     +60.6           +10.1           +350.1          +3.5
=======  ==============  ==============  ==============  ==============

=========================  =========================================
figure                     value
=========================  =========================================
clock skew, latency        33 ps, 332 ps
clock slew at registers    27.9 ps
port skew                  12 ps
power (workload window)    40.5 mW, 29.1 mW of it in the macros
IR drop                    1.83% VDD (12.8 mV)
DRC markers judged         0 (20,658 stock, not judged)
cells, cell area           53,140 placed, 8,271.6 um2
hold buffers               6,262, 6.15% of cell area
utilization                56.2% (sign-off's figure)
=========================  =========================================

The mutants were drawn again from the changed RTL. One new survivor (30, a
bank one cycle slower at odd busy times) got a better test, see the mutants
record.
