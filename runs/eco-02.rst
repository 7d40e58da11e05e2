Functional ECO, first run
=========================

This was the first run of the functional ECO that widens the bank-busy time
to five bits (``make eco-layout``, commit b5d5ffc, in a separate build folder
at four threads). The patch script copied the next-state cones of the 45
registers in ``eco/registers.txt`` from the synthesized patched RTL. It
matched each net of a cone to a net of release 1.1's routed netlist by its
value under random patterns, and it added the new bit to each bank's
timer-zero term with one AND gate on the readers of timer bit 0.

=========================================  =====
Patch                                      Count
=========================================  =====
Registers with a new next state            45
New registers                              11
Cone cells copied                          203
Timer-zero terms                           8
Gates swept                                63
Nets routed again in the functional round  468
=========================================  =====

The functional round placed and routed the patch in 6 s with no router
violations. The released ECO stage then found setup 132.5 ps short at SS in
the functional, capture and BIST modes, with a TNS of -8.1 ns:

::

   ECO before func_slow          -132.5    -8148.0       32.8      1      0
   ECO after  func_slow            59.6        0.0       32.1      1      0
   ECO: 430 resized, 1063 inserted, 0 removed, 3 moved

Of the 1,063 new cells, 823 were hold buffers and 239 rebuffers, and 2,958
nets were routed again, which is far more than the change itself.

The worst path ran through ``rebuffer2130``, an ``INVx1`` in the issue pick
loop that drove 2 loads in release 1.1 and 6 after the patch (slew 272 ps,
delay 130 ps). The copied timer cones take parts of the issue pick, because
the patched netlist has no net equal to a bank's issue signal, and the
script had connected them directly to the pick's own nets. The copied cones
also loaded register outputs directly, such as ``next_sequence[3]``, whose
output went from 1 load and 97.5 ps to 4 loads and 174.3 ps.

The fix, in the next run, was to give the copied cones a buffered copy of
every layout net that they read (run eco-03).
