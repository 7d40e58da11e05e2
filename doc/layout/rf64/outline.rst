.. Generated from the routed DEF by scripts/integration_tables.py (make integration-tables). Do not edit.

.. list-table:: Outline (um)
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - Die, lower left corner (origin of the DEF and the LEF)
     - (0.000, 0.000)
   * - Die, upper right corner
     - (209.520, 104.760)
   * - Die size
     - 209.520 x 104.760
   * - Core (cell rows)
     - x 1.080 to 208.440, y 1.080 to 103.680
   * - Signal pin shapes, width x height
     - M4 0.084 x 0.024, M5 0.024 x 0.084, M7 0.032 x 0.070
   * - Keep-out
     - x 69.840 to 93.840, y 66.760 to 84.760
   * - Keep-out with its 1 um halo
     - x 68.840 to 94.840, y 65.760 to 85.760
   * - ``VDD`` pins
     - 24 straps on M9, 3.200 um wide, y 1.071 to 103.689, centres x 7.280 to 200.480 every 8.400 um
   * - ``VSS`` pins
     - 25 straps on M9, 3.200 um wide, y 1.071 to 103.689, centres x 3.080 to 204.680 every 8.400 um
