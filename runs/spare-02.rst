Run spare-02: the spare base
============================

Release 1.4's spare base, built by ``make spare-final`` at commit 9564c2c
(four threads) on eco-05's routed database (DEF md5 4258bf0c), with its views
written by ``make spare-handoff-views``. Run spare-01 gives the cause of the
plan's placement rule.

Plan and insertion
------------------

The grid has a pitch of 19.55 um across and 9.67 um up, with alternate rows
offset by half a pitch. 28 of the 100 points fell in a register file, its
channel or the keep-out and were moved, the largest moves being those under
the load-queue register files (groups 17, 18, 27, 28 and 29 go above them,
groups 01, 07, 08 and 09 below, and group 19 beside the east edge). The
script took out 1,212 fill cells, placed 1,275 spare cells firm, tied 2,275
inputs to their own groups' tie cells and routed the 200 tie nets with 0
violations in 3 s; fill went back into the rest of the opened rows. No
released cell was moved, resized or removed (cells_moved, cells_resized and
cells_removed 0 in sign-off).

Spare report (``make spare-report``)::

    spare: 1275 spare cells take 119.6 um2, 0.74 points of utilization over the core less
           the keep-out and macros (16153 um2), 0.65 points on the floorplan check's utilization
    spare: spare cells lie up to 4.02 um from their group's centre
    spare: pass 51755 standard cells lie within 18 um of a group centre, the farthest
           g_ldq[1].u_ldq_rf._0752_ at (151.335, 17.145), 17.29 um from group 07
    spare: PASS

The cells beyond 12.1 um all sit in the hold-buffer channels between the
load-queue register files and beside them (364 cells beyond 13 um). Those
channels are closed to spares, and their middle lies 14 um from the top and
bottom edges of the 28 um high register files, so the bound of the report
is 18 um, with the reason in ``checks/checks.mk``. Every other standard cell
lies within 12.1 um of a group.

Against eco-05
--------------

Sign-off signoff-spare-01 (``signoff run signoff/vmu_spare.toml --release``,
18 min) passed every check but the record, which had no row yet, and
signoff-spare-02 added the row with ``--record``. The own checks
(``make spare-own-checks``) passed: bench on the RTL in the four-state
simulator (12 runs), reset, scan shift through the 24 chains, BIST with and
without a stuck cell, mode buffers, targets, spare report, timing models (56
group figures within bounds) and the routed netlist's equivalence with
release 1.2's RTL.

==============================  ===============  ===============
figure                          eco-05           spare-02
==============================  ===============  ===============
setup slack, SS, worst mode     +63.17 ps        +63.16 ps
hold slack, FF, worst mode      +8.90 ps         +8.90 ps
static IR drop                  1.861%           1.861%
power, workload window          39.951 mW        39.953 mW
cell area (sign-off)            8,176.5 um2      8,296.0 um2
routed utilization (floorplan)  57.3%            57.9% (bound 58.5%)
hold buffers, share of area     5.15%            5.07% (5,313, 420.8 um2)
cells added / nets rerouted     402 / 909        1,275 / 265
DRC and router violations       0                0
==============================  ===============  ===============

The cell area in sign-off counts the spares (119.6 um2) but not the fill.
The hold-buffer share falls because the spares add area and no buffer.
Of the 265 rerouted nets, 200 are the new tie nets and the rest are
neighbours that the router took up in part. The LEF's pins equal release
1.2's; the obstructions change on M3 to M7 and the threshold layers. In the
slow Liberty 14 tables on 4 pins move by more than 1 ps, the largest
mreq_addr[156]'s clock-to-output by 2.0 ps (``scripts/compare_views.py``).

Not checked: the spare cells' own function, since nothing reads them until
a revision uses them.
