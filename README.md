# Haskovo-SF

Haskovo-SF is one back-invalidate snoop filter slice of a CXL 3.0 memory-sharing switch with 16 host
ports, in ASAP7 at 900 MHz. For each M2S request it finds the hosts that hold the line, sends them BISnp
messages, holds the request until every BIRsp has arrived and then releases it toward memory. The slice
is built as four hardened bank partitions (`sf_bank`, each a 22-entry tracker and an 8-way, 256-set
directory in eight 256x64 SRAMs) under a top (`sf_slice`) with the request router, the BISnp crossbar
and four egress SRAMs, APB registers, memory BIST and an IEEE 1149.1 TAP.

![sf_slice after routing](doc/images/sf_slice.png)

## Status

Both levels are signed off: `sf_bank` gave SIGNOFF PASS in run 012 and `sf_slice` in run 013, each in a
whole run of every check and mode, on the sources of commit e999563.

Both levels are placed, routed and streamed to GDS at 1.111 ns from committed sources (`make`). The
layout is that of commit c084bf7 for the top and of commit 8700eff for the bank; the RTL is frozen at
commit 2a8d7e8 (Haskovo-SF Specification, section 12). The figures below come from the runs named in the
table; runs/ holds their records.

- Closed: the full-size RTL (tracker depth 22) passes all twelve bench runs in both simulators and every
  sign-off function check at both levels, coverage included (lines 100% and 99.3%, branches 100% and
  96.9%); the protocol models pass (`make model`); the bank passes every sign-off check (run 012); at the
  top, setup and hold pass in every mode and corner, the static drop with the banks' power counted is
  1.13% on VDD and 1.51% on VSS against 1.8% (run 013); flat timing through the partitions passes in
  every mode and corner, with insertion and skew within their limits; the scan flush passes all 39
  chains and the four-state reset check passes on the routed netlists.
- RTL freeze: declared at commit 2a8d7e8. CI runs coverage at both levels from then on, and the die
  outlines at 53% utilization are goals on `die_area_um2` (19,646 and 100,806 um2) in the locked
  limits.
- Open weaknesses: seven mutants survive, three of 30 and one of 20 at the top (run 013), one of 30 and
  two of 20 in the bank (run 012). Six change nothing at the slice's ports (each was applied by hand and
  all twelve runs passed), and one, the input queue's part in the idle flag, shows for at most two
  cycles and has no test; the records give the reasons. The idle bit does not cover the request router,
  so it can read 1 while an accepted request is still in the router's two registers (Haskovo-SF
  Interface Specification, section 6.3). The slice's deck ran on 203 of its 1,015 windows of 10 um, as
  sign-off samples a die of this size; `--seed` draws others. SRAM timing and power rest on
  typical-only views.

## Targets and results

The table below holds the specification's targets against the measured figures. "Run" names the record
in runs/. Flow and flat figures are from the same layouts (`make flat-timing`). SRAM timing and power
rest on typical-only views and are estimates.

| Target | Limit | sf_bank | sf_slice | Run |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 33 ps | >= 0 in func, shift, mbist | +92.2 ps | +25.0 ps | 012, 013 |
| Hold at SS and FF, 8 ps | >= 0 in every mode | +12.3 ps (FF) | +17.5 ps (FF) | 012, 013 |
| Flat timing through the partitions | >= 0 in every mode and corner | | setup +34.0 ps (SS), hold +5.6 ps (FF) | flat |
| Clock insertion, clk pin to every flop and SRAM | <= 600 ps | 197.6 ps (bank alone) | 303.2 to 418.2 ps at SS, flat | 012, flat |
| Clock skew | <= 100 ps | 29.6 ps | 63.1 ps at SS, flat | 012, flat |
| SLVT share | <= 25% of cells | 0.5% | 3.6% | flow |
| Starting utilization | 53% | 53.0% (55.9% routed) | banks at 53%, top 85.8% routed | 003, flow |
| Channels between partitions | <= 12 um | | 11.66 um | 003 |
| Port budgets | 450 / 550 / 4,500 ps | 600 ps outside (derived) | sign-off sdc and clocks checks | 012, 013 |
| Request throughput | >= 950 per 1,000 cycles | | 1,000 | 013 |
| Partition latency, input register to BISnp | <= 10 cycles | 7 | | 012 |
| Static IR drop at peak (2.4% at 1.25 x peak) | 0.6% bank, 1.8% top | 0.319% (47.2 mW) | 1.13% VDD, 1.51% VSS (226 mW) | 012, 013 |
| Cells | bank 54,000, top 28,000 ceilings | 26,876 | 20,842 synthesized | 012, 013 |
| DRC, LVS | no error beyond a stock block's | pass | pass (203 of 1,015 windows) | 012, 013 |
| Coverage, lines and branches | 90% | 100%, 100% | 99.3%, 96.9% | 012, 013 |
| Mutants | 26 of 30, 14 of 20 | 29, 18 | 27, 19 | 012, 013 |
| Die area at RTL freeze | goal | 19,646 um2 | 100,806 um2 | 012, 013 |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | 012, 013 |

"flat" is `make flat-timing` on the routed netlists and parasitics of both levels (build/flat/summary.rpt);
"flow" is the layout flow's final report (build/LEVEL/final_ss_summary.rpt).

## Build and test

| Command | What it does |
|---|---|
| `make test` | the CI checks (`scripts/ci_checks.sh`): sign-off of function at both levels (lock, design, bench, coverage, mutants), the flow through the bank's placement, equivalence, floorplan and early checks |
| `make` | synthesis and layout of both levels from the committed sources |
| `make signoff` | both levels to GDS and a whole sign-off run of each, bank first |
| `make model` | the protocol models (outside CI) |
| `make tb-verilator`, `make tb-sim` | the twelve bench runs under both simulators |
| `make check-reset-x`, `make check-scan-flush LEVEL=sf_bank` (or `sf_slice`) | the project's own four-state reset check and scan flush; `NETLIST=` and `BANK_NETLIST=` take the routed netlists |
| `make flat-timing` | the project's own flat timing of the slice through the banks, every mode at SS and FF |

Make `build/` a link to a folder outside the checkout (for example under `/var/cache`) before the first
run; CI starts with an empty one.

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
