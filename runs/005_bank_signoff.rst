=====================================
Run 005: first whole sign-off of the bank
=====================================

1 Purpose
=========

The first whole sign-off run of ``sf_bank`` (``signoff run signoff/sf_bank.toml -j 8``) on the layout of
commit c1ab7d0 (tracker depth 22, routed by ``make route-sf_bank``), with the SRAM power of commit 9bb17d1.

2 Result
========

25 checks passed and three failed. The failing lines of the report are given below.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1421 s
           fail drop/VDD: 0.72698 % (at most 0.6), 4.58 mV at clkbuf_3_1__f_clk (86.886, 86.13)
   FAIL  gatesim      20 of 24 items passed, 1488 s
           fail synth/test=ecc: ... CE_COUNT after one corrected lookup: read 030 = 00000000, expected 00000001
           fail synth/test=mbist: ... BIST_FAIL_BANKS: read 028 = 00000000, expected aa55aa55
           (the same two runs fail on the final netlist)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sf_bank: run once with --record, and commit it
   figures: synth_cells=26876 die_area_um2=19646 core_area_um2=18752 cell_area_um2=4851.3
            power_mw=47.088 period_ns=1.111 setup_slack_ns=0.13549 hold_slack_ns=0.011353

Everything else passed: lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained and exceptions. Mutants left one survivor of 30 and six of 20 in control logic, within the
bars.

3 Diagnosis and fixes
=====================

Gate-level simulation flattens the bank netlist and renames the levels below the bank
(``u_g_way[3].u_way_ram.u_macro``), so the bench's planted bit flips, matched by the end of the instance
path, never reached a way SRAM: the ECC run saw no corrected error and the MBIST run no failing SRAM. The
RTL runs were not affected. The SRAM models now match a flip's scope and leaf apart.

The static drop at the bank's full lookup rate, with 2.5 mW in each way SRAM (47.1 mW in all), was
0.73% on VDD, against the partition's share of 0.6%. The worst point lies in the middle of the logic, where
the M1 and M2 rails run up to 3 um to the nearest M5 strap of their net. The M5 strap pitch goes from
6.048 um to 3.888 um, which shortens the rails and adds via stacks.

The record check needs a committed runs/signoff.csv, written by a whole run with ``--record``.
