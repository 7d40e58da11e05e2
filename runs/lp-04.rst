Runs lp-04 and lp-05: collar gates and scan reorder, on two placements
======================================================================

Each of the 14 register-file wrappers has a collar that registers the BIST
engine's broadcast command (enable, write, read, address, data and clear)
and the compare of the read data with the background (valid and expected).
Outside BIST the command stands still, yet in metal-07 these registers are
clocked in every cycle, about 150 of them at about 0.15 mW (run
lp-baseline).

Collar gates
------------

Patch version 3 puts a clock gate in each wrapper (14 gates) in front of its
command and compare registers, 174 in all (96 in the bank queues' register
files, 52 in the load data queue's and 26 in the store data queue's). The
gate opens only on a cycle in which a bit of their next value differs from
what they hold. Layout lp-04a took version 3 with a synthesis late derate of
1.10 and a skew limit of 40 ps, and took 38.299 mW. Against lp-03s, which
has version 2 and the same settings on another placement:

===========================  ============  ============  =========  =========  ======
class                        cells lp-03s  cells lp-04a  mW lp-03s  mW lp-04a  change
===========================  ============  ============  =========  =========  ======
clock tree                            834           802      2.291      2.129  -0.161
clock gates                           266           280      0.141      0.144  +0.004
registers                          10,967        10,967      3.246      3.098  -0.148
hold buffers on other paths         2,584         2,824      0.251      0.363  +0.112
hold buffers on scan inputs         1,933         1,914      0.036      0.031  -0.005
port buffers                        1,829         1,829      0.568      0.550  -0.018
register-file macros                   14            14      2.076      2.083  +0.007
other logic                        33,438        33,077      3.019      2.900  -0.119
all instances                     119,689       120,081     11.629     11.299  -0.329
power report total                                          38.629     38.299  -0.329
===========================  ============  ============  =========  =========  ======

The collar registers took 0.000 mW in lp-04a, and their gates 0.004 mW.
The three wrapper units, which hold the collars, took 0.188 mW less
together than in metal-07:

======================  ===========  =========  =========  ====================
unit                    metal-07 mW  lp-03s mW  lp-04a mW  lp-04a less metal-07
======================  ===========  =========  =========  ====================
``g_bank[].u_bank_rf``        1.369      1.367      1.281                -0.088
``g_ldq[].u_ldq_rf``          0.812      0.796      0.763                -0.050
``g_sdq[].u_sdq_rf``          0.512      0.509      0.462                -0.050
all three                     2.694      2.672      2.506                -0.188
======================  ===========  =========  =========  ====================

The registers took 0.148 mW less than in lp-03s. The clock tree took 0.161
mW less, which a new placement can give by itself (run lp-02), and the other
rows moved with the placement too, the hold buffers on other paths by
+0.112 mW and other logic by -0.119 mW.

Each single term of the collar gate's enable (enable, write, read, address,
data, clear, compare valid and compare expected) was left out in turn, and
neither the bench nor the own BIST check through the TAP with a stuck cell,
on the patched RTL, saw any of them. During BIST another command bit changes
in every cycle in which one of them does, so the gate opens on those cycles
all the same. The enable is therefore written as two named conditions,
a command change and a compare change, and the configuration's collar fault
(lp_collar_gate_no_command.patch) leaves out the whole command change.

Scan reorder
------------

The scan chains are stitched in placement order, so neighbouring flops on a
chain often hang on different clock leaves, and their scan paths need hold
buffers (1,914 in lp-04a and 2,278 in lp-05a). With ``SCAN_REORDER`` at 1,
flow/scan_reorder.tcl reorders each chain by clock leaf after the tree.
Layouts lp-04b and lp-05b took lp-04a's and lp-05a's placements and trees
and reordered their chains. On lp-04b the script reported::

    Scan reorder: as stitched, 5154 of 10880 pairs share a leaf, scan links 22299.1 um, SI nets 68333.7 um HPWL
    Scan reorder: SI hold at fast as stitched, worst -25.8 ps, 1363 of 10908 pins under 10 ps, 5839 ps short in all
    Scan reorder: 9307 scan inputs moved, 58 idle buffers and inverters removed
    Scan reorder: reordered, 9912 of 10880 pairs share a leaf, scan links 26810.9 um, SI nets 63823.6 um HPWL
    Scan reorder: SI hold at fast reordered, worst -26.8 ps, 183 of 10908 pins under 10 ps, 643 ps short in all

and on lp-05b it moved 9,278 scan inputs and left 176 pins under 10 ps at
FF, against 1,518. lp-05a is lp-04a synthesized with a late derate of 1.05
(run lp-02), so the reorder was judged on two placements. Patch version 3,
lp-04a against lp-04b:

