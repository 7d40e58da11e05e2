Adhafera-VMU integration
========================

Adhafera-VMU is delivered as one flat hard block, level ``vmu`` with top module
``vmu``, in ASAP7 with signals on M1 to M7 and its supply on M8 and M9. You
place it once per core, feed it from bumps directly above it, and connect it to
the core on its south edge, to the memory crossbar on its north edge, and to
the register ring, the JTAG chain and the scan tester on its west edge. The
ports and registers are described in the Adhafera-VMU interface, and the
structure and budgets behind them in the Adhafera-VMU specification.

Release 1.2 is release 1.1's layout (route-09) with one functional ECO,
which widens the bank-busy time to 1 to 31 cycles. The ECO added 11 registers
and 391 gates and swept 72, and it kept the outline, every pin, the clock
trees and the place of every released cell. Its interface and specification
are the released documents with the changes of ``eco/busy_time.patch``, which
``make eco-source`` writes into ``build/eco/src/doc``. Layout figures on this
page come from route-09 of commit ``881010d`` (built by ``make flow-final
handoff`` at four threads) and its sign-off run signoff-07, except where they
name the ECO's layout (run eco-05, sign-off run signoff-eco-03). Pins, bumps,
outline and keep-out are the same in both.

Release 1.3 adds a 900 MHz grade: a layout of its own of release 1.2's
function at a 1,111 ps core clock (run grade-03, sign-off run
signoff-900-02), with the same outline, keep-out, pins, pin order, bumps and
supply grid, so it takes the same place in your floorplan. Its views stand
in ``views/900/`` and ``build/handoff-900`` under the same names as the
800 MHz part's below, its tables in ``doc/layout/900/`` and its chain order
in ``build/flow900/vmu_scan_chains.csv``. Take the views of the grade that
you place: the Liberty models, insertion delays and SDCs differ between the
two (the Adhafera-VMU 900 MHz speed grade gives the grade's port budgets and
clock latency). Every cycle count on this page holds for both grades; a
time given for the 800 MHz part is the grade's where the speed grade page
gives one.

Release 1.4 holds two layouts of the 800 MHz part, released together. The
spare base is release 1.2's layout (run eco-05) with spare cells in its
filler space, and its function is release 1.2's. The metal revision is the
spare base changed in metal and vias only, with the same cells in the same
places, and its function is release 1.2's with a new ``ID``, IDCODE and
reset value of ``CREDITS`` (see `Parts`_). Its interface and specification
are release 1.2's with the changes of ``eco/metal_revision.patch``, which
``make metal-source`` writes into ``build/metal/src/doc``. The 900 MHz grade
stays as release 1.3.1 signed it off.

For the 800 MHz part of release 1.4 you take the metal revision's views in
``views/metal/``, the layout that the release ships. The spare base's views
in ``views/spare/`` serve only a chip that places the spare base itself, and
each view has the same name as release 1.2's below. The
LEF pins of both equal release 1.2's, so either takes the same place in your
floorplan. The Liberty models, insertion delays and SDCs are each layout's
own.

.. list-table:: Views of the 800 MHz part
   :header-rows: 1

   * - Part
     - Text views
   * - Release 1.2
     - ``views/eco/``
   * - Release 1.4 spare base
     - ``views/spare/``
   * - Release 1.4 metal revision
     - ``views/metal/``
   * - Release 1.5 3:2 derivative
     - ``views/3to2/``
   * - Release 1.6 low-power part
     - ``views/lp/``
   * - Release 1.7 one-register-file derivative
     - ``views/rf64/``
   * - Release 1.8
     - ``views/800/``

Release 1.5 adds a 3:2 derivative of release 1.4's 800 MHz part, for a chip
that gives the block a 3:2 slot with the long edges north and south. It is a
layout of its own, 170.91 x 113.94 um, of the metal revision's function, so
its ``ID``, IDCODE and ``CREDITS`` reset value are the metal revision's (see
`Parts`_). It keeps the released ports on the same edges and in the same
order along each edge, so your buses keep their bit order, but its outline,
pin places, pin layers on the north edge, keep-out and bump sites are its
own, and it takes a place of its own in your floorplan. Its views stand in
``views/3to2/`` and ``build/handoff-3to2`` under the same names as the
800 MHz part's, its tables in ``doc/layout/3to2/``, and section
`3:2 derivative`_ gives what differs from the 2:1 parts. Everything else on
this page holds for it as for the metal revision. The released parts stay as
releases 1.4 and 1.3.1 signed them off.

Release 1.6 adds a low-power part: a new layout of the metal revision's
function with added clock gates, for the metal revision's place in the 2:1
floorplan. Its outline, pins, pin order, keep-out and bumps are the
revision's, so it drops into the same place, and its views stand in
``views/lp/`` and ``build/handoff-lp``. Section `Low-power part`_ gives
what it changes for your chip.

Release 1.7 adds a derivative of the low-power part for a chip built from
one register-file type: its bank queues sit on the 64 x 64 register file,
so all 14 register files are ``fakeregfile_64x64``. It has the low-power
part's function, ports and pin order, in a 2:1 outline of its own
(209.52 x 104.76 um) with its own pin places, keep-out and bump sites, so it
takes a place of its own in your floorplan. Its views stand in
``views/rf64/`` and ``build/handoff-rf64``, and section `Derivative with one
register-file type`_ gives what differs.

Release 1.8 adds an 800 MHz part that fixes two faults of the core domain,
in ``STATUS`` during a reset and in the exit from scan mode (see `Parts`_).
It is a new layout of the metal revision's function with these fixes, in
the metal revision's outline with its pins, pin order, keep-out and bumps,
so it drops into the same place. Its views stand in ``views/800/`` and
``build/handoff-800``, and section `800 MHz part of release 1.8`_ gives
what it changes for your chip.

Parts
-----

The parts differ in the value of the ring register ``ID``, the IDCODE and
the reset value of ``CREDITS``:

.. list-table:: Values by part
   :header-rows: 1

   * - Part
     - ``ID``
     - IDCODE
     - ``CREDITS`` reset value
   * - Releases 1.1 and 1.2, 800 MHz
     - ``32'h564D_5501``
     - ``32'h1ADA_F001``
     - ``32'h8888_8888``, 8 credits a port
   * - 900 MHz grade (release 1.3.1)
     - ``32'h564D_5501``
     - ``32'h1ADA_F001``
     - ``32'h8888_8888``, 8 credits a port
   * - Release 1.4 spare base, 800 MHz
     - ``32'h564D_5501``
     - ``32'h1ADA_F001``
     - ``32'h8888_8888``, 8 credits a port
   * - Release 1.4 metal revision, 800 MHz
     - ``32'h564D_5502``
     - ``32'h2ADA_F001``
     - ``32'h6666_6666``, 6 credits a port
   * - Release 1.5 3:2 derivative, 800 MHz
     - ``32'h564D_5502``
     - ``32'h2ADA_F001``
     - ``32'h6666_6666``, 6 credits a port
   * - Release 1.6 low-power part, 800 MHz
     - ``32'h564D_5502``
     - ``32'h2ADA_F001``
     - ``32'h6666_6666``, 6 credits a port
   * - Release 1.7 one-register-file derivative, 800 MHz
     - ``32'h564D_5502``
     - ``32'h2ADA_F001``
     - ``32'h6666_6666``, 6 credits a port
   * - Release 1.8, 800 MHz
     - ``32'h564D_5502``
     - ``32'h2ADA_F001``
     - ``32'h6666_6666``, 6 credits a port

The spare base has release 1.2's function, so it has release 1.2's values.
The 3:2 derivative, release 1.6's low-power part, release 1.7's
one-register-file derivative and release 1.8's part have the metal
revision's values. The 3:2 derivative and the low-power part have its
function, and differ from it in layout, the low-power part also in its
clock gates. Release 1.8's part has the revision's function with the fixes
of `Fixes of the core domain`_. The one-register-file derivative has the
low-power part's function with the same fixes, and its bank queues sit on
other register files. Neither ``ID`` nor the IDCODE shows any of these
differences.
Release 1.1 differs from release 1.2 in ``BUSY`` alone (1 to 15 cycles
against 1 to 31), which ``ID`` does not show. The Adhafera-VMU interface,
section Parts, gives the same table.

