=====================================================
Run 004: sign-off layout and deck checks of the bank
=====================================================

1 Purpose
=========

The layout and deck groups of the sign-off command were run on the first routed bank (tracker depth 32,
RTL before commit 9eceeac) to find faults of the GDS flow before the top was routed:
``signoff run signoff/sf_bank.toml --only layout,decks -j 4``.

2 Result
========

The report's lines are given below.

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 82 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  macros       7 of 7 items passed, 198 s
   PASS  lvs          7 of 7 items passed, 276 s
   PASS  routing      6 of 6 items passed, 820 s
   ERROR power        0 of 1 items passed, 864 s
   ERROR ir           0 of 1 items passed, 864 s
   PASS  drc          3 of 3 items passed, 1585 s

DRC, LVS, routing, the grid and the macros pass on the flow's GDS. Power and IR could not run: the
workload run failed on the final netlist with "bank 0 took 418 requests per 1000 cycles", because the
committed RTL had by then raised the release credits from 2 to 4 while this netlist still had 2. The
layout was older than the RTL, so this is not a fault of the design; the next whole run on a netlist of
the current RTL covers power and IR.