===========================  ============  ============  =========  =========  ======
class                        cells lp-04a  cells lp-04b  mW lp-04a  mW lp-04b  change
===========================  ============  ============  =========  =========  ======
clock tree                            802           802      2.129      2.119  -0.010
clock gates                           280           280      0.144      0.144   0.000
registers                          10,967        10,967      3.098      3.117  +0.019
hold buffers on other paths         2,824         2,960      0.363      0.354  -0.010
hold buffers on scan inputs         1,914           430      0.031      0.006  -0.024
port buffers                        1,829         1,829      0.550      0.570  +0.021
register-file macros                   14            14      2.083      2.081  -0.002
other logic                        33,077        33,132      2.900      2.900   0.000
all instances                     120,081       117,031     11.299     11.293  -0.006
power report total                                          38.299     38.293  -0.006
===========================  ============  ============  =========  =========  ======

lp-05a against lp-05b:

===========================  ============  ============  =========  =========  ======
class                        cells lp-05a  cells lp-05b  mW lp-05a  mW lp-05b  change
===========================  ============  ============  =========  =========  ======
clock tree                            859           859      2.216      2.217  +0.001
clock gates                           280           280      0.147      0.146   0.000
registers                          10,967        10,967      3.094      3.112  +0.017
hold buffers on other paths         2,103         2,385      0.278      0.321  +0.043
hold buffers on scan inputs         2,278           414      0.044      0.006  -0.037
port buffers                        1,837         1,837      0.577      0.563  -0.014
register-file macros                   14            14      2.080      2.080  +0.001
other logic                        33,289        33,102      3.020      3.008  -0.012
all instances                     119,270       117,350     11.455     11.454  -0.001
power report total                                          38.455     38.454  -0.001
===========================  ============  ============  =========  =========  ======

The reorder took 0.006 and 0.001 mW off the total. The hold buffers on scan
inputs fell from 1,914 to 430 and from 2,278 to 414, but they took only
0.031 and 0.044 mW before. The registers took 0.019 and 0.017 mW more, and
the hold buffers on other paths grew by 136 and 282 cells.

ECO
---

======  ===============  ==============  ==============  =============  =============  ============
layout  setup SS before  setup SS after  hold FF before  hold FF after  cells resized  hold buffers
======  ===============  ==============  ==============  =============  =============  ============
lp-04a            +69.7           +69.8           -35.4           +9.8             12         4,724
lp-04b            +45.1           +54.0           -37.4          +13.3            463         3,382
lp-05a            +51.6           +57.5           -30.6          +10.0             27         4,370
lp-05b            +44.3           +51.8           -30.0          +11.8             84         2,792
======  ===============  ==============  ==============  =============  =============  ============

Setup is func at SS and hold the worst mode at FF, from the ECO's table.
The reorder cut the ECO's hold buffers from 4,724 to 3,382 and from 4,370
to 2,792, but spent setup before the ECO: +69.7 to +45.1 ps on lp-04, and
+51.6 to +44.3 ps on lp-05 (+38.1 ps in capture and BIST). The ECO then
resized 463 cells on lp-04b to reach +54.0 ps, and 84 on lp-05b to reach
+51.8 ps.

Decision
--------

The collar gates were kept. The reorder was rejected, because it saved no
power on either placement and spent setup, so the low-power settings
(lowpower/config.mk) keep ``SCAN_REORDER`` at 0. With the derate of run
lp-02 and the skew limit of run lp-03, the committed settings are a skew
limit of 40 ps, chains in placement order, a late derate of 1.10 and patch
version 3 with the collar enable written as two named conditions. The goal
is at most 38.8 mW at a setup slack at SS of at least +20 ps:

======  ========  ======  =======  =======  =========  ===========  ==========  ================
layout  patch     derate  skew ps  reorder  power mW   setup SS ps  hold FF ps  ECO hold buffers
======  ========  ======  =======  =======  =========  ===========  ==========  ================
lp-01   1           1.10       30  no       39.133     +45.7        +10.7       4,212
lp-02   1           1.05       30  no       38.853     +48.3        +2.7        4,814
lp-03   2           1.10       30  no       39.080     +53.9        +10.1       4,646
lp-03s  2           1.10       40  no       38.629     +49.0        +10.1       4,497
lp-04a  3           1.10       40  no       38.299     +69.8        +9.8        4,724
lp-04b  3           1.10       40  yes      38.293     +54.0        +13.3       3,382
lp-05a  3           1.05       40  no       38.455     +57.5        +10.0       4,370
lp-05b  3           1.05       40  yes      38.454     +51.8        +11.8       2,792
lp-07   3, reset    1.10       40  no       38.164     +63.6        +10.0       4,761
======  ========  ======  =======  =======  =========  ===========  ==========  ================

Layout lp-06, whose routed netlist hung in the four-state bench, was the
first build of the committed settings. Its collar registers have no reset,
and their gates' enables stayed unknown in four states. The final layout,
lp-07 in build/flowlp, adds a reset term to the collar and memory request
gates (run lp-07), and its sign-off passed with the collar gate's fault
caught by the own BIST check (run signoff-lp-01).

Not checked
-----------

Every layout here was judged on power alone. Only sign-off's power check ran
on them, and no full sign-off, so the reordered chains of lp-04b and lp-05b
and the routed collar gates of these layouts were not checked by sign-off.
Setup and hold are the flow's ECO figures. The collar gates' BIST behaviour
was checked here on the patched RTL only. Sign-off and the own checks on
the final layout, BIST included, are in run signoff-lp-01.
