==================================================
Run 009: the slice with the banks' power counted
==================================================

1 Purpose
=========

The second whole sign-off run of ``sf_slice`` (``signoff run signoff/sf_slice.toml --record -j 12``), on
the layout of commit fd000c0 (new egress and bump grid, slew margin, scan input delay cells), the frozen
RTL of commit 2a8d7e8, and the bank of run 008.

2 Result
========

The report's check lines are given below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  rtl          6 of 6 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  parasitics   3 of 3 items passed, 210 s
   PASS  electrical   19 of 19 items passed, 212 s
   PASS  slack        63 of 63 items passed, 217 s
   PASS  placement    4 of 4 items passed, 217 s
   PASS  corners      14 of 14 items passed, 217 s
   PASS  grid         7 of 7 items passed, 265 s
   PASS  bench        17 of 17 items passed, 524 s
   PASS  crossings    12 of 12 items passed, 566 s
   PASS  coverage     3 of 3 items passed, 566 s
   PASS  macros       11 of 11 items passed, 610 s
   PASS  gatesim      24 of 24 items passed, 610 s
   PASS  routing      6 of 6 items passed, 778 s
   PASS  power        5 of 5 items passed, 788 s
   PASS  lvs          7 of 7 items passed, 972 s
   FAIL  ir           0 of 2 items passed, 1101 s
   PASS  exceptions   3 of 3 items passed, 1146 s
   PASS  clocks       33 of 33 items passed, 1146 s
   PASS  constrained  26 of 26 items passed, 1146 s
   PASS  sdc          34 of 34 items passed, 1150 s
   PASS  mutants      2 of 2 items passed, 1334 s
   FAIL  drc          3 of 4 items passed, 2016 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sf_slice (not signed off): 27 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

The failing items are the following.

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           drop/VDD: 2.4967 % (at most 1.8), 15.7 mV at u_bank3 (219.672, 77.22)
           drop/VSS: 2.0543 % (at most 1.8), 12.9 mV at u_bank2 (70.2, 77.22)
   FAIL  drc          3 of 4 items passed
           rule/M4.W.3: 1829 of 'M4 vertical width may not be an even integer multiple of its minimum
           width' at (227.12, 9.94) in sf_slice, (227.34, 9.94) in sf_slice, (222.80, 9.94) in sf_slice and
           1826 more; stock blocks have none

The main figures are given in the following table.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Setup slack, worst mode/corner  +12.8 ps (func and mbist, SS)
Hold slack, worst mode/corner   +21.3 ps (FF)
Clock latency / skew            326.6 ps / 20.8 ps (SS, the top's registers)
Power in the peak window        226.0 mW (215.9 mW in macros: banks and SRAMs)
Static drop                     2.50% VDD, 2.05% VSS (limit 1.8%)
Coverage                        lines 1,067 of 1,075, branches 496 of 512
Mutants caught                  26 of 30, 19 of 20 in control logic
Die area                        100,806 um2 (goal: at most 100,806)
==============================  ==========================================

3 Diagnosis
===========

Levels passed: the bank's run 008 judged this bank GDS. Electrical passed with the slew margin, and flat
timing (``make flat-timing`` on the same layout) passed 24 of 24, hold at FF +11.8 ps.

IR: run 007 and the earlier ``--only ir`` run on this layout (0.83% VDD, 0.92% VSS) counted the top's own
37 mW alone, since no run of the bank's own matched its GDS then; this run counts each bank at the 47.2
mW of run 008. The drop analysis feeds each bank's current into each of its M6 pin straps at the bank's
middle, and the current file shows 2.5 mA on each strap flowing 4 um along M6 to the nearest M7 strap.
Commit 567a09e draws the M7 straps over the banks as adjacent VDD and VSS pairs, one pair over each
bank's middle.

DRC: the markers lie on the power vias from the bank's M5 straps onto its SRAMs' M4 stripes, in bank 3
now, where the deck's windows fell this time. The change to the kit's VIA45 (commit eab9007) did not
shorten the pad: the grid generator draws the VIA45 array with an M4 pad of the whole 0.096 um stripe
too (its DEF via reads RECT M4 -108 -48 108 48). Commit 8700eff gives those vias a twin with a one-track
pad. Both levels need their layout and the bank its own run again.
