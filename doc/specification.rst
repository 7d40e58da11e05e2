Adhafera-VMU specification
==========================

Adhafera-VMU is the decoupled vector memory unit of one core of an eight-core
vector processor. It takes decoded vector loads and stores from the core, runs
their address streams ahead of the vector pipeline, sends element requests to
eight memory banks over credit-based ports, and returns load data to the vector
register file in program order. At a bank-busy time of two cycles it sustains
four elements per cycle of unit-stride loads.

The unit is built flat in ASAP7 as one level named ``vmu`` (top module
``vmu``), at 800 MHz, with about 48,000 standard cells and 14 register-file
macros. No partition inside it is hardened, so this one level owns the block's
whole timing budget and its whole share of the IR-drop limit.

What you see at the ports and in the registers is given in the Adhafera-VMU
interface, and so is the outcome wherever two requests meet on one address or
resource (section Outcomes where requests meet). This page gives the structure
behind it, its sizes and budgets, the clocks, resets and test modes, and the
floorplan.

Data flow
---------

A load passes these stages in order, and a store the first seven:

#. The dispatch queue takes one instruction per transfer on ``disp_``. It has
   two entries, so ``disp_ready`` comes from a register.
#. The range check takes one instruction at a time, in program order, in two
   stages. The first multiplies the stride by ``vl`` - 1, and the second adds
   the product to the base and compares the range with the table. A load
   waits in the second stage until its byte range overlaps no entry of the
   pending-store range table. A store waits there for a free entry and is
   entered. A load is therefore only ever compared with older stores. Behind
   an instruction that waits, the unit takes up to three more, one in the
   first stage and two in the dispatch queue. The check of the next
   instruction overlaps the generation of the current one, so back-to-back
   loads are generated without a gap.
#. The address generator produces four consecutive element addresses per
   cycle, hashes each word address onto a bank with the three XOR masks, and
   gives each load element its load-data-queue slot. Slots are given in groups
   of four, and element ``i`` of a load sits in macro ``i mod 4``.
#. The address buffer (eight entries) sits between the generator and the bank
   queues. It writes at most one element into each bank queue per cycle, the
   oldest for that bank first, so a lane that meets an earlier lane's bank is
   written in a later cycle alongside the next four lanes. The generator adds
   its four lanes when at least four entries are free.
#. Each of the eight bank queues is a 32x46 register file holding the 37-bit
   word address, the 8-bit tag and a store flag. Its next two entries are
   prefetched into flops, because the macro reads synchronously and the issue
   logic must see the head without a read delay.
#. The issue logic sends every bank whose head is ready in the same cycle. A
   head is ready when the bank holds a request credit and its busy timer has
   expired. A store head must also have its data in the store data queue and
   be the oldest unsent store element, or the second oldest while the oldest
   is sent in the same cycle. The bank-ready check, the credit decrement and
   the timer restart for all eight banks complete in one cycle.
#. Eight port registers drive ``mreq_`` at the north edge. Check bits of store
   data are generated as the element is read out for its request.
#. The four response channels ``mrsp_`` are registered at the edge, checked
   and corrected by a (72,64) SEC-DED decoder, and routed by a 4x4 crossbar to
   the load-data-queue macro that the tag's low two bits select.
#. Each destination macro has a write buffer of D = 6 entries that takes up to
   four elements per cycle and writes one per cycle, the element nearest the
   drain head first. Each element written into the register file, from the
   buffer or straight through, returns one response credit on ``mrsp_credit``
   in the next cycle.
#. The load data queue is four 64x64 register files, one per element
   position, with an arrived bit and an error bit per slot in flops.
#. The drain sends, in order, the arrived and undrained elements at the head
   of the queue on ``vrf_``, up to four elements (256 bits) per beat.

Store data arrives on ``st_``, two elements per transfer, into two 64x64
register files that hold even and odd store elements. Their heads are
prefetched into flops, so two store elements can be sent per cycle, one from
each macro.

Rules beyond the interface
--------------------------

The Adhafera-VMU interface leaves some cycle rules and corner cases open. The
design settles them as below, and the reference model and the bench follow the
same rules. The configuration fetch, the TAP and the BIST register are settled
in their own sections.

Issue pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Point
     - Rule
   * - Store entry
     - A store enters the range table in the cycle it passes the check and
       moves to the generator.
   * - Load check
     - A load at the check is compared with the table as it stood at the start
       of the cycle.
   * - Store exit
     - A store's entry is freed at the end of the cycle in which its last
       element is sent. A waiting load or store sees it free in the next
       cycle, with no bypass in the same cycle.
   * - Hand-over to the generator
     - The check passes an instruction on when the generator is empty or sends
       its last elements in that cycle.
   * - Group for a load
     - The first element of each group of a load waits until a group is free.
       A group freed by the drain in cycle t can be given out in t + 1.
   * - Writes into a bank queue
     - At most one element per bank queue per cycle. A queue that is full at
       the start of a cycle takes nothing in that cycle, even if it sends its
       head then.
   * - Earliest send
     - An element written into a bank queue in cycle t can be sent in t + 1.
   * - Store pair
     - The second-oldest unsent store element goes only in the same cycle as
       the oldest, on another bank. Otherwise both wait.
   * - Busy timer and request credit
     - A send restarts its port's busy timer. A returned credit can be spent
       in the cycle after the issue pick counts it.
   * - ``disp_ready``
     - Follows the dispatch queue as it stood at the start of the cycle.

Response side
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Point
     - Rule
   * - Order of responses
     - In cycle 1 each response's group gets a 7-bit sequence number, the
       group number with the drain head's lap bit, and the four channels are
       ordered against each other.
   * - Choice of write
     - In cycle 2 each destination writes the oldest element among its six
       entries and up to four arrivals, compared by sequence number. The other
       arrivals go into free entries. An arrival written straight through
       takes no entry.
   * - Write stage
     - Never stalls.
   * - Response credit
     - Returned in the cycle after the register-file write, whether the
       element came from an entry or straight through.
   * - Drain
     - Sees a response written into its register file in cycle t in t + 1.
       It clears the arrived bits of the lanes it sends, and a group is free
       once its last lane has been sent.
   * - Group allocation
     - The ready to the generator is registered and high while fewer than 64
       groups are allocated.
   * - Error counts
     - Counted in the cycle-2 stage, up to four events per cycle.
   * - ``vrf_ready`` low
     - The beat waits in the register-file output, with no skid register.
       ``vrf_ready`` therefore drives the read enables and the data clock gate
       in the same cycle, a timed path from the south edge.

Ring node
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - Byte 0 with bit 7 set
     - Treated as a response and forwarded, whatever its other bits.
   * - Request with a hop count of zero to an unused address
     - Taken and answered.
   * - Value in a response
     - Copied when byte 1 passes, so the bytes of ``STATUS`` always come from
       one count.
   * - Frame cut short
     - Its response is cut short too, and the next node drops it.
   * - ``STATUS`` after a ring reset
     - Reads zero until the ring takes a copy that the core made after the
       reset, and the current counts from then on. The ring drops the first
       copy after its reset, because the core can have made it before.

Units and sizing
----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Size
     - Estimated cells
     - Synthesized cells
   * - Dispatch queue, address generator
     - ``vmu_dispatch_queue``, ``vmu_agu``
     - 2 instructions, 4 lanes per cycle
     - 6,000
     -
   * - Address buffer
     - ``vmu_address_buffer``
     - 8 elements
     - 1,000
     -
   * - Range check and pending-store range table
     - ``vmu_range_check``, ``vmu_range_table``
     - ``RANGE_ENTRIES`` = 24 (8 to 24)
     - 7,500
     -
   * - Bank queues and issue
     - ``vmu_bank_queue``, ``vmu_issue``
     - 8 x 32 entries, 2 prefetched
     - 6,000
     -
   * - Request port registers
     - ``vmu_mem_req``
     - 8 ports
     - 3,500
     -
   * - Response path, SEC-DED, crossbar, write buffers
     - ``vmu_response_path``, ``vmu_ecc_check``, ``vmu_resp_xbar``,
       ``vmu_write_buffer``
     - 4 channels, D = 6 per destination
     - 9,000
     - 13,482 (write buffers 11,157)
   * - Load data queue control
     - ``vmu_ldq``
     - 64 groups of 4 slots
     - 3,500
     - 5,308
   * - Drain
     - ``vmu_drain``
     - 256 bits per beat
     - 3,000
     - 694
   * - Store data queue and check bits
     - ``vmu_sdq``, ``vmu_ecc_encode``
     - 128 elements
     - 2,500
     -
   * - Register ring, configuration copy, error counts
     - ``vmu_ring``, ``vmu_config``, ``vmu_error_counter``
     - 7 registers
     - 2,000
     - 1,790
   * - Test access port
     - ``vmu_tap``
     - 4-bit instruction
     - 300
     - 192
   * - Memory BIST
     - ``vmu_mbist``
     - 14 macros
     - 3,500
     - 2,104 (collars 126 per 32x46, 158 per 64x64 macro)
   * - Clock gates, resets, test hold, wrappers
     - several
     -
     - 1,200
     -
   * - Total
     - ``vmu``
     -
     - about 49,000
     - about 51,300 with the estimates for the rest

The response side came out about 4,000 cells above its estimate, mostly in the
write buffers, and the ring, configuration and test units about 1,700 below.

``RANGE_ENTRIES`` is the sizing parameter. The plan took about 450 cells an
entry, but synthesis gives about 190, so the accepted range of 8 to 24 entries
moves the total by about 1,500 cells either way. It started at 16 and was set
to 24 after the first synthesis, because the placed count is below 48,000 at
every setting and 24 comes nearest (the trial placements are in the run
record of the first synthesis).

The macros are the kit's ``fakeregfile_32x46`` (eight, bank queues) and
``fakeregfile_64x64`` (four for the load data queue, two for the store data
queue). Each has one write and one read port, a synchronous read and all signal
pins on its west edge on M4. They sit behind the wrappers ``vmu_rf_32x46`` and
``vmu_rf_64x64``, which tie the write masks high, because every write is a
whole word and a tied pin needs no hold buffer. Clock gates, the scan clock mux
and the synchronizers sit behind ``vmu_clock_gate``, ``vmu_clock_mux``,
``vmu_sync`` and ``vmu_reset_sync``.

The register files have typical-only Liberty. Every path through them is
reported as an estimate with a 10% derate, and their power is taken at the
statement of work's figures (1.5 mW per 32x46 and 2.5 mW per 64x64 macro) in
place of the placeholder clock-pin power in their views.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - Core
     - ``clk``
     - 1.25 ns, 10 ns in shift
     - All of the datapath, the BIST engine
   * - Register ring
     - ``ring_clk``
     - 10 ns
     - Ring node and ring registers
   * - Test access
     - ``tck``
     - 20 ns
     - TAP

The three clocks are asynchronous to each other in the functional and BIST
modes. In scan mode the clock mux in ``vmu_clock_mux`` drives the ring domain
from ``clk``, so shift and capture are timed with one clock and the lockup
latches between the two trees are checked at SS and FF. The mux is a plain
multiplexer. A switch of its select can shorten one clock pulse of the ring
domain, which is harmless because a scan load overwrites the ring domain on the
way in and the exit procedure below resets it on the way out.

Uncertainty is 35 ps for setup and 10 ps for hold in every mode, and hold is
checked at SS and FF in all of them.

Synthesis and layout time the four modes at once, with the test modes left
free. Their constraints split the ring domain's clock at the mux output into
two generated clocks, one from ``ring_clk`` for the functional and BIST modes
and one from ``clk`` for the scan modes. The two are physically exclusive, as
each mode holds the select and so passes only one of them. The clock-gating
check that the timer infers at the mux select is off for the same reason. The
ring ports carry both budgets, 40% of 10 ns against the functional clock and
40% of 1.25 ns against the scan clock, and the crossings of the generated
clocks are bounded as those of the clocks they come from.

Clock trees
~~~~~~~~~~~

``clk`` enters at the middle of the south edge, between the ``disp_`` pins.
``ring_clk`` and ``tck`` enter on the west edge, next to the ring node and the
TAP. The tree builder of the layout tool builds one tree for each clock after
placement. The clock-tree hook of the flow sets it up, and you can read every
setting below there. The reasons given for the settings come from the trials
of run clock-01.

.. list-table:: Clock sinks
   :header-rows: 1

   * - Tree
     - Registers
     - Clock gates
     - Other sinks
   * - ``clk``
     - 10,509, of which 8,246 are behind clock gates
     - 157
     - 28 register-file clock pins, the ``clk`` input of the scan clock mux
   * - Ring domain, behind the mux
     - 396, of which 326 are behind clock gates
     - 6
     -
   * - ``tck``
     - 51, one of them on the falling edge
     -
     -

The trunk of ``clk`` is the pin's own wire, which runs north up the middle of
the die to the root buffer near the centre, below the keep-out. Three
branches leave the root. The west branch takes the west half with the store
data queue macros and bank queues 0 and 3, the middle branch runs north past
the keep-out to bank queues 1 and 2, and the east branch takes the east half
with the load data queue macros and bank queues 4 to 7. Each branch ends in
leaf buffers among its registers, and the builder balances every branch,
gated or not, to one latency. ``ring_clk`` reaches the mux through one
buffer. The builder traces ``clk`` through the mux, so the ring domain's tree
is balanced with the core's in scan mode. In the functional mode it runs on
``ring_clk`` alone, which is asynchronous to ``clk``. The placer puts the mux
among the ring registers, on their west side towards the ``ring_clk`` pin.

.. list-table:: Tree settings
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Cells
     - LVT buffers ``BUFx4f``, ``BUFx6f``, ``BUFx8``, ``BUFx10``,
       ``BUFx12f``, ``BUFx16f`` and ``BUFx24``
     - A quarter less insertion delay than the RVT buffers, and so less
       derated skew between branches, which hold repair pays for. Flops stay
       RVT.
   * - Skew limit
     - 30 ps
     - The builder keeps part of it back for routing. A limit of 20 ps gave a
       longer tree and more hold buffers, and one of 60 ps clocked most
       register files 30 to 46 ps early.
   * - Leaf clusters
     - The builder's, up to 64 sinks at a slew of 37.5 ps at the registers
     - Clusters bounded at 20 sinks in 30 um, at 32 sinks in 40 um or at
       20 um alone all cost more hold buffers.
   * - Routing rule
     - Double spacing at default width on the upper half of the levels
     - The trunk keeps its neighbours' coupling low. A rule of double width
       and spacing on every trunk net gained nothing at global route.
   * - Layers
     - M4 to M7, estimated on M5 before routing
     - The platform's clock layers. Clock routes kept to M5 and up gained
       nothing at global route.
   * - Clock gates
     - Each moved to the centre of the registers that it drives before the
       tree is built
     - The placer leaves a gate beside its enable logic, 18 um from its
       registers on average. Moved, its branch starts among them, and the
       flow needs about a tenth fewer hold buffers.
   * - Register files
     - Sinks of the register tree, within 30 ps of the registers' mean late
       arrival at SS
     - A tree of their own clocked them apart from the registers that they
       exchange data with, at the cost of hold buffers at every macro input.

The 23 clock gates of the RTL are 163 ``ICGx1`` cells once their generate
loops are unrolled, and they gate 8,572 of the design's registers:

.. list-table:: Clock gates
   :header-rows: 1

   * - Unit
     - Gates
     - Cells
     - Registers behind each
     - Region
   * - Bank queues
     - head, next
     - 16
     - 46
     - North, under each bank queue
   * - Address buffer
     - group, spill
     - 5
     - 196, 49
     - North middle, east of the keep-out
   * - Response crossbar
     - input, stage, write-buffer entry
     - 32
     - 80, 78, 72
     - North-east and east middle
   * - Configuration
     - copy, publish
     - 2
     - 147, 32
     - Middle, west of the centre
   * - Store data queue
     - head, next
     - 4
     - 72
     - West middle
   * - Address generator
     - state, output
     - 2
     - 142, 185
     - South middle
   * - Range check
     - check, product
     - 2
     - 166, 174
     - South middle
   * - Range table
     - entry
     - 24
     - 82
     - South-west
   * - Dispatch queue
     - entry
     - 2
     - 92
     - South middle
   * - Load data queue
     - group
     - 64
     - 19
     - South middle
   * - Drain
     - data
     - 4
     - 64
     - South-east
   * - Ring node
     - hash, credits, snapshot, status
     - 6
     - 37 or 38, 32, 149, 33
     - Ring domain, west middle

