==============================================
Run 008: the bank's sign-off on the new grid
==============================================

1 Purpose
=========

The third whole sign-off run of ``sf_bank`` (``signoff run signoff/sf_bank.toml --record -j 6``), on the
layout of commit fd000c0 and the RTL of commit 2a8d7e8, the frozen RTL. Since run 006 the RTL gained
assertions only, the GDS merge reads the LEF by its full path (commit f0dadc2), and the power vias onto
the SRAMs' M4 stripes are the kit's single via (commit eab9007): the generated via drew M4 pads that
break rule M4.W.3, which the top's run 007 found inside bank 2. The top's levels check needs a run of
the bank's own on this GDS.

2 Result
========

The verdict is SIGNOFF PASS. The report's check lines are given below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 75 s
   PASS  structure    6 of 6 items passed, 83 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  lvs          7 of 7 items passed, 271 s
   PASS  placement    4 of 4 items passed, 572 s
   PASS  parasitics   3 of 3 items passed, 734 s
   PASS  electrical   19 of 19 items passed, 735 s
   PASS  slack        54 of 54 items passed, 736 s
   PASS  corners      14 of 14 items passed, 736 s
   PASS  grid         7 of 7 items passed, 774 s
   PASS  macros       7 of 7 items passed, 974 s
   PASS  coverage     3 of 3 items passed, 1079 s
   PASS  bench        15 of 15 items passed, 1081 s
   PASS  crossings    4 of 4 items passed, 1381 s
   PASS  routing      6 of 6 items passed, 1655 s
   PASS  power        3 of 3 items passed, 1736 s
   PASS  rtl          7 of 7 items passed, 1790 s
   PASS  gatesim      24 of 24 items passed, 1978 s
   PASS  drc          3 of 3 items passed, 2030 s
   PASS  ir           2 of 2 items passed, 2034 s
   PASS  mutants      2 of 2 items passed, 2250 s
   PASS  exceptions   3 of 3 items passed, 2281 s
   PASS  constrained  26 of 26 items passed, 2282 s
   PASS  clocks       15 of 15 items passed, 2282 s
   PASS  sdc          32 of 32 items passed, 2283 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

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
Coverage                        lines 440 of 440, branches 188 of 188
Cells synthesized               26,876 (ceiling 54,000)
Die / core area                 19,646 / 18,752 um2 (goal: at most 19,646)
Mutants caught                  29 of 30, 14 of 20 in control logic
==============================  ======================

Every figure equals run 006's: the via change left placement and routing as they were. The bank's own
deck run draws each SRAM, a black box, as its LEF pins, so there the old pads merged with the 0.096 um
stripes and passed (runs 006 and 008 note it); inside the top the same pads stood alone (run 007),
which suggests that the SRAMs nested in the bank are not drawn there. The deck ran on 42 of the bank's 210 windows of 10 um. The top's
deck run on the new GDS is in run 009.
