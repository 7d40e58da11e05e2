Adhafera-VMU release notes
==========================

Release 1.8
-----------

Release 1.8 fixes two faults of the core domain and lays out the 800 MHz
part again with the fixes, in the metal revision's place. The
one-register-file derivative of release 1.7 is laid out again with them
too. The release run, ``make signoff`` of all nine layouts from a clean
clone under the release bars, has not been made yet, so release 1.8 is not
yet released.

Faults fixed
~~~~~~~~~~~~

* ``STATUS`` in a core reset. The published copy of the error counts had no
  reset, and its clock gate was enabled by ``publish & reset_n``, so while
  ``rst_n`` was held ``STATUS`` showed the counts from before the reset, or
  power-up content, and after all three resets the ring could take a copy
  made before them. The copy's gate now opens on ``publish`` alone, and the
  ring drops its first copy after a ring reset. ``STATUS`` reads zero from
  at most 10 ``ring_clk`` cycles after a core reset begins.
* The scan exit. The test hold is a scan flop, so a last scan load that
  left it clear released the core from scan residue as soon as another
  instruction was loaded, with ``rst_n`` still high, and the memory request
  valids, the drain valid and the response credits were never gated. A
  scan exit hold with a synchronizer of scan mode, off the chains, now
  holds the core in reset outside scan mode and closes the readies,
  ``mreq_valid``, ``vrf_valid`` and ``mrsp_credit`` from about three
  ``clk`` cycles into scan mode until the core reset. The test hold stays
  on its chain, so the tester still sets the core's reset in capture.

What changed
~~~~~~~~~~~~

* RTL: ``eco/reset_and_scan_exit.patch``, applied after the metal
  revision's patch, and after the derivative's own patch for the
  derivative. ``flow/scan_rules.tcl`` keeps ``u_test_hold.scan_exit_hold``
  and ``u_test_hold.u_scan_mode_sync`` off the chains; released RTL has no
  such flops, so the released layouts are unchanged.
* Test: ``eco/reset_and_scan_exit_bench.patch`` starts the bench's reset
  run with the status cases (power-up with ``rst_n`` held, a core reset
  alone over non-zero counts, and every reset with ``rst_n`` released three
  ``ring_clk`` cycles after ``ring_rst_n``). It fails on the unfixed
  revision in the four-state simulator, and the two sign-off faults that
  each undo one half of the status fix fail it. The scan shift check tests
  the exit with ``CHECK_SCAN_EXIT=1``, and ``make check-scan-exit-bad``
  requires it to fail on an unfixed netlist; it failed on the metal
  revision's and the low-power part's routed netlists.
* The 800 MHz part of release 1.8 (``signoff/vmu_800.toml``, layout run
  fix800-01, DEF md5 ``427863da``, views in ``views/800/``) is a new layout
  of the metal revision's sources with the fixes, through the released flow
  and settings, with the spare groups in the routed filler. Its outline,
  ports, pins, pin order, keep-out, bumps, ``ID``, IDCODE and reset credits
  are the metal revision's. A metal-only change of the revision was tried
  first and missed the north edge's output budget by 479 ps or more (run
  metal2-01).
* The one-register-file derivative is run rf64-03 (DEF md5 ``a8587a4c``).
  Its proof now compares it with the low-power part's RTL with the same
  fixes.
* ``make ci`` runs the part's lock, design, bench and placement as a sixth
  group, and ``make signoff`` ends with the part's sign-off (``make
  signoff-fix800``).

Sign-off
~~~~~~~~

Runs signoff-fix800-01 and signoff-rf64-04 (``make signoff-fix800`` and
``make signoff-rf64`` with ``SIGNOFF_FLAGS="--record -j 6"`` at commit
``2b73bce``) ended ``SIGNOFF PASS`` with 31 checks passed each, the faults
5 of 5 and 24 of 24, and every own check passed, the scan exit included.
Under the release bars at commit ``b78734d`` each ended ``SIGNOFF PASS``
with 32 checks passed and the record compared (runs signoff-fix800-02 and
signoff-rf64-05).

.. list-table:: Sign-off figures of the parts with the fixes
   :header-rows: 1

   * - Figure
     - 800 MHz part (signoff-fix800-01)
     - Derivative (signoff-rf64-04)
   * - Setup slack at SS
     - +59.2 ps
     - +69.1 ps
   * - Hold slack at FF
     - +9.2 ps
     - +9.4 ps
   * - Power at the workload
     - 39.952 mW
     - 46.598 mW
   * - Static IR drop, worst rail
     - 1.81%
     - 2.00%
   * - Routed utilization
     - 57.5%
     - 57.7%
   * - Hold buffers
     - 4.06% of cell area
     - 4.79% of cell area

Parts that keep the faults
~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.1 and 1.2, the 900 MHz grade, release 1.4's spare base and metal
revision, release 1.5's 3:2 derivative and release 1.6's low-power part
keep both faults; their layouts rebuild bit for bit as released. On them
``STATUS`` can show pre-reset counts or power-up content during and just
after a core reset, and after a scan test the core can run from scan
residue until the exit procedure asserts ``rst_n``. The integration notes,
section Parts, give what a chip does on them.

Known weaknesses
~~~~~~~~~~~~~~~~

* The scan exit's gating and the scan exit hold show only in a netlist with
  chains, so no sign-off fault covers them; the project's scan exit check
  on the routed netlist does.
* Between scan mode and the core reset, the other ``mreq_`` and ``vrf_``
  outputs can carry residue while their valid is low.
* Mutants that survive: on the 800 MHz part 29 (write buffer, as since
  release 1.1) and 107 (the BIST engine's write strobe stuck at 1 in the
  March state); on the derivative 28, 93, 105 and 106, as listed at release
  1.7.
* The specification's figure of 643 busy cycles for the BIST engine
  disagrees with the RTL's 644 (1 + 640 + 3), and is left as found.

Release 1.7
-----------

