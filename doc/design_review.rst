Adhafera-VMU design review
==========================

The design plan was checked against the statement of work before design work
began, by working concrete cases through it and recomputing its budgets. Each
row below is a case that failed, with the fix that the design now carries and
the test or run that covers it. Rows R1 to R9 were found in the first pass and
rows R10 to R15 in a second pass over the revised plan. Rows D1 to D3, in
section `3:2 derivative`_, come from the review of the plan of release 1.5's
3:2 derivative, rows P1 to P5, in section `Low-power part`_, from the plan
of release 1.6's low-power part, and rows C1 to C4, in section
`Derivative with one register-file type`_, from the plan of release 1.7's
derivative with one register-file type. Rows F1 and F2, in section
`Core reset and scan exit`_, are faults of the released parts' core domain,
and every other fault held for the plan. Each is addressed in the design as
the Adhafera-VMU interface and the Adhafera-VMU specification describe.

Bench runs are named by their plusargs (``+test=NAME``). ``make model`` runs
the Murphi models ``murphi/vmu_issue.m`` (issue pipeline),
``murphi/vmu_link.m`` (response credits and write buffers) and
``murphi/vmu_config.m`` (configuration commit and fetch). The project checks
are the ``make`` targets ``check-scan`` (scan shift through every chain of a
netlist), ``check-bist`` (memory BIST on a netlist), ``check-reset``
(four-state simulation after each reset), ``check-bench`` (the bench in the
four-state simulator), ``check-modes`` and ``check-targets``. Sign-off checks are named as the sign-off command names
them (``ir``, ``slack``, ``gatesim``), and the final layout passed all of them
in signoff-07.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A store at 0x1000 with stride -1 and vl 4 writes bytes 0xFE8 to 0x1007,
       but the plan's range, with its ends swapped, missed loads of its first
       and last words. Without the factor of 8 a 256-element unit-stride store
       covered 263 bytes, and a store at 0xFF_FFFF_FFF8 with vl 2 wrapped and
       covered nothing.
     - high
     - The range is computed at 49 bits from d = 8 x (vl - 1) x stride, half
       open, and a range that leaves the 40-bit space covers all of it.
     - ``+test=hazards`` (negative stride against its first and last element,
       unit stride against its last word, a wrapping store, a stride of
       2\ :sup:`36` words), which also checks the reference model's range
       function on the same cases
   * - R2
     - Store S1, load L2 and store S3 on one array. S3 entered the table when
       it was accepted, so once S1 left, L2 overlapped the younger S3, which
       could not pass L2, and nothing moved again.
     - high
     - Instructions pass the range check in program order and a store enters
       the table there, so a load is only compared with older stores.
     - ``make model`` (``murphi/vmu_issue.m``, no deadlock with two table
       entries), and ``+test=hazards`` (store, load, store on one array with
       the store data held back)
   * - R3
     - Four single-element loads in slots 0, 4, 8 and 12 return in one cycle
       to one macro with the head last. A first-in first-out write buffer
       wrote the head fourth, and it reached ``vrf_`` in 9 cycles. Per-channel
       credits let a destination receive more responses than it could hold,
       so elements were lost and the drain hung, and with one credit the rate
       fell to one element per cycle.
     - high
     - Response credits are per destination, the write buffers hold D = 6,
       which the credit loop confirms, and each writes the element nearest the
       drain head first.
     - ``+test=head_latency``, ``FIGURE head_latency_cycles`` at most 7 in every run,
       4.00 elements per cycle in ``+test=workload``, and ``make model``
       (``murphi/vmu_link.m``, no overflow, no deadlock with D credits)
   * - R4
     - Back-to-back unit-stride stores sent one element per cycle when only
       the oldest store element could go, so the store data queue filled and
       ``st_`` fell to 64 bits per cycle.
     - medium
     - The second-oldest store element may go with the oldest, one from each
       store data macro, with both heads prefetched.
     - ``+test=stores`` (``st_`` takes two elements per cycle in steady
       state)
   * - R5
     - The configuration crossed by toggle synchronizer. After a core reset
       alone the core could run on the default 8 credits while the memory
       held 4, a ring reset alone could look like a new write, and a reload
       while store credits were out counted them twice and stopped the bank.
     - high
     - The core fetches the configuration by request and acknowledge after
       its own reset, before any ready rises, and after a commit only when
       idle with every request credit back. It keeps its copy while the ring
       is in reset.
     - ``+test=resets`` (core reset alone and ring reset alone in
       mid-traffic, with a non-default configuration and a transfer in the
       first cycle after), ``+test=ring`` (a commit while store credits
       are out), and ``make model`` (``murphi/vmu_config.m``, no reload with a
       credit out, and a core reset during a fetch)
   * - R6
     - With ``tck`` stopped and ``trst_n`` asserted at power-up, TAP flops with
       synchronous reset came up random and could select BIST. BIST entered
       with five entries in bank queue 2 overwrote them, and they went out as
       address 0, tag 0.
     - high
     - The TAP state and instruction sit on asynchronous-reset flops cleared
       by ``trst_n``. BIST mode holds the core domain's functional logic in
       reset with every ready low, and only a core reset leaves the mode.
     - ``make check-reset`` (``tck`` stopped while ``trst_n`` is asserted),
       ``+test=tap`` (BIST loaded in mid-traffic, no transfer until a
       core reset), and ``make check-bist`` on the final netlist
   * - R7
     - The ring domain's flops cannot fill a chain, so a chain crossed from
       ``clk`` to ``ring_clk``. With both clocks running apart in shift, the
       ring flop took the old or new bit by phase, and timing never checked
       the crossing.
     - high
     - In scan mode a clock mux drives the ring domain from ``clk``, so shift
       and capture are timed with one clock across the lockup latches.
     - ``make check-scan`` through all 24 chains on the final netlist, and
       the sign-off ``slack`` check, which times the lockup-latch paths in
       shift and capture at SS and FF
   * - R8
     - A 50 um bump checkerboard with a bump at the die centre put three bumps
       on the 188 x 94 um outline, one rail on a single bump, and the drop
       reached 3.4% to 4.1% at 1.25 times the power. The other phase gave four
       per rail, but one bump landed on the monitor keep-out.
     - high
     - The array phase puts the die centre between four bumps, M8 and M9 give
       each rail at least 15% of their area, the straps carry the keep-out
       bump's current to via stacks outside the halo, and the sources are
       generated from the die size.
     - The sign-off ``ir`` check from the first routed layout on, with the
       sources that ``make flow-power`` places by the bump rule
   * - R9
     - With the synchronizer's second stage a scan flop with synchronous
       reset, the domain reset and the ready gates rose two clock edges after
       the reset port fell, or never with the clock stopped, so a port could
       accept a transfer in reset.
     - medium
     - Both synchronizer stages are the kit's asynchronous-reset flops, off
       the chains, and every ready is gated by their output.
     - ``+test=resets`` (each reset asserted with a transfer offered in the
       same cycle), and ``make check-reset``
   * - R10
     - A configuration commit did not stop dispatch. Under a sustained stream
       the unit was never idle and the commit never applied, or the hash could
       change under traffic and let a younger store to one word pass an older
       load to the same word through another bank.
     - high
     - Dispatch is held from the commit until the fetch ends, and the fetch
       starts only when the unit is idle with every request credit back.
     - ``+test=ring``, and ``make model`` (``murphi/vmu_config.m``, the
       commit applies, no change while an element is queued or a credit is
       out, and a commit during a fetch)
   * - R11
     - Unaligned unit-stride loads with the hash masks {0, 3}, {1, 4},
       {2, 5} and a start at word 1 put two lanes on one bank every 32 words,
       and the rate fell to 3.56 elements per cycle.
     - medium
     - An address buffer between the generator and the bank queues writes up
       to one element per bank per cycle, so a deferred lane is written
       alongside the next four.
     - ``+test=ring``, which measures 4.00 elements per cycle with that hash
   * - R12
     - Leaving scan mode through a core reset alone made the core fetch scan
       residue from the ring registers as its configuration.
     - medium
     - The test procedure asserts ``ring_rst_n`` and ``rst_n`` together and
       releases ``ring_rst_n`` first. The specification states the procedure.
     - ``+test=tap``, which leaves scan mode by the procedure and checks the
       fetched configuration, also run on the routed netlist by the sign-off
       ``gatesim`` check
   * - R13
     - Scan and BIST modes decoded combinationally from the instruction could
       glitch at Update-IR. A pass from IDCODE to BYPASS could pulse BIST
       mode and set the test hold in mid-traffic.
     - high
     - Each mode is a ``tck`` flop loaded at Update-IR and cleared by
       ``trst_n``, which drives its named buffer.
     - ``make check-modes`` (each mode buffer driven by a ``tck`` flop),
       ``+test=tap``, and ``make check-reset``
   * - R14
     - BIST ended by ``trst_n`` alone, or by loading BYPASS, while six loads
       for one destination are outstanding. If the end of BIST mode released
       the test hold, the readies would rise over a core whose queues the
       BIST run had left in reset, and the outstanding responses would meet
       no entry.
     - medium
     - None needed. The test hold is cleared only by the core reset, after
       the mode flop has been cleared, so the readies stay low until
       ``rst_n`` is pulsed.
     - ``+test=tap`` (six loads outstanding, BIST loaded, then ``trst_n``
       alone, then BYPASS, and no ready until ``rst_n``)
   * - R15
     - Frames to other nodes pass through while this node's ``ring_rst_n``
       alone is asserted. The node counted byte positions from the first
       edge after reset with ``ring_in_valid`` high, so a payload byte of the
       passing frame was taken as byte 0. A payload byte of 0x00 made the
       node take the rest as its own frame, and a write with an address
       below 8 was applied at position 9.
     - high
     - After reset the node neither decodes nor forwards a byte until it has
       sampled ``ring_in_valid`` low, so every frame is taken or forwarded
       whole or not at all (interface, Register ring). Changed after RTL
       freeze, in ``rtl/vmu_ring.sv``.
     - ``+test=resets`` (release at each of the ten byte positions of passing
       frames, a release where the next bytes are 0x00 and a write header,
       and a frame for this node in the first cycle it can take), which
       fails with the guard removed

