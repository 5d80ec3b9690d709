==================================================
Run 010: the bank's sign-off with one-track pads
==================================================

1 Purpose
=========

The fourth whole sign-off run of ``sf_bank`` (``signoff run signoff/sf_bank.toml --record -j 6``), on the
layout of commit 8700eff, where the power vias onto the SRAMs' M4 stripes have a one-track M4 pad
(``trim_via_pads``), the GDS stream of commit 3a46dce that writes no dates, and the frozen RTL of commit
2a8d7e8. The top's levels check needs a run of the bank's own on this GDS.

2 Result
========

The verdict is SIGNOFF PASS. The report's check lines are given below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 91 s
   PASS  structure    6 of 6 items passed, 98 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  lvs          7 of 7 items passed, 329 s
   PASS  equiv        6 of 6 items passed, 392 s
   PASS  placement    4 of 4 items passed, 884 s
   PASS  grid         7 of 7 items passed, 907 s
   PASS  crossings    4 of 4 items passed, 996 s
   PASS  routing      6 of 6 items passed, 1111 s
   PASS  coverage     3 of 3 items passed, 1213 s
   PASS  parasitics   3 of 3 items passed, 1250 s
   PASS  electrical   19 of 19 items passed, 1250 s
   PASS  slack        54 of 54 items passed, 1252 s
   PASS  corners      14 of 14 items passed, 1252 s
   PASS  power        3 of 3 items passed, 1351 s
   PASS  bench        15 of 15 items passed, 1358 s
   PASS  macros       7 of 7 items passed, 1440 s
   PASS  rtl          7 of 7 items passed, 1549 s
   PASS  ir           2 of 2 items passed, 1575 s
   PASS  drc          3 of 3 items passed, 1583 s
   PASS  gatesim      24 of 24 items passed, 1585 s
   PASS  mutants      2 of 2 items passed, 1814 s
   PASS  exceptions   3 of 3 items passed, 2137 s
   PASS  clocks       15 of 15 items passed, 2137 s
   PASS  constrained  26 of 26 items passed, 2137 s
   PASS  sdc          32 of 32 items passed, 2138 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals run 008's: setup +92.2 ps (SS), hold +12.3 ps (FF), clock latency 197.6 ps and skew
29.6 ps, 47.2 mW at the full lookup rate, drop 0.319%, lines 440 of 440 and branches 188 of 188 covered,
mutants 29 of 30 and 14 of 20 in control logic, die area at its goal of 19,646 um2. The deck ran on 42 of
the bank's 210 windows of 10 um and drew each SRAM as its LEF pins.
