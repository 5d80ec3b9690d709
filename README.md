# Haskovo-SF

Haskovo-SF is one back-invalidate snoop filter slice of a CXL 3.0 memory-sharing switch with 16 host
ports, in ASAP7 at 900 MHz. For each M2S request it finds the hosts that hold the line, sends them BISnp
messages, holds the request until every BIRsp has arrived and then releases it toward memory. The slice
is built as four hardened bank partitions (`sf_bank`, each a 22-entry tracker and an 8-way, 256-set
directory in eight 256x64 SRAMs) under a top (`sf_slice`) with the request router, the BISnp crossbar
and four egress SRAMs, APB registers, memory BIST and an IEEE 1149.1 TAP.

![sf_slice after routing](doc/images/sf_slice.png)

## Status

The slice is **not signed off**. `sf_bank` gave SIGNOFF PASS (run 006); `sf_slice` is open (run 007).
Both levels are placed, routed and streamed to GDS at 1.111 ns from committed sources. The figures below
come from the layout of commit 4009959 and the runs named in the table.

- Closed: the full-size RTL (tracker depth 22) passes all twelve bench runs in both simulators and the
  sign-off function checks with mutants at both levels; the protocol models pass (`make model`); setup
  and hold slack pass at SS and FF in every mode in sign-off at both levels; clock insertion and skew,
  measured flat through the partitions, are within their limits; the bank passes every sign-off check,
  IR drop included.
- Open at the top (run 007, listed in signoff/pending): 1,913 DRC markers of rule M4.W.3 in the top's own
  layout; the static drop is 2.10% on VDD against the
  top's 1.8% share, worst at the egress SRAMs at the spine's west end; two pins of one net are 23 ps over
  the 200 ps slew limit; and the levels check needs the bank's whole run repeated on the current RTL,
  whose only change since run 006 is in assertions. Flat hold at FF reads -3.0 ps on the top's scan
  inputs, where the flat reference includes the banks' registers.
- Not yet done: RTL freeze is not declared (coverage passes at both levels), and the scan flush has not
  run on the top's netlist (the bank's eight chains flush).

## Targets and results

The table below holds the specification's targets against the measured figures. "Run" names the record
in runs/; the layout of both levels is that of commit 4009959 (RTL of commit aef74bb, whose netlists the
later assertion-only change left unchanged). SRAM timing and power rest on typical-only views and are
estimates.

| Target | Limit | sf_bank | sf_slice | Run |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 33 ps | >= 0 in func, shift, mbist | +92.2 ps (sign-off) | +47.4 ps (flow); sign-off slack passes in every mode and corner | 006, 007 |
| Hold at SS and FF, 8 ps | >= 0 in every mode | +12.3 ps (sign-off, FF) | +2.3 ps at FF (flow); sign-off passes | 006, 007 |
| Flat timing through the partitions | >= 0 | | setup +47.4 ps; hold -3.0 ps at FF on scan_in ports | 007 |
| Clock insertion, clk pin to every flop and SRAM | <= 600 ps | 197.6 ps (bank alone) | 279.9 to 391.3 ps at SS, flat | 007 |
| Clock skew | <= 100 ps | 29.6 ps | 61.5 ps at SS, flat | 007 |
| SLVT share | <= 25% of cells | 1.1% | 5.6% | 003, 007 |
| Starting utilization | 53% | 53.0% (55.9% routed) | banks at 53%, top 86.0% routed | 003 |
| Channels between partitions | <= 12 um | | 11.66 um | 003 |
| Port budgets | 450 / 550 / 4,500 ps | 600 ps outside (derived) | sign-off sdc check | 006, 007 |
| Request throughput | >= 950 per 1,000 cycles | | 1,000 | 006 |
| Partition latency, input register to BISnp | <= 10 cycles | 7 | | 006 |
| Static IR drop at peak (2.4% at 1.25 x peak) | 0.6% bank, 1.8% top | 0.319% (47.2 mW) | 2.10% VDD, 1.95% VSS: open | 006, 007 |
| Cells | bank 54,000, top 28,000 ceilings | 26,876 | 20,754 synthesized | 001, 007 |
| DRC, LVS | no error beyond a stock block's | pass | LVS pass; DRC 1,913 markers of M4.W.3: open | 006, 007 |
| Mutants | 26 of 30, 14 of 20 | 29, 14 | 26, 18 | 006 |
| Sign-off verdict | SIGNOFF PASS | PASS (run 006) | FAIL, 24 passed: ir, drc, electrical, levels open | 006, 007 |


## Build and test

| Command | What it does |
|---|---|
| `make test` | the CI checks (`scripts/ci_checks.sh`): sign-off of function at both levels, the flow through the bank's placement, equivalence, floorplan and early checks |
| `make` | synthesis and layout of both levels from the committed sources |
| `make signoff` | both levels to GDS and a whole sign-off run of each, bank first |
| `make model` | the protocol models (outside CI) |
| `make tb-verilator`, `make tb-sim` | the twelve bench runs under both simulators |
| `make check-reset-x`, `make check-scan-flush LEVEL=sf_bank` | the project's own four-state reset check and scan flush |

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
