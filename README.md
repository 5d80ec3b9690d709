# Haskovo-SF

Haskovo-SF is one back-invalidate snoop filter slice of a CXL 3.0 memory-sharing switch with 16 host
ports, in ASAP7 at 900 MHz. For each M2S request it finds the hosts that hold the line, sends them BISnp
messages, holds the request until every BIRsp has arrived and then releases it toward memory. The slice
is built as four hardened bank partitions (`sf_bank`, each a 22-entry tracker and an 8-way, 256-set
directory in eight 256x64 SRAMs) under a top (`sf_slice`) with the request router, the BISnp crossbar
and four egress SRAMs, APB registers, memory BIST and an IEEE 1149.1 TAP.

![sf_slice after routing, run 015](doc/images/sf_slice.png)

## Status

Release 1.0.1 keeps the layouts of release 1.0 (commit 6e7e10d) and adds tests, hand-off views and
checks. `make signoff RELEASE=1` at commit 53b79c6, on the release 1.0 build (GDS checksums unchanged),
gave SIGNOFF PASS with the release bars at `sf_bank` and at `sf_slice`, and all 14 own steps passed
(run 017). Release 1.0's sign-off of record is run 015, a fresh clone rebuilt from an empty build folder,
and its release run is run 016. Every figure below comes from run 015 unless its row names another run;
runs 016 and 017 repeat run 015's figures on the same layouts. The runs are recorded in runs/. Later
commits change documents, records, checks and the hand-off views outside the sign-off's inputs only
(run 018 holds the checks added after the release, run 019 the rewritten views). `make signoff` at
commit 68a202c from an empty build folder rebuilt the same GDS and gave SIGNOFF PASS at both levels
with all 14 own steps passed and the same figures (run 020). Run 021 adds committed records of the DRC
seed runs, reruns and extends the bank's seeds, and probes survivor 95 at reset; it changes no input of
the layouts or of sign-off. CI passes all 10 steps in 29 minutes (run 021, commit dd45e5d).

- Closed: both levels are signed off (SIGNOFF PASS in runs 015, 017 and 020). Flat timing through the
  partitions passes in every mode at SS and FF with insertion and skew in limits, the scan flush passes
  through all 8 chains of the bank and all 39 of the slice on the routed netlists, the four-state reset
  check passes on the routed netlists, MBIST with planted faults and the TAP pass on the routed netlists
  of both levels together, the floorplan checks and the SLVT share pass, and the combined static drop is
  1.81% on VDD and 2.22% on VSS at 1.25 times peak power.
- Added in 1.0.1 (run 017): test=collisions judges tracker coverage per bank and entry from the BI tags
  and fails on any unhit bin, and its handover sweep catches sign-off's mutant 110 from every start.
  test=mbist checks March C- at every SRAM model's pins (mutant 14), reads all 36 fail bits through APB
  and through the TAP, and starts MBIST from both requesters around a `req_in` transfer. test=ecc reads
  every clk-side register through the APB crossing at eight phases and every gap (mutant 17). The bench
  now reaches every asynchronous reset from a random start. `make bench-mutant-fails` plants eight
  mutants by hand, each of which fails its run. The hand-off's Liberty views are written from sign-off's
  parasitics for every corner and mode, and 24 port path figures of each level agree with the open timer
  on those parasitics within 1.1 ps (`make check-views`). Drop maps: doc/images/sf_*_ir_*.png (run 016).
- Added after 1.0.1 (run 018): the view check covers hold and early clock-to-output, TT and the mbist
  views. `make survivor-rules` compares a bank holding one of sign-off's survivors with the original
  bank, both behind the top's port rules written as gates, giving the equivalence checker invariants and
  a pairing of the registers as hints; its failing case (mutant 95 without the MBIST rule) is refuted in
  6 s. Further DRC seed runs at both levels, all passing, raise the windows checked to 832 of the slice's 1,015
  (with the bank's own runs) and 149 of the bank's 210.
- Added in run 019: the hand-off views are written with the router timing every cell by its Liberty arcs,
  as sign-off does, where it had timed inputs on one net as switching together. The view check now
  passes all 96 figures of each level, within 1.38 ps (`make check-views`), and `make view-paths` shows
  a view's checked paths pin by pin in both timers.
- Added in run 020: the survivor jobs at one bank write the tracker's payload clock gates as enables
  (`scripts/icg_as_enable.py`), so that every storage cell is a flop that the hints pair; registers that
  a mutant may load differently in the reset's first tick pair only where they are read; and cases 15
  and 108 carry the tracker's invariants (entry accounting, release window, victim-only entries 20 and
  21, pipeline, age order). None of them is proved yet (below).
- Added in run 021: each sign-off DRC run leaves a record in `runs/drc/` (its window places, inputs'
  digests and result), from which `make drc-windows-records` counts the union without the run folders.
  The bank's DRC seeds were rerun and carried to seed 46, all passing: the stop rule is met at seed 36,
  and 165 of the bank's 210 windows are checked. `make probe-095-powerup` shows that survivor 95 reads all
  eight way SRAMs in the reset's first tick from a power-up where the original leaves them idle; the
  equivalence checker compares those pins in every frame, so it cannot prove 95 equal. Survivor jobs
  with a search of 7,200 s still end without an answer (95, 15).
