Release 1.2 from a clean clone
==============================

Commit ``4242b92`` was cloned into a new folder, with ``build/`` a link to an
empty folder, and ``make signoff`` was run there at the default four threads.
It rebuilt release 1.1's layout and ran its sign-off under the release bars
with the project's own checks, the timing-model check and the routed
netlist's equivalence proof. It then synthesized the patched RTL, made the
ECO's functional and timing rounds on that layout, wrote the ECO's views and
frozen table, and ran ``signoff run signoff/vmu_eco.toml --release`` with the
same checks on the ECO's layout. It took 48 minutes and ended with exit
status 0:

::

   SIGNOFF PASS vmu: 31 passed; not applicable: frozen, antenna, levels
   bench: PASS, 11 runs in 3 s
   scan chains: 24 chains of 454 to 455 flops, 4 lockup latches, 1 chains inverting
   scan: PASS, 24 chains
   Abstract check: PASS 56 group figures, every port within 10 ps optimistic and 20 ps pessimistic
   equiv: equivalent (exit 0)
   PASS  rebuilt      12 of 12 items passed, 4 s
   PASS  frozen       7 of 7 items passed
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 110 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS vmu_eco: 32 passed; not applicable: antenna, levels
   bench: PASS, 12 runs in 4 s
   scan chains: 24 chains of 454 to 459 flops, 4 lockup latches, 2 chains inverting
   scan: PASS, 24 chains
   bist: PASS, register 0000000010000011 after 1 polls
   Floorplan check: pass
   targets: PASS
   modes: PASS
   Abstract check: PASS 56 group figures, every port within 10 ps optimistic and 20 ps pessimistic
   equiv: equivalent (exit 0)

Both reports mark the run as a release run, with nothing open and no check
left out. Release 1.1's routed DEF equals route-09 bit for bit, and the ECO's
equals that of eco-05, so ``rebuilt`` found the committed views, tables and
frozen table of both layouts equal to the ones just built. The main figures:

===================  =============  ================  ================
figure               release 1.1    ECO, signoff.csv  ECO, release-1.2
                     (release-1.2)  (signoff-eco-03)
===================  =============  ================  ================
setup slack          +63.2 ps       +63.2 ps          +63.2 ps
hold slack           +8.9 ps        +8.9 ps           +8.9 ps
cell area            8,145.0 um2    8,176.5 um2       8,176.5 um2
cells                51,425         51,755            51,755
power                39.8 mW        40.0 mW           40.0 mW
wire length          394,739 um     400,692 um        400,692 um
synthesized cells    39,707         39,572            39,572
cells added          (start)        402               402
cells removed        (start)        72                72
nets rerouted        (start)        909               909
===================  =============  ================  ================

The power and the IR drop (1.86% on the worst rail in both layouts) rest on
the register files' typical-only views and are estimates. The make signoff
run was the only heavy job on the machine for most of its 48 minutes; a CI
run of an earlier commit overlapped its first 9 minutes.
