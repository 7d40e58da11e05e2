Run lp-02: synthesis late derate of 1.05, on two placements
===========================================================

Synthesis of the low-power part times its paths, as released, with a late
derate of 1.10 beyond the constraints' own (``LOWPOWER_LATE_DERATE``,
passed on to synthesis as ``SYNTH_LATE_DERATE``). A smaller derate lets
synthesis keep smaller cells on the paths that have slack, and run
lp-baseline put the gain at most about 0.15 mW of the 2.989 mW that other
logic takes in metal-07.

Cause and fix
-------------

The derate was set to 1.05 on two versions of the clock-gate patch, each
against a layout of the same patch and settings at 1.10. The layouts were
judged as in run lp-01.

* lp-02 is lp-01 (patch version 1, skew limit 30 ps) synthesized at 1.05.
  Synthesis area fell by 0.9%.
* lp-05a is lp-04a (patch version 3, skew limit 40 ps) synthesized at 1.05.

Every layout was synthesized and placed afresh, so the clock tree and the
hold buffers of each pair come from two different placements.

Power
-----

Patch version 1, lp-01 at 1.10 against lp-02 at 1.05:

===========================  ===========  ===========  ========  ========  ======
class                        cells lp-01  cells lp-02  mW lp-01  mW lp-02  change
===========================  ===========  ===========  ========  ========  ======
clock tree                           838          890     2.661     2.363  -0.299
clock gates                          262          262     0.135     0.137  +0.002
registers                         10,967       10,967     3.405     3.396  -0.008
hold buffers on other paths        2,084        2,515     0.264     0.270  +0.006
hold buffers on scan inputs        2,141        2,321     0.037     0.037   0.000
port buffers                       1,829        1,830     0.570     0.570   0.000
register-file macros                  14           14     2.079     2.084  +0.005
other logic                       33,940       32,916     2.982     2.995  +0.012
all instances                    119,719      119,868    12.133    11.853  -0.281
power report total                                       39.133    38.853  -0.281
===========================  ===========  ===========  ========  ========  ======

Patch version 3, lp-04a at 1.10 against lp-05a at 1.05:

===========================  ============  ============  =========  =========  ======
class                        cells lp-04a  cells lp-05a  mW lp-04a  mW lp-05a  change
===========================  ============  ============  =========  =========  ======
clock tree                            802           859      2.129      2.216  +0.086
clock gates                           280           280      0.144      0.147  +0.002
registers                          10,967        10,967      3.098      3.094  -0.004
hold buffers on other paths         2,824         2,103      0.363      0.278  -0.086
hold buffers on scan inputs         1,914         2,278      0.031      0.044  +0.013
port buffers                        1,829         1,837      0.550      0.577  +0.027
register-file macros                   14            14      2.083      2.080  -0.004
other logic                        33,077        33,289      2.900      3.020  +0.120
all instances                     120,081       119,270     11.299     11.455  +0.156
power report total                                          38.299     38.455  +0.156
===========================  ============  ============  =========  =========  ======

On the first placement lp-02 took 0.281 mW less than lp-01, but other logic
took 0.012 mW more. The saving came from the clock tree (0.299 mW less),
which the new placement gave, and not from the derate. On the second
placement lp-05a took 0.156 mW more than lp-04a, with 0.120 mW more in
other logic and 0.086 mW more in the clock tree, against 0.086 mW less in
the hold buffers on other paths. The trees as the tree builder reported
them:

======  ========  ============  ==============  =======  =======  =======  ==========  =======
layout  limit ps  buffers made  latency ps      skew ps  slew ps  wire um  tree cells  tree mW
======  ========  ============  ==============  =======  =======  =======  ==========  =======
lp-01         30           828  252.5 to 272.2     19.8     47.3   25,685         838    2.661
lp-02         30           878  219.0 to 246.4     27.4     37.7   26,189         890    2.363
lp-04a        40           795  241.1 to 268.5     27.3     46.8   24,806         802    2.129
lp-05a        40           849  231.3 to 265.1     33.8     37.6   25,752         859    2.216
======  ========  ============  ==============  =======  =======  =======  ==========  =======

ECO
---

======  ===============  ==============  ==============  =============  =============  ============
layout  setup SS before  setup SS after  hold FF before  hold FF after  cells resized  hold buffers
======  ===============  ==============  ==============  =============  =============  ============
lp-01             +17.4           +45.7           -28.8          +10.7          1,872         4,212
lp-02             +40.4           +48.3           -32.5           +2.7             41         4,814
lp-04a            +69.7           +69.8           -35.4           +9.8             12         4,724
lp-05a            +51.6           +57.5           -30.6          +10.0             27         4,370
======  ===============  ==============  ==============  =============  =============  ============

Setup is func at SS and hold the worst mode at FF, from the ECO's table. At
1.05, lp-02's worst hold at FF after the ECO is +2.7 ps in shift, capture
and BIST (+5.8 ps in func). After the ECO, lp-02 has 2.6 ps more setup
than lp-01, and lp-05a 12.3 ps less than lp-04a, so setup gave no reason to
take the lower derate either.

Decision
--------

The derate stays at 1.10 (``LOWPOWER_LATE_DERATE``). On neither placement
did other logic take less power at 1.05, and the changes in the total came
from the clock tree and the hold buffers of each new placement.

Not checked
-----------

Two placements cannot resolve a saving of 0.15 mW or less while the clock
tree moves by up to 0.3 mW from one placement to the next, so a small gain
in other logic may have gone unseen. Only sign-off's power check ran on
these layouts, and no full sign-off. Setup and hold are the flow's ECO
figures.
