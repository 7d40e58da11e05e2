Run grade-03: the grade's layout, full adder barred
===================================================

This is the layout that release 1.3's 900 MHz grade hands off, built by
``make grade-final`` at commit 0e00da4 (four threads), with its views and
tables written by ``make grade-handoff-views`` and its sign-off run
signoff-900-02 (``signoff run signoff/vmu_900.toml --record``, 22 min). The
only change from grade-02 is the bar on ``FAx1`` in synthesis and layout.

Synthesis
---------

41,015 cells (10,963 registers), 8,469.6 um2, no full adder. Synthesis's
estimate of the layout missed ``clk`` by 32 ps (grade-02: 239 ps); its
worst path was the scan-mode ring reset into the hash gate, 116 ps short,
as at 1.25 ns (129 ps short in release 1.2's synthesis, met after layout).

Stages
------

===========================================  ==========  ==================
stage (flow's own timing, SS, func)          setup, ps   hold, ps
===========================================  ==========  ==================
global placement, timing-driven              +20.1
clock tree, after setup repair               +28.3       -39.1
global route, after repair                   +14.0
routed, before the ECO stage                 +7.6        -38.0
ECO stage (4,311 hold buffers, 16 resized)   +10.0       +24.8 SS, +10.3 FF
===========================================  ==========  ==================

RTL decision, taken at this first placement as the plan asks: no RTL
change. Every class of the first timing met at global placement (+20.1 ps
worst), and grade-02's first placement had read -90.5 ps only on the
full-adder ripple, which synthesis without the full adder removed.

Global routing ended with 13 tracks of overflow on 12 edges, which
detailed routing cleared (0 violations). Placed utilization 54.7% (bound
54 +/- 1.5%), checked at placement (``make grade-place``).

Failing paths by class, before and after
----------------------------------------

Worst setup slack at SS in func by the static timer on the routed netlist
and parasitics (``make grade-endpoints``): before, release 1.2's layout
(first-timing-900); after, this layout with the table's bound at +60 ps
(no endpoint is under 0 in any mode or corner).

==================  ================  ===============  =====================
class               release 1.2       grade-03         endpoints under +60 ps
                    layout at 1.111                    (func, setup, SS)
==================  ================  ===============  =====================
carry chains        -80.9 ps (288)    +18.3 ps         175
head latency        -62.9 ps (298)    +17.8 ps         195
issue pick loop     -79.0 ps (89)     +56.6 ps         3
south inputs        -68.5 ps (6)      +16.4 ps         5
credit return       -10.9 ps (1)      +99.4 ps         0
other               none              none under +60   0
==================  ================  ===============  =====================

Worst setup slack from and to each edge's ports (func, SS, same timer):
from ``disp_`` +150.4, ``st_`` +16.4 (``st_valid``), ``st_mask`` +36.2,
``vrf_ready`` +106.1, ``mreq_credit`` +99.4, ``mrsp_`` +199.4 ps; to
``disp_`` +259.3, ``st_`` +263.5, ``vrf_`` +411.9, ``mreq_`` +152.0 ps.
Hold in the same tables is at least +10.3 ps at FF.

Layout
------

=================================  ==========================  ===========================  ================
figure                             grade-03                    grade-02                     release 1.2
=================================  ==========================  ===========================  ================
cells placed                       52,392                      51,493                       51,755
cell area                          8,160.2 um2                 8,144.7 um2                  8,176.5 um2
routed utilization (bound 58.5%)   57.2%                       57.1%                        57.3%
LVT / RVT / SLVT cells             5,114 / 45,681 / 1,597      5,745 / 41,651 / 4,097       (no SLVT)
SLVT share (bound 25%)             3.05%                       7.96%                        0
hold buffers                       4,329, 356.8 um2, 4.37%     4,463, 370.9 um2, 4.55%      5.15%
scan chains                        24 of 454 to 455 flops      24 of 454 to 455             454 to 459
=================================  ==========================  ===========================  ================

Sign-off (signoff-900-02)
-------------------------

``SIGNOFF OPEN vmu_900``: 26 passed; open: bench, coverage, mutants,
gatesim, each on the two runs of the locked bench that time themselves for
1.25 ns (``tb/pending``); not applicable: frozen, antenna, levels; record
wrote the grade's 20 rows of ``runs/signoff.csv``.

=============================  ==============================  ================
figure                         grade-03 (signoff-900-02)       release 1.2
                                                               (signoff-eco-03)
=============================  ==============================  ================
period                         1.111 ns                        1.25 ns
setup slack, SS                +14.6 ps (func, capture, bist)  +63.2 ps
hold slack, FF                 +10.1 ps (every mode)           +8.9 ps
clock latency                  226 ps                          232 ps
clock skew                     26 ps                           30 ps
port skew                      14.4 ps                         17 ps
clock slew                     32.9 ps                         (not recorded)
power at the workload          44.5 mW (32.5 in the register   40.0 mW
                               files, 2.7 in the clock tree)
leakage                        1.84 mW                         (not recorded)
static IR drop, worst rail     2.08% (bound 2.4%)              1.86%
wire length                    383,210 um                      400,692 um
=============================  ==============================  ================

The bench figures at 1.111 ns are release 1.2's: 4.00 load elements per
cycle, 4.00 unaligned with a hash, 2.00 store elements per cycle, head
latency 5 cycles in every run. Five faults were planted and caught
(timer_four_bits, range_ends_swapped, store_enters_table_early,
write_buffer_in_arrival_order, mode_decoded_from_instruction). The power
and IR drop rest on the register files' typical-only views and are
estimates.

The flow's ECO stage read setup 4.6 ps below sign-off here (+10.0 against
+14.6 ps), against 11.4 ps on grade-02.

Own checks
----------

``make grade-own-checks`` passed: bench at 1.111 ns (10 runs pass, the two
listed misses fail as listed), four-state reset on the patched RTL and
the routed netlist, scan shift through 24 chains, BIST through the TAP
with and without a stuck cell, floorplan and targets, mode buffers, the
timing-model check (56 group figures, largest error 0.9 ps; ``st_valid``
setup 369.3 ps in both block and model) and the routed netlist's
equivalence with the patched RTL.

The LEF's pins equal release 1.2's (1,879 of 1,891 sections equal, the 12
others being obstructions).
