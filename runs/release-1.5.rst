Release 1.5 from a clean clone
==============================

Commit ``c93bf43`` was cloned into a new folder, with ``build/`` a link to
an empty folder, and ``make signoff`` was run there at the default four
threads. It rebuilt release 1.1's layout, release 1.2's ECO on it, the
900 MHz grade, the spare base, the metal revision and the 3:2 derivative
in its own work folder, and signed each off with ``--release``, followed by
the project's own checks on each. It took 152 minutes:

::

   SIGNOFF PASS vmu: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS vmu_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS vmu_900: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS vmu_spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS vmu_metal: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS vmu_3to2: 32 passed; not applicable: antenna, levels

The record checks passed on every configuration (22 of 22, and 23 of 23 on
the derivative, against the rows that signoff-3to2-02 wrote), so no figure
moved. The faults checks caught 5 of 5 on release 1.1, 3 of 3 on release
1.2's ECO, 8 of 8 on the grade, 3 of 3 on the revision and 3 of 3 on the
derivative (``metal_old_id``, ``metal_old_idcode`` and
``metal_old_credit_field``).

Layouts
-------

All six layouts were rebuilt bit for bit:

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

``rebuilt`` found the committed views and tables of each configuration equal
to the ones just built, so the released views are unchanged.

Own checks
----------

Every own check passed on the five released layouts. On the derivative,
every one passed but the equivalence proof of the routed netlist, which
stopped before proving: the rule of the equivalence job that accepts a
lockup latch only where its output feeds scan inputs found a repair buffer
between three lockup latches and their scan inputs (the same stop had gone
unnoticed in the own checks of signoff-3to2-02). Commit 2a7c44f lets the
rule follow plain buffers, still accepting only scan inputs, with a case
that passes and two that must fail (``make equiv-lockups-bad``); it changes
no layout, view or sign-off input. ``make derivative-own-checks`` was then
run again in the same clone at commit 06fc63f and passed whole (2 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - 3:2 derivative
   * - Four-state bench
     - 12 runs pass on the revision's RTL and 12 on the routed netlist
   * - Reset, RTL and netlist
     - pass
   * - Scan shift
     - 24 chains
   * - BIST through the TAP
     - pass, and with a stuck cell
   * - Floorplan and targets
     - pass with the derivative's settings, 57.4% routed
   * - Mode buffers
     - pass
   * - Spare report
     - pass, no spare used
   * - Timing models
     - 56 group figures within bounds
   * - Routed netlist equivalence
     - equal to the revision's RTL (5 lockup latches feed scan inputs
       only, 3 of their nets through buffers)

Not run here
------------

The CI run (``make ci``) is not part of ``make signoff``. Its clean-clone
dry run at commit c93bf43 passed in 19.6 minutes while this run shared the
machine.