Each configuration fetch starts every port at its ``CREDITS`` field, so each
port of your memory must accept as many requests as you configure (see
`Memory side`_). If your memory holds fewer than eight requests a port, you
must write ``CREDITS`` and commit it before the first dispatch on the parts
that reset to 8 credits, and on every part if it holds fewer than six. An
instruction that the block takes before its core sees the commit runs with
the reset credits (the Adhafera-VMU interface, section Configuration fetch).
Read ``ID`` (ring address ``0x00``), or the IDCODE's version field (bits
31:28) over JTAG, to tell the parts that reset to 6 from the parts that
reset to 8.
Six credits keep a port at full rate while your memory returns a credit
within 10 cycles at a busy time of 2 and within 4 at a busy time of 1 (the
Adhafera-VMU specification, section Request credit loop).

Fixes of the core domain
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.8's 800 MHz part and release 1.7's one-register-file derivative
carry fixes of two faults of the core domain. Releases 1.1 (route-09) and
1.2 (eco-05), the 900 MHz grade, release 1.4's spare base and metal
revision, release 1.5's 3:2 derivative and release 1.6's low-power part
keep both faults.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - Parts with the fixes
     - Parts that keep the faults
   * - ``STATUS`` in a core reset or under the BIST or scan hold
     - Reads zero from at most 10 ``ring_clk`` cycles after the reset or
       hold begins, for as long as it lasts
     - Can show the counts from before the reset or hold, or unknown
       power-up content, during it and just after it
   * - ``STATUS`` after a ring reset
     - Reads zero until the ring takes a copy that the core made after the
       reset, then the current counts
     - After all three resets the ring can take a copy from before them
   * - From loading another instruction after SCAN until the core reset
     - ``disp_ready``, ``st_ready``, ``mreq_valid``, ``vrf_valid`` and
       ``mrsp_credit`` stay low. The other ``mreq_`` and ``vrf_`` outputs
       can carry scan residue
     - If the last scan load left the test hold clear, the core runs from
       scan residue with ``rst_n`` high. The readies can rise and
       ``mreq_valid``, ``vrf_valid`` and ``mrsp_credit`` can go high

On the parts that keep the faults, take no ``STATUS`` read during a core
reset or just after it as the counts since the reset. After a scan test,
keep your core side and memory side from acting on the block's ports from
the loading of another instruction until the exit procedure's resets, which
end the fault (see `Test procedures`_). The exit procedure is the same on
every part.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Content
   * - LEF abstract
     - ``views/eco/vmu.lef``
     - Every pin with its layer and shape, the supply pins on M9, an
       obstruction over the keep-out and its halo on M1 to M7, and
       obstructions over the supply stripes on M8 and M9
   * - Liberty, SS and FF
     - ``views/eco/vmu_slow.lib``, ``views/eco/vmu_fast.lib``
     - Timing models of the functional mode, see `Timing models`_
   * - Constraints, one file per mode
     - ``views/eco/vmu_func.sdc``, ``vmu_shift.sdc``, ``vmu_capture.sdc``,
       ``vmu_bist.sdc``
     - The block's own modes as single files, with the reference registers
       of the port budgets resolved on the layout
   * - GDS
     - ``build/handoff-eco/vmu.gds``
     - The merged layout. The register files are abstracts, so their cells
       are empty.
   * - Netlist
     - ``build/handoff-eco/vmu.v``
     - The routed netlist with scan chains, clock trees and repair buffers,
       without tap, fill and supply connections
   * - Parasitics
     - ``build/handoff-eco/vmu.spef``
     - The layout's SPEF, from the kit's one set of extraction rules
   * - Scan chains
     - ``build/eco/patch/vmu_scan_chains.csv``
     - The order of every chain, see `Scan test`_
   * - Bump landings
     - ``signoff/vmu.power.toml``
     - The drop analysis's sources, written by ``make flow-power``

``make eco-handoff`` builds every view of release 1.2 under
``build/handoff-eco`` from the ECO's layout and checks it, as ``make handoff``
does for release 1.1's layout under ``build/handoff``. The LEF check compares every pin's name, layer and shape
with the DEF, proves the keep-out and its halo obstructed on M1 to M7, and
fails on any signal pin or signal wire on M8 or M9. The Liberty check reads
each model in the timer and compares its ports with the netlist.

The views that you read as text, and the tables on this page, are committed.
Each begins with a line that says it is generated and by which target.
``make eco-handoff-views`` copies them into ``views/eco/`` and
``doc/layout/eco/`` (``make handoff-views``, for release 1.1, into ``views/``
and ``doc/layout/``), and
sign-off's rebuilt check holds every committed copy equal to the one just built,
the Liberty figures within 1% or 0.5 ps. After a new layout you therefore run
``make handoff-views`` and commit the result.

Two builds from one layout give identical views. The header writer drops the
layout tool's stamp and stops on any date or absolute path, and
``make handoff-repeat`` builds the text views a second time and compares them
(all seven identical on the development layout handoff-01). Two builds of the
final layout from clean clones at four threads also gave the same layout and
identical views (route-07). This holds for the four constraint
files as well, so they are committed with the others. They change with every
layout, because their port budgets count from a reference register that is
resolved on the routed clock trees.

Outline
-------

The block is a 2:1 rectangle with its long edges north and south, and its
core is inset by 1.08 um (four rows) on every side. The die's lower left
corner is the origin of both the DEF and the LEF, and the LEF gives the die
size. The floorplan script sizes the die from the synthesized netlist at every
run, for 54% utilization taken over the core less the keep-out and its halo,
as the Adhafera-VMU specification derives in section Area and outline.

.. include:: layout/eco/outline.rst

The 3:2 derivative's outline and keep-out are in section `3:2 derivative`_.

Pins
----

Every signal pin is a small shape on the die edge, at four routing tracks per
pin where the edge allows. The pin script takes the layers of an edge in turn
(M5 then M7 on the north and south edges, M4 then M6 on the west edge) and
opens the second layer only when the first is full. On the north edge the two
layers alternate within a bus, so a bus that lists M5 and M7 has its bits on
both. The tables give, for every bus or slice of a bus, its layers and the
positions of the centres of its first and last bits along the edge. The LEF
holds each bit's exact shape.

The north edge has no pins over the keep-out and its halo. The east edge has
no pins. The 3:2 derivative adds M3 as a third layer on its north edge (see
`3:2 derivative`_).

.. include:: layout/eco/pins.rst

Monitor keep-out
----------------

The block leaves a 24 x 18 um site for the chip's process and voltage
monitor, whose place is in `Outline`_. Its west edge lies one third of the die
width from the block's west edge, and its north edge 20 um below the block's
north edge. The halo is 1 um wide.

The block places no cell in the site or its halo and routes nothing there on
M1 to M7, and its LEF obstructs both on those layers. Its cell rails, M5 and
M6 straps and M7 via stacks stop at the halo. Its M8 and M9 straps cross the
site, and you may take the monitor's supply from them. The block reserves no
routing channel between the site and its edges, so agree any signal path of
the monitor with the block.

Supply and bumps
----------------

``VDD`` and ``VSS`` are pins on M9 only, vertical straps over the whole core
height whose places are in `Outline`_. The M8 straps below them are
obstructions in the LEF. The block's grid is described in the Adhafera-VMU
specification, section Power grid and bumps.

The block is fed only from bumps directly above it, and you must place the
chip's bumps at its sites. The sites form a 50 um checkerboard phased so that
the die centre falls between four bumps. For a die ``W`` wide and ``H`` high
they lie at

    ``x = W/2 ± (25 + 50 i)`` um and ``y = H/2 ± (25 + 50 j)`` um,
    ``i``, ``j`` = 0, 1, 2 and so on,

wherever a 16 um square landing centred on the site lies on the die. The rails
alternate along both rows and columns, and the site nearest the south-west
corner is ``VDD``. Each bump lands on the M9 straps of its own net over that
16 um square, and the drop analysis takes its sources on those landings.

.. include:: layout/eco/bumps.rst

On the fixed die, the ``VDD`` bump at (73.82, 74.41) um
lies over the monitor site. Its current reaches the cells through the M8 and
M9 straps and the via stacks outside the halo.

