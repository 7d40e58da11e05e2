First routed layout
===================

The first pass to GDS routed cleanly: the detailed router went from 4,037
violations after its first pass to none after the eighth, with 380 mm of
wire and no signal wire above M7. The flow's extracted timing met setup at
+36.8 ps at the slow corner.

The layout checks of sign-off (``--only slack,electrical,clocks,sdc``) met
every slack item in the four modes at both corners, and failed one
electrical item:

::

   FAIL  electrical   24 of 25 items passed, 291 s
           fail port_buffers: 5 ports meet logic with no buffer or pad between:
           mrsp_valid[0], mrsp_valid[1], mrsp_valid[2], mrsp_valid[3], ring_rst_n
   PASS  slack        84 of 84 items passed, 293 s

Each ``mrsp_valid`` input drives the enable of its channel's input clock
gate, and ``ring_rst_n`` drives the ring's reset synchronizer. Both are
kept cells, so the placement's port buffering passed these ports by
(RSZ-0085), and timing repair after the tree removed the buffer that
placement had given ``ring_rst_n``. The clock-tree hook now buffers each
input that drives anything but one buffer or inverter, and keeps the
buffer of each input that feeds a kept cell (run route-02).
