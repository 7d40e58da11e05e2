First synthesis and the range table size
========================================

The first synthesis of the whole RTL (commit ``3ca23e8``, ``make synth``)
gave 38,415 cells and 8,060 um2 at the default of 16 range-table entries, with
10,286 registers. The plan had taken 450 cells for each entry, but synthesis
gives about 190.

.. list-table:: Synthesized cells by range-table size
   :header-rows: 1

   * - ``RANGE_ENTRIES``
     - Cells
     - Area (um2)
     - Synthesis margin at 1.25 ns
   * - 8
     - 36,630
     - 7,740.8
     - 27 ps
   * - 16
     - 38,415
     - 8,059.9
     - 15 ps
   * - 24
     - 39,618
     - 8,345.5
     - 5 ps

Both ends that matter were then taken through placement with ``make synth
flow-ci`` in their own build folders (``RANGE_ENTRIES=16`` and ``24`` on the
command line). Placed cells count standard cells without taps and macros.

.. list-table:: Placed designs
   :header-rows: 1

   * - ``RANGE_ENTRIES``
     - Placed cells
     - Cell area (um2)
     - Die (um)
     - Utilization
     - Setup slack, func, SS, ideal clocks
   * - 16
     - 44,017
     - 7,329
     - 194.40 x 97.20
     - 53.8%
     - +107 ps
   * - 24
     - 45,518
     - 7,693
     - 197.64 x 98.82
     - 54.0%
     - +40 ps

The placed count stays below the specification's estimate of 48,000 at every
allowed setting, so 24 entries come nearest and are the setting from here on.
The clock tree and hold repair will add to the count. The 24-entry placement
still meets setup with ideal clocks, and its worst path ends at the clock gate
enable of the range product stage.

The 24-entry trial also showed a fault in the floorplan check: it compared the
keep-out box, computed in floating point, with the blockages read from the
DEF without any slack, and reported eight missing blockages that were there.
The check now allows half a database unit.
