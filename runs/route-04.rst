Test-mode hold and the scan chains
==================================

To check the diagnosis of signoff-02, the scan rules kept
``u_test_hold.hold`` off the chains and the flow was run again from the
same netlist. The chains held 10,895 flops (453 to 454 a chain), the router
finished clean, and the gate simulations of both netlists passed:

::

   PASS  electrical   25 of 25 items passed, 354 s
   PASS  slack        84 of 84 items passed, 360 s
   PASS  gatesim      22 of 22 items passed, 639 s
   PASS  routing      6 of 6 items passed, 660 s
   PASS  drc          3 of 3 items passed, 668 s

In the meantime the RTL gated the readies with the scan mode directly
(commit 06a6288), which keeps them low during a shift whatever the hold
holds. The scan rules were put back to the TAP's flops and the reset
synchronizers alone, so that every other flop stays on a chain as the
design's test plan states, and the layout was rebuilt from the new netlist
(route-05).

=====================  ==========  ==========
figure                 route-03    route-04
=====================  ==========  ==========
gate simulation        21 of 22    22 of 22
setup slack (SS)       +57.3 ps    +71.0 ps
hold slack (FF)        +1.6 ps     +3.9 ps
scan flops             10,896      10,895
=====================  ==========  ==========
