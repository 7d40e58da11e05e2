Adhafera-VMU integration
========================

Adhafera-VMU is delivered as one flat hard block, level ``vmu`` with top module
``vmu``, in ASAP7 with signals on M1 to M7 and its supply on M8 and M9. You
place it once per core, feed it from bumps directly above it, and connect it to
the core on its south edge, to the memory crossbar on its north edge, and to
the register ring, the JTAG chain and the scan tester on its west edge. The
ports and registers are described in the Adhafera-VMU interface, and the
structure and budgets behind them in the Adhafera-VMU specification.

Views
-----

``make`` writes every view under ``build/`` in the block's checkout. The paths
below are relative to the checkout. ``RESULTS`` stands for
``build/flow/results/asap7/vmu/base``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Target
     - State
   * - GDS
     - ``RESULTS/6_final.gds``
     - ``make flow-final``
     - Built. The register files are abstracts without layout, so their cells
       are empty in the GDS.
   * - Netlist, final
     - ``RESULTS/6_final.v``
     - ``make flow-final``
     - Built, with scan chains, clock trees and repair buffers, without tap
       and fill cells and without supply pins
   * - Netlist, synthesized
     - ``build/synth/vmu.v``
     - ``make synth``
     - Built, without scan chains
   * - DEF
     - ``RESULTS/6_final.def``
     - ``make flow-final``
     - Built. The finishing step removes the routing obstructions, so the
       keep-out shows only as a placement blockage.
   * - SPEF
     - ``RESULTS/6_final.spef``
     - ``make flow-final``
     - Built, from the kit's one set of extraction rules
   * - Scan chain file
     - ``build/flow/vmu_scan_chains.csv``
     - ``make flow-place``
     - Built, see `Scan test`_
   * - Bump landings
     - ``build/flow/vmu_final_sources.toml``
     - ``make flow-power``
     - Built from the routed DEF, see `Supply and bumps`_
   * - LEF abstract
     - ``build/handoff/vmu.lef``
     - ``make handoff``
     - Built, with the M1 to M7 obstruction over the keep-out and its halo
       put back after the finishing step
   * - Liberty, slow and fast corners
     - ``build/handoff/vmu_slow.lib``, ``vmu_fast.lib``
     - ``make handoff``
     - Built, each in a session with only its corner loaded, from the
       functional mode without driving cells. Timing of every path through a
       register file is an estimate, because the register files have a
       typical Liberty only. Exceptions with ``-to`` (the crossing bounds)
       are left out of the models.
   * - SDC for each mode (``func``, ``shift``, ``capture``, ``bist``)
     - ``build/handoff/vmu_MODE.sdc``
     - ``make handoff``
     - Built. Each stands alone: the port budgets that the block's own mode
       files count from its mean clock arrival are resolved on the routed
       layout into reference pins, so the files change with every layout.
   * - GDS, netlist and SPEF copies
     - ``build/handoff/vmu.gds``, ``vmu.v``, ``vmu.spef``
     - ``make handoff``
     - Copies of the routed results, checked to name one design

``RESULTS/6_final.sdc`` is the all-mode constraint set that the layout was
built with, not a mode of its own.

Outline
-------

The block is a 2:1 rectangle with its long edges north and south. The core is
inset by 1.08 um on every side. The floorplan script solves the die from the
synthesized netlist at every run:

* The placed area is the cell area, plus the growth of the flops that become
  scan flops, times 1.08 for the cells that placement adds, plus the area of
  the 14 register files.
* The core area is the placed area at 54% utilization, plus the keep-out with
  its halo (26 x 20 um).
* The die height ``H`` solves (2\ ``H`` - 2.16 um)(``H`` - 2.16 um) = core
  area and is rounded up to whole rows of 0.27 um. The width is 2\ ``H``.

The die therefore follows the netlist. The RTL is frozen, and the figures
below are those of the frozen design:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Run
   * - Synthesized cell area
     - 6,315.6 um2
     - route-05, floorplan
   * - Growth of the scan flops
     - 794.3 um2
     - route-05, floorplan
   * - Register files
     - 2,221.6 um2
     -
   * - Die
     - 197.64 x 98.82 um
     - route-05
   * - Core
     - x 1.08 to 196.56 um, y 1.08 to 97.74 um
     - route-05
   * - Utilization after placement
     - 54.0%
     - first-synthesis-24
   * - Cells after routing
     - 52,639 (8,220 um2), utilization 55.9%
     - signoff-03