Rows R14 and R15 are the fifth and sixth cases of the second pass. One more
RTL change after freeze came from the equivalence proofs rather than a review
case. With 24 entries the range table read its valid bits and last sequence
numbers through 5-bit pointers, so the RTL had reads past the last entry that
gave x, and the proofs needed x to be taken as don't-care. The table now
selects its head and second entries by comparison, no read leaves the array,
and the synthesized and final netlists are proved with x free.

These budgets were recomputed and held: the macro area of 2,221.6 um2, the pin
counts of 1,288 north, 512 south and 74 west and their fit on M5 at two tracks
per pin on each side of the keep-out, the inside windows of 565 ps north and
765 ps south before OCV, the 240 ps derated register-file clock to output, the
one-cycle issue loop at about 1.0 ns of 1.16 ns with 250 um of wire, the 2.4%
drop limit at the stream's own power, and a hold-buffer share of about 7% with
the write masks tied and the macro clocks on the register tree.
In the final layout (route-09) the hold buffers take 5.2% of the cell area
with hold repaired to a 10 ps margin, under the 8% that ``make
check-targets`` allows (5.8% at freeze, route-05).

Functional ECO
--------------

The plan of the functional ECO that widens the bank-busy time to 1 to 31
cycles on release 1.1's routed layout was checked in the same way before the
ECO was made. It found four high-severity faults and one low-severity fault,
and the ECO carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - In the patched RTL a bank is available only when all five timer bits
       are zero, so ``issue`` depends on the new fifth bit. A comparison
       register by register then reports every register fed by ``issue`` as
       changed (port registers, bank queue heads and pointers, store data
       queue heads, credit and sequence counters), and copying their cones
       brings the one-cycle issue pick and about two thousand registers into
       the patch.
     - high
     - Only the cones of the registers whose next state the RTL change
       touches are copied (``eco/registers.txt``). The new bit joins the
       existing timer-zero logic as one AND gate for each bank on the readers
       of timer bit 0 (``eco/terms.txt``), and the patch script stops if any
       other register's next state differs.
     - The routed netlist's equivalence with the patched RTL (``make
       eco-own-checks``) and sign-off's ``equiv`` and ``rtl`` in the ECO's
       configuration. Patch size in the run records eco-02 to eco-05.
   * - E2
     - The new bit of ``busy_time`` is on the ring tree, the fetched and core
       copies sit behind their clock gates, and a timer bit clocked from a
       nearby bank queue's gated head clock keeps its value while the head
       waits. The timer then reads 11111, counts down again and the port
       never sends.
     - high
     - Each new flop takes the clock net of the other bits of its register
       (``eco/new_flops.txt``), and is listed under the clock-tree exception.
     - ``+test=busy`` at busy times 16, 24 and 31 in sign-off's ``gatesim``
       on the ECO's netlist, ``crossings`` and ``equiv``.
   * - E3
     - The released ECO stage reads a routed database. Given the patched one
       with its new nets unrouted, it finds nothing failing and copies its
       input, which leaves opens and no fill. If something fails, it leaves
       the patch's nets out of its list of touched nets and stops on
       unrouted nets.
     - high
     - The functional edit is a round of its own (``eco/functional.tcl``):
       fill out, incremental routing started, edit, placement with the other
       cells locked, wires taken off the changed nets, incremental routing
       ended, detailed routing and fill. The released ECO stage runs on its
       result.
     - Sign-off's ``routing`` check in the ECO's configuration, and the run
       record eco-05.
   * - E4
     - The frozen placement check fails on any start cell that was removed or
       moved, and the patch sweeps dead gates while the timing stage moves
       cells (29 in its first run).
     - high
     - The swept, resized and moved cells of both rounds are listed under
       the exception, group by group with the reason, in
       ``signoff/vmu_eco_frozen.toml``, which ``make eco-handoff-views``
       writes from the rounds' change lists.
     - Sign-off's ``frozen`` check under ``--release`` (release-1.2).
   * - E5
     - Chains hold 454 and 455 flops. Eleven new flops given each to its
       nearest chain can put nine on one chain (463), past the spread of 8,
       and an added flop with an inverted output also inverts its chain's
       ``scan_out``.
     - low
     - Each new flop goes into the chain that costs the least added wire
       while all 24 chains stay within 8 flops of each other. The chains file
       and the integration notes' chain table are written again from the
       result.
     - ``make check-scan`` and ``make check-targets`` on the ECO's netlist and
       layout (``make eco-own-checks``).

