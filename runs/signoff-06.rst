Whole sign-off of the final layout
==================================

Route-08 is route-07 with the ECO's setup target (commit ``85f6c8c``). The
ECO resized 22 cells on the address and range-check paths and inserted the
same 3,300 hold buffers. The layout passed the whole sign-off in 21 minutes
at four threads, run with ``--record``, and ``make signoff`` then passed every
project check and the timing-model check on it:

::

   PASS  slack        84 of 84 items passed, 231 s
   PASS  gatesim      22 of 22 items passed, 578 s
   PASS  ir           2 of 2 items passed, 732 s
   PASS  faults       5 of 5 items passed, 76 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vmu: 30 passed; not applicable: frozen, antenna, levels, record
   scan: PASS, 24 chains
   bist: PASS, register 0000000000000001 after 1 polls
   Abstract check: PASS 56 group figures, every port within 10 ps optimistic and 20 ps pessimistic

=======  ==============  ==============  ==============  ==============
mode     setup SS (ps)   hold SS (ps)    setup FF (ps)   hold FF (ps)
=======  ==============  ==============  ==============  ==============
func     +63.9           +21.2           +352.4          +3.9
capture  +63.9           +21.2           +352.0          +3.9
shift    +1811.1         +21.2           +1894.6         +3.9
bist     +63.9           +21.2           +352.4          +3.9
=======  ==============  ==============  ==============  ==============

Setup at SS is 4.3 ps better than at freeze (signoff-03, +59.6 ps) and
hold stays positive in every mode at SS and FF.

Flow against sign-off
---------------------

The flow's figures are the ECO stage's timing after its repair, on its own
extraction of the routed layout, per corner over the four modes:

=============  ======  ========  ==========
figure         flow    sign-off  difference
=============  ======  ========  ==========
setup SS       +57.6   +63.9     -6.3
hold SS        +19.0   +21.2     -2.2
setup FF       +347.0  +352.0    -5.0
hold FF        +4.5    +3.9      +0.6
=============  ======  ========  ==========

Every figure lies within 10 ps. The flow reads setup 5 to 6 ps worse than
sign-off from its parasitics, as in clock-01.

Critical paths
--------------

``make flow-paths`` with sign-off's SS parasitics
(``PATHS_SPEF=build/signoff/vmu/parasitics/SS.spef``), func mode, gives the
ten worst setup endpoints. Its worst slack equals sign-off's:

===  ==================================  ====================================  ===============  ========
#    start                               end                                   unit             slack ps
===  ==================================  ====================================  ===============  ========
1    range_check.check_base[0]           agu.odd_address[35]                   agu              63.9
2    dispatch_queue.read_pointer         range_check.product_low[40]           range_check      64.0
3    range_check.product_base[1]         range_check.check_low[3]              range_check      65.7
4    agu.stride[0]                       agu.even_address[35]                  agu              66.2
5    range_check.product_base[1]         range_check.check_low[12]             range_check      67.4
6    agu.stride[0]                       agu.out_address[110]                  agu              68.2
7    range_check.product_base[1]         range_check.check_last[10]            range_check      68.4
8    range_check.product_base[1]         range_check.check_low[19]             range_check      68.9
9    agu.odd_address[1]                  agu.out_address[147]                  agu              68.9
10   agu.stride[0]                       agu.even_address[36]                  agu              69.0
===  ==================================  ====================================  ===============  ========

All ten are arithmetic in the request path, under ``u_request_path``. The
generator's address adders and the range check's products and bounds are
37- to 49-bit carry chains of about 1,000 ps of logic, and the capture
registers take their clock about 33 ps before the launching ones on this
layout. The worst path runs through 40 cells, most of them ``MAJx2``,
``FAx1`` and ``AOI21``/``OAI21`` carry stages.

============================================  ======================================  ========
path                                          worst endpoint                          slack ps
============================================  ======================================  ========
issue pick loop, issue unit to its counters   credit[29] to credit[11]                +243.2
credit return, ``mreq_credit`` to a counter   mreq_credit[6] to credit[27]            +133.3
head latency, crossbar to load data queue     write buffer entry 3 of destination 1   +103.7
                                              to ``g_ldq[1]`` write data (estimate)
============================================  ======================================  ========

The pick loop (bank-ready check over the credits and busy timers, the pick,
the credit decrement) spends about 560 ps in the request path's ready and
pick logic and 270 ps in the counter's full adders, and holds 243 ps in hand.
The credit return is limited by the north edge's budget of 650 ps outside
the block, which leaves 480 ps inside for the port buffer and a 4-bit
add. The head-latency path is limited by the write buffer's selection of the
element nearest the drain head, a compare of sequence numbers followed by a
wide mux into the register file's write data, and rests on the register
file's typical-only view.

=========================  ==================  ==================
figure                     signoff-03          signoff-06
=========================  ==================  ==================
clock latency, skew        336 ps, 33 ps       232 ps, 27 ps
clock slew at registers    35.2 ps             26.8 ps
port skew                  10 ps               16 ps
hold buffers               5,905 (5.8%)        3,333 (3.4%)
cells, cell area           52,639, 8,220 um2   49,445, 7,997 um2
power                      40.3 mW             39.8 mW
clock power                (not recorded)      2.5 mW
IR drop                    1.83% VDD, 1.49%    1.86% VDD, 1.48%
                           VSS                 VSS
DRC markers judged         0                   0 (20,717 stock)
=========================  ==================  ==================
