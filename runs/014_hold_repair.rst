==============================================
Run 014: hold repair at its cause
==============================================

1 Purpose
=========

On the layouts of runs 012 and 013, hold repair put 4,262 delay cells into each bank and 10,303 into the
top, 27,351 in the slice or 15% of its 178,589 placed cells. The repair aimed at 23 ps at the bank and
33 ps at the top (8 ps of hold uncertainty in the SDC and margins of 15 and 25 ps), at SS and FF
together, once after the clock tree and again at global route. This run finds what sets hold before
repair and changes the layout flow there. Every layout was built from the synthesized netlists of runs
012 and 013 with ``make route-sf_bank route-sf_slice THREADS=8``, then checked with ``make
flat-timing`` and the scan flush of both routed netlists.

2 Hold before repair
====================

The clock tree stage was run up to its hold repair, and every hold path under the level's margin was
reported with both clock paths, at SS and FF, on placement estimates. The paths fall into the kinds of
the following table (FF, slack without margin, uncertainty included).

===================================  ==============  ==============  ==============  ==============
Kind                                 Bank, ends      Bank, worst     Top, ends       Top, worst
                                     under 15 ps     (misses)        under 25 ps     (misses)
===================================  ==============  ==============  ==============  ==============
Scan link, flop QN to SI             2,580           -23.5 (165)     4,596           -8.6 (52)
Input port to a register             322             -27.4 (319)     434             -33.0 (322)
Chain head, scan_in to SI            8               -27.3 (7)       7               -27.1 (6)
Scan enable                          0                               15              +10.3 (0)
Functional, register to register     292             -21.5 (145)     177             -8.7 (4)
===================================  ==============  ==============  ==============  ==============

For a scan link, the launch and capture leaf buffers and their arrival difference (skew, after clock
reconvergence pessimism) decide it. A flop's clock-to-QN is 32 ps at FF and the SI hold time 7 ps, so a
link on one leaf keeps 10 to 15 ps after the 8 ps of uncertainty: it meets hold and fails only the
margin. The links that miss all cross leaves.

==========================  ===========================  ===========================
Scan links at FF            Bank                         Top
==========================  ===========================  ===========================
Same leaf                   377, skew 0.3 ps, slack      3,401, skew 0.2 ps, slack
                            14.1 ps (worst 12.8)         14.7 ps (worst 10.2)
Across leaves               2,203, skew 12.3 ps (up to   1,195, skew 5.4 ps (up to
                            37.6), slack 7.6 ps          29.6), slack 11.1 ps
Misses                      165, skew 13.7 ps or more    52, skew 17.1 ps or more
==========================  ===========================  ===========================

The worst links were the following. At SS the skew is larger, but so are clock-to-QN (58 ps) and the
hold time (12 ps), and the slack is better.

.. code-block:: text

   sf_bank  u_lookup.way_word[54] -> u_lookup.way_word[52]/SI
            launch clkbuf_leaf_102_clk, capture clkbuf_leaf_37_clk
            skew 37.6 ps FF, 47.0 ps SS; slack -23.5 ps FF, -8.9 ps SS
   sf_slice u_crossbar.g_bank[2].u_message_buffer.mask[1][3] -> u_crossbar.g_bank[0].u_message_buffer.mask[1][8]/SI
            launch clkbuf_leaf_132_clk, capture clkbuf_leaf_50_clk
            skew 26.1 ps FF, 32.9 ps SS; slack -8.6 ps FF, +11.1 ps SS

