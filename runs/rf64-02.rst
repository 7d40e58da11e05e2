Run rf64-02: the one-register-file derivative without full adders
=================================================================

Run rf64-01's layout failed the project's timing model check (run
signoff-rf64-01): the hand-off model read the setup of ``st_valid`` and
``st_mask`` 13 to 19 ps short of the block's, because the timing model
writer leaves out FAx1's arc from ``CON`` to ``SN`` and the ports' worst
path passed through it. The derivative is now synthesized without FAx1
(``RF64_SYNTH_DONT_USE`` in ``rf64/rf64.mk``, commit c5601f7); the
outline, settings and scripts are rf64-01's.

``make rf64-final`` at commit c5601f7, four threads, first in a trial
folder and then in ``build/flowrf64``, gave the same databases both times:
base DEF md5 bee4681d, final DEF with spares 13c999ab. The flow took about
13 minutes.

Netlist and placement
---------------------

Synthesis gave 41,790 cells (rf64-01: 41,241), the adders now built from
simple gates and majority cells. The outline derivation reads:

.. code-block:: text

   Outline: cells 6566.2 um2 (scan swap adds 795.8), macros 3277.1 um2
   Outline: this netlist needs a die of 210.060 x 105.030 um for 54%; the fixed die is 0 0 209.52 104.76
   Outline: expected placed utilization 54.1%

The die stays at the 388 rows that the first synthesis fixed, since the
expected utilization lies well within the floorplan check's 54 +/- 1.5%.
The floorplan check passed on the placed DEF: 54.3% (cells 7,991 um2), the
macros where rf64-01 placed them, 24 chains of 454 to 455 flops with 7
lockup latches (rf64-01: 5).

Global routing started with 23,855 tracks of overflow and ended with one
track over on one gcell edge, beside bank queue 4's pins (140.8, 79.8) um
(``make rf64-congestion``: iteration 5, 19 edges with one in the strip over
the keep-out and 7 beside its halo; iteration 10, 2; iteration 15, 1). The
repair after global routing left setup at +40.9 ps.

.. list-table:: Endpoints under +30 ps, placed, ideal clocks (make rf64-placed-timing)
   :header-rows: 1

   * - Class
     - rf64-01
     - rf64-02
   * - Setup, any class, SS
     - none (worst +58.1 ps)
     - none (worst +65.2 ps, the AGU's ``out_address``)
   * - Scan shift, hold at FF
     - 7,664, +5.6 ps
     - 7,944, +5.0 ps
   * - Input ports, hold at FF
     - 640, -10.7 ps
     - 640, -9.9 ps
   * - Register-file wrappers, hold at FF
     - 135, +7.0 ps
     - 140, +10.7 ps
   * - Register to register, hold at FF
     - 134, +7.2 ps
     - 149, +7.8 ps

Routed layout
-------------

.. image:: ../doc/images/vmu_rf64_routed.png
   :width: 600

.. list-table:: The routed layouts
   :header-rows: 1

   * - Figure
     - rf64-01
     - rf64-02
   * - ECO, setup at SS before / after
     - +43.2 / +53.9 ps
     - +51.7 / +46.9 ps
   * - ECO, hold at FF before / after
     - -41.8 / +10.5 ps
     - -44.7 / +10.0 ps
   * - ECO hold buffers, cells resized
     - 4,999, 447
     - 4,571, 1,117
   * - Cells, area without fill, taps and macros
     - 54,376, 8,434.5 um2
     - 55,384, 8,531.4 um2
   * - Hold buffers, share of cell area
     - 5,009, 4.66%
     - 4,580, 4.18%
   * - SLVT share of cells
     - 0%
     - 0%
   * - Routed utilization (floorplan check)
     - 57.1%
     - 57.6%
   * - clk at SS: mean latency, skew, slew
     - 251.9 ps, 47.2 ps, 48.4 ps
     - 267.4 ps, 36.8 ps, 40.0 ps
   * - clk tree cells
     - 688 buffers, 274 gates
     - 820 buffers, 274 gates
   * - Register files' clock pins: mean, skew
     - 245.0 ps, 15.4 ps
     - 254.1 ps, 13.0 ps
   * - ring_clk: mean, skew, slew
     - 218.2 ps, 18.6 ps, 44.1 ps
     - 213.8 ps, 22.7 ps, 37.4 ps
   * - tck: mean, skew, slew
     - 109.8 ps, 1.9 ps, 18.9 ps
     - 87.7 ps, 2.1 ps, 17.9 ps
   * - Spares: every cell within
     - 17.04 um
     - 16.79 um

The clock figures are ``make rf64-clocks`` on the final database with
extracted parasitics at SS. Every mode and corner met setup, hold, slew and
capacitance after the ECO, and the router ended with no violation. The
spare report passed: 1,275 cells in 100 groups, tied, on no chain, none in
a keep-out, halo or pin-side channel, every standard cell within 16.79 um
of a group centre (bound 18 um).

The trial layout's hand-off views passed the timing model check (56 group
figures within 10 ps optimistic and 20 ps pessimistic; ``store_data``
setup 389.8 ps at SS in the block and the model). Sign-off of this layout
is run signoff-rf64-02.