The low-power part adds the 117 gate cells listed in section Low-power part
to these, and its tree is built with a skew limit of 40 ps.

The flow's clock report (``make flow-clocks``) gives, for each clock of the
functional mode at SS, the spread of late arrivals at the registers and
register files, the largest clock slew at a register, the tree's cells and
area, and the power of the tree's cells. That power is the internal, switching
and leakage power of the buffers, gates and mux of the tree, the switching of
the nets that they drive included, at the timer's default activity. It leaves
out the registers' own clock-pin power.

.. list-table:: Clock trees of the final layout, functional mode at SS (clock-01)
   :header-rows: 1

   * - Clock
     - Latency, min, mean, max (ps)
     - Skew (ps)
     - Slew (ps)
     - Buffers, gates
     - Area (um2)
     - Power (mW)
   * - ``clk``
     - 229.7, 244.9, 261.4
     - 31.7
     - 39.9
     - 663, 157
     - 157.2
     - 2.23
   * - ``ring_clk``
     - 201.9, 214.9, 223.2
     - 21.3
     - 38.8
     - 48, 6
     - 7.9
     - 0.02
   * - ``tck``
     - 125.0, 129.6, 130.9
     - 5.9
     - 25.2
     - 11
     - 2.7
     - 0.005

Resets
~~~~~~

Each clock has its own active-low reset. In the core and ring domains the reset
port asserts a two-stage synchronizer built from the kit's asynchronous-reset
flops, and its output releases on the domain's clock. These two flops stay off
the scan chains. Every other flop of the domain is a scan flop with a
synchronous reset from the synchronizer's output, because the kit's scan flops
have no asynchronous reset. Every ready output is gated by the synchronizer's
output, so it falls in the cycle the reset port is asserted, with or without a
clock. While the ring domain is in reset, its node ignores ``ring_in_`` and
holds ``ring_out_valid`` low.

Both synchronizer stages are the kit's flop with asynchronous set and reset
(``DFFASRHQNx1``). The reset port clears the first stage, whose data input is
tied high, and sets the second.

The TAP's state and instruction register, and the two test-mode flops, are
asynchronous-reset flops cleared straight by ``trst_n``, so the TAP is in
Test-Logic-Reset from power-up without ``tck``.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_n``
     - Drops all queued work and the BIST and scan hold. The memory is reset
       with it, so no response or credit crosses it. After release the core
       fetches the configuration and then raises its readies. The ring keeps
       its registers.
   * - ``ring_rst_n``
     - Returns the ring registers to their reset values. The core keeps its
       copy of the configuration, and traffic goes on.
   * - ``trst_n``
     - Returns the TAP to Test-Logic-Reset with both test modes off. Traffic is
       not affected.

Hold a reset for at least four cycles of its clock with the clock running.

Configuration fetch
~~~~~~~~~~~~~~~~~~~

The core works from its own copy of ``BUSY``, ``CREDITS`` and the three hash
masks, so credits, bank timers and the hash never change under traffic. It
fetches the copy with a four-phase request and acknowledge handshake that the
core starts. The request crosses into the ring domain through a two-flop
synchronizer. The ring domain then takes a snapshot of the registers in a
holding register, raises the acknowledge and clears its commit flag. The
acknowledge crosses back through a two-flop synchronizer, and the core copies
the holding register, which stays still until the request falls.

A fetch after a core reset takes two ``clk`` edges to leave reset and one to
raise the request. The request then waits up to one ``ring_clk`` cycle for
the first edge of its synchronizer and spends two more ``ring_clk`` cycles
in the ring, so the acknowledge rises more than two and at most three
``ring_clk`` periods after the request. Two ``clk`` edges of the acknowledge
synchronizer and one to load the copy follow. Count the first rising edge of
``clk`` after ``rst_n`` rises as edge 1, and let E be the ``ring_clk`` period
divided by the ``clk`` period. Then ``disp_ready`` and ``st_ready`` are high
after edge N, with N at least 6 + floor(2E) and at most 5 + ceil(3E). Where N
falls in that window depends on the phase of the two clocks, and every value
in it is correct.

The request rises at edge 3 only if the core sees the acknowledge of its last
fetch low by then, since a fetch never starts while that acknowledge is high.
The core loads the copy and drops its request on the third ``clk`` edge after
the acknowledge rises. The ring sees the request low at its next edge, so the
acknowledge falls three ``ring_clk`` cycles after it rose, less than 3E
``clk`` cycles after the copy was loaded. The window therefore holds when
``rst_n`` falls outside a fetch and rises at least 3E ``clk`` cycles after the
edge that loaded the last copy. A fetch here runs from the release of a core
reset, or from the edge that raises the request after a commit, to the edge
that loads the copy. After a reset that comes sooner, the request rises on
the third ``clk`` edge after the acknowledge falls, before the next
``ring_clk`` edge, so the acknowledge rises again 6E after it last rose and
the copy is loaded on the third edge after that. Counting the edge that
loaded the last copy as edge 0, the readies are then high after edge
floor(6E) + 1 at the latest (49 at 1.25 ns, 55 at 1.111 ns), or at the end of
the window if that comes later.

A core reset that falls during a fetch drops the request, if it is up, at the
first ``clk`` edge at which ``rst_n`` is low. Let h, at least 4, be the number
of ``clk`` edges at which ``rst_n`` is low, so that the first of them is edge
1 - h. Where the core takes the answer to the cut fetch (see the table below),
it raises its request at edge 3 and loads the copy at edge 4 at the earliest.
Otherwise, if the acknowledge is low at edge 1, the core raises its request at
edge 3 and the readies rise in the window. If it is high, the request stays
low from edge 1 - h, or from earlier, until the core sees the acknowledge low.
The ring then sees the request low within one ``ring_clk`` cycle of edge
1 - h, and its acknowledge falls two ``ring_clk`` cycles later, at most 3E
after edge 1 - h. The request rises on the third ``clk`` edge after that,
before the next ``ring_clk`` edge, the acknowledge rises again at most 6E
after edge 1 - h, and the copy is loaded on the third edge after that. The
readies are therefore high after edge 4 at the earliest and after edge
ceil(6E) + 3 - h at the latest, or at the end of the window if that comes
later. For h = 4 the latest is edge 47 at 1.25 ns and edge 54 at 1.111 ns.

A BIST run (see Test structures) ends at most 3 ``tck`` cycles and 647
``clk`` cycles after Update-DR. Its done flag reaches the TAP through a
two-flop ``tck`` synchronizer, so a capture two ``tck`` cycles or more after
the run's end reads it set. A capture before the end reads it clear. The
bounds for both core clocks, at ``ring_clk`` 10 ns and ``tck`` 20 ns:

.. list-table:: Reset-to-ready window and BIST run by core clock
   :header-rows: 1

   * - ``clk`` period
     - E
     - ``disp_ready`` high after edge
     - BIST run ends after Update-DR, at most
     - Done readable from, at most
   * - 1.25 ns (800 MHz)
     - 8
     - 22 to 29
     - 868.8 ns, 43.4 ``tck`` cycles
     - 908.8 ns, 45.4 ``tck`` cycles
   * - 1.111 ns (900 MHz grade)
     - 9.0009
     - 24 to 33
     - 778.8 ns, 38.9 ``tck`` cycles
     - 818.8 ns, 40.9 ``tck`` cycles

The wait of 60 ``tck`` cycles in the test procedure covers both.

The core fetches after its own reset, before ``disp_ready`` and ``st_ready``
first rise, and after a write to ``COMMIT``. A commit sets a flag in the ring
domain, which reaches the core through a two-flop synchronizer, and the ring
clears the flag when it takes its snapshot. The core sees a commit in a cycle
in which the synchronized flag is high and it sees the acknowledge of its last
fetch low. From that cycle dispatch is held. The fetch starts once the
dispatch queue, the range check, the generator, the address buffer and every
bank queue are empty and every request credit has come back, and dispatch
resumes when the fetch ends. With the last acknowledge already low,
``disp_ready`` falls about 3.6 ns after the commit flag rises. Idle is
registered once, so the fetch starts at least two cycles after dispatch is
held.

The fetch ends at the edge after the core sees the acknowledge high. At that
edge the core loads the copy, enables dispatch and store data and drops its
request, while the acknowledge is still high. It counts a commit, and raises
its next request, only once it sees the acknowledge low again. The
acknowledge falls three ``ring_clk`` cycles after the snapshot, so
``disp_ready`` can stay high for up to 3E + 3 ``clk`` cycles after the
snapshot while a commit is pending.

.. list-table:: Commits and resets during a fetch
   :header-rows: 1

   * - Case
     - What the core does
   * - Commit written before the ring takes the snapshot of a fetch that is
       waiting or running
     - Nothing more. The snapshot holds the commit's values and clears the
       flag, so no further fetch follows.
   * - Commit written in the cycle the ring takes its snapshot, or after it
       while the core still sees the acknowledge high
     - The flag stays set, or is set again. The core loads the copy and
       enables dispatch, sees the commit only once it sees the acknowledge
       low, and one more fetch follows. Instructions taken in between run
       with the first fetch's values.
   * - Core reset during a fetch
     - The request is dropped at the reset's first ``clk`` edge. If the
       acknowledge is high at the first ``clk`` edge after ``rst_n`` rises,
       the core waits for it to fall and fetches again, so the answer to
       the cut fetch is not taken. If it is low, the core raises its request
       at the third edge, and an acknowledge that the ring raises for the
       cut fetch after that first edge answers the new request. The ring
       takes that answer's snapshot after ``rst_n`` rises, so the copy holds
       the ring's current values.

The copy registers have no reset and are unknown until the first fetch.

While the ring domain is in reset, the acknowledge stays low and the core keeps
its copy. A fetch that meets a ring reset is answered after the reset ends,
with the ring's values at that time.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - Fetch request, acknowledge
     - core, ring and back
     - Two-flop synchronizer each way, four-phase handshake
   * - Configuration (4 + 32 + 3 x 37 bits)
     - ring to core
     - Holding register, still while the acknowledge is high
   * - Commit flag
     - ring to core
     - Two-flop synchronizer on a level
   * - Error counts (2 x 16 bits)
     - core to ring
     - Holding register and a free-running handshake, refreshed at least
       every 6 ``ring_clk`` cycles and at most 10 cycles old. The core loads
       the register only between an acknowledge and its next toggle, also
       in a core reset and under the BIST or scan hold, so the ring never
       samples it while it changes and takes the cleared counts within 10
       cycles of the reset. On the parts without this fix (the Adhafera-VMU
       integration, section Parts) the register keeps its old content in a
       core reset
   * - BIST mode, BIST request
     - TAP to core
     - Two-flop synchronizer on a level. The request is the first half of a
       four-phase handshake, so it works at any ``tck`` rate. It rises only
       at a ``tck`` edge, so ``tck`` must run until the run has started, and
       may stop after that
   * - BIST acknowledge, fail bits
     - core to TAP
     - Acknowledge level, with its two-flop synchronizer inside the TAP on
       flops cleared by ``trst_n``. Result bits still once it is seen
   * - Scan mode
     - TAP to both domains
     - Static while a scan test runs, set by case analysis. It drives the
       clock mux, the reset bypass and the test hold directly, and reaches
       the scan exit hold through a two-flop synchronizer.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Selected by
     - Clocks timed
     - How to leave
   * - ``func``
     - scan mode and BIST mode off
     - ``clk`` 1.25 ns, ``ring_clk`` 10 ns, ``tck`` 20 ns
     -
   * - ``shift``
     - SCAN instruction, ``scan_en`` high
     - ``clk`` 10 ns (also the ring domain), ``tck`` 20 ns
     - as for ``capture``
   * - ``capture``
     - SCAN instruction, ``scan_en`` low
     - ``clk`` 1.25 ns (also the ring domain), ``tck`` 20 ns
     - Load another instruction, assert ``ring_rst_n`` and ``rst_n`` together,
       release ``ring_rst_n`` first
   * - ``bist``
     - BIST instruction
     - ``clk`` 1.25 ns, ``ring_clk`` 10 ns, ``tck`` 20 ns
     - Load another instruction, then pulse ``rst_n``

Scan mode and BIST mode are each held in a ``tck`` flop that is loaded at
Update-IR from the new instruction and cleared by ``trst_n``. Each flop drives
one hand-instantiated buffer (``u_tap.u_scan_mode_buffer`` and
``u_tap.u_bist_mode_buffer``), and the constraints set case analysis on that
buffer's output pin. No mode is decoded combinationally from the instruction
register, because such a decode can glitch while the instruction changes at
Update-IR.

While either mode is on, the core domain sets a test hold, which keeps its
functional logic in reset with every ready low. BIST mode reaches the hold
through a synchronizer and scan mode directly, since scan mode is static while
it matters. Scan mode also drops the readies directly, because a scan load can
leave any value in the ready registers. The hold rises three ``clk`` cycles
after BIST mode is set (two synchronizer stages and the hold flop). The readies can still be high in that
window, and work taken then is dropped with the rest. A core reset clears the
hold only after the mode flop has been cleared, so you must load another
instruction before the reset. The memory is reset with ``rst_n`` as in
functional use.

The test hold is on a scan chain (see Test structures), so the last scan
load decides its value when scan mode ends. Scan mode therefore also sets a
scan exit hold (``u_test_hold.scan_exit_hold``) through a two-flop
synchronizer (``u_test_hold.u_scan_mode_sync``), about three ``clk`` cycles
after scan mode is set. Like the test hold, it is cleared by a core reset
once scan mode is off, and by nothing else. Outside scan mode
it keeps the core domain in reset whatever that load left, and in scan mode
it leaves the core's reset to the test hold, so capture works as without it:

    ``core_reset_n = core_reset_sync_n & ~test_hold & (scan_mode | ~scan_exit_hold)``

While the scan exit hold is set, ``disp_ready``, ``st_ready``,
``mreq_valid[7:0]``, ``vrf_valid`` and ``mrsp_credit[3:0]`` are held low,
so no transfer starts from scan residue after another instruction has been
loaded. The readies keep their direct gating by scan mode and the test hold
as well. The valids are not gated by the BIST hold, so when BIST starts each
valid clears together with its fields as the core domain enters reset. From
scan mode until the core reset the other ``mreq_`` and ``vrf_`` outputs can
carry scan residue while their valid is low. The rule that they are zero
while their valid is low (the Adhafera-VMU interface, section Ports) holds
in functional operation.

In scan mode each domain's synchronous reset is taken straight from its port.
The exit releases ``ring_rst_n`` first so that the ring registers hold their
reset values, not scan residue, when the core fetches the configuration after
``rst_n`` rises.

Test structures
---------------

Every flop is a scan flop, except the reset synchronizers, the TAP's flops,
which hold the test mode during shift and capture, and the scan exit hold
with its two synchronizer flops, which must keep the core held after scan
mode whatever the last load left. The scan rules (``flow/scan_rules.tcl``)
keep the scan exit hold and its synchronizer off the chains. The test hold
is on a chain like the other core flops, so that the tester sets the core's
reset in capture and scan tests the hold's set and clear logic. A scan load
can leave it clear. Scan mode then still drops the readies directly, and
after scan mode the scan exit hold keeps the core in reset with its ports
closed until the exit procedure's core reset (see Modes). The parts that do
not carry this fix, listed in the Adhafera-VMU integration, section Parts,
keep the released behaviour. On them the test hold alone holds the core
after scan mode, so a last load that leaves it clear releases the core from
scan residue once another instruction is loaded, with ``rst_n`` still high.
The readies can then rise and ``mreq_valid``, ``vrf_valid`` and
``mrsp_credit`` can go high until the exit procedure's resets. The flops form 24
chains whose lengths are within 8 flops of each other. On release 1.4's
layouts the unused spare flops are scan flops on no chain (section Spare
cells). The chains are stitched in placement order after the first global
placement, so each chain stays within one region of the floorplan. Shift runs at 10 ns, so a load takes the longest
chain's length times 10 ns.

