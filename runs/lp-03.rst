Run lp-03: clock tree skew limit of 40 ps
=========================================

The low-power part's clock gates sit among their registers, so the clock
tree reaches 266 gates (patch version 2) as well as the registers that stay
ungated. With the released tree settings, lp-01's tree took 0.187 mW more
than metal-07's, because its ungated trunk grew from 106 to 236 buffers to
reach the new gates (run lp-01).

Cause
-----

Layout lp-03 took patch version 2 through the flow with the released tree
settings, a skew limit of 30 ps, and took 39.080 mW. The tree builder made
1,334 clock buffers, against 828 in lp-01. It held the limit by balancing
the gated branches against the free ones, so the gated inner levels grew to
213 buffers (90 in metal-07), and the ungated trunk had 209 buffers of
fanout 2.6 at 1.451 mW. The tree came out with 12.4 ps of skew, because the
builder kept 44 ps back for what cells, legalizing and routing may add,
more than the whole limit, and its log noted that a limit of about 54 ps
would leave room.

Fix
---

Layout lp-03s took lp-03's placement and built the tree from scratch with
``-max_skew 40`` (``CTS_ARGS``). The builder made 821 buffers, and the tree
took 2.291 mW in 834 cells. Both layouts were judged as in run lp-01:

===========================  ===========  ============  ========  =========  ======
class                        cells lp-03  cells lp-03s  mW lp-03  mW lp-03s  change
===========================  ===========  ============  ========  =========  ======
clock tree                         1,346           834     2.666      2.291  -0.375
clock gates                          266           266     0.139      0.141  +0.001
registers                         10,967        10,967     3.268      3.246  -0.021
hold buffers on other paths        2,389         2,584     0.288      0.251  -0.037
hold buffers on scan inputs        2,274         1,933     0.040      0.036  -0.004
port buffers                       1,829         1,829     0.567      0.568  +0.001
register-file macros                  14            14     2.078      2.076  -0.001
other logic                       33,657        33,438     3.035      3.019  -0.015
all instances                    120,265       119,689    12.080     11.629  -0.452
power report total                                        39.080     38.629  -0.452
===========================  ===========  ============  ========  =========  ======

lp-03s took 0.452 mW less than lp-03, 0.375 mW of it in the clock tree.
The hold buffers on other paths took 0.037 mW less, although there are more
of them. The trees as the tree builder reported them, with those of lp-01
and of the later layouts at 40 ps:

======  ========  ============  ==============  =======  =======  =======  ==========  =======
layout  limit ps  buffers made  latency ps      skew ps  slew ps  wire um  tree cells  tree mW
======  ========  ============  ==============  =======  =======  =======  ==========  =======
lp-01         30           828  252.5 to 272.2     19.8     47.3   25,685         838    2.661
lp-03         30         1,334  269.0 to 281.4     12.4     38.0   28,481       1,346    2.666
lp-03s        40           821  241.3 to 267.1     25.8     46.3   25,480         834    2.291
lp-04a        40           795  241.1 to 268.5     27.3     46.8   24,806         802    2.129
lp-05a        40           849  231.3 to 265.1     33.8     37.6   25,752         859    2.216
======  ========  ============  ==============  =======  =======  =======  ==========  =======

Hold buffers in the routed layouts:

======  ===========================  ===========================  ================
layout  hold buffers on other paths  hold buffers on scan inputs  all hold buffers
======  ===========================  ===========================  ================
lp-03                         2,389                        2,274             4,663
lp-03s                        2,584                        1,933             4,517
======  ===========================  ===========================  ================

ECO
---

======  ===============  ==============  ==============  =============  =============  ============
layout  setup SS before  setup SS after  hold FF before  hold FF after  cells resized  hold buffers
======  ===============  ==============  ==============  =============  =============  ============
lp-03             +31.0           +53.9           -36.3          +10.1            492         4,646
lp-03s            +48.3           +49.0           -30.6          +10.1             34         4,497
======  ===============  ==============  ==============  =============  =============  ============

Setup is func at SS and hold the worst mode at FF, from the ECO's table.
The shorter tree left more setup before the ECO (+48.3 against +31.0 ps)
and less for the ECO to do, with 34 cells resized against 492 and 149 fewer
hold buffers. After the ECO lp-03s has 4.9 ps less setup than lp-03 and the same
hold.

A limit of 50 ps
----------------

A tree at 50 ps failed the flow's register-file clock check (FLW-0920),
which holds every register-file clock pin within ``MACRO_CLOCK_SKEW``
(30 ps) of the registers' mean late arrival. Four register-file clock pins
lay farther than that ahead of the registers. At 40 ps the register files
lie from 16.0 to 1.4 ps ahead of the registers' mean in lp-03s, and within
19.2 ps of it in lp-04a and lp-05a.

Decision
--------

The low-power settings (lowpower/config.mk) set ``CTS_ARGS`` to
``-max_skew 40``, and every later layout used it. A limit of 50 ps fails
the register-file clock check.

Not checked
-----------

The limit was compared on one placement only, lp-03's. The tree figures
above are the tree builder's, before routing, and sign-off's clocks group
did not run. Only sign-off's power check ran on these layouts, and no full
sign-off. Setup and hold are the flow's ECO figures.
