.. Generated from the routed DEF by scripts/integration_tables.py (make integration-tables). Do not edit.

.. list-table:: Outline (um)
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - Die, lower left corner (origin of the DEF and the LEF)
     - (0.000, 0.000)
   * - Die, upper right corner
     - (170.910, 113.940)
   * - Die size
     - 170.910 x 113.940
   * - Core (cell rows)
     - x 1.080 to 169.830, y 1.080 to 112.860
   * - Signal pin shapes, width x height
     - M3 0.018 x 0.038, M4 0.084 x 0.024, M5 0.024 x 0.084, M7 0.032 x 0.070
   * - Keep-out
     - x 56.970 to 80.970, y 75.940 to 93.940
   * - Keep-out with its 1 um halo
     - x 55.970 to 81.970, y 74.940 to 94.940
   * - ``VDD`` pins
     - 20 straps on M9, 3.200 um wide, y 1.071 to 112.869, centres x 7.280 to 166.880 every 8.400 um
   * - ``VSS`` pins
     - 20 straps on M9, 3.200 um wide, y 1.071 to 112.869, centres x 3.080 to 162.680 every 8.400 um