Release 1.7 adds a derivative of the low-power part for a chip built from
one register-file type, the 64 x 64 two-port register file. Its eight bank
queues move from ``fakeregfile_32x46`` to ``fakeregfile_64x64``, keeping 32
entries of 46 bits, so the function, cycle counts, ports, pin order, ``ID``
and IDCODE stay the low-power part's. It is a layout of its own in a 2:1
die of 209.52 x 104.76 um. The configuration is ``signoff/vmu_rf64.toml``,
the layout is run rf64-02 and the views are in ``views/rf64/``. The
released parts stay as they were.

Layout rf64-02 was built with ``make rf64-final`` at commit ``c5601f7``
(DEF md5 ``13c999ab``). Run signoff-rf64-02, ``make signoff-rf64
SIGNOFF_FLAGS=--record`` at commit ``47d99e4``, passed every check but the
fault runs, whose copies ran out of disk; run again alone at the same
commit they passed 22 of 22. It wrote the derivative's rows of
``runs/signoff.csv``, and every own check passed. Run signoff-rf64-03,
``signoff run signoff/vmu_rf64.toml --release`` at commit ``ac9162d``,
ended ``SIGNOFF PASS vmu_rf64`` with 32 checks passed, faults 22 of 22 and
record 23 of 23. Release 1.7 was not released on its own: release 1.8
lays the derivative out again with the core-domain fixes (run rf64-03).

What changed
~~~~~~~~~~~~

* RTL: ``rf64/one_register_file.patch``, applied after the power patch,
  replaces each ``g_bank[k].u_bank_rf`` under the same name with
  ``vmu_rf_64x64``, connected as the data queues' wrappers are, with the
  address's top bit and the data's top 18 bits tied to zero and the read
  data's low 46 bits taken. The 32 x 46 wrapper leaves the file list. BIST
  now tests every word and bit of the bank queues' macros.
* Proof: ``make rf64-proof`` proves the derivative's RTL equal to the
  low-power part's with BIST held off and the register files paired under
  zero extension (10,860 registers, 20 ports, 112 register-file pins); the
  bank collars' BIST registers are named as changed by design. A dropped
  tie fails it, and a random comparison of the two register-file models
  shows the remaining step.
* Test: the own BIST check runs with no stuck cell, with one in a used word
  and bit and with one in the upper half of a bank queue's macro (``make
  check-bist-cells``). The fault list holds the derivative's three faults,
  the collar-gate fault moved to the 64 x 64 wrapper, and every released
  fault that applies (22 in all).
* Floorplan: the macro script finds the register files by generate loop,
  which leaves every released floorplan as it was, and the floorplan check
  holds the macros to the settings' ``MACRO_MASTERS``. The pins take the
  low-power part's order by track, and the spare plan's clearance is a
  setting (0.5 um for the derivative, whose data queues stand too near the
  south edge for a group at 1 um).
* Synthesis: the derivative is synthesized without the full adder FAx1,
  because the timing model writer leaves out its ``CON`` to ``SN`` arc and
  the hand-off model then read a store port's setup 13 to 19 ps short
  (run signoff-rf64-01).
* ``make ci`` runs the derivative's checks as a fifth group, and ``make
  signoff`` ends with the derivative's sign-off (``make signoff-rf64``).

.. list-table:: The derivative against the low-power part
   :header-rows: 1

   * - Figure
     - Low-power part (signoff-lp-01)
     - Derivative (signoff-rf64-02)
   * - Die
     - 197.64 x 98.82 um, 19,530.8 um2
     - 209.52 x 104.76 um, 21,949.3 um2
   * - Power at the workload (estimate)
     - 38.164 mW
     - 46.563 mW
   * - Of it in the register files, stated power included
     - 29.080 mW
     - 37.070 mW
   * - Worst setup slack at SS
     - +68.6 ps
     - +61.8 ps
   * - Worst hold slack at FF
     - +9.5 ps
     - +9.3 ps
   * - Static IR drop, worst rail
     - 1.76%
     - 2.01%
   * - Clock skew (sign-off)
     - 53.8 ps
     - 34.0 ps
   * - Hold buffers
     - 4.61%
     - 4.18%

Open and listed
~~~~~~~~~~~~~~~

* The release run of all eight layouts.
* The mutant survivors 28, 93, 105 and 106 (the low-power part's 29, 93,
  104 and 106) and the fault ``lp_count_gate_no_read`` stay listed, since
  the bench is locked.
* The register files' power is their stated power, so the derivative's
  figure is an upper bound for bank queues that use half the words and 46
  of the 64 bits.

Release 1.6
-----------

Release 1.6 adds the low-power part: release 1.4's 800 MHz part, with the
metal revision's function and added clock gates, laid out again for the
revision's place in the 2:1 chip floorplan. Its outline, ports, pins,
pin order, keep-out, bumps, ``ID`` and IDCODE are the revision's. The
configuration is ``signoff/vmu_lp.toml``, the layout is run lp-07 and the
views are in ``views/lp/``. The released parts stay as they were, with
their views unchanged.

Layout lp-07 was built with ``make lp-final`` at commit ``473bbe8`` (DEF
md5 ``b2301187``). Run signoff-lp-01, ``make signoff-lp
SIGNOFF_FLAGS=--record`` at commit ``339678d``, ended ``SIGNOFF PASS
vmu_lp`` with 31 checks passed and wrote the part's rows of
``runs/signoff.csv``. The release run, release-1.6, ran ``make signoff``
from a clean clone of commit ``b788b64``: it rebuilt all seven layouts bit
for bit and ended ``SIGNOFF PASS`` under ``--release`` for ``vmu``,
``vmu_eco``, ``vmu_900``, ``vmu_spare``, ``vmu_metal``, ``vmu_3to2`` and
``vmu_lp``, with every own check passing on all seven layouts and the
record checks finding no figure moved.

What changed
~~~~~~~~~~~~

* Clock gates: ``lowpower/clock_gates.patch``, applied after the metal
  revision's patch, adds 10 gates to the RTL, 117 ``ICGx1`` cells, in front
  of 2,198 registers whose next state holds while the enable is low. Each
  is ``vmu_clock_gate`` with ``scan_en`` as its test enable. The registers
  take 3.088 mW in place of 4.427 mW, and the gates 0.145 mW in place of
  0.076 mW (specification, section Low-power part).
