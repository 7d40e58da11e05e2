Run signoff-spare-01: the spare base's first sign-off
=====================================================

``signoff run signoff/vmu_spare.toml --release`` on run spare-02's layout,
with the configuration of commit 9564c2c before its views were listed
under ``[[rebuilt]]`` (18 min). It passed every check that ran::

    PASS  frozen       7 of 7 items passed
            note: logic: frozen.except allows 50 changes
    PASS  slack        84 of 84 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for vmu_spare: run once with --record, and commit it

29 checks passed. ``rebuilt`` and ``faults`` had nothing listed, and the
record had no row. The frozen comparison against eco-05's DEF held
placement, logic, ports, pins, pin order and outline with the spares
excepted by name (``spare_g*``); of the spares, only the 50 flops count as
changes of logic, since the gates drive nothing. No structure item (constant
outputs, unread inputs, undriven nets) was raised by the tied spares.

The record run signoff-spare-02 (``--record``, without ``--release``, which
refuses it) was stopped by the machine running out of memory while the
revision's record run and a CI run shared it, and was run again alone as
signoff-spare-03. Run spare-02 compares the figures with eco-05's.