Stitched by location at placement, 2,803 of the bank's 5,420 direct QN-to-SI links and 1,261 of the
top's 5,204 crossed leaves. No end was under the margin at SS alone (438 of 438 in the bank, 492 of
492 at the top), so repairing both corners together costs nothing beyond FF, which binds. The input
ports miss because their registers are clocked later than the mean arrival that the port budgets count
from (the bank's rsp_tag registers by 24 ps at FF): they need delay at both corners whatever the margin.

The margin was then compared with its two sources. Per endpoint, the global route estimate of the old
layouts was within -3.7 ps (bank) and -1.8 ps (top) of the extracted slack at the ends that had been
repaired to the margin, and within a few ps for most others. Larger errors, up to 21 ps, were seen only
at ends with much slack, mostly input ports and the egress SRAMs' inputs, whose clock paths the estimate
priced about 40 ps slower than extraction. Flat timing can read hold inside a block 4 to 6 ps worse
than the block alone, and it read the top's input ports 8 to 10 ps worse than the top alone (section 3).
The repair after the clock tree worked on placement estimates, and global route then added 646 more hold
cells in the bank and 4,781 at the top.

3 Changes
=========

The chains are stitched again in the clock tree stage, once the tree stands and before any repair. The
flops of a clock are grouped by their leaf net, the groups follow a walk down the tree that takes the
nearest branch next, and each group is ordered along a short serpentine. The order is cut into the
level's chain count with equal lengths, and each chain keeps its ports, its clock, its rotation towards
the ports and the rule that no chain ends on a synchronizer's first stage. Buffers left without loads are
removed, and ``build/LEVEL/scan_chains.rpt`` is written again from the new chains. Links that cross
leaves fell from 2,803 to 167 in the bank and from 1,261 to 216 at the top. Before repair, the bank's
scan links under 15 ps at FF fell from 2,580 to 404, and none misses.

Hold is repaired at global route alone, and the clock tree stage repairs setup only. The margin is 10 ps
at both levels (4 to 6 ps from flat timing and up to 4 ps of estimate error). The layout tool's hold
repair also padded ends that already met the margin, which its options in ``tools/tools.mk`` now turn
off. At global route this took the bank from 1,419 to 705 hold cells and the top from 4,514 to 884, for
the same ends. The top's input ports then missed in flat timing (-1.7 ps at FF, birsp_data[222] to
g_port[9].u_birsp_return.tag[2]), so their paths are repaired in a second call to 18 ps, with every path
from a register or block set false for hold in that call only. The repair chooses delay cells by itself:
every hold cell of the kept layouts is an HB1 to HB4 cell (the old top had 85 buffers among them).

The steps were judged in the following table (hold cells counted in the routed layouts, block hold from
the flow's final reports at FF, flat hold from ``make flat-timing`` at FF).

==============================================  ======  =====  =========  ========  ==========
Step                                            Bank    Top    Bank hold  Top hold  Flat hold
                                                cells   cells  (ps)       (ps)      (ps)
==============================================  ======  =====  =========  ========  ==========
Runs 012 and 013 (15 and 25 ps, tree and GRT)   4,262   10,303 11.8       12.0      5.6
Chains along the tree, GRT only, 10 ps          1,431   4,547  10.3       10.0      0.4
Repair only under the margin                    717     622    7.9        6.4       -1.7
Top at 18 ps everywhere                         717     3,696  7.9        14.9      7.4
Top at 10 ps, its input ports at 18 ps (kept)   717     818    7.9        6.6       6.6
==============================================  ======  =====  =========  ========  ==========

4 Result
========

The kept flow gives the figures below. Placed cells are the flow reports' ``cells`` (sign-off's
placed_cells), and the slice counts four banks and the top.

==========================================  ======================  ======================
Figure                                      Runs 012 and 013        Run 014
==========================================  ======================  ======================
Hold cells, bank                            4,262                   717
Hold cells, top                             10,303                  818
Hold cells, slice                           27,351 (15.3%)          3,686 (2.4%)
Placed cells, bank                          34,444                  30,934
Placed cells, top                           40,813                  31,229
Placed cells, slice                         178,589                 154,965
Hold WNS at FF, bank (flow report)          11.8 ps                 7.9 ps
Hold WNS at FF, top (flow report)           12.0 ps                 6.6 ps
Hold WNS at FF, flat, every mode            5.6 ps                  6.6 ps (mbist 7.6)
Setup WNS at SS, bank (flow report)         87.2 ps                 82.1 ps
Setup WNS at SS, top                        25.0 ps (sign-off)      27.2 ps (flow report)
Setup WNS at SS, flat                       34.0 ps                 34.0 ps
Clock insertion at SS, flat                 303.2 to 418.2 ps       277.1 to 362.8 ps
Clock skew at SS, flat                      63.1 ps                 37.7 ps
==========================================  ======================  ======================

