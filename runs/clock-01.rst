Flow constraints at the clock mux, and the clock trees
======================================================

This record covers two changes made on one netlist family: the flow's
all-mode constraints at the scan clock mux, and the clock trees. Four
layouts were carried to the final report with ``make flow-final``, and
sign-off's slack group was run on each of them (``signoff run
signoff/vmu.toml --only slack -j 4``, with ``clocks`` added on the last):

==============  ========================================================
layout          what it holds
==============  ========================================================
start           the branch as it came, old constraints, stock tree
first split     generated clocks at the mux, ring ports on clk only
constraints     the constraints as committed, stock tree
trees           the constraints and the clock trees as committed
==============  ========================================================

Flow against sign-off
---------------------

The flow's constraints leave scan mode free, so ``clk`` and ``ring_clk``
both passed the AO22 mux into the ring domain. That made two checks that no
sign-off mode has, since every mode holds the select by case analysis.

The timer inferred a clock-gating check at the mux, with the TAP's scan-mode
flop (``tck``) as the gate and ``ring_clk`` as the gated clock. Its hold of
-4.9 ns stood in every report, and repair passed it by.

The ring inputs, timed against ``clk`` as in capture, also reached ring
registers clocked by ``ring_clk``. That crossing is bounded by the
``set_max_delay 1250 -ignore_clock_latency`` of the functional mode, while
the input delay still counts from the registers' mean clock arrival, so the
path lost the whole tree latency against its capture-mode twin and set the
flow's worst setup:

::

   Startpoint: ring_in_data[3] (input port clocked by clk)
   Endpoint: u_ring.frame_data[35]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by ring_clk)
                        500.00  875.17 v input external delay
                       1250.00 1250.00   max_delay
                                  1.72   slack (MET)

The constraints now create two generated clocks on the mux output,
``ring_domain_func`` from ``ring_clk`` and ``ring_domain_scan`` from
``clk``, physically exclusive, and turn the inferred gating check at the mux
off (``set_disable_inferred_clock_gating``). The crossings of the functional
clock are bounded as those of ``ring_clk``, those of the scan clock as those
of ``clk``, and ``scan_en`` is kept off the functional clock, which every
functional mode holds low. Synthesis keeps the mux's module, so the
constraints find the mux under either name.

The first layout with the split clocks (first split) timed the ring ports
against the scan clock alone. Sign-off then found the functional mode's hold
at the ring input short by 1.6 ps, a check that the flow no longer made:

::

   hold/func/SS -0.001581 ns (at least 0), ring_in_data[5] to u_ring.out_data_registered[5]$_SDFF_PP0_/D

The ring ports now carry both budgets, 40% of 1.25 ns against the scan clock
and 40% of 10 ns against the functional one, and the next layout met every
mode. Worst slack in ps, the flow's per corner and sign-off's over the four
modes:

===========  ==========  ===========  ==========  ========  ==========
layout       figure      after tree   final       sign-off  final less
                                                            sign-off
===========  ==========  ===========  ==========  ========  ==========
start        setup SS    -17.1        +1.7        +60.6     -58.9
start        hold SS     -4,732.1     -4,742.0    +7.6
start        setup FF    +325.5       +350.9      +349.8    +1.1
start        hold FF     -4,865.6     -4,872.4    +2.7
constraints  setup SS    +33.2        +44.2       +50.9     -6.7
constraints  hold SS     +19.4        +14.2       +16.7     -2.6
constraints  setup FF    +329.2       +337.1      +340.2    -3.1
constraints  hold FF     +7.1         +5.6        +5.4      +0.2
trees        setup SS    +49.6        +58.9       +64.6     -5.7
trees        hold SS     +10.8        +8.4        +9.9      -1.5
trees        setup FF    +332.5       +349.6      +351.6    -2.0
trees        hold FF     +8.0         +4.7        +4.6      +0.0
===========  ==========  ===========  ==========  ========  ==========

