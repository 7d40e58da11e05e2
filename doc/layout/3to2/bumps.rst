.. Generated from the routed DEF by scripts/integration_tables.py (make integration-tables). Do not edit.

.. list-table:: Bump sites, 16 um landings on a 50 um checkerboard
   :header-rows: 1

   * - y (um)
     - x = 10.45
     - x = 60.45
     - x = 110.45
     - x = 160.45
   * - 81.97
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``
   * - 31.97
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
