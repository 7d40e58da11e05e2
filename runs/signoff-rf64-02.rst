Run signoff-rf64-02: sign-off of the one-register-file derivative
=================================================================

``make signoff-rf64 SIGNOFF_FLAGS=--record`` at commit 47d99e4 on run
rf64-02's layout (DEF md5 13c999ab). It runs ``signoff run
signoff/vmu_rf64.toml --record`` and then the project's own checks (``make
rf64-own-checks``). Sign-off took 50 minutes, the own checks 8 more.
Every check passed but one, the faults, and the record check wrote the
configuration's 21 rows of runs/signoff.csv::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      12 of 12 items passed, 8 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 54 s
    PASS  size         2 of 2 items passed, 71 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  structure    7 of 7 items passed, 85 s
    PASS  macros       7 of 7 items passed, 156 s
    PASS  design       14 of 14 items passed, 214 s
    PASS  parasitics   3 of 3 items passed, 343 s
    PASS  electrical   25 of 25 items passed, 348 s
    PASS  corners      17 of 17 items passed, 365 s
    PASS  slack        84 of 84 items passed, 372 s
    PASS  bench        17 of 17 items passed, 403 s
    PASS  frozen       2 of 2 items passed, 410 s
    PASS  crossings    14 of 14 items passed, 447 s
    PASS  coverage     3 of 3 items passed, 458 s
    PASS  equiv        6 of 6 items passed, 479 s
    PASS  lvs          7 of 7 items passed, 611 s
    PASS  gatesim      24 of 24 items passed, 981 s
    PASS  routing      6 of 6 items passed, 1022 s
    PASS  drc          3 of 3 items passed, 1127 s
    PASS  mutants      2 of 2 items passed, 1162 s
    PASS  power        5 of 5 items passed, 1238 s
    PASS  rtl          7 of 7 items passed, 1280 s
    PASS  ir           2 of 2 items passed, 1382 s
    PASS  exceptions   3 of 3 items passed, 1630 s
    PASS  clocks       38 of 38 items passed, 1631 s
    PASS  constrained  33 of 33 items passed, 1632 s
    PASS  sdc          40 of 40 items passed, 1637 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  faults       16 of 22 items passed, 482 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL vmu_rf64 (not signed off): 30 passed; failed: faults

The six faults that failed did not fail for want of a catch. Their copies
could not build the bench, because the disk was full (``No space left on
device`` while the simulator compiled, and a failed precompiled header in
the others). Trial builds and a scratch copy of the release 1.6 build were
removed (50 GB freed), and ``signoff run signoff/vmu_rf64.toml --only
faults`` was run again on the same commit; see `Faults`_.

Goals and frozen comparison
---------------------------

============================================  ==============  ==========
goal                                          limit           signed off
============================================  ==============  ==========
die area, um2                                 at most 22,300    21,949.3
die width over height                         1.99 to 2.01          2.00
unit-stride loads, elements per cycle         at least 4               4
oldest element to the register file, cycles   at most 7                5
unaligned loads, elements per cycle           at least 4               4
store data, elements per cycle                at least 2               2
============================================  ==============  ==========

The frozen comparison found no change in the ports or in their order along
each edge against the low-power part's routed DEF (lp-07). equiv proved the
routed netlist equal to the synthesized one (10,972 registers, 1,248
outputs, 2,016 register-file inputs), and rtl proved it equal to the
patched RTL, with 63 of 10,972 registers' next states resting on random
cycles. Coverage read 98.97% of lines and 94.33% of branches.