The flow's figures are ``worst_slack -max`` and ``-min`` for each corner,
read from the tree stage's database with placement parasitics and from the
final database with the final report's parasitics, under the constraints
that the flow wrote with each. They were read by hand in a session of the
layout tool for each database, since the flow's own reports give only the
worst over both corners. The start layout read with the new
constraints gives +55.3, +12.3, +351.5 and +5.0 ps at the final stage, within
6 ps of its sign-off.

At the final stage every figure lies within 10 ps of sign-off's. What is left
is setup at SS, 5.7 to 6.7 ps worse in the flow on both new layouts, and it
comes from the parasitics alone: the trees layout, read in the flow's own
session with sign-off's SS and FF parasitics, gives +64.5, +9.8, +350.2 and
+5.5 ps. The figures after the tree come from an earlier database, before
global-route repair and routing, and are not the same layout as sign-off's.

Clock trees
-----------

The tree builder got only ``-max_skew 30``. It built an RVT tree whose root
sits near the die centre, fed straight by the ``clk`` pin's wire, with
every branch balanced. Nearly half of the hold buffers sit on scan paths
between neighbouring flops (on the first split layout, 2,221 of the 4,678
hold buffers after the tree drive a scan-in pin), and what they pay for is the
derated skew between unshared branches: with derates of 5% early and late,
a tenth of the unshared latency counts as skew. The trials aimed at a shorter
tree and at gated branches that start among their registers. Each trial ran
the tree and global-route steps from one saved placement (the first split
netlist) and was judged by the hold buffers of both repairs, the setup slack
after them and the global router's overflow:

============================================  =======  =====  ======  ========  =====
trial (first split placement)                 hold     setup  setup   cell      over
                                              buffers  tree   global  area um2  edges
============================================  =======  =====  ======  ========  =====
stock RVT tree                                5,686    +23.1  +31.7   8,369.5   9
LVT buffers of drive 4 and up                 4,252    +53.8  +41.8   8,152.2   9
RVT buffers of drive 4 and up                 6,568    +37.7  +33.4   8,481.1   9
RVT, clusters of 20 sinks in 30 um            6,071    +39.2  +38.5   8,377.8   9
RVT, routing rule on every level              5,672    +23.1  +33.1   8,362.2   18
RVT, no routing rule                          5,591    +23.1  +32.2   8,356.6   10
LVT, x12f, x16f and x24 only                  5,145    +16.5  +29.3   8,329.3   5
LVT, clusters of 32 sinks in 40 um            5,200    +49.9  +49.2   8,281.9   11
LVT, slew aim 30 ps                           4,345    +50.3  +45.3   8,269.2   12
LVT, skew limit 20 ps                         4,794    +39.4  +31.3   8,217.8   15
LVT, skew limit 40 ps                         4,476    +32.6  +37.7   8,185.1   11
LVT, clusters 20 um across                    5,234    +37.1  +43.3   8,290.2   15
LVT, clock routes on M5 and up                4,236    +38.4  +29.1   8,183.1   5
LVT, double width and spacing on trunk nets   4,172    +41.8  +35.0   8,167.4   10
LVT, BUFx24 root                              5,405    +37.4  +39.2   8,314.6   10
LVT, clock inverters allowed                  4,262    +26.5  +41.8   8,172.3   9
LVT, every LVT buffer                         4,586    +49.2  +40.8   8,189.8   21
LVT, mux at the ring registers' centre        4,781    +35.8  +40.4   8,218.9   8
LVT, gates at their registers' centre         4,106    +32.6  +44.5   8,198.6   9
============================================  =======  =====  ======  ========  =====

A skew limit of 60 ps put 24 of the 28 register-file clock pins 30 to 46 ps
ahead of the registers, and the flow stopped at its own check. An own trunk
(four tap buffers at the centres of the quadrants' sinks, fed from a buffer
at the die centre and one at the pin, with the taps and every gated net given
to the builder by name) left the registers' latencies spread from 120 to
413 ps and the register files 73 to 116 ps early, because the builder does
not balance the named nets against each other. It stopped at the same check.
The trials set the builder's options on the make command line or in a copy
of the hook, and these copies are not kept.