900 MHz speed grade
-------------------

The plan of the 900 MHz grade of release 1.2 was checked against the
requirements, the released run records, constraints, flow settings and
views before the grade was laid out. It found four high-severity faults
and one low-severity fault; the grade carries each fix. The grade's own
page, the Adhafera-VMU 900 MHz speed grade, derives its budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The floorplan check divides cells, taps and macros by the rows less
       the keep-out and halo (18,375 um2) and allows 58.5% routed. Release
       1.2 stands at 57.3%, about 220 um2 under the bound, so 3 to 5% of
       growth, spare cells and an ECO setup target of 55 ps that drives
       upsizing at 1.111 ns land at 58.6 to 59.5%.
     - high
     - An area budget of about 220 um2 over release 1.2, checked at the
       first placement; threshold voltage before sizing; the grade's own
       ECO setup target of 10 ps, set from its flow against sign-off; no
       spare cells.
     - The floorplan check and ``check-targets`` on the grade's placed and
       routed layouts (``make grade-place``, ``make grade-own-checks``): run
       grade-03 at 54.7% placed and 57.2% routed, 8,160.2 um2 of cells
       against release 1.2's 8,176.5 um2; the goal ``cell_area_um2`` at most
       8,396.5 um2 in the grade's sign-off.
   * - S2
     - The head-latency path was planned from signoff-06 (+103.7 ps);
       release 1.1's layout reads +92.8 ps and the ECO's flow +76.1 ps, so
       at 1.111 ns it is near -46 ps. The planned fallback, a pipeline stage,
       would raise the head latency past the specification's 5 cycles, and
       faster cells there draw hold buffers onto the register files' 50 ps
       hold.
     - high
     - The released figures; an RTL fix only if the first timing shows the
       class beyond synthesis, threshold voltage and sizing, keeping the
       cycle count. None was needed.
     - Run first-timing-900 (-62.9 ps on release 1.2's layout), the grade's
       layout (+17.8 ps, grade-03), the bench's head-latency figure at
       1.111 ns (5 cycles in every run) and the grade's sign-off slack.
   * - S3
     - In the released slow Liberty ``st_mask[1]``, ``st_valid`` and
       ``vrf_ready`` need 448.0, 425.0 and 381.6 ps of setup, which behind
       450 ps outside leaves about -75, -59 and -16 ps at 1.111 ns; the plan
       did not list them.
     - high
     - The first timing lists every class under 0 with its fix; the south
       inputs keep the ports' valid/ready timing.
     - Run first-timing-900 (``st_mask`` -68.5 ps, ``st_valid`` -55.7 ps,
       ``vrf_ready`` +9.6 ps on release 1.2's layout), the grade's port
       budgets and sign-off slack (``st_valid`` +16.4 ps on grade-03), and
       its timing-model check.
   * - S4
     - The released mode and flow constraints set ``core_period 1250``
       and the hand-off SDCs copy their text. A variable in them changes
       the rebuilt views of releases 1.1 and 1.2; reading the same files
       for the grade writes 1,250 ps into its views.
     - high
     - The released constraints stay byte for byte; the grade's stand in
       ``constraints/grade900/``, set the period and source the released
       pieces; the hand-off takes the constraint folder as a variable.
     - ``rebuilt`` of ``vmu``, ``vmu_eco`` and ``vmu_900`` in run
       release-1.3.
   * - S5
     - The scan chain file lies in the flow's work folder, shared by every
       flow variant, so the grade's placement would overwrite release 1.1's
       chain file, which the scan check and the ECO's patch read.
     - low
     - The grade's flow runs in a work folder of its own
       (``build/flow900``).
     - Run release-1.3, which rebuilds all three layouts in one tree with
       the scan check on each.

Spare cells and metal revision
------------------------------

The plan of release 1.4, spare cells in release 1.2's routed layout and a
metal-only revision on that layout, was checked against the kit's LEF, the
project's checks, the released parts and the run records before the spare
cells were placed. It found four high-severity faults, and release 1.4
carries each fix. The Adhafera-VMU specification, sections Spare cells and
Metal revision, describes the result.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The group as first listed (INV, BUF, NAND2, NOR2, AND2, OR2, AOI21,
       OAI21, AO22, XOR2, XNOR2, two ``SDFHx1``, an ``ICGx1``, LVT INV, BUF
       and NAND2, two ties) is 2.46 um2 in x1 cells. 100 groups take
       246 um2, 3.0% of 8,176.5 um2, and add 1.34 points to the routed
       57.3%, so the floorplan check fails at 58.6% against 58.5%.
     - high
     - Groups sized from the kit's LEF: seven RVT and three LVT logic cells
       and two ties in every group (0.948 um2), two ``SDFHx1`` and an
       ``ICGx1`` in every fourth (0.991 um2), with AND, OR, XOR and XNOR
       built from these. 120 um2 in all, about 58.0% routed.
     - The floorplan check on the routed layouts of both configurations
       (signoff-spare-01, signoff-metal-01), and the area in the spare
       report.
   * - M2
     - Every flop is an ``SDFHx1`` and the chain check collects every SDFH,
       so spare flops on no chain fail it (50 missing). Plain ``DFFHQN``
       spares would pass, but a used one cannot be stitched in metal, and
       full scan is lost.
     - high
     - ``SDFHx1`` spares with clock, data, scan input and scan enable tied
       low. The chain check exempts only a scan flop whose clock is tied,
       and a used spare is stitched into the nearest chain in metal.
     - The floorplan check's chain check (``make check-targets``) on both
       layouts, and its bad case
       ``tests/cases/check_scan/used_spare_off_chain``, a used spare left
       off every chain, which fails it (``make own-checks-bad``).
   * - M3
     - The revision resets ``CREDITS`` to six, but releases 1.1 and 1.2 and
       the 900 MHz grade reset to eight. In a chip whose memory holds six
       requests a port, a part with eight sends eight requests before the
       first credit returns from a slow memory at a busy time of 2, two more
       than the memory can hold. The figure at a busy time of 1 also moves:
       six credits cover a return within 4 cycles, not 6.
     - high
     - The Adhafera-VMU integration and the Adhafera-VMU 900 MHz speed
       grade say that such a chip writes and commits ``CREDITS`` before the
       first dispatch on the parts that reset to eight, and that ``ID``
       tells them apart. The specification, section Request credit loop,
       gives both busy times at six credits.
     - The bench's reset-value checks of ``CREDITS`` and ``ID`` on the
       revision (``+test=ring``), and the table of parts in the
       integration, section Parts.
   * - M4
     - Run eco-05 took the wires off 684 nets and sign-off counted 909
       rerouted, because the router moves neighbouring wires too. A plan
       that argues closure only for the ring and TAP logic misses paths
       whose wiring moved, and a size goal set to the touched count fails.
     - high
     - The goal on rerouted nets allows for the neighbours, as release
       1.2's ECO does, and the whole block is timed in all four modes at SS
       and FF.
     - The revision's sign-off slack in every mode and corner, and its size
       goals (signoff-metal-01).

3:2 derivative
--------------

The plan of release 1.5, a layout of release 1.4's 800 MHz part in a 3:2
outline, was checked against the statement of work, the specification's sections
Floorplan, Pins, Power grid and bumps and Spare cells, the floorplan, pin,
grid, bump and spare scripts, the floorplan check and the sign-off command's
frozen comparisons before the derivative was laid out. It found three
high-severity faults, and the derivative carries each fix. The north edge's
pin segments and slots, the keep-out and bump rules, the macros' fit, the
pin order with a third layer, the spare area against the routed bound and
the unchanged constraints were recomputed and held, with two figures
corrected: each request port's segment overflows M5 and M7 on its own, and
the drain's segment uses 94% of its M5 slots. The Adhafera-VMU
specification, section 3:2 derivative, describes the result.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The floorplan check failed every die whose width is not twice its
       height ("die ... is 2:1"). It always read the released flow settings,
       so it compared the derivative with the 197.64 x 98.82 um die, and it
       read only ``export`` lines, so a settings file that includes the
       released one and overrides it left it without keep-out or
       utilization settings, and it could not run. It checked neither pin
       layers nor tracks, and the released pin script dropped to three
       tracks a pin without stopping when a segment was full.
     - high
     - The aspect ratio is a setting, ``DIE_ASPECT`` (2 for the released
       parts, 1.5 for the derivative), and each part's check reads that
       part's settings with includes followed. M3 is the north edge's third
       layer (``PIN_NORTH_LAYERS`` = M5 M7 M3) and no pin goes over the
       keep-out's shadow. The pin script stops with an error where a pin
       would get fewer than four tracks, and the check holds each edge's
       pins to its layers and every pin to four tracks.
     - The floorplan check on the derivative's placed and routed layouts
       and on the released layouts, and its bad inputs
       ``tests/cases/floorplan_3to2_bad``, which fail it (``make
       own-checks-bad``)
   * - D2
     - The outline as first written missed the die-area goal. Release 1.2's
       19,530.8 um2 at 3:2 is 171.16 x 114.11 um, on neither the site nor
       the row grid. Rounding the height up to 423 rows and keeping 3:2
       gives 19,563 or 19,569 um2, and 171.126 x 114.21 um gives
       19,544.3 um2, each over ``die_area_um2`` at most 19,540 um2.
     - high
     - The die is stated exactly, 170.91 x 113.94 um (3,165 sites by 422
       rows, 3:2, 19,473.5 um2), and the core, keep-out, halo, pin segments
       and bump sites are derived from it.
     - The sign-off goals ``die_area_um2`` and ``die_aspect`` of
       ``signoff/vmu_3to2.toml``, and the floorplan check's utilization
       bounds on the derivative's placed and routed layouts
   * - D3
     - Spare cells put in at placement join the scan chains. The scan
       stitcher runs after global placement and stitches every ``SDFH``
       instance, so spare flops placed before it are stitched behind
       lockup latches on their tied clocks, the scan check fails and the
       spare report counts them as used. Placed after it but before the
       clock tree, a fixed spare flop stops the tree step, and without that
       protection repair may buffer the spares' tie nets, which the spare
       report rejects.
     - high
     - The spares go into the filler of the derivative's routed layout with
       the spare base's scripts, as in run spare-02.
     - The chain check (``make check-targets``), the scan shift simulation
       (``make check-scan``) and the spare report on the derivative's
       routed layout

Low-power part
--------------

The plan of release 1.6, power recovery on a new layout of the metal
revision's function, was checked against the metal revision's power by
class, unit and clock gate (run lp-baseline), the flow's settings and the
project's checks, and each lever was then measured on routed layouts (runs
lp-01 to lp-05b). Rows P1 to P5 are the cases that changed the plan. The
Adhafera-VMU specification, section Low-power part, describes the result.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan left the registers' clock gates to synthesis. A gate that
       synthesis infers ties its test enable low, so in scan shift a
       register whose enable is low holds its value and its chain breaks.
     - high
     - The gates are written in the RTL (``lowpower/clock_gates.patch``),
       each the project's ``vmu_clock_gate`` with ``scan_en`` as its test
       enable like the released gates, in front of a group whose next state
       holds while the enable is low, and they are proved register by
       register against the revision's RTL with the gates taken as enables.
     - The gate proof of the patched RTL against the revision's (``make
       lp-gate-proof``), the scan shift simulation through the 24 chains
       (``make check-scan``), BIST with and without a stuck cell (``make
       lp-bist-rtl``, ``make check-bist``) and the faults of
       ``signoff/vmu_lp.toml``, with the count gate's miss of the
       register-file read listed
   * - P2
     - The plan counted on threshold voltage, but sign-off takes power at
       the typical corner, where the standard cells leak about 0.013 mW,
       0.1% of their 10.863 mW. An estimate on the slow libraries would
       show a saving that sign-off never sees.
     - low
     - No change of threshold voltage. The project's own estimate uses the
       typical corner and the workload's activity, and it was set once
       beside sign-off's figure on metal-07.
     - The standard cells' leakage in run lp-baseline, and the own estimate
       on metal-07 (``make metal-power-estimate``: 40.108 against
       39.949 mW)
   * - P3
     - The plan held the routed ECO's setup target responsible for
       upsizing, but the ECO has never repaired setup in this lineage. The
       margin comes from synthesis's late derate of 1.10 over the
       constraints' own, and area cut at synthesis can take the placed
       utilization under the floorplan check's floor.
     - medium
     - The derate was measured on two placements and rejected, and
       synthesis keeps 1.10 (``LOWPOWER_LATE_DERATE``). The setup guard is
       a sign-off goal, ``setup_slack_ns`` at least +20 ps.
     - The two pairs of run lp-02, the setup goal of
       ``signoff/vmu_lp.toml`` in sign-off, and the placed utilization
       bound of the floorplan check
   * - P4
     - A saving judged before routing misses what the clock tree and the
       ECO add. In lp-01 the registers took 1.022 mW less, but the tree grew
       by 0.187 mW to reach the new gates.
     - high
     - Each lever is judged with sign-off's power check on the routed
       layout after the ECO and the spares, against metal-07 (``make
       lp-power-table``), and a lever smaller than the placement's noise on
       two placements.
     - The power tables of runs lp-01 to lp-05b and lp-07
   * - P5
     - The plan asked for fewer, slower delay cells, but the platform bars
       ASAP7's delay cells, so hold repair keeps BUFx2, and the chains were
       already stitched in placement order. The scan-path hold buffers come
       from chain neighbours on different clock leaves.
     - low
     - The chains were reordered after the tree so that neighbours share a
       leaf (``flow/scan_reorder.tcl``), which removed most hold buffers on
       scan inputs but saved no power, since those take 0.039 mW, and cost
       setup before the ECO (+69.7 to +45.1 ps). ``SCAN_REORDER`` stays 0.
     - The hold buffers on scan inputs of runs lp-04b and lp-05b (1,914 to
       430 and 2,278 to 414), and the chain check (``make check-targets``)
       and the scan shift simulation (``make check-scan``), which a
       reordered layout must pass

