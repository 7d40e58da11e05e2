.. Generated from the routed DEF by scripts/integration_tables.py (make integration-tables). Do not edit.

.. list-table:: Bump sites, 16 um landings on a 50 um checkerboard
   :header-rows: 1

   * - y (um)
     - x = 23.82
     - x = 73.82
     - x = 123.82
     - x = 173.82
   * - 74.41
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``
   * - 24.41
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``