* Reset in the enables: the register-file collars, which have no reset,
  and the memory request fields are also clocked in reset, so they start
  from the engine's idle command and from zero. Without it the routed
  netlist hangs in the four-state bench, because a gate with an unknown
  enable keeps its flops unknown. The register-file wrappers take
  ``core_reset_sync_n``.
* Clock tree: the skew limit is 40 ps (``CTS_ARGS`` in
  ``lowpower/config.mk``), because at 30 ps the tree builder balanced the
  gated branches against the free ones with a long ungated trunk. The
  register files stay within 30 ps of the registers. The tree takes
  1.975 mW in 738 cells on lp-07, against 2.474 mW in 777 on metal-07.
* Flow: synthesis takes its late derate from ``SYNTH_LATE_DERATE``, 1.10 by
  default as released, and the flow can reorder scan chains by clock leaf
  after the tree (``SCAN_REORDER``, off by default). The low-power part
  keeps both as released, because neither saved power on two placements.
* Proof: the equivalence checker cannot match the newly gated registers,
  so ``scripts/gate_proof.py`` (``make lp-gate-proof``) proves the patched
  RTL equal to the revision's register by register with each gate taken as
  an enable.
* Faults: sign-off's fault list adds one fault for each of the nine kinds
  of new gate. The bench catches eight. The collar gate's fault is caught
  by the project's BIST check with a stuck cell on the patched RTL (``make
  lp-bist-rtl``), because the bench runs BIST on fault-free register files
  only. A count gate that misses only the register-file read is not caught
  by the bench and is kept as a listed miss.
* Power tables: ``make lp-power-table`` breaks a routed layout's sign-off
  power down by class, unit and clock gate against metal-07, and ``make
  lp-power-estimate`` gives the project's own estimate at the typical
  corner.
* ``make ci`` runs the low-power part's lock, design and bench checks and
  its placement with the floorplan check, and ``make signoff`` ends with
  the part's sign-off (``make signoff-lp``).

.. list-table:: The low-power part against the metal revision
   :header-rows: 1

   * - Figure
     - Metal revision (signoff-metal-02)
     - Low-power part (signoff-lp-01)
   * - Power at the workload (estimate)
     - 39.949 mW (lp-baseline)
     - 38.164 mW
   * - Of it in the standard cells
     - 10.863 mW
     - 9.084 mW
   * - Own estimate at the typical corner
     - 40.108 mW (metal-07)
     - 38.300 mW (lp-07)
   * - Setup slack, SS, worst mode
     - +37.2 ps (capture)
     - +68.6 ps (func, capture, bist)
   * - Hold slack, FF
     - +8.9 ps
     - +9.5 ps
   * - Static IR drop (estimate)
     - 1.86%
     - 1.76% (VDD), 1.44% (VSS)
   * - Hold buffers, share of cell area
     - 5.07%
     - 4.61%
   * - Routed utilization
     - 57.9%
     - 58.4%
   * - Farthest standard cell from a spare group
     - 17.3 um
     - 17.07 um

The part takes 1.785 mW less than the metal revision at the workload, 16.4%
of the standard cells' power, and 14.3 mW less over the eight units of a
chip. After routing, the ECO resized 15 cells and inserted 4,761 hold
buffers for a worst hold slack of +10.0 ps at FF, and the worst setup slack
at SS stayed at +63.6 ps (flow figures of lp-07).

Open items and estimates
~~~~~~~~~~~~~~~~~~~~~~~~

* Two more gates were not made, because each changes port values in idle
  cycles, which the interface's rule that a port reads zero while it sends
  nothing forbids. Memory request fields that hold their last value would
  save about 0.2 mW, and drain lanes that hold while ``vrf_valid`` is low
  about 0.06 mW.
* Placement priced by the workload's power at the ports, the plan's lever
  for the long crossbar, drain and store data buses, was tried on two
  placements and not adopted: it cost 0.050 and 0.085 mW (run lp-08),
  since the buses' ends, the register files and the frozen pins, stay
  where they are. It is off by default (``LAYOUT_POWER_TEST``).
* Three of sign-off's mutants on the new gates survive the locked bench
  (signoff-lp-01): an error bit of the load data queue that loads on every
  opening of its group's gate (93), a collar write held at 1 (104) and a
  memory request gate that misses a nonzero tag while the address is zero
  (106). They are listed and not answered with new bench runs.
* The project's own estimate reads 0.4% above sign-off's power on
  metal-07 and on lp-07 (38.300 against 38.164 mW, run lp-07), because the
  flow's SPEF holds about 10% more wire capacitance than sign-off's
  extraction.
* As in every release, paths through the register files, the power and the
  IR drop rest on their typical-only views.

Release 1.5
-----------

Release 1.5 adds the 3:2 derivative: release 1.4's 800 MHz part, with the
metal revision's function, laid out again in a 3:2 outline of 170.91 x
113.94 um for a chip that gives the block a squarer slot of about the same
area. The configuration is ``signoff/vmu_3to2.toml``, the layout is run
d3to2-02 and the views are in ``views/3to2/``. Releases 1.1, 1.2, 1.3.1 and
both layouts of release 1.4 stay as they were, with their views unchanged.

Release 1.5 is commit ``c93bf43``, and the run that shows it is
release-1.5, in which ``make signoff`` from a clean clone rebuilt release
1.1, release 1.2's ECO, the 900 MHz grade, the spare base, the metal
revision and the derivative bit for bit and ended ``SIGNOFF PASS`` for
``vmu``, ``vmu_eco``, ``vmu_900``, ``vmu_spare``, ``vmu_metal`` and
``vmu_3to2`` under the release bars (152 minutes). Every project check
passed on the five released layouts. On the derivative every one passed
but the routed netlist's equivalence proof, which the equivalence job's
lockup latch rule stopped at a repair buffer; with the rule fixed (commit
2a7c44f, no layout or view changed) ``make derivative-own-checks`` passed
whole in the same clone.

What changed
~~~~~~~~~~~~

* Outline: the die is 3,165 sites by 422 rows, 19,473.5 um2, exactly 3:2,
  under the goal of 19,540 um2. The keep-out, its halo, the macro regions
  and the bump sites follow from the outline by the released rules
  (specification, section 3:2 derivative).
