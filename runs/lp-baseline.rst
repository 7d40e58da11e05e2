Run lp-baseline: power of the metal revision by class, unit and clock gate
==========================================================================

The low-power part is a new layout of the 800 MHz part's function, release
1.4's metal revision (layout metal-07), for the same place in the 2:1 chip
floorplan. Its sign-off limits (``signoff/vmu_lp.limits.toml``) ask for at
most 38.8 mW at the workload, a setup slack at SS of at least +20 ps and a
die of at most 19,540 um2. Sign-off takes the power at the typical corner
(0.7 V, 25 C) from the locked bench's run test=workload, in the window from
2063 to 4914 ns. This run breaks metal-07's 39.949 mW down so that each way
of saving power could be weighed before it was tried.

How the table was made
----------------------

The metal revision's layout was rebuilt at commit b72ce30 with four threads
and came out bit for bit as metal-07 (DEF md5 c4e46119). ``signoff run
signoff/vmu_metal.toml --only power`` (the command that ``make metal-power``
now runs) took 9 minutes on it, and the power check's items read::

    annotated  100 % (at least 95), of 216014 pins
    total      39.95 mW on the run test=workload, mode func, corner TT

``make lp-baseline-table`` then ran the power table script
(scripts/power_table.py). It reads the sign-off power report (report.json,
power/instances.tsv and the activity) with the routed netlist, and groups
the power by component, cell class and unit, and the registers by the clock
gate that drives them, with the share of the window in which each gate is
enabled. The tables below are taken from its output in build/lp. To make
them again, you rebuild metal-07 at that commit and run both targets.

Components
----------

====================  ======
figure                    mW
====================  ======
total                 39.949
internal               6.315
switching              4.816
leakage                1.818
clock                  2.550
sequential             4.427
combinational          3.885
register-file macros  29.086
====================  ======

The register-file macros' 29.086 mW hold 27.000 mW of macro power that the
sign-off configuration states, and 2.086 mW that the macros' Liberty gives.
The stated part is fixed, so the power goal asks the standard cells, which
take 10.863 mW, for 1.15 mW less (10.6%).

Standard cells
--------------

===========================  =======  ===========  ============  ==========  ========  =======
class                          cells  internal mW  switching mW  leakage mW  total mW  share %
===========================  =======  ===========  ============  ==========  ========  =======
clock tree                       777        0.823         1.648       0.003     2.474     22.8
clock gates                      163        0.064         0.012       0.000     0.076      0.7
registers                     10,967        4.147         0.276       0.003     4.427     40.8
hold buffers on other paths    2,543        0.196         0.083       0.000     0.279      2.6
hold buffers on scan inputs    2,770        0.030         0.009       0.000     0.039      0.4
port buffers                   1,837        0.131         0.447       0.000     0.578      5.3
scan-enable buffers              481        0.000         0.000       0.000     0.000      0.0
spares                         1,275        0.000         0.000       0.000     0.000      0.0
other logic                   32,217        0.812         2.171       0.006     2.989     27.5
standard cells               119,807        6.204         4.645       0.013    10.863    100.0
===========================  =======  ===========  ============  ==========  ========  =======

Scan-enable buffers (481), spares (1,275) and the fill, tap and decap cells
(66,777) take no power at the workload. Registers and the clock tree take
63.6% of the standard cells' power together, and most of the tree's power
is in its ungated part:

======================  =======  =====
part of the clock tree  buffers     mW
======================  =======  =====
ungated trunk               106  1.028
ungated leaves              121  0.834
gated leaves                459  0.527
gated inner levels           90  0.085
all                         776  2.474
======================  =======  =====

Units
-----

The 12 units that take the most power hold 11.299 of the 12.949 mW that
the instances take. Rows marked "added in layout" are cells that the flow
added (the clock tree, repair buffers and port buffers).

===============================  =====  =====
unit                             cells     mW
===============================  =====  =====
added in layout: clock tree        776  2.474
``u_request_path.u_mem_req``     2,057  1.377
``g_bank[].u_bank_rf``           1,260  1.369
added in layout: other logic     3,321  1.075
``u_response_path.u_resp_xbar``  7,907  0.898
``g_ldq[].u_ldq_rf``             2,316  0.812
``u_request_path.g_bank[]``      2,627  0.747
``u_response_path.u_ldq``        3,587  0.605
added in layout: port buffers    1,837  0.578
``g_sdq[].u_sdq_rf``               428  0.512
(top level)                      5,420  0.466
``u_response_path.u_drain``      1,207  0.384
===============================  =====  =====

Registers by clock gate
-----------------------

