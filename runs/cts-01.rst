Register files on the clock tree
================================

The first clock-tree hook took the 28 register-file clock pins off ``clk``
before the tree was built and hung each macro on the tree afterwards through
a buffer of its own, fed from the input net of the nearest leaf buffer. The
hold margin was 15 ps.

The macros came out 70 to 147 ps later than the registers around them, and
hold repair then had to pad every macro input:

::

   macro_clock_buffer_8/Y (BUFx5_ASAP7_75t_R)   113.8   488.1 ^
   g_ldq[0].u_ldq_rf.u_macro/rclk                 2.9   491.1 ^
   Found 5523 endpoints with hold violations.
   Inserted 8450 hold buffers.

The extra buffers loaded the upper tree nets (the four load-data-queue macros
shared one), which is what made them late. Built with the pins connected,
the tree builder gives each macro clock pin a leaf buffer of its own at the
level of the register leaves, so the macros are already on the register
tree. The hook now keeps them there as sinks and checks that each clock pin
lies within the skew limit (``MACRO_CLOCK_SKEW``, 30 ps) of the registers'
mean late arrival, stopping the flow otherwise.

Of the 5,623 hold endpoints under 15 ps before repair, 3,861 were scan-in
pins between neighbouring flops, most of them between 0 and 15 ps. A 15 ps
margin padded all of them, so the margin was lowered to 8 ps (run cts-02).

======================================  ==============  ===============
figure (slow corner, placement wires)   hung after      kept as sinks
======================================  ==============  ===============
macro clock against registers' mean     +70 to +147 ps  -1.6 to +10.5 ps
hold buffers (margin 15 ps / 8 ps)      8,450           4,591
setup WNS after repair                  -35 ps          +16 ps
======================================  ==============  ===============

The setup miss of the first run sits on ``ring_in_data`` to
``u_ring.frame_data``, a path that only the merged flow constraints create
(see route-02).
