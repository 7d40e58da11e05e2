Run lp-08: placement priced by the workload's power, on two placements
======================================================================

The last lever of the plan is the placement of the long buses: the
crossbar from the response pins to the load data queue's register files,
the drain from those register files to the ``vrf_*`` pins, and the store
data from the store data queue's register files to the memory request
data. Their ends are fixed: the register files stand where the revision's
floorplan puts them, and the pins are frozen against metal-07. Only the
cells along the buses can move.

Estimate
--------

The estimate was made from lp-baseline's instance file after the first
pair of layouts (lp-08a and lp-08b) had run. In metal-07 the units at the
buses' ends switch 0.721 mW: the crossbar 0.255, the store data queue's
register-file wrappers 0.207, the load data queue's 0.160, the store data
queue 0.075 and the drain 0.024 mW. The port buffers, which drive the
memory request and drain pins, switch another 0.447 mW. Taking half of that
as wire capacitance, a tenth less wire on these nets would save about
0.06 mW: at most about 0.1 mW, under the 0.3 mW by which two placements
differ, so the lever was judged on two placements.

How the layouts were made
-------------------------

The placer can price the power of a test of the ports as it places and
repairs, and, given a price of power, also the registers' clock pins by
their clocks (tools/README.rst, section Low-power part). The test is the
workload's power window: ``make lp-power-test-vcd`` simulates the patched
RTL and keeps the 47 ports over the first 2,048 cycles of the window (2063
to 4623 ns), since the placer plays at most that many. The hook sets the
test before global placement, repair and detailed placement. Every other
setting is lp-07's (lowpower/config.mk, the netlist of build/lp/synth);
the second placement is a second draw of the global placer (seed 2).

The layouts ran from the working tree at commit b788b64, with the hook
and its variables given on the make command line and the floorplan copied
from lp-07's work folder. The committed variables then rebuilt lp-08c bit
for bit with::

    make lp-final LOWPOWER_FLOW_WORK=$PWD/build/flowlp-08c \
      LAYOUT_POWER_TEST=$PWD/build/lp/power_test/ports.vcd LAYOUT_AREA_PER_POWER=1 LAYOUT_PLACE_SEED=1

Each layout took the spare groups, and its power was taken with
``signoff run --only power`` in an output folder of its own.

============  ====  ===============  ==================  ================  ==============  ==========
layout        seed  power test       clock pins priced   DEF md5           routed wire um  power mW
============  ====  ===============  ==================  ================  ==============  ==========
lp-07            1  no               no                  b2301187                 397,724      38.164
lp-08a           1  yes              no                  1c3111f1                 417,610      38.352
lp-08c           1  yes              yes (price 1)       76333eb1                 412,485      38.214
lp-08b           2  no               no                  5bb50421                 399,491      38.258
lp-08d           2  yes              yes (price 1)       6d5eb0a9                 419,926      38.343
============  ====  ===============  ==================  ================  ==============  ==========

The routed wire is the router's total after detailed routing.

First try: the power test alone
-------------------------------

lp-08a against lp-07, the same placement seed:

===========================  ===========  ============  ========  =========  ======
class                        cells lp-07  cells lp-08a  mW lp-07  mW lp-08a  change
===========================  ===========  ============  ========  =========  ======
clock tree                           738           865     1.975      2.185  +0.210
clock gates                          280           280     0.145      0.149  +0.003
registers                         10,967        10,967     3.088      3.116  +0.028
hold buffers on other paths        2,165         2,543     0.287      0.263  -0.024
hold buffers on scan inputs        2,609         2,195     0.053      0.042  -0.011
port buffers                       1,830         1,829     0.575      0.546  -0.029
register-file macros                  14            14     2.080      2.080  +0.001
other logic                       33,336        33,041     2.960      2.971  +0.011
all instances                    120,425       119,011    11.164     11.352  +0.188
power report total                                        38.164     38.352  +0.188
===========================  ===========  ============  ========  =========  ======

The port buffers took 0.029 mW less, but the routed wire grew by 5.0%, and
the clock tree grew by 127 buffers for 0.210 mW more. The power test
alone prices the data nets but not the registers' clock pins, which only a
price of power adds. The next layouts therefore also priced the clock pins
(price 1, which also lines registers up for their clock).

Second try: the power test with the clock pins priced, on two placements
------------------------------------------------------------------------

lp-08c against lp-07 (seed 1):