Derivative with one register-file type
--------------------------------------

The plan of release 1.7, a derivative of the low-power part with its bank
queues on the 64 x 64 register file, was checked against the locked limits,
the low-power patch, the register-file wrappers and BIST engine, the macro
and pin scripts, the gate proof and the run records of the 3:2 derivative
and the low-power part. Rows C1 to C4 are the cases that changed the plan.
The macro area and power, the BIST run length, the outline estimate, the
keep-out, the bump sites, the room for the north pins and the estimate of
the drop held. The Adhafera-VMU specification, section Derivative with one
register-file type, describes the result.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The function could not be proved equal with BIST in the cone. The
       low-power part's 32 x 46 collar drops the engine's upper addresses
       (``collar_write <= bist_write & ~bist_address[5]``) and holds a
       5-bit address, while the 64 x 64 collar writes all 64 words with
       ``{64{collar_data}}``. At engine address 40 the two designs' write
       enables, address top bits and data top bits differ, and the fail
       flags read bits that the mapping leaves free, so the TAP's BIST
       register and ``tdo`` differ. A proof of every register, port and
       register-file pin fails, and the released gate proof rejects a pair
       of black boxes of different masters.
     - high
     - The function is proved with BIST held off in both designs and the
       register files paired by instance, the derivative's pins
       zero-extended (``scripts/rf64_proof.py``). The collars' BIST
       registers and fail flags are named as changed by design and are
       covered by the bench's BIST runs, a comparison of the two macro
       models, and BIST through the TAP with a stuck cell in a used word and
       bit and one in the upper half.
     - The derivative's proof against the low-power RTL (``make
       rf64-proof``) and its bad case ``tests/cases/rf64_proof``, a dropped
       tie, which fails it (``make rf64-proof-bad``), the model comparison
       (``make rf64-model-lemma``), and the BIST check with both stuck cells
       on the patched RTL (``make rf64-bist-rtl``) and on the routed
       netlist (``make rf64-own-checks``, signoff-rf64-02), which also
       catches the fault ``rf64_bank_collar_drops_upper_half``
   * - C2
     - The plan put the 64 x 64 wrapper in each bank queue, but the bank
       register files sit in the ``g_bank`` loop of ``vmu.sv`` as
       ``g_bank[k].u_bank_rf``, and the power patch adds ``reset_n`` and
       ``test_enable`` to them. An open ``reset_n`` leaves the collar gate's
       enable unknown, and the four-state bench on lp-06's routed netlist
       hung on that (watchdog at cycle 5731). New instance names would break
       the crossing entry on ``g_bank[*].u_bank_rf.bist_fail``, the
       stuck-cell check and the proof's pairing. The power patch's
       collar-gate fault patches only the 32 x 46 wrapper, so 14 gated
       collars would have had no planted fault.
     - high
     - ``rf64/one_register_file.patch`` replaces the instance in the
       ``g_bank`` loop under the same name, connected as the power patch
       connects the data queues' wrappers, with the ties there. The
       collar-gate fault moves to ``vmu_rf_64x64.sv``
       (``tests/faults/rf64_collar_gate_no_command.patch``).
     - The four-state bench on the patched RTL and on the routed netlist
       (``make rf64-own-checks``), the crossings check in sign-off, and the
       fault ``rf64_collar_gate_no_command``, which the BIST check with a
       stuck cell catches (``make rf64-bist-rtl``), in signoff-rf64-02
   * - C3
     - Pins placed afresh from the port list reversed 20 north M5 and M7
       pairs of the released layout and swapped 37 more in the 3:2
       derivative's first sign-off (105 pins out of order), and the
       low-power part's settings name no source for the pin order. The
       macro script sorted the macros by master (``fakeregfile_32x46``
       meant a bank queue), so with no 32 x 46 left the bank queues fell
       into the load data queue's group, found no loop index and stopped
       the floorplan.
     - high
     - The pin script takes its order from the low-power part's LEF by
       track (``PIN_ORDER_LEF`` = ``views/lp/vmu.lef``,
       ``PIN_ORDER_BY_TRACK`` = 1), as the 3:2 derivative's settings do.
       The macro script finds the macros by generate loop, which leaves the
       released placements as they are, and the floorplan check holds every
       macro to the settings' ``MACRO_MASTERS``.
     - The frozen check of ports and pin order against lp-07 in sign-off
       (signoff-rf64-02), the low-power part's four floorplan databases
       rebuilt with equal md5 sums by the new macro script, and the
       floorplan check's master item, whose bad input
       ``tests/cases/floorplan_rf64_bad`` (a bank queue on the 32 x 46
       master) fails it (``make rf64-floorplan-bad``)
   * - C4
     - The 800 MHz limits hold a die-area goal of at most 19,540 um2.
       Copied word for word beside a new goal, they would fail the
       derivative's die of about 21,900 um2, and a locked file can be
       neither overridden by an include nor loosened.
     - high
     - The derivative's locked limits, ``signoff/vmu_rf64.limits.toml``,
       replace that goal with the new die's, at most 22,300 um2, and add
       the 2:1 aspect, 1.99 to 2.01, as the 3:2 derivative's do. The die
       is 209.52 x 104.76 um, 21,949.3 um2.
     - The goals ``die_area_um2`` and ``die_aspect`` of
       ``signoff/vmu_rf64.toml`` in the derivative's sign-off
       (``make signoff-rf64``, signoff-rf64-02)