Pins
~~~~

Every signal pin is a 0.024 x 0.084 um shape at the die edge, spread at four
tracks per pin where the segment allows. The script takes the listed layers in
turn and uses the second only when the first is full, so on the die of
route-05 the north edge uses M5 and M7, the south edge M5 alone and the west
edge M4 alone. The segments below are those of route-05. They follow the die
size, and the DEF is the reference.

.. list-table::
   :header-rows: 1

   * - Edge
     - Segment (um)
     - Ports
     - Pins
     - Layers
   * - North
     - x 2.08 to 63.88, a quarter for each port
     - ``mreq_`` of ports 0 to 3
     - 480
     - M5, M7
   * - North
     - x 91.88 to 133.97
     - ``mrsp_``
     - 328
     - M5, M7
   * - North
     - x 133.97 to 195.56, a quarter for each port
     - ``mreq_`` of ports 4 to 7
     - 480
     - M5, M7
   * - South
     - x 2.08 to 69.17
     - ``st_``
     - 132
     - M5
   * - South
     - x 69.17 to 128.47
     - ``disp_``, with ``clk`` and ``rst_n`` in the middle
     - 99
     - M5
   * - South
     - x 128.47 to 195.56
     - ``vrf_``
     - 281
     - M5
   * - West
     - y 2.08 to 96.74, from the south: scan, TAP, ring
     - ``scan_en``, ``scan_in``, ``scan_out``, ``tck``, ``trst_n``,
       ``tms``, ``tdi``, ``tdo``, ``ring_``
     - 74
     - M4
   * - Top
     - M9 straps, see `Supply and bumps`_
     - ``VDD``, ``VSS``
     - 2
     - M9

The north edge has no pins over the keep-out and its halo.

Monitor keep-out
~~~~~~~~~~~~~~~~

The block leaves a 24 x 18 um site for the chip's process and voltage
monitor. Its west edge lies one third of the die width from the block's west
edge, and its north edge 20 um below the block's north edge. On the die of
route-05 the site spans x 65.88 to 89.88 um and y 60.82 to 78.82 um, and with its
1 um halo x 64.88 to 90.88 um and y 59.82 to 79.82 um.

The block places no cell in the site or its halo and routes nothing there on
M1 to M7. Its cell rails, M5 and M6 straps and M7 via stacks stop at the halo.
Its M8 and M9 straps cross the site, and you may take the monitor's supply
from them. The block reserves no routing channel between the site and its
edges, so agree any signal path of the monitor with the block.

Supply and bumps
----------------

``VDD`` and ``VSS`` are pins on M9 only. They are vertical straps 3.2 um wide
over the whole core height, one of each net every 8.4 um, with ``VDD`` and
``VSS`` 4.2 um apart. The block's grid below them is described in the
Adhafera-VMU specification, section Power grid and bumps.

The block is fed only from bumps directly above it, and you must place the
chip's bumps at its sites. The sites form a 50 um checkerboard phased so that
the die centre falls between four bumps. For a die ``W`` wide and ``H`` high
they lie at

    ``x = W/2 ± (25 + 50 i)`` um and ``y = H/2 ± (25 + 50 j)`` um,
    ``i``, ``j`` = 0, 1, 2 and so on,

wherever a 16 um square landing centred on the site lies on the die. The rails
alternate along both rows and columns, and the site nearest the south-west
corner is ``VDD``. Each bump lands on the M9 straps of its own net over that
16 um square. The drop analysis takes its sources on those landings, and
``make flow-power`` writes them again from every routed DEF into
``signoff/vmu.power.toml``.

.. list-table:: Bump sites on the die of route-05
   :header-rows: 1

   * - y
     - x = 23.82 um
     - x = 73.82 um
     - x = 123.82 um
     - x = 173.82 um
   * - 74.41 um
     - ``VSS``
     - ``VDD``
     - ``VSS``
     - ``VDD``
   * - 24.41 um
     - ``VDD``
     - ``VSS``
     - ``VDD``
     - ``VSS``

