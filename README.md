# Hampi-CPD

Hampi-CPD is the cyclic-prefix timing and frequency acquisition engine of an LTE/NR handset modem. It searches a stored snapshot of two receive antennas, replayed at one sample per cycle, for OFDM symbol timing and the fractional carrier offset. It correlates each sample with the sample one useful symbol earlier, sums the products over the cyclic prefix, accumulates the magnitude into 3,840 lag bins over 0.5 ms periods, and takes the peak. A second replay sums the complex correlation at the peak lag, and its angle gives the offset. It is built as one flat ASAP7 macro clocked at 983.04 MHz, with an AXI4-Lite register port at 491.52 MHz.

![Placed layout](runs/place.png)

The picture is the detailed placement of run place-1: the five 128x64 register files in a column at the west edge, the two pairs of 2048x39 bin-sum banks at the east edge, and the datapath between them.

## Status

The design is not signed off. The RTL, the testbench and the flow through detailed placement are complete, and the back end (clock tree, routing, GDS) is being brought up. Figures below come from commit `1b7edd7` unless a row says otherwise.

Closed:
- The RTL is bit-exact against the reference model on every case, and the testbench passes all twelve runs (`signoff run --only lock,design,bench,coverage,mutants` passes).
- Placed timing at SS with ideal clocks, scan flops, clock gates, derates and uncertainty meets the period with 53.6 ps to spare (run place-1).
- The floorplan, scan chains and four-state reset checks pass, and each was seen to fail on a damaged input.

Open:
- Clock tree, routing, GDS and the full sign-off run (`make signoff`) have not yet completed, so clock insertion, skew, hold, IR drop, DRC and LVS are not measured.
- The outline is 1.48:1 where the targets ask about 1.6:1, because the upright 2048x39 macros fix the height at 54% utilization (specification, Floorplan).
- The placed design holds 62,254 cells where about 48,000 were planned, because the third hypothesis is built (run synth-cell-count).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 983.04 MHz (1017.25 ps) at SS, 5% OCV, 30 ps setup uncertainty | +53.6 ps worst setup slack, placed, ideal clocks | place-1 |
| AXI4-Lite clock | 491.52 MHz (2034.5 ps) | +238.7 ps worst setup slack, placed, ideal clocks | place-1 |
| running-sum loop slack | reported on the final database | +442.5 ps, placed, ideal clocks | place-1 |
| search time, P = 4, both passes | under 33,000 cycles | 32,054 cycles | bench workload |
| clock insertion delay, both clocks, SS and FF | at most 350 ps | not measured yet | |
| clock skew, both clocks, SS and FF | at most 80 ps | not measured yet | |
| starting utilization | 54% | 54.0% at the floorplan, 54.8% placed | place-1 |
| outline | about 1.6:1, long side east-west | 253.26 x 170.64 um core, 1.48:1 | place-1 |
| SLVT share | at most 28% of cells | 0% | place-1 |
| placed cells | about 48,000 planned, at most 96,000 | 62,254 without taps | place-1 |
| static IR drop | 3% per rail | not measured yet | |
| sign-off | SIGNOFF PASS | PARTIAL: lock, design, bench, coverage, mutants pass | CI |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command, version 1.6), `yosys` with `read_slang`, `openroad`, `verilator`, `iverilog`, `klayout` and `python3` with NumPy and pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`, where the tools are installed.

## Test command

```
make ci
```

This runs the model's unit tests, `signoff run signoff/hampi_cpd.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the project's floorplan, scan-target and four-state reset checks with their fault runs. It takes about 20 minutes. `make signoff` rebuilds everything to GDS and runs the whole sign-off with the project's own scripts, which takes hours.

## Contents

| folder | what it holds |
|---|---|
| `doc/` | specification and plan, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the two SRAM macros |
| `model/` | bit-exact reference model and its unit tests |
| `tests/` | test-case generator and the generated cases |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `checks/` | the project's own sign-off scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, run records and the layout picture |
