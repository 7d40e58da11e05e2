Adhafera-VMU interface
======================

Adhafera-VMU takes decoded vector loads and stores from the core, sends their
element requests to eight memory banks and returns load data to the vector
register file in program order. This page gives what you see at the ports and
in the registers, and the outcome wherever two requests meet on one address or
resource. The block's structure and budgets are in the Adhafera-VMU
specification.

Every core-side port is sampled and driven on the rising edge of ``clk``. A
transfer takes place in a cycle in which valid and ready are both high. A
valid may fall again without a transfer, since the unit samples only valid and
ready in each cycle. No ready output depends combinationally on a valid input.

Ports
-----

.. list-table:: Core clock, reset and dispatch (south edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``disp_valid``
     - in
     - 1
     - An instruction is offered
   * - ``disp_ready``
     - out
     - 1
     - The unit takes the instruction in this cycle if ``disp_valid`` is high
   * - ``disp_store``
     - in
     - 1
     - 1 for a store, 0 for a load
   * - ``disp_base``
     - in
     - 40
     - Byte address of element 0. Bits 2:0 are ignored and taken as zero
   * - ``disp_stride``
     - in
     - 37
     - Signed stride in 64-bit elements (two's complement)
   * - ``disp_vl``
     - in
     - 9
     - Vector length, 1 to 256. Other values are not allowed
   * - ``disp_tag``
     - in
     - 8
     - Instruction tag, returned with the load's data on ``vrf_tag``

.. list-table:: Store data and register-file drain (south edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``st_valid``
     - in
     - 1
     - Store data is offered
   * - ``st_ready``
     - out
     - 1
     - The store data queue has room for two elements
   * - ``st_data``
     - in
     - 128
     - Bits 63:0 hold the older element, bits 127:64 the younger
   * - ``st_mask``
     - in
     - 2
     - ``2'b11`` carries two elements, ``2'b01`` one (in bits 63:0). Other values are not allowed
   * - ``vrf_valid``
     - out
     - 1
     - A beat of load data is offered
   * - ``vrf_ready``
     - in
     - 1
     - The register file takes the beat
   * - ``vrf_data``
     - out
     - 256
     - Lane ``l`` (bits ``64l+63:64l``) holds element ``4*vrf_index+l`` of the load
   * - ``vrf_mask``
     - out
     - 4
     - Lanes that carry an element
   * - ``vrf_error``
     - out
     - 4
     - Lanes whose element had an uncorrectable error
   * - ``vrf_tag``
     - out
     - 8
     - The load's ``disp_tag``
   * - ``vrf_index``
     - out
     - 6
     - Group number within the load (elements ``4*vrf_index`` to ``4*vrf_index+3``)
   * - ``vrf_last``
     - out
     - 1
     - The beat carries the load's last element

.. list-table:: Memory requests, eight ports ``k`` = 0 to 7 (north edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mreq_valid[k]``
     - out
     - 8 x 1
     - Port ``k`` sends a request in this cycle
   * - ``mreq_write[k]``
     - out
     - 8 x 1
     - 1 for a store element, 0 for a load element
   * - ``mreq_addr[37k+36:37k]``
     - out
     - 8 x 37
     - Word address (byte address bits 39:3)
   * - ``mreq_tag[8k+7:8k]``
     - out
     - 8 x 8
     - Load: the load data queue slot. Store: the store element's sequence number, modulo 256
   * - ``mreq_wdata[64k+63:64k]``
     - out
     - 8 x 64
     - Store data, zero for a load
   * - ``mreq_wcheck[8k+7:8k]``
     - out
     - 8 x 8
     - Check bits of the store data, zero for a load
   * - ``mreq_credit[k]``
     - in
     - 8 x 1
     - Returns one request credit of port ``k`` in each cycle it is high

.. list-table:: Memory responses, four channels ``j`` = 0 to 3 (north edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mrsp_valid[j]``
     - in
     - 4 x 1
     - Channel ``j`` carries a response in this cycle
   * - ``mrsp_tag[8j+7:8j]``
     - in
     - 4 x 8
     - The slot of the load element, as sent on ``mreq_tag``
   * - ``mrsp_data[64j+63:64j]``
     - in
     - 4 x 64
     - Load data
   * - ``mrsp_check[8j+7:8j]``
     - in
     - 4 x 8
     - Check bits of the load data
   * - ``mrsp_credit[d]``
     - out
     - 4 x 1
     - Returns one response credit of destination ``d`` in each cycle it is high

.. list-table:: Register ring, test access and scan (west edge)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asserted asynchronously
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - Ring bytes from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - Ring bytes to the next node
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - 1 each
     - IEEE 1149.1 test access port, ``tck`` at most 50 MHz
   * - ``tdo``
     - out
     - 1
     - Test data out, changes on the falling edge of ``tck``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - Scan chain inputs and outputs

While ``vrf_valid`` is low, every other ``vrf_`` output is zero, and lanes
outside ``vrf_mask`` carry zero data and a zero error bit. While
``mreq_valid[k]`` is low, every other output of port ``k`` is zero.
``ring_out_data`` is zero while ``ring_out_valid`` is low.

Dispatch
--------

Each transfer on ``disp_`` is one vector instruction. Element ``i`` of an
instruction (``i`` = 0 to ``vl``-1) has the word address

    ``w(i) = disp_base[39:3] + i * disp_stride``, modulo 2\ :sup:`37`.

Instructions leave the dispatch queue in the order they were taken and pass
the range check one at a time. A load waits at the range check until its byte
range overlaps no entry of the pending-store range table. A store waits until
the table has a free entry, and is entered there. A store leaves the table in
the cycle after its last element has been sent on ``mreq_``. While an
instruction waits, every younger instruction waits behind it.

The byte range of an instruction is computed exactly, with
``d = 8 * (vl - 1) * stride`` as a signed number:

* ``lo = base + min(0, d)`` and ``hi = base + max(0, d) + 8``, half open.
* If ``lo < 0`` or ``hi > 2``\ :sup:`40`, the range is the whole space
  ``[0, 2``\ :sup:`40`\ ``)``.
* Two ranges overlap when ``lo_a < hi_b`` and ``lo_b < hi_a``.

The range covers every byte between the first and last element, so a strided
load is held by a store that falls between its elements.

``disp_ready`` is low while the core domain is in reset, while a
configuration fetch is pending (after a core reset and after a commit, see
`Register ring`_), in BIST and scan modes until the next core reset, and while
the dispatch queue is full.

Element generation and bank queues
----------------------------------

The generator sends up to four consecutive elements of one instruction per
cycle into the bank queues. Element ``i`` goes to bank ``b(w(i))``, whose bit
``n`` (``n`` = 0 to 2) is the parity of ``w(i) AND hash_mask_n``. Bank ``k``
is sent on port ``k``. Each bank queue holds 32 elements in order of
generation. Elements of one instruction, and of different instructions, enter
a bank queue in program order.

Each load element gets a slot of the load data queue when it is generated.
Slots come in groups of four. A load starts on a new group, and element ``i``
of a load sits in slot ``4 * g + (i mod 4)``, where ``g`` is the group given
to elements ``i - (i mod 4)`` to ``i - (i mod 4) + 3``. Groups are given in
order, modulo 64, starting from group 0 after a core reset. A group is free
again once all its elements have been drained on ``vrf_``. The generator
waits while no group is free.

Store elements are numbered in program order over all stores, from zero after
a core reset, and the number modulo 256 is their ``mreq_tag``.

Memory requests
---------------

A bank sends its oldest queued element when all of these hold:

* The port holds a request credit.
* At least ``busy_time`` cycles have passed since the port's last request
  (``busy_time`` = 2 sends at most every other cycle).
* For a store element: its data is in the store data queue, and it is the
  oldest store element not yet sent, or the second oldest while the oldest is
  sent in the same cycle.

Several banks may send in one cycle, and up to two store elements. Each
request takes one credit of its port, and each cycle in which
``mreq_credit[k]`` is high returns one. The credit count of every port is set
to its configured value by each configuration fetch. The memory must return
each credit exactly once and never more than it has taken. It must return a
credit only once its request has been executed, and without waiting for later
requests.

A commit that changes the hash moves a word to another port, and the unit
takes the return of every credit as the sign that no older request to that
word can still be overtaken. A memory that frees a credit when it accepts a
request could let a load on the new port overtake an older store still queued
on the old one, and the load would return the wrong data. A commit's fetch
also waits, with dispatch held, until every credit has come back, so a memory
that keeps a credit until more requests come hangs the unit after a write to
``COMMIT``.

The memory executes the requests of one port in the order they were sent,
and returns exactly one response for each load request. The unit relies on
this for the outcomes below.

Check bits
~~~~~~~~~~

Store data leaves with, and load data arrives with, eight check bits of a
(72,64) SEC-DED code. Each data bit ``i`` has an 8-bit column ``h(i)``:
columns 0 to 55 are the 56 numbers of weight three (three bits set) in
increasing order (``8'h07``, ``8'h0B``, ``8'h0D``, ``8'h0E``, ``8'h13``, and
so on), and columns 56 to 63 are the first eight numbers of weight five in
increasing order (``8'h1F``, ``8'h2F``, ``8'h37``, ``8'h3B``, ``8'h3D``,
``8'h3E``, ``8'h4F``, ``8'h57``). Check bit ``c`` is the parity of the data
bits whose column has bit ``c`` set.

On a response, the syndrome is the received check bits XOR the check bits of
the received data.

.. list-table:: Syndrome outcomes
   :header-rows: 1

   * - Syndrome
     - Outcome
   * - zero
     - no error
   * - equal to ``h(i)``
     - data bit ``i`` is inverted, counted as corrected
   * - one bit set
     - check bit error, data unchanged, counted as corrected
   * - any other value
     - uncorrectable: the lane's ``vrf_error`` bit is set, the data is passed as received, and it is counted as uncorrectable

Memory responses
----------------

A response's destination is ``d = mrsp_tag[1:0]``, the load data queue
register file that holds its slot. Credits are per destination, not per
channel. After reset the memory holds six credits for each destination,
sends a response to destination ``d`` only while it holds one of its
credits, and gets one back in each cycle in which ``mrsp_credit[d]`` is high.
Any channel may carry any destination, and several channels may carry the
same destination in one cycle. A slot receives exactly one response.

A response that arrives in cycle 0 and holds the oldest undrained element of
the load data queue is written into its register file in cycle 2 and leaves
on ``vrf_`` in cycle 5 while ``vrf_ready`` is high. The requirement is 7
cycles at most. Other responses to the same destination may wait in its write
buffer, which writes the element nearest the drain head first.

Register-file drain
-------------------

Loads drain in program order, and the elements of a load in element order.
Each beat carries elements of one group only. It carries, from the lowest
undrained lane of the group at the head of the queue, every following element
of that group that has arrived, up to the first that has not. A group may
therefore leave in several beats, and a beat may carry fewer than four
elements so that the oldest returned element never waits for its neighbours.
The last group of a load carries only its ``vl mod 4`` remaining elements
(four if ``vl`` is a multiple of four). ``vrf_last`` is high on the beat that
carries the load's last element. After a cycle with ``vrf_ready`` low, the
next beat need not carry every arrived element, and which elements it carries
is free within the other rules above.

The outputs hold steady while ``vrf_valid`` is high and ``vrf_ready`` is low.

Store data
----------

``st_`` carries the data of all store elements in program order, two per
transfer, without regard to where one store ends and the next begins. The
queue holds 128 elements, its prefetched heads included, and may run ahead
of, or behind, the stores' dispatch. An entry is free again in the cycle after
its element is sent on ``mreq_``. ``st_ready`` is high while at least two
entries are free.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A load and an older store to one word
     - The load is held at the range check until the store has left the
       table. The load returns the store's data.
   * - A store and an older load to one word
     - Both sit in the same bank queue in program order. The load returns
       the data from before the store.
   * - Two stores to one word
     - Stores are sent in program order. The younger store's data remains.
   * - Two loads to one word
     - They share a bank queue and are sent in program order. Both return
       the same data.
   * - Two or more elements of one cycle to one bank
     - The younger ones are written into the bank queue in later cycles
       without stopping the generator. Elements of one bank keep their order.
   * - Two store elements in one cycle
     - They go to two banks, so they never name the same word.
   * - Several responses to one destination in one cycle
     - All are taken. The register file is written once per cycle, the
       element nearest the drain head first.
   * - A slot
     - Owned by one load element from generation until it is drained.
   * - A configuration commit and traffic
     - Instructions taken before the core sees the commit run with the old
       configuration, and later ones with the new. The hash and credits never
       change while any element is queued or any request credit is out.

Register ring
-------------

The ring is a byte-wide daisy chain on ``ring_clk``. The node copies every
byte from ``ring_in_`` to ``ring_out_`` one cycle later, except as below. A
frame is ten bytes on ten consecutive cycles with ``ring_in_valid`` high.
Frames may follow each other without a gap. A cycle with ``ring_in_valid`` low
ends any partial frame, which is then dropped.

After its reset the node takes and forwards no byte until it has sampled
``ring_in_valid`` low, in its last reset cycle or later. ``ring_out_valid``
stays low until then. A frame that is passing through when the reset ends is
therefore dropped whole, as are the frames that follow it without a gap, and
no byte of them is decoded. The first frame after a cycle with
``ring_in_valid`` low is taken or forwarded as usual. A ring master that
resets one node must leave a gap of at least one cycle before the frames that
node is to see.

.. list-table:: Frame format
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - bit 7 = 0, bits 6:0 = hop count
     - ``8'h80``
   * - 1
     - bit 7 = 1 for a write, 0 for a read. Bits 6:0 = register address
     - the request's byte 1
   * - 2 to 9
     - write data, least significant byte first (ignored for a read)
     - the register's value, least significant byte first (before the write)

A request whose hop count is not zero is forwarded with the hop count less
one. A request with a hop count of zero is taken by this node and replaced by
its response in the same ten cycles. A read's response carries the register's
value. A write's response carries the value from before the write, which is
applied after byte 9. Responses are forwarded unchanged.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset value
   * - ``0x00``
     - ``ID``
     - read
     - identification
     - ``32'h564D_5501``
   * - ``0x01``
     - ``BUSY``
     - read, write
     - bits 3:0 bank-busy time in cycles, 1 to 15
     - 2
   * - ``0x02``
     - ``CREDITS``
     - read, write
     - bits ``4k+3:4k`` request credits of port ``k``, 1 to 15
     - ``32'h8888_8888``
   * - ``0x03`` to ``0x05``
     - ``HASH0`` to ``HASH2``
     - read, write
     - bits 36:0 hash mask ``n``
     - ``1``, ``2``, ``4`` (bank bits are word address bits 0 to 2)
   * - ``0x06``
     - ``STATUS``
     - read
     - bits 15:0 corrected errors, bits 31:16 uncorrectable errors, each saturating at ``16'hFFFF``
     - 0
   * - ``0x07``
     - ``COMMIT``
     - write
     - any value makes the core fetch the configuration. Reads zero, and a
       write's response carries zero as the value before the write
     - none

A zero written to ``BUSY`` or to a credit field is stored as 1. Unused bits
and addresses read as zero, and writes to them are ignored. The error counts
are kept in the core domain and copied to the ring domain continuously, so a
read shows them at most 10 ``ring_clk`` cycles old. A core reset clears
them, as does the BIST or scan hold, which keeps the core domain in reset,
and ``STATUS`` reads zero from at most 10 ``ring_clk`` cycles after either
begins for as long as it lasts. After a ring reset ``STATUS`` reads zero
until the ring takes a copy that the core made after that reset, and then
the current counts. On releases 1.1 and 1.2, the 900 MHz grade and the
parts of releases 1.4 to 1.6, which do not carry the fix of ``STATUS`` in a
reset (see `Parts`_), ``STATUS`` can instead show the counts from before a
core reset, or unknown power-up content, during the reset and just after it.

Configuration fetch
~~~~~~~~~~~~~~~~~~~

The core works from its own copy of ``BUSY``, ``CREDITS`` and the hash masks.
It fetches the copy from the ring domain with a request and acknowledge
handshake that the core starts:

* after a core reset, before ``disp_ready`` and ``st_ready`` first rise;
* after a write to ``COMMIT``. The core sees the commit about three ``clk``
  cycles after the write takes effect, but not before the handshake of its
  last fetch has finished, about three ``ring_clk`` cycles after that fetch
  ended. From the cycle in which the core sees the commit, ``disp_ready`` is
  low. The fetch starts once the range check, the generator and every bank
  queue are empty and every request credit has been returned, and
  ``disp_ready`` rises again when the fetch ends. The dispatch queue and the
  address buffer count as part of the unit here, so every instruction taken
  before the core sees the commit runs with the old configuration. Store data
  and the drain keep working meanwhile.

A fetch takes about three ``ring_clk`` cycles. The ring takes its snapshot of
the registers during the fetch, and the fetch ends when the core loads the
snapshot into its copy. A commit written while a fetch is pending, before the
ring takes that snapshot, is served by that fetch, and no further fetch
follows. A commit written in the snapshot's cycle or later starts one more
fetch, and instructions taken between the two fetches run with the first
fetch's values. A fetch that meets a ring reset is answered once the ring
reset ends, with the ring's values at that time.

Resets and test modes
---------------------

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Every queued instruction, element, store datum and load datum is
       dropped, and ``disp_ready`` and ``st_ready`` fall in the cycle the
       reset is asserted, with or without a clock. The memory must be reset
       with it, so that no response or credit of an older request arrives
       afterwards. After release the core fetches the configuration, then
       raises its readies. The BIST and scan hold is cleared.
   * - ``ring_rst_n``
     - The ring registers return to their reset values. A frame in flight
       when the reset is released is dropped whole (see Register ring). The core keeps its copy and traffic goes on, so the ring
       and the core differ until the next commit.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset, with IDCODE selected and both test
       modes off. Functional traffic is not affected.

Hold each reset for at least four cycles of its clock, with the clock
running, so that the synchronous parts of the domain are reset. The core and
ring resets are released through two-stage synchronizers, so each domain
leaves reset on the second rising edge of its clock after the port rises. The
ring node takes no byte before then, so start the first frame in the third
``ring_clk`` cycle after ``ring_rst_n`` rises or later. Where frames pass
through during the reset, the node's first frame must follow a cycle with
``ring_in_valid`` low. The core's readies stay low
until its configuration fetch ends. With ``ring_clk`` at 10 ns and the ring
out of reset, ``disp_ready`` and ``st_ready`` rise 22 to 29 ``clk`` cycles
after ``rst_n`` rises on the 800 MHz part and 24 to 33 on the 900 MHz grade,
depending on the phase of the two clocks. A fetch runs from the release of a
core reset until the readies rise, and from a commit until ``disp_ready``
rises again. The window holds when ``rst_n`` falls outside a fetch and rises
at least 24 ``clk`` cycles (28 on the grade) after the last fetch ended,
because the fetch after a reset waits until the handshake of the last one has
finished. After a reset that comes sooner, the readies rise by the end of the
window or 49 ``clk`` cycles (55 on the grade) after the last fetch ended,
whichever comes later. After a four-cycle reset that falls during a fetch,
the readies rise 4 to 47 ``clk`` cycles after ``rst_n`` rises (4 to 54 on the
grade), and each further cycle of reset lowers the upper bound by one, down
to the window's end. The core may then take the ring's answer to the fetch
that the reset cut short, whose values the ring took after ``rst_n`` rose.
The Adhafera-VMU specification, section Configuration fetch, derives these
figures for any pair of clock periods.

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads ``4'b0101``. The TAP state and the instruction are cleared by ``trst_n``
without ``tck``. The two test modes are held in ``tck`` flops that are loaded
at Update-IR from the new instruction and cleared by ``trst_n``, so they never
pass through another instruction's decode.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
     - Mode
   * - ``4'b0001``
     - IDCODE
     - 32-bit ``32'h1ADA_F001`` (the manufacturer field, bits 11:1, is zero until the chip sets it)
     - none
   * - ``4'b0010``
     - SCAN
     - bypass
     - scan mode
   * - ``4'b0011``
     - BIST
     - 16-bit BIST register
     - BIST mode
   * - ``4'b1111`` and all other codes
     - BYPASS
     - bypass
     - none

.. list-table:: BIST register, bit 0 nearest ``tdo``
   :header-rows: 1

   * - Bits
     - Capture-DR
     - Update-DR
   * - 0
     - done: the last run has ended
     - 1 starts a run
   * - 1
     - fail: some register file failed the last run
     - ignored
   * - 9:2
     - bank queue register files 0 to 7 failed
     - ignored
   * - 13:10
     - load data queue register files 0 to 3 failed
     - ignored
   * - 15:14
     - store data queue register files 0 and 1 failed
     - ignored

In BIST mode the functional logic of the core domain is held in reset, every
ready is low and every input is ignored. A run applies March C- to all 14
register files at once on ``clk``. Update-DR with bit 0 set drops the BIST
request, and the request rises at a later rising ``tck`` edge, once the TAP
sees the last run's acknowledge low. That is the next edge, or up to the third
after an earlier run that ``trst_n`` has not cleared. The run ends at most 647
``clk`` cycles after that edge, and done is captured set from two ``tck``
cycles after the end. With ``tck`` at 20 ns, a capture 45.4 ``tck`` cycles or
more after Update-DR therefore reads done set at 800 MHz, and one 40.9 cycles
or more after it at 900 MHz. No run starts while ``tck`` is stopped, so keep
``tck`` running until the run has started, at least three cycles after
Update-DR. In scan mode the ring domain is clocked from ``clk``, each
domain's reset is taken straight from its port, and ``scan_en`` selects
shift. The unit leaves either mode only through a core reset. A core reset
while the SCAN or BIST instruction is still loaded leaves the unit held, so
load another instruction first. To leave scan mode, load another instruction,
then assert ``ring_rst_n`` and ``rst_n`` together and release ``ring_rst_n``
first, so that the core fetches the ring's reset values and not the scan
residue.

From about three ``clk`` cycles after scan mode is set until the next core
reset, ``disp_ready``, ``st_ready``, ``mreq_valid``, ``vrf_valid`` and
``mrsp_credit`` are held low, also after another instruction has been
loaded, so no transfer starts from what the last scan load left. In that
time the other ``mreq_`` and ``vrf_`` outputs can carry that residue while
their valid is low. The rule of section `Ports`_ that they are zero while
their valid is low holds in functional operation. On the parts without
the scan exit fix (see `Parts`_) the core can run from the residue once another
instruction is loaded, with its readies and valids high and ``rst_n`` still
high, until the exit procedure's resets end it.

Parts
-----

Every part follows this interface. The parts differ in the value of ``ID``,
the IDCODE, the reset value of ``CREDITS`` and the range of ``BUSY``:

.. list-table:: Values by part
   :header-rows: 1

   * - Part
     - ``ID``
     - IDCODE
     - ``CREDITS`` reset value
     - ``BUSY`` range
   * - Release 1.1, 800 MHz
     - ``32'h564D_5501``
     - ``32'h1ADA_F001``
     - ``32'h8888_8888``, 8 credits a port
     - 1 to 15
   * - Release 1.2, 800 MHz
     - ``32'h564D_5501``
     - ``32'h1ADA_F001``
     - ``32'h8888_8888``, 8 credits a port
     - 1 to 31
   * - 900 MHz grade (release 1.3.1)
     - ``32'h564D_5501``
     - ``32'h1ADA_F001``
     - ``32'h8888_8888``, 8 credits a port
     - 1 to 31
   * - Release 1.4 spare base, 800 MHz
     - ``32'h564D_5501``
     - ``32'h1ADA_F001``
     - ``32'h8888_8888``, 8 credits a port
     - 1 to 31
   * - Release 1.4 metal revision, 800 MHz
     - ``32'h564D_5502``
     - ``32'h2ADA_F001``
     - ``32'h6666_6666``, 6 credits a port
     - 1 to 31
   * - Release 1.8, 800 MHz
     - ``32'h564D_5502``
     - ``32'h2ADA_F001``
     - ``32'h6666_6666``, 6 credits a port
     - 1 to 31

Every other register, reset value and port is the same on every part. The
spare base has release 1.2's function, so it has release 1.2's values.
``ID``, and the IDCODE's version field (bits 31:28), tell the metal revision
and release 1.8's part from the parts that reset to 8 credits. Releases 1.1
and 1.2 share their values, so ``ID`` does not tell them apart, and neither
``ID`` nor the IDCODE tells release 1.8's part from the metal revision.

Release 1.8's 800 MHz part and release 1.7's one-register-file derivative
carry the fixes of ``STATUS`` in a reset (see `Register ring`_) and of the
scan exit (see `Resets and test modes`_). Every other part keeps the
behaviour that those sections give for the parts without the fixes.

Each configuration fetch starts every port at its configured credits (see
`Memory requests`_), so each port of your memory must accept that many
requests. If your memory holds fewer than eight requests a port, write
``CREDITS`` and then ``COMMIT`` before the first dispatch on a part that
resets to 8 credits, and on every part if it holds fewer than six. An
instruction taken before the core sees the commit runs with the reset
credits (see `Configuration fetch`_).