The ``VDD`` bump at (73.82, 74.41) um lies over the monitor site. Its current
reaches the cells through the M8 and M9 straps and the via stacks outside the
halo.

IR-drop budget
~~~~~~~~~~~~~~

The limit on static drop is 3% per rail at 1.25 times the power of the
sustained load and store workload with all banks busy. Static drop is linear
in current, so sign-off holds the block to 2.4% at the workload's own power.
The block's drop is computed with ideal sources on the bump landings.

In a hierarchy the limit is shared out between the levels, because their drops
add. The 2.4% is the block's share. At the workload's 40.3 mW the block drops
1.83% on ``VDD`` and 1.49% on ``VSS`` (signoff-03), which leaves 0.57 points
of its share on ``VDD``. What the chip adds between its supply and the
landings (the bumps, the package and any chip grid above M9) is not in these
figures and must fit within the chip's own share. The block's current per rail
and per bump is in the Adhafera-VMU specification, section IR drop.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Use
   * - Core
     - ``clk``
     - 800 MHz, 100 MHz during scan shift
     - Datapath and memory BIST, and the ring domain in scan mode
   * - Register ring
     - ``ring_clk``
     - 100 MHz
     - Ring node and ring registers
   * - Test access
     - ``tck``
     - 50 MHz at most
     - TAP

The three clocks are asynchronous to each other, and the block needs no phase
relation between them. In scan mode (shift and capture) the block's clock mux
runs the ring domain from ``clk``, and ``ring_clk`` is not used.

Each port is timed against one clock with a budget for the delay outside the
block. The budget counts from the clock edge as it reaches the block's
registers, at the mean insertion delay of the block's tree, so balance the
block's ``clk`` pin in your tree against that insertion delay. Your side of
each path must take no more than the budget and no less than zero.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget outside the block
   * - South
     - ``disp_``, ``st_``, ``vrf_``
     - ``clk``
     - 450 ps
   * - North
     - ``mreq_``, ``mrsp_``
     - ``clk``
     - 650 ps
   * - West
     - ``ring_in_``, ``ring_out_``
     - ``ring_clk``, and ``clk`` in capture
     - 40% of the period
   * - West
     - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 40% of the period
   * - West
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk`` in shift
     - 40% of the period
   * - All
     - every port during scan shift
     - ``clk`` in shift
     - 40% of the period

The budgets assume that a ``BUFx4_ASAP7_75t_R`` drives every input, the clocks
included, and that every output drives 5 fF, or 10 fF on the north edge. A
weaker driver or a larger load needs the port timed again with your figures.
The asynchronous resets have no budget. They are bounded inside the block.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
   * - ``rst_n``
     - ``clk``
     - Hold at least four ``clk`` cycles with ``clk`` running
     - Synchronized inside the block
   * - ``ring_rst_n``
     - ``ring_clk``
     - Hold at least four ``ring_clk`` cycles with ``ring_clk`` running
     - Synchronized inside the block
   * - ``trst_n``
     - ``tck``
     - Clears the TAP without ``tck``
     - Keep ``tck`` still while you release it

You must reset the memory side together with ``rst_n``, so that no response
or credit of a request sent before the reset reaches the block after it. After
``rst_n`` is released, the block fetches its configuration from the ring
before ``disp_ready`` and ``st_ready`` first rise. What a reset of one domain
alone does is given in the Adhafera-VMU interface, section Resets and test
modes.

Each test mode is left only through a reset, after another instruction has
been loaded into the TAP. From scan mode you assert ``ring_rst_n`` and
``rst_n`` together and release ``ring_rst_n`` first, so that the core fetches
the ring's reset values and not what the last scan load left there. The full
sequences are under `Test procedures`_.

Memory side
-----------

The memory crossbar must keep these rules, on which the block's ordering and
flow control depend.