A lockup latch is placed wherever a chain passes from the ``clk`` tree to the
ring domain's tree or back. It is transparent while the launching clock is low,
so the receiving flop samples a stable bit whatever the skew between the two
trees.

Clock gates are the kit's integrated clock gate behind ``vmu_clock_gate``, with
the test enable tied to ``scan_en``. They gate register groups that load as a
whole, such as a range-table entry, a write-buffer entry and the drain output
register.

A March C- engine on ``clk`` tests all 14 register files in parallel with
all-0 and all-1 words. The 32-entry files skip the upper 32 addresses. A run
keeps the engine busy for 643 cycles (one clear cycle, 640 March operations
and the drain) and ends at most 647 ``clk`` cycles after the ``tck`` edge at
which the TAP raises its request. Update-DR with bit 0 set drops the request,
and the TAP raises it again at the first later edge at which it sees the last
run's acknowledge low. That is the next edge, or up to the third after an
earlier run that ``trst_n`` has not cleared, because the engine drops its
acknowledge within three ``clk`` cycles of the request's fall and the TAP's
synchronizer passes the low level on at the second edge. No run starts while
``tck`` is stopped, so ``tck`` must run until the request has risen. The
engine drives each group of macros through a register stage next to the
group and compares the read data there, so the at-speed paths stay local. The
engine is started and read through the 16-bit BIST data register of the TAP.

.. list-table:: BIST register behaviour
   :header-rows: 1

   * - Case
     - Behaviour
   * - After a core reset
     - Done reads 0 until a run started under the test hold has ended.
   * - Bits 15:1
     - Read zero unless done is set.
   * - Bit 0 written as 1 in BIST mode
     - Starts a new run, every time. A run still going is abandoned, and the
       new one starts once the engine has dropped its acknowledge.
   * - Bit 0 written as 1 outside BIST mode
     - The request waits, and no run starts until BIST mode is on.
   * - BIST mode left during a run
     - The run goes on to its end. A core reset, ``trst_n`` or a new start
       stops it.

The TAP is IEEE 1149.1 style with IDCODE, SCAN, BIST and BYPASS, and sits on
the chip's JTAG chain. TDO changes on the falling edge of ``tck``. Its codes
and registers are in the Adhafera-VMU interface.

.. list-table:: TAP details
   :header-rows: 1

   * - Point
     - Behaviour
   * - Update-IR, Update-DR
     - Act on the rising ``tck`` edge that leaves the Update state. A BIST
       start at Update-DR drops the request at that edge, and the run starts
       at a later edge (see above).
   * - Test-Logic-Reset reached through TMS
     - Selects IDCODE and clears both test modes, as ``trst_n`` does.
   * - ``tdo`` outside the Shift states
     - Driven 0.
   * - Data registers
     - IDCODE, BIST and bypass share one 32-bit shift register.

Test procedures
~~~~~~~~~~~~~~~

To run the memory test:

#. Load the BIST instruction. The core domain stops accepting transfers.
#. Shift a 1 into bit 0 of the BIST register and pass Update-DR.
#. Wait at least 60 ``tck`` cycles with ``tck`` running, then capture and
   shift out the register.
   Bit 0 reports that the run has ended and bit 1 that a macro failed. Bits 2
   to 15 name the failing macros.
#. Load another instruction, then pulse ``rst_n`` together with the memory's
   reset.

To run a scan test:

#. Load the SCAN instruction. The ring domain is now clocked from ``clk``.
#. Hold ``rst_n`` and ``ring_rst_n`` high, raise ``scan_en`` and shift the
   longest chain's length at 10 ns per cycle.
#. Lower ``scan_en`` and give the capture pulse at speed, then shift the
   result out as the next load goes in.
#. To return to functional use, load another instruction, assert
   ``ring_rst_n`` and ``rst_n`` together for at least four cycles of each
   clock, release ``ring_rst_n`` first and then ``rst_n``.

Floorplan
---------

The die is a 2:1 rectangle with the long edges north and south, and the core
is inset by 1.08 um (four rows) on each side. The outline was derived at RTL
freeze for 54% utilization, taken as standard-cell plus macro area over the
core area less the keep-out and its halo (section Area and outline), and is now
fixed at 197.64 x 98.82 um (19,530.8 um2) as the block's contract with the
chip floorplan. The flow states it as fixed figures (``DIE_AREA`` and
``CORE_AREA``), and the coordinates below are those of that die.

The process and voltage monitor keep-out is 24 x 18 um. Its west edge is one
third of the die width from the west edge, and its north edge is 20 um below
the north die edge. It spans x 65.88 to 89.88 um and y 60.82 to 78.82 um, and
with its 1 um halo x 64.88 to 90.88 um and y 59.82 to 79.82 um. No cell is
placed in it and no wire on M1 to M7 enters it or its halo. Power straps on M8
and M9 may cross it.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Contents
   * - North-west, west of the keep-out
     - Request pins and port registers of ports 0 to 3, bank queues 0 to 3
   * - North, middle
     - Issue logic of all eight banks, around and below the keep-out. The
       20 um strip over the keep-out has no pins and holds only cells that
       serve the neighbouring regions
   * - North, east of the keep-out
     - Response pins and input registers, SEC-DED and crossbar, running south
       to the load data queue
   * - North-east
     - Request pins and port registers of ports 4 to 7, bank queues 4 to 7
   * - South-west
     - Store data queue macros, ``st_`` pins, store data fan-out towards both
       bank groups
   * - South, centre
     - Dispatch queue, range table, address generator and address buffer,
       ``disp_`` pins, ``clk`` and ``rst_n``
   * - South-east
     - Load data queue macros, write buffers, drain, ``vrf_`` pins
   * - West
     - Ring node, TAP, BIST controller, scan ports

Each macro sits over the pins of the port it serves, faces its pins towards the
middle of the die where the logic that uses it lies, and keeps a channel of at
least 5 um on its pin side for hold buffers. The floorplan script finds the
macros by their master and generate loop and places them from the pin
positions.

.. list-table:: Macro placement
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
     - Width used
   * - Bank queues 0 to 3
     - Under their request port's pins, at y = 69.12 um
     - Mirrored, pins east
     - 4 x (6.08 + 5) = 44.3 um of 63.8 um
   * - Bank queues 4 to 7
     - Under their request port's pins, at y = 69.12 um
     - Pins west
     - 44.3 um of 104.7 um
   * - Store data queue 0 and 1
     - Over their ``st_data`` pins, at y = 4.32 um
     - Mirrored, pins east
     - 2 x (8.36 + 5) = 26.7 um of 97.7 um
   * - Load data queue 0 to 3
     - Over their lanes of the ``vrf_data`` pins, at y = 4.32 um
     - Pins west
     - 4 x (8.36 + 5) = 53.4 um of 97.7 um

The script aims the tops of the bank queues 12 um below the north edge and the
data queues 6 um above the south edge, and then moves each macro down onto a
2.16 um grid.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Segment (um)
     - Ports
     - Pins
     - Layers used
     - Slots used
   * - North
     - x 2.08 to 63.88, a quarter for each port
     - ``mreq_`` ports 0 to 3
     - 480
     - M5, M7
     - 86%
   * - North
     - x 91.88 to 133.97
     - ``mrsp_``
     - 328
     - M5, M7
     - 86%
   * - North
     - x 133.97 to 195.56, a quarter for each port
     - ``mreq_`` ports 4 to 7
     - 480
     - M5, M7
     - 86%
   * - South
     - x 2.08 to 69.17 (to 35% of the width)
     - ``st_``
     - 132
     - M5
     - 38%
   * - South
     - x 69.17 to 128.47 (to 65%)
     - ``disp_``, with ``clk`` and ``rst_n`` in the middle
     - 99
     - M5
     - 32%
   * - South
     - x 128.47 to 195.56
     - ``vrf_``
     - 281
     - M5
     - 81%
   * - West
     - y 2.08 to 96.74, from the south
     - ``scan_``, TAP, ``ring_``
     - 74
     - M4
     - 15%

The segments end 1 um short of the core corners and 1 um short of the keep-out
halo. The east part of the north edge is shared between the response channels
and ports 4 to 7 in proportion to their pins. The pin script gives every pin
four tracks where it can. It takes the edge's layers in turn (M5 then M7 on
the north and south edges, M4 then M6 on the west edge), opens the second layer
only when the first is full, and gives fewer tracks only when both are full.
The last column is the share of the slots at four tracks on the layers used,
as the floorplan of route-05 reports it. Each request port has 120 pins and
each response channel 81, plus the four response credits, so the north edge
carries 1,288 pins. The south edge carries 512 and the west edge 74.

Power grid and bumps
--------------------

Signals and clocks route on M1 to M7. The grid uses these layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - Rails along the cell rows, VDD and VSS alternating at the 0.27 um row
       pitch
   * - M4
     - The macros' own supply pins, joined to M5 straps over each macro at a
       fifth of the core pitch (each net every 1.08 um), because one strap of
       the core grid can cross a bank-queue macro
   * - M5, M6
     - Straps alternating VDD and VSS every 2.7 um (M5 0.12 um wide, M6
       0.288 um wide)
   * - M7
     - Via stacks between M6 and M8 only, split every 5.4 um
   * - M8
     - Straps 1.6 um wide, alternating VDD and VSS every 2.7 um, so each rail
       has 30% of the layer
   * - M9
     - The supply pins. Straps 3.2 um wide, one of each net every 8.4 um with
       VDD and VSS 4.2 um apart, so each rail has 37 to 38% of the layer
       (23 straps of each net across the die)

M8 and M9 carry only power, and each rail must have at least 15% of each. The
rails, the M5 and M6 straps and the via stacks through M7 stop at the keep-out
halo.

The via stacks take the plain rule between M6 and M7, with one V6 and one V7
cut every 5.4 um. The wide power rule left M7 pads 32 nm tall, under the
deck's 44 nm (rule M7.W.5), and gave 514 markers on the layout of route-02
(signoff-01). Route-03 dropped that rule, the markers went to zero, and the
smaller cuts raised the drop by 0.3 points on each rail.

The bumps form a 50 um checkerboard over the block, alternating VDD and VSS,
with sites at x = W/2 ± (25 + 50i) and y = H/2 ± (25 + 50j) for a die of W x H
and i, j = 0, 1, 2 and so on, wherever a 16 um landing centred on the site
lies on the die. The die centre therefore falls between four bumps. The site
nearest the south-west corner is VDD. Each bump lands on the M9 straps of its
own net over that 16 um square. The IR-drop sources are those landings, which
``make flow-power`` generates from the routed DEF and writes into
``signoff/vmu.power.toml``. The chip must place its bumps at these sites.

.. list-table:: Bump sites on the die of route-05
   :header-rows: 1

   * - y
     - x = 23.82 um
     - x = 73.82 um
     - x = 123.82 um
     - x = 173.82 um
   * - 74.41 um
     - VSS
     - VDD
     - VSS
     - VDD
   * - 24.41 um
     - VDD
     - VSS
     - VDD
     - VSS

The VDD bump at (73.82, 74.41) um lies over the keep-out. Its current flows on
the M8 and M9 straps to via stacks outside the halo.

Spare cells
-----------

Release 1.4 holds spare cells in the 800 MHz base layout, so that a later
change can be made in metal and vias alone. The layouts of releases 1.1 and
1.2 and of the 900 MHz grade hold none, so every change to them needs new
base layers. The spare base is release 1.2's routed layout (run eco-05) with
spare cells in its filler space, and its function is release 1.2's. Release
1.4's metal revision is made on it (section Metal revision).

A metal change can add no cell, so each group holds the cells that a small
change of logic needs. The kit bars the xp cells, so the smallest spares are
x1 cells. The sizes are from the kit's LEF, at a row height of 0.27 um:

.. list-table:: Spare groups
   :header-rows: 1

   * - Group
     - Cells
     - Row and area of one group
     - Area
   * - Logic, in all 100 groups
     - ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``,
       ``OAI21x1`` and ``AO22x1`` in RVT; ``INVx1``, ``BUFx2`` and
       ``NAND2x1`` in LVT; ``TIELOx1`` and ``TIEHIx1``
     - 3.51 um, 0.948 um2
     - 94.8 um2
   * - Sequential, in every fourth group (25)
     - Two ``SDFHx1`` and one ``ICGx1``
     - 3.672 um, 0.991 um2
     - 24.8 um2
   * - Total
     - 1,275 cells
     -
     - 119.6 um2

The spares take 1.5% of release 1.2's 8,176.5 um2 of cells and about 0.65
points of the floorplan check's utilization, so the routed 57.3% goes to
about 58.0%, under the check's bound of 58.5% (section Area and outline).

The groups hold no AND, OR, XOR or XNOR cell. A change builds these from the
cells above. The buffers also serve hold fixes, since a metal change cannot
add a hold buffer either. The threshold voltage is a base layer, so no spare
can be made faster in metal, and the LVT inverter, buffer and NAND2 carry
the paths that need LVT at 800 MHz.

The groups sit on a regular staggered grid of 10 rows of 10 over the core, at
a pitch of about 19.5 um across and 9.7 um up, with alternate rows offset by
half a pitch. Each group's cells lie in the filler space nearest its grid
point, outside the monitor keep-out and its 1 um halo, and outside the 5 um
hold-buffer channels in front of the register files' pin edges (section
Floorplan). A grid point that falls in a register file, its channel or the
keep-out moves to the clear place that is nearest, at its farthest, to the
cells that the point serves. Every standard cell lies within 12.1 um of a
logic group, apart from those in the hold-buffer channels between the
load-queue register files, which are closed to the groups and lie within
17.3 um (run spare-02).

.. list-table:: Spare names and connections
   :header-rows: 1

   * - Item
     - Name or connection
   * - Instance
     - ``spare_gNN_<cell>``, where ``NN`` is the group, 00 to 99. For
       example ``spare_g07_nand2_l`` is the LVT ``NAND2x1`` of group 7.
   * - Tie nets
     - ``spare_gNN_low`` from the group's ``TIELOx1`` and ``spare_gNN_high``
       from its ``TIEHIx1``
   * - Inputs of the RVT logic cells
     - Tied low through the group's tie cell
   * - Inputs of the LVT logic cells
     - Tied high through the group's tie cell
   * - Every input of the flops and the clock gate
     - Tied low through the group's tie cell
   * - Outputs
     - Left open

A spare flop is an ``SDFHx1`` like every flop of the layout. Its clock, data,
scan input and scan enable are tied low, and it sits on no scan chain while
it is unused. The floorplan check's chain check (``make check-targets``)
exempts only a scan flop whose clock is tied, so a spare flop that a change puts to use and leaves off
the chains fails it. A change that uses a spare flop stitches it in metal
into the nearest chain that keeps the 24 chains within 8 flops of each other,
so scan stays full (section Test structures).

A later change can use every spare cell that the revision has not used. The
spare map of each layout, written with its hand-off views, lists every group
with its cells and their places, and which cells the revision used (75 in
14 groups, run metal-07).

Derivations
-----------

Response credit loop and write-buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One response credit covers a response from the cycle the memory sends it until
the memory may use the credit again:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - Response on ``mrsp_``, one credit of destination ``d`` taken
   * - 1
     - Syndrome and correction
   * - 2
     - Crossbar and write buffer, the element written into its register file
   * - 3
     - ``mrsp_credit[d]`` high from its register, and the memory sees it
   * - 4
     - The memory sends the next response on that credit

The loop is four cycles. A destination takes one element per cycle at four
elements per cycle in all, so it needs four credits to run at full rate. D = 6
covers that with two credits to spare. It keeps the full rate while the memory
takes up to three cycles, not one, to reuse a credit, and it takes a burst of
four responses to one destination in one cycle. The buffer can never overflow,
because the memory holds at most D credits for it and the pipeline ahead of it
never stalls.

