.. Generated from the routed DEF by scripts/integration_tables.py (make integration-tables). Do not edit.

.. list-table:: Bump sites, 16 um landings on a 50 um checkerboard
   :header-rows: 1

   * - y (um)
     - x = 29.76
     - x = 79.76
     - x = 129.76
     - x = 179.76
   * - 77.38
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``
   * - 27.38
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
