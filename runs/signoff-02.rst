Whole sign-off after the grid fix
=================================

The second whole run, on the layout of route-03 and with ``--record``,
took 38 minutes. Every check passed but the gate simulation of the routed
netlist, which failed as in signoff-01:

::

   FAIL  gatesim      21 of 22 items passed, 1048 s
           fail final/test=tap: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 10357:
           disp_ accepts a transfer in a test mode, after: tap: scan mode entered and left
   PASS  drc          3 of 3 items passed, 1089 s
   PASS  ir           2 of 2 items passed, 1444 s
   SIGNOFF FAIL vmu (not signed off): 27 passed; failed: gatesim

Tracing ``disp_ready`` back through the routed netlist shows an AND of the
dispatch queue's room, the core synchronizer's output and the inverted
output of ``u_test_hold.hold``. That flop keeps the functional logic in
reset while a test mode is on, but it was a scan flop on a chain, so the
bench's 180 shift cycles loaded it with ``scan_in`` data and cleared it.
With ``rst_n`` high, the ready gates then followed the shifted room and
enable registers. The scan rules now keep the hold off the chains, as the
TAP's flops are, since its value must survive a load (run route-04).

=========================  ===========================================
figure                     value
=========================  ===========================================
setup slack, worst mode    +57.3 ps (capture, SS)
hold slack, worst mode     +1.6 ps (capture and shift, FF)
clock skew, latency        22 ps, 305 ps
clock slew at registers    35.1 ps
port skew                  12.4 ps
power (workload window)    40.3 mW, 29.1 mW of it in the macros
IR drop                    1.90% VDD (13.3 mV), 1.49% VSS (10.4 mV)
DRC markers judged         0 (21,864 stock, not judged)
router violations          0
utilization                55.9%
=========================  ===========================================
