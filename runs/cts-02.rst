Hold margin after the clock tree
================================

With the register files kept as tree sinks, the clock-tree stage was run
with ``HOLD_SLACK_MARGIN`` of 8 ps in place of 15 ps. Repair at both corners
then met setup and hold on every endpoint but one:

::

   final |  34 | 4591 | 0 | +3.7% | -4850.520 | -4850.520 | u_ring_clock_mux.u_mux/B2
   worst slack max 16.31

The one endpoint is the clock-gating check that the timer infers on the
ring clock mux, where the TAP's scan-mode flop selects between ``clk`` and
``ring_clk``. It exists only in the flow's constraints, which leave the mode
pins free; every sign-off mode holds the select by case analysis. Repair
leaves it alone (RSZ-9497), and it stays in the flow's reports until the
flow constraints disable that check.

=====================  ============  ===========
figure                 margin 15 ps  margin 8 ps
=====================  ============  ===========
hold buffers           8,450         4,591
cell area added        7.0%          3.7%
setup WNS (slow)       -35 ps        +16 ps
=====================  ============  ===========
