Whole sign-off with the 10 ps hold margin
=========================================

Route-09 is route-08 with the ECO's hold margin raised from 4 to 10 ps (run
hold-01, flow at commit ``881010d``, views at ``e6df5ae``). The stages before
the ECO repeated route-08 bit for bit, and the ECO resized 31 cells and
inserted 5,280 hold buffers in place of 3,300. The layout passed the whole
sign-off in 21 minutes at four threads, run with ``--record`` (``make signoff
SIGNOFF_FLAGS=--record``), and ``make signoff`` then passed every project
check, the timing-model check and the routed netlist's equivalence proof:

::

   PASS  slack        84 of 84 items passed, 253 s
   PASS  gatesim      22 of 22 items passed, 648 s
   PASS  ir           2 of 2 items passed, 753 s
   PASS  faults       5 of 5 items passed, 74 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vmu: 30 passed; not applicable: frozen, antenna, levels, record
   bench: PASS, 11 runs in 4 s
   scan: PASS, 24 chains
   bist: PASS, register 0000000010000011 after 1 polls
   Abstract check: PASS 56 group figures, every port within 10 ps optimistic and 20 ps pessimistic
   equiv: equivalent (exit 0)

=======  ==============  ==============  ==============  ==============
mode     setup SS (ps)   hold SS (ps)    setup FF (ps)   hold FF (ps)
=======  ==============  ==============  ==============  ==============
func     +63.2           +33.2           +351.6          +8.9
capture  +63.2           +32.7           +352.5          +8.9
shift    +1811.1         +32.7           +1894.6         +8.9
bist     +63.2           +33.2           +351.6          +8.9
=======  ==============  ==============  ==============  ==============

Hold at FF rose from +3.9 to +8.9 ps in every mode, and setup at SS fell by
0.7 ps against signoff-06. The hold buffers take 5.2% of the cell area
(5,313 cells, 420.8 um2, check-targets), under the 8% target, and the routed
utilization by the floorplan check's count is 57.1% against its 58.5% bound.

Flow against sign-off
---------------------

The flow's figures are the ECO stage's timing after its repair, on its own
extraction, per corner over the four modes:

=============  ======  ========  ==========
figure         flow    sign-off  difference
=============  ======  ========  ==========
setup SS       +57.7   +63.2     -5.5
hold SS        +27.5   +32.7     -5.2
setup FF       +347.0  +351.6    -4.6
hold FF        +9.9    +8.9      +1.0
=============  ======  ========  ==========

Every figure lies within 10 ps. The ECO reads hold at FF 1 ps better than
sign-off, so its 10 ps margin gave 8.9 ps in sign-off.

Critical paths
--------------

``make flow-paths`` with sign-off's SS parasitics
(``PATHS_SPEF=build/signoff/vmu/parasitics/SS.spef``), func mode:

===  ==================================  ====================================  ===============  ========
#    start                               end                                   unit             slack ps
===  ==================================  ====================================  ===============  ========
1    range_check.check_base[0]           agu.odd_address[35]                   agu              63.2
2    dispatch_queue.read_pointer         range_check.product_low[40]           range_check      63.9
3    range_check.product_base[1]         range_check.check_low[3]              range_check      65.6
4    agu.stride[0]                       agu.even_address[35]                  agu              66.2
5    range_check.product_base[1]         range_check.check_low[12]             range_check      67.3
6    agu.stride[0]                       agu.out_address[110]                  agu              67.9
7    range_check.product_base[1]         range_check.check_last[10]            range_check      68.3
8    agu.odd_address[1]                  agu.out_address[147]                  agu              68.7
9    range_check.product_base[1]         range_check.check_low[19]             range_check      68.9
10   agu.stride[0]                       agu.even_address[36]                  agu              69.1
===  ==================================  ====================================  ===============  ========

The ten are the same endpoints as in signoff-06, within 0.7 ps, and the same
carry chains of the generator and the range check limit them.

============================================  ======================================  ========
path                                          worst endpoint                          slack ps
============================================  ======================================  ========
issue pick loop, issue unit to its counters   credit[29] to credit[11]                +243.3
credit return, ``mreq_credit`` to a counter   mreq_credit[6] to credit[27]            +133.0
head latency, crossbar to load data queue     channel 1 sequence register to          +92.8
                                              ``g_ldq[0]`` write data (estimate)
============================================  ======================================  ========

The head-latency path lost 10.9 ps against signoff-06 (+103.7 ps). The
register files' data inputs need hold at every corner, so the larger margin
put more hold buffers on the crossbar's paths into them. The path now starts
at a channel's sequence register, whose compare selects the element nearest
the drain head, and rests on the register file's typical-only view.

=========================  ==================  ==================
figure                     signoff-06          signoff-07
=========================  ==================  ==================
clock latency, skew        232 ps, 27 ps       232 ps, 30 ps
clock slew at registers    26.8 ps             26.9 ps
port skew                  16 ps               17 ps
hold buffers               3,333 (3.4%)        5,313 (5.2%)
cells, cell area           49,445, 7,997 um2   51,425, 8,145 um2
power                      39.8 mW             39.8 mW
clock power                2.5 mW              2.5 mW
IR drop                    1.86% VDD, 1.48%    1.86% VDD, 1.48%
                           VSS                 VSS
DRC markers judged         0 (20,717 stock)    0 (20,713 stock)
=========================  ==================  ==================

The clock trees did not change (``make flow-clocks``: ``clk`` 239.8, 252.4
and 270.3 ps at SS for the earliest, mean and latest register, against
239.6, 252.3 and 268.0 on route-08). The power, the IR drop and paths
through the register files are estimates from their typical-only views.
