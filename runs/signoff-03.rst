Whole sign-off of the final layout
==================================

The layout of route-05, rebuilt from the netlist whose readies take the
scan mode, passed the whole sign-off in 26 minutes. The run was made with
``--record`` and wrote its 20 main figures to ``runs/signoff.csv``:

::

   PASS  slack        84 of 84 items passed, 309 s
   PASS  drc          3 of 3 items passed, 812 s
   PASS  gatesim      22 of 22 items passed, 850 s
   PASS  ir           2 of 2 items passed, 1126 s
   PASS  clocks       38 of 38 items passed, 1570 s
   SIGNOFF PASS vmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No timing miss was left, so no ECO stage was run on the routed database.
Paths through the register files rest on their typical-only views and are
estimates, and so are power and drop, which take the macros at the
specification's 1.5 and 2.5 mW.

=======  ==============  ==============  ==============  ==============
mode     setup SS (ps)   hold SS (ps)    setup FF (ps)   hold FF (ps)
=======  ==============  ==============  ==============  ==============
func     +60.8           +23.5           +353.6          +6.1
capture  +59.6           +8.3            +354.1          +4.7
shift    +1839.6         +8.3            +1904.5         +4.7
bist     +60.8           +23.5           +353.6          +6.1
=======  ==============  ==============  ==============  ==============

=========================  =========================================
figure                     value
=========================  =========================================
clock skew, latency        33 ps, 336 ps
clock slew at registers    35.2 ps
port skew                  10 ps
power (workload window)    40.3 mW, 29.1 mW of it in the macros
IR drop                    1.83% VDD (12.8 mV), 1.49% VSS (10.4 mV)
DRC markers judged         0 (20,463 stock, not judged)
router violations          0
cells, cell area           52,639 placed, 8,220 um2
utilization                55.9%
=========================  =========================================
