Sign-off of the ECO, first run
==============================

``make signoff-eco SIGNOFF_FLAGS=--record`` on the layout of run eco-03
(commit 74ebc37) was stopped after these checks had failed:

::

   FAIL  parasitics   0 of 3 items passed
           fail SS: 46 of 53478 loaded nets have no or partial parasitics (unrouted or open?): _03852_, _03913_, clknet_leaf_1_u_config__0008_, clknet_leaf_2_u_ring__0235_, clknet_leaf_77_clk and 41 more
   FAIL  frozen       6 of 7 items passed
           fail listed: 22 frozen.except names that match no change: eco_cell_*, load_slew12496, eco_cell_10, eco_cell_301, rebuffer2136 and 17 more
   FAIL  equiv        5 of 6 items passed
           fail registers: 26 of 10965 registers' next states differ from the synthesised netlist: u_request_path.u_issue.timer[0], u_request_path.u_issue.timer[16], ...
   FAIL  gatesim      13 of 24 items passed
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 1843: port 0 sends 1 cycles after its last request, busy time 2
   FAIL  rtl          5 of 6 items passed

Routing, DRC, LVS, slack, electrical, crossings, placement, bench, coverage
and mutants passed.

Equivalence and gate simulation. The timers of banks 0, 1, 4 and 6, all
eight ``timer_high`` bits, ``busy_time[0]`` and ``frame_data[4]`` differed
from the patched RTL, and port 0 sent on consecutive cycles at busy time 2
in 11 of the 12 bench runs on the routed netlist. The equivalence proof of
``make equiv-final`` on the same netlist also failed. A comparison of every
register's next state under 4,096 random patterns found no difference, so
the patch script had taken layout nets whose value agreed with the cone's
net on every random pattern but differed under conditions that need many
inputs at once, such as a ring write to ``BUSY`` of a value whose low four
bits are zero. The script now takes a layout net only where its support
(the registers and inputs that it reads by structure) is the same as that
of the cone's net, and draws 8,192 patterns in 32 sections of different
biases. The netlist of the functional round then proved equivalent to the
patched RTL.

Parasitics. The 46 nets are every net of the 11 new registers. The database
stores names read from the netlist with escaped brackets
(``timer\[0\]$_SDFFE_PP0P_``), and the functional round had made the new
registers with plain brackets, so the extracted parasitics did not find
their pins. The round now escapes the brackets.

Frozen. The check refuses a name under ``except`` that matches no change.
New gates, new buffers and cells resized in place move or remove no start
cell, so ``scripts/eco_frozen.py`` now lists only the new registers (which
the clock tree gains as sinks), the swept gates and any moved or removed
cell, and says in a comment what it leaves out and why.
