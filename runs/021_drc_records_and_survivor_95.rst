=====================================================================
Run 021: DRC seed records, longer survivor jobs, survivor 95 at reset
=====================================================================

1 Purpose
=========

Run 020 left two items of release 1.0.1 open: four survivors of sign-off's mutant check with no proof
by the project's equivalence checker, and a DRC seed stop rule met at neither level, whose seed runs
had been lost with the build folder. This run makes the seed runs outlive their folders, reruns the
bank's seeds and carries them further, gives the survivor jobs a longer search, and finds why
survivor 95 cannot be proved by the checker. No input of synthesis, layout or sign-off changed, so the
layouts, sign-off runs and figures of release 1.0.1 (runs 017 and 020) stand, and no sign-off run was
repeated.

2 DRC seed records
==================

``scripts/drc_windows.py --record-dir DIR`` now writes a record of each sign-off DRC run folder: the
run's name, die and window grid, its inputs with their digests, the drc check's result and markers by
rule, and the column and row of each window file. The script counts a record as it counts a run folder,
after checking that the DEF the record names is at hand with the digest that the run read. ``make
drc-records`` writes the records of the folders that ``make drc-windows`` reads into ``runs/drc/``, and
``make drc-windows-records`` makes the same count from the committed records. Counting the run-020
default draws and bank seed 1 both ways gave the same union, kinds and credit. ``make
check-drc-windows-fails`` now also gives the script a record whose DEF digest is wrong and one with a
window outside the grid, and passes only when both are refused with their own message.

3 DRC seed runs at the bank
===========================

The bank's seeds 2 to 46 ran with sign-off's DRC, each with its own output folder, 3 cores each and up
to five side by side; every run passed (no judged marker; 25,639 to 31,180 markers each in rules that stock blocks break
too, which sign-off does not judge). Each
seed draws the same windows as before: the union after the default draw and seeds 1 to 27 came out
149 of 210, with the new windows of seeds 17 to 27 as run 018 lists them (1, 3, 0, 0, 1, 3, 2, 0, 2, 1
and 3). ``make drc-windows-records DRC_BANK_SEEDS="1 ... 46" DRC_SLICE_SEEDS=`` counted, from the 47
records in ``runs/drc/``:

.. code-block:: text

   33   drc-bank-seed32        42     2    156   74.3%         7 (3.3%)
   34   drc-bank-seed33        42     0    156   74.3%         6 (2.9%)
   35   drc-bank-seed34        42     1    157   74.8%         7 (3.3%)
   36   drc-bank-seed35        42     1    158   75.2%         6 (2.9%)
   37   drc-bank-seed36        42     0    158   75.2%         4 (1.9%)
   ...
   47   drc-bank-seed46        42     0    165   78.6%         3 (1.4%)
   sf_bank: stop rule met at run 37: its last 5 runs added 4 windows, under 4.2

The stop rule is met at the bank with seed 36: seeds 32 to 36 added 4 windows (1.9%). Seeds 37 to 46,
already running, added 7 more. The final union at the bank is 165 of 210 windows (78.6%), from the
default draw of run 020 and seeds 1 to 46, all passing.

=========  =======  =====  ======  =============================================================
Kind       Windows  Drawn  Missed  Vias of the bank's own routing in the missed windows
=========  =======  =====  ======  =============================================================
SRAM       80       60     20      14 under 100, 5 from 100 to 399, 1 from 400 to 1,599
edge       46       32     14      all from 100 to 399
logic      84       73     11      10 from 100 to 399, 1 from 400 to 1,599
all        210      165    45      43 under 400, drawn at about 0.015 a run; 2 under 1,600
=========  =======  =====  ======  =============================================================

