Release 1.4 from a clean clone
==============================

Commit ``ed30498`` was cloned into a new folder, with ``build/`` a link to
an empty folder, and ``make signoff`` was run there at the default four
threads. It rebuilt release 1.1's layout, release 1.2's ECO on it, the
900 MHz grade in its own work folder, the spare base on release 1.2's
layout and the metal revision on the spare base, and signed each off with
``--release``, followed by the project's own checks on each. It took
123 minutes and ended with make's exit status 0:

::

   SIGNOFF PASS vmu: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS vmu_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS vmu_900: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS vmu_spare: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS vmu_metal: 32 passed; not applicable: antenna, levels

The record checks passed 22 of 22 on every configuration, the new layouts'
against the rows that signoff-spare-03 and signoff-metal-02 wrote, so no
figure moved. The faults checks caught 5 of 5 on release 1.1, 3 of 3 on
release 1.2's ECO, 8 of 8 on the grade and 3 of 3 on the revision
(``metal_old_id``, ``metal_old_idcode`` and ``metal_old_credit_field``); the
spare base lists none, since its function is release 1.2's.

Layouts
-------

All five layouts were rebuilt bit for bit:

=============================  ==================  =============================
layout                         DEF md5             equal to
=============================  ==================  =============================
release 1.1 (800 MHz base)     92b78d83            route-09
release 1.2 (800 MHz, ECO)     4258bf0c            eco-05
900 MHz grade                  34f576ae            grade-03
release 1.4 spare base         c09ddd9f            spare-02
release 1.4 metal revision     c4e46119            metal-07
=============================  ==================  =============================

``rebuilt`` found the committed views and tables of each configuration equal
to the ones just built (12 of 12 for the spare base and the revision).

Own checks
----------

Every own check passed on all five layouts. On the two new ones:

====================  ==============================  ==============================
check                 spare base                      metal revision
====================  ==============================  ==============================
four-state bench      12 runs pass on release 1.2's   12 runs pass on the revision's
                      RTL                             RTL and 12 on its netlist
reset, RTL and        pass                            pass
netlist
scan shift            24 chains, 454 to 459           24 chains, 454 to 459
BIST through the TAP  pass, and with a stuck cell     pass, and with a stuck cell
floorplan, targets    pass, 57.9% routed, 50 spare    pass, 57.9% routed, 50 spare
                      flops exempt                    flops exempt
mode buffers          pass                            pass
spare report          pass, no spare used             pass, the 75 spares as mapped
timing models         56 group figures within bounds  56 group figures within bounds
routed netlist        equal to release 1.2's RTL      equal to the revision's RTL
equivalence
====================  ==============================  ==============================

Not run here
------------

The CI run (``make ci``) is not part of ``make signoff``; its clean-clone
dry run at commit 3712843 passed in 17.9 minutes while two sign-off runs
shared the machine.
