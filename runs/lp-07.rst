Run lp-07: final layout of the low-power part
=============================================

Layout lp-07 is the low-power part as it is signed off (run signoff-lp-01).
It carries patch version 3 of ``lowpower/clock_gates.patch`` with a reset
term in the enables of the register-file collars and the memory request
fields, and the committed settings of run lp-04: a synthesis late derate of
1.10, a clock tree skew limit of 40 ps and the scan chains in placement
order.

Cause
-----

Layout lp-06 (run lp-06-power, 38.298 mW), whose routed netlist hung,
was the first build of these settings (commit d44b22e, DEF md5 f4c85f29).
Its sign-off had passed every check up to routing when the project's
four-state bench stopped in test=workload on its routed netlist::

    FIGURE power_window_start_ns 2063
    BENCH FAIL cycle 5731: watchdog: no transfer for 4000 cycles with work queued
      dispatch queue 26, elements unsent 1254, loads undrained 2, store data 150 of 4096
      bank 0: 156 queued, 0 outstanding

The same run passed on the patched RTL and on the routed netlist of lp-03s,
whose patch has no collar gates. The collar registers have no reset. In a
four-state simulation they power up unknown, so the compare of a collar
with the engine's command is unknown, and the enable of the collar gate is
unknown too. The kit's flop models keep a flop unknown while the gate in
front of it has an unknown enable, so the collars never left their unknown
state, and the register files' pins went unknown. Before the collars were
gated, the first clock edge in reset loaded the engine's idle command into
them. The sign-off of lp-06, the layout whose netlist hung, was stopped.

Fix
---

Commit 473bbe8 adds ``~reset_n`` to the enables of the collar gates and of
the memory request gates. The register-file wrappers take a ``reset_n``
input from ``core_reset_sync_n``. The collars now take the engine's idle
command in reset as they did when clocked in every cycle, and the memory
request fields clear in reset.

The reset term also opens the collar gate in reset when its fault
(``lp_collar_gate_no_command``) drops the command change, so the bench's
BIST run, on fault-free register files, no longer sees that fault (run
lp-faults3, 11 of 12 faults caught)::

    lp_collar_gate_no_command fail no item of bench went from pass to fail

The project's BIST check with a stuck cell on the patched RTL (``make
lp-bist-rtl``) ends with ``bist: FAIL`` on it, so commit 339678d gives this
fault that command in ``signoff/vmu_lp.toml``.

Layout lp-07 is ``make lp-final`` at commit 473bbe8 with four threads in
build/flowlp (DEF md5 b2301187). Before the sign-off, the four-state bench's
run test=workload passed on its routed netlist in 4,721 cycles.

Clock tree and ECO
------------------

The tree step reported, beside lp-04a, which has patch version 3 without
the reset term and the same settings (run lp-03):

========  ============  ==============  =======  =======  =======  ==========  =======
layout    buffers made  latency ps      skew ps  slew ps  wire um  tree cells  tree mW
========  ============  ==============  =======  =======  =======  ==========  =======
lp-04a             795  241.1 to 268.5     27.3     46.8   24,806         802    2.129
lp-07              727  226.8 to 262.6     35.8     45.5   25,718         738    1.975
========  ============  ==============  =======  =======  =======  ==========  =======

The ECO on the routed layout, from its table:

====  ======  ===================  =======================
mode  corner  setup before, after  worst hold before, after
====  ======  ===================  =======================
func  SS      +63.7, +63.6 ps      -42.3, +27.2 ps
func  FF      +353.9, +353.9 ps    -32.9, +10.0 ps
====  ======  ===================  =======================

It resized 15 cells and inserted 4,761 hold buffers, and the router ended
with no violation. Every mode and corner meets setup, hold, slew and
capacitance after it, with a worst hold slack of +10.0 ps at FF in every
mode.

Power
-----

Sign-off's power check (run lp-07-power, and the same figure in
signoff-lp-01) gives 38.164 mW at the workload, 1.785 mW less than
metal-07. The tables below are from ``make lp-power-table`` against
lp-baseline.

Components:

====================  ===========  ========  ======
figure                mW metal-07  mW lp-07  change
====================  ===========  ========  ======
total                      39.949    38.164  -1.785
internal                    6.315     4.816  -1.499
switching                   4.816     4.528  -0.288
leakage                     1.818     1.820  +0.002
clock                       2.550     2.121  -0.430
sequential                  4.427     3.088  -1.339
combinational               3.885     3.876  -0.010
register-file macros       29.086    29.080  -0.007
====================  ===========  ========  ======

