Input buffers
=============

To keep a buffer between every input and its logic, the clock-tree hook
first set ``dont_touch`` on the buffer of every input. Setup then missed by
17 ps on 15 endpoints, all from the register ring's inputs:

::

   Startpoint: ring_in_data[5] (input port clocked by clk)
   Endpoint: u_ring.frame_data[2]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by ring_clk)
   Path Group: path delay
     500.0  884.1 v input external delay
      63.1  947.2 v input427/Y (BUFx2_ASAP7_75t_R)
   worst slack max -17.45

The path exists only in the flow's constraints. With the mode pins free,
the ring's inputs are timed against ``clk`` while the ring's registers are
clocked by both clocks through the clock mux, so the crossing bound of one
core period applies from an input delay that already counts the registers'
mean clock arrival (384 ps). Every sign-off mode times these inputs against
the clock that really runs the ring. With a kept BUFx2, repair could no
longer upsize the input buffer, and the path missed.

The hook now keeps only the buffers whose loads include a kept cell (the
four ``mrsp_valid`` buffers that it inserts and the buffer of
``ring_rst_n``), and leaves the others to the repairs.

============================  ==================  ======================
figure                        every buffer kept   kept-cell buffers only
============================  ==================  ======================
setup WNS after the tree      -17.4 ps            +13.2 ps
hold buffers after the tree   4,879               4,835
setup WNS routed (flow)       not routed          +28.0 ps
bare inputs at sign-off       not run             0
============================  ==================  ======================

The whole sign-off run on this layout passed electrical (25 of 25) and slack
(84 of 84).
