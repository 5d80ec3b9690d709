# Haskovo-SF

Haskovo-SF is one back-invalidate snoop filter slice of a CXL 3.0 memory-sharing switch with 16 host
ports, in ASAP7 at 900 MHz. For each M2S request it finds the hosts that hold the line, sends them BISnp
messages, holds the request until every BIRsp has arrived and then releases it toward memory. The slice
is built as four hardened bank partitions (`sf_bank`, each a 22-entry tracker and an 8-way, 256-set
directory in eight 256x64 SRAMs) under a top (`sf_slice`) with the request router, the BISnp crossbar
and four egress SRAMs, APB registers, memory BIST and an IEEE 1149.1 TAP.

![sf_slice after routing, run 022](doc/images/sf_slice.png)

## Status

Release 1.1 mends two faults of the top level: a `bisnp_credit` pulse during the initialization after a
reset or an MBIST run was counted, so a host could be sent more BISnps than it has slots, and a read of a
clk register that met the assertion of `rst_n` could complete with part of a value and no error. The
bank's layout is release 1.0's (its netlist resynthesizes byte for byte), and the slice is laid out
again. `make signoff RECORD=1` at commit 356100f, in a fresh clone with an empty build folder, rebuilt
both levels to GDS and gave SIGNOFF PASS at `sf_bank` and at `sf_slice`, and all 14 own steps passed
(run 022). The lock comparison had nothing to compare in that clone and was run on its own there
(`make lock-check`: LOCK PASS). The release run, `make signoff RELEASE=1` at commit 70ea02d in a fresh
clone with an empty build folder and the lock beside it, rebuilt the same GDS and gave SIGNOFF PASS at
both levels with the lock and record checks passing, and all 14 own steps passed (run 022, section
4.1). Every figure below comes from run 022 unless its row names another run. The runs are recorded in
runs/. CI passes all 12 steps in 14 minutes (run 022, commit 762499d).

- Closed: both levels are signed off (SIGNOFF PASS, run 022). Flat timing through the partitions
  passes in every mode at SS and FF with insertion and skew in limits, the scan flush passes through
  all 8 chains of the bank and all 39 of the slice on the routed netlists, the four-state reset check
  passes on the routed netlists, MBIST with planted faults, the TAP and traffic pass on the routed
  netlists of both levels together, the floorplan checks and the SLVT share pass, and the combined
  static drop is 1.81% on VDD and 2.22% on VSS at 1.25 times peak power. Both faults have tests that
  fail on the RTL of release 1.0.1: `test=resets` and `test=mbist` pulse `bisnp_credit[5]` during
  `rst_n` and during the initialization after a reset and after a run, and expect exactly eight BISnps
  on port 5 until a credit returns; `make check-reset-crossings` traces every reset synchronizer's
  output through the RTL and fails on a register or macro pin that it reaches through logic without
  resetting it.
