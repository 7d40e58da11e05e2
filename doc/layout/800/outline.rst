.. Generated from the routed DEF by scripts/integration_tables.py (make integration-tables). Do not edit.

.. list-table:: Outline (um)
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - Die, lower left corner (origin of the DEF and the LEF)
     - (0.000, 0.000)
   * - Die, upper right corner
     - (197.640, 98.820)
   * - Die size
     - 197.640 x 98.820
   * - Core (cell rows)
     - x 1.080 to 196.560, y 1.080 to 97.740
   * - Signal pin shapes, width x height
     - M4 0.084 x 0.024, M5 0.024 x 0.084, M7 0.032 x 0.070
   * - Keep-out
     - x 65.880 to 89.880, y 60.820 to 78.820
   * - Keep-out with its 1 um halo
     - x 64.880 to 90.880, y 59.820 to 79.820
   * - ``VDD`` pins
     - 23 straps on M9, 3.200 um wide, y 1.071 to 97.749, centres x 7.280 to 192.080 every 8.400 um
   * - ``VSS`` pins
     - 23 straps on M9, 3.200 um wide, y 1.071 to 97.749, centres x 3.080 to 187.880 every 8.400 um