* Pins: every port stays on its edge, in the metal revision's order along
  the edge. The north edge keeps 138.75 um beside the keep-out's halo for
  1,288 pins, so each north segment takes M3 after M5 and M7, and every pin
  keeps four tracks. The pin script stops with an error where a segment
  cannot give four tracks a pin. Pin order is taken from the metal
  revision's abstract, because that layout holds 20 pairs of neighbouring M5
  and M7 pins in the other order from the script's list.
* Floorplan check: the die's aspect ratio is a setting, each part's check
  reads its own settings with includes followed, and each edge's pins are
  held to their layers and to four tracks. It fails on four new bad inputs.
* Released scripts gained variables (``DIE_ASPECT``, ``PIN_NORTH_LAYERS``,
  ``PIN_ORDER_LEF``, ``PIN_ORDER_BY_TRACK``, ``ROUTED_PICTURE_PIN_LAYERS``,
  ``PATHS_NETLIST`` and the endpoint report's), whose defaults leave the
  released floorplans and placements as they were. The macro script steps a
  macro east by one grid step where rounding would narrow its channel; the
  released macro positions are unchanged by it.
* Spares: 100 groups, 1,275 cells and 119.6 um2, put into the routed
  layout's filler with the spare base's scripts. Every standard cell lies
  within 17.07 um of a group.
* CI runs the derivative's lock, design and bench checks and its floorplan
  and placement with the floorplan check, and the equivalence job's lockup
  latch rule on its three cases.
* The equivalence job's lockup latch rule follows plain buffers from a
  latch's output to its loads, which must still all be scan inputs: the
  derivative's repair put buffers there on three chains.

.. list-table:: The derivative against the metal revision
   :header-rows: 1

   * - Figure
     - Metal revision (signoff-metal-02)
     - 3:2 derivative (signoff-3to2-02)
   * - Setup slack, SS, worst mode
     - +37.2 ps (capture), +63.1 ps (func, bist)
     - +59.6 ps (func, bist), +59.8 ps (capture)
   * - Hold slack, FF
     - +8.9 ps
     - +9.6 ps
   * - Static IR drop (estimate)
     - 1.86%
     - 1.96% (VDD), 1.76% (VSS)
   * - Power at the workload (estimate)
     - 39.9 mW
     - 39.6 mW
   * - Hold buffers, share of cell area
     - 5.07%
     - 4.62%
   * - Routed utilization
     - 57.9%
     - 57.4%
   * - Signal wire length
     - 403,874 um
     - 383,138 um

Open items and estimates
~~~~~~~~~~~~~~~~~~~~~~~~

* The head-latency path holds +55.7 ps at SS in the derivative (run
  d3to2-02), 37 ps less than in release 1.1's layout, because the response
  channels run about 15 um farther south.
* Seven tracks of global-route overflow remain at the keep-out's north
  corners; detailed routing ends clean.
* As in every release, paths through the register files, the power and the
  IR drop rest on their typical-only views; mutants 29 and 107 survive, and
  IDCODE's manufacturer field is zero.

Release 1.4
-----------

Release 1.4 puts spare cells into the 800 MHz part and makes a first change
on them in metal and vias alone. It holds two layouts of the 800 MHz part,
released together, and leaves the 900 MHz grade as release 1.3.1 signed it
off:

* The spare base (configuration ``signoff/vmu_spare.toml``, run spare-02,
  views in ``views/spare/``) is release 1.2's layout with 100 spare groups
  in its filler space. Its function, its placement, logic, ports, pins and
  outline are release 1.2's.
* The metal revision (``signoff/vmu_metal.toml``, run metal-07, views in
  ``views/metal/``) is the spare base changed in metal and vias only. Its
  ``ID`` reads ``32'h564D_5502``, its IDCODE is ``32'h2ADA_F001`` and its
  ``CREDITS`` register resets to ``32'h6666_6666``, six credits a port.

Release 1.4 is commit ``ed30498``, and the run that shows it is
release-1.4, in which ``make signoff`` from a clean clone rebuilt release
1.1, release 1.2's ECO, the 900 MHz grade, the spare base and the metal
revision bit for bit and ended ``SIGNOFF PASS`` for ``vmu``, ``vmu_eco``,
``vmu_900``, ``vmu_spare`` and ``vmu_metal`` under the release bars, with
every project check passing on all five layouts (123 minutes).

What changed
~~~~~~~~~~~~

* Spare cells: 1,275 cells, 119.6 um2, in 100 logic groups of seven RVT and
  three LVT cells and two ties, with two ``SDFHx1`` and an ``ICGx1`` in
  every fourth group. They sit on a staggered grid of 10 by 10 outside the
  keep-out and the register files' hold-buffer channels, every input tied to
  the group's own tie cells and every output open. The spare flops sit on no
  chain, and the chain check exempts a scan flop only if its clock is tied.
  The routed utilization goes from 57.3% to 57.9% (bound 58.5%). The
  specification, section Spare cells, and the integration notes, section
  Spare cells, describe them, and ``doc/layout/spare/spares.rst`` maps them.
* Metal revision: the change request of the specification, section Metal
  revision, as a patch of its own (``eco/metal_revision.patch``) after the
  released ECO's, with RTL, model, bench and document hunks. 28 registers
  take a new next state. Their cones were synthesized from the revision's
  RTL and mapped onto 75 spares in 14 groups near their loads; 277 pins
  moved, no cell was added, removed, resized or moved, and sign-off counted
  199 nets rerouted. ``doc/layout/metal/spares.rst`` marks the spares used.
* Reset credits: six credits keep a port at full rate while the memory
  returns a credit within 10 cycles at a busy time of 2 and within 4 at a
  busy time of 1. Releases 1.1 and 1.2 and the 900 MHz grade reset to
  eight, so a chip whose memory holds fewer than eight requests a port must
  write and commit ``CREDITS`` before the first dispatch on them. The
  interface and the integration notes, sections Parts, give every part's
  values.
* Bench: ``+test=ring`` reads ``ID`` and every ``CREDITS`` field after reset
  against the model and checks that each port stops at its reset credits;
  ``+test=resets`` reads every ``CREDITS`` field after a ring reset in
  mid-traffic. Three deliberate test bugs, each keeping one released value,
  are caught.

.. list-table:: Release 1.4's layouts against release 1.2's
   :header-rows: 1

   * - Figure
     - Release 1.2 (eco-05)
     - Spare base (spare-02)
     - Metal revision (metal-07)
   * - Setup slack, SS, worst mode
     - +63.2 ps
     - +63.2 ps
     - +37.2 ps (capture), +63.1 ps (func, bist)
   * - Hold slack, FF
     - +8.9 ps
     - +8.9 ps
     - +8.9 ps
   * - Static IR drop (estimate)
     - 1.86%
     - 1.86%
     - 1.86%
   * - Hold buffers, share of cell area
     - 5.15%
     - 5.07%
     - 5.07%
   * - Cell area in sign-off
     - 8,176.5 um2
     - 8,296.0 um2
     - 8,296.0 um2
   * - Routed utilization (floorplan check)
     - 57.3%
     - 57.9%
     - 57.9%
   * - Cells added, nets rerouted
     - 402, 909 (against release 1.1)
     - 1,275, 265 (against eco-05)
     - 0, 199 (against the spare base)

In the metal revision's slow Liberty the ring inputs' setup to ``ring_clk``
grows by up to 128 ps and the ring clock's minimum period by 161 ps, against
its 10 ns period, and ``tms``'s setup by up to 7 ps; no other pin moves by
more than 5 ps. The spare base's models move by at most 2 ps. The LEF's pins
of both layouts equal release 1.2's.

Open items
~~~~~~~~~~

None. The two surviving mutants (29 and 107) are release 1.1's, and no
input can reach them under the specification (``runs/mutants.rst``).

Release 1.3.1
-------------

Release 1.3.1 signs off the 900 MHz grade. It corrects the bench, which
timed two of its runs for the 800 MHz clock ratios, and changes nothing in
the design: RTL, reference model, ECO patch, constraints, flow scripts,
layouts and views are release 1.3's, and the IDCODE is unchanged. It is
commit ``c132f0e``, and the run that shows it is release-1.3.1, in which
``make signoff`` from a clean clone rebuilt release 1.1, release 1.2's ECO
and the grade bit for bit and ended ``SIGNOFF PASS`` for ``vmu``,
``vmu_eco`` and ``vmu_900`` under the release bars, with every project
check passing on all three layouts. Both grades are now signed off, each
with the layout, views and configuration that release 1.3 gives.

What changed
~~~~~~~~~~~~

* Specification, section Configuration fetch: the reset-to-ready window and
  the BIST run are stated against the clock periods, with their figures at
  1.25 and 1.111 ns (22 to 29 and 24 to 33 ``clk`` edges; done readable
  from 848.8 and 758.8 ns after Update-DR). The interface and integration
  notes give each grade's figures, and the BIST procedure's 60 ``tck``
  cycles cover both.
* Bench: ``test=resets`` derives its window and its release phases (8 at
  1.25 ns, 10 at 1.111 ns) from ``+period_ns`` and the ``ring_clk`` period,
  and prints the window. ``test=tap`` places its two BIST captures from
  the ``clk`` and ``tck`` periods (592 and 960 cycles after Update-DR at
  1.25 ns, as before; 576 and 1,080 at 1.111 ns). At 1.25 ns every window,
  capture and expected value is what it was.
* Faults: the grade plants ``ring_guard_removed``, and the ECO's and the
  grade's configurations plant ``ready_one_edge_early`` and
  ``bist_done_early``, which the corrected checks catch at each period.
* Checks: ``tb/pending`` is gone, and the grade's four-state bench check
  holds all twelve runs to pass. The reset-window script that stood in for
  the bench at 1.111 ns is removed, since the bench now checks that window.

.. list-table:: The grade's function checks, release 1.3 and 1.3.1
   :header-rows: 1

   * - Check
     - Release 1.3 (release-1.3)
     - Release 1.3.1 (release-1.3.1)
   * - Bench at 1.111 ns
     - 10 of 12 runs pass
     - 12 of 12
   * - Gate-level simulation, both netlists
     - fails on the same two runs
     - 24 of 24
   * - Coverage, lines and branches
     - not run
     - 98.7%, 94.1%
   * - Mutants, all and control logic
     - not run
     - 29 of 30, 19 of 20
   * - Faults
     - 5 of 5
     - 8 of 8

Open items
~~~~~~~~~~

None is listed. Mutants 29 and 107 (the ECO's numbering) survive in both
grades, as in release 1.2, because no input can reach them under the
specification; the grade has no spare cells, as in release 1.1.

Rebuilding
~~~~~~~~~~

From a clone of commit ``c132f0e``, ``make signoff`` rebuilds all three
layouts and signs each off under the release bars, with the project's own
checks, in 81 minutes at four threads.

Release 1.3
-----------

Release 1.3 adds a 900 MHz grade of release 1.2's function beside the
800 MHz layout, which stays as release 1.2 signed it off. It is commit
``1abb158``, and the run that shows it is release-1.3, in which ``make
signoff`` from a clean clone rebuilt release 1.1, release 1.2's ECO and the
grade bit for bit in one tree. Under the release bars the 800 MHz
configurations ended ``SIGNOFF PASS`` (``vmu``, ``vmu_eco``) and the grade
``SIGNOFF FAIL`` on exactly its listed items (27 checks passed; bench,
coverage, mutants and gate-level simulation failed on the locked bench's two
runs that time themselves for 1.25 ns), with every project check passing on
all three layouts. The 900 MHz grade is therefore not signed off; the
800 MHz part is. The chip takes one of two layouts for the same place in
its floorplan:

.. list-table:: Layouts of release 1.3
   :header-rows: 1

   * - Grade
     - Layout
     - Views
     - Sign-off
   * - 800 MHz
     - release 1.2's: release 1.1's layout (route-09) with the bank-busy ECO
       (eco-05), ``build/flow/results/asap7/vmu/eco`` after ``make
       eco-final``
     - ``views/eco/``, ``doc/layout/eco/``, ``build/handoff-eco``
     - ``signoff/vmu_eco.toml``
   * - 900 MHz
     - the grade's own layout of the same function (grade-03),
       ``build/flow900/results/asap7/vmu/base`` after ``make grade-final``
     - ``views/900/``, ``doc/layout/900/``, ``build/handoff-900``
     - ``signoff/vmu_900.toml``

Both have release 1.2's outline, keep-out, ports, pin shapes and pin order:
the grade's LEF pins equal the 800 MHz part's. Bump landings and the power
grid are the same. What differs for integration is timing: the grade's
Liberty models and SDCs are written for 1.111 ns from its own layout, so a
top takes the views of the grade it places. The Adhafera-VMU 900 MHz speed
grade page derives the grade's port budgets and path classes.

The grade
~~~~~~~~~

* Function, RTL, reference model and bench: release 1.2's, as ``make
  eco-source`` builds them. No RTL change.
* Constraints: ``constraints/grade900/``, the released mode and flow
  constraints at a 1,111 ps core clock, sourcing the released pieces. The
  external delays are the 800 MHz part's (south 450 ps, north 650 ps, west
  40%), so the windows inside the block are 626 ps on the south edge and
  426 ps on the north edge at SS, against 765 and 565 ps at 800 MHz.
* Synthesis at 1.111 ns in RVT, LVT and SLVT, without the full adder
  (``FAx1``), whose carry-to-sum arc the hand-off model writer leaves out.
* Layout: the released flow and floorplan with the grade's settings
  (``grade/config.mk``) in a work folder of its own, and the grade's own ECO
  setup target of 10 ps.

.. list-table:: The grade against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2, 800 MHz (signoff-eco-03)
     - 900 MHz grade (signoff-900-02)
   * - Core clock in func, capture, bist
     - 1.25 ns
     - 1.111 ns
   * - Setup at SS, func, capture, bist
     - +63.2 ps
     - +14.6 ps
   * - Hold at FF, every mode
     - +8.9 ps
     - +10.1 ps
   * - Cells, cell area
     - 51,755, 8,176.5 um2
     - 52,392, 8,160.2 um2
   * - Utilization, placed and routed (floorplan check)
     - 57.3% routed
     - 54.7% placed, 57.2% routed
   * - LVT, SLVT share of cells
     - 7.8%, 0%
     - 9.8%, 3.05%
   * - Hold buffers
     - 5.2% of cell area
     - 4.37% of cell area
   * - Scan chains
     - 454 to 459 flops
     - 454 to 455 flops
   * - Clock latency, skew, port skew
     - 232 ps, 30 ps, 17 ps
     - 226 ps, 26 ps, 14 ps
   * - Power at the workload, IR drop
     - 40.0 mW, 1.86%
     - 44.5 mW (32.5 mW in the register files), 2.08% (estimates)
   * - Bench figures
     - 4.00, 4.00 unaligned, 2.00 store, head latency 5
     - the same at 1.111 ns
   * - DRC, LVS
     - 0 markers judged, clean
     - 0 markers judged, clean

Open and listed items
~~~~~~~~~~~~~~~~~~~~~

* Two runs of the locked bench, ``test=resets`` and ``test=tap``, time
  themselves for the 800 MHz clock ratios and fail at 1.111 ns; the design
  behaves as the specification's sequences give (the speed grade page,
  Bench at the grade's period; corrected in release 1.3.1). They are listed in ``tb/pending`` with the gate-level runs of
  the same tests and the coverage and mutation checks, which need every run
  to pass. The grade's sign-off therefore ends ``SIGNOFF OPEN``, and under
  the release bars, which allow nothing open, it does not pass.
* Coverage and mutants of the grade's RTL are release 1.2's, measured at
  1.25 ns by ``signoff/vmu_eco.toml``.
* The 800 MHz fault ``ring_guard_removed`` is not planted in the grade,
  whose resets run fails already.
* No spare cells in the grade, as in release 1.1.

Rebuilding
~~~~~~~~~~

From a clone of commit ``1abb158``, ``make signoff`` rebuilds release 1.1,
the ECO of release 1.2 and the grade in one tree, each with its sign-off
under the release bars and the project's own checks, in 71 minutes at four
threads; it exits non-zero while the grade's listed items stay open. ``make
grade-final`` and ``make signoff-900`` build and sign off the grade alone.

Release 1.2
-----------

Release 1.2 is release 1.1 with one functional change, made as an ECO on
release 1.1's routed layout: the bank-busy time in ``BUSY`` (ring address
0x01) now holds bits 4:0, 1 to 31 cycles, for a memory with a longer bank
cycle. It is commit ``4242b92``, and the run that shows it is release-1.2
in the run records, in which ``make signoff`` from a clean clone rebuilt
release 1.1's layout, then the ECO, and gave ``SIGNOFF PASS`` for both
configurations under the release bars, with every project check passing on
both layouts.

