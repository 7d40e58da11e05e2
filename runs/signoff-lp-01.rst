Run signoff-lp-01: sign-off of the low-power part
=================================================

``make signoff-lp SIGNOFF_FLAGS=--record`` at commit 339678d on run lp-07's
layout (DEF md5 b2301187). It runs ``signoff run signoff/vmu_lp.toml
--record`` and then the project's own checks (``make lp-own-checks``).
Sign-off took 43 minutes, the last 6 of them in the fault runs, and the own
checks took 6 more. Sign-off ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      12 of 12 items passed, 10 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 83 s
    PASS  size         2 of 2 items passed, 99 s
    PASS  grid         7 of 7 items passed, 99 s
    PASS  structure    7 of 7 items passed, 116 s
    PASS  design       14 of 14 items passed, 259 s
    PASS  frozen       4 of 4 items passed, 383 s
    PASS  parasitics   3 of 3 items passed, 432 s
    PASS  electrical   25 of 25 items passed, 437 s
    PASS  equiv        6 of 6 items passed, 437 s
    PASS  corners      17 of 17 items passed, 461 s
    PASS  slack        84 of 84 items passed, 463 s
    PASS  macros       11 of 11 items passed, 493 s
    PASS  bench        17 of 17 items passed, 500 s
    PASS  crossings    14 of 14 items passed, 530 s
    PASS  coverage     3 of 3 items passed, 571 s
    PASS  lvs          7 of 7 items passed, 670 s
    PASS  routing      6 of 6 items passed, 836 s
    PASS  rtl          7 of 7 items passed, 1183 s
    PASS  gatesim      24 of 24 items passed, 1231 s
    PASS  drc          3 of 3 items passed, 1281 s
    PASS  mutants      2 of 2 items passed, 1366 s
    PASS  power        5 of 5 items passed, 1443 s
    PASS  ir           2 of 2 items passed, 1570 s
    PASS  exceptions   3 of 3 items passed, 2209 s
    PASS  constrained  33 of 33 items passed, 2210 s
    PASS  clocks       38 of 38 items passed, 2210 s
    PASS  sdc          40 of 40 items passed, 2218 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       12 of 12 items passed, 348 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vmu_lp: 31 passed; not applicable: antenna, levels, record

Rebuilt held the views in ``views/lp/`` and the tables in
``doc/layout/lp/`` equal to the ones just built, and coverage read 98.75%
of lines and 94.15% of branches. The record check wrote the
configuration's 20 rows of runs/signoff.csv, which a later run compares
under ``--release``.

Goals and frozen comparison
---------------------------

============================================  ==============  ==========
goal                                          limit           signed off
============================================  ==============  ==========
power at the workload, mW                     at most 38.8        38.164
worst setup slack, ns                         at least 0.020      0.0686
die area, um2                                 at most 19,540    19,530.8
unit-stride loads, elements per cycle         at least 4               4
oldest element to the register file, cycles   at most 7                5
unaligned loads, elements per cycle           at least 4               4
store data, elements per cycle                at least 2               2
============================================  ==============  ==========

