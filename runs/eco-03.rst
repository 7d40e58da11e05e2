Functional ECO, isolation buffers and hold margin
=================================================

The patch script now puts one ``BUFx2`` beside the driver of each layout
net that a copied cone reads, and the cones read the buffer's output. With
this only on nets driven by logic (126 buffers), setup at SS before the
timing round was -66.5 ps (TNS -0.62 ns). The worst path now started at the
register ``next_sequence[3]``, whose output the cones still loaded. With
register outputs buffered too (171 buffers, commit 74ebc37), setup before
the timing round was -28.9 ps (TNS -0.18 ns), and every failing endpoint
was a timer bit of the patch itself. The timing round then resized 21 cells
to meet its 55 ps setup target.

Hold before the timing round was +9.4 ps at FF, on released endpoints such
as ``g_bank[3].u_bank_queue.read_pointer[0]`` (scan input), 0.6 ps under
the released margin of 10 ps. The released ECO stage repairs hold with
``repair_timing -hold -hold_margin 10``:

============================  ================  ==============  =========
Hold margin of the round      Endpoints short   Hold buffers    Resized
============================  ================  ==============  =========
10 ps                         8                 821             147
9 ps                          0                 764             239
-0.01 ps                      0                 0               21
============================  ================  ==============  =========

At 9 ps no endpoint failed, yet the repair padded 4,078 endpoints that meet
hold narrowly and added 764 buffers. The layout tool pads such endpoints
whenever the margin is zero or more (tools/README.rst, Functional ECO).
Release 1.1 was padded in its own ECO stage, so padding it again only adds
buffers to endpoints that the change does not reach. The ECO's timing round
now runs with a margin of -0.01 ps (``ECO_ROUND_HOLD_MARGIN`` in
``eco/eco.mk``), and the new paths are checked against 10 ps in the run
record of the final layout (eco-04).

With that margin the round resized 21 cells, added 1 buffer and routed 87
nets again. Setup at SS was +57.9 ps after it in every at-speed mode, and
hold was +9.2 ps at FF. One slew violation stayed at ``scan_out_buffer_22``.
This layout was signed off as run signoff-eco-01, which failed.
