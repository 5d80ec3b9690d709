==============================================
Run 013: the slice passes with the new bench
==============================================

1 Purpose
=========

The fourth whole sign-off run of ``sf_slice`` (``signoff run signoff/sf_slice.toml --record -j 12``), on
the layout of run 011, the frozen RTL, the bench of commit e999563 and the bank of run 012.

2 Result
========

The verdict is SIGNOFF PASS. The report's check lines are given below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 54 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 185 s
   PASS  rtl          6 of 6 items passed, 222 s
   PASS  parasitics   3 of 3 items passed, 234 s
   PASS  electrical   19 of 19 items passed, 235 s
   PASS  slack        63 of 63 items passed, 241 s
   PASS  corners      14 of 14 items passed, 248 s
   PASS  placement    4 of 4 items passed, 261 s
   PASS  grid         7 of 7 items passed, 288 s
   PASS  crossings    12 of 12 items passed, 299 s
   PASS  bench        17 of 17 items passed, 561 s
   PASS  coverage     3 of 3 items passed, 598 s
   PASS  macros       11 of 11 items passed, 626 s
   PASS  routing      6 of 6 items passed, 701 s
   PASS  gatesim      24 of 24 items passed, 708 s
   PASS  power        5 of 5 items passed, 758 s
   PASS  lvs          7 of 7 items passed, 932 s
   PASS  exceptions   3 of 3 items passed, 1107 s
   PASS  clocks       33 of 33 items passed, 1108 s
   PASS  constrained  26 of 26 items passed, 1109 s
   PASS  sdc          34 of 34 items passed, 1115 s
   PASS  ir           2 of 2 items passed, 1202 s
   PASS  mutants      2 of 2 items passed, 1485 s
   PASS  drc          3 of 3 items passed, 2078 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The layout figures equal run 011's: setup +25.0 ps at SS, hold +17.5 ps at FF, drop 1.13% on VDD and
1.51% on VSS with 226.3 mW, DRC clean on 203 of the 1,015 windows. Coverage is unchanged (lines 1,067 of
1,075, branches 496 of 512). The mutant check now catches 27 of 30 and 19 of 20 in control logic (26
and 19 in run 011). The four survivors are the following.

==============================================  ================================================
Mutant                                          Why no test catches it
==============================================  ================================================
rtl/sf_bist_stage.sv:38, egress SRAM 3's BIST   one register feeds both the write data and the
background inverted                             compare, so March C- runs with the other
                                                background and finds the same faults
rtl/sf_apb_registers.sv:164, bit 2 of           the bit changes only while the APB side is idle;
core_index inverted while psel is low           the clk side reads it only under the handshake,
                                                which loads it on the same edge
rtl/sf_oldest.sv:14, bank 1's release pick      entry 20 only ever holds a victim, which never
ignoring older requests for entry 20            gets a release flag
rtl/sf_tracker.sv:381, bank 2's entry 20        hold_way is read only for an entry with a held
taking the retiring way every cycle             way, which a victim never has
==============================================  ================================================

Each was applied by hand and all twelve runs passed with it. The age-order mutant of run 011 now hangs
test=backpressure, since the BISnps of entries 6 and 20 leave in the wrong order and the egress port
deadlocks; sign-off counts a hang as caught.

3 Weakness found
================

The BIST_STATUS idle bit can read 1 while a request sits in the request router's skid buffer or its
bank_valid register: the slice's idle term covers the banks, the crossbar and the egress queues only. The
Haskovo-SF Interface Specification defines idle as all banks idle and all egress queues empty, so this is
a lag of a cycle or two within that definition, but software must not take idle to mean that no request
is inside the slice.
