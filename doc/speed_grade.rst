Adhafera-VMU 900 MHz speed grade
================================

The 900 MHz grade is a second layout of release 1.2's function, released as
1.3 beside the 800 MHz layout. It drops into the same place in the chip
floorplan: outline, keep-out, ports, pin shapes and pin order are those of
release 1.2's abstract. This page derives the grade's budgets, gives the
path classes that the faster clock brings to the edge, and says how the
grade was closed and signed off. The Adhafera-VMU specification, the
interface notes and the integration notes hold for the grade as written;
where they give a cycle count, it is unchanged, and where they give a time
at 800 MHz, this page gives the grade's.

Function and sources
--------------------

The grade's function is release 1.2's. Its RTL, reference model and bench
are the frozen sources with the ECO's patch applied (``make eco-source``).
No RTL change was needed: the first timing at 1.111 ns showed no class that
synthesis, threshold voltage and sizing could not close, and the grade's
layout met every target without one. The bench runs release 1.2's twelve
runs at the grade's period (``+period_ns=1.111``), and every one passes
since release 1.3.1, in which the bench derives its reset-to-ready window
and its BIST captures from the clock periods (see `Bench at the grade's
period`_).

Identification and reset credits
--------------------------------

The grade has release 1.2's function, so it has release 1.2's ``ID``,
IDCODE and reset credits. Release 1.4's metal revision of the 800 MHz part
has values of its own:

================================  ==================  ======================
value                             900 MHz grade       release 1.4 metal
                                                      revision, 800 MHz
================================  ==================  ======================
``ID`` (ring address ``0x00``)    ``32'h564D_5501``   ``32'h564D_5502``
IDCODE                            ``32'h1ADA_F001``   ``32'h2ADA_F001``
``CREDITS`` reset value           ``32'h8888_8888``   ``32'h6666_6666``
credits a port after reset        8                   6
================================  ==================  ======================

The grade keeps eight credits a port, as releases 1.1 and 1.2 do. A chip
whose memory holds fewer than eight requests a port must therefore write
``CREDITS`` and commit it before the first dispatch on the grade, and
``ID`` tells the metal revision from the grade. Every cycle count of the
request credit loop holds on the grade, so eight credits keep a port at
full rate while the memory returns a credit within 14 cycles at a busy time
of 2 and within 6 at a busy time of 1. The grade holds no spare cells (see
`Closure`_, Area), so a change to it needs new base layers. The
Adhafera-VMU integration, section Parts, gives the values of every part.

Clocks and constraints
----------------------

==============================  ======================  =====================
clock                           800 MHz part            900 MHz grade
==============================  ======================  =====================
``clk`` in func, capture, bist  1,250 ps                1,111 ps
``clk`` in shift                10 ns                   10 ns
``ring_clk``                    10 ns                   10 ns
``tck``                         20 ns                   20 ns
uncertainty, setup and hold     35 and 10 ps            35 and 10 ps
derates                         5% early and late       5% early and late
==============================  ======================  =====================

The grade's mode constraints and its flow constraints stand in
``constraints/grade900/``. Each repeats its released counterpart with the
period set to 1,111 ps and sources the released pieces (clocks, modes,
derates, ports, resets and crossings) from the folder above. The released
files stay byte for byte, because the 800 MHz hand-off views copy their
text, and the hand-off of the grade takes its own folder, so its views say
1,111 ps. The crossings and resets bound every path between clock domains to
one core period, which is 1,111 ps in the grade; no exception was added.

Port budgets
------------

The external delays are the 800 MHz part's, because they are flight and
neighbour delays and do not scale with the block's clock. Each port's
budget counts from the mean arrival of the clock at the block's registers,
so the window inside the block is the period less the delay outside and the
setup uncertainty, before the 5% derates:

==================================  ========  =======  ==========  ==========  =================
edge and ports                      clock     outside  inside      inside at   worst slack
                                                       window      800 MHz     (grade-03)
==================================  ========  =======  ==========  ==========  =================
south inputs (``disp_``, ``st_``,   clk       450 ps   626 ps      765 ps      +16.4 ps
``vrf_ready``)                                                                 (``st_valid``)
south outputs                       clk       450 ps   626 ps      765 ps      +259.3 ps
north inputs (``mreq_credit``,      clk       650 ps   426 ps      565 ps      +99.4 ps
``mrsp_``)                                                                     (``mreq_credit``)
north outputs (``mreq_``)           clk       650 ps   426 ps      565 ps      +152.0 ps
west, ring (func, bist)             ring_clk  4,000    5,965 ps    5,965 ps    met
west, ring (capture)                clk       444 ps   632 ps      715 ps      met
west, TAP                           tck       8,000    11,965 ps   11,965 ps   met
west, scan (shift)                  clk       4,000    5,965 ps    5,965 ps    met
==================================  ========  =======  ==========  ==========  =================

