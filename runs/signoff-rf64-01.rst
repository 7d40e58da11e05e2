Run signoff-rf64-01: first sign-off of the one-register-file derivative
=======================================================================

``signoff run signoff/vmu_rf64.toml --record -j 8`` at commit bf0a751 on
run rf64-01's layout (DEF md5 232054f4), with the project's own checks
(``make rf64-own-checks``) beside it. The configuration had no fault
entries yet. The run was stopped after 31 minutes, in the last timing audit
and before the fault runs, because the layout had already failed an own
check and was to be built again (run rf64-02), so it wrote no record rows.

What it read
------------

Of the 26 checks that ended, 25 passed and one could not run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      12 of 12 items passed, 9 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 60 s
    PASS  size         2 of 2 items passed, 67 s
    PASS  structure    7 of 7 items passed, 77 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  design       14 of 14 items passed, 98 s
    ERROR frozen       0 of 1 items passed, 161 s
    PASS  lvs          7 of 7 items passed, 307 s
    PASS  macros       7 of 7 items passed, 410 s
    PASS  equiv        6 of 6 items passed, 658 s
    PASS  parasitics   3 of 3 items passed, 765 s
    PASS  electrical   25 of 25 items passed, 767 s
    PASS  corners      17 of 17 items passed, 772 s
    PASS  slack        84 of 84 items passed, 776 s
    PASS  crossings    14 of 14 items passed, 781 s
    PASS  rtl          7 of 7 items passed, 1168 s
    PASS  coverage     3 of 3 items passed, 1342 s
    PASS  routing      6 of 6 items passed, 1471 s
    PASS  power        5 of 5 items passed, 1595 s
    PASS  bench        17 of 17 items passed, 1668 s
    PASS  gatesim      24 of 24 items passed, 1686 s
    PASS  drc          3 of 3 items passed, 1692 s
    PASS  ir           2 of 2 items passed, 1736 s
    PASS  mutants      2 of 2 items passed, 1889 s

The frozen comparison could not read its start, the low-power part's routed
DEF (lp-07), because that layout holds 32 x 46 register files and the
configuration named only the 64 x 64's views::

    error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library
    cell referenced (fakeregfile_32x46) for instance (g_bank\[0\].u_bank_rf.u_macro)

The configuration now also names the 32 x 46 register file's views, which
no instance of the derivative takes. ``signoff run signoff/vmu_rf64.toml
--only frozen,design,macros`` on the same layout then passed frozen (2 of 2,
ports and pin order against lp-07), design and macros, the latter with the
note that the 32 x 46 is not placed at this level.

Static drop at the first routed layout
--------------------------------------

The ir check is the first reading of the drop on a routed layout of the
derivative, from the bump sites of ``signoff/vmu_rf64.power.toml``:

====  =======  ========  =====================================================
rail  drop     worst     at
====  =======  ========  =====================================================
VDD   2.01%    14.1 mV   ``g_bank[0].u_bank_rf.u_macro`` supply pin, M1,
                         (5.91, 76.56) um, bank queue 0 at the west edge
VSS   1.60%    11.2 mV   ``clkbuf_leaf_90_clk``, M1, (188.78, 88.56) um, by
                         bank queue 6
====  =======  ========  =====================================================

Both lie under the 2.4% of the limits. The worst VDD point is the bank
queue farthest from a VDD bump: the nearest, at (29.76, 27.38) and (79.76,
77.38) um, lie 55 and 74 um away, because the bump rule puts the west VDD
bumps at the south-west and over the keep-out. The grid was kept as it is.

Power
-----

The run stopped before it wrote its figures. The power check's instance
table (``power/instances.tsv``) sums to 11.324 mW for the standard cells and
the macros' own views (9.238 and 2.086 mW), to which sign-off adds the
stated 35 mW of the 14 register files, about 46.3 mW in all.

Own checks
----------

``make rf64-own-checks`` passed the bench on the RTL and the routed
netlist, reset, scan shift through the 24 chains, BIST with the three
stuck-cell cases (``bist cells: PASS, 3 of 3 cases``), targets, mode
buffers, the spare report and the routed netlist's equivalence with the
patched RTL. The timing model check failed on one group::

    slow south store_data setup clk 439.1 426.2 st_valid 13.0 st_mask[0] ... FAIL
    Abstract check: FAIL 1 group figures have a port beyond 10 ps optimistic and 20 ps pessimistic

The worst setup path from ``st_valid`` runs through a chain of full adders
in the store data queue's count to its ``room`` register, and it enters the
first adder, ``u_request_path.u_sdq._1482_``, through the cell's carry
output and on from ``CON`` to ``SN`` inside the cell. With every FAx1's
``CON`` to ``SN`` arc disabled, the block's own timing gives 426.1 ps for
the rising and 415.7 ps for the falling input, the model's 426.2 and
415.8 ps to 0.2 ps, against 439.1 and 434.8 ps with the arc. The timing
model writer therefore leaves out a cell's arcs from one output to another.
In the low-power part the same port's worst paths enter their adders at an
input, and the model agrees with the block there (401.0 ps). The 900 MHz
grade met the same limit on its first layout (run grade-02) and bars FAx1;
the low-power part's settings, which the derivative took, do not.

FAx1 is the only cell with such an arc that synthesis may use (the half
adder, HAxp5, is already barred with every other xp cell), so the derivative is now synthesized
without it (``RF64_SYNTH_DONT_USE``). A trial layout of that netlist passed
the model check with every port within its bounds (56 group figures,
``store_data`` setup 389.8 ps in both), and became run rf64-02.

Mutants
-------

The survivors are those of the low-power part, numbered one lower where the
32 x 46 wrapper left the file list: 28 (the write buffer's arrival sequence,
as since release 1.1), 93 (a load data queue error bit on its group's
gate), 105 (``collar_write`` of a load data queue register file stuck at 1)
and 106 (the memory request gate with a zero address).
