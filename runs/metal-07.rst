Run metal-07: the revision's cones on spare cells
=================================================

Release 1.4's metal revision, built by ``make metal-final`` at commit
bada2a7 (four threads) on the spare base of run spare-02, with its views
written by ``make metal-handoff-views``. Runs metal-01 to metal-06 tried
other settings of the cones' mapping on the same base (metal-01 on
spare-01's) and are recorded here, since they decided the settings.
Metal-02, metal-01's mapping on this base, was not timed, and its routed
netlist was proved equal to the revision's RTL before any timing work.

The change
----------

``scripts/metal_cones.py`` compared the revision's synthesized netlist with
the spare base's routed one by 8,192 random patterns: 28 registers take a
new next state, all listed in ``eco/metal_registers.txt`` (24 ``CREDITS``
bits, bits 1:0 of the ring's read value held at byte 1, and bits 29:28 of
the TAP's capture). Their cones were copied from the revision's netlist down
to nets of the layout that agree for every value of the inputs that they
read: 42 gates on 66 layout nets. A first version that stopped at nets equal
in the random patterns alone found the ID bits unchanged, because the
random values never decoded register address 0 during a read header, so
every stop is now proved over the net's whole input space (up to 20
inputs).

Mapping runs
------------

Each run synthesized the cones onto the spare kinds alone and put each gate
on a free spare near its loads. Worst setup slack is the static timer's on
the routed netlist and parasitics in the capture mode at SS, where the ring
domain runs on ``clk`` at 1.25 ns; every other mode and corner kept
release 1.2's figures.

=========  =============================================  ======  ==========
run        mapping                                        spares  capture SS
=========  =============================================  ======  ==========
metal-01   cones as copied, no fanout bound               80      +9.7 ps
metal-03   four loads a net                               86      -42.3 ps
metal-04   four loads, arrival times from the spare base  85      -48.2 ps
metal-05   eight loads, arrival times                     82      -34.7 ps
metal-06   as metal-05, AND or OR before a register on    77      -28.6 ps
           one AO22
metal-07   sixteen loads, cones as copied, AO22 merge,    75      +23.9 ps
           latest gates placed first, LVT on them
=========  =============================================  ======  ==========

Metal-01's worst path ran from ``ring_in_valid`` through the layout's
credits write strobe (``u_ring._1285_``, 12 loads) into one RVT inverter
that drove 7 spare gates 126 ps late. Bounding the fanout (metal-03) made
synthesis buffer the strobe with chains of two x1 inverters, each 10 to 20
um from the next group, which cost 220 ps::

    u_ring._1285_/Y (OR2x2_ASAP7_75t_R)       83.6  895.8 v
    spare_g72_inv_r/Y (INVx1_ASAP7_75t_R)    112.7 1008.5 ^
    spare_g53_inv_r/Y (INVx1_ASAP7_75t_R)    110.2 1118.7 v
    spare_g43_nor2_r/Y (NOR2x1_ASAP7_75t_R)   56.2 1174.8 ^

Giving synthesis the arrival times at the cones' inputs (metal-04 to 06)
made it tap the strobe earlier, at ``u_ring._0988_``, and build its own
inversion tree, which was no better. The cones as copied already reach every
``CREDITS`` bit from one of the layout's two buffered strobe polarities
through a two-input function, so metal-07 keeps that structure: the fanout
bound only splits nets above 16 loads, a NAND2 or NOR2 with an inverter in
front of a register is taken as one AND or OR on an AO22, and the gates
whose outputs arrive latest are placed first, on LVT spares where the
cost is equal. Each ``CREDITS`` bit is then one spare gate after the strobe.

Result
------

75 spares in 14 groups (13 AO22, 9 AOI21, 9 OAI21, 15 NAND2, 9 NOR2, 20
INV), 13 of them standing in for another kind by a tie (an inverter on a
NAND2 or NOR2, a NAND2 on an AOI21), the farthest 25.0 um from its place.
The script moved 277 pins onto 75 new nets, took the wires off 193 nets and
routed them again with 0 violations; sign-off counted 199 nets rerouted
(goal 400) and no cell added, removed, resized or moved. No hold fix was
needed: the revision's data inputs hold at least +39.1 ps at FF
(``u_tap.data_shift[28]`` in the shift mode), and the worst hold of the
block stays release 1.2's +8.9 ps.

===========================  ===============  ===============
figure                       spare-02         metal-07
===========================  ===============  ===============
setup, capture, SS           +63.16 ps        +37.20 ps
setup, func and bist, SS     +63.16 ps        +63.05 ps
hold, FF, every mode         +8.90 ps         +8.90 ps
static IR drop               1.861%           1.861%
power, workload window       39.953 mW        39.949 mW
===========================  ===============  ===============

The capture figure is sign-off's (signoff-metal-01), on
``u_ring.credits[18]``; the static timer read +23.9 ps on the same path.
In the slow Liberty the ring inputs' setup to ``ring_clk`` grows by up to
128 ps and the ring clock's minimum period by 161 ps, against a 10 ns
period, and ``tms``'s by up to 7 ps against a 20 ns one. No other pin moves
by more than 5 ps (``scripts/compare_views.py``).

Equivalence of the routed netlist with the revision's RTL was proved by
``make metal-own-checks`` (and by sign-off's equiv and rtl checks).
