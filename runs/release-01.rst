Release run from a clean checkout
=================================

``make signoff`` ran from a fresh clone of commit ``68702b0`` with an empty
build folder, at 8 flow threads. It synthesized the RTL, laid out the block
to GDS, wrote the hand-off views, ran the whole sign-off and then the
project's own checks on the final layout. It took 40.5 minutes, of which the
sign-off command took 35.

::

   PASS  slack        84 of 84 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS vmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of signoff-03 within the record check's 2% (setup
+59.5 ps, hold +4.7 ps, power 40.3 mW, 8,220 um2 of cells, 39,775 cells
synthesized), so the flow rebuilds the signed-off layout from the committed
files. The own checks passed on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-reset``
     - no unknown control output after any reset, on the RTL and the netlist
   * - ``check-scan``
     - 24 chains shifted through
   * - ``check-bist``
     - register ``0001`` with good register files, ``0000000010000011`` with a
       stuck cell in bank queue 5
   * - ``check-targets``
     - floorplan check passed on the routed layout, SLVT 0%, hold buffers
       5.8% of cell area, 24 chains within 8 flops
   * - ``check-modes``
     - both mode buffers driven by a ``tck`` flop

Paths through the register files, the power and the drop rest on their
typical-only views and are estimates. No check was skipped or waived.
