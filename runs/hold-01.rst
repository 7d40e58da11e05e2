Hold margin of the ECO
======================

The route-08 layout met hold at FF by 3.9 ps in sign-off (signoff-06), with
the ECO repairing hold to 4 ps beyond the 10 ps hold uncertainty. The block is
placed eight times in the chip, and the chip's flat timing sees the block's
clock pin driven by the top's tree and its ports loaded by the top's wires.
Hold inside a block can then read a few picoseconds worse than in the block's
own sign-off, so a margin of 4 ps may not survive integration.

This run rebuilt the layout from the same netlist with ``ECO_HOLD_MARGIN`` at
10 ps and every other setting unchanged (``make flow-final``, four threads,
3 min 47 s). The stages before the ECO repeated route-08 exactly, so the ECO
started from the same routed database and the same violations:

::

   ECO: hold fails in func_slow, func_fast, shift_slow, shift_fast, capture_slow, capture_fast, bist_slow, bist_fast
   [INFO RSZ-0046] Found 2745 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5280 hold buffers.
   ECO: 8777 nets to route again
   ECO: routed, with 0 violations left (89 s)
   ECO: 31 resized, 5280 inserted, 0 removed, 3 moved

The ECO's own timing after repair, in ps, worst over the four modes:

============================  ===========  ============
figure                        margin 4 ps  margin 10 ps
============================  ===========  ============
setup SS                      +57.6        +57.7
hold SS                       +19.0        +27.5
hold FF                       +4.5         +9.9
ECO hold buffers              3,300        5,280
hold buffers, share of area   3.4%         5.2%
routed utilization            56.3%        57.1%
============================  ===========  ============

Setup did not move, because hold repair keeps 5 ps of setup slack in every
scene and the added buffers sit on short paths. The hold buffers stay well
under the 8% target and the routed utilization under the floorplan check's
58.5%. The flow now uses the 10 ps margin, and signoff-07 is the sign-off of
the layout that it gives. Power, IR drop and the other sign-off checks were
not run on this experiment's own build.