The layout that you integrate is the ECO's: ``build/flow/results/asap7/vmu/eco``
after ``make eco-final``, with its views in ``views/eco/`` and
``build/handoff-eco`` (``make eco-handoff``). The LEF's pins and outline and
the bump landings are those of release 1.1, so a chip floorplan made for
release 1.1 takes release 1.2 unchanged.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - ``BUSY``
     - bits 3:0, 1 to 15 cycles
     - bits 4:0, 1 to 31 cycles. A zero written is stored as 1, bits 31:5
       are ignored and read as zero, and the reset value is 2.
   * - Fetched copy (ring domain) and core copy of the busy time
     - 4 bits
     - 5 bits
   * - Busy timer of each of the eight memory ports
     - 4 bits
     - 5 bits
   * - Bench
     - 11 runs
     - 12 runs. ``+test=busy`` writes 0, 1, 15, 16, 31, 32 and all ones to
       ``BUSY`` and reads each back, streams loads at busy times 16, 24 and 31
       with every port at the rate its credits and busy time allow, and
       commits busy time 31 in mid-traffic.

The configuration fetch, the commit rule and every other register and port
are unchanged. At busy time 2 the figures of release 1.1 hold: 4.00 elements
per cycle for unit-stride loads, 4.00 from an unaligned start with a hash,
2.00 store elements per cycle and a head latency of 5 cycles in every run
(signoff-eco-03).