- Open weaknesses: four mutants survive, 15 and 95 in the bank, 20 and 108 at the top, where by reading
  the RTL no input sequence of the slice leads (entries 20 and 21 hold victims only, and no request
  reaches an initializing bank). The open tools prove 95 at one bank under the top's port rules from an
  all-zero power-up; 15, 108 and 20 have no proof. The equivalence checker proves none of them: for 95
  it proves every goal of the step but no end, and from one power-up 95 does differ from the original
  at the way SRAMs' pins in the reset's first tick (a read), which the checker compares (run 021); for
  15 and 108 with the tracker's invariants it leaves a sixth of the step's goals undecided (run 020),
  and a longer search did not decide 15 (run 021). Sign-off's DRC draws a fifth of each die's windows
  and favours densely routed ones. At the bank the seed stop rule is met (seed 36) and 165 of 210 windows are checked; the 45 never drawn are sparsely routed, 43 of them
  with under 400 vias (20 over SRAMs, 14 at the edge, 11 over logic). At the slice only run 020's default draw is at hand, since
  its seed runs were lost with their build folder and not rerun: 555 of 1,015 windows are checked with
  the bank's credit (run 018 had counted 832 from seeds now lost), and the slice's stop rule is not
  judged (run 021). Two marker kinds that sign-off does not judge are not of a stock kind:
  V5.M6.AUX.2 on every routed VIA56 and M4.S.2 and M4.S.3 at the kit SRAMs' own pins (run 017). The
  slice's DRC does not draw the kit SRAMs nested in the bank. SRAM timing and power rest on typical-only
  views, so those figures are estimates, and sign-off adds the specified SRAM power to the views' own,
  which puts peak power at 1.77 times the specification's basis in the bank and 1.82 times in the slice
  (run 016). The bank's equivalence to its RTL rests for 555 of 17,323 compare points on random
  simulation, all of them SEC-DED and counter next states that synthesis regroups; the equivalence job
  proves every output and SRAM pin. The slice's sign-off and flat timing read the flow's bank views and
  extraction, not sign-off's parasitics. The hand-off views leave out the router's own allowance for
  gate inputs on one net that switch together (up to 6.5 ps at SS on `AO32x1` cells), as sign-off
  does; no circuit simulation has judged whether the allowance or the Liberty arc is right (run 019).

## Targets and results

The table below holds the specification's targets against the measured figures. SRAM timing and power
rest on typical-only views and are estimates.