A buffer never holds more than four elements. Five left over after a write
would need all six credits at the write stage at once. No element can then
have been written in the cycle before, since its credit would not yet be back,
so the buffer was empty and six arrived in one cycle, which four channels
cannot carry. With the unit bench's memory holding fewer credits per
destination, the measured rate is:

.. list-table::
   :header-rows: 1

   * - Credits per destination
     - Elements per cycle
   * - 6
     - 4.00
   * - 4
     - 4.00
   * - 3
     - 3.00

Request credit loop
~~~~~~~~~~~~~~~~~~~

A request credit of port ``k`` goes round this loop, where ``c`` is the number
of cycles the memory takes to return it:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - Request on ``mreq_``, one credit taken
   * - ``c``
     - ``mreq_credit[k]`` high, captured at the edge
   * - ``c`` + 1
     - The issue pick counts the returned credit
   * - ``c`` + 2
     - The next request on that credit

The loop is ``c`` + 2 cycles. At a busy time of ``b`` a port sends once every
``b`` cycles, so it needs (``c`` + 2) / ``b`` credits, and ``n`` credits keep
the full rate for ``c`` up to ``n`` x ``b`` - 2. The reset value of ``CREDITS``
depends on the part (section Metal revision):

.. list-table:: Longest credit return at full rate, by reset credits
   :header-rows: 1

   * - Credits per port at reset
     - Parts
     - Busy time 1
     - Busy time 2
   * - 8 (``32'h8888_8888``)
     - Releases 1.1 and 1.2, the 900 MHz grade, release 1.4's spare base
     - ``c`` up to 6
     - ``c`` up to 14
   * - 6 (``32'h6666_6666``)
     - Release 1.4's metal revision
     - ``c`` up to 4
     - ``c`` up to 10

On releases 1.1 and 1.2 and the 900 MHz grade, the default of 8 credits keeps
the full rate at a busy time of 2 for ``c`` up to 14 cycles, and the revision's
6 keep it for ``c`` up to 10. A memory that returns the credit in the
cycle after the request (``c`` = 1) needs two, which leaves six spare. At a
busy time of 1 the default covers ``c`` up to 6, and the largest setting of 15
credits covers ``c`` up to 28 at a busy time of 2.

Head latency
~~~~~~~~~~~~

The oldest returned element must reach the register-file port within 7 cycles
of its response. The design takes 5 and keeps 2 as margin, which no stage may
spend by design.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - Response valid on ``mrsp_``, captured in the input register
   * - 1
     - Syndrome, correction, error flag
   * - 2
     - Crossbar and write buffer, macro write inputs set up
   * - 3
     - Macro written at the start of the cycle, arrived bit set, drain sends
       the read address
   * - 4
     - Read data into the drain output register (through the macro, an
       estimate)
   * - 5
     - Beat valid on ``vrf_``

This holds only because the write buffer writes the head element first. When
four single-element loads in slots 0, 4, 8 and 12 reach register file 0 in one
cycle with the head on the last channel, the head takes 5 cycles and the
others 6, 7 and 8. The bench prints the worst count seen while ``vrf_ready``
is high as ``FIGURE head_latency_cycles``, which must be 7 or less in every
run.

Throughput
~~~~~~~~~~

Unit-stride loads at a busy time of 2 need every bank to send every other
cycle, which is exactly the eight banks' capacity of four requests per cycle.
With the default hash, an aligned group of eight words falls on eight banks, so
four lanes per cycle never meet. The figure of 4.00 elements per cycle also
needs:

.. list-table::
   :header-rows: 1

   * - Condition
     - Why it holds
   * - No gap between instructions
     - The range check of the next instruction overlaps generation
   * - No lost lane when two lanes meet on one bank
     - The address buffer writes the deferred lane with the next four
   * - No port waits for a request credit
     - 8 credits cover a return of up to 14 cycles
   * - No destination waits for a response credit
     - D = 6 against a loop of 4 cycles
   * - No wait for a load-data-queue group
     - 256 slots, see below
   * - A drain of four elements per cycle
     - 256 bits per beat

With the hash masks {0, 3}, {1, 4} and {2, 5} (``HASH0`` to ``HASH2`` =
``0x09``, ``0x12``, ``0x24``) and a start at word 1, two lanes meet on one bank
once every 32 words. Without the address buffer the deferred lane cost a cycle
of its own, and the rate fell to 32 elements in 9 cycles, or 3.56. With the
buffer, the deferred lane and the next four lanes go to five different banks
and are written together, so the buffer holds at most five elements and the
rate stays 4.00. A buffer of four could not take the next four lanes beside the
deferred one, and the cycle would be lost as before. Eight entries leave room
for three more.

The bench measures the rate on the drain port over a steady-state window and
prints ``FIGURE load_elems_per_cycle``, which must be 4.00.

Queue depths
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Queue
     - Depth
     - What it covers
   * - Bank queue
     - 32
     - A 256-element unit-stride instruction puts 32 elements in each bank, so
       a whole instruction fits. At a busy time of 2 that is 64 cycles of work
       per bank.
   * - Load data queue
     - 64 groups (256 slots)
     - At four elements per cycle the slots hold 64 cycles of loads. The
       unit's own path takes about 8 of them (at least 3 from generation to
       the request and 5 from the response to the drain), which leaves about
       56 cycles for bank-queue wait and memory latency.
   * - Store data queue
     - 128 elements
     - At two elements per cycle, 64 cycles from a datum's arrival to its
       request, which is the time a full bank queue takes to empty.
   * - Range table
     - ``RANGE_ENTRIES`` = 24 (8 to 24)
     - A store holds its entry until its last element is sent. The bank queues
       hold at most 256 elements, so stores of 11 elements or more fill the
       queues before the table. Only shorter stores can find the table full.
   * - Write buffer
     - D = 6 per destination
     - The response credit loop above.
   * - Address buffer
     - 8
     - The throughput case above.

Issue loop and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Note
   * - Issue pick (bank-ready check, credit decrement, timer restart)
     - about 1.0 ns of 1.16 ns (estimate)
     - The store-order check spans both bank groups, about 250 um of wire
       around the keep-out.
   * - North inputs and outputs
     - 565 ps inside the block
     - 1.25 ns less 650 ps outside and 35 ps uncertainty, before OCV
   * - South inputs and outputs
     - 765 ps inside the block
     - 1.25 ns less 450 ps outside and 35 ps uncertainty, before OCV
   * - Register-file clock to output
     - 240 ps with the 10% derate (estimate)
     - Every read ends in a flop, so no macro read path reaches a port.
   * - Ring and TAP ports
     - 40% of the period outside
     - 4 ns of 10 ns, 8 ns of 20 ns

Area and outline
~~~~~~~~~~~~~~~~

The first estimate of the outline came from the plan's cell count:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 8 x ``fakeregfile_32x46`` (6.08 x 16.8 um)
     - 817.2
   * - 6 x ``fakeregfile_64x64`` (8.36 x 28 um)
     - 1,404.5
   * - Macros
     - 2,221.6
   * - Standard cells, about 48,000 at 0.148 um2 (estimate)
     - 7,100
   * - Cells and macros
     - 9,321.6
   * - At 54% utilization
     - 17,262
   * - Keep-out with halo, 26 x 20 um
     - 520
   * - Core needed
     - 17,782
   * - Core of the 192.24 x 96.12 um die, 190.08 x 93.96 um
     - 17,860

A 2:1 die whose core, inset by 1.08 um, holds 17,782 um2 is 95.91 um high.
Rounded up to 356 rows of 0.27 um, the first estimate was 192.24 x 96.12 um,
at a utilization of 9,321.6 / (17,860 - 520) = 53.8%.

The floorplan stage (``flow/outline_derivation.tcl``) repeats this derivation
from the synthesized netlist at every run and reports the die that the netlist
would need next to the fixed one, with the placed utilization to expect. It no
longer sets the outline. It adds to the synthesized cell area
what the scan flops add when they replace the plain flops, multiplies the sum
by 1.08 for the cells that placement adds (tie cells, port buffers, the scan
enable tree and repair), and adds the macros. The core area is that at 54%
plus the keep-out with its halo. The die height H solves
(2H - 2.16 um)(H - 2.16 um) = core area, is rounded up to whole rows, and the
width is 2H. At RTL freeze this gives:

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - Synthesized cell area
     - 6,315.6 um2
     - route-05, floorplan
   * - Growth of the scan flops
     - 794.3 um2
     - route-05, floorplan
   * - Core needed
     - 18,853.9 um2
     - route-05, floorplan
   * - Die, 366 rows
     - 197.64 x 98.82 um
     - route-05
   * - Core
     - 195.48 x 96.66 um, 18,895.1 um2
     - route-05
   * - Placed standard cells
     - 7,693 um2, utilization 54.0%
     - first-synthesis-24
   * - Routed layout at freeze
     - 52,639 cells, 8,220 um2, utilization 55.9%
     - signoff-03
   * - Final routed layout
     - 51,425 cells, 8,145 um2, utilization 57.1% with taps and tie cells
     - route-09, signoff-07

The routed layout holds more cell area than the placed one because of the
clock trees and the hold buffers. The final layout has 5,313 hold buffers
(5.2% of the cell area, route-09), against 5,905 (5.8%) at freeze, because
hold is repaired in the ECO on the routed layout in the sign-off modes alone,
and the clock trees are shorter. The ECO repairs hold to 10 ps beyond the
uncertainty, so that the chip's flat timing keeps a margin inside the block
(run hold-01). A margin of 4 ps took 3,333 hold buffers (3.4%, route-08).
The floorplan check holds the routed utilization to at most 4.5 points above
the 54% target, the room that the hold-buffer target and the trees take.

Pin fit
~~~~~~~

ASAP7's technology LEF gives pitches of 48 nm on M4 and M5 and 64 nm on M6 and
M7. At four tracks per pin, M4 and M5 take 5.2 pins per um and M6 and M7 take
3.9, so a pair of layers takes 9.1. A request port's quarter of the north edge
is about 15.4 um long, where M5 alone gives 80 slots, too few for the port, so
the north edge opens M7. The densest south segment, the drain, needs
4.2 pins per um and fits on M5 alone, and so do the west edge on M4 and the
rest of the south edge. Every segment therefore keeps four tracks per pin, with
the shares of slots given in section Pins.

IR drop
~~~~~~~

The statement of work limits static drop to 3% per rail at 1.25 times the power
of a sustained load and store stream with all banks busy. Static drop is linear
in current, so at the stream's own power the limit is 3 / 1.25 = 2.4% (16.8 mV
at 0.70 V), and sign-off holds the block to that with ideal sources on the bump
landings.

In a hierarchy the statement of work shares the limit out between the levels,
because their drops add. The 2.4% at the block's own power is this block's
share. The drop of the final layout (route-09, signoff-07) leaves 0.54 points
of it on VDD and 0.92 on VSS.
What the chip adds above the landings (the bumps, the package and any chip
grid above M9) is not part of the block's figure and must fit within the
chip's own share.

.. list-table::
   :header-rows: 1

   * - Quantity
     - First estimate
     - Route-05 (signoff-03)
     - Route-09 (signoff-07)
   * - Stream power
     - 50 to 60 mW
     - 40.3 mW
     - 39.8 mW
   * - Of it in the register files
     - 27 mW
     - 29.1 mW
     - 29.1 mW
   * - Power density
     - about 3.0 W/mm2
     - about 2.1 W/mm2
     - about 2.0 W/mm2
   * - Current per rail at the stream's power, at the typical corner
     - 71 to 86 mA
     - 58 mA
     - 57 mA
   * - Current per rail at 1.25 times
     - 89 to 107 mA
     - 72 mA
     - 71 mA
   * - Current per bump at the stream's power, 4 bumps per rail
     - 18 to 21 mA
     - 14 mA
     - 14 mA
   * - Effective resistance from a bump to its farthest cell
     - below 0.78 ohm at 60 mW
     -
     -
   * - Static drop
     -
     - 1.83% VDD (12.8 mV), 1.49% VSS (10.4 mV)
     - 1.86% VDD (13.0 mV), 1.48% VSS (10.4 mV)

The first estimate took the register files at the figures given in section
Units and sizing and the cells at a guess. Sign-off takes the cell power from
the workload run on the routed netlist. With four bumps per rail the drop is
the hardest budget of the block after timing, so it is checked from the first
routed layout on.

Verification
------------

The reference model and the self-checking bench are written from this page and
the Adhafera-VMU interface. The block is one flat level, so sign-off times it
flat and no timing across a hierarchy needs checking. The bench runs are:

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=workload``
     - The sustained load and store stream, throughput and the activity for
       power
   * - ``+test=hazards``
     - Range check, store and load order, the range formula's edge cases
   * - ``+test=ecc``
     - Syndrome outcomes and error counts
   * - ``+test=backpressure``
     - Stalls on ``vrf_ready``, ``st_`` and both kinds of credit
   * - ``+test=ring``
     - Ring frames, registers, commit under traffic, a programmed hash
   * - ``+test=head_latency``
     - Responses that meet on one destination, head last
   * - ``+test=stores``
     - Two store elements per cycle
   * - ``+test=resets``
     - Each reset alone in mid-traffic, and a transfer in the first cycle
       after each. On the parts that carry the fix of ``STATUS`` in a
       reset, the run starts with ``STATUS`` at power-up with ``rst_n``
       held, in a core reset alone over non-zero counts read every 10
       ``ring_clk`` cycles, and after every reset with ``rst_n`` released 3
       ``ring_clk`` cycles after ``ring_rst_n`` and read 4 cycles after the
       ring's release, and every such read must be zero
   * - ``+test=tap``
     - TAP instructions, BIST, scan-mode entry and exit
   * - ``+test=random``
     - Random mixes of all of the above, two seeds

On the final netlist the scan shift simulation runs through every chain
(``make check-scan``) and the memory BIST simulation runs on all 14 macros
(``make check-bist``). On the parts with the scan exit hold the scan
simulation also leaves scan mode from a load that clears the test hold and
checks that the ports stay closed until the exit resets, as the Project
checks page describes. A short four-state simulation (``make check-reset``)
checks that no control output is unknown after reset, with ``tck`` stopped.

Model checking
~~~~~~~~~~~~~~

Three Murphi models check the ordering rules at the smallest size at which
requests collide. ``make model`` builds and runs all three on four threads in
about two minutes. It fails if a property fails, a cover is not hit or a model
runs longer than five minutes. ``make model-faults`` switches on each seeded
fault named below in turn and fails unless the model then fails. The
properties are given in Ordering models, section Properties, and the full
sizes in section Sizes and what is left out.

.. list-table::
   :header-rows: 1

   * - Model
     - What it holds
     - What it leaves out
     - States
     - Time
   * - ``murphi/vmu_issue.m``
     - The issue pipeline cycle by cycle, from the dispatch queue to the
       drain, with three words on two banks, two table entries and programs
       of three instructions
     - Address wrap and the whole-space range, store data ahead of its store,
       loads longer than one group, the address buffer (the generator writes
       the bank queues), response latency, credit-return delay, check bits,
       resets and the configuration
     - 1,330,613
     - 80 s
   * - ``murphi/vmu_link.m``
     - The memory link as messages, with per-destination response credits,
       write buffers of two, slots and the drain
     - Latency and rate (its rules interleave freely), store order across
       ports, the store data queue, the range table and beats
     - 6,657,328
     - about 30 s
   * - ``murphi/vmu_config.m``
     - The commit and the four-phase fetch between the domains, with traffic,
       a core reset and a ring reset
     - Synchronizer delay, the range check, the generator and the drain
     - 126,592
     - about 1 s

The issue model holds the rules in Rules beyond the interface, section Issue
pipeline, and the configuration model those in section Configuration fetch.
The models' memory returns a request credit when it takes the request from its
port buffer, which holds the configured number of credits. A load at the head
of a memory port that has no response credit for its destination holds the
port, because the port runs in order. This cannot deadlock, because the write
buffers always empty.