The RTL, reference model, bench, interface and specification of release 1.1
stay in the repository as they are, so ``make`` still rebuilds release 1.1's
layout bit for bit. The changes stand in ``eco/busy_time.patch``, which
``make eco-source`` applies to a copy in ``build/eco/src``. That copy's
``doc/interface.rst`` and ``doc/specification.rst`` describe release 1.2.

How the ECO was made
~~~~~~~~~~~~~~~~~~~~

``make eco-final`` synthesizes the patched RTL with the release's script and
settings, and ``scripts/eco_patch.py`` copies into release 1.1's netlist the
next-state cones of the 45 registers whose next state the change touches
(``eco/registers.txt``). A cone stops at every net that release 1.1's layout
already has with the same value and support, and each such layout net feeds
the cone through one isolation buffer. Each bank's timer-zero term takes the
new fifth bit through one ``AND2x2`` on the readers of timer bit 0
(``eco/terms.txt``). The 11 new flops are scan flops on the clock net of the
other bits of their register (``eco/new_flops.txt``), each stitched into that
register's chain beside it. The functional round (``eco/functional.tcl``)
takes the fill out, makes and places the patch with every released cell
locked, routes the changed nets again and fills, and the released ECO stage
then times the four modes at SS and FF.

.. list-table:: The ECO against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-07)
     - Release 1.2 (signoff-eco-03)
   * - Cells added, removed, resized, moved
     - (start layout)
     - 402, 72, 2, 0 (11 flops, 199 copied gates, 184 isolation buffers, 8
       timer-zero terms; 72 gates swept)
   * - Nets routed again
     - (start layout)
     - 909
   * - Setup at SS, func, capture, bist
     - +63.2 ps
     - +63.2 ps
   * - Hold at FF, every mode
     - +8.9 ps
     - +8.9 ps
   * - Issue pick loop at SS (open timer)
     - +229.2 ps
     - +131.8 ps
   * - Cells, cell area
     - 51,425, 8,145 um2
     - 51,755, 8,176.5 um2
   * - Routed utilization (floorplan check)
     - 57.1%
     - 57.3%
   * - Scan chains
     - 454 to 455 flops
     - 454 to 459 flops
   * - Clock latency, skew
     - 232 ps, 30 ps
     - 232 ps, 30 ps
   * - Power, IR drop
     - 39.8 mW, 1.86%
     - 40.0 mW, 1.86% (estimates)
   * - DRC, LVS
     - 0 markers judged, clean
     - 0 markers judged, clean
   * - Mutants, coverage
     - 29 of 30, 19 of 20; 98.7% lines, 94.1% branches
     - 29 of 30, 19 of 20; 98.7% lines, 94.1% branches