The west edge's budgets are 40% of their clock's period; in capture mode
the ring ports are timed against ``clk``, so their budget falls from 500 to
444 ps there. The worst slacks are setup at SS in the functional mode, from
the static timer on the routed netlist and parasitics (``make
grade-endpoints``, run grade-03); the south inputs' worst is the store
queue's ``room`` register behind ``st_valid``'s count adders.

The budgets count from the mean clock arrival at the registers, which the
layout sets: 226 ps at SS in run signoff-900-02, with every register on
a port path within 14.4 ps of that mean (sign-off's bound: 5% of
the period or 30 ps, whichever is less, here 30 ps). A register clocked
later than the mean gains that time on its input paths and loses it on its
output paths, so the windows above hold for every port register to within
those 14.4 ps. A top that balances its tree to the block's insertion
delay takes the latency from the grade's Liberty views, not the 800 MHz
part's.

Path classes
------------

The plan named five classes of paths that 1.111 ns brings under zero. The
first timing (run first-timing-900) timed release 1.2's routed layout with
the grade's constraints and sorted every failing endpoint into them
(``runs/first-timing-900-endpoints.rst``). The grade's own layout closes
each:

=======================================  ===============  ==========  ==============  ===========================================
class                                    plan at 1.111    release     grade-03,       what closed it
                                                          1.2 layout  worst setup
=======================================  ===============  ==========  ==============  ===========================================
address generator and range check        -75.8 ps         -80.9 ps    +18.3 ps        synthesis at 1.111 ns without the full
carry chains                                                                          adder, whose ripple set the range check's
                                                                                      product; LVT and SLVT in repair
south inputs into the store data queue   -75, -59,        -68.5 ps    +16.4 ps        fresh synthesis of the count adders behind
and drain (``st_mask``, ``st_valid``,    -16 ps                                       ``st_mask`` and ``st_valid``; faster cells;
``vrf_ready``)                                                                        the ports' valid/ready timing unchanged
head latency, write buffer to load       -46.2 ps (est.)  -62.9 ps    +17.8 ps        synthesis at 1.111 ns; faster cells; the
data queue write data                                                                 write buffers stay beside the load data
                                                                                      queue's register files as released
credit return, ``mreq_credit`` to the    -6.0 ps          -10.9 ps    +99.4 ps        fresh synthesis; counters stay where the
counters                                                                              release placed them
issue pick loop                          about +100 ps    -79.0 ps    +56.6 ps        fresh synthesis of the five-bit timers in
                                                                                      place of the ECO's copied cones
=======================================  ===============  ==========  ==============  ===========================================

Release 1.2's figures are the static timer's on eco-05's routed netlist
(run first-timing-900); the grade's are the same timer's on grade-03's
(``make grade-endpoints ENDPOINT_BOUND=60``). Sign-off's own worst setup
slack on the grade is +14.6 ps (signoff-900-02). No class needed an RTL
change or a new macro or region placement; the floorplan is release
1.2's.

Closure
-------

Synthesis
   The patched RTL is synthesized with release 1.2's script at the grade's
   flow constraints (1,111 ps), in RVT, LVT and SLVT with the flops and
   clock gates in RVT, and with the full adder barred: 41,015 cells and
   8,469.6 um2 (release 1.2: 39,572 and 8,371.4 um2 at 1.25 ns). With the
   full adder the netlist was 1.5% smaller but the range check's product
   was a 40-adder ripple, which placement read at -90.5 ps (grade-02), and
   the hand-off model writer leaves out the adder's carry-to-sum arc, so
   the slow model asked 11.4 ps too little setup of ``st_valid`` (the
   timing-model check failed). Without it placement read +20.1 ps.

Threshold voltage, then sizing
   LVT and SLVT cells share the RVT footprints, so the flow's repair swaps
   thresholds before it sizes. The routed grade holds 5,114 LVT and 1,597
   SLVT cells of 52,392 (3.05% SLVT against the 25% bound).

Area
   Cell area 8,160.2 um2, 16.3 um2 under release 1.2's 8,176.5 um2, against
   the budget of about 220 um2 over it, which the grade's sign-off holds as
   a goal (``cell_area_um2`` at most 8,396.5 um2). The floorplan check reads 54.7%
   placed (bound 54 +/- 1.5%) and 57.2% routed (bound 58.5%). No spare
   cells: at 1% of the cell area they would take some 82 um2 of the budget.

