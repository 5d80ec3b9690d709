=================================================
Run 016: release run, hand-off and DRC over seeds
=================================================

1 Purpose
=========

Release 1.0 rests on run 015. This run repeats the sign-off with the release bars on the same build:
``make signoff RELEASE=1`` in the clone of run 015 (commit 6e7e10d, with the runs/signoff.csv that run
015 wrote, committed as 9f42d28). A release run compares its figures with that record, so it cannot
write it, and the two runs are separate. The build was not remade: the rebuild step found every stage
current and the GDS checksums unchanged. The hand-off was then built with ``make handoff`` at commit
382476d, whose changes since 6e7e10d are documents, records and hand-off rules only. Sign-off's DRC was
run again on the slice with other seeds.

2 Release run
=============

Both levels gave SIGNOFF PASS with the release bars, the record check included, and every own step
passed. The closing summary is given below.

.. code-block:: text

   PASS  rebuild              GDS sf_bank 0f6902aebbbf, sf_slice 313cc3062d25
   PASS  power-sources        1134 VDD and 945 VSS feed points, as committed
   PASS  signoff-sf_bank      SIGNOFF PASS, 29 checks passed
   PASS  signoff-sf_slice     SIGNOFF PASS, 30 checks passed
   PASS  flat-timing          24 passed, 0 failed; setup +70.9 ps, hold +7.9 ps, insertion up to 360.8 ps, skew up to 39.2 ps
   PASS  scan-flush-sf_bank   8 of 8 chains, 801 shift cycles on build/sf_bank/final.v
   PASS  scan-flush-sf_slice  39 of 39 chains, 979 shift cycles on build/sf_slice/final.v
   PASS  reset-x-sf_bank      RTL 12 of 12, build/sf_bank/final.v 11 of 11
   PASS  reset-x-sf_slice     RTL 12 of 12, build/sf_slice/final.v 11 of 11
   PASS  netlist-bench        test=mbist PASS, test=tap PASS, test=flows PASS on the routed netlists of both levels
   PASS  floorplan-sf_bank    6 of 6 items pass (utilization, keep-out, pin-side, orientation, chain, layer)
   PASS  floorplan-sf_slice   7 of 7 items pass (utilization, keep-out, pin-side, orientation, strip, chain, layer)
   PASS  slvt                 sf_bank 0.8 %, sf_slice 3.0 % of cells, limit 25 %
   PASS  ir-combined          VDD 1.811 %, VSS 2.220 % at 1.25 x peak, limit 3.0 %

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal run 015's (``record``: 24 of 24 items at the bank, 25 of 25 at the slice).

3 Test on the release netlists
==============================

In runs 015 and 016 the step ``netlist-bench`` (``make check-netlist-bench``) ran the bench runs
test=mbist, test=tap and test=flows on ``build/sf_slice/final.v`` with ``build/sf_bank/final.v`` in all
four banks, the routed netlists of commit 6e7e10d, through the kit's cell models. test=mbist runs MBIST
five times over all 36 SRAMs, with faults planted in every way SRAM and every egress SRAM across its
first two runs, and reads them by APB (BIST_STATUS, BIST_FAIL_BANKS, BIST_FAIL_EGRESS) and by the TAP
(BIST_RESULT); test=tap runs IDCODE, BYPASS, EXTEST and SAMPLE/PRELOAD (both without a boundary
register, as the Haskovo-SF Interface Specification, section 9, defines them), unassigned codes,
BIST_START and BIST_RESULT. All three passed. The scan flush passed through all 8 chains of the bank
and all 39 of the slice on the same netlists. The sign-off command's own gatesim check ran every bench
run on each level's final netlist, with the other level as RTL (24 of 24 items at the slice).

Two limits of these runs are known. Through the TAP only the 18 SRAMs that fail in the first run are
seen failing; the other 18 are read failing by APB alone. The port-level floorplan check was also run
by hand on the routed DEF of the slice, where 1,472 host-port registers stand in their strips after the
clock tree and repair.

4 Hand-off
==========

``make handoff`` wrote 98 files under ``build/handoff/`` with a manifest of size, checksum and target.
The pin check passed on both levels:

.. code-block:: text

   PASS sf_bank: 541 signal bits and 2 supply pins agree in 6 views
   PASS sf_slice: 1840 signal bits and 2 supply pins agree in 6 views
   sf_slice.gds: top sf_slice, 214 cells; without layout: fakeram_256x64 (8 in sf_bank); fakeregfile_128x64 (4 in sf_slice)

The drop maps of both levels are in doc/images (``sf_bank_ir_VDD.png`` and the others), drawn from this
run's ``ir/RAIL.voltage.csv``. The timing summary of the slice reads as follows (worst slack in ps).

.. code-block:: text

   mode   corner         setup          hold  output_setup   output_hold      recovery   pulse_width    min_period
   func   SS              85.0          25.4         211.1          85.4        1063.7         434.9          82.1
   func   FF             297.8           7.7         388.8          39.6        1082.2         486.1         409.8
   shift  FF             882.3           7.7        1909.3          39.6        1082.2        4930.6        9298.8
   mbist  FF             297.8           8.3         388.8          39.6        1082.2         486.1         409.8

5 DRC over more of the die
==========================

Sign-off's DRC checks 203 of the slice's 1,015 windows of 10 um in each run. It was run again on the
release layout with ``signoff run signoff/sf_slice.toml --only drc --seed N`` for seeds 1 to 5, each
with its own output folder, and ``scripts/drc_windows.py`` found the windows of every run. Two runs with
seeds 5 and 6 at two threads each were stopped unfinished, and seed 5 was run again alone.

The runs are given in the following table. Run 015's own DRC and the release run draw the same windows
(the default seed); the union counts each window once.

==========================  ==========  ========  ==========  =========================
Run                         Seed        Windows   New         Union
==========================  ==========  ========  ==========  =========================
015 (sign-off of record)    default     203       203         203
016, drc only               1           203       85          288
016, drc only               2           203       66          354
016, drc only               3           203       64          418
016, drc only               4           203       48          466
016, drc only               5           203       42          508 of 1,015 (50.0%)
016, release run            default     203       0           508
==========================  ==========  ========  ==========  =========================

The draws favour some windows: of the 508 windows checked, 62 were drawn by all six seeds and 266 by one
only, so each new seed added fewer. The union reached half of the die (508 of 1,015 windows) and no
more; the other half of the windows has not been checked by the deck.

Every run passed. No marker was judged: all markers lie in the 15 rules that stock blocks break too
(sign-off's list of the kit's stock markers), which sign-off reports and does not judge. They are
counted by rule below over all runs, without repeats.

===================  ========
Rule                 Markers
===================  ========
LIG.LISD.S.7         1,188
LIG.S.4-5            12,995
LIG.SDT.S.8          111
M1.S.2               13,915
M4.S.3               166
M4.S.4               94
M4.S.5               7,042
M5.S.5               2,068
V0.S.1               424
V1.S.4               226
V2.M3.AUX.2          114,393
V4.M5.AUX.2          19,456
V5.M6.AUX.2          48,587
V6.M7.AUX.2          32,952
V7.M8.AUX.2          280,637
===================  ========

Where each of those markers comes from was not examined, and none was changed: sign-off's list places
these rules among those that stock blocks break, and it judges none of them.