The issue pick loop lost 97 ps to the new term and the isolation buffers on
its nets, and keeps +131.8 ps (run eco-05). Runs eco-02 to eco-05 and
signoff-eco-01 record how the ECO was made and what failed on the way.

The LEF's pins did not change. Its obstructions on M2 to M7 did, because the
abstract draws the routed wires under them and the ECO routed 909 nets again.
In the Liberty models 7,780 of 12,594 tables moved, nearly all by less than
1 ps, from the changed wiring and clock loads. 130 pins moved by more than
1 ps at SS and 6 by more than 5 ps. The largest change is the setup of
``rst_n`` into ``clk``, 103 ps longer at SS, because the reset input in scan
mode reaches the new timer logic. Next come the ring inputs (16 ps), whose
bytes feed the new read-back and write bits. ``scripts/compare_views.py``
gives these figures.

No spare cells
~~~~~~~~~~~~~~

Release 1.1's layout holds no spare cells, so every change after tapeout
needs new base layers, as this ECO does: it adds cells and moves no released
one, but the masks from the cells up to M7 change. A metal-only change is
not possible on this block.

Open and listed items
~~~~~~~~~~~~~~~~~~~~~

* Nothing is open in ``signoff/pending``.
* The two surviving mutants of release 1.1 survive on the patched RTL too,
  neither in the ECO's logic, with the same reasons.
* The patch script finds the registers whose next state changed and the
  layout nets that a cone can use from random patterns and structural
  support. A difference that both miss would show in the equivalence proof,
  which passed on the ECO's routed netlist (sign-off's ``equiv`` and
  ``make eco-own-checks``).

Rebuilding
~~~~~~~~~~

From a clone of commit ``4242b92``, ``make signoff`` rebuilds release 1.1's
layout and signs it off, then builds the ECO and signs off
``signoff/vmu_eco.toml`` under the release bars with its own checks. It
takes 48 minutes at four threads.

Release 1.1
-----------

Release 1.1 was the block handed to chip integration before release 1.2: the RTL, its testbench
and the layout built from them, with the views that the chip floorplan, the
chip timing and the tester read. It is commit ``b240444``, and the run
that shows it is release-1.1 in the run records, in which ``make signoff``
from a clean clone rebuilt the layout and gave ``SIGNOFF PASS vmu`` under the
release bars, and every project check passed.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, 30 modules, and models of the two register files
     - ``rtl/``
   * - Testbench with its reference model, 11 runs
     - ``tb/``, ``model/``
   * - Constraints by mode (func, shift, capture, bist) and for the flow
     - ``constraints/``
   * - Synthesis, floorplan, power grid, scan, clock tree, routing and ECO
       scripts
     - ``tools/``, ``flow/``
   * - LEF, slow and fast Liberty, and one SDC per mode
     - ``views/``, rebuilt by ``make handoff`` and proved equal by sign-off
   * - GDS, netlist and SPEF
     - built by ``make handoff`` into ``build/handoff``, not committed
   * - Integration notes and test procedures
     - Adhafera-VMU integration, in ``doc/``
   * - Sign-off configuration and record
     - ``signoff/``, ``runs/signoff.csv``

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures of the final layout come from its whole sign-off run signoff-07
(commit ``e6df5ae``), which wrote ``runs/signoff.csv``, and the release run
reproduced them.

