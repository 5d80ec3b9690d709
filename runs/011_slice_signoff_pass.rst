==============================================
Run 011: sign-off of the slice passes
==============================================

1 Purpose
=========

The third whole sign-off run of ``sf_slice`` (``signoff run signoff/sf_slice.toml --record -j 12``), on
the layout of commit c084bf7 (one-track SRAM via pads, M7 pairs over the banks, bump columns from 8 um),
the frozen RTL of commit 2a8d7e8, and the bank of run 010.

2 Result
========

The verdict is SIGNOFF PASS. The report's check lines are given below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  parasitics   3 of 3 items passed, 199 s
   PASS  electrical   19 of 19 items passed, 206 s
   PASS  placement    4 of 4 items passed, 215 s
   PASS  slack        63 of 63 items passed, 219 s
   PASS  corners      14 of 14 items passed, 220 s
   PASS  grid         7 of 7 items passed, 251 s
   PASS  crossings    12 of 12 items passed, 257 s
   PASS  rtl          6 of 6 items passed, 403 s
   PASS  coverage     3 of 3 items passed, 514 s
   PASS  bench        17 of 17 items passed, 570 s
   PASS  macros       11 of 11 items passed, 586 s
   PASS  gatesim      24 of 24 items passed, 601 s
   PASS  routing      6 of 6 items passed, 637 s
   PASS  power        5 of 5 items passed, 722 s
   PASS  lvs          7 of 7 items passed, 819 s
   PASS  exceptions   3 of 3 items passed, 939 s
   PASS  clocks       33 of 33 items passed, 939 s
   PASS  constrained  26 of 26 items passed, 939 s
   PASS  sdc          34 of 34 items passed, 943 s
   PASS  ir           2 of 2 items passed, 1024 s
   PASS  mutants      2 of 2 items passed, 1340 s
   PASS  drc          3 of 3 items passed, 1899 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures are given in the following table.

==============================  ==========================================================
Figure                          Value
==============================  ==========================================================
Setup slack, worst mode/corner  +25.0 ps (func and mbist, SS), birsp_valid[11] to a tag
                                register of port 11
Hold slack, worst mode/corner   +17.5 ps (FF, every mode)
Clock latency / skew            378.4 ps / 21.8 ps (SS, the top's registers)
Clock slew at the registers     42.2 ps
Power in the peak window        226.3 mW (215.9 mW in macros: four banks at 47.2 mW and four
                                egress SRAMs)
Static drop                     1.13% VDD (7.12 mV at bank 2), 1.51% VSS (9.51 mV at bank 3);
                                limit 1.8%
Coverage                        lines 1,067 of 1,075 (99.3%), branches 496 of 512 (96.9%)
Mutants caught                  26 of 30, 19 of 20 in control logic
Cells                           20,842 synthesized (ceiling 28,000); 128,301 with the banks
Die area                        100,806 um2 (goal: at most 100,806)
DRC                             0 markers beyond the stock rules, on 203 of the 1,015 windows
==============================  ==========================================================

The SRAM views are typical only, so paths through the egress SRAMs and their power are estimates; the
banks are timed through their own Liberty views, and flat timing through them passes separately (``make
flat-timing`` on this layout: setup +34.0 ps at SS, hold +5.6 ps at FF, insertion 303.2 to 418.2 ps,
skew 63.1 ps).

3 Project checks on this layout
===============================

Flat timing of the slice through the banks (``make flat-timing``, build/flat/summary.rpt) passed 24 of 24
items on the layouts of commits c084bf7 and 8700eff:

.. code-block:: text

   mode   corner      setup_wns_ps      setup_tns_ps       hold_wns_ps       hold_tns_ps  insertion_min_ps  insertion_max_ps insertion_mean_ps           skew_ps
   func   SS                  34.0               0.0              28.9               0.0             303.2             418.2             344.4              63.1
   func   FF                 276.3               0.0               5.6               0.0             192.7             260.7             219.7              35.2
   shift  SS                 646.7               0.0              28.9               0.0             303.2             418.2             344.4              63.1
   shift  FF                 855.9               0.0               5.6               0.0             192.7             260.7             219.7              35.2
   mbist  SS                  34.0               0.0              28.9               0.0             303.2             418.2             344.4              63.1
   mbist  FF                 276.3               0.0               5.6               0.0             192.7             260.7             219.7              35.2
   24 passed, 0 failed

The scan flush (``make check-scan-flush LEVEL=sf_slice NETLIST=build/sf_slice/final.v
BANK_NETLIST=build/sf_bank/final.v``) passed all 39 chains in 979 shift cycles on the same routed
netlists, and its broken copy failed on chains 33 and 35 alone. The four-state reset check passed on the
RTL (11 of 11 items) and on the routed netlists (10 of 10; the scan outputs are judged on the RTL only).

4 Weaknesses
============

The mutant check passes at its bar for all logic (26 of 30) with four survivors, and one more in control
logic (19 of 20). The report names them:

* rtl/sf_age_order.sv:25, ``row_first`` of one age-matrix cell stuck at 0 (bank 0, row 6, column 20);
* rtl/sf_bist_stage.sv:38, ``bist_data`` of egress SRAM 3's BIST stage inverted;
* rtl/sf_apb_registers.sv:164, bit 2 of ``core_index`` inverted;
* rtl/sf_oldest.sv:14, the older-request term of the release picker of bank 1 stuck at 0;
* rtl/sf_tracker.sv:381, ``inherit[20]`` of bank 2's tracker stuck at 1.

No test kills them yet; each needs a better test, and none is a reason to change the design.