The frozen comparison found no change in the ports, pins, pin order or
outline against the metal revision's routed DEF (metal-07). equiv proved
the routed netlist equal to the synthesized one, and rtl proved it equal to
the patched RTL, with 22 of 35,851 points resting on random cycles (the
store data queue's check bits among them).

The worst setup path at SS, +68.6 ps, runs from the range check's
``check_stride`` to the AGU's ``odd_address`` and reads the same in func,
capture and BIST. The worst hold slack is +9.5 ps at FF in every mode. The
static IR drop is 1.76% on VDD (12.3 mV, at ``g_ldq[3].u_ldq_rf``) and
1.44% on VSS, under the limit of 2.4% in ``signoff/vmu_lp.limits.toml``
(3% at 1.25 times the workload's power). The clock check reads a mean
latency of 232.5 ps on ``clk`` at SS, a clock skew of 53.8 ps, a largest
slew of 33.0 ps at TT (at most 60 ps) and a port skew of 23.9 ps at SS (at
most 62.5 ps).

Faults
------

All 12 faults were caught. The revision's three and eight of the nine gate
faults fail a bench run, and the collar gate's fault fails the project's
BIST check with a stuck cell on the patched RTL, because the bench runs
BIST on fault-free register files only (run lp-07):

==============================  ========================  ====================================================
fault                           caught by                 first failing line
==============================  ========================  ====================================================
``metal_old_id``                bench, test=ring          ring cycle 14: ring_out 1/01, expected 1/02
``metal_old_idcode``            bench, test=tap           IDCODE 1adaf001 after Test-Logic-Reset, expected
                                                          2adaf001
``metal_old_credit_field``      bench, test=ring          ring cycle 40: ring_out 1/86, expected 1/66
``lp_status_gate_no_drain``     bench, test=workload      vrf\_ beat tag 17 index 0 with no load outstanding
``lp_count_gate_no_pop``        bench, test=workload      unit-stride loads drain 3.969 elements per cycle,
                                                          need 4.00
``lp_counter_gate_lane3``       bench, test=ecc           STATUS 0000000002b60192, expected corrected 476
                                                          uncorrectable 736
``lp_request_gate_no_send``     bench, test=workload      port 0 sends load 0000000000, expected element 0
``lp_data_gate_no_clear``       bench, test=workload      port 0 outputs not zero while mreq_valid is low
``lp_port_gate_no_credit``      bench, test=workload      watchdog: no transfer for 4000 cycles with work
                                                          queued
``lp_read_gate_complete_only``  bench, test=workload      vrf\_ beat tag 00 index 63, expected tag 01 index 0
``lp_lane_gate_no_select``      bench, test=workload      vrf\_ lane 0 element 0 of load #0: data
                                                          0000000000000000, expected fb665eec9df7c75f
``lp_collar_gate_no_command``   ``make lp-bist-rtl``      the command exited with 2 and printed bist: FAIL
==============================  ========================  ====================================================

Mutants
-------

Of 53 mutants, 46 were caught, 3 were proved equivalent and 4 survived,
which gives 96.7% of the whole draw (29 of 30, at least 85%) and 85.0% of
the control draw (17 of 20, at least 70%). Each of the three equivalent
mutants forces a new gate open. The registers behind it then load the
value they already hold, so no output changes:

======  ==========================================================================
mutant  change
======  ==========================================================================
23      the test enable of a store data queue collar gate stuck at 1
102     the reset term of a load data queue status gate's enable stuck at 1
107     a compare term of a bank register file's command change stuck at 1
======  ==========================================================================

The survivors:

======  =======  ===========================================================================================
mutant  draw     change, and why the bench does not see it
======  =======  ===========================================================================================
29      all      bit 0 of the write buffer's arrival sequence inverted, as in every release since 1.1
93      control  the load data queue's error bit of lane 3 in group 48 loads on every opening of its group's
                 gate. No bench run writes an error on one lane of a group while a write to another lane
                 opens the gate.
104     control  ``collar_write`` of a load data queue register file stuck at 1. BIST on fault-free
                 register files does not see the extra writes.
106     control  the memory request gate misses a nonzero tag when the address field is zero. No bench
                 run sends address zero.
======  =======  ===========================================================================================

The bench is locked, so the three survivors on new gates are listed here
and not answered with new bench runs.

Against the metal revision
--------------------------

The metal revision's figures are those of signoff-metal-02, and its power
by component and class is sign-off's power check on metal-07 rebuilt (run
lp-baseline), which reads the same 39.949 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Metal revision (signoff-metal-02)
     - Low-power part (signoff-lp-01)
   * - Power at the workload (estimate)
     - 39.949 mW
     - 38.164 mW
   * - Internal, switching, leakage
     - 6.315, 4.816, 1.818 mW
     - 4.816, 4.528, 1.820 mW
   * - Clock, sequential, combinational
     - 2.550, 4.427, 3.885 mW
     - 2.121, 3.088, 3.876 mW
   * - Register-file macros
     - 29.086 mW
     - 29.080 mW
   * - Standard cells
     - 10.863 mW
     - 9.084 mW
   * - Registers
     - 4.427 mW
     - 3.088 mW
   * - Clock tree
     - 2.474 mW in 777 cells
     - 1.975 mW in 738 cells
   * - Clock gates
     - 0.076 mW in 163 cells
     - 0.145 mW in 280 cells
   * - Hold buffers on other paths
     - 0.279 mW in 2,543 cells
     - 0.287 mW in 2,165 cells
   * - Hold buffers on scan inputs
     - 0.039 mW in 2,770 cells
     - 0.053 mW in 2,609 cells
   * - Hold buffers, share of cell area
     - 5.07% (5,313 cells, 420.8 um2)
     - 4.61% (4,774 cells, 386.7 um2)
   * - Port buffers
     - 0.578 mW
     - 0.575 mW
   * - Other logic
     - 2.989 mW
     - 2.960 mW
   * - Setup slack, SS
     - +37.2 ps (capture), +63.1 ps (func, bist)
     - +68.6 ps (func, capture, bist)
   * - Hold slack, FF
     - +8.9 ps
     - +9.5 ps
   * - Shift setup, SS
     - +1,811.1 ps
     - +1,836.0 ps
   * - Static IR drop, worst rail (estimate)
     - 1.86%
     - 1.76% (VDD, VSS 1.44%)
   * - Signal wire length
     - 403,874 um
     - 403,173 um
   * - Cell area
     - 8,296.0 um2
     - 8,385.2 um2
   * - Synthesized cells
     - 39,560
     - 40,871
   * - Routed utilization (floorplan check)
     - 57.9%
     - 58.4%

The part takes 1.785 mW less, 16.4% of the metal revision's 10.863 mW in
standard cells, and 14.3 mW less over the eight units of a chip. Registers
and the clock tree give the saving, and the hold buffers on scan inputs
take 0.015 mW more. The cell area is 89.2 um2 larger, with 1,311 more
synthesized cells, and the signal wires are 701 um shorter.

Own checks
----------

Every own check passed on the routed layout (``make lp-own-checks``):

=============================================  ==========================================================
check                                          result
=============================================  ==========================================================
bench in the four-state simulator, RTL         PASS, 12 runs
bench in the four-state simulator, netlist     PASS, 12 runs
reset, RTL and netlist                         PASS on both, every output known
scan shift                                     PASS, 24 chains of 454 to 455 flops, 4 lockup latches
BIST through the TAP                           PASS without a stuck cell, and with bit 5 of word 3 of
                                               ``g_bank[5]`` stuck at 1 (fail bits 0080)
floorplan                                      pass, 58.4% routed utilization
targets                                        PASS, SLVT 0% (LVT 11.14%), hold buffers 4.61% of cell area
mode buffers                                   PASS
spare report                                   PASS, 1,275 spares, every cell within 17.07 um of a group
timing models                                  PASS, 56 group figures within 10 ps optimistic and 20 ps
                                               pessimistic
equivalence proof, routed netlist and RTL      equivalent
=============================================  ==========================================================

The farthest standard cell from a spare group is a cell of the collar gate
of ``g_ldq[1]``, 17.07 um from group 17. The equivalence proof compared the
routed netlist with the patched RTL.

Failed or stopped
-----------------

The first sign-off, on lp-06, whose routed netlist hung in the four-state
bench, was stopped after it had passed every check up to routing (run
lp-07).

The fault ``lp_count_gate_no_read``, a count gate that misses the
register-file read, is not in the configuration, because no bench run
catches it (run lp-01). It stays a listed miss.

The project's own power estimate was not run in this run; it was run on
lp-07 afterwards (run lp-07, section Own power estimate: 38.300 mW).

Not judged here: antenna (the kit has no rules), levels (no hardened
block). Power, IR drop and paths through the register files rest on their
typical-only views and are estimates.