.. list-table:: Targets and measured results
   :header-rows: 1

   * - Target
     - Requirement
     - Measured
     - Run and commit
   * - Core clock, slow corner (SS, 0.63 V, 100 C)
     - 800 MHz in func, capture and BIST
     - worst setup slack +63.2 ps (func, capture, bist)
     - signoff-07, e6df5ae
   * - Hold, slow and fast corners, every mode
     - no negative slack
     - worst +8.9 ps (every mode, FF)
     - signoff-07, e6df5ae
   * - Ring, TCK and shift clocks
     - 100, 50 and 100 MHz
     - met, shift setup +1811.1 ps
     - signoff-07, e6df5ae
   * - Uncertainty, I/O budgets
     - 35 and 10 ps; 450 ps south, 650 ps north, 40% west
     - in every mode's constraints, port skew 17 ps
     - signoff-07, e6df5ae
   * - Outline
     - 2:1, long edges north and south, 54% utilization; die at most 19,540 um2
     - 197.64 x 98.82 um fixed, 19530.8 um2; 55.5% routed by sign-off's count
     - signoff-07, e6df5ae
   * - Monitor keep-out
     - 24 x 18 um, 1 um halo, no cells, no M1 to M7
     - no cell, row or M1 to M7 shape inside
     - floorplan check on signoff-07
   * - Layers
     - signals to M7, M8 and M9 for power
     - met
     - signoff-07 routing, floorplan check
   * - SLVT share
     - at most 25% of cells
     - 0% (LVT 7.8%)
     - check-targets on signoff-07
   * - Hold buffers
     - under 8% of cell area
     - 5.2% (5,313 cells, 420.8 um2)
     - check-targets on signoff-07
   * - Scan chains
     - 24, lengths within 8 flops
     - 23 of 454 flops and one of 455, 4 lockup latches
     - check-targets, check-scan on signoff-07
   * - Static IR drop
     - 2.4% at the workload's power (3% at 1.25 times)
     - 1.86% worst rail (estimate)
     - signoff-07, e6df5ae
   * - Unit-stride loads, busy time 2
     - 4 elements per cycle, also unaligned with a hash
     - 4.00, and 4.00 from word 1 with masks {0,3}, {1,4}, {2,5}
     - signoff-07, bench
   * - Oldest element to the register file
     - 7 cycles at most
     - 5 in every run
     - signoff-07, bench
   * - Store data
     - 128 bits per cycle
     - 2.00 elements per cycle
     - signoff-07, bench
   * - Cells
     - about 48,000 placed (estimate)
     - 39,707 synthesized, 51,425 routed, 8,145 um2
     - signoff-07, e6df5ae
   * - DRC, LVS
     - no class beyond a stock block's
     - 0 markers judged, LVS clean
     - signoff-07, e6df5ae
   * - Power at the workload
     - recorded
     - 39.8 mW, 29.1 mW of it in the register files (estimate)
     - signoff-07, e6df5ae
   * - Mutants, coverage
     - 26 of 30 and 14 of 20; 90% lines and branches
     - 29 of 30 and 19 of 20; 98.7% lines, 94.1% branches
     - signoff-07, e6df5ae

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 (commit ``cdf7729``, run release-1.0) had the same RTL,
constraints and floorplan. Release 1.1 changes the layout and the checks:

* The ECO repairs hold to 10 ps beyond the hold uncertainty in place of 4 ps,
  because the chip's flat timing can read hold inside the block a few
  picoseconds worse than the block alone. Hold at FF rose from +3.9 to
  +8.9 ps in every mode, for 1,980 more hold buffers (5.2% of the cell area
  in place of 3.4%) and 0.7 ps of setup at SS (runs hold-01 and signoff-07).
  The LEF, both Liberty models and the SDC files were written again from the
  new layout. The pins, the outline and the clock trees did not change.
* Each Liberty pin with a path through a register file (``st_data``,
  ``st_mask``, ``st_valid`` and ``vrf_ready``, 132 pins) carries a comment
  that marks its figures as estimates.
* ``make signoff`` also proves the routed netlist equal to the RTL, and its
  own checks run every bench run in the four-state simulator. That simulator
  showed a race in the bench, whose check of the readies after ``rst_n``
  came at the reset cells' own output delay, and the check now looks a tenth
  of a period later.

Estimates
~~~~~~~~~

The register files have typical-only timing views, which serve both the slow
and the fast corner. Every path that starts or ends at a register file, the
ports whose worst path reaches one in the Liberty model, the power and the IR
drop rest on those views and on the specification's 1.5 and 2.5 mW per macro,
and are estimates.

Open and listed items
~~~~~~~~~~~~~~~~~~~~~

* Nothing is open in ``signoff/pending``.
* Two mutants survive and are listed with their reasons in the mutants
  record: a BIST write left on during March reads, which a fault-free register
  file cannot show at the ports, and a group-number bit of a write-buffer
  entry that only six arrivals in one cycle could reach.
* The second review's cases are all closed (design review, R10 to R15).
  Case R14 needed no design change.
* IDCODE's manufacturer field is zero, for the chip to set.
* The flow's own timing reads setup at SS 5 to 6 ps worse than sign-off,
  from its parasitics alone (runs clock-01 and signoff-07).
* The larger hold margin cost the head-latency path 10.9 ps, which now holds
  +92.8 ps at SS (estimate, run signoff-07).
* The timing models agree with the block within 0.6 ps in the layout tool's
  timer, which writes them. The open timer computed one ``AO332x1`` cell
  differently and read a ring input's hold 24.5 ps apart on route-07, so a
  top-level timer can differ from the models by that much.
* No simulation compares the values captured in scan capture mode, because
  the block has no test patterns. Scan shift, BIST and the TAP procedures run
  on the final netlist.

Rebuilding
~~~~~~~~~~

From a clone of commit ``b240444``, with the tools that the tools guide in
``tools/`` lists, ``make signoff`` rebuilds synthesis, the layout, the
hand-off views and the drop-analysis inputs, runs the whole sign-off under the
release bars and then the project's own checks, the timing-model check and
the routed netlist's equivalence proof. It takes 25 to 30 minutes at four
threads. The layout repeats bit for bit at four threads, which the committed
views need, since sign-off compares them with the ones just built.