=====================================================================================  =====  =========  ===========  =======  =======
gate                                                                                   gates  registers  register mW  gate mW  enabled
=====================================================================================  =====  =========  ===========  =======  =======
``u_response_path.u_drain.g_lane[].u_data_gate``                                           4        256        0.299    0.005    1.000
``u_response_path.u_resp_xbar.g_channel[].u_input_gate``                                   4        320        0.221    0.003    0.337
``u_response_path.u_resp_xbar.g_channel[].u_stage_gate``                                   4        312        0.179    0.003    0.337
``u_response_path.u_resp_xbar.g_destination[].u_write_buffer.g_entry[].u_entry_gate``     24      1,728        0.177    0.010    0.056
``u_request_path.u_sdq.g_file[].u_head_gate``                                              2        144        0.169    0.002    0.672
``u_request_path.u_address_buffer.u_group_gate``                                           1        196        0.149    0.001    0.701
``u_request_path.g_bank[].u_bank_queue.u_next_gate``                                       8        368        0.144    0.008    0.322
``u_request_path.g_bank[].u_bank_queue.u_head_gate``                                       8        368        0.144    0.009    0.352
``u_request_path.u_agu.u_output_gate``                                                     1        185        0.141    0.001    0.702
``u_request_path.u_agu.u_state_gate``                                                      1        142        0.108    0.001    0.702
``u_request_path.u_address_buffer.g_spill_register[].u_spill_gate``                        4        196        0.101    0.005    0.458
``u_response_path.u_ldq.g_group[].u_group_gate``                                          64      1,216        0.044    0.018    0.006
11 other gate modules                                                                     38      3,143        0.031    0.009
ungated, clk                                                                                      2,271        2.508
ungated, clk or ring_clk through AO22x2 ``u_ring_clock_mux.u_mux``                                   71        0.009
ungated, tck                                                                                         51        0.003
=====================================================================================  =====  =========  ===========  =======  =======

The 2,271 ungated registers on ``clk`` are 21% of the registers and take
2.508 of the 4.427 mW of register power. The drain's data gate (256
registers, 0.299 mW) is enabled in every cycle of the workload, so its
lanes are clocked as if they had no gate. The load data queue's group gates
show what a gate that is rarely enabled gives: 1,216 registers for 0.044 mW.

Ungated registers on clk
------------------------

The 16 ungated registers on ``clk`` that take the most power:

==============================================================  ====================  =========  =====
module                                                          register              registers     mW
==============================================================  ====================  =========  =====
``u_request_path.u_mem_req``                                    ``mreq_wdata[]``            512  0.603
``u_request_path.u_mem_req``                                    ``mreq_addr[]``             296  0.336
``u_response_path.u_ldq``                                       ``arrived[]``               256  0.252
``u_response_path.u_ldq``                                       ``error[]``                 256  0.248
``u_request_path.u_mem_req``                                    ``mreq_tag[]``               64  0.090
``u_request_path.g_bank[].u_bank_queue``                        ``total_count[]``            48  0.083
``u_request_path.u_mem_req``                                    ``mreq_wcheck[]``            64  0.075
``u_request_path.g_bank[].u_bank_queue``                        ``stored_count[]``           48  0.048
``u_request_path.g_bank[].u_bank_queue``                        ``write_pointer[]``          40  0.043
``u_request_path.g_bank[].u_bank_queue``                        ``read_pointer[]``           40  0.042
``u_request_path.u_issue``                                      ``timer[]``                  32  0.042
``g_bank[].u_bank_rf``                                          ``collar_address[]``         40  0.039
``u_request_path.u_issue``                                      ``credit[]``                 32  0.036
``u_response_path.u_resp_xbar.g_destination[].u_write_buffer``  ``entry_valid[]``            24  0.025
``g_ldq[].u_ldq_rf``                                            ``collar_address[]``         24  0.023
``u_request_path.u_range_table``                                ``valid[]``                  24  0.023
==============================================================  ====================  =========  =====

Estimated savings
-----------------

The groups below are ungated on ``clk``, or behind a gate that is always
enabled, and their next state holds in most cycles of the workload. The bank
queues' and the issue ports' figures are those of their counts, pointers,
credits and timers in the list above. The valid flags and upper timer bits
that would share their gates add a little.

====================================================================================  =========  ===============
group                                                                                 registers  mW in metal-07
====================================================================================  =========  ===============
memory request fields (``mreq_wdata``, ``mreq_addr``, ``mreq_tag``, ``mreq_wcheck``)  936        1.104
load data queue, ``arrived`` and ``error`` bits                                       512        0.500
bank queues, counts and pointers                                                      192        0.216
issue ports, credits and timers                                                       72         0.078
error counters                                                                        32         0.031
register-file collars                                                                 about 150  about 0.15
drain lanes, behind the data gate that is always enabled                              256        0.299
drain read stage                                                                      24         not in the list
====================================================================================  =========  ===============

Each lever was estimated from these tables before it was tried, but for bus
placement, whose estimate was made after its first trial:

===========================================  ===========================  =============================  ========================================================
lever                                        acts on                      in metal-07                    estimate
===========================================  ===========================  =============================  ========================================================
clock gates on the groups above              register power               about 2.4 mW in the groups     about 1.3 mW less, minus about 0.06 mW for the new gates
synthesis late derate 1.05 in place of 1.10  other logic                  2.989 mW                       at most about 0.15 mW
looser clock tree skew limit                 clock tree                   2.474 mW, 1.862 of it ungated  some tenths of a mW
scan chains reordered by clock leaf          hold buffers on scan inputs  2,770 cells, 0.039 mW          at most 0.04 mW
bus placement                                switching of the buses       1.168 mW, 0.447 in ports       at most about 0.1 mW, estimated after the first trial (run lp-08)
===========================================  ===========================  =============================  ========================================================

Only the clock gates promised more than the 1.15 mW that the goal needs, and
only if the tree did not grow to reach them. Runs lp-01 to lp-04 and lp-08
give what each lever gave on the routed layout.