.. list-table:: What the models found
   :header-rows: 1

   * - Case the model found
     - Rule that prevents it
     - Seeded fault
   * - A store entered in the table when it is accepted deadlocks store,
       load, store to one word within six cycles while the store data
       trickles in.
     - A store enters at the check.
     - ``BUG_ENTER_AT_ACCEPT``
   * - With the range ends swapped for a negative stride, a load at base
       word 1 with stride -1 and ``vl`` 2 passes the check over an unsent
       store to word 0.
     - The range from ``d`` as in the interface.
     - ``BUG_RANGE_SIGN``
   * - A load of words 0 and 1, then a store to them with port 0 out of
       credit, sends the store's second element before its first.
     - The second-oldest store element goes only with the oldest.
     - ``BUG_LONE_SECOND``
   * - Three single-element loads to destination 0 overflow a write buffer of
       two when credits are per channel, or when a credit returns as soon as
       its response arrives.
     - Per-destination credits, returned after the register-file write.
     - ``BUG_CHANNEL_CREDITS``, ``BUG_CREDIT_ON_ARRIVAL``
   * - A fetch that does not wait for idle reloads a credit count while a
       credit is out, and its return lifts the count above the configured
       value.
     - The fetch waits for idle.
     - ``BUG_FETCH_BUSY``
   * - A commit seen after the ring has answered a fetch, if dropped, leaves
       the core on values older than the last commit (ten steps).
     - Another fetch follows.
     - ``BUG_COMMIT_IN_FETCH``
   * - A first fetch after a core reset that does not wait for the
       acknowledge to fall takes the answer of the fetch the reset cut (a
       write, a commit, and a core reset during the fetch).
     - The first fetch waits for the acknowledge to be low.
     - ``BUG_STALE_ACK``

In this design the range table does not keep load and store data in order.
With the load check removed, the issue model still passes (1,606,203 states).
A word always hashes to one bank, the bank queues send in order, the memory
runs each port in order and the hash never changes under traffic, and these
alone keep the order. The table stays because the statement of work requires
it. Its only effects are stalls, and the deadlock above if a store entered it
before the check.

RTL freeze
----------

The RTL is frozen at commit ``06a6288``, with ``RANGE_ENTRIES`` = 24. Later
RTL changes need a reason from a report, a review or a failing test, and
coverage runs in every landing's checks from the freeze on.

The outline at freeze is the die of route-05, sized as section Area and outline
gives it, and the layout of route-05 passed the whole sign-off in signoff-03.
The outline is fixed from then on. Two RTL changes followed freeze, each with
its reason in the Adhafera-VMU design review (R15, and the range table's
read by comparison), and the final layout, route-09, passed the whole
sign-off in signoff-07.

Metal revision
--------------

Release 1.4's metal revision is the spare base changed in metal and vias
only. It holds the spare base's cells in the same places, fill included. Its
function is release 1.2's with one change request:

.. list-table:: Change request of the metal revision
   :header-rows: 1

   * - Item
     - Release 1.2
     - Revision
   * - Ring ``ID`` (``0x00``)
     - ``32'h564D_5501``
     - ``32'h564D_5502``
   * - TAP IDCODE, version field (bits 31:28)
     - ``32'h1ADA_F001``
     - ``32'h2ADA_F001``
   * - ``CREDITS`` reset value
     - ``32'h8888_8888``
     - ``32'h6666_6666``

Six credits a port keep a chip whose memory side holds six requests a port
safe before its first ``CREDITS`` write, because no port then has more
requests out than the memory holds. Six credits keep the full rate while the
memory returns a credit within 10 cycles at a busy time of 2 (14 with
eight), and within 4 cycles at a busy time of 1 (6 with eight), as section
Request credit loop derives. The workload's memory returns a credit in the
next cycle (``c`` = 1), which needs two.

Releases 1.1 and 1.2 and the 900 MHz grade keep eight credits a port. A chip
whose memory holds fewer than eight requests a port must therefore write
``CREDITS`` and commit it before the first dispatch on those parts, and the
``ID`` register tells the revision from them. The spare base has release
1.2's function and so release 1.2's values. The values of every part are in
the Adhafera-VMU interface, section Parts.

3:2 derivative
--------------

Release 1.5 adds a layout of its own of release 1.4's 800 MHz part, for a
chip that lays its cores out in a squarer tile and gives the block a 3:2
slot of about the same area, with the long edges north and south. Its
function is the metal revision's (section Metal revision): ``ID`` reads
``32'h564D_5502``, the IDCODE is ``32'h2ADA_F001`` and ``CREDITS`` resets to
``32'h6666_6666``, six credits a port. It changes no RTL and is synthesized
from the metal revision's sources. The released parts stay as they are.

The derivative keeps the metal revision's ports on the same edges, in the
same order along each edge (run metal-07), so the chip's buses keep their
bit order. Its pin shapes, placement and logic are new. Its sign-off
configuration is ``signoff/vmu_3to2.toml``, whose limits are the 800 MHz
part's word for word, with two goals for the outline: die area at most
19,540 um2 and width over height from 1.49 to 1.51. Its flow settings,
``derivative/config.mk``, take the 800 MHz part's and change only the die,
the aspect ratio and the north edge's pin layers, and its layout is built in
a work folder of its own (``build/flow3to2``). Figures that this section
does not derive from the outline come from the derivative's first placed
layout, run d3to2-01.

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

The die is 170.91 x 113.94 um, 3,165 sites of 0.054 um by 422 rows of
0.27 um, exactly 3:2 and 19,473.5 um2. It is the 3:2 rectangle on the site
and row grid nearest release 1.2's 19,530.8 um2 (section Floorplan) that
stays under the 19,540 um2 goal. A 3:2 die of release 1.2's area would be
171.16 x 114.11 um, which lies on neither grid: 114.11 um is 422.6 rows.
A 3:2 die is 0.405 um, 7.5 sites, wide for each row, so it lies on the site
grid only with an even number of rows. 422 rows give 3,165 sites and
19,473.5 um2, under the goal. 423 rows would need 3,172.5 sites, and the
nearest die on the grid, 3,172 sites by 423 rows, is 19,563 um2, over the
goal. The flow states the die as fixed figures (``DIE_AREA`` and
``CORE_AREA``) and the aspect ratio as ``DIE_ASPECT`` = 1.5, which the
outline derivation and the floorplan check take in place of the released
2:1.

The core is inset by 1.08 um (four rows) on each side, as in the 800 MHz
part, and spans x 1.08 to 169.83 um and y 1.08 to 112.86 um. The outline
derivation of section Area and outline, solved for a 3:2 die, finds on
run d3to2-01 that the netlist (6,335.4 um2 of cells, 795.2 um2 more after
the scan swap, 2,221.6 um2 of macros) would need 171.315 x 114.210 um
(423 rows) for 54% exactly, and expects 54.1% placed on the fixed die.

.. list-table:: Outline of the derivative and of the 800 MHz part
   :header-rows: 1

   * - Item
     - 800 MHz part
     - 3:2 derivative
   * - Die
     - 197.64 x 98.82 um, 3,660 sites by 366 rows
     - 170.91 x 113.94 um, 3,165 sites by 422 rows
   * - Die area
     - 19,530.8 um2
     - 19,473.5 um2
   * - Core
     - x 1.08 to 196.56, y 1.08 to 97.74 um
     - x 1.08 to 169.83, y 1.08 to 112.86 um
   * - Core area
     - 18,895.1 um2
     - 18,862.9 um2
   * - Core less the keep-out and its halo
     - 18,375.1 um2
     - 18,342.9 um2
   * - Keep-out
     - x 65.88 to 89.88, y 60.82 to 78.82 um
     - x 56.97 to 80.97, y 75.94 to 93.94 um
   * - Keep-out with its 1 um halo
     - x 64.88 to 90.88, y 59.82 to 79.82 um
     - x 55.97 to 81.97, y 74.94 to 94.94 um

The monitor keep-out follows the released rule: 24 x 18 um, its west edge a
third of the die width (56.97 um) from the west edge and its north edge
20 um below the north die edge. No cell is placed in it and no wire on M1 to
M7 enters it or its halo. Power straps on M8 and M9 may cross it.

Regions and macros
~~~~~~~~~~~~~~~~~~

The regions are the 800 MHz part's (section Floorplan), laid over the new
outline. The die is 15.1 um taller and 26.7 um narrower, so the north and
south regions are shorter from west to east and the middle of the die is
deeper.

.. list-table:: Regions of the derivative
   :header-rows: 1

   * - Region
     - Contents
   * - North-west, west of the keep-out (x 1.08 to 55.97 um)
     - Request pins and port registers of ports 0 to 3, bank queues 0 to 3
   * - North, middle
     - Issue logic of all eight banks, around and below the keep-out. The
       20 um strip over the keep-out (y 93.94 to 113.94 um) has no pins and
       holds only cells that serve the neighbouring regions
   * - North, east of the keep-out (pins x 82.97 to 117.82 um)
     - Response pins and input registers, SEC-DED and crossbar, running
       south to the load data queue
   * - North-east (pins x 117.82 to 168.83 um)
     - Request pins and port registers of ports 4 to 7, bank queues 4 to 7
   * - South-west (pins x 2.08 to 59.82 um)
     - Store data queue macros, ``st_`` pins, store data fan-out towards both
       bank groups
   * - South, centre (pins x 59.82 to 111.09 um)
     - Dispatch queue, range table, address generator and address buffer,
       ``disp_`` pins, ``clk`` and ``rst_n``
   * - South-east (pins x 111.09 to 168.83 um)
     - Load data queue macros, write buffers, drain, ``vrf_`` pins
   * - West (pins y 2.08 to 111.86 um)
     - Ring node, TAP, BIST controller, scan ports

The floorplan script places the macros by the released rules: each over the
pins of the port it serves, facing the middle of the die, with a channel of
at least 5 um on its pin side for hold buffers, the bank queues' tops aimed
12 um below the north edge and the data queues 6 um above the south edge,
each then moved down onto a 2.16 um grid. The places are those of the
floorplan log of run d3to2-01:

.. list-table:: Macro placement of the derivative (d3to2-01)
   :header-rows: 1

   * - Macros
     - Place (lower left corner)
     - Orientation
     - Width used
   * - Bank queues 0 to 3
     - Under their request port's pins, at x = 2.160, 15.552, 28.512 and
       41.904 um, y = 84.24 um
     - Mirrored, pins east
     - 4 x (6.08 + 5) = 44.3 um of 54.9 um
   * - Bank queues 4 to 7
     - Under their request port's pins, at x = 117.936, 130.464, 143.424
       and 155.952 um, y = 84.24 um
     - Pins west
     - 44.3 um of 86.9 um
   * - Store data queue 0 and 1
     - Over their ``st_data`` pins, at x = 13.392 and 41.472 um,
       y = 4.32 um
     - Mirrored, pins east
     - 2 x (8.36 + 5) = 26.7 um of 84.4 um
   * - Load data queue 0 to 3
     - Over their lanes of the ``vrf_data`` pins, at x = 118.800, 132.192,
       145.584 and 158.976 um, y = 4.32 um
     - Pins west
     - 4 x (8.36 + 5) = 53.4 um of 84.4 um

For the bank queues the width available is the core west of the keep-out's
halo (x 1.08 to 55.97 um) and east of it beyond a further 1 um (x 82.97 to
169.83 um). For the data queues it is the half of the core on their side of
the die's centre line. The bank queues' tops lie at 101.04 um, 12.9 um below
the north edge as in the 800 MHz part. The floorplan check finds every
macro facing the middle with at least 5 um free on its pin side.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Pins of the derivative (d3to2-01)
   :header-rows: 1

   * - Edge
     - Segment (um)
     - Ports
     - Pins
     - Layers used
     - Slots used
   * - North
     - x 2.08 to 54.97, a quarter (13.22 um) for each port
     - ``mreq_`` ports 0 to 3
     - 480
     - M5, M7, M3
     - 57%
   * - North
     - x 82.97 to 117.82
     - ``mrsp_``
     - 328
     - M5, M7, M3
     - 59%
   * - North
     - x 117.82 to 168.83, a quarter (12.75 um) for each port
     - ``mreq_`` ports 4 to 7
     - 480
     - M5, M7, M3
     - 59%
   * - South
     - x 2.08 to 59.82 (to 35% of the width)
     - ``st_``
     - 132
     - M5
     - 44%
   * - South
     - x 59.82 to 111.09 (to 65%)
     - ``disp_``, with ``clk`` and ``rst_n`` in the middle
     - 99
     - M5
     - 37%
   * - South
     - x 111.09 to 168.83
     - ``vrf_``
     - 281
     - M5
     - 94%
   * - West
     - y 2.08 to 111.86, from the south
     - ``scan_``, TAP, ``ring_``
     - 74
     - M4
     - 13%

The segments follow the released rules (section Pins): they end 1 um short
of the core corners and of the keep-out halo, the east part of the north
edge is shared between the response channels and ports 4 to 7 in proportion
to their pins, and no pin lies over the keep-out's shadow. The order of the
pins along each edge is exactly that of the metal revision's layout (run
metal-07), which the pin script reads from its committed abstract
(``PIN_ORDER_LEF``). That layout holds 20 pairs of neighbouring north pins,
one on M5 and one on M7 at most 20 nm apart, in the other order from the
script's list, because the pin placer moves each pin onto its layer's
nearest track, and the chip's buses follow that layout. The pins of a
segment take its slots in that order from west to east (from south to north
on the west edge), with the slots ordered by the track that each pin lands
on (``PIN_ORDER_BY_TRACK``), so where a segment opens more than one layer,
the layers alternate within a bus and no two pins change places. Sign-off
holds the order against the metal revision's DEF (``[frozen]`` pin order,
signoff-3to2-02). The last column is the share of the slots at four tracks on
the layers used, as the floorplan of run d3to2-01 reports it.

The pin script gives every pin four tracks. It takes an edge's layers in
turn (M5, M7 and then M3 on the north edge, as ``PIN_NORTH_LAYERS`` sets
them for the derivative; M5 then M7 on the south edge; M4 then M6 on the
west edge) and opens the next layer only when those already open cannot
give each pin of the segment four tracks. Where all of them cannot, it
stops with an error that names the segment, its layers and its slots: no
pin gets fewer than four tracks. The floorplan check holds each edge's pins
to that edge's layers and every pin to four tracks or more from the next on
its layer.

Pin fit of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The pitches are those of section Pin fit, with M3 at 36 nm. At four tracks
per pin M5 takes 5.2 pins per um, M7 3.9 and M3 6.9, so M5 and M7 take 9.1
and the three together 16.1.

The north edge is the derivative's tightest edge. It carries the same 1,288
pins, and west and east of the keep-out's halo, less 1 um at each end of
each part, it keeps 52.89 um (x 2.08 to 54.97) and 85.86 um (x 82.97 to
168.83), 138.75 um in all. There M5 and M7 give 1,263 slots at four tracks,
fewer than the pins: the edge would need 102% of them, where the 800 MHz
part uses 86%. The pin script fills each segment on its own, and even a west
request port's quarter, the longer of the two kinds, falls short: its 13.22
um give 68 slots on M5 and 51 on M7, 119 for its 120 pins. An east request
port's 12.75 um give 115 and the response channels' 34.85 um give 317 for
328 pins. M3 therefore opens as the third layer in every north segment,
before any pin would get fewer than four tracks. With M3 the west ports have
210 slots each (57% used), the east ports 203 (59%) and the response
channels 559 (59%).

The south edge keeps M5 alone. Its densest segment, the drain, holds 281
pins in 300 M5 slots over 57.74 um (94%, against 81% in the 800 MHz part),
and the west edge's 74 pins take 13% of the M4 slots over 109.78 um.

Grid and bumps of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the released layer plan of section Power grid and bumps,
unchanged, laid over the new outline: rails on M1 and M2, the macros' own
supply pins on M4, straps on M5 and M6, via stacks only on M7, and power
alone on M8 and M9, at the released widths and pitches. Across the
derivative's die that gives 20 M9 straps of each net, and the floorplan
check finds 29% of M8 and 37% of M9 for each rail on run d3to2-01 (at least
15% each). The rails, the M5 and M6 straps and the via stacks stop at the
keep-out halo.

