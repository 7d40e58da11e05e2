Release 1.1 from a clean clone
==============================

Commit ``b240444`` was cloned into a new folder, with ``build/`` a link to an
empty folder, and ``make signoff`` was run there at the default four threads.
It ran synthesis, the layout with its ECO stage at the 10 ps hold margin, the
hand-off views and the drop-analysis inputs, then ``signoff run
signoff/vmu.toml --release``, the project's own checks on the routed layout,
the timing-model check and the routed netlist's equivalence proof. It took
26 minutes (1,590 s) and ended with exit status 0:

::

   signoff run signoff/vmu.toml --release --out build/signoff/vmu
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 4 s
   PASS  gatesim      22 of 22 items passed, 525 s
   PASS  faults       5 of 5 items passed, 63 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS vmu: 31 passed; not applicable: frozen, antenna, levels
   bench: PASS, 11 runs in 3 s
   reset: PASS
   scan: PASS, 24 chains
   bist: PASS, register 0000000000000001 after 1 polls
   bist: PASS, register 0000000010000011 after 1 polls
   Floorplan check: pass
   targets: PASS
   modes: PASS
   Abstract check: PASS 56 group figures, every port within 10 ps optimistic and 20 ps pessimistic
   equiv: equivalent (exit 0)

The report marks the run as a release run, with nothing open and no check
left out. ``rebuilt`` found the committed LEF, Liberty, SDC and layout tables
equal to the ones just built, and the routed DEF equals that of route-09 bit
for bit. The main figures equal those of signoff-07, which wrote
``runs/signoff.csv``:

===================  ============  ============
figure               signoff.csv   release-1.1
===================  ============  ============
setup slack          +63.2 ps      +63.2 ps
hold slack           +8.9 ps       +8.9 ps
cell area            8,145.0 um2   8,145.0 um2
die area             19,530.8 um2  19,530.8 um2
power                39.8 mW       39.8 mW
wire length          394,739 um    394,739 um
synthesized cells    39,707        39,707
===================  ============  ============

The IR drop was 1.86% on VDD and the power 39.8 mW, both estimates because
the register files have typical-only views.

A first release run from a clean clone of commit ``ff9e9d3`` (32 minutes,
the first 8 beside a dry run of the continuous integration) passed in the
same way with the same figures and the same DEF. The release was then moved to
``b240444``, whose Liberty models mark the pins with a path through a register
file as estimates, and this run repeated the release on it.