| Target | Limit | sf_bank | sf_slice | Run |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 33 ps | >= 0 in func, shift, mbist | +86.4 ps | +85.0 ps | 015 |
| Hold at SS and FF, 8 ps | >= 0 in every mode | +10.4 ps (FF) | +7.7 ps (FF) | 015 |
| Flat timing through the partitions | >= 0 in every mode and corner | | setup +70.9 ps (SS), hold +7.9 ps (FF) | 015 flat |
| Clock insertion, clk pin to every flop and SRAM | <= 600 ps | 202.4 ps mean (bank alone) | 274.0 to 360.8 ps at SS, flat | 015 |
| Clock skew | <= 100 ps | 30.6 ps | 39.2 ps at SS, 38.1 ps at FF, flat | 015 |
| SLVT share | <= 25% of cells | 0.8% | 3.0% | 015 flow |
| Starting utilization | 53% | 53.0% (55.3% routed) | banks at 53%, top 85.2% routed | 003, 015 |
| Channels between partitions | <= 12 um | | 11.66 um | 003 |
| Port budgets | 450 / 550 / 4,500 ps | 600 ps outside (derived) | sign-off sdc and clocks checks | 015 |
| Request throughput | >= 950 per 1,000 cycles | | 1,000 | 015 |
| Partition latency, from `req_valid` into the bank to the first cycle of `snp_valid` | <= 10 cycles | 7 | | 015 |
| Static IR drop at peak, each level | 0.6% bank, 1.8% top | 0.319% VDD, 0.267% VSS (47.2 mW) | 1.130% VDD, 1.509% VSS (225.8 mW) | 015 |
| Static IR drop, bank plus top, at 1.25 x peak | <= 3% per rail | | 1.811% VDD, 2.220% VSS | 015 |
| Cells, synthesized | bank 54,000, top 28,000 ceilings | 26,876 | 20,828 (top's own) | 015 |
| Cells as placed | about 122,000 for the slice | 30,934 | 29,368 top, 153,104 slice | 015 |
| DRC, LVS | no error beyond a stock block's | pass | pass | 017 |
| Coverage, lines and branches | 90% | 100%, 100% | 99.8%, 97.5% | 017 |
| Mutants | 26 of 30, 14 of 20 | 29, 19 | 29, 19 | 017 |
| Die area at RTL freeze | goal | 19,646 um2 | 100,806 um2 | 015 |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | 015, 017 release |

"flat" is `make flat-timing` on the routed netlists and parasitics of both levels; "flow" is the layout
flow's final report. The slice's cells as placed are four banks (30,934 each) and the top (29,368). The
specification planned 27,000 per bank and 14,000 for the top's own logic; the top synthesizes to 20,828
cells, of which 5,384 are flops and 5,517 buffers, so its planned size is corrected to 21,000 and the
slice's to 129,000 as synthesized. Placement then adds port buffers, repair buffers, the clock trees and
3,892 hold cells, 19% over the corrected size (Haskovo-SF Specification, section 10).

## Build and test

| Command | What it does |
|---|---|
| `make test` | the CI checks (`scripts/ci_checks.sh`): sign-off of function at both levels (lock, design, bench, coverage, mutants), the flow through the bank's placement, equivalence, floorplan and early checks |
| `make` | synthesis and layout of both levels to GDS from the committed sources |
| `make signoff` | the sign-off: both levels rebuilt to GDS at a pinned thread count, a whole run of the command at the bank and then the slice, and every own check on the same layouts, with one closing summary (`build/signoff/summary.txt`); `RECORD=1` renews runs/signoff.csv, and `RELEASE=1` makes the command's runs release runs |
| `make handoff` | the hand-off views of both levels under `build/handoff/` with a manifest, after `make signoff` |
| `make view-paths` | one view's checked input paths in full (`PATHS_LEVEL`, `PATHS_MODE`, `PATHS_CORNER`), in the view writer's session and in the check's, compared pin by pin |
| `make check-views` | named port paths of each level's Liberty views, late and early, setup and hold, in every mode at SS, TT and FF, against the open timer on sign-off's parasitics; fails while a figure misses the bound, and `make handoff` carries its report |
| `make model` | the protocol models (outside CI) |
| `make tb-verilator`, `make tb-sim` | the twelve bench runs under both simulators |
| `make flat-timing` | flat timing of the slice through the banks, every mode at SS and FF |
| `make check-scan-flush LEVEL=sf_bank` (or `sf_slice`), `make check-reset-x` | scan flush and four-state reset check; `NETLIST=` and `BANK_NETLIST=` take the routed netlists |
| `make check-netlist-bench` | MBIST, TAP and traffic bench runs on the routed netlists of both levels |
| `make check-floorplan`, `check-floorplan-sf_slice`, `check-slvt`, `check-ir-combined` | floorplan and scan targets, SLVT share, combined static drop |
| `make drc-windows` | the windows that sign-off's DRC runs checked at both levels (the run of record and the seed runs `DRC_BANK_SEEDS`, `DRC_SLICE_SEEDS`), by kind of window, with the slice windows that the bank's own runs cover and the stop rule of the seed runs |
| `make drc-records`, `make drc-windows-records` | a record of each of those run folders into `runs/drc/`, and the same count from the committed records |
| `make probe-095-powerup`, `make probe-095-powerup-fails` | the bank and the bank with survivor 95 from one power-up state, compared at the way SRAMs' pins in the reset's first tick; the failing case compares the original with itself |
| `make check-*-fails`, `make bench-idle-fails`, `make bench-read-fails` | each own check on a bad input, where it must fail |
| `make check-proof-017` | sf_ctrl proved equal to a copy whose `core_index[2]` toggles while the APB side idles, with clk running through `prst_n` (open tools) |
| `make bench-mutant-fails` | sign-off's mutants planted by hand in RTL copies (`tests/cases/mutant_*.sed`), each of which must fail its bench run |
| `make mutant-proofs`, `make equivalence-mutant-017` | equivalence jobs for mutants that no bench run reaches (outside CI; they end undecided, see tools/README.rst) |
| `make survivor-rules`, `make survivor-rules-fails` | sign-off's survivors 95, 15 and 108 at one bank behind the top's port rules, against the original bank, by the equivalence checker with invariants as hints (outside CI; each ends undecided and fails the target, see tools/README.rst); the failing case without the MBIST rule must be refuted |
| `make check-proof-bank`, `make check-proof-bank-fails` | sign-off's survivors 15, 108, 20 and 95 at one bank under the top's port rules, by ABC's PDR (`scripts/bank_miter.sh`); 95 is proved, 15, 108 and 20 end undecided and fail the target |

Make `build/` a link to a folder outside the checkout (for example under `/var/cache`) before the first
run; CI starts with an empty one. `make signoff` took 99 minutes on 15 cores shared with other runs (run 017).

## Tools

The project needs the machine's `signoff` command, which is the sign-off of record: only its
`SIGNOFF PASS` counts as signed off. Synthesis, layout, simulation and equivalence tools, their versions
and the step each one runs are listed in [tools/README.rst](tools/README.rst). The protocol models need
the Debian package `rumur`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | the self-checking bench, its host models and the reference model; `model/murphi/` the protocol models |
| `constraints/` | timing constraints by level and mode |
| `flow/` | the layout scripts by level and stage, and their make rules |
| `tools/` | all that names a tool: the make include, the synthesis script, the equivalence job |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and the pending lists |
| `doc/` | specification, interface, integration notes, design review, constraints, floorplan, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the project's own checks and their bad inputs |