The bump sites follow the released rule, x = W/2 ± (25 + 50i) and
y = H/2 ± (25 + 50j), wherever a 16 um landing centred on the site lies on
the die. On the derivative's die that gives x = 10.455, 60.455, 110.455 and
160.455 um and y = 31.97 and 81.97 um: eight sites, four a rail, with the
die centre (85.455, 56.97) between four of them. The site nearest the
south-west corner is VDD and the rails alternate along both rows and
columns. ``make flow-power`` generates the landings from the routed DEF into
the derivative's own ``signoff/vmu_3to2.power.toml``.

.. list-table:: Bump sites on the derivative's die
   :header-rows: 1

   * - y
     - x = 10.455 um
     - x = 60.455 um
     - x = 110.455 um
     - x = 160.455 um
   * - 81.97 um
     - VSS
     - VDD
     - VSS
     - VDD
   * - 31.97 um
     - VDD
     - VSS
     - VDD
     - VSS

The VDD site at (60.455, 81.97) um lies over the keep-out, as one site does
in the 800 MHz part. Its current flows on the M8 and M9 straps to via stacks
outside the halo. Sign-off holds the static drop to 2.4% at the workload's
power (section IR drop). The derivative's routed layout drops 1.96% on
VDD and 1.76% on VSS at 39.6 mW (signoff-3to2-02, an estimate, since the
register files' power is taken from their typical views).

Spare cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative carries the spare groups of section Spare cells, with the
same contents: 100 logic groups, two ``SDFHx1`` and an ``ICGx1`` in every
fourth, 1,275 cells and 119.6 um2, named and tied as there. Their grid is
derived from the new core: 10 rows of 10, staggered, at a pitch of
16.875 um across and 11.178 um up, with the released rules for grid points
that fall in a register file, its hold-buffer channel, the keep-out or its
halo. The grid point that falls in the keep-out serves no cell and moves to
the nearest clear place. Every standard cell lies within 17.07 um of a logic
group on the derivative's routed layout (run d3to2-02); the farthest lie in
the hold-buffer channels of the load data queue's register files, as in the
spare base.

The spares go into the filler of the derivative's routed layout, with the
spare base's scripts (``scripts/spare_plan.py`` and ``eco/spares.tcl``), as
for the spare base in run spare-02, and not at placement. The scan stitcher
runs after global placement and takes every ``SDFH`` instance it finds, so a
spare flop placed before it would be stitched into a chain, behind a lockup
latch on its tied clock. Placed after it but before the clock tree, fixed
spare flops stop the tree step, and the repair steps could buffer the
spares' tie nets, which the spare report rejects. In the routed layout's
filler the spares are tied, on no chain, exempt from the chain check only by
their tied clocks, and reported by the spare report. The Adhafera-VMU design
review, section 3:2 derivative (D3), gives the case.

Utilization
~~~~~~~~~~~

The floorplan check takes utilization as for the 800 MHz part, standard
cells and macros over the core less the keep-out and its halo (18,342.9 um2
here), and holds the placed layout within 54 ± 1.5% and the routed one to
at most 58.5%.

.. list-table:: Utilization of the derivative
   :header-rows: 1

   * - Layout
     - Utilization
     - Bound
   * - Placed, run d3to2-01
     - 54.1% (7,700 um2 of cells, 2,222 um2 of macros)
     - 52.5 to 55.5%
   * - Spare cells, 119.6 um2
     - about 0.65 points
     -
   * - Routed, spares included, run d3to2-02
     - 57.4% (8,306 um2 of cells)
     - at most 58.5%

The core less the keep-out is 32 um2 smaller than the 800 MHz part's, which
costs about 0.1 point against the same cells. Release 1.4's spare base,
release 1.2's layout with the same spares, reads 57.9% routed.

Timing
~~~~~~

The derivative takes the 800 MHz part's constraints per mode unchanged:
``clk`` at 1.25 ns (10 ns in shift), uncertainty 35 ps for setup and 10 ps
for hold, 5% on-chip variation, hold checked at SS and FF in every mode, and
the same port budgets (section Clocks, and the Adhafera-VMU integration,
section Port timing). Clock trees and the 24 scan chains are built for the
new placement by the released scripts; on run d3to2-01 the chains hold 454
and 455 flops.

The outline moves some distances. The die is 15.1 um taller, so the
response channels' path south to the load data queue, which carries the
head latency (section Head latency, +92.8 ps at SS on release 1.1's final
layout in signoff-07), and the store data's path north to the request
ports grow by about 15 um. The die is 26.7 um narrower, so paths from west to east
shorten. The first placed timing (``make derivative-placed-timing``) lists
every endpoint under +30 ps by class with its fix. On the derivative's
routed layout the worst setup slack is +59.6 ps at SS and the worst hold
slack +9.6 ps at FF (signoff-3to2-02), and the head-latency path holds
+55.7 ps at SS (run d3to2-02).

The global route's overflow and congestion along the north edge, where M3
carries pins, and in the strip over the keep-out are read with
``make derivative-congestion``. On run d3to2-02 the global route ended with
7 tracks of overflow on 7 gcell edges, none of them along the north edge:
4 edges lie in the strip over the keep-out and 2 beside its halo, at its
north corners, and detailed routing ended with no violation.

Low-power part
--------------

Release 1.6 adds a layout of release 1.4's 800 MHz part that takes less
power at the workload, for the metal revision's place in the 2:1 chip
floorplan. Its function is the metal revision's (section Metal revision):
``ID`` reads ``32'h564D_5502``, the IDCODE is ``32'h2ADA_F001`` and
``CREDITS`` resets to six credits a port. Its RTL adds clock gates in front
of register groups that already hold their value in most cycles, and
changes no register's value in any cycle. The outline, ports, pin shapes,
pin order, keep-out, bump landings and power sources
(``signoff/vmu.power.toml``) are the revision's, and so are the 800 MHz
part's targets. Placement, logic, clock tree and wires are new.

The configuration is ``signoff/vmu_lp.toml``. Sign-off holds the ports, pin
shapes, pin order and outline against the revision's layout (run metal-07)
as ``[frozen]`` comparisons. The limits are the 800 MHz part's with three
goals:

* at most 38.8 mW at the workload,
* a worst setup slack of at least +20 ps at SS, which guards the paths that
  rest on the register files' typical-only views,
* a die of at most 19,540 um2.

The RTL is the metal revision's with ``lowpower/clock_gates.patch`` applied
after the revision's patch. The layout settings, ``lowpower/config.mk``,
take the 800 MHz part's and change only the clock tree's skew limit, and
the layout is built in ``build/flowlp``. The
spare groups of section Spare cells go into the routed layout's filler, as
for the 3:2 derivative: 1,275 cells in 100 groups on layout lp-07.

The final layout, lp-07, takes 1.785 mW less than the metal revision at the
workload. That is 16.4% of the power in the standard cells, and 14.3 mW over
the eight units of a chip.

Power of the metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check on metal-07, rebuilt bit for bit, gives 39.949 mW at
the workload (run lp-baseline). The register files take 29.086 mW of it.
27.000 mW of that is the macro power stated in section Units and sizing,
and the rest comes from the macros' views, which a new layout hardly
moves. The savings must therefore come from the standard cells:

.. list-table:: Standard cells of the metal revision at the workload (lp-baseline)
   :header-rows: 1

   * - Class
     - Power (mW)
     - Share
   * - Registers
     - 4.427
     - 40.8%
   * - Other logic
     - 2.989
     - 27.5%
   * - Clock tree
     - 2.474
     - 22.8%
   * - Port buffers
     - 0.578
     - 5.3%
   * - Hold buffers, 0.039 mW of it on scan inputs
     - 0.318
     - 2.9%
   * - Clock gates
     - 0.076
     - 0.7%
   * - Standard cells
     - 10.863
     - 100%

The 2,271 registers on ``clk`` that no gate drives take 2.508 mW of the
register power. The leakage of the standard cells is about 0.013 mW at the
typical corner, so a change of threshold voltage cannot recover power.

Levers
~~~~~~

Each lever was estimated from lp-baseline before it was tried. Its saving
was then measured with sign-off's power check on the routed layout after
the ECO (runs lp-01 to lp-05b), because the clock tree and the hold buffers
are known only there. Each layout was synthesized and placed afresh, and
the clock tree alone moved by up to 0.3 mW from one placement to the next,
so a lever whose estimate is smaller than that was measured on two
placements.

.. list-table:: Levers of the low-power part
   :header-rows: 1

   * - Lever
     - Estimate (lp-baseline)
     - Measured
     - Decision
   * - Clock gates in the RTL (below)
     - About 1.3 mW less in the registers, less about 0.06 mW for the new
       gates
     - Registers 4.427 to 3.088 mW, gates 0.076 to 0.145 mW (lp-07)
     - Adopted
   * - Synthesis late derate of 1.05 in place of 1.10
     - At most about 0.15 mW of the 2.989 mW in other logic
     - 0.281 mW less from lp-01 to lp-02, with 0.012 mW more in other logic
       and 0.299 mW less in the tree of the new placement. 0.156 mW more
       from lp-04a to lp-05a
     - Rejected, synthesis keeps 1.10
   * - Clock tree skew limit of 40 ps in place of 30 ps
     - Some tenths of a mW of the tree's 2.474 mW
     - 0.451 mW less on one placement, lp-03 to lp-03s
     - Adopted, ``CTS_ARGS`` = ``-max_skew 40``
   * - Scan chains reordered after the tree so that neighbours share a
       clock leaf (``flow/scan_reorder.tcl``)
     - At most 0.04 mW, the hold buffers on scan inputs
     - 0.006 mW less from lp-04a to lp-04b, 0.001 mW from lp-05a to lp-05b
     - Rejected, ``SCAN_REORDER`` = 0
   * - Placement priced by the workload's power at the ports, for the long
       crossbar, drain and store data buses (run lp-08)
     - At most about 0.1 mW of the 0.721 mW that the buses' units and the
       0.447 mW that the port buffers switch
     - 0.050 mW more from lp-07 to lp-08c and 0.085 mW more from lp-08b to
       lp-08d, with the registers' clock pins priced; 0.188 mW more without
     - Rejected, the placement is not priced by power

The derate gained nothing in other logic on either placement. Synthesis
already relaxes its clock for the whole block because a ring path misses by
9%, and the smaller derate took only 0.9% and 0.1% off the synthesized
area.

With the new gates and the released limit of 30 ps, the tree builder held
the skew by balancing the gated branches against the free ones. Layout
lp-03 had 1,334 clock buffers, and its ungated trunk of 209 buffers at a
fanout of 2.6 took 1.451 mW. At 40 ps the same placement (lp-03s) took 834
tree cells and 2.291 mW, and 4,517 hold buffers against 4,663. A limit of
50 ps failed the flow's register-file clock check, which holds each
register-file clock pin within 30 ps (``MACRO_CLOCK_SKEW``) of the
registers' mean late arrival. At 40 ps the register files stay within it.

Reordering the chains cut the hold buffers on scan inputs from 1,914 to 430
and from 2,278 to 414, but those buffers take only 0.039 mW in metal-07,
and the worst setup slack before the ECO fell from +69.7 to +45.1 ps
(lp-04a to lp-04b). The flow keeps the chains in placement order.

The buses run between the register files and the frozen pins, so placement
can move their drive but not their ends. Priced by a test of the ports
(the workload's first 2,048 cycles in the power window), the placer took
4 to 5% more routed wire on both placements, and more clock tree, register
and hold buffer power, for about 0.03 mW less in the port buffers. The
memory request unit's inverters grew to drive the long wires to the south
edge in the port buffers' place (run lp-08).

Clock gates of the low-power part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch adds 10 gates to the RTL, 117 ``ICGx1`` cells once the generate
loops are unrolled, in front of 2,198 registers. Each is the project's gate,
``vmu_clock_gate``, with ``scan_en`` as its test enable like the released
gates, so all registers are clocked in scan shift. Each gate drives a group
whose next state equals its present state whenever the enable is low.

.. list-table:: Clock gates of the low-power part
   :header-rows: 1

   * - Unit
     - Gate
     - Cells
     - Registers behind each
     - Enabled on
     - Enabled (lp-07)
   * - Load data queue status
     - ``u_ldq.g_status[].u_status_gate``
     - 64
     - 8 (4 arrived, 4 error bits)
     - Reset, a write to the group, a drain of the group at the head
     - 1.5%
   * - Memory request fields
     - ``u_mem_req.g_port[].u_request_gate``
     - 8
     - 45 (address 37, tag 8)
     - Reset, a send, a field not yet zero
     - 67.2%
   * - Memory request data
     - ``u_mem_req.g_port[].u_data_gate``
     - 8
     - 72 (data 64, check bits 8)
     - Reset, a store send, a field not yet zero
     - 33.6%
   * - Bank queue counts
     - ``g_bank[].u_bank_queue.u_count_gate``
     - 8
     - 24 (counts, pointers, lower valid flags)
     - Reset, push, pop, register-file read, move up
     - 68.9%
   * - Issue ports
     - ``u_issue.g_port[].u_port_gate``
     - 8
     - 9 (credit, timer)
     - Reset, credit reload, send, returned credit, running timer
     - 83.5%
   * - Error counters
     - ``u_count_gate`` of the corrected and uncorrectable counters
     - 2
     - 16
     - Reset, an event
     - 0%
   * - Drain read stage
     - ``u_drain.u_read_gate``
     - 1
     - 24
     - An issue
     - 34.6%
   * - Drain lanes
     - ``u_drain.g_lane[].u_lane_gate``, behind the released data gate
     - 4
     - 64
     - Reset, lane selected, lane not yet zero
     - 34.9%
   * - Register-file collars
     - ``u_collar_gate`` in each register-file wrapper
     - 14
     - 12 in ``vmu_rf_32x46``, 13 in ``vmu_rf_64x64`` (command and compare
       registers)
     - Reset, a change of the engine's command, a change of the compare
       stage's next value
     - 0% outside BIST

A memory request field loads zero in each cycle without a send, so it
holds once it reads zero. The drain lanes' gates sit behind the released
data gate, which is enabled in every cycle of the workload. With the
released gates the block has 280 gate cells, and 329 registers on ``clk``
stay ungated (lp-04a).

The collar registers have no reset, and the memory request fields clear
only when clocked. Their gates therefore also open in reset (the
register-file wrappers take ``core_reset_sync_n``), so that the collars
take the engine's idle command and the request fields clear, as they did
when clocked in every cycle. Without the reset term a four-state
simulation of the routed netlist hangs. The collars power up unknown, so
the enable that compares them with the command is unknown, and the kit's
flop models hold a flop at unknown while its gate's enable is unknown.

The equivalence checker matches the registers of two netlists one to one,
and stops at the new gates, whose registers it finds without a partner.
The patched RTL is therefore proved register by register equal to the
revision's with each gate taken as an enable of its registers, by
``scripts/gate_proof.py`` with Yosys (``make lp-gate-proof``). The locked
bench's 12 runs pass on the patched RTL (``make lp-bench``, 17 of 17
items of sign-off's bench check), and in the four-state simulator on the
patched RTL and on the routed netlist of lp-07 (run signoff-lp-01).

Sign-off's fault list holds the revision's three faults and one for each
kind of new gate (``tests/faults/lp_*.patch``), each an enable that misses
one load condition. The bench catches the revision's three and the eight
faults of the gates outside the collars. A count gate that misses only the
register-file read is not caught, because the read ahead is then only
delayed, and it stays a listed miss. For the collars, no single term left
out of the enable was seen by the bench or by the project's BIST check,
because another command bit changes in every cycle in which one does. The
collar enable is therefore written as the two named conditions of the
table, and its fault drops the command change. With the reset term the
collars start from the idle command, so the bench's BIST run, on
fault-free register files, passes with that fault. Sign-off runs the
project's BIST check with a stuck cell on the patched RTL for it
(``make lp-bist-rtl``), which fails on it. All 12 faults were caught in
sign-off (run signoff-lp-01).

Clock tree of the low-power part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built by the settings of section Clock trees with a skew limit
of 40 ps (``CTS_ARGS`` = ``-max_skew 40`` in ``lowpower/config.mk``). The
register files stay sinks of the register tree within 30 ps of the
registers' mean late arrival. On lp-07 the tree step reports 727 clock
buffers, latencies from 226.8 to 262.6 ps, 35.8 ps of skew and a slew of
45.5 ps, and the tree takes 1.975 mW in 738 cells at the workload.

The ECO after routing resized 15 cells and inserted 4,761 hold buffers for
a worst hold slack of +10.0 ps at FF, and the worst setup slack at SS stayed
at +63.6 ps (+63.7 ps before the ECO) on lp-07. Sign-off reads +68.6 ps
and +9.5 ps (run signoff-lp-01).

Power and IR drop
~~~~~~~~~~~~~~~~~

Layout lp-07 is ``make lp-final`` at commit ``473bbe8`` with four threads
(DEF md5 ``b2301187``). Sign-off's power check gives 38.164 mW at the
workload on it (run lp-07-power, and the same in run signoff-lp-01):

.. list-table:: Standard cells of the low-power part at the workload (lp-07-power)
   :header-rows: 1

   * - Class
     - Power (mW)
     - Against metal-07 (mW)
   * - Registers
     - 3.088
     - -1.339
   * - Other logic
     - 2.960
     - -0.030
   * - Clock tree
     - 1.975
     - -0.499
   * - Port buffers
     - 0.575
     - -0.003
   * - Hold buffers, 0.053 mW of it on scan inputs
     - 0.340
     - +0.023
   * - Clock gates
     - 0.145
     - +0.069
   * - Standard cells
     - 9.084
     - -1.778

The project's own estimate (``make lp-power-estimate``) simulates the
workload on the routed netlist and takes the power at the typical corner
from the open timer (OpenSTA) with the flow's SPEF. On metal-07 it reads
40.108 mW against sign-off's 39.949 mW (+0.4%), because the flow's SPEF
holds about 10% more wire capacitance than sign-off's extraction. On the
final layout lp-07 it reads 38.300 mW against sign-off's 38.164 mW
(+0.4%, run lp-07), so both figures move alike.

.. list-table:: Power and IR drop of the low-power part and the metal revision
   :header-rows: 1

   * - Figure
     - Metal revision
     - Low-power part
   * - Power at the workload, sign-off's power check
     - 39.949 mW (lp-baseline)
     - 38.164 mW (lp-07-power)
   * - Of it in the register files
     - 29.086 mW
     - 29.080 mW
   * - Eight units of a chip
     - 319.6 mW
     - 305.3 mW
   * - Own estimate at the typical corner
     - 40.108 mW (metal-07)
     - 38.300 mW (lp-07)
   * - Worst setup slack at SS, sign-off
     - +37.2 ps (signoff-metal-02)
     - +68.6 ps (signoff-lp-01)
   * - Static IR drop, worst rail
     - 1.86% (signoff-metal-02)
     - 1.76% (signoff-lp-01)

The power and the drop rest on the register files' typical-only views and
are estimates, as for the other parts. The drop is held to 2.4% at the
workload's power (section IR drop), and less power draws less current
through the same bumps and grid.

Proposals not made
~~~~~~~~~~~~~~~~~~

Two further gates would save power, but each lets a register keep a value
while it is not used, and so changes port values in idle cycles. The
Adhafera-VMU interface, section Ports, requires those ports to read zero
while they send nothing, so both are only written down:

* Memory request fields that hold their last value in place of zero while
  nothing is sent. The request and data gates would then be enabled in
  33.6% and about 17% of the cycles, for about 0.2 mW less.
* Drain lanes that hold while ``vrf_valid`` is low, for about 0.06 mW less.

Derivative with one register-file type
--------------------------------------

Release 1.7 adds a derivative of release 1.6's low-power part for a chip
that is built from one register-file type, the 64 x 64 two-port register
file ``fakeregfile_64x64``. Such a chip characterizes one macro, keeps one
set of its views and runs one BIST algorithm on every register file. The
derivative moves the eight bank queues from ``fakeregfile_32x46`` to
``fakeregfile_64x64`` and is laid out again in a 2:1 outline of its own.
The released parts stay as they are.

The bank queues keep 32 entries of 46 bits, so each bank-queue macro uses
its lower 32 words and its low 46 bits, and BIST tests all 64 words and 64
bits. The function is the low-power part's with the fixes of ``STATUS`` in
a core reset and of the scan exit (sections Modes and Test structures),
cycle for cycle at every port:
``ID`` reads ``32'h564D_5502``, the IDCODE is ``32'h2ADA_F001`` and
``CREDITS`` resets to ``32'h6666_6666`` (section Metal revision). The ports
keep their edges and their order along each edge from the low-power part's
layout (run lp-07), so the chip's buses keep their bit order. The outline,
pin places, keep-out, bump sites, placement and logic are new.

The configuration is ``signoff/vmu_rf64.toml``. Its limits are the 800 MHz
part's with two changes. The outline's goals are the new die's, a die area
of at most 22,300 um2 and a width over height from 1.99 to 2.01, in place of
the released 19,540 um2, and the stated power of the 32 x 46 register file,
which no instance takes, is left out. The low-power part's power and setup
goals are not carried over. Sign-off holds the ports and the pin order
against lp-07 as ``[frozen]`` comparisons. The layout settings,
``rf64/config.mk``, take the low-power part's and change only the die, the
pin order's source and the register files' master (``MACRO_MASTERS``), and
the layout is built in ``build/flowrf64`` (``make rf64-final``). Figures
below that are not derived from the outline come from the derivative's
first layout, run rf64-01, whose placement and global route were read
before the macros were final, from run rf64-02 and its sign-off
signoff-rf64-02, before the core-domain fixes, and from the derivative's
layout with them, run rf64-03, and its sign-off signoff-rf64-04.

Cost and gain
~~~~~~~~~~~~~

The 64 x 64 macro is 8.36 x 28.0 um (234.1 um2), where the 32 x 46 macro is
6.08 x 16.8 um (102.1 um2). The statement of work states 2.5 mW for a
64 x 64 macro and 1.5 mW for a 32 x 46 (section Units and sizing), and
sign-off charges a macro its stated power whatever share of it the design
uses.

.. list-table:: Cost of one register-file type
   :header-rows: 1

   * - Figure
     - Low-power part
     - Derivative
   * - Register files
     - 8 x 32 x 46 and 6 x 64 x 64
     - 14 x 64 x 64
   * - Macro area
     - 2,221.6 um2
     - 3,277.1 um2 (+1,055.5 um2)
   * - Die
     - 197.64 x 98.82 um, 19,530.8 um2
     - 209.52 x 104.76 um, 21,949.3 um2 (+12.4%)
   * - Stated register-file power
     - 8 x 1.5 + 6 x 2.5 = 27 mW
     - 14 x 2.5 = 35 mW
   * - Power at the workload
     - 38.164 mW (signoff-lp-01)
     - 46.598 mW (signoff-rf64-04), about 46.2 mW estimated before layout
   * - Eight units of a chip
     - 305.3 mW
     - 372.8 mW

The estimate before layout added the 8 mW of stated macro power to the
low-power part's figure, and sign-off reads 0.4 mW more in the standard
cells, most of it in the clock tree of the larger die. The macro figure is
an upper bound for bank queues that use half the words and 46
of the 64 bits of their macros, because the statement of work gives one
figure for a whole 64 x 64 macro. The die grows by 2,418.5 um2. At 54%, the
larger macros account for about 1,955 um2 of it, and the standard cells,
which have grown since the released outline was fixed at RTL freeze, for
most of the rest.

In return the chip has one macro type, and every register file of the
block, bank queues included, is tested over all of its words and bits by
the same BIST run. Note that a defect in a bank-queue macro's unused upper
half now fails BIST, although the function never reads it. The spare
words and bits could carry more entries or check bits. Either would change
the function, and section `Spare words and bits`_ gives them as proposals.

Bank-queue register files
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is the low-power part's with ``rf64/one_register_file.patch``
applied after ``lowpower/clock_gates.patch`` (``make rf64-source`` writes
``build/rf64/src``). In the ``g_bank`` loop of ``vmu.sv`` the patch
replaces each ``u_bank_rf`` instance, under the same name, with the 64 x 64
wrapper ``vmu_rf_64x64``. It is connected as the power patch connects the
data queues' wrappers, with ``reset_n`` and ``test_enable``. The address's
top bit and the write data's top 18 bits are tied to zero, and the bank
queue takes bits 45 to 0 of the read data. The instance names stay, so the
crossing entries, the stuck-cell check and the chain and spare tables keep
their names. The ``vmu_rf_32x46`` wrapper leaves the derivative's file
list (``rf64/design.json``), so mutants and coverage draw only on code that
the derivative uses.

.. list-table:: Bank-queue register file
   :header-rows: 1

   * - Item
     - Low-power part
     - Derivative
   * - Wrapper and macro
     - ``vmu_rf_32x46``, ``fakeregfile_32x46``
     - ``vmu_rf_64x64``, ``fakeregfile_64x64``
   * - Words and bits used by the bank queue
     - 32 of 32, 46 of 46
     - 32 of 64, 46 of 64
   * - Words and bits tested by BIST
     - 32 and 46, the collar drops the engine's upper addresses
     - 64 and 64
   * - Collar registers behind ``u_collar_gate``
     - 12
     - 13
   * - Stated power
     - 1.5 mW
     - 2.5 mW

The BIST engine walks 64 addresses on every part, and in the released parts
the 32-entry files skip the upper 32 (section Test structures). The
derivative has no 32-entry file, so every collar takes all 64 addresses.
The run still takes 647 cycles, which the bench checks, and no port, ring
register or TAP instruction changes.

The function is proved equal to the low-power part's, with the same fixes,
by ``scripts/rf64_proof.py`` (``make rf64-proof``). BIST is held off in both
designs, and the register files are black boxes paired by instance, the
derivative's input pins zero-extended and its read data's bits 45 to 0 taken
as the low-power part's read data. The proof covers every register outside
the bank queues' collars, every port and every register-file input pin. Its
bad case, a patch that drops one of the ties in ``vmu.sv``, must make it
fail (``make rf64-proof-bad``). The collars' BIST registers and fail flags
differ by design, because the new collars also test the upper half, and
simulation covers them:

* the bench's BIST runs,
* BIST through the TAP with no stuck cell, with one in a used word and bit
  (word 3, bit 5) and with one in the upper half (word 32, bit 46) of bank
  queue 2's macro, each stuck cell raising that queue's fail flag alone, on
  the patched RTL (``make rf64-bist-rtl``) and on the routed netlist
  (``make rf64-own-checks``),
* a random comparison of the two macro models (``make rf64-model-lemma``),
  which shows that a 64 x 64 model written only below address 32, with the
  top 18 bits zero, returns the 32 x 46 model's data.

The derivative's faults are in ``tests/faults/rf64_*.patch``. The bench
must catch a bank queue that writes its macro's upper half. The BIST check
must catch a bank-queue collar that drops the upper half, as the 32 x 46
collar did, on the upper-half stuck cell, and a collar gate that misses the
engine's command change on either stuck cell. The collar-gate fault
replaces the low-power part's, which patches only the 32 x 46 wrapper, so
that all 14 gated collars keep a planted fault. The Adhafera-VMU design review,
section Derivative with one register-file type (C1 and C2), gives the
cases.

Outline of the one-register-file derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline derivation of section Area and outline runs on the derivative's
first synthesis and fixes the die:

.. list-table:: Outline derivation of the derivative (rf64-01, floorplan)
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cell area
     - 6,504.1 um2
   * - Growth of the scan flops
     - 795.8 um2
   * - Macros, 14 x ``fakeregfile_64x64``
     - 3,277.1 um2
   * - Cells times 1.08, and macros
     - 11,161.0 um2
   * - Core needed at 54%, with the keep-out and its halo (520 um2)
     - 21,188.5 um2
   * - Die height H from (2H - 2.16 um)(H - 2.16 um) = core needed
     - 104.55 um, 387.2 rows
   * - Die, rounded up to 388 rows
     - 209.52 x 104.76 um
   * - Expected placed utilization
     - 53.8%

The height is rounded up because 387 rows fall short. They would give a die
of 208.98 x 104.49 um (21,836.3 um2) whose core, 206.82 x 102.33 um, holds
21,163.9 um2, 24.6 um2 less than the netlist needs at 54%. At 388 rows the
die is 3,880 sites of 0.054 um by 388 rows of 0.27 um, exactly 2:1 and
21,949.3 um2, 350.7 um2 under the 22,300 um2 goal. The flow states it as
fixed figures (``DIE_AREA`` and ``CORE_AREA``).

.. list-table:: Outline of the derivative and of the low-power part
   :header-rows: 1

   * - Item
     - Low-power part
     - Derivative
   * - Die
     - 197.64 x 98.82 um, 3,660 sites by 366 rows
     - 209.52 x 104.76 um, 3,880 sites by 388 rows
   * - Die area
     - 19,530.8 um2
     - 21,949.3 um2
   * - Core
     - x 1.08 to 196.56, y 1.08 to 97.74 um
     - x 1.08 to 208.44, y 1.08 to 103.68 um
   * - Core area
     - 18,895.1 um2
     - 21,275.1 um2
   * - Core less the keep-out and its halo
     - 18,375.1 um2
     - 20,755.1 um2
   * - Keep-out
     - x 65.88 to 89.88, y 60.82 to 78.82 um
     - x 69.84 to 93.84, y 66.76 to 84.76 um
   * - Keep-out with its 1 um halo
     - x 64.88 to 90.88, y 59.82 to 79.82 um
     - x 68.84 to 94.84, y 65.76 to 85.76 um

The core is inset by 1.08 um (four rows) on each side. The monitor keep-out
follows the released rule: 24 x 18 um, its west edge a third of the die
width (69.84 um) from the west edge and its north edge 20 um below the
north die edge. No cell is placed in it and no wire on M1 to M7 enters it
or its halo. Power straps on M8 and M9 may cross it.

Regions and macro places
~~~~~~~~~~~~~~~~~~~~~~~~

The regions are the 800 MHz part's (section Floorplan), laid over the new
outline:

.. list-table:: Regions of the derivative
   :header-rows: 1

   * - Region
     - Contents
   * - North-west, west of the keep-out (x 1.08 to 68.84 um)
     - Request pins and port registers of ports 0 to 3, bank queues 0 to 3
   * - North, middle
     - Issue logic of all eight banks, around and below the keep-out. The
       20 um strip over the keep-out (y 84.76 to 104.76 um) has no pins and
       holds only cells that serve the neighbouring regions
   * - North, east of the keep-out (pins x 95.84 to 141.14 um)
     - Response pins and input registers, SEC-DED and crossbar, running
       south to the load data queue
   * - North-east (pins x 141.14 to 207.44 um)
     - Request pins and port registers of ports 4 to 7, bank queues 4 to 7
   * - South-west (pins x 2.08 to 73.33 um)
     - Store data queue macros, ``st_`` pins, store data fan-out towards both
       bank groups
   * - South, centre (pins x 73.33 to 136.19 um)
     - Dispatch queue, range table, address generator and address buffer,
       ``disp_`` pins, ``clk`` and ``rst_n``
   * - South-east (pins x 136.19 to 207.44 um)
     - Load data queue macros, write buffers, drain, ``vrf_`` pins
   * - West (pins y 2.08 to 102.68 um)
     - Ring node, TAP, BIST controller, scan ports

The floorplan script finds the macros by their generate loop (``g_bank``,
``g_ldq``, ``g_sdq``), because every macro now has the same master, and
places them by the released rules. Each sits over the pins of the port it
serves, faces the middle of the die and keeps a channel of at least 5 um on
its pin side for hold buffers. The bank queues' tops are aimed 12 um below
the north edge and the data queues 6 um above the south edge, and each is
then moved down onto a 2.16 um grid. The places are those of the floorplan
log of run rf64-01:

.. list-table:: Macro placement of the derivative (rf64-01)
   :header-rows: 1

   * - Macros
     - Place (lower left corner)
     - Orientation
     - Width used
   * - Bank queues 0 to 3
     - Under their request port's pins, at x = 1.728, 18.576, 34.992 and
       51.408 um, y = 62.64 um
     - Mirrored, pins east
     - 4 x (8.36 + 5) = 53.4 um of 67.8 um
   * - Bank queues 4 to 7
     - Under their request port's pins, at x = 140.832, 157.680, 174.096
       and 190.944 um, y = 62.64 um
     - Pins west
     - 53.4 um of 112.6 um
   * - Store data queue 0 and 1
     - Over their ``st_data`` pins, at x = 17.280 and 51.840 um,
       y = 4.32 um
     - Mirrored, pins east
     - 2 x (8.36 + 5) = 26.7 um of 103.7 um
   * - Load data queue 0 to 3
     - Over their lanes of the ``vrf_data`` pins, at x = 146.448, 162.864,
       178.848 and 195.264 um, y = 4.32 um
     - Pins west
     - 4 x (8.36 + 5) = 53.4 um of 103.7 um

For the bank queues the width available is the core west of the keep-out's
halo (x 1.08 to 68.84 um) and east of it beyond a further 1 um (x 95.84 to
208.44 um). For the data queues it is the half of the core on their side of
the die's centre line. The bank queues' tops lie at 90.64 um. They were
aimed at 92.76 um, and the 2.16 um grid moved them down by 2.12 um, so they
lie 14.12 um below the north edge. The 28 um bank-queue macros leave a band
30.3 um deep between the north and south macro rows (y 32.32 to 62.64 um),
where the low-power part has 36.8 um. The floorplan check finds every macro
facing the middle with at least 7.6 um free on its pin side, and 46.0 um
west of bank queue 4, up to the keep-out's halo.

Pins of the one-register-file derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Pins of the derivative (rf64-01)
   :header-rows: 1

   * - Edge
     - Segment (um)
     - Ports
     - Pins
     - Layers used
     - Slots used
   * - North
     - x 2.08 to 67.84, a quarter (16.44 um) for each port
     - ``mreq_`` ports 0 to 3
     - 480
     - M5, M7
     - 81%
   * - North
     - x 95.84 to 141.14
     - ``mrsp_``
     - 328
     - M5, M7
     - 80%
   * - North
     - x 141.14 to 207.44, a quarter (16.58 um) for each port
     - ``mreq_`` ports 4 to 7
     - 480
     - M5, M7
     - 80%
   * - South
     - x 2.08 to 73.33 (to 35% of the width)
     - ``st_``
     - 132
     - M5
     - 36%
   * - South
     - x 73.33 to 136.19 (to 65%)
     - ``disp_``, with ``clk`` and ``rst_n`` in the middle
     - 99
     - M5
     - 30%
   * - South
     - x 136.19 to 207.44
     - ``vrf_``
     - 281
     - M5
     - 76%
   * - West
     - y 2.08 to 102.68, from the south
     - ``scan_``, TAP, ``ring_``
     - 74
     - M4
     - 14%

The segments follow the released rules of section Pins, and no pin lies
over the keep-out's shadow. Pins placed afresh from the port list would
put some neighbouring north pins on M5 and M7 in the other order from the
low-power part's layout. The pin script therefore reads the order along
each edge from the low-power part's committed abstract (``PIN_ORDER_LEF``,
``views/lp/vmu.lef``) and orders the slots by the track that each pin lands
on (``PIN_ORDER_BY_TRACK``), as for the 3:2 derivative (section Pins of the
derivative). The last column is the share of the slots at four tracks on
the layers used, as the floorplan of run rf64-01 reports it.

The north edge's segments are 65.76 um long west of the keep-out's halo and
111.60 um east of it, 177.36 um in all and 11.9 um more than the 800 MHz
part's. At four tracks per pin M5 and M7 take 9.1 pins per um (section Pin
fit). A west request port's quarter gives 85 slots on M5 and 64 on M7, 149
for its 120 pins, an east quarter 150 and the response channels' segment 411
for 328 pins. The 1,288 north pins therefore take 80% of the edge's 1,607
slots, where the 800 MHz part takes 86%, and M3 stays closed. The south edge
keeps M5 alone, and its densest segment, the drain, holds 281 pins in 371 M5
slots (76%, 81% in the 800 MHz part). The floorplan check holds each edge's
pins to that edge's layers and every pin to four tracks or more from the
next on its layer.

