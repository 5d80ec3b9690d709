==============================================
Run 007: first whole sign-off of the slice
==============================================

1 Purpose
=========

The first whole sign-off run of ``sf_slice`` (``signoff run signoff/sf_slice.toml --record -j 12``), on the
layout of commit 4009959 with the GDS re-streamed by the merge fix of commit f0dadc2, the RTL of commit
2a8d7e8 and the configuration of commit 29f8276. The banks are hardened macros with their views from the
routed bank of run 006.

2 Result
========

The report's check lines are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 52 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 65 s
   PASS  design       14 of 14 items passed, 97 s
   FAIL  crossings    11 of 12 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  placement    4 of 4 items passed, 204 s
   PASS  rtl          6 of 6 items passed, 230 s
   PASS  grid         7 of 7 items passed, 283 s
   PASS  bench        17 of 17 items passed, 383 s
   PASS  parasitics   3 of 3 items passed, 537 s
   FAIL  electrical   16 of 19 items passed, 552 s
   PASS  corners      14 of 14 items passed, 554 s
   PASS  slack        63 of 63 items passed, 555 s
   PASS  coverage     3 of 3 items passed, 557 s
   PASS  macros       11 of 11 items passed, 646 s
   PASS  routing      6 of 6 items passed, 668 s
   PASS  gatesim      24 of 24 items passed, 673 s
   PASS  power        5 of 5 items passed, 717 s
   PASS  lvs          7 of 7 items passed, 839 s
   FAIL  ir           0 of 2 items passed, 953 s
   PASS  exceptions   3 of 3 items passed, 1131 s
   PASS  clocks       33 of 33 items passed, 1132 s
   PASS  constrained  26 of 26 items passed, 1132 s
   PASS  sdc          34 of 34 items passed, 1136 s
   PASS  mutants      2 of 2 items passed, 1359 s
   FAIL  drc          3 of 4 items passed, 1849 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sf_slice (not signed off): 24 passed; failed: crossings, ir, drc, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The failing items are the following.

.. code-block:: text

   FAIL  crossings    11 of 12 items passed
           synchroniser: logic between stage 1 and stage 2 of the TAP link's synchronizers takes
           u_ctrl.u_tap_link.u_link_reset_sync.stage2 (a clear or an enable goes under gated_by)
   FAIL  electrical   16 of 19 items passed
           slew/func/SS: 2 pins over; worst load_slew18249/A 0.223 ns (at most 0.2), rebuffer5/Y 0.2211 ns
   FAIL  drc          3 of 4 items passed, 1849 s
           rule/M4.W.3: 1913 of 'M4 vertical width may not be an even integer multiple of its minimum
           width' at (38.34, 9.94) in sf_slice, (38.56, 9.94) in sf_slice, (34.02, 9.94) in sf_slice and
           1910 more; stock blocks have none
   FAIL  levels       0 of 1 items passed
           sf_bank: no run of its own has judged this GDS
   FAIL  ir           0 of 2 items passed
           drop/VDD: 2.0973 % (at most 1.8), 13.2 mV at g_egress[2].u_egress_ram.u_macro (35.756, 172.464)
           drop/VSS: 1.9476 % (at most 1.8), 12.3 mV at g_egress[0].u_egress_ram.u_macro (55.196, 172.08)

Setup and hold slack pass in every mode at every corner (63 items), as do gatesim (MBIST and the TAP on the
final netlist among the runs), LVS, routing, power, clocks, sdc, constrained, exceptions, equivalence and
the RTL check. Mutants: 26 of 30 and 18 of 20 in control logic.

3 Diagnosis and next steps
==========================

Crossings: the TAP link's synchronizers are cleared by the TAP reset, synchronized into clk, which the
entry did not name. Commit f310301 adds gated_by to the synchronizer entry; ``--only crossings`` then passed
12 of 12 (build/signoff/cross-sf_slice).

IR: the worst drop lies at the egress SRAMs at the spine's west end, 13.2 mV on VDD. The spine is the
only place where the top's own cells and SRAMs stand, and its power comes down from M9 through M8 and M7
straps that the floorplan sized for the banks' pins. Denser M7 straps over the spine ends, and a strap
grid over the egress SRAMs as the bank has over its own, come next; the drop needs to fall by about 15%.

Electrical: one net, driven by a repair buffer, is 23 ps over the 200 ps slew limit; a repair of that
net on the routed database, as a scripted ECO stage, comes next.

DRC: 1,913 markers of rule M4.W.3 (an M4 width that is an even multiple of the minimum) lie in the top's
own layout, the first ones along y = 9.94 um at the south strip. They were not diagnosed in this run; the
M4 shapes there come from the top's power grid or its pin and strip wiring, and the next run reads the
markers' layer shapes before changing anything.

Levels: the bank's passing run 006 was made on the RTL before commit 2a8d7e8, which changed only
assertions (both netlists unchanged), and on the bank GDS before the merge fix re-streamed it; the bank's
whole run is repeated next, and the levels check then reads it.