Hold
   4,329 hold buffers, 356.8 um2, 4.37% of the cell area (bound 8%). Hold
   is repaired in the ECO stage on the routed layout, in all four modes at
   SS and FF at once, keeping 5 ps of setup in every scene, so a hold
   buffer on a path into a register file cannot undo that path's setup
   (the register files' views carry 50 ps setup and hold, derated 10%).

ECO setup target
   The grade's ECO stage holds setup at SS to 10 ps. The stage read setup
   below sign-off on both of the grade's layouts: by 11.4 ps on the first
   (+28.1 against +39.5 ps, grade-02 and signoff-900-01) and by 4.6 ps on
   the final one (+10.0 against +14.6 ps, grade-03 and signoff-900-02). A
   target of 10 ps in the flow therefore leaves at least about 15 ps at
   sign-off, room for the few picoseconds that a chip's flat timing reads
   worse inside a block. The release's 55 ps held its frozen layout's
   figure at 1.25 ns and would drive upsizing past the area budget here.

Clock tree
   The grade builds its trees with the released plan, which holds at
   1.111 ns: LVT buffers of drive 4 and up, the trunk at double spacing,
   each clock gate moved to the centre of its registers, the register files
   clocked with the registers within the skew bound (checked in the flow),
   clock wires estimated on M5, and a skew bound of 30 ps, which is 2.7% of
   1.111 ns and inside sign-off's port-register bound of 30 ps. It gives 226 ps of insertion delay and
   26 ps of skew at SS, clock slew 32.9 ps (signoff-900-02); release
   1.2 had 232 and 30 ps.

Power and IR drop
   44.5 mW at the workload, 32.5 mW of it in the register
   files at 1.6875 and 2.8125 mW each (the specification's figures scaled
   to 900 MHz); static drop 2.08% on the worst rail against 2.4%
   (signoff-900-02). The plan expected 45 to 50 mW and 2.1 to 2.3%. Both
   rest on the register files' typical-only views and are estimates.

Layout and views
----------------

.. image:: images/vmu_900_routed.png
   :width: 600
   :alt: Layout of the 900 MHz grade (run grade-03): register files, monitor keep-out and edge pin groups over the placement

The grade's flow is the released one with the grade's settings
(``grade/config.mk``) and constraints, in a work folder of its own
(``build/flow900``), so its scan chain file, placed layout and power
sources do not overwrite release 1.1's, which release 1.1's checks and the
ECO read. ``make grade-final`` builds it to GDS; ``make grade-handoff``
writes its views, and ``make grade-handoff-views`` copies the text views
into ``views/900/`` and the integration tables into ``doc/layout/900/``.

The grade's LEF has release 1.2's pins: every pin section of
``views/900/vmu.lef`` equals that of ``views/eco/vmu.lef``
(``scripts/compare_views.py``: 1,879 of 1,891 sections equal, the other 12
being the obstructions of the routing and threshold layers). Its Liberty
models give the grade's clock latency and port timing at 1.111 ns, and its
SDCs set the 1,111 ps period.

Bench at the grade's period
---------------------------

Release 1.3 signed off the grade's layout in every check but the bench's
two runs that counted ``clk`` edges for the 800 MHz clock ratios, and the
gate-level simulation, coverage and mutation checks that need every run to
pass. ``test=resets`` took two ``ring_clk`` cycles as 16 ``clk`` edges
(window 22 to 29 over eight release phases), and ``test=tap`` captured the
BIST register 37 ``tck`` cycles after Update-DR, which falls before the
647-cycle run ends only at 16 ``clk`` cycles a ``tck`` cycle. The design was
right at 1.111 ns; the bench was not.

Release 1.3.1 corrects the bench and leaves the design as it was (run
bench-periods). The resets run derives its window from the run's ``clk``
period and the ``ring_clk`` period by the fetch sequence in the
Adhafera-VMU specification, section Configuration fetch, releases the reset at each
``clk`` edge of a ``ring_clk`` cycle, and prints the window. The tap run
places its first capture three whole ``tck`` cycles before the last ``tck``
cycle that ends inside the run, and its second at the procedure's 60
``tck`` cycles:

===========  ===========  ======  ==================  ==========  ==========
``clk``      window       phases  edges seen          first       second
period       (edges)                                  capture     capture
===========  ===========  ======  ==================  ==========  ==========
1.25 ns      22 to 29     8       22 to 29            592 cycles  960 cycles
1.111 ns     24 to 33     10      24 to 32            576 cycles  1,080 cycles
===========  ===========  ======  ==================  ==========  ==========

At 1.25 ns every window, capture and expected value is what it was, so the
800 MHz part's and the ECO's runs print the same lines as before, with the
window line added. The grade plants ``ring_guard_removed`` again, and both
the ECO and the grade plant two faults that the corrected checks must
catch: ``ready_one_edge_early`` (the readies rise one edge early; 21 edges
at 1.25 ns, 23 at 1.111 ns) and ``bist_done_early`` (done before the run's
end; read at the first capture). RTL, model, ECO patch, constraints, flow
scripts and layouts are unchanged, and the three DEFs are release 1.3's.

In run release-1.3.1 the grade ended ``SIGNOFF PASS`` under the release
bars (31 checks passed), with bench 17 of 17 items, gate-level simulation
24 of 24, coverage 98.7% of lines and 94.1% of branches, mutants 29 of 30
and 19 of 20, and faults 8 of 8. Every own check passed on its layout,
among them the four-state bench with all twelve runs.
