Release 1.0 from a clean clone
==============================

Commit ``cdf7729`` was cloned into a new folder beside the others, with
``build/`` a link to an empty folder, and ``make signoff`` was run there at
the default four threads. It ran synthesis, the layout with its ECO stage, the
hand-off views and the drop-analysis inputs, then ``signoff run
signoff/vmu.toml --release``, the project's own checks on the routed layout
and the timing-model check. It took 25 minutes (1,504 s) and ended with exit
status 0:

::

   signoff run signoff/vmu.toml --release --out build/signoff/vmu
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 4 s
   PASS  gatesim      22 of 22 items passed, 556 s
   PASS  faults       5 of 5 items passed, 66 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS vmu: 31 passed; not applicable: frozen, antenna, levels
   reset: PASS
   scan: PASS, 24 chains
   bist: PASS, register 0000000000000001 after 1 polls
   bist: PASS, register 0000000010000011 after 1 polls
   Floorplan check: pass
   targets: PASS
   modes: PASS
   Abstract check: PASS 56 group figures, every port within 10 ps optimistic and 20 ps pessimistic

The report marks the run as a release run, with nothing open and no check
left out. ``rebuilt`` compared the committed LEF, Liberty, SDC and layout
tables with the ones just built and found them equal, so the layout repeated
bit for bit. The main figures equal those of signoff-06, which wrote
``runs/signoff.csv``:

===================  ============  ============
figure               signoff.csv   release-1.0
===================  ============  ============
setup slack          +63.9 ps      +63.9 ps
hold slack           +3.9 ps       +3.9 ps
cell area            7,997.1 um2   7,997.1 um2
die area             19,530.8 um2  19,530.8 um2
power                39.8 mW       39.8 mW
wire length          393,246 um    393,246 um
synthesized cells    39,707        39,707
===================  ============  ============

The IR drop was 1.86% on VDD and the power 39.8 mW, both estimates because
the register files have typical-only views.