The path from birsp_valid[11] to g_port[11].u_birsp_return.tag[10] had five hold cells (HB4, HB1, HB3,
HB4, HB4), 323 ps at SS, and +25.0 ps of setup at SS in sign-off. It now has three (HB3, HB2, HB1) behind
its AO32, 124 ps at SS, which serve the hold of birsp_data[278] into the same register. The flow's
extracted report reads setup +209.1 ps at SS and hold +39.4 ps at FF on it. The top's worst setup path is
now req_in_valid to u_request_router.u_input.out_data[78] (+27.2 ps at SS).

Flat timing and the scan flush of the routed netlists gave the following lines.

.. code-block:: text

   mode   corner      setup_wns_ps      setup_tns_ps       hold_wns_ps       hold_tns_ps
   func   SS                  34.0               0.0              17.4               0.0
   func   FF                 303.5               0.0               6.6               0.0
   shift  SS                 652.2               0.0              17.5               0.0
   shift  FF                 862.3               0.0               6.6               0.0
   mbist  SS                  34.0               0.0              17.4               0.0
   mbist  FF                 303.5               0.0               7.6               0.0
   24 passed, 0 failed

   Scan flush of sf_bank: build/sf_bank/final.v, 801 shift cycles
   8 passed, 0 failed
   Scan flush of sf_slice: build/sf_slice/final.v, 979 shift cycles
   39 passed, 0 failed

The bank's routed netlist is equivalent to the RTL (``make equivalence-sf_bank`` with
BANK_EQUIV_NETLIST set to the routed netlist). The floorplan check passes on both levels' clock tree
DEF, whose chains are the new ones. ``check-scan-flush-fails`` still fails exactly its two broken
chains on the bank's routed netlist.

Sign-off's power check was run on both levels (``signoff run signoff/sf_bank.toml --only power --out
build/signoff/h6-bank-power -j 4``, then the slice's). The peak windows are those of runs 012 and 013,
and the figures are given in the following table.

==========================================  ======================  ======================
Power in the peak window                    Runs 012 and 013        Run 014
==========================================  ======================  ======================
Bank, total                                 47.19 mW                47.18 mW
Bank, leakage                               1.479 mW                1.469 mW
Bank, SRAMs                                 40.48 mW                40.48 mW
Top's own cells, leakage                    1.178 mW                1.027 mW
Slice, total                                226.34 mW               37.24 mW with the banks by
                                                                    their views alone; about
                                                                    225.95 mW with 47.18 mW
                                                                    added for each bank
==========================================  ======================  ======================

The slice's check adds each bank's power from the bank's own sign-off run, and none was found for this
layout, so it counted the banks by their timing views alone. The figure of about 225.95 mW adds the
bank's check four times by hand, as run 013's 226.34 mW did in sign-off.

5 Open items
============

- No whole sign-off was run on these layouts, and the slice's routed netlist was not checked for
  equivalence. The slice's power with the banks included is a sum made by hand.
- ``make check-floorplan`` still reads the placed DEF, whose chains are those of placement. It was run
  by hand on the clock tree DEF of each level.
- The first version of the new stitching moved a buffer that the scan output shared with functional
  loads, and rewired those loads to another flop. Reading the constraints at global route stopped on it.
  The chain's end now moves only along nets that serve the scan output alone, and the bank's
  equivalence check passes, but the top's netlist has no such check.
- Input ports and SRAM inputs now take most of the cells. Before repair, 322 of the bank's ends under
  15 ps at FF and 420 of the top's under 25 ps were input ports, and 230 of the bank's 717 cells drive
  SRAM pins. The port registers are clocked later than the mean arrival, and the tree was not changed.
- The top's hold at FF in flat timing is 6.6 ps, on the egress SRAM's input from its BIST stage. The
  bank's worst end (an SRAM input of way 4) reads 7.9 ps both alone and in flat timing, so the 4 to 6 ps
  kept for flat timing in the bank's margin was not needed on this layout. Both figures rest on the
  10 ps margin, and the RTL change under way will move them.
