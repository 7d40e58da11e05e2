Functional ECO, nets matched by value and support
=================================================

Commit a068dfc takes a layout net into a copied cone only where its value
under 8,192 random patterns and its support both agree with the cone's net
(run signoff-eco-01). The functional round made the new registers with
escaped names, and ``make eco-final`` rebuilt release 1.1's layout (DEF
equal to route-09) before the ECO.

=========================================  =====
Patch                                      Count
=========================================  =====
Registers with a new next state            45
New registers                              11
Cone cells copied                          199
Isolation buffers                          180
Timer-zero terms                           8
Gates swept                                72
Nets routed again in the functional round  674
=========================================  =====

Setup at SS was +39.2 ps before the timing round and +55.3 ps after it in the
at-speed modes, with 3 cells resized and 11 nets routed again, and hold stayed
at +9.8 ps at FF. The routed netlist proved equal to the patched RTL.

Its sign-off, ``make signoff-eco SIGNOFF_FLAGS=--record`` (signoff-eco-02),
passed 30 checks, among them equivalence and the RTL check, gate simulation
of all 12 bench runs on both netlists (``+test=busy`` included), frozen,
goals, routing and the four-state-timer fault. It failed one item:

::

   FAIL  electrical   24 of 25 items passed
           fail port_buffers: 4 ports meet logic with no buffer or pad between: ring_in_data[0], ring_in_data[1], ring_in_data[4], ring_rst_n

Setup at SS was +63.2 ps and hold +8.9 ps at FF, as in release 1.1.

The patched netlist reads these inputs directly, and the patch script had
connected the copied gates to the port nets. Every input of the released
layout has a port buffer (``flow/port_buffers.tcl``). The script now reads
an input through the layout's buffered copy of it, found by value and
support, and through an isolation buffer, which adds four buffers (run
eco-05). The own checks were stopped with the sign-off and were run on the
final layout instead.