The limit on static drop is 3% per rail at 1.25 times the power of the
sustained load and store workload with all banks busy. Drop is linear in
current, so sign-off holds the block to 2.4% at the workload's own power. That
2.4% is the block's share of the limit, because the drops of the levels add.
At the workload's 39.8 mW the block dropped 1.86% on ``VDD`` and 1.48% on
``VSS`` in run signoff-07, which left 0.54 points of its share on ``VDD``.
What the chip adds between its supply and the landings (the bumps, the package
and any grid above M9) is not in these figures and must fit within the chip's
own share. The current per rail and per bump is in the Adhafera-VMU
specification, section IR drop. The 3:2 derivative's bump sites are its own
(see `3:2 derivative`_).

Clocks
------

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

Each clock pin feeds a tree inside the block. The table gives the insertion
delay of each tree from its port to the registers, in the functional mode with
the constraints' derates of 5%, on the final layout with its extracted
parasitics (run route-09, ``make flow-clocks`` at each corner). The port
budgets count from the mean, which is the delay that your tree must balance
the block's clock pin against. The register files' clock pins lie within the
range of the registers.

.. list-table:: Insertion delay, rising edge, ps (route-09)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest register
     - Mean
     - Latest register
   * - ``clk``
     - SS
     - 239.8
     - 252.4
     - 270.3
   * - ``clk``
     - FF
     - 132.0
     - 142.6
     - 157.8
   * - ``ring_clk``
     - SS
     - 208.6
     - 214.9
     - 226.3
   * - ``ring_clk``
     - FF
     - 112.5
     - 115.1
     - 119.6
   * - ``tck``
     - SS
     - 114.2
     - 116.8
     - 119.3
   * - ``tck``
     - FF
     - 65.5
     - 68.4
     - 70.4

Hold inside the block was repaired to 10 ps beyond the 10 ps hold
uncertainty, which left +8.9 ps at FF in every mode (signoff-07), so that
your flat timing of the eight instances can read it somewhat worse than the
block's own sign-off without a miss. Your clock must reach ``clk`` with no
more slew than a ``BUFx4_ASAP7_75t_R`` driving the pin gives, which the
constraints assume.

Port timing
-----------

Each port is timed against one clock with a budget for the delay outside the
block. The budget counts from the clock edge as it reaches the block's
registers, at the mean insertion delay of the block's tree. Your side of each
path must take no more than the budget and no less than zero.

.. list-table:: Budget outside the block, ps, by mode
   :header-rows: 1
   :widths: 26 18 14 14 14 14

   * - Ports
     - Clock
     - ``func``
     - ``capture``
     - ``shift``
     - ``bist``
   * - South: ``disp_``, ``st_``, ``vrf_``
     - ``clk``
     - 450
     - 450
     - 4,000
     - 450
   * - North: ``mreq_``, ``mrsp_``
     - ``clk``
     - 650
     - 650
     - 4,000
     - 650
   * - West: ``ring_in_``, ``ring_out_``
     - ``ring_clk``, ``clk`` in scan mode
     - 4,000
     - 500
     - 4,000
     - 4,000
   * - West: ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 8,000
     - 8,000
     - 8,000
     - 8,000
   * - West: ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 450
     - 450
     - 4,000
     - 450

The clock periods are those of `Clocks`_, with ``clk`` at 10 ns in shift. The
west-edge budgets are 40% of their clock's period. ``scan_en`` is held
constant by each mode, so its budget applies to no path. The budgets assume that a
``BUFx4_ASAP7_75t_R`` drives every input, the clocks included, and that every
output drives 5 fF, or 10 fF on the north edge. A weaker driver or a larger
load needs the port timed again with your figures. The asynchronous resets
have no budget, because they are bounded inside the block.

Timing models
~~~~~~~~~~~~~

Each Liberty model is written in a session of its own with only its corner
loaded, from the functional mode without driving cells, so the tables take
your driver's slew. The models give setup and hold at every input and the
clock-to-output of every output against the clock pin, together with each
tree's insertion delay.

* Setup and hold already hold the block's derates. The clock-to-output delays
  and the insertion delays do not, so apply the block's derates (5% early and
  late on cell and net delays) to the block's cell at the top, as the
  block's own modes do.
* Exceptions with ``-to`` are left out. The crossing bounds between the
  clocks therefore do not appear, and an input whose register sits on another
  clock's tree is modelled against that clock (the ``scan_in`` inputs whose
  chains start in the ring domain are modelled against ``ring_clk``).
* The register files have a typical view only, so every figure through them
  is an estimate. The ``st_`` inputs and ``vrf_ready`` reach a register file,
  and each of their pins in both models carries a comment that marks it as an
  estimate. The models' writer finds these pins by tracing the register
  files' data pins back to the ports.

``make check-abstract`` holds the models to the block's own timing. It times
the routed netlist with its SPEF and the functional mode in the layout tool's
timer, which writes the models, and the models in the same constraints, with every port budget at zero and
counted from each clock in turn, and compares setup, hold and the latest and
earliest clock-to-output of every port. A model error is optimistic where the
model asks less of your side than the block needs. The check fails where any
port is more than 10 ps optimistic, which is the hold uncertainty that every
mode holds back, or more than 20 ps pessimistic, where the error only costs
margin. ``make check-abstract-bad`` shows it failing on a slow model whose
``disp_valid`` hold is 50 ps short.

.. list-table:: Worst figure per port group, block and model, ps (route-09, make check-abstract)
   :header-rows: 1
   :widths: 18 10 12 12 12 12 24

   * - Group
     - Figure
     - SS block
     - SS model
     - FF block
     - FF model
     - Largest error, SS and FF
   * - Dispatch
     - setup
     - 177.7
     - 177.7
     - 63.7
     - 63.7
     - 0.0, 0.0
   * - Dispatch
     - hold
     - 162.3
     - 162.3
     - 97.5
     - 97.5
     - 0.0, 0.0
   * - Dispatch
     - latest out
     - 576.6
     - 576.9
     - 295.1
     - 295.4
     - 0.3, 0.3
   * - Dispatch
     - earliest out
     - 410.3
     - 410.2
     - 217.8
     - 217.7
     - 0.1, 0.1
   * - Store data
     - setup (estimate)
     - 448.0
     - 448.0
     - 203.9
     - 203.9
     - 0.0, 0.0
   * - Store data
     - hold (estimate)
     - 104.1
     - 104.1
     - 85.7
     - 85.7
     - 0.0, 0.0
   * - Store data
     - latest out
     - 593.1
     - 593.0
     - 304.8
     - 305.1
     - 0.0, 0.3
   * - Store data
     - earliest out
     - 404.9
     - 404.4
     - 222.4
     - 222.3
     - 0.5 pessimistic, 0.2
   * - Register-file drain
     - setup (estimate)
     - 381.5
     - 381.5
     - 195.7
     - 195.7
     - 0.0, 0.0
   * - Register-file drain
     - hold (estimate)
     - 114.9
     - 114.9
     - 85.7
     - 85.7
     - 0.0, 0.0
   * - Register-file drain
     - latest out
     - 452.9
     - 453.5
     - 230.6
     - 230.9
     - 0.6 pessimistic, 0.3
   * - Register-file drain
     - earliest out
     - 317.1
     - 317.1
     - 170.1
     - 170.1
     - 0.3, 0.1
   * - Memory crossbar
     - setup
     - 171.5
     - 171.5
     - 68.8
     - 68.8
     - 0.0, 0.0
   * - Memory crossbar
     - hold
     - 145.9
     - 145.9
     - 90.8
     - 90.8
     - 0.0, 0.1
   * - Memory crossbar
     - latest out
     - 541.9
     - 542.4
     - 280.5
     - 280.9
     - 0.5 pessimistic, 0.4
   * - Memory crossbar
     - earliest out
     - 334.1
     - 333.9
     - 184.0
     - 183.9
     - 0.4, 0.2
   * - Ring
     - setup
     - 355.2
     - 355.2
     - 182.7
     - 182.8
     - 0.6 pessimistic, 0.3
   * - Ring
     - hold
     - 135.9
     - 135.9
     - 73.7
     - 73.7
     - 0.0, 0.0
   * - Ring
     - latest out
     - 440.5
     - 440.6
     - 219.8
     - 219.7
     - 0.1, 0.1
   * - Ring
     - earliest out
     - 343.4
     - 343.2
     - 180.0
     - 179.9
     - 0.3, 0.2
   * - TAP
     - setup
     - 328.3
     - 328.3
     - 144.6
     - 144.7
     - 0.0, 0.0
   * - TAP
     - hold
     - -40.3
     - -40.3
     - -4.0
     - -4.0
     - 0.0, 0.0
   * - TAP
     - latest out
     - 241.4
     - 241.5
     - 127.0
     - 127.2
     - 0.2, 0.2
   * - TAP
     - earliest out
     - 202.6
     - 202.6
     - 110.2
     - 110.2
     - 0.0, 0.0
   * - Scan
     - setup
     - 28.3
     - 28.3
     - -9.3
     - -9.3
     - 0.0, 0.0
   * - Scan
     - hold
     - 164.4
     - 164.4
     - 97.2
     - 97.2
     - 0.0, 0.0
   * - Scan
     - latest out
     - 573.8
     - 574.0
     - 305.4
     - 305.6
     - 0.6 pessimistic, 0.4
   * - Scan
     - earliest out
     - 342.4
     - 342.1
     - 189.3
     - 189.2
     - 0.6 pessimistic, 0.2

