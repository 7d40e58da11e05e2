Run grade-01: first synthesis of the 900 MHz grade, without a clock
===================================================================

``make grade-final`` on the working tree after commit d3f7922, with the
grade's make rules not yet committed (they came in 68721bd) and before the
synthesis fix of a8de6d8. Failed run, kept for what it decided.

What happened
-------------

The grade's constraints in ``constraints/grade900/`` source the released
pieces from the folder above theirs (``source $constraints/../clocks.sdc``).
Synthesis reads a constraint file inside a sandbox that sees only the
file's own folder and the folders named to it, so every ``source`` of a
released piece failed with a warning only, no clock was made, and the
netlist was built for area: 38,396 cells, 8,191.9 um2, with the 40-bit
range-check product as one ripple of 40 full adders. The layout, which
reads the same files with all of Tcl, then timed it at 1,111 ps:

=====================================  ===========
stage                                  setup, ps
=====================================  ===========
global placement (timing-driven)       -690.3
clock tree, before repair              -705.2
clock tree, after repair               -268.4
=====================================  ===========

The worst path was ``u_dispatch_queue.read_pointer`` through the ripple
into ``u_range_check.product_high[40]``, 1,732 ps of data.

Decided
-------

- Synthesis names the grade's constraint folder's parent to the sandbox
  (``SYNTH_SDC_HOME``), and stops when the constraints define no core clock,
  so that a constraint file that fails to source its clocks can no longer
  pass as a netlist built for area. The released netlist is unchanged by
  both (same md5, 0203057f).
- The run was stopped after the tree; nothing of it was kept.