Standard cells by class:

===========================  ==============  ===========  ===========  ========  ======
class                        cells metal-07  cells lp-07  mW metal-07  mW lp-07  change
===========================  ==============  ===========  ===========  ========  ======
clock tree                              777          738        2.474     1.975  -0.499
clock gates                             163          280        0.076     0.145  +0.069
registers                            10,967       10,967        4.427     3.088  -1.339
hold buffers on other paths           2,543        2,165        0.279     0.287  +0.008
hold buffers on scan inputs           2,770        2,609        0.039     0.053  +0.015
port buffers                          1,837        1,830        0.578     0.575  -0.003
other logic                          32,217       33,336        2.989     2.960  -0.030
standard cells                      119,807      120,411       10.863     9.084  -1.778
===========================  ==============  ===========  ===========  ========  ======

The standard cells take 16.4% less than in metal-07, and the eight units
of a chip take 14.3 mW less. The registers and the clock tree give the
saving. The 329 registers that stay ungated on ``clk`` take 0.356 mW,
against 2.508 mW for 2,271 in metal-07. Each new gate is enabled in the
same share of the workload as on the earlier layouts, for example 1.5% for
the load data queue's status gates and 67.2% for the memory request gates.

The ten units that take the most power:

=================================  ==============  ===========  ===========  ========  ======
unit                               cells metal-07  cells lp-07  mW metal-07  mW lp-07  change
=================================  ==============  ===========  ===========  ========  ======
added in layout: clock tree                   776          737        2.474     1.975  -0.499
``g_bank[].u_bank_rf``                      1,260        1,405        1.369     1.280  -0.088
added in layout: other logic                3,321        3,115        1.075     0.981  -0.094
``u_request_path.u_mem_req``                2,057        2,374        1.377     0.969  -0.408
``u_response_path.u_resp_xbar``             7,907        8,008        0.898     0.951  +0.053
``g_ldq[].u_ldq_rf``                        2,316        2,453        0.812     0.751  -0.061
``u_request_path.g_bank[]``                 2,627        2,661        0.747     0.710  -0.038
added in layout: port buffers               1,837        1,830        0.578     0.575  -0.003
(top level)                                 5,420        5,483        0.466     0.463  -0.003
``g_sdq[].u_sdq_rf``                          428          472        0.512     0.460  -0.053
=================================  ==============  ===========  ===========  ========  ======

Below these, the load data queue (``u_response_path.u_ldq``) fell from
0.605 to 0.142 mW and the drain (``u_response_path.u_drain``) from 0.384 to
0.239 mW.

Layout
------

.. image:: ../doc/images/vmu_lp_routed.png
   :width: 600
   :alt: Routed layout lp-07: register files, monitor keep-out, edge pin groups and the 100 unused spare groups

The routed layout keeps the metal revision's outline, keep-out and pins,
with the 100 spare groups in its filler.

Not checked
-----------

In the flow, lp-07 was judged by the ECO's timing figures, the four-state
run test=workload on its routed netlist and sign-off's power check alone.
Sign-off's timing, equivalence, IR drop and layout checks, the faults and
the own checks are in run signoff-lp-01. The project's own power estimate
was run on lp-07 afterwards (below).

Own power estimate
------------------

``make lp-power-estimate`` at commit b788b64 simulated the workload on
lp-07's routed netlist, cut the dump to the power window and took the
power at the typical corner with the open timer and the flow's SPEF, in
248 s. Against sign-off's power check on the same layout (lp-07-power):

======================  ========  =========  ==========
figure                  estimate  sign-off   difference
======================  ========  =========  ==========
total, mW                 38.300     38.164       +0.4%
internal                   4.807      4.816       -0.2%
switching                  4.673      4.528       +3.2%
leakage                    1.820      1.820       -0.0%
clock                      2.155      2.121       +1.6%
sequential                 3.097      3.088       +0.3%
combinational              3.963      3.876       +2.3%
register-file macros      29.086     29.080       +0.0%
======================  ========  =========  ==========

The estimate reads 0.4% over sign-off's figure, as on metal-07 (40.108
against 39.949 mW, run lp-baseline), mostly in switching, since the flow's
SPEF holds more wire capacitance than sign-off's extraction. All 223,026
pins were annotated from the workload.