At the slice only the default draw of run 020 is at hand, since the slice's seed runs 1 to 14 were lost
with the build folder and none was rerun (a slice seed takes over an hour on 8 cores). With the
bank's 47 runs credited, the slice's union is 555 of 1,015 windows (54.7%): 203 drawn by the slice's run
and 352 inside banks where every bank window under them was checked. 460 windows stay unchecked:
SRAM 12, strip 16, edge 60, logic 105 and 267 inside banks. The stop rule is not judged at the slice
(one run). Run 018 counted 832 of 1,015 with the credit, from slice seeds 1 to 12 whose folders are
gone; that count cannot be made again from records. The seed lists of ``make drc-windows`` and ``make
drc-windows-records`` now default to these runs (bank seeds 1 to 46, no slice seed).

4 Survivor jobs with a longer search
====================================

In run 020 each survivor job ended once the checker's own search for a relation had used its share of
the wall budget, at 900 to 1,500 s. The checker's message names the setting for that share, which the
survivor jobs now take from make (tools/README.rst, section 8.1). Cases 095 and 015 ran again with a
share of 7,200 s, and with the power-up of registers without a reset chosen once the other design's run
through the reset is seen (a weaker claim that the checker names in its pass line; it would still show
that no input sequence from reset tells the mutant from the original). Both ended with exit 2:

===========  ===============================================================================  ========
Case         Checker (3 threads, share 7,200 s, wall budget 10,800 s)                         Wall
===========  ===============================================================================  ========
``095``      exit 2 at 9,617 s: 3,544 points differ under a pairing that names do not give,   9,617 s
             the first the way SRAMs' ``ce_in``; suspect ``u_issue.candidate_valid``
``015``      exit 2 at 7,915 s: the original's ``predecessor_reg[129]`` (bit 3 of entry 21's  7,915 s
             predecessor, which the mutant holds at 0) has no partner, and 6 points rest on it
===========  ===============================================================================  ========

Case 108 was not run again. So the longer search decides none of the survivors.

5 Survivor 95 in the first tick of reset
========================================

The checker's statement of what it proves (``boxIn`` in its Lean statement) compares the pins of black
boxes, the way SRAMs among them, in every frame, those under reset included. ``make probe-095-powerup``
runs the bank and the bank with mutant 95 in the simulator from one power-up state that no reset has
set yet: the request queue's head valid, initialization neither done nor running, no write pending, no
MBIST, an even slot and every tracker entry free. Before the first edge in reset the two differ at the
SRAMs' pins:

.. code-block:: text

   original: PROBE power-up, before the first edge: ready=0 head_valid=1 replay_valid=0 slot_odd=0 free_three=1 read_enable=0 init_active=0 ce=00000000 we0=0
   mutant: PROBE power-up, before the first edge: ready=0 head_valid=1 replay_valid=0 slot_odd=0 free_three=1 read_enable=1 init_active=0 ce=11111111 we0=0

The mutant drops the ready term of ``candidate_valid``, and the read ahead (``read_enable``) follows
it to all eight way SRAMs, which the original leaves idle until its initialization is done. So 95 is not
equal to the original under the checker's claim, and no job of this kind can end with exit 0 for it;
the checker found no run in which the two part at a port. ``make probe-095-powerup-fails`` compares the
original with itself and passes only when it finds no difference. The open tools' proof of 95 (runs 017
and 018) starts every register at 0, so it does not reach this power-up either. 95 therefore stays a
survivor with neither a test nor a proof by the project's equivalence checker: it differs from the
original at the SRAMs' pins in the reset's first tick, by a read, and no run has shown a difference at
a port.

6 Not run or open
=================

* Survivors 15, 20, 95 and 108 have neither a test nor a proof by the project's equivalence checker
  (sections 4 and 5); 95 differs from the original at the SRAMs' pins in the reset's first tick.
* DRC at the slice: 460 of 1,015 windows unchecked with the bank's credit on the runs at hand (555
  checked), and the seed stop rule not judged; the slice's seeds were not rerun (section 3).
* DRC at the bank: the stop rule is met (seed 36), and 45 of 210 windows were never drawn, all sparsely
  routed (section 3).

CI (``.ci/run`` with an empty HOME, in a fresh clone of commit dd45e5d, beside two DRC seed runs)
passed all 10 steps in 29 minutes. Later commits add records and documents only.
