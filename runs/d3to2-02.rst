Run d3to2-02: the 3:2 derivative's routed layout
================================================

``make derivative-final`` at commit 62c46b6, four threads, took the metal
revision's netlist through floorplan, placement, clock trees, routing, the
ECO on the routed layout and the finishing stages in ``build/flow3to2``
(5 minutes), and then put the spare groups into the routed layout's filler
with the spare base's scripts (eco/spares.tcl, 1.5 minutes). Base DEF md5
f215c152, final DEF with spares f5315144. A second run of the same commit
from placement on gave the same databases.

.. image:: ../doc/images/vmu_3to2_routed.png
   :width: 600

What changed from d3to2-01
--------------------------

The first routed layout of d3to2-01's scripts (commit 6991b10) passed every
sign-off check but one (signoff-3to2-01, 30 passed): the frozen pin order
against the metal revision's layout failed on 105 pins. Two causes added
up. The revision's layout holds 20 pairs of neighbouring north pins, one on
M5 and one on M7 at most 20 nm apart, in the other order from the pin
script's list, because the pin placer moves each pin to its layer's nearest
track. The derivative's own M3, M5 and M7 slots swapped 37 pairs the same
way. The pin script now ranks each segment's ports by the order along the
edge in the revision's committed abstract (``PIN_ORDER_LEF`` =
views/metal/vmu.lef) and orders the slots by the track that each pin lands
on (``PIN_ORDER_BY_TRACK``), so the derivative's pins follow the revision's
order on all three edges (1,288 north, 512 south, 74 west, no position
different). Unset, both leave the released floorplans as they were.

The new placement was timed again as in d3to2-01: no setup endpoint under
+30 ps (worst +57.2 ps at SS, the dispatch queue's room flag from the range
table), and the same hold classes (input ports -12.1 ps, register-file
wrappers -5.1 ps, scan shift +9.4 ps, register to register +7.4 ps at FF).

Global route
------------

The global router started with 17,265 tracks of overflow and ended with 7
tracks on 7 gcell edges (release 1.1's route-09 ended with 26). By region
(``make derivative-congestion``, from the router's congestion reports):

.. list-table::
   :header-rows: 1

   * - Report
     - Edges over
     - North edge band (5 um)
     - Strip over the keep-out
     - Beside the keep-out's halo
     - Elsewhere
   * - Iteration 5
     - 30 (36 tracks)
     - 0
     - 17 (21)
     - 7 (9)
     - 6 (6)
   * - Iteration 15
     - 7 (8)
     - 0
     - 5 (6)
     - 2 (2)
     - 0
   * - Final
     - 6 (7)
     - 0
     - 4 (5)
     - 2 (2)
     - 0

No overflow lies along the north edge, where M3 carries 585 of the 1,288
pins. What is left lies at the keep-out's north corners, where the wires
from the north-west and north-east pins meet the 20 um strip over the
keep-out; the tightest area is (55.9, 99.2) to (58.1, 101.5) um at 101% of
what detailed routing can fill. The flow runs global and detailed routing
in one stage, so these reports were read after detailed routing, which
ended with no violation on this layout and on the first one.

Clock trees, chains and ECO
---------------------------

.. list-table:: Clock trees at SS on the routed layout (make derivative-clocks)
   :header-rows: 1

   * - Clock
     - Sinks
     - Latency mean (min to max), ps
     - Skew, ps
     - Slew, ps
     - Buffers and gates
   * - clk
     - 10,518
     - 245.8 (227.3 to 262.5)
     - 35.2
     - 46.6
     - 586 buffers, 157 gates
   * - clk, register files
     - 28
     - 249.8
     - 21.5
     -
     -
   * - ring_clk
     - 399
     - 194.3
     - 11.5
     - 43.8
     - 38
   * - tck
     - 51
     - 86.6
     - 4.9
     - 24.1
     - 7 buffers, 1 inverter

Release 1.1's layout (route-09) reads clk 252.4 ps mean latency, 30.5 ps
skew and 39.4 ps slew in the same report. The 24 chains hold 454 to 455
flops with 5 lockup latches. The ECO on the routed layout timed the four
sign-off modes at SS and FF: setup at SS went from +26.4 to +54.4 ps, hold
at FF from -34.5 to +10.0 ps, with 57 cells resized and 4,690 hold buffers
inserted, and the router ended with no violation.

Spares and targets
------------------

The spare plan put 100 groups on the 10 by 10 staggered grid (pitch 16.88
by 11.18 um); point 73, at (64.4, 84.9) um in the keep-out, served no cell
and went to the nearest clear place, (54.6, 82.2) um. 1,275 spares, 119.6
um2, replaced 1,172 fill cells, their 200 tie nets routed with no
violation, and no other cell moved.

.. list-table:: Targets on the routed layout (make derivative-own-checks)
   :header-rows: 1

   * - Figure
     - Target
     - d3to2-02
   * - Routed utilization, spares included
     - under 58.5%
     - 57.4%
   * - Hold buffers, share of cell area
     - under 8%
     - 4.62% (4,703 cells, 378.1 um2)
   * - SLVT share of cells
     - at most 25%
     - 0% (LVT 7.72%)
   * - Farthest standard cell from a spare group
     - 18 um (spare report)
     - 17.07 um, in the load data queues' hold-buffer channels
   * - Chains
     - 24, within 8 flops
     - 454 to 455 flops

On the routed netlist and its parasitics in func at SS
(``make derivative-paths``), the worst setup endpoint is +55.3 ps (range
table count) and the head-latency path from the crossbar to the load data
queue's register files holds +55.7 ps, against +92.8 ps in route-09: the
response channels' path south is longer in the taller die, as the plan
expected.

Sign-off of this layout is run signoff-3to2-02.