.. list-table::
   :header-rows: 1

   * - Rule
     - Obligation
   * - Order
     - Execute the requests of each port in the order in which they were sent.
   * - Responses
     - Return exactly one response for each load request and none for a
       store. Any channel may carry any response.
   * - Request credits
     - Keep credits per port. The block starts each port at its ``CREDITS``
       field after every configuration fetch, so each port must accept as
       many requests as you configure. Return each credit exactly once, as
       one cycle of ``mreq_credit[k]`` high, and never more than were taken.
   * - Response credits
     - Keep credits per destination ``d`` = ``mrsp_tag[1:0]``, not per
       channel. Hold six for each destination after reset, send to ``d``
       only while you hold one of its credits, and take one back in each
       cycle in which ``mrsp_credit[d]`` is high.
   * - Reset
     - Reset with ``rst_n``, as under `Resets`_.

How many request credits keep a port at full rate, for a given return time,
is derived in the Adhafera-VMU specification, section Request credit loop.

Test
----

Test access port
~~~~~~~~~~~~~~~~

The block's TAP is one member of the chip's JTAG chain. You connect ``tdi``
and ``tdo`` to its neighbours in the chain, and drive ``tck``, ``tms`` and
``trst_n`` as for the other members. ``tdo`` changes on the falling edge of ``tck``. The
instructions are IDCODE (selected after a TAP reset), SCAN, BIST and BYPASS,
and their codes and data registers are in the Adhafera-VMU interface, section
Test access port.

The IDCODE reads ``32'h1ADA_F001``, whose manufacturer field (bits 11:1) is
zero. You set the field. It is the constant ``ID_VALUE`` in ``vmu_tap`` and the
block has no pins for it. The frozen RTL leaves the field zero, so your value
is an RTL change after freeze and needs a new layout.

Scan test
~~~~~~~~~

Every flop of the block is a scan flop on one of 24 chains, except the reset
synchronizers and the TAP's flops. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. ``scan_en`` selects shift, and is also the test enable of
every clock gate. The chains are balanced to within 8 flops. In route-05
every chain holds 454 flops, so a load takes 454 shift cycles.

The chains are stitched in placement order after global placement, so they
exist only in the layout netlist (``RESULTS/6_final.v``). The RTL ties
``scan_out`` low, and the synthesized netlist has no chains. A lockup latch
(``DLLx1``, named ``scan_lockup_*``) sits wherever a chain passes between the
``clk`` tree and the ring domain's tree, five in route-05.

The flow writes the chain order to ``build/flow/vmu_scan_chains.csv``, with
one row per chain element:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``chain``
     - Chain number, 0 to 23
   * - ``position``
     - Place in the chain, 0 for the ``scan_in`` port up to the
       ``scan_out`` port
   * - ``instance``
     - Flop or lockup latch, as named in the layout netlist
   * - ``cell``
     - Library cell, or ``port``
   * - ``clock``
     - ``clk`` or ``ring`` for the tree that clocks the element, empty for a
       port

Test procedures
~~~~~~~~~~~~~~~

To run a scan test:

#. Load the SCAN instruction through the TAP. The ring domain is then clocked
   from ``clk``.
#. Hold ``rst_n`` and ``ring_rst_n`` high. In scan mode each domain takes its
   reset straight from its port.
#. Raise ``scan_en`` and shift each chain's load at 100 MHz on ``clk``.
#. Lower ``scan_en`` and give the capture pulse at 800 MHz, then shift the
   result out while the next load goes in.
#. To return to functional use, load another instruction, assert ``rst_n``
   and ``ring_rst_n`` together for at least four cycles of each clock with
   both clocks running, and release ``ring_rst_n`` first, then ``rst_n``.

To run the memory BIST, which applies March C- to all 14 register files at
once:

#. Load the BIST instruction. The core domain stops accepting transfers.
#. Shift a 1 into bit 0 of the BIST register and pass Update-DR. This starts
   the run.
#. Keep ``clk`` running at 800 MHz for at least 647 ``clk`` cycles after
   Update-DR, then give at least two more ``tck`` cycles before Capture-DR, so
   that the result crosses into the TAP.
#. Capture and shift out the BIST register. Bit 0 reports that the run has
   ended, bit 1 that a register file failed, and bits 15:2 which ones.
#. Load another instruction, then pulse ``rst_n`` together with the memory
   side's reset.
