Mutants and coverage
====================

The first mutant run on the passing bench (``signoff run signoff/vmu.toml
--only mutants,coverage``, commit ``f327e33``) caught 26 of 30 mutants over all
modules and 17 of 20 in control logic, which passes the bars of 26 and 14, and
left seven survivors. Each got a better test in the bench (commit
``1ef76d9``), and the run on that bench caught 29 of 30 and 19 of 20. Line
coverage is 98.7% and branch coverage 94.0%.

.. list-table:: Survivors of the first run
   :header-rows: 1

   * - Mutant
     - Fault
     - Now
   * - 8
     - second free pointer of the range table stuck
     - caught by ``hazards``: two stores leave the table in one cycle at
       every table position, each with a load waiting behind it
   * - 21
     - ``idle`` ignores the dispatch queue, range check and generator
     - caught by ``ring``: a commit while a 256-element load waits in the
       generator with the bank queues empty; its requests must use the old
       hash
   * - 22
     - clock gate of a response input register always on
     - proved to change no output in the second run
   * - 26
     - core reset synchronizer one stage short
     - caught by ``resets``: ``disp_ready`` rises 22 to 29 ``clk`` cycles
       after ``rst_n``, released at each phase of ``ring_clk``
   * - 92
     - every slot's error bit written on each response
     - caught by ``ecc``: uncorrectable elements held in every slot while
       clean responses arrive
   * - 97
     - March element counter skipping elements
     - caught by ``tap``: done must read 0 592 cycles after Update-DR
   * - 103
     - BIST write also on during reads
     - survives, see below

Two mutants survive the second run. Neither can change an output under the
specification, so they are listed here and not answered by a test:

* 103 writes back the expected background during a March read. A fault-free
  register file is unchanged by it, and the bench has only fault-free models
  and may not inject a fault inside the design.
* 30 (``rtl/vmu_write_buffer.sv``, bit 0 of the group number of write-buffer
  entry 5 of destination 2) needs six responses to one destination at the
  write stage at once. With six credits that needs an empty buffer and six
  arrivals in one cycle, which four channels cannot carry.

After the ring node's post-reset guard and the range table's read by
comparison (commits ``59573fc`` and ``e60200d``) the mutants were drawn again
from the changed RTL, so their numbers moved. The first run on that RTL
(signoff-04) left three survivors:

.. list-table:: Survivors after the RTL changes
   :header-rows: 1

   * - Mutant
     - Fault
     - Now
   * - 30
     - ``rtl/vmu_issue.sv``, bit 0 of ``config_busy_time - 1`` stuck at 1, so
       a bank waits one cycle longer at odd busy times
     - caught by ``ring``, which checks that one busy bank sends every
       ``busy_time`` cycles, at busy times 1 and 3 (commit ``fb97c58``)
   * - 29
     - ``rtl/vmu_write_buffer.sv``, bit 0 of an arrival's group number in the
       load sequence of destination 2
     - survives, the same fault as 30 of the earlier draw
   * - 106
     - ``rtl/vmu_mbist.sv``, BIST write stuck on during March reads
     - survives, the same fault as 103 of the earlier draw

The bench of commit ``fb97c58`` catches 29 of 30 mutants over all modules and
19 of 20 in control logic, with 98.7% line and 94.1% branch coverage
(``signoff run --only bench,mutants,coverage``). The two survivors keep the
reasons given above.

A probe was run for survivor 106 on the RTL of commit ``ce1a42a``, with a
monitor that is not kept in the repository. The monitor, bound into both
register-file models, failed any read and write of one word on one edge. No
run of the bench did that on the RTL, and with the mutant ``+test=tap`` failed
with 3,200 such accesses in the four-state simulator. Sign-off's design check
refuses a bench that reaches inside the design (``bench/inside: 2 places where
the bench reaches inside the design``), so the monitor is not part of the
bench, and 106 keeps its reason. The bench runs and mutant figures of
signoff-07 equal those above.

On the ECO's patched RTL (``signoff/vmu_eco.toml``, with ``+test=busy`` as a
twelfth run) the bench catches 29 of 30 mutants over all modules and 19 of 20
in control logic, with 98.7% line and 94.1% branch coverage (signoff-eco-03).
One mutant of the draw sits on the changed busy-time write (90, its
condition stuck at 1) and is caught by ``+test=stores``, and ``+test=busy``
is the first run to catch six others.
The two survivors are the same as on release 1.1, numbered 29 and 107 in
that draw: the write-buffer group bit and the BIST write stuck on during
March reads. They keep the reasons given above. The fault that keeps the
timers at four bits (``tests/faults/eco_timer_four_bits.patch``) fails
``+test=busy`` and passes every other run, so busy times of 17 to 31 are
what catch it.