- Checks beyond sign-off: test=collisions judges tracker coverage per bank and entry from the BI tags;
  test=mbist checks March C- at every SRAM model's pins and reads all 36 fail bits through APB and the
  TAP; test=ecc reads every clk register through the APB crossing at eight phases; the bench reaches
  every asynchronous reset from a random start; `make bench-mutant-fails` plants eight mutants by hand.
  The hand-off's Liberty views are written from sign-off's parasitics for every corner and mode and
  agree with the open timer on them (`make check-views`). `make survivor-rules` and `make
  check-proof-bank` put sign-off's survivors to the equivalence checker and to ABC, and `make
  probe-095-powerup` shows where survivor 95 differs. Each sign-off DRC run leaves a record in
  `runs/drc/`, from which `make drc-windows-records` counts the windows checked.
- Open weaknesses: four mutants survive, 15 and 95 in the bank, 20 and 108 at the top, where by reading
  the RTL no input sequence of the slice leads (entries 20 and 21 hold victims only, and no request
  reaches an initializing bank). The open tools prove 95 at one bank under the top's port rules from an
  all-zero power-up; 15, 108 and 20 have no proof. The equivalence checker proves none of them: for 95
  it proves every goal of the step but no end, and from one power-up 95 does differ from the original
  at the way SRAMs' pins in the reset's first tick (a read), which the checker compares (run 021); for
  15 and 108 it leaves a sixth of the step's goals undecided (runs 020, 021). The slice's setup margin
  at SS is +17.9 ps, against +85.0 ps in release 1.0: the worst paths are the BIRsp enables of the
  south-east ports, whose hold cells for the input and for the tag's data input lie on one path.
  Sign-off's DRC draws a fifth of each die's windows and favours densely routed ones. At the bank the
  seed stop rule is met (seed 36) and 165 of 210 windows are checked; the 45 never drawn are sparsely
  routed (run 021). On the slice's new layout the default draw and seeds 1 to 5 check 489 of 1,015
  windows, 754 (74.3%) with the bank's credit; the slice's stop rule is not met (the last five runs
  added 197 windows, 19.4%, against 2%) (run 022). Two marker kinds that sign-off does not judge are not of a stock kind: V5.M6.AUX.2 on every routed VIA56
  and M4.S.2 and M4.S.3 at the kit SRAMs' own pins (run 017). The slice's DRC does not draw the kit
  SRAMs nested in the bank. SRAM timing and power rest on typical-only views, so those figures are
  estimates, and sign-off adds the specified SRAM power to the views' own, which puts peak power at 1.77
  times the specification's basis in the bank and 1.82 times in the slice (run 016). The bank's
  equivalence to its RTL rests for 555 of 17,323 compare points on random simulation, all of them
  SEC-DED and counter next states that synthesis regroups; the equivalence job proves every output and
  SRAM pin. The slice's sign-off and flat timing read the flow's bank views and extraction, not
  sign-off's parasitics. The hand-off views leave out the router's own allowance for gate inputs on one
  net that switch together (up to 6.5 ps at SS on `AO32x1` cells), as sign-off does (run 019). The
  read that meets `rst_n` has no simulation test, since no simulation can place an asynchronous edge in
  a setup window, and the crossing check reads the RTL, not the netlist. The testbench runs `clk` at
  1.112 ns, not 1.111 ns, because a half period is rounded to 1 ps; its APB requester has one command
  slot and no lock, so parallel branches rely on their accesses not overlapping; two `foreach` loops
  with a fixed first index (in the host and checker packages) draw a warning from the four-state
  simulator, and a simulator that took that index as a loop variable would run them differently; the `rst_n` rounds of `test=resets` return one credit that host 0 was never given;
  `test=mbist` ends on the bench's 250 us watchdog with `clk` slower than about 4.6 ns; and the idle
  check expects the exact rise in E+7 only in stretches where no two entries of one bank ended in one
  cycle, fewer cases than the rule gives, and otherwise a rise by E+27. No run measures the release of
  a request without BISnps (9 or 10 cycles from `req_in` to `req_out`, from reading the RTL).

## Targets and results

The table below holds the specification's targets against the measured figures. SRAM timing and power
rest on typical-only views and are estimates.

| Target | Limit | sf_bank | sf_slice | Run |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 33 ps | >= 0 in func, shift, mbist | +86.4 ps | +17.9 ps | 022 |
| Hold at SS and FF, 8 ps | >= 0 in every mode | +10.4 ps (FF) | +6.9 ps (FF) | 022 |
| Flat timing through the partitions | >= 0 in every mode and corner | | setup +9.9 ps (SS), hold +7.9 ps (FF) | 022 flat |
| Clock insertion, clk pin to every flop and SRAM | <= 600 ps | 202.4 ps mean (bank alone) | 276.0 to 364.7 ps at SS, flat | 015, 022 |
| Clock skew | <= 100 ps | 30.6 ps | 39.8 ps at SS, 37.9 ps at FF, flat | 015, 022 |
| SLVT share | <= 25% of cells | 0.8% | 5.6% | 022 flow |
| Starting utilization | 53% | 53.0% (55.3% routed) | banks at 53%, top 85.2% routed | 003, 015 |
| Channels between partitions | <= 12 um | | 11.66 um | 003 |
| Port budgets | 450 / 550 / 4,500 ps | 600 ps outside (derived) | sign-off sdc and clocks checks | 022 |
| Request throughput | >= 950 per 1,000 cycles | | 1,000 | 022 |
| Partition latency, from `req_valid` into the bank to the first cycle of `snp_valid` | <= 10 cycles | 7 | | 022 |
| Static IR drop at peak, each level | 0.6% bank, 1.8% top | 0.319% VDD, 0.267% VSS (47.2 mW) | 1.130% VDD, 1.509% VSS (226.0 mW) | 022 |
| Static IR drop, bank plus top, at 1.25 x peak | <= 3% per rail | | 1.811% VDD, 2.220% VSS | 022 |
| Cells, synthesized | bank 54,000, top 28,000 ceilings | 26,876 | 20,625 (top's own) | 022 |
| Cells as placed | about 122,000 for the slice | 30,934 | 30,695 top, 154,431 slice | 022 |
| DRC, LVS | no error beyond a stock block's | pass | pass | 022 |
| Coverage, lines and branches | 90% | 100%, 100% | 99.8%, 97.5% | 022 |
| Mutants | 26 of 30, 14 of 20 | 29, 19 | 29, 19 | 022 |
| Die area at RTL freeze | goal | 19,646 um2 | 100,806 um2 | 015 |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | 022 |

"flat" is `make flat-timing` on the routed netlists and parasitics of both levels; "flow" is the layout
flow's final report. The bank's figures are those of its release 1.0 layout, which run 022 rebuilt
unchanged. The slice's cells as placed are four banks (30,934 each) and the top (30,695). The
specification planned 27,000 per bank and 14,000 for the top's own logic; the top synthesizes to 20,625
cells, of which 5,385 are flops and 5,549 buffers, so its planned size is corrected to 21,000 and the
slice's to 129,000 as synthesized. Placement then adds port buffers, repair buffers, the clock trees and
3,739 hold cells, 20% over the corrected size (Haskovo-SF Specification, section 10).

## Build and test

| Command | What it does |
|---|---|
| `make test` | the CI checks (`scripts/ci_checks.sh`): sign-off of function at both levels (lock, design, bench, coverage, mutants), the flow through the bank's placement, equivalence, floorplan, reset-domain crossings and early checks |
| `make` | synthesis and layout of both levels to GDS from the committed sources |
| `make signoff` | the sign-off: both levels rebuilt to GDS at a pinned thread count, a whole run of the command at the bank and then the slice, and every own check on the same layouts, with one closing summary (`build/signoff/summary.txt`); `RECORD=1` renews runs/signoff.csv, and `RELEASE=1` makes the command's runs release runs |
| `make handoff` | the hand-off views of both levels under `build/handoff/` with a manifest, after `make signoff` |
| `make view-paths` | one view's checked input paths in full (`PATHS_LEVEL`, `PATHS_MODE`, `PATHS_CORNER`), in the view writer's session and in the check's, compared pin by pin |
| `make check-views` | named port paths of each level's Liberty views, late and early, setup and hold, in every mode at SS, TT and FF, against the open timer on sign-off's parasitics; fails while a figure misses the bound, and `make handoff` carries its report |
| `make doc-pictures` | the layout pictures of the README and the floorplan document, from the final layouts |
| `make model` | the protocol models (outside CI) |
| `make tb-verilator`, `make tb-sim` | the twelve bench runs under both simulators |
| `make flat-timing` | flat timing of the slice through the banks, every mode at SS and FF |
| `make check-scan-flush LEVEL=sf_bank` (or `sf_slice`), `make check-reset-x` | scan flush and four-state reset check; `NETLIST=` and `BANK_NETLIST=` take the routed netlists |
| `make check-netlist-bench` | MBIST, TAP and traffic bench runs on the routed netlists of both levels |
| `make check-floorplan`, `check-floorplan-sf_slice`, `check-slvt`, `check-ir-combined` | floorplan and scan targets, SLVT share, combined static drop |
| `make drc-windows` | the windows that sign-off's DRC runs checked at both levels (the run of record and the seed runs `DRC_BANK_SEEDS`, `DRC_SLICE_SEEDS`), by kind of window, with the slice windows that the bank's own runs cover and the stop rule of the seed runs |
| `make drc-records`, `make drc-windows-records` | a record of each of those run folders into `runs/drc/`, and the same count from the committed records |
| `make probe-095-powerup`, `make probe-095-powerup-fails` | the bank and the bank with survivor 95 from one power-up state, compared at the way SRAMs' pins in the reset's first tick; the failing case compares the original with itself |
| `make check-reset-crossings` | every reset synchronizer's output traced through the RTL (Yosys), failing on a register or macro pin that it reaches through logic without resetting it |
| `make check-*-fails`, `make bench-idle-fails`, `make bench-read-fails` | each own check on a bad input, where it must fail |
| `make check-proof-017` | sf_ctrl proved equal to a copy whose `core_index[2]` toggles while the APB side idles, with clk running through `prst_n` (open tools) |
| `make bench-mutant-fails` | sign-off's mutants planted by hand in RTL copies (`tests/cases/mutant_*.sed`), each of which must fail its bench run |
| `make mutant-proofs`, `make equivalence-mutant-017` | equivalence jobs for mutants that no bench run reaches (outside CI; they end undecided, see tools/README.rst) |
| `make survivor-rules`, `make survivor-rules-fails` | sign-off's survivors 95, 15 and 108 at one bank behind the top's port rules, against the original bank, by the equivalence checker with invariants as hints (outside CI; each ends undecided and fails the target, see tools/README.rst); the failing case without the MBIST rule must be refuted |
| `make check-proof-bank`, `make check-proof-bank-fails` | sign-off's survivors 15, 108, 20 and 95 at one bank under the top's port rules, by ABC's PDR (`scripts/bank_miter.sh`); 95 is proved, 15, 108 and 20 end undecided and fail the target |

Make `build/` a link to a folder outside the checkout (for example under `/var/cache`) before the first
run; CI starts with an empty one. `make signoff` took 36 minutes from an empty build folder on 15 cores
with nothing else running, and 85 minutes with other runs beside it (run 022).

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