One placement is not enough to tell settings apart: the same settings gave
5,686 and 6,794 hold buffers on two placements of near-equal netlists. The
two candidates were therefore run on the constraints layout's placement and
on two more, made from the same netlist with ``PLACE_DENSITY_LB_ADDON`` at
0.19 and 0.21 in place of 0.20:

=====================  ======  ======  ======  ======  ====================
hold buffers           0.20    0.19    0.21    mean    cell area, mean
=====================  ======  ======  ======  ======  ====================
stock RVT tree         6,794   5,525   5,885   6,068   8,383 um2
LVT buffers            5,650   5,227   4,476   5,118   8,255 um2
LVT, gates moved       5,430   4,143   3,911   4,495   8,206 um2
=====================  ======  ======  ======  ======  ====================

Setup at global route averaged +38.5, +37.3 and +38.6 ps, and overflow 12,
20 and 12 edges, all with free tracks. The LVT buffers and the moved gates
were kept. Both shorten the tree, and the moved gates start each gated
branch among its registers, 18 um on average from where the placer left the
gate. The routing rule stays the builder's, double spacing on the upper
half of the levels, because neither an own rule nor none did better.

With the gates moved, a slew aim of 30 ps and a skew limit of 40 ps were
also run on the three placements. The slew aim gave 4,659, 3,948 and 4,202
hold buffers and +43.7, +41.7 and +62.6 ps of setup at global route, the skew
limit 5,430, 3,756 and 4,310 and +49.5, +31.1 and +33.1 ps. Neither gained on
every placement, so neither was kept.

Clock measurements
------------------

``make flow-clocks`` on each layout, functional mode at SS. Latency is the
late arrival at the registers' clock pins, min, mean and max, and skew is
max less min:

==============  ========  ===================  ====  ====  ===========  ======  ======
layout, stage   clock     latency (ps)         skew  slew  buffers,     area    power
                                               (ps)  (ps)  gates        (um2)   (mW)
==============  ========  ===================  ====  ====  ===========  ======  ======
start, tree     clk       362.8, 369.5, 375.6  12.9  37.8  1,186, 157   230.3   2.63
start, final    clk       345.3, 359.7, 374.9  29.5  39.5  1,186, 157   230.3   2.61
trees, tree     clk       239.4, 251.2, 262.1  22.7  38.0  663, 157     157.2   2.24
trees, final    clk       229.7, 244.9, 261.4  31.7  39.9  663, 157     157.2   2.23
start, final    ring_clk  298.4, 305.4, 308.7  10.3  37.2  88, 6        12.5    0.025
trees, final    ring_clk  201.9, 214.9, 223.2  21.3  38.8  48, 6        7.9     0.023
start, final    tck       135.9, 148.0, 148.9  12.9  22.6  7            2.1     0.003
trees, final    tck       125.0, 129.6, 130.9  5.9   25.2  11           2.7     0.005
==============  ========  ===================  ====  ====  ===========  ======  ======

On the trees layout the register files lie within the registers' range
(235.4 to 244.8 ps at the final stage). Sign-off's own clock figures for the
trees layout against those of route-05:

======================  ========  ======
figure                  route-05  trees
======================  ========  ======
clock latency           336 ps    224 ps
clock skew              33 ps     31 ps
clock slew (TT)         35.2 ps   27.4 ps
port skew               10 ps     17 ps
hold buffers            5,905     5,430
cell area (um2)         8,220     8,160
======================  ========  ======

::

   PASS  slack        84 of 84 items passed, 532 s
   PASS  clocks       38 of 38 items passed, 2199 s
   figures: period_ns=1.25 setup_slack_ns=0.064569 hold_slack_ns=0.00464

Port skew grew from 10 to 17 ps, against a limit of 62.5 ps, on a register
of the response crossbar's input.

Not run
-------

Only sign-off's slack group, and its clocks and electrical groups on the
trees layout, were run. The electrical group passed 25 of 25 items. Drc,
gate simulation, power, drop and the rest were not run on these layouts. The trials were judged at the tree and global-route steps, and only
the four layouts named at the top went through detailed routing. The
first split placement's trials ran while the ring ports' constraints changed
from the first to the second form, which touches only the ring ports' paths.
