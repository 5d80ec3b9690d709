==========================================
Run 006: sign-off of the bank passes
==========================================

1 Purpose
=========

The second whole sign-off run of ``sf_bank`` (``signoff run signoff/sf_bank.toml --record -j 8``), on the
layout of commit 4009959 (M5 strap pitch 3.888 um) with the bench of commit aef74bb, after the fixes of
run 005.

2 Result
========

The verdict is SIGNOFF PASS. The report's check lines are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    6 of 6 items passed, 73 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 233 s
   PASS  lvs          7 of 7 items passed, 253 s
   PASS  grid         7 of 7 items passed, 352 s
   PASS  placement    4 of 4 items passed, 401 s
   PASS  crossings    4 of 4 items passed, 456 s
   PASS  macros       7 of 7 items passed, 578 s
   PASS  routing      6 of 6 items passed, 949 s
   PASS  bench        15 of 15 items passed, 982 s
   PASS  parasitics   3 of 3 items passed, 990 s
   PASS  electrical   19 of 19 items passed, 990 s
   PASS  slack        54 of 54 items passed, 992 s
   PASS  corners      14 of 14 items passed, 992 s
   PASS  coverage     3 of 3 items passed, 1077 s
   PASS  power        3 of 3 items passed, 1191 s
   PASS  rtl          7 of 7 items passed, 1241 s
   PASS  drc          3 of 3 items passed, 1246 s
   PASS  gatesim      24 of 24 items passed, 1269 s
   PASS  ir           2 of 2 items passed, 1341 s
   PASS  mutants      2 of 2 items passed, 1468 s
   PASS  exceptions   3 of 3 items passed, 1629 s
   PASS  clocks       15 of 15 items passed, 1629 s
   PASS  constrained  26 of 26 items passed, 1629 s
   PASS  sdc          32 of 32 items passed, 1630 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures are given in the following table.

==============================  ======================
Figure                          Value
==============================  ======================
Setup slack, worst mode/corner  +92.2 ps (func and mbist, SS)
Hold slack, worst mode/corner   +12.3 ps (FF)
Clock latency / skew            197.6 ps / 29.6 ps (SS)
Clock slew at the registers     41.2 ps (typical)
Power at full lookup rate       47.2 mW (40.5 mW in the SRAMs)
Static drop                     0.319% (2.01 mV), limit 0.6%
Cells synthesized               26,876 (ceiling 54,000)
Die / core area                 19,646 / 18,752 um2
Mutants caught                  29 of 30, 14 of 20 in control logic
==============================  ======================

The SRAM views are typical only, so the slack through the SRAMs and the SRAM power are estimates. The
drop fell from 0.73% (run 005) to 0.32% with the denser M5 straps; setup slack fell from +135 to +92 ps,
since the straps take M5 tracks. The mutant check holds exactly at its control bar; the survivors lie in
the set-waiter and replay logic of entries that no short test reaches, and in victim-only entries.