Setup and hold count from the clock edge at the block's clock pin, and the
clock-to-output figures from the launching edge there (the falling edge of
``tck`` for ``tdo``). The TAP's figures are against ``tck``, the ring's against
``ring_clk`` and all others against ``clk``. On route-09 every port of every
group lies within 0.6 ps of the block's own timing at both corners (signoff-07,
``make check-abstract``). The check has failed twice on earlier layouts,
both times while it timed the block in the open timer. On the development
layout handoff-01 the slow model asked 33.1 ps of setup at ``mreq_credit[6]``
where the block needed 44.8 ps, 11.7 ps optimistic, and the layout tool's own
flat timing agreed with the open timer there, so that error was the model's.
On route-07 the ring input's hold was 24.5 ps pessimistic, because the open
timer gives one ``AO332x1`` cell a different delay from the layout tool that
writes the models. The block is now timed in the tool that writes the models,
so the check measures the models' own error. A timer at the top that computes
cell delays differently can differ from these figures by as much.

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

At power-up you assert all three with the clocks running. Their release order
is free, because a configuration fetch that meets a ring reset is answered
once the ring reset ends. You must reset the memory side together with ``rst_n``, so that
no response or credit of a request sent before the reset reaches the block
after it. After ``rst_n`` is released, the block fetches its configuration
from the ring before ``disp_ready`` and ``st_ready`` first rise, 22 to 29
``clk`` cycles later with ``ring_clk`` at 10 ns, or 24 to 33 on the 900 MHz
grade. This window holds when you assert ``rst_n`` after the readies have
risen from the last reset, outside the fetch that follows a commit (from the
commit until ``disp_ready`` rises again), and release it at least 24 ``clk``
cycles (28 on the grade) after the readies last rose at the end of a fetch.
After a reset that comes sooner, the readies rise by the end of the window or
49 ``clk`` cycles (55 on the grade) after they last rose, whichever comes
later. If you assert ``rst_n`` again before the readies have risen, or during
the fetch that follows a commit, the readies rise 4 to 47 ``clk`` cycles
after a four-cycle reset (4 to 54 on the grade), and each further cycle of
reset lowers the upper bound by one, down to the window's end. The figures
are derived in the Adhafera-VMU specification, section Configuration fetch.
What a reset of one domain alone does is given in the Adhafera-VMU
interface, section Resets and test modes.

A test mode is left only through a core reset, after another instruction has
been loaded into the TAP. After scan mode you assert ``ring_rst_n`` and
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
       many requests as you configure. The reset value depends on the part
       (see `Parts`_). Return each credit exactly once, as one cycle of
       ``mreq_credit[k]`` high, and never more than were taken. Return a
       credit only once its request has been executed, because after a
       commit that changes the hash a load on a word's new port could
       otherwise overtake an older store still queued on its old one. Return
       each credit without waiting for later requests, because a commit's
       fetch waits for every credit with dispatch held, and a credit kept
       back hangs the block after a ``COMMIT``.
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

The block's TAP is one member of the chip's JTAG chain, and follows IEEE
1149.1 with a 4-bit instruction register. You connect ``tdi`` and ``tdo`` to
its neighbours in the chain, and drive ``tck``, ``tms`` and ``trst_n`` as for
the other members. The TAP samples ``tms`` and ``tdi`` on the rising edge of
``tck`` and changes ``tdo`` on the falling edge, so you sample ``tdo`` at the
next rising edge. Outside the Shift states ``tdo`` is driven 0. ``tck`` runs at
50 MHz at most.

``trst_n`` low puts the TAP into Test-Logic-Reset at once, without ``tck``.
Five ``tck`` cycles with ``tms`` high do the same from any state. Either way
IDCODE is selected and both test modes are off. Update-IR and Update-DR act on
the rising edge that leaves the Update state, so an instruction takes effect
as the TAP returns to Run-Test/Idle.

.. list-table:: Instructions
   :header-rows: 1

   * - Code (``tdi`` order, first bit first)
     - Name
     - Data register
     - Test modes after Update-IR
   * - ``4'b0001`` (1, 0, 0, 0)
     - IDCODE
     - 32 bits, captures ``32'h1ADA_F001``
     - both off
   * - ``4'b0010`` (0, 1, 0, 0)
     - SCAN
     - bypass, 1 bit, captures 0
     - scan mode on, BIST mode off
   * - ``4'b0011`` (1, 1, 0, 0)
     - BIST
     - BIST register, 16 bits
     - BIST mode on, scan mode off
   * - ``4'b1111`` and every other code
     - BYPASS
     - bypass, 1 bit, captures 0
     - both off

Every scan below starts and ends in Run-Test/Idle. Bits go in on ``tdi`` and
come out on ``tdo`` least significant bit first, and each row is one ``tck``
cycle.

.. list-table:: TAP sequences
   :header-rows: 1
   :widths: 22 28 50

   * - Sequence
     - ``tms``, one value per cycle
     - What happens
   * - Reset by ``tms``
     - 1, 1, 1, 1, 1, then 0
     - Test-Logic-Reset, then Run-Test/Idle
   * - Instruction scan of code ``c``
     - 1, 1, 0, 0, then 0, 0, 0, 1 while ``tdi`` carries ``c[0]`` to
       ``c[3]``, then 1, 0
     - Select-DR, Select-IR, Capture-IR, Shift-IR. The shift cycles put out
       the captured ``4'b0101`` (1, 0, 1, 0), and the last of them leaves for
       Exit1-IR. Update-IR, then Run-Test/Idle, where the code takes effect.
   * - Data scan of ``n`` bits
     - 1, 0, 0, then ``n - 1`` zeros and a 1 while ``tdi`` carries bits 0 to
       ``n - 1``, then 1, 0
     - Select-DR, Capture-DR, Shift-DR. The shift cycles put out the captured
       bits 0 to ``n - 1``. Update-DR, then Run-Test/Idle.

To read the IDCODE, reset the TAP and make a 32-bit data scan. ``tdo`` gives
``32'h1ADA_F001``, bit 0 (a 1) first. Its version field (bits 31:28) differs
between the parts (see `Parts`_). Its manufacturer field (bits 11:1) is zero
until the chip sets it, which is the constant ``ID_VALUE`` in the TAP's RTL.
A change of it needs a new layout on releases 1.1 and 1.2 and the 900 MHz
grade, and a metal change on release 1.4's layouts (see `Spare cells`_). To
check BYPASS, load ``4'b1111`` and make an ``n + 1``-bit data scan. ``tdo``
gives a 0 and then your first ``n`` bits of ``tdi``, one cycle late.

Scan test
~~~~~~~~~