Core reset and scan exit
------------------------

Two faults of the core domain hold on releases 1.1 (route-09) and 1.2
(eco-05), the 900 MHz grade, release 1.4's spare base and metal revision,
release 1.5's 3:2 derivative and release 1.6's low-power part. Release 1.8's 800 MHz part (run fix800-01) and release
1.7's one-register-file derivative (run rf64-03) carry both fixes, which
``eco/reset_and_scan_exit.patch`` makes on the metal revision's sources. The
Adhafera-VMU integration, section Parts, tells a chip what the other parts
show.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The clock gate of the published copy of the error counts
       (``status_corrected``, ``status_uncorrectable`` in ``vmu_config.sv``)
       was enabled by ``publish & reset_n``. In a core reset the copy held
       the counts from before the reset, or its unknown power-up content,
       and the ring kept copying it, so ``STATUS`` showed them for as long
       as the reset lasted. After all three resets the ring could also take
       a copy that the core had made before them.
     - medium
     - The copy's gate opens on ``publish`` alone, so the core loads the
       cleared counts in a core reset too, only between an acknowledge and
       the next toggle, when the ring does not sample it. The ring drops the
       first copy after its own reset (``status_fresh`` in
       ``vmu_ring.sv``) and takes the next. ``STATUS`` reads zero from at
       most 10 ``ring_clk`` cycles after a core reset begins.
     - The status cases of ``+test=resets`` (power-up with ``rst_n``
       held, a core reset alone over non-zero counts read every 10
       ``ring_clk`` cycles, and every reset with ``rst_n`` released 3
       ``ring_clk`` cycles after ``ring_rst_n``), and the sign-off faults
       ``tests/faults/fix_status_copy_held_in_reset.patch`` and
       ``tests/faults/fix_status_stale_after_ring_reset.patch``, each of
       which undoes one half of the fix and must fail it
   * - F2
     - The test hold (``u_test_hold.hold``) is a scan flop on a chain. A
       last scan load that left it 0 released the core from scan residue
       once another instruction was loaded, with ``rst_n`` still high, so
       the readies could rise and ``mreq_valid``, ``vrf_valid`` and
       ``mrsp_credit`` could go high before the exit procedure's resets.
     - high
     - The test hold stays on its chain, so the tester still sets the
       core's reset in capture. A scan exit hold behind a two-flop
       synchronizer of scan mode, kept off the chains by
       ``flow/scan_rules.tcl``, holds the core in reset outside scan mode
       from about three ``clk`` cycles after scan mode is set until a core
       reset, and holds ``disp_ready``, ``st_ready``, ``mreq_valid``,
       ``vrf_valid`` and ``mrsp_credit`` low meanwhile.
     - The scan shift check with its exit (``make check-scan
       CHECK_SCAN_EXIT=1``) on the routed netlists of fix800-01 and
       rf64-03, and ``make check-scan-exit-bad``, which must fail on the
       metal revision's netlist for an open port
