Runs metal2-01 and metal2-02: the core-domain fixes as a metal-only change, not adopted
=======================================================================================

The first plan for the 800 MHz part was a second metal-only revision on
release 1.4's metal revision (metal-07): the port gates and the status
copy's clock-gate enable mapped onto the spare cells that the revision left
free, and the test hold's three flops taken off chain 14 by moving their
``SE`` and ``SI`` pins to a spare group's tie-low net and the next flop's
``SI`` to the net before them. The scripts extended the metal revision's
cone extraction to port buffers and clock-gate pins, and both runs routed
with no violation and moved no cell. Both missed the north edge's output
budget, so the 800 MHz part of release 1.8 is a new layout instead (run
fix800-01).

The RTL that these runs mapped was the first form of the fixes: the
readies, ``mreq_valid``, ``vrf_valid`` and ``mrsp_credit`` gated by the
hold, and the hold itself off the chains. That form was dropped because a
hold off the chains is set by scan mode in every capture, so the core's
synchronous reset would be on in every capture cycle. The second form needs
two synchronizer flops and a scan exit hold, which a metal change could
take only from the spare flops with a clock-tree change. The ECO scripts
were therefore not kept.

.. list-table:: The two metal-only trials, sign-off timing on the routed layout (signoff run --only timing)
   :header-rows: 1

   * - Figure
     - metal2-01
     - metal2-02
   * - Gate term
     - reset port, hold and scan mode
     - hold and scan mode
   * - Spares used, pins moved, nets rerouted
     - 30, 103, 81
     - 22, 88, 80
   * - Worst output setup at SS
     - -503.4 ps, ``u_core_reset_sync.u_second_stage`` to ``mreq_valid[1]``
     - -478.9 ps, ``u_test_hold.hold`` to ``mreq_valid[6]``
   * - Endpoints missed
     - 13 of 1,272
     - 11 of 1,272
   * - Worst slew at SS (limit 320 ps)
     - 689.6 ps, 13 pins
     - 485.2 ps, 17 pins

In metal2-01 one spare ``NAND2x1`` formed the shared gate term and drove
the 13 port gates across the die (53.8 fF against 46.1 fF allowed). The
term also came from the core reset net, which arrives at 660 ps:

.. code-block:: text

   0.6606 v _15026_/Y (AND2x4_ASAP7_75t_R)
   0.9577 ^ spare_g74_nand2_l/Y (NAND2x1_ASAP7_75t_L)   13 loads, 53.78 fF
   1.2088 v spare_g82_nor2_r/Y (NOR2x1_ASAP7_75t_R)
   1.3202 v mreq_valid[1] (out)    required 0.8168   slack -0.5034

metal2-02 took the term from the hold and scan mode alone and let synthesis
of the cones buffer every four loads with spare inverter pairs. The slew
fell but the path still ran from the middle of the die to both edges through
three spare stages of unit drive, and missed by 479 ps. A layout built from
the RTL places and sizes these gates beside the ports: fix800-01 meets
every output budget with the same logic.