Grid and bumps of the one-register-file derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the released layer plan of section Power grid and bumps,
unchanged, laid over the new outline: rails on M1 and M2, the macros' own
supply pins on M4, straps on M5 and M6, via stacks only on M7, and power
alone on M8 and M9, at the released widths and pitches. Across the
derivative's die that gives 24 M9 straps of VDD and 25 of VSS. The
floorplan check finds 29% of M8 for each rail, and 36% of M9 for VDD and
37% for VSS, on run rf64-01 (at least 15% each). The rails, the M5 and M6
straps and the via stacks stop at the keep-out halo.

The bump sites follow the released rule, x = W/2 ± (25 + 50i) and
y = H/2 ± (25 + 50j), wherever a 16 um landing centred on the site lies on
the die. On the derivative's die that gives x = 29.76, 79.76, 129.76 and
179.76 um and y = 27.38 and 77.38 um: eight sites, four a rail, with the
die centre (104.76, 52.38) between four of them. The site nearest the
south-west corner is VDD and the rails alternate along both rows and
columns.

.. list-table:: Bump sites on the derivative's die
   :header-rows: 1

   * - y
     - x = 29.76 um
     - x = 79.76 um
     - x = 129.76 um
     - x = 179.76 um
   * - 77.38 um
     - VSS
     - VDD
     - VSS
     - VDD
   * - 27.38 um
     - VDD
     - VSS
     - VDD
     - VSS

