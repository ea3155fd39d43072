# Hampi-CPD

Hampi-CPD is the cyclic-prefix timing and frequency acquisition engine of an LTE/NR handset modem. It searches a stored snapshot of two receive antennas, replayed at one sample per cycle, for OFDM symbol timing and the fractional carrier offset. It correlates each sample with the sample one useful symbol earlier, sums the products over the cyclic prefix, accumulates the magnitude into 3,840 lag bins over 0.5 ms periods, and takes the peak. A second replay sums the complex correlation at the peak lag, and its angle gives the offset. It is built as one flat ASAP7 macro clocked at 983.04 MHz, with an AXI4-Lite register port at 491.52 MHz.

![Routed layout](runs/route.png)

The picture is the first routed database (run signoff-route-1): the five 128x64 register files in a column at the west edge, the two pairs of 2048x39 bin-sum banks at the east edge, the datapath between them, and the M7 supply pins running north-south.

## Status

The design is not signed off. The RTL, the testbench and the flow through detailed placement are complete and checked at every landing. The back-end stages (clock tree, routing, finish, GDS, ECO and hand-off views) are written, and they have routed the placement of run place-1 with no router violations (run signoff-route-1). That database predates the current synthesis. The committed flow has since routed place-2 with no violations, setup +52.6 ps at SS and hold +3.5 ps at FF on extracted parasitics, and both clock trees within 350 ps and 80 ps at SS and FF (run route-3), but the sign-off command has not been run on it. The figures below come from commit `f0e8555` unless a row names a run.

Closed:
- The RTL is bit-exact against the reference model on every case, and the testbench passes all twelve runs. `signoff run --only lock,design,bench,coverage,mutants` passes, and gate-level simulation of the synthesized and the stitched netlists passes from random starts.
- Placed timing at SS with ideal clocks, scan flops, clock gates, derates and uncertainty meets the period with 67.2 ps to spare (run place-2).
- The structure, crossings, equiv and rtl checks of the sign-off command pass on the placed or floorplanned netlist (runs equiv-1 and place-2).
- The floorplan, scan chain and four-state reset checks pass, and each was seen to fail on a damaged input.

Open:
- The full sign-off run (`make signoff`) from a clean checkout has not been made. On the first routed database, placement, grid, routing, DRC, LVS, clocks, electrical, corners and the constraint checks pass; hold misses by 1.4 ps on one reset input, the clock padding buffers share names with their nets (which stops the power and IR checks and leaves 101 nets without parasitics), and the ECO stage has not yet been applied (runs signoff-route-1, route-1). The signoff/pending list holds each miss.
- The outline is 1.48:1 where the targets ask about 1.6:1, because the upright 2048x39 macros fix the height at 54% utilization (specification, Floorplan).
- The placed design holds 61,629 cells where about 48,000 were planned, because the third hypothesis is built (run synth-cell-count).
- The RTL is not yet frozen.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 983.04 MHz (1017.25 ps) at SS, 5% OCV, 30 ps setup uncertainty | +36.0 ps worst setup slack, routed and extracted; +67.2 ps placed with ideal clocks | signoff-route-1, place-2 |
| hold, SS and FF | no negative slack | +3.5 ps at FF, +13.8 ps at SS, flow's own extracted report; sign-off saw -1.4 ps on the earlier route | route-3, signoff-route-1 |
| AXI4-Lite clock | 491.52 MHz (2034.5 ps) | +222.0 ps worst setup slack, placed, ideal clocks | place-2 |
| running-sum loop slack | reported on the final database | +465.4 ps, placed, ideal clocks | place-2 |
| search time, P = 4, both passes | under 33,000 cycles | 32,054 cycles | bench workload |
| clock insertion delay, both clocks, SS and FF | at most 350 ps | extracted, max: clk 298.4 ps at SS, 195.2 ps at FF; aclk 272.4 ps at SS, 164.3 ps at FF | route-3 |
| clock skew, both clocks, SS and FF | at most 80 ps | extracted: clk 58.0 ps at SS, 49.8 ps at FF; aclk 8.7 and 8.1 ps | route-3 |
| DRC, LVS, routing | clean | pass, 0 router violations | signoff-route-1 |
| starting utilization | 54% | 54.0% at the floorplan, 54.7% placed | place-2 |
| outline | about 1.6:1, long side east-west | 251.748 x 170.64 um core, 1.48:1 | place-2 |
| SLVT share | at most 28% of cells | 0% | place-2 |
| placed cells | about 48,000 planned, at most 96,000 | 61,629 without taps | place-2 |
| static IR drop | 3% per rail | not measured | |
| sign-off | SIGNOFF PASS | not signed off: slack, parasitics, power and IR miss on the first routed database; goals, record and the full run's project checks have not run; every other check has passed on the placed or the routed database | CI, place-2, signoff-route-1 |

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