The derivative against the low-power part
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Low-power part (signoff-lp-01, lp-07)
     - Derivative (signoff-rf64-02, rf64-02)
   * - Die
     - 197.64 x 98.82 um, 19,530.8 um2
     - 209.52 x 104.76 um, 21,949.3 um2
   * - Macro area
     - 2,221.6 um2
     - 3,277.1 um2
   * - Cells, area (sign-off)
     - 53,687, 8,385.2 um2
     - 55,384, 8,531.4 um2
   * - Synthesized cells
     - 40,871
     - 41,776
   * - Utilization (sign-off's placement check, spares and fill left out)
     - 56.8%
     - 56.2%
   * - Power at the workload
     - 38.164 mW
     - 46.563 mW
   * - Register files (stated and Liberty)
     - 29.080 mW (27 + 2.080)
     - 37.070 mW (35 + 2.070)
   * - Standard cells
     - 9.084 mW
     - 9.493 mW
   * - Static drop, VDD
     - 1.76%, ``g_ldq[3].u_ldq_rf.u_macro``
     - 2.01%, 14.1 mV, ``g_bank[0].u_bank_rf.u_macro`` (5.91, 76.56) um
   * - Static drop, VSS
     - 1.44%, ``g_bank[6].u_bank_rf.u_macro``
     - 1.70%, 11.9 mV, ``clkbuf_leaf_134_clk`` (189.0, 88.56) um
   * - Worst setup slack, SS
     - +68.6 ps
     - +61.8 ps (func, capture and BIST; the AGU's ``even_address`` to
       ``out_address``)
   * - Worst hold slack, FF
     - +9.5 ps
     - +9.3 ps (every mode; a range table scan input)
   * - Clock latency, skew and slew (clock check)
     - 232.5 ps at SS, 53.8 ps, 33.0 ps at TT
     - 248.1 ps at SS, 34.0 ps, 27.3 ps at TT
   * - Port skew, clk at SS
     - 23.9 ps
     - 18.3 ps
   * - Hold buffers
     - 4,774 cells, 4.61%
     - 4,580 cells, 4.18%
   * - Wire length, vias
     - 403,173 um, 563,724
     - 422,035 um, 581,411
   * - Global-route overflow at the end
     - (lp-07)
     - 1 track on 1 gcell edge (rf64-02)

The derivative takes 8.399 mW more at the workload, 7.990 mW of it in the
register files, which sign-off charges at their stated power (14 x 2.5 mW in
place of 8 x 1.5 + 6 x 2.5 mW). Their Liberty views give 2.070 mW against
2.080 mW. The standard cells take 0.399 mW more (``make rf64-power-table``,
against the power check of lp-07): the clock tree 0.222 mW (868 cells
against 738, on a larger die), other logic 0.176 mW (1,750 more cells, the
adders built without FAx1 among them), and the hold buffers 0.031 mW. The
8 mW is an upper bound for bank queues that use 32 of 64 words and 46 of 64
bits, since the specification states one power for the whole macro.

.. list-table:: Power by class at the workload, mW (sign-off's power check)
   :header-rows: 1

   * - Class
     - Low-power part
     - Derivative
   * - Register-file macros (stated power included)
     - 29.080
     - 37.070
   * - Clock tree
     - 1.975
     - 2.197
   * - Clock gates
     - 0.145
     - 0.148
   * - Registers
     - 3.088
     - 3.069
   * - Hold buffers
     - 0.340
     - 0.371
   * - Port buffers
     - 0.575
     - 0.571
   * - Other logic
     - 2.960
     - 3.136
   * - Total
     - 38.164
     - 46.563

By unit, the cells that the layout adds take 0.477 mW more (the clock tree
0.222 mW, logic added by repair 0.228 mW), and the RTL's units 0.078 mW
less in all, none of them moving by more than 0.06 mW. The bank queues'
register-file wrappers (``g_bank[].u_bank_rf``) take 1.282 mW against
1.280 mW.

Own checks
----------

``make rf64-own-checks`` passed every check: the bench in the four-state
simulator on the patched RTL and on the routed netlist (12 of 12 each),
reset from an unknown start on both, the scan shift through the 24 chains,
BIST through the TAP with no stuck cell and with a stuck cell in word 3,
bit 5 and in word 32, bit 46 of bank queue 2's register file, on the
routed netlist and on the patched RTL (``bist cells: PASS, 3 of 3 cases``),
the targets and floorplan check on the routed DEF, the mode buffers, the
spare report (every standard cell within 16.79 um of a group), the timing
model check (56 group figures within 10 ps optimistic and 20 ps
pessimistic), and the equivalence proof of the routed netlist against the
patched RTL (equivalent, 7 lockup latches on scan inputs only).

Mutants
-------

Of the draw, 29 of 30 were caught in the whole draw (96.7%, at least 85%)
and 17 of 20 in the control draw (85.0%, at least 70%), with one mutant
proved equivalent in each. The survivors are the low-power part's,
numbered one lower where the 32 x 46 wrapper left the file list, and the
bench is locked, so they stay listed:

======  =======  ===========================================================================================
mutant  draw     change, and why the bench does not see it
======  =======  ===========================================================================================
28      all      bit 0 of the write buffer's arrival sequence inverted, as in every release since 1.1
93      control  the load data queue's error bit of lane 3 in group 48 loads on every opening of its group's
                 gate. No bench run writes an error on one lane of a group while a write to another lane
                 opens the gate.
105     control  ``collar_write`` of a load data queue register file stuck at 1. BIST on fault-free
                 register files does not see the extra writes.
106     control  the memory request gate misses a nonzero tag when the address field is zero. No bench
                 run sends address zero.
======  =======  ===========================================================================================

The fault ``lp_count_gate_no_read`` applies to the derivative's sources and
stays a listed miss, as in the low-power part: a count gate that misses only
the register-file read delays the read ahead and no bench run sees it.

Faults
------

``signoff run signoff/vmu_rf64.toml --only faults -j 8`` at commit 47d99e4,
on the same layout with 75 GB free, caught all 22 faults in 11 minutes
(``PASS  faults  22 of 22 items passed, 669 s``). The derivative's three
faults and the low-power part's gate faults are caught as the
specification plans: a bank queue writing its macro's upper half by the
bench, and the two collar faults by the project's BIST check with its stuck
cells on the patched RTL, because the bench runs BIST on fault-free
register files only.

=====================================  ==========================  =====================================================
fault                                  caught by                   first failing line
=====================================  ==========================  =====================================================
``rf64_bank_write_upper_half``         bench, test=workload        port 2 sends load 0000000000, expected element 26 of
                                                                   store #25
``rf64_bank_collar_drops_upper_half``  ``make rf64-bist-rtl``      bist cells: FAIL, 1 of 3 cases failed (upper)
``rf64_collar_gate_no_command``        ``make rf64-bist-rtl``      bist cells: FAIL
``metal_old_id``                       bench, test=ring            ring cycle 14: ring_out 1/01, expected 1/02
``metal_old_idcode``                   bench, test=tap             IDCODE 1adaf001 after Test-Logic-Reset, expected
                                                                   2adaf001
``metal_old_credit_field``             bench, test=ring            ring cycle 40: ring_out 1/86, expected 1/66
``lp_status_gate_no_drain``            bench, test=workload        vrf\_ beat tag 17 index 0 with no load outstanding
``lp_count_gate_no_pop``               bench, test=workload        unit-stride loads drain 3.969 elements per cycle,
                                                                   need 4.00
``lp_counter_gate_lane3``              bench, test=ecc             STATUS 0000000002b60192, expected corrected 476
                                                                   uncorrectable 736
``lp_request_gate_no_send``            bench, test=workload        port 0 sends load 0000000000, expected element 0
``lp_data_gate_no_clear``              bench, test=workload        port 0 outputs not zero while mreq_valid is low
``lp_port_gate_no_credit``             bench, test=workload        watchdog: no transfer for 4000 cycles with work
                                                                   queued
``lp_read_gate_complete_only``         bench, test=workload        vrf\_ beat tag 00 index 63, expected tag 01 index 0
``lp_lane_gate_no_select``             bench, test=workload        vrf\_ lane 0 element 0 of load #0: data 0, expected
                                                                   fb665eec9df7c75f
``range_ends_swapped``                 bench, test=hazards         element 0 of load #9 sent before the overlapping
                                                                   store #6
``store_enters_table_early``           bench, test=hazards         load between two stores to one array did not finish
``write_buffer_in_arrival_order``      bench, test=head_latency    head element 0 of load #0 left 8 cycles after its
                                                                   response
``ring_guard_removed``                 bench, test=resets          ring cycle 1561: ring_out 1/02, expected 0/00
``ready_one_edge_early``               bench, test=resets          disp_ready rose 21 clk edges after rst_n, expected 22
                                                                   to 29
``timer_four_bits``                    bench, test=busy            port 1 sends 8 cycles after its last request, busy
                                                                   time 24
``bist_done_early``                    bench, test=tap             BIST reports done at capture 592 cycles after
                                                                   Update-DR, the run takes 647
``mode_decoded_from_instruction``      ``make check-modes`` on     modes: FAIL
                                       the derivative's netlist
=====================================  ==========================  =====================================================

Two released faults are not entries. ``lp_collar_gate_no_command`` patches
the 32 x 46 wrapper, which the derivative's file list leaves out, and
``rf64_collar_gate_no_command`` plants the same fault in the 64 x 64
wrapper that all 14 collars share. ``lp_count_gate_no_read`` applies but
stays a listed miss.

The collar-drop fault copies the old collar's dropped words and 5-bit
address but keeps the 64-bit compare, which the wrapper shares with the
data queues, so bits 46 to 63 of words 0 to 31 are still tested under it.
The collar-gate fault is caught because the fail flags are never cleared
and read unknown, in the run with no stuck cell too, as in the low-power
part; it is not caught by the stuck cells' effect alone.
