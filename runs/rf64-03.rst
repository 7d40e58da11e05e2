Run rf64-03: the one-register-file derivative with the core-domain fixes, and its sign-off signoff-rf64-04
==========================================================================================================

The derivative's sources now take ``eco/reset_and_scan_exit.patch`` after
its own patch, and its layout was made again with the released settings of
rf64-02 (``make rf64-final`` at four threads with the files of commit
``157ab72``): base DEF md5 ``bb179a92``, final DEF with spares ``a8587a4c``.
A first run with the first form of the fixes, in which the test hold itself
left the chains, was replaced before sign-off, because that hold would have
held the core's reset on in every capture cycle.

Layout
------

Synthesis gave 41,752 cells (rf64-02: 41,790). Global routing ended with
5 edges over, and detailed routing left no violation. The ECO inserted
5,220 hold buffers (rf64-02: 4,571) and left +64.3 ps of setup at SS and
+9.9 ps of hold at FF. The floorplan check reads 57.7% routed with the
spares (rf64-02: 57.6%), the chains hold 454 and 455 flops with 5 lockup
latches, and every cell lies within 17.00 um of a spare group.

Sign-off
--------

``make signoff-rf64 SIGNOFF_FLAGS="--record -j 6"`` at commit ``2b73bce``
(run signoff-rf64-04) ended ``SIGNOFF PASS vmu_rf64: 31 passed`` with the
faults 24 of 24, the two halves of the status fix among them, and rewrote
the derivative's rows of ``runs/signoff.csv``.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - rf64-02 (signoff-rf64-02)
     - rf64-03 (signoff-rf64-04)
   * - Setup slack at SS
     - +61.8 ps
     - +69.1 ps
   * - Hold slack at FF
     - +9.3 ps
     - +9.4 ps
   * - Power at the workload
     - 46.563 mW
     - 46.598 mW
   * - Register files, stated power included
     - 37.070 mW
     - 37.074 mW
   * - Static IR drop
     - 2.01% VDD, 1.70% VSS
     - 2.00% VDD, 1.64% VSS
   * - Clock skew in sign-off
     - 34.0 ps
     - 30.2 ps
   * - Hold buffers
     - 4.18% of cell area
     - 4.79% of cell area
   * - Mutants, coverage
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20; 98.97% lines, 94.33% branches

The own checks all passed, among them the proof against the low-power
part's RTL with the same fixes (``make rf64-proof``: 10,864 registers, 20
ports, 112 register-file pins), BIST with three stuck-cell cases, the
routed netlist's equivalence and the scan shift check with its exit:

.. code-block:: text

   scan: exit load left u_test_hold.hold$_SDFF_PP1_ (chain 6, flop 319) at 0
   scan: exit, readies high 26 clk cycles after rst_n rose
   scan: PASS, 24 chains, ports closed from scan mode until the core reset

Mutants 28, 93, 105 and 106 survive, as on rf64-02.
