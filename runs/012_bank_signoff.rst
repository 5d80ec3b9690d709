==================================================
Run 012: the bank's sign-off with the new bench
==================================================

1 Purpose
=========

The fifth whole sign-off run of ``sf_bank`` (``signoff run signoff/sf_bank.toml --record -j 12``), on the
layout of run 010 and the bench of commit e999563, which adds three phases aimed at the mutants that
survived runs 010 and 011.

2 Result
========

The verdict is SIGNOFF PASS. The report's check lines are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 62 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  parasitics   3 of 3 items passed, 245 s
   PASS  electrical   19 of 19 items passed, 245 s
   PASS  slack        54 of 54 items passed, 246 s
   PASS  corners      14 of 14 items passed, 246 s
   PASS  lvs          7 of 7 items passed, 277 s
   PASS  crossings    4 of 4 items passed, 282 s
   PASS  macros       7 of 7 items passed, 430 s
   PASS  bench        15 of 15 items passed, 465 s
   PASS  rtl          7 of 7 items passed, 547 s
   PASS  coverage     3 of 3 items passed, 662 s
   PASS  routing      6 of 6 items passed, 698 s
   PASS  gatesim      24 of 24 items passed, 927 s
   PASS  drc          3 of 3 items passed, 960 s
   PASS  mutants      2 of 2 items passed, 1019 s
   PASS  power        3 of 3 items passed, 1039 s
   PASS  constrained  26 of 26 items passed, 1080 s
   PASS  exceptions   3 of 3 items passed, 1080 s
   PASS  clocks       15 of 15 items passed, 1080 s
   PASS  sdc          32 of 32 items passed, 1081 s
   PASS  ir           2 of 2 items passed, 1148 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout figures equal run 010's. The mutant check now catches 29 of 30 and 18 of 20 in control logic
(14 of 20 in run 010). The three survivors are the following.

==============================================  ================================================
Mutant                                          Why no test catches it
==============================================  ================================================
rtl/sf_tracker.sv:365, bit 3 of entry 21's      entries 20 and 21 hold only victims: a request
predecessor stuck at 0                          needs three free entries and takes the lowest,
                                                so it never parks there
rtl/sf_issue.sv:105, the write path's ready     requests reach a bank only once every bank has
stuck at 1 in stage I                           finished initialization and no MBIST runs, so
                                                stage I never sees ready low with work waiting
rtl/sf_input_queue.sv:65, the input queue left  BIST_STATUS idle reads 1 for at most two cycles
out of the bank's idle flag                     after a request reaches an empty bank 0; the
                                                specification does not fix the cycle at which
                                                the register samples it, so no test is written
==============================================  ================================================

Each was applied by hand and ran all twelve runs without a failure (the first two), or with a difference
only in that two-cycle window (the third).