``make rf64-power`` generates the landings from the routed DEF into the
derivative's own ``signoff/vmu_rf64.power.toml``. Each landing takes 16
points on the M9 straps of its net, and the VSS landing at (179.76, 27.38)
um takes 24, because three VSS straps cross it. The VDD site at
(79.76, 77.38) um lies over the keep-out, as one site does in the 800 MHz
part. Its current flows on the M8 and M9 straps to via stacks outside the
halo.

The eight bank-queue macros now take 2.5 mW each, under the north row of
bumps. Sign-off holds the static drop to 2.4% at the workload's power
(section IR drop). Scaling the low-power part's drop (1.76% at 38.16 mW,
signoff-lp-01) and the 900 MHz grade's (2.08% at 44.5 mW, signoff-900-02)
to about 46.2 mW gives about 2.2%. The derivative's routed layout drops
2.00% on VDD and 1.64% on VSS (signoff-rf64-04), and rf64-02 dropped 2.01%
and 1.70% (signoff-rf64-02). The first routed layout,
rf64-01, read the same 2.01% on VDD, both times at the supply pin of bank
queue 0's register file, ``g_bank[0].u_bank_rf.u_macro`` at (5.91,
76.56) um. That macro stands at the west edge, 55 um from the nearest VDD
bump, because the rule puts the west VDD bumps at the south-west and over
the keep-out. The worst VSS point lies at a clock buffer beside bank queue
6 (``clkbuf_leaf_134_clk``, (189.0, 88.56) um, 1.70%). The grid was kept as
it is, with 0.39 points of margin to the limit. The figures are
estimates, since the register files' power is taken from their typical
views and the statement of work.

Utilization, timing and routing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan check takes utilization over the core less the keep-out and
its halo (20,755.1 um2 here), and holds the placed layout within 54 ± 1.5%
and the routed one to at most 58.5%. The derivative carries the spare
groups of section Spare cells (100 groups, 1,275 cells, 119.6 um2) in its
routed layout's filler, put in with the spare base's scripts as for the
3:2 derivative, and not at placement.

.. list-table:: Utilization of the derivative
   :header-rows: 1

   * - Layout
     - Utilization
     - Bound
   * - Placed, run rf64-01
     - 53.9% (7,905 um2 of cells, 3,277 um2 of macros)
     - 52.5 to 55.5%
   * - Spare cells, 119.6 um2
     - about 0.6 points
     -
   * - Placed, run rf64-02
     - 54.3% (7,991 um2 of cells)
     - 52.5 to 55.5%
   * - Routed, spares included, run rf64-02
     - 57.6%
     - at most 58.5%
   * - Routed, spares included, run rf64-03
     - 57.7%
     - at most 58.5%

The derivative takes the 800 MHz part's constraints per mode unchanged
(section Clocks) and the low-power part's clock tree skew limit of 40 ps.
The 24 scan chains are stitched for the new placement. On run rf64-03 they
hold 454 and 455 flops, with 5 lockup latches.

The first placed timing (``make rf64-placed-timing``) times the placed
layout with ideal clocks and wires estimated from the placement, in every
mode, and lists every endpoint under +30 ps by class. No setup endpoint is
under +30 ps. The worst setup slack is +58.1 ps at SS, in the address
generator (``odd_address`` from ``stride``). The bank-queue read path, which
now leaves a taller macro, and the issue pick's store-order check, which
crosses a wider die, have no endpoint under +30 ps. Hold is left to the ECO
on the routed layout, as for the released parts:

.. list-table:: Hold endpoints under +30 ps at FF, placed (rf64-01)
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack
     - Fix
   * - Scan shift, flop to flop along a chain
     - 7,664
     - +5.6 ps
     - Hold buffers in the ECO
   * - Input ports with a minimum delay of 0
     - 640
     - -10.7 ps (``st_data`` into store data queue 0's register file)
     - Hold buffers in the ECO, once the tree's latency is known
   * - Register-file wrappers, their own BIST and bypass registers
     - 135
     - +7.0 ps
     - Hold buffers in the ECO
   * - Register to register, one clock
     - 134
     - +7.2 ps
     - Hold buffers in the ECO

At SS in the functional mode, 384 input-port endpoints (worst +15.5 ps,
``mrsp_valid`` into the crossbar) and one scan endpoint (+27.9 ps) are
under +30 ps. The ECO on the
routed layout of rf64-02 inserted 4,571 hold buffers (4.18% of the cell
area with the others), and sign-off read a worst setup slack of +61.8 ps at
SS (the address generator's ``even_address`` to ``out_address``) and a
worst hold slack of +9.3 ps at FF (signoff-rf64-02). On rf64-03 the ECO
inserted 5,220 hold buffers (4.79% with the others), and sign-off reads
+69.1 ps of setup slack at SS and +9.4 ps of hold slack at FF
(signoff-rf64-04).

The global route's overflow along the north edge and in the strip over the
keep-out is read with ``make rf64-congestion``. On run rf64-01 the global
route ended with 24 tracks of overflow (release 1.1's route-09 ended with
26, the 3:2 derivative's d3to2-02 with 7), and the worst setup slack after
its repair was +31.8 ps:

.. list-table:: Global-route overflow of the derivative by region (rf64-01)
   :header-rows: 1

   * - Report
     - Edges over (tracks)
     - North edge band (5 um)
     - Strip over the keep-out
     - Beside the keep-out's halo
     - Elsewhere
   * - Iteration 5
     - 36 (37)
     - 0
     - 0
     - 6 (7)
     - 30 (30)
   * - Final
     - 23 (24)
     - 0
     - 0
     - 6 (7)
     - 17 (17)

None lies along the north edge or over the keep-out. The edges beside the
halo lie at its south corners and below it, and the others along the pin
sides of the store data queue's register files and beside bank queue 4's.
The macros were kept as placed. On rf64-02 the global
route ended with one track over on one edge, beside bank queue 4's pins,
and its repair left setup at +40.9 ps.

The derivative is synthesized without the full adder FAx1
(``RF64_SYNTH_DONT_USE`` in ``rf64/rf64.mk``). The timing model writer
leaves out a cell's arcs from one output to another, and FAx1 is the only
cell that synthesis may use with such an arc (``CON`` to ``SN``). On
rf64-01 the worst path from ``st_valid`` passed through one, and the
hand-off model read that port's setup 13 to 19 ps short of the block's,
beyond the 10 ps that the timing model check allows. Without FAx1 the
netlist has 41,790 cells in place of 41,241 and 62 um2 more cell area, and
the model check passes (runs signoff-rf64-01 and rf64-02). The 900 MHz
grade bars FAx1 for the same reason (Adhafera-VMU 900 MHz speed grade).

Power of the one-register-file derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check takes the register files at their stated power, so
the derivative's figure carries 35 mW for them where the low-power part's
carries 27 mW.

.. list-table:: Power of the derivative and of the low-power part
   :header-rows: 1

   * - Figure
     - Low-power part
     - Derivative
   * - Power at the workload, sign-off's power check
     - 38.164 mW (signoff-lp-01)
     - 46.598 mW (signoff-rf64-04)
   * - Of it in the register files
     - 29.080 mW
     - 37.074 mW
   * - Of it in the standard cells
     - 9.084 mW
     - 9.524 mW
   * - Eight units of a chip
     - 305.3 mW
     - 372.8 mW
   * - Estimate before layout
     -
     - About 46.2 mW, the low-power part's figure and 8 mW more of stated
       macro power

Spare words and bits
~~~~~~~~~~~~~~~~~~~~

Each bank-queue macro leaves its upper 32 words and its top 18 bits unused.
Two uses would change the function, so both are only written down here.
The figures are estimates made from the RTL and from synthesis of the
project's SEC-DED modules alone, and none has been built or simulated.

A bank queue of 64 entries would use the upper words. Its write and read
pointers grow from 5 to 6 bits and its two counts from 6 to 7 bits, which
adds 4 flops a queue, 32 in all, about 12 um2 as scan flops, and a few gates
for the wider counters and the full compare. The address ties in ``vmu.sv``
go. A full queue then holds 128 cycles of work for its bank at a busy time
of 2, in place of 64. A run of elements on one bank fills its queue later,
so the address buffer stops the generator later, and the other banks keep
taking work from the following instructions. The bank queues then hold up to
512 elements, so only stores of 21 elements or fewer can find the range
table full, where today only stores of 10 or fewer can (section Queue
depths). Loads stay bound by the load data queue's 256 slots, and the
unit-stride rates of 4 and 2 elements a cycle are at their ceiling and do
not change. Requests leave in other cycles wherever a queue of 32 would have
filled, so the proof against the low-power part no longer holds, and the
bench's runs that put a whole instruction on one bank, and the coverage that
they give, would have to be judged again.

Check bits on the queue entries would use the upper bits. A SEC-DED code
over 46 bits needs 7 check bits, so an entry takes 53 of the 64 bits. The
estimate takes the project's own encoder and checker (``vmu_ecc_encode``,
``vmu_ecc_check``), cut down to 46 data bits with the same column order, and
synthesizes each alone at the slow corner:

.. list-table:: Check bits on the bank-queue entries, estimate
   :header-rows: 1

   * - Item
     - (72,64), as released
     - (53,46), per bank queue
   * - Encoder, write side
     - 151 to 169 cells, 17.1 to 19.1 um2
     - 112 to 125 cells, 12.6 to 14.1 um2
   * - Checker with correction, read side
     - 379 to 382 cells, 34.7 to 40.5 um2
     - 271 cells, 24.9 to 28.9 um2
   * - Encoder's longest path, synthesized for speed, port buffers
       included
     - about 0.17 ns
     - about 0.17 ns
   * - Checker's longest path, synthesized for speed, port buffers
       included
     - about 0.40 ns
     - about 0.38 ns

The ranges run from synthesis for area at 1.25 ns to synthesis for speed.
Eight queues take about 3,100 cells and 300 to 345 um2. That would raise the
placed utilization from 53.9% to about 55.4 to 55.7%, at or over the
floorplan check's 55.5%, and a die derived again for 54% (393 or 394 rows,
about 22,520 to 22,630 um2) would exceed the locked 22,300 um2 goal. At the
low-power part's standard-cell power per area (9.084 mW for 8,385 um2 in
lp-07) the cells would take about 0.35 mW. The checker sits between the
register file's read data (218 ps after the clock in its typical view) and
the bank queue's prefetch flops, so that path must be timed before the
proposal goes further. What the unit does with an uncorrectable entry, and
where it counts corrected ones, are functional choices that the proposal
leaves open.