Every flop of the block is a scan flop on one of 24 chains, except the reset
synchronizers and the TAP's flops. On the parts with the fixes of `Fixes of
the core domain`_, three more flops are on no chain: the scan exit hold
(``u_test_hold.scan_exit_hold``) and its two-flop synchronizer of scan mode
(``u_test_hold.u_scan_mode_sync``), which keep the core in reset after scan
mode whatever the last load left. The test hold (``u_test_hold.hold``)
stays on its chain on every part, so your pattern sets the core's reset in
capture. On release 1.4's layouts the unused spare
flops are scan flops on no chain, with their clock tied low (see `Spare
cells`_). Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.
``scan_en`` selects shift and is also the test enable of every
clock gate. The chains are stitched in placement order after global placement,
so they exist only in the routed netlist, and the synthesized netlist has none.
A lockup latch (``DLLx1``, named ``scan_lockup_*``) sits wherever a chain
passes between the ``clk`` tree and the ring domain's tree.

The chains file lists every chain element in order, one row each.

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
     - Flop or lockup latch, as named in the routed netlist
   * - ``cell``
     - Library cell, or ``port``
   * - ``clock``
     - ``clk`` or ``ring`` for the tree that clocks the element, empty for a
       port

The scan flops (``SDFHx1`` to ``SDFHx3``) have only an inverted output, so each
one inverts the bit that it passes on, and a chain with an odd number of flops
inverts from ``scan_in`` to ``scan_out``. A lockup latch adds no shift cycle.

The ECO put each of its 11 new flops into the chain of the register beside
it, next to that register, so chains 6, 11 and 15 grew. The table is written
by ``scripts/chain_table.py`` from the chains file of the ECO's layout.

.. include:: layout/eco/chains.rst

So a full load takes 459 shift cycles, 4.59 us at 100 MHz, on release 1.2
(455 on release 1.1).
The bit that you put on ``scan_in[i]`` before a rising edge of ``clk`` appears
on ``scan_out[i]`` before the rising edge that comes a chain length later.
Shorter chains take their first bits of a load as padding.

Test procedures
~~~~~~~~~~~~~~~

To run a scan test on the tester:

#. Enter. Hold ``trst_n``, ``rst_n`` and ``ring_rst_n`` high, reset the TAP by
   ``tms`` and load SCAN (``4'b0010``) with an instruction scan. From the
   Update-IR edge on, the ring domain is clocked from ``clk``, each domain
   takes its synchronous reset straight from its reset port, and the readies
   are held low. Leave the TAP in Run-Test/Idle with ``tms`` low. ``tck`` may
   then stop, and ``ring_clk`` is not used.
#. Load. Raise ``scan_en`` and apply one bit to each ``scan_in`` per ``clk``
   cycle, at 100 MHz at most (10 ns, the shift mode's period). Change the
   inputs while ``clk`` is low. Keep ``rst_n`` and ``ring_rst_n`` high, since
   a low reset port resets its domain in scan mode.
#. Capture. Lower ``scan_en`` with ``clk`` low, at least one shift period
   before the next rising edge, since the modes hold ``scan_en`` constant and
   do not time its change. Apply the pattern's functional inputs, give the
   capture pulses on ``clk`` at 800 MHz at most (1.25 ns, the capture mode's
   period), and read the pattern's functional outputs.
#. Unload. Raise ``scan_en`` again, with the same margin, and shift out while
   the next load shifts in. Each ``scan_out`` shows the bit of the last flop of
   its chain before each rising edge.
#. Exit. Load another instruction, for example BYPASS (``4'b1111``), which
   turns scan mode off. Then assert ``ring_rst_n`` and ``rst_n`` together for
   at least four cycles of each clock with ``clk`` and ``ring_clk`` running,
   reset the memory side with them, release ``ring_rst_n``, and release
   ``rst_n`` at least three ``ring_clk`` cycles later. The block then fetches
   the ring's reset configuration and raises its readies. On the parts with
   the fixes, ``disp_ready``, ``st_ready``, ``mreq_valid``, ``vrf_valid`` and
   ``mrsp_credit`` stay low from the loading of the instruction until the
   readies rise, and the other ``mreq_`` and ``vrf_`` outputs can carry scan
   residue meanwhile, so take nothing from them. On the other parts these
   ports can become active from the residue in that time (see `Fixes of the
   core domain`_).

To run the memory BIST, which applies March C- to all 14 register files at
once with all-0 and all-1 words:

#. Enter. With ``clk`` running at 800 MHz at most (900 MHz on the grade's
   layout) and every reset high, load
   BIST (``4'b0011``). Three ``clk`` cycles after Update-IR the core domain
   holds its functional logic in reset, lowers every ready and ignores every
   input.
#. Start. Make a 16-bit data scan with bit 0 set (``tdi`` 1, then fifteen 0s).
   Update-DR drops the BIST request, and the run starts when the request
   rises again at a later rising ``tck`` edge. That is the next edge, or up
   to the third after an earlier run that ``trst_n`` has not cleared.
#. Wait. Stay in Run-Test/Idle with ``tms`` low for at least 60 ``tck``
   cycles, with ``tck`` running and ``clk`` running at its rated frequency.
   ``tck`` must run until the run has started, because no run starts while
   it is stopped. The run ends at most 647 ``clk`` cycles after the request
   rises, so at most 868.8 ns after Update-DR at 800 MHz and 778.8 ns at
   900 MHz with ``tck`` at 50 MHz. The TAP takes the result two ``tck``
   cycles later, so 60 ``tck`` cycles (1,200 ns at 50 MHz) cover both.
#. Read. Make a 16-bit data scan with ``tdi`` held at 0, so that Update-DR
   starts no new run. Bit 0 comes out first.
#. Exit. Load another instruction, for example BYPASS (``4'b1111``), then
   pulse ``rst_n`` for at least four ``clk`` cycles together with the memory
   side's reset. A core reset while BIST is still loaded leaves the core held.

.. list-table:: BIST register at Capture-DR
   :header-rows: 1

   * - Bits
     - Meaning
   * - 0
     - Done: the last run has ended. Reads 0 after a core reset until a run
       has ended.
   * - 1
     - Fail: some register file failed the last run
   * - 9:2
     - Bank queue register files 0 to 7 failed
   * - 13:10
     - Load data queue register files 0 to 3 failed
   * - 15:14
     - Store data queue register files 0 and 1 failed

Bits 15:1 read 0 until done is set. A passing run reads ``16'h0001``. A 1 in
bit 0 at any later Update-DR in BIST mode starts a new run and abandons one
that is still going.

Each procedure runs as a simulation of the routed netlist. The first two are
project checks, which take the netlist as ``CHECK_NETLIST``, and the third is
a bench test that sign-off's gatesim check runs on the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Simulation
     - What it runs
     - Result on route-09 (signoff-07)
   * - ``make check-scan``
     - Resets the TAP, loads SCAN through the TAP pins, raises ``scan_en``
       and shifts a different random sequence through each of the 24 chains
       at 10 ns, comparing every ``scan_out`` with its input a chain length
       later
     - passed, 24 chains
   * - ``make check-bist``
     - Loads BIST, starts a run and polls the register, first with the
       register-file models and then with one stuck cell in bank queue 5
     - passed, ``16'h0001`` and then ``16'h0083``
   * - ``+test=tap`` in sign-off's gatesim check
     - Reads the IDCODE after a reset by ``tms``, loads IDCODE and BYPASS and
       an unused code and shifts through them, runs BIST in mid-traffic and
       reads done at 60 ``tck`` cycles, then enters scan mode, holds
       ``scan_en`` high for 180 cycles and low for 20 with ``clk`` at
       1.25 ns, and leaves through the ring and core resets. It also ends a
       BIST run by ``trst_n`` alone with six loads outstanding and checks
       that no ready rises until ``rst_n``
     - passed (gatesim, 22 of 22 items)

On the parts with the fixes, ``make check-scan`` runs with the scan exit
(``CHECK_SCAN_EXIT=1``). After the shift comparison it leaves scan mode
from a load that clears the test hold and requires the ports above to stay
low until the exit resets, and then the readies to rise. The Project checks
page describes it.

No simulation compares the values captured in capture mode, because the block
has no test patterns. The bench's ``+test=tap`` runs the capture cycles and
the exit, and checks that the block comes back with the ring's reset
configuration.

Spare cells
-----------

Release 1.4's layouts hold spare cells, so that a later change of the
800 MHz part can be made in metal and vias alone and your chip keeps its base
masks. The layouts of releases 1.1 and 1.2 and of the 900 MHz grade hold
none, and any change to them needs new base layers. The 3:2 derivative of
release 1.5 holds the same groups on a grid of its own (see
`3:2 derivative`_).

There are 100 groups on a staggered grid of 10 rows of 10. Every standard
cell lies within 12.1 um of a group, apart from those in the hold-buffer
channels between the load-queue register files, which lie within 17.3 um. Each group holds ``INVx1``,
``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1`` and ``AO22x1``
in RVT, ``INVx1``, ``BUFx2`` and ``NAND2x1`` in LVT, and a ``TIELOx1`` and a
``TIEHIx1``. Every fourth group also holds two ``SDFHx1`` flops and an
``ICGx1``. Every spare input is tied through its group's tie cells and every
output is open. The Adhafera-VMU specification, section Spare cells, gives
their area, grid, names and ties.

A metal change on these layouts keeps to these limits:

* No cell can be added, moved or resized. A change uses the spares that the
  revision has not used. The spare maps, ``doc/layout/spare/spares.rst``
  and ``doc/layout/metal/spares.rst``, list every group with its place and
  cells, and the second marks the 75 cells that the revision uses and the
  nets that they drive.
* AND, OR, XOR and XNOR are built from the group's cells, and hold fixes use
  the spare buffers.
* The threshold voltage is a base layer, so a path that needs LVT at
  800 MHz takes the LVT inverter, buffer or NAND2.
* A spare flop that the change uses is stitched in metal into the nearest
  chain that keeps the chains within 8 flops of each other, so scan stays
  full. The chains file and the chain table are then written again, and
  your tester takes the new chain lengths.
* The router moves the wires of neighbouring nets as well as the changed
  ones (release 1.2's ECO took the wires off 684 nets, and sign-off counted
  909 rerouted), so the whole block is timed again in all four modes at SS
  and FF, and its Liberty models and SDCs are written again.

3:2 derivative
--------------

Release 1.5's 3:2 derivative is release 1.4's 800 MHz part, with the metal
revision's function, laid out again in a 3:2 outline. This section gives
what a chip that places it needs beyond the rest of this page. The
Adhafera-VMU specification, section 3:2 derivative, derives its outline,
pins, grid, spares and budgets.

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The derivative's views are its own. Its LEF differs from the 2:1 parts' in
its die, pins and obstructions, and its Liberty models, insertion delays and
SDCs come from its own layout, so take none of them from another part.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Content
   * - LEF abstract
     - ``views/3to2/vmu.lef``
     - As under `Views`_, on the derivative's die, with its pins on M3, M4,
       M5 and M7
   * - Liberty, SS and FF
     - ``views/3to2/vmu_slow.lib``, ``views/3to2/vmu_fast.lib``
     - Timing models of the functional mode, see `Timing models`_
   * - Constraints, one file per mode
     - ``views/3to2/vmu_func.sdc``, ``vmu_shift.sdc``, ``vmu_capture.sdc``,
       ``vmu_bist.sdc``
     - The block's own modes, with the reference registers of the port
       budgets resolved on the derivative's layout
   * - GDS
     - ``build/handoff-3to2/vmu.gds``
     - The merged layout, with the register files as abstracts
   * - Netlist
     - ``build/handoff-3to2/vmu.v``
     - The routed netlist with scan chains, clock trees, repair buffers and
       spare cells, without tap, fill and supply connections
   * - Parasitics
     - ``build/handoff-3to2/vmu.spef``
     - The layout's SPEF
   * - Scan chains
     - ``build/flow3to2/vmu_scan_chains.csv``
     - The order of every chain, see `Scan test`_
   * - Bump landings
     - ``signoff/vmu_3to2.power.toml``
     - The drop analysis's sources, written by ``make derivative-power``
       from the derivative's routed layout

The derivative's tables stand in ``doc/layout/3to2/``: ``outline.rst``
(die, core, pin shapes, keep-out and supply pins), ``pins.rst`` (every bus
or slice of a bus with its layers and the positions of its first and last
bits), ``bumps.rst`` (bump sites and rails), ``chains.rst`` (chain lengths)
and ``spares.rst`` (the spare map). They are generated from the
derivative's routed layout, like the committed views, and sign-off's rebuilt
check holds the committed copies of the views and tables equal to the ones
just built (``make derivative-handoff-views`` writes them).

Outline and keep-out of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 170.91 x 113.94 um, a 3:2 rectangle with its long edges north
and south, and its lower left corner is the origin of the DEF and the LEF.
The core is inset by 1.08 um (four rows) on every side, x 1.08 to 169.83 um
and y 1.08 to 112.86 um. The die is fixed; it is not sized from the netlist.

The monitor site follows the released rule of `Monitor keep-out`_: 24 x 18
um, its west edge a third of the die width from the block's west edge and
its north edge 20 um below the block's north edge. It spans x 56.97 to
80.97 um and y 75.94 to 93.94 um, and with its 1 um halo x 55.97 to 81.97
um and y 74.94 to 94.94 um. The block places no cell and routes nothing on
M1 to M7 in the site or its halo, and its LEF obstructs both on those
layers. Its M8 and M9 straps cross the site, and you may take the monitor's
supply from them.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The derivative has the released ports on the released edges, in exactly
the order along each edge of the metal revision's layout (its abstract,
``views/metal/vmu.lef``), so each bus keeps its bit order. Where two
neighbouring pins of that layout lie within a few nanometres on M5 and M7,
the derivative keeps their order too. The pins
are placed at four routing tracks each, and no pin lies over the keep-out
and its halo. The east edge has no pins.

.. list-table:: Pin segments of the derivative
   :header-rows: 1

   * - Edge
     - Segment (um)
     - Ports
     - Layers
   * - North
     - x 2.08 to 54.97, a quarter for each port
     - ``mreq_`` ports 0 to 3
     - M5, M7, M3
   * - North
     - x 82.97 to 117.82
     - ``mrsp_``
     - M5, M7, M3
   * - North
     - x 117.82 to 168.83, a quarter for each port
     - ``mreq_`` ports 4 to 7
     - M5, M7, M3
   * - South
     - x 2.08 to 59.82
     - ``st_``
     - M5
   * - South
     - x 59.82 to 111.09
     - ``disp_``, with ``clk`` and ``rst_n`` in the middle
     - M5
   * - South
     - x 111.09 to 168.83
     - ``vrf_``
     - M5
   * - West
     - y 2.08 to 111.86, from the south
     - ``scan_``, TAP, ``ring_``
     - M4

The north edge is shorter than on the 2:1 parts, and M5 and M7 alone cannot
give its 1,288 pins four tracks each, so every north segment also takes M3.
The three layers alternate within a bus, so your route to the memory
crossbar must reach pins on M3 as well as on M5 and M7. The south and west
edges keep one layer each. ``doc/layout/3to2/pins.rst`` gives each bus's
layers and positions, and the LEF holds each bit's exact shape.

Supply and bumps of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins and grid are those of `Supply and bumps`_, laid over the
derivative's die, and its bump sites follow the same rule. On its die they
lie at x = 10.455, 60.455, 110.455 and 160.455 um and y = 31.97 and
81.97 um, eight sites, four a rail:

.. list-table:: Bump sites of the derivative, 16 um landings on a 50 um checkerboard
   :header-rows: 1

   * - y (um)
     - x = 10.455
     - x = 60.455
     - x = 110.455
     - x = 160.455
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

You must place the chip's bumps at these sites when you place the
derivative. The ``VDD`` bump at (60.455, 81.97) um lies over the monitor
site; its current reaches the cells through the M8 and M9 straps and the via
stacks outside the halo. The derivative is held to the same 2.4% of static
drop at the workload's power, and dropped 1.96% on ``VDD`` and 1.76% on
``VSS`` on its routed layout (signoff-3to2-02, an estimate). ``doc/layout/3to2/bumps.rst``
gives the sites as generated from the routed layout.

Timing, test and spares of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative runs at the 800 MHz part's clocks with the 800 MHz part's
port budgets (`Port timing`_). Its insertion delays are in its own Liberty
models, and your tree balances its clock pin against those.

Its TAP, BIST and scan test are the metal revision's, and the IDCODE reads
``32'h2ADA_F001``. Its 24 chains are stitched for its own placement, so
their order and lengths are its own: on its first placed layout (run
d3to2-01) they hold 454 and 455 flops, and ``doc/layout/3to2/chains.rst``
gives the lengths of the layout that release 1.5 ships.

It holds the spare groups of `Spare cells`_, with the same cells, ties and
names, on a grid derived from its own core, and its unused spare flops are
scan flops on no chain with their clock tied low. A later change of the
derivative can therefore be made in metal and vias alone, under the limits
of `Spare cells`_. ``doc/layout/3to2/spares.rst`` maps its groups.

Low-power part
--------------

Release 1.6's low-power part is release 1.4's 800 MHz part, with the metal
revision's function, laid out again with added clock gates so that it takes
less power at the workload. This section gives what a chip that
places it needs beyond the rest of this page. The Adhafera-VMU
specification, section Low-power part, describes the gates and derives the
power.

The part drops into the metal revision's place in your floorplan. Its
outline, ports, pin shapes, pin order along each edge, keep-out and bump
landings are the revision's, and sign-off holds the outline, ports, pins and
pin order against the revision's layout (run metal-07). Its LEF pins equal
the revision's, 1,876 pins with none different, so a floorplan and a route
made for the metal revision take it unchanged. Its ``ID`` reads
``32'h564D_5502``, its IDCODE is ``32'h2ADA_F001`` and ``CREDITS`` resets to
six credits a port, the revision's values (see `Parts`_). Everything else on
this page holds for it as for the metal revision.

Views of the low-power part
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty models, insertion delays and SDCs come from the part's
layout, so take them from its views and not from the revision's.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Content
   * - LEF abstract
     - ``views/lp/vmu.lef``
     - As under `Views`_, with pins equal to ``views/metal/vmu.lef``
   * - Liberty, SS and FF
     - ``views/lp/vmu_slow.lib``, ``views/lp/vmu_fast.lib``
     - Timing models of the functional mode, see `Timing models`_
   * - Constraints, one file per mode
     - ``views/lp/vmu_func.sdc``, ``vmu_shift.sdc``, ``vmu_capture.sdc``,
       ``vmu_bist.sdc``
     - The block's own modes, with the reference registers of the port
       budgets resolved on the part's layout
   * - GDS
     - ``build/handoff-lp/vmu.gds``
     - The merged layout, with the register files as abstracts
   * - Netlist
     - ``build/handoff-lp/vmu.v``
     - The routed netlist with scan chains, clock trees, clock gates, repair
       buffers and spare cells, without tap, fill and supply connections
   * - Parasitics
     - ``build/handoff-lp/vmu.spef``
     - The layout's SPEF
   * - Scan chains
     - ``build/flowlp/vmu_scan_chains.csv``
     - The order of every chain, see `Scan test`_
   * - Bump landings
     - ``signoff/vmu.power.toml``
     - The metal revision's landings, which the part keeps

The part's tables stand in ``doc/layout/lp/``. Its outline, pin and bump
tables equal the metal revision's, and ``chains.rst`` and ``spares.rst``
give its chain lengths and spare map. ``make lp-handoff-views`` writes
the committed views and tables, and sign-off's rebuilt check holds them
equal to the ones just built.

Power of the low-power part
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take the part's power from the table below for your chip's budget. Each
figure is an estimate, because the register files' power comes from their
typical-only views.

.. list-table:: Power at the workload for the chip budget
   :header-rows: 1

   * - Figure
     - Metal revision
     - Low-power part
   * - Power of one unit
     - 39.9 mW (lp-baseline)
     - 38.2 mW (lp-07-power)
   * - Of it in the register files
     - 29.1 mW
     - 29.1 mW
   * - Eight units of a chip
     - 319.6 mW
     - 305.3 mW
   * - Static IR drop, worst rail
     - 1.86% (signoff-metal-02)
     - 1.76% (signoff-lp-01)

The eight units of a chip take 14.3 mW less than with the metal revision.
The part is held to the same 2.4% of static drop at the workload's power
(`Supply and bumps`_), on the same bump sites.

Timing, test and spares of the low-power part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The part runs at the 800 MHz part's clocks with the 800 MHz part's port
budgets (`Port timing`_). Its clock tree is new, built with a skew limit
of 40 ps, and its insertion delays are in its Liberty models, so your tree
balances its clock pin against those.

Its TAP, BIST and scan test are the metal revision's. The new clock gates
take ``scan_en`` as their test enable, like the released gates, so all
registers are clocked in scan shift and the test procedures on this page
are unchanged. Its 24 chains are stitched for the new placement. They hold 454
and 455 flops with four lockup latches, and ``doc/layout/lp/chains.rst``
gives each chain.

It holds the spare groups of `Spare cells`_, 1,275 cells in 100 groups on
lp-07 with the same cells, ties and names, and ``doc/layout/lp/spares.rst``
maps them.
A later change of the part can therefore be made in metal and vias alone,
under the limits of `Spare cells`_.

Derivative with one register-file type
--------------------------------------

Release 1.7's derivative is release 1.6's low-power part with its eight
bank queues on the 64 x 64 register file, laid out again in a 2:1 outline
of its own, for a chip that uses one register-file type. This section gives
what a chip that places it needs beyond the rest of this page. The
Adhafera-VMU specification, section Derivative with one register-file type,
derives its outline, pins, grid and budgets.

The derivative has the low-power part's function with the fixes of `Fixes
of the core domain`_, cycle for cycle, and the low-power part's ports on the same edges in the same order along each edge,
so your buses keep their bit order. Its ``ID`` reads ``32'h564D_5502``, its
IDCODE is ``32'h2ADA_F001`` and ``CREDITS`` resets to six credits a port,
the values of the metal revision and the low-power part (see `Parts`_). Its
outline, pin places, keep-out and bump sites are its own, so it takes a
place of its own in your floorplan. Everything else on this page holds for
it as for the low-power part.

Telling the derivative from the low-power part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software cannot tell the two parts apart. ``ID`` and the IDCODE are the
same, and no ring register, port or TAP instruction differs. A BIST run
through the TAP takes the same 647 ``clk`` cycles on both, because the
engine walks 64 addresses on every part, and on fault-free register files
both read the same result. A defect in the upper 32 words or top 18 bits of
a bank-queue macro fails BIST on the derivative alone, but that is a test
result and not an identification.

Your chip therefore knows which part it holds from its own design data. The
derivative's LEF gives a die of 209.52 x 104.76 um, where the low-power
part's gives 197.64 x 98.82 um, and its netlist and GDS take the master
``fakeregfile_64x64`` for the bank queues' macros
(``g_bank[*].u_bank_rf.u_macro``), where the low-power part's take
``fakeregfile_32x46``. If your software must know which part it runs on,
give it that from your chip's own identification.

Views of the one-register-file derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's views are its own. Its LEF differs from the released
parts' in its die, pins and obstructions, and its Liberty models, insertion
delays and SDCs come from its own layout, so take none of them from another
part.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Content
   * - LEF abstract
     - ``views/rf64/vmu.lef``
     - As under `Views`_, on the derivative's die, with its pins on M4,
       M5 and M7
   * - Liberty, SS and FF
     - ``views/rf64/vmu_slow.lib``, ``views/rf64/vmu_fast.lib``
     - Timing models of the functional mode, see `Timing models`_
   * - Constraints, one file per mode
     - ``views/rf64/vmu_func.sdc``, ``vmu_shift.sdc``, ``vmu_capture.sdc``,
       ``vmu_bist.sdc``
     - The block's own modes, with the reference registers of the port
       budgets resolved on the derivative's layout
   * - GDS
     - ``build/handoff-rf64/vmu.gds``
     - The merged layout, with the register files as abstracts
   * - Netlist
     - ``build/handoff-rf64/vmu.v``
     - The routed netlist with scan chains, clock trees, clock gates,
       repair buffers and spare cells, without tap, fill and supply
       connections
   * - Parasitics
     - ``build/handoff-rf64/vmu.spef``
     - The layout's SPEF
   * - Scan chains
     - ``build/flowrf64/vmu_scan_chains.csv``
     - The order of every chain, see `Scan test`_
   * - Bump landings
     - ``signoff/vmu_rf64.power.toml``
     - The drop analysis's sources, written by ``make rf64-power`` from the
       derivative's routed layout

The derivative's tables stand in ``doc/layout/rf64/``: ``outline.rst``
(die, core, pin shapes, keep-out and supply pins), ``pins.rst`` (every bus
or slice of a bus with its layers and the positions of its first and last
bits), ``bumps.rst`` (bump sites and rails), ``chains.rst`` (chain lengths)
and ``spares.rst`` (the spare map). ``make rf64-handoff-views`` writes the
committed views and tables, and sign-off's rebuilt check holds them equal
to the ones just built.

Outline and keep-out of the one-register-file derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 209.52 x 104.76 um, a 2:1 rectangle with its long edges north
and south, and its lower left corner is the origin of the DEF and the LEF.
The core is inset by 1.08 um (four rows) on every side, x 1.08 to
208.44 um and y 1.08 to 103.68 um. The die is fixed. It is not sized from
the netlist.

The monitor site follows the released rule of `Monitor keep-out`_: 24 x 18
um, its west edge a third of the die width from the block's west edge and
its north edge 20 um below the block's north edge. It spans x 69.84 to
93.84 um and y 66.76 to 84.76 um, and with its 1 um halo x 68.84 to
94.84 um and y 65.76 to 85.76 um. The block places no cell and routes
nothing on M1 to M7 in the site or its halo, and its LEF obstructs both on
those layers. Its M8 and M9 straps cross the site, and you may take the
monitor's supply from them.

Pins of the one-register-file derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has the released ports on the released edges, in exactly
the order along each edge of the low-power part's layout (its abstract,
``views/lp/vmu.lef``, whose pins equal the metal revision's), so each bus
keeps its bit order. The pins are placed at four routing tracks each, and
no pin lies over the keep-out and its halo. The east edge has no pins.

.. list-table:: Pin segments of the one-register-file derivative
   :header-rows: 1

   * - Edge
     - Segment (um)
     - Ports
     - Layers
   * - North
     - x 2.08 to 67.84, a quarter for each port
     - ``mreq_`` ports 0 to 3
     - M5, M7
   * - North
     - x 95.84 to 141.14
     - ``mrsp_``
     - M5, M7
   * - North
     - x 141.14 to 207.44, a quarter for each port
     - ``mreq_`` ports 4 to 7
     - M5, M7
   * - South
     - x 2.08 to 73.33
     - ``st_``
     - M5
   * - South
     - x 73.33 to 136.19
     - ``disp_``, with ``clk`` and ``rst_n`` in the middle
     - M5
   * - South
     - x 136.19 to 207.44
     - ``vrf_``
     - M5
   * - West
     - y 2.08 to 102.68, from the south
     - ``scan_``, TAP, ``ring_``
     - M4

The north edge is longer than on the released parts, and its 1,288 pins
take M5 and M7 alone, as there, and not M3 as on the 3:2 derivative.
``doc/layout/rf64/pins.rst`` gives each bus's layers and positions, and the
LEF holds each bit's exact shape.

Supply and bumps of the one-register-file derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins and grid are those of `Supply and bumps`_, laid over the
derivative's die, and its bump sites follow the same rule. On its die they
lie at x = 29.76, 79.76, 129.76 and 179.76 um and y = 27.38 and 77.38 um,
eight sites, four a rail:

.. list-table:: Bump sites of the one-register-file derivative, 16 um landings on a 50 um checkerboard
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

You must place the chip's bumps at these sites when you place the
derivative. The ``VDD`` bump at (79.76, 77.38) um lies over the monitor
site. Its current reaches the cells through the M8 and M9 straps and the
via stacks outside the halo. The derivative is held to the same 2.4% of
static drop at the workload's power. ``doc/layout/rf64/bumps.rst`` gives
the sites as generated from the routed layout.

Power of the one-register-file derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take the derivative's power from the table below for your chip's budget.
Each figure is an estimate, because the register files' power comes from
the statement of work's figure for each macro and from their typical-only
views. Sign-off charges every 64 x 64 macro 2.5 mW, although a bank queue
uses half its words and 46 of its 64 bits, so for the bank queues the
figure is an upper bound.

.. list-table:: Power at the workload for the chip budget
   :header-rows: 1

   * - Figure
     - Low-power part
     - Derivative
   * - Power of one unit
     - 38.2 mW (signoff-lp-01)
     - 46.6 mW (signoff-rf64-04)
   * - Stated register-file power
     - 27 mW
     - 35 mW
   * - Eight units of a chip
     - 305.3 mW
     - 372.8 mW
   * - Static IR drop
     - 1.76% worst rail (signoff-lp-01)
     - 2.00% ``VDD``, 1.64% ``VSS`` (signoff-rf64-04)

Timing, test and spares of the one-register-file derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative runs at the 800 MHz part's clocks with the 800 MHz part's
port budgets (`Port timing`_). Its clock tree is built for its own
placement with the low-power part's skew limit of 40 ps, and its insertion
delays are in its own Liberty models, so your tree balances its clock pin
against those.

Its TAP, BIST and scan test are the low-power part's with the scan exit
fix, and the test procedures on this page are unchanged. BIST now tests every word and bit of
the bank queues' macros, so a run can fail on a defect in a part of a macro
that the function never uses. Its 24 chains are stitched for its own
placement, so their order and lengths are its own: on the derivative's
layout (run rf64-03) they hold 454 and 455 flops with 5 lockup latches,
and
``doc/layout/rf64/chains.rst`` gives each chain.

It holds the spare groups of `Spare cells`_, with the same cells, ties and
names, on a grid derived from its own core, and ``doc/layout/rf64/spares.rst``
maps them. A later change of the derivative can therefore be made in metal
and vias alone, under the limits of `Spare cells`_.

800 MHz part of release 1.8
---------------------------

Release 1.8's 800 MHz part is release 1.4's metal revision with the fixes
of `Fixes of the core domain`_, laid out again through the released flow
and settings. This section gives what a chip that places it needs beyond
the rest of this page.

The part drops into the metal revision's place in your floorplan. Its
outline, ports, pin shapes, pin order along each edge, keep-out and bump
landings are the revision's, and sign-off holds the outline, ports, pins
and pin order against the revision's layout (run metal-07). A floorplan and
a route made for the metal revision therefore take it unchanged. Its ``ID``
reads ``32'h564D_5502``, its IDCODE is ``32'h2ADA_F001`` and ``CREDITS``
resets to six credits a port, the revision's values (see `Parts`_).
Placement, logic, clock tree and wires are new. Everything else on this
page holds for it as for the metal revision.

Views of the 800 MHz part of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty models, insertion delays and SDCs come from the part's layout
(run fix800-01), so take them from its views and not from the revision's.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Content
   * - LEF abstract
     - ``views/800/vmu.lef``
     - As under `Views`_, with pins equal to ``views/metal/vmu.lef``
   * - Liberty, SS and FF
     - ``views/800/vmu_slow.lib``, ``views/800/vmu_fast.lib``
     - Timing models of the functional mode, see `Timing models`_
   * - Constraints, one file per mode
     - ``views/800/vmu_func.sdc``, ``vmu_shift.sdc``, ``vmu_capture.sdc``,
       ``vmu_bist.sdc``
     - The block's own modes, with the reference registers of the port
       budgets resolved on the part's layout
   * - GDS
     - ``build/handoff-800/vmu.gds``
     - The merged layout, with the register files as abstracts
   * - Netlist
     - ``build/handoff-800/vmu.v``
     - The routed netlist with scan chains, clock trees, repair buffers and
       spare cells, without tap, fill and supply connections
   * - Parasitics
     - ``build/handoff-800/vmu.spef``
     - The layout's SPEF
   * - Scan chains
     - ``build/flow800/vmu_scan_chains.csv``
     - The order of every chain, see `Scan test`_
   * - Bump landings
     - ``signoff/vmu.power.toml``
     - The metal revision's landings, which the part keeps

The part's tables stand in ``doc/layout/800/``. Its outline, pin and bump
tables equal the metal revision's, and ``chains.rst`` and ``spares.rst``
give its chain lengths and spare map. ``make fix800-handoff-views`` writes
the committed views and tables, and sign-off's rebuilt check holds them
equal to the ones just built (``make signoff-fix800``).

Timing, test and spares of the 800 MHz part of release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The part runs at the 800 MHz part's clocks with the 800 MHz part's port
budgets (`Port timing`_). Its insertion delays are in its own Liberty
models, so your tree balances its clock pin against those.

Its TAP and BIST are the metal revision's, and its scan test is the
revision's with the scan exit fix, so the test procedures on this page are
unchanged. Its 24 chains are stitched for the new placement, without the
scan exit hold and its synchronizer, and ``doc/layout/800/chains.rst``
gives each chain.

It holds the spare groups of `Spare cells`_ in the routed layout's filler,
with the same cells, ties and names, and ``doc/layout/800/spares.rst`` maps
them. A later change of the part can therefore be made in metal and vias
alone, under the limits of `Spare cells`_.

For your power budget, take 39.952 mW at the workload (29.083 mW of it in
the register files, with their stated power), and a worst static drop of
1.81% of VDD. Both are sign-off's figures on the part's layout (run
signoff-fix800-01) and rest on the register files' typical-only views, so
they are estimates.
