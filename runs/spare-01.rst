Run spare-01: first spare plan on release 1.2's layout
======================================================

The first insertion of the spare groups into eco-05's routed database, by
``scripts/spare_plan.py`` and ``eco/spares.tcl`` before commit 9564c2c (four
threads). The plan put the 100 groups on the staggered grid of 10 by 10 and
moved each point that fell in a register file, its hold-buffer channel or
the keep-out to the nearest place at least 2 um clear of them.

Result
------

The insertion itself went through: 1,275 spare cells placed in the space of
1,191 fill cells, 2,275 inputs tied to the groups' own tie cells, the 200
tie nets routed with 0 violations, and a routed utilization of 57.9% in the
floorplan check (bound 58.5%). The spare report failed on one item only::

    spare: FAIL 1565 of 51755 standard cells lie more than 13 um from a group centre,
           the farthest 34.43 um

Nearly all of those cells sit around and between the four load-queue
register files (x 140 to 197 um, y 0 to 32 um). Their grid points fell in
the macros or channels, and the nearest clear place for groups 08, 09, 17,
18 and 19 was above the macros, 20 to 29 um north of the points, which left
the strip below the macros and the channels between them without a group.

Fix
---

A point that falls in a barred region now moves to the clear place, within
30 um, that minimises the largest distance from the cells it serves (those
whose nearest grid point it is) to the nearest group, counting the other
groups, and the clearance is 1 um. The strip under the load-queue register
files then takes groups 01, 07, 08 and 09, and the east edge beside them
groups 19 and 29.

A second try then stopped in the placement check (``DPL-0006 Site aligned
check failed (19)``): a free stretch that began at the edge of a channel
was off the site grid. Each spare's place is now rounded onto the sites of
the core. Run spare-02 is the result.

========================================  ==============  ==============
figure                                    spare-01        spare-02
========================================  ==============  ==============
cells farther than 13 um from a group     1,565           364
largest distance to a group               34.43 um        17.29 um
largest, outside the load-queue block     not measured    12.14 um
fill cells taken out                      1,191           1,212
========================================  ==============  ==============
