Release 1.6 from a clean clone
==============================

Commit ``b788b64`` was cloned into a new folder under the work area, with
``build/`` a link to an empty folder, and ``make signoff`` was run there at
the default four threads. It rebuilt release 1.1's layout, release 1.2's
ECO on it, the 900 MHz grade, the spare base, the metal revision, the 3:2
derivative and the low-power part in their own work folders, and signed
each off with ``--release``, followed by the project's own checks on each.
It took 295 minutes and ended with make's exit status 0:

::

   SIGNOFF PASS vmu: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS vmu_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS vmu_900: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS vmu_spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS vmu_metal: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS vmu_3to2: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS vmu_lp: 32 passed; not applicable: antenna, levels

The record checks passed on every configuration (22 of 22 on the first
five, 23 of 23 on the derivative, 22 of 22 on the low-power part against the rows that
signoff-lp-01 wrote), so no recorded figure moved.
The faults checks caught 5 of 5 on release 1.1, 3 of 3 on release 1.2's
ECO, 8 of 8 on the grade, 3 of 3 on the revision, 3 of 3 on the derivative
and 12 of 12 (the revision's three, eight gate faults
caught by the bench and the collar gate's fault caught by the own BIST
check with a stuck cell) on the low-power part.

The machine also ran the low-power part's placement trials (run lp-08) and
a CI dry run during the first three hours of this run, so its time is
longer than release-1.5's 152 minutes for six layouts.

Layouts
-------

All seven layouts were rebuilt bit for bit:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF md5
     - Equal to
   * - Release 1.1 (800 MHz base)
     - 92b78d83
     - route-09
   * - Release 1.2 (800 MHz, ECO)
     - 4258bf0c
     - eco-05
   * - 900 MHz grade
     - 34f576ae
     - grade-03
   * - Release 1.4 spare base
     - c09ddd9f
     - spare-02
   * - Release 1.4 metal revision
     - c4e46119
     - metal-07
   * - Release 1.5 3:2 derivative
     - f5315144
     - d3to2-02
   * - Release 1.6 low-power part
     - b2301187
     - lp-07

``rebuilt`` found the committed views and tables of each configuration
equal to the ones just built, so the released views are unchanged.

Own checks
----------

Every own check passed on all seven layouts: the four-state bench on the
RTL (and on the routed netlist for the revision, the derivative and the
low-power part), reset on RTL and netlist, the scan shift simulation,
BIST through the TAP with and without a stuck cell, floorplan and targets,
mode buffers, the spare report where the layout has spares, the timing
models and the equivalence proof of the routed netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.1
     - 1.2
     - Grade
     - Spare base
     - Revision
     - 3:2
     - Low-power
   * - Four-state bench, RTL
     - 11 runs
     - 12 runs
     - 12 runs
     - 12 runs
     - 12 runs
     - 12 runs
     - 12 runs
   * - Four-state bench, routed netlist
     - not run
     - not run
     - not run
     - not run
     - 12 runs
     - 12 runs
     - 12 runs
   * - Scan shift
     - 24 chains
     - 24 chains
     - 24 chains
     - 24 chains
     - 24 chains
     - 24 chains
     - 24 chains
   * - BIST through the TAP, and with a stuck cell
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - Spare report
     - no spares
     - no spares
     - no spares
     - pass, none used
     - pass, 75 used
     - pass, none used
     - pass, none used, farthest cell 17.07 um
   * - Timing models
     - 56 group figures
     - 56
     - 56
     - 56
     - 56
     - 56
     - 56
   * - Routed netlist equivalence
     - equivalent, 4 lockup latches
     - equivalent, 4
     - equivalent, 4
     - equivalent, 4
     - equivalent, 4
     - equivalent, 5 (3 nets through buffers)
     - equivalent, 4

Reset, floorplan and targets, and mode buffers passed on every layout. The
low-power part's record check compared the 20 rows of ``runs/signoff.csv``
that signoff-lp-01 wrote, and its figures equal that run's: power 38.164
mW, setup +68.6 ps at SS, hold +9.5 ps at FF, IR drop 1.76%.

Later commits
-------------

The release commit comes after this run. The commits between b788b64 and it
add run lp-08's trial hook and variables (off by default, and then they
export nothing, so no layout of this run changes), the port dump for that
trial with its bad-input case in ``make ci``, and records and documents.
A CI dry run of commit d084a8b in a clean clone with an empty home passed
in 954 s (15.9 minutes) while this run shared the machine.
