Hold repair in the ECO on the routed layout
===========================================

Until this run the flow repaired hold after the clock tree and again at
global route. Both repairs time the flow's all-mode constraints, in which
scan mode, BIST mode and the scan enable are left free, on estimated wires
and with a hold margin of 8 ps. The flow therefore pads paths against
constraints that no sign-off mode applies, and the route-05 layout carried
5,905 hold buffers (5.8% of the cell area).

The ECO stage (``flow/eco.tcl``, run by ``make flow-final`` between
routing and finishing) extracts the routed layout with the platform's
extraction rules and times the four sign-off modes at the slow and fast
corners in one session. That makes eight scenes, so a hold buffer that one
mode asks for is timed against setup in every mode. The stage repairs slew
and capacitance, then setup, then hold, and does this only if a check fails
in some scene. Hold is repaired to a margin of 4 ps while 5 ps of setup
slack is kept in every scene. New, resized and moved cells alone are
legalized, their nets are routed again, and the scenes are timed once more
on a new extraction. ``HOLD_REPAIR = eco`` leaves hold to this stage. The
hook after the tree then repairs setup alone, and the global-route repair
gets a hold margin far below any slack.

Both variants were built from the same netlist with
``make flow-final FLOW_THREADS=4 TOOL_THREADS=4``. With hold repair after
the tree (``HOLD_REPAIR = tree``, the former default) the ECO found nothing
to repair and copied the database unchanged:

::

   ECO: nothing fails in any mode or corner, so the database is unchanged

With ``HOLD_REPAIR = eco`` every scene failed hold before the ECO:

::

   ECO: hold fails in func_slow, func_fast, shift_slow, shift_fast, capture_slow, capture_fast, bist_slow, bist_fast
   [INFO RSZ-0046] Found 1850 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3994 hold buffers.
   ECO: 6656 nets to route again
   ECO: routed, with 0 violations left (106 s)
   ECO: 4 resized, 3994 inserted, 0 removed, 29 moved

The 29 moved cells were shifted by at most 0.16 um to make room for the
buffers. The stage's table for the ECO variant, in ps, with its slew and
capacitance violations added up:

=======  ======  ===============  ===============  =============
Mode     Corner  Setup WNS        Worst hold       Violations
                 before / after   before / after   slew and cap
=======  ======  ===============  ===============  =============
func     slow    48.4 / 47.1      -45.9 / 18.5     0
func     fast    359.3 / 359.4    -36.5 / 4.4      0
shift    slow    1829.7 / 1829.7  -45.9 / 20.2     0
shift    fast    1906.4 / 1906.4  -36.5 / 4.4      0
capture  slow    42.8 / 41.5      -45.9 / 20.2     0
capture  fast    359.3 / 359.4    -36.5 / 4.4      0
bist     slow    42.8 / 41.5      -45.9 / 18.5     0
bist     fast    359.3 / 359.4    -36.5 / 4.4      0
=======  ======  ===============  ===============  =============

The table for the tree variant showed no change, with setup TNS 0 in every
scene in both variants:

=======  ======  =========  ==========
Mode     Corner  Setup WNS  Worst hold
=======  ======  =========  ==========
func     slow    55.3       14.1
func     fast    351.5      5.2
shift    slow    1827.6     14.1
shift    fast    1904.8     5.2
capture  slow    55.2       14.1
capture  fast    351.5      5.2
bist     slow    55.2       14.1
bist     fast    351.5      5.2
=======  ======  =========  ==========

The slack and electrical checks of sign-off
(``--only slack,electrical -j 4``) passed on both layouts:

::

   PASS  electrical   25 of 25 items passed, 642 s
   PASS  slack        84 of 84 items passed, 644 s
   figures: period_ns=1.25 setup_slack_ns=0.066367 hold_slack_ns=0.003817

=============================  =====================  =====================
figure                         hold after the tree    hold in the ECO
=============================  =====================  =====================
hold buffers                   6,262                  4,015
hold buffer area               508.5 um2 (6.15%)      327.5 um2 (4.04%)
cells, cell area               53,140, 8,271.6 um2    50,980, 8,105.2 um2
router violations              0                      0, and 0 in the ECO
ECO stage                      66 s, no change        111 s
clock tree, global route       38 s, 35 s             45 s, 26 s
make flow-final                4 min 38 s             4 min 41 s
sign-off setup (SS)            +60.6 ps               +66.4 ps
sign-off hold (SS)             +7.6 ps                +16.3 ps
sign-off hold (FF)             +2.7 ps                +3.8 ps
=============================  =====================  =====================

The hold buffer counts come from ``make flow-cells``, and the ECO variant's
4,015 include 21 that the setup repair after the tree added. The run times
were taken on a machine that other runs shared. About half of the ECO
stage's time goes into reading the four modes' constraints, whose port
budgets look up the clock arrival at every register.

The ECO variant is now the default. It has a third fewer hold buffers,
passes sign-off with more hold slack at both corners, and routes clean in
about the same time. The final DEF of the default run is identical to that
of the ECO variant above. Run again on its own output, the stage reports
that nothing fails and writes a database that is byte for byte the input.

The ECO's timing differs from sign-off's in two ways. First, it reads
setup 5 to 25 ps worse than sign-off. The flow's timer states that it
applies the 5% derates without removing clock reconvergence pessimism,
which accounts for part of that. Second, each port budget counts from one
reference register chosen over all eight scenes, where sign-off chooses
one for each corner. This is the likely cause of the gap on the tree
variant's worst hold path, from a scan input, which read 5.2 ps in the ECO
and 2.7 ps at sign-off. On the ECO variant the gap was 0.6 ps. The 4 ps
hold margin covers both.

A trial with a scratch functional mode at 1,200 ps and a 90 ps slew limit
went through the slew, setup and hold repairs. It showed that slew buffers
can break hold when hold repair runs only on an initial failure, so each
repair round now ends with hold repair. Its constraints were not kept.

Not checked: the stage times no typical corner (sign-off's TT passed on
both layouts), and it repairs in one round, so a check that still fails is
reported and left. Its antenna repair never ran, since no new wire broke
an antenna rule. Sign-off ran only its slack and electrical groups, and
gate simulation, equivalence, DRC and the clock checks were not run on
either layout. Each variant was built once, from one netlist and seed. The
specification still quotes route-05's hold buffer count, and the clock-tree
changes made alongside this run will move these figures.
