Run signoff-metal-01: the revision's first sign-off
===================================================

``signoff run signoff/vmu_metal.toml --release`` on run metal-07's layout,
with the configuration of commit bada2a7 before its views were listed
under ``[[rebuilt]]`` (16 min). It passed every check that ran, the record
aside, which had no row yet::

    PASS  frozen       5 of 5 items passed
    PASS  slack        84 of 84 items passed
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 29 (all): vmu_write_buffer.sv:124 ...
            note: survivor 107 (control): vmu_mbist.sv:140 ...
    PASS  faults       3 of 3 items passed
    PASS  goals        10 of 10 items passed
    ERROR record       0 of 1 items passed

The frozen comparison against the spare base's DEF held the base layers
(the same cells in the same places, fill included), ports, pins, pin order
and outline. The goals held cells added, removed, resized and moved at 0
and nets rerouted at 199 (at most 400). equiv compared the routed netlist
with the revision's synthesized netlist, rtl with the revision's RTL (56 of
35,851 points, in the range check's multiplier and the store queue's check
bits, rest on random cycles, as in release 1.2). The bench, gatesim on both
netlists, coverage (98.7% lines, 94.1% branches) and mutants (29 of 30, 19
of 20, the same two survivors as since release 1.1) ran the revision's
bench. The three faults, each keeping one released value, failed their
runs:

===============================  =================================================
fault                            first failing line
===============================  =================================================
``metal_old_id``                 ring cycle 14: ring_out 1/01, expected 1/02
``metal_old_idcode``             IDCODE 1adaf001 after Test-Logic-Reset, expected
                                 2adaf001
``metal_old_credit_field``       ring_out 1/86, expected 1/66
===============================  =================================================

Worst slack by mode, SS setup and FF hold: func +63.1 ps and +8.9 ps,
capture +37.2 ps and +8.9 ps, bist +63.1 ps and +8.9 ps, shift +1811.1 ps
and +8.9 ps. The capture figure is the revised ``CREDITS`` bits' path from
``ring_in_valid``; every other mode keeps release 1.2's worst paths.

The own checks (``make metal-own-checks``) passed: the bench in the
four-state simulator on the revision's RTL and on its routed netlist (12
runs each), reset on both, scan shift through the 24 chains, BIST with and
without a stuck cell, mode buffers, targets (hold buffers 5.07%, routed
utilization 57.9%), the spare report with the 75 spares as mapped, the
timing models, and the routed netlist's equivalence with the revision's RTL.
The record run signoff-metal-02 (``--record``) wrote the revision's rows
of ``runs/signoff.csv``.