===========================  ===========  ============  ========  =========  ======
class                        cells lp-07  cells lp-08c  mW lp-07  mW lp-08c  change
===========================  ===========  ============  ========  =========  ======
clock tree                           738           753     1.975      2.039  +0.064
clock gates                          280           280     0.145      0.144  -0.001
registers                         10,967        10,967     3.088      3.123  +0.035
hold buffers on other paths        2,165         2,216     0.287      0.323  +0.036
hold buffers on scan inputs        2,609         1,957     0.053      0.033  -0.021
port buffers                       1,830         1,829     0.575      0.543  -0.032
register-file macros                  14            14     2.080      2.076  -0.004
other logic                       33,336        33,123     2.960      2.932  -0.028
all instances                    120,425       119,076    11.164     11.214  +0.050
power report total                                        38.164     38.214  +0.050
===========================  ===========  ============  ========  =========  ======

lp-08d against lp-08b (seed 2):

===========================  ============  ============  =========  =========  ======
class                        cells lp-08b  cells lp-08d  mW lp-08b  mW lp-08d  change
===========================  ============  ============  =========  =========  ======
clock tree                            771           796      2.059      2.099  +0.040
clock gates                           280           280      0.143      0.140  -0.003
registers                          10,967        10,967      3.083      3.119  +0.036
hold buffers on other paths         2,105         2,760      0.251      0.351  +0.100
hold buffers on scan inputs         2,298         2,013      0.039      0.033  -0.007
port buffers                        1,830         1,829      0.574      0.546  -0.028
register-file macros                   14            14      2.078      2.079  +0.001
other logic                        33,803        33,282      3.030      2.975  -0.055
all instances                     120,416       119,676     11.258     11.343  +0.085
power report total                                          38.258     38.343  +0.085
===========================  ============  ============  =========  =========  ======

For reference, the second draw without the test, lp-08b against lp-07:

===========================  ===========  ============  ========  =========  ======
class                        cells lp-07  cells lp-08b  mW lp-07  mW lp-08b  change
===========================  ===========  ============  ========  =========  ======
clock tree                           738           771     1.975      2.059  +0.084
clock gates                          280           280     0.145      0.143  -0.002
registers                         10,967        10,967     3.088      3.083  -0.005
hold buffers on other paths        2,165         2,105     0.287      0.251  -0.036
hold buffers on scan inputs        2,609         2,298     0.053      0.039  -0.014
port buffers                       1,830         1,830     0.575      0.574  -0.001
register-file macros                  14            14     2.080      2.078  -0.002
other logic                       33,336        33,803     2.960      3.030  +0.070
all instances                    120,425       120,416    11.164     11.258  +0.094
power report total                                        38.164     38.258  +0.094
===========================  ===========  ============  ========  =========  ======

With the clock pins priced the tree grew by 15 and 25 buffers instead of
127, but the lever still cost 0.050 and 0.085 mW. On both placements the
port buffers took about 0.03 mW less and the other logic 0.03 and 0.06 mW
less, while the registers took 0.035 mW more, the tree 0.04 to 0.06 mW
more, and the hold buffers on other paths 0.036 and 0.100 mW more. The
memory request unit took 0.125 and 0.119 mW more in both: its inverters
in front of the request pins were made larger (``INVx1`` to ``INVx4``)
and now drive the long wires to the south edge, where the port buffers
drove them before. The placer moved the buses' drive, not their length.

ECO
---

======  ===============  ==============  ==============  =============  =============  ============
layout  setup SS before  setup SS after  hold FF before  hold FF after  cells resized  hold buffers
======  ===============  ==============  ==============  =============  =============  ============
lp-07             +63.7           +63.6           -32.9          +10.0             15         4,761
lp-08a            +48.8           +55.0           -35.2          +10.0              8         4,730
lp-08c            +56.7           +56.7           -36.5          +10.4              5         4,169
lp-08b            +33.1           +60.4           -36.8          +10.4          1,140         4,863
lp-08d            +53.5           +56.8           -39.7          +10.1              3         4,763
======  ===============  ==============  ==============  =============  =============  ============

Setup is func at SS and hold the worst mode at FF, from the ECO's table.
Every layout met setup and hold in all four modes after the ECO, and its
router ended with no violation.

Layouts
-------

lp-08c (seed 1, test and clock pins priced):

.. image:: images/lp-08c.png

lp-08d (seed 2, test and clock pins priced):

.. image:: images/lp-08d.png

Both look like lp-07 (doc/images/vmu_lp_routed.png): the register files,
pins and keep-out are the revision's, and the buses' ends do not move.

Decision
--------

Rejected. The lever saved nothing on either placement: 0.050 and 0.085 mW
more at the workload with the clock pins priced, and 0.188 mW more
without. The buses run between register files and pins that the part may
not move, so placement can only move their drive. The low-power part keeps
lp-07, and ``LAYOUT_POWER_TEST`` stays unset (off by default, and then the
hook does nothing).
