# Hampi-CPD

Hampi-CPD is the cyclic-prefix timing and frequency acquisition engine of an LTE/NR handset modem. It searches a stored snapshot of two receive antennas, replayed at one sample per cycle, for OFDM symbol timing and the fractional carrier offset. It correlates each sample with the sample one useful symbol earlier, sums the products over the cyclic prefix, accumulates the magnitude into 3,840 lag bins over 0.5 ms periods, and takes the peak. A second replay sums the complex correlation at the peak lag, and its angle gives the offset. It is built as one flat ASAP7 macro clocked at 983.04 MHz, with an AXI4-Lite register port at 491.52 MHz.

![Routed layout](runs/route.png)

The picture is the routed design of run route-3: the five 128x64 register files in a column at the west edge, the two pairs of 2048x39 bin-sum banks at the east edge, the datapath between them, and the M7 supply pins running north-south.

## Status

The routed design is signed off: a full `make signoff` from a clean checkout of commit `5cbd65d` rebuilt the design to GDS, and gave SIGNOFF PASS with the project's own scripts and their fault runs passing (run clean-1). It repeated every figure of run signoff-route-3, the first full sign-off of the same routed database, exactly. The RTL is frozen (specification, RTL freeze). The figures below come from run signoff-route-3 and are the same in run clean-1.

Closed:
- Function: the RTL is bit-exact against the reference model on every case, all twelve bench runs pass, coverage is 99.5% of lines and 98.8% of branches, mutants 26 of 30 and 17 of 20, and gate-level simulation passes on the synthesized and the final netlists.
- Logic: structure, crossings, equivalence of the RTL and the final netlist, and the rtl check pass.
- Timing: setup, hold, pulse width, slew and capacitance are met at SS, TT and FF in both modes on extracted parasitics.
- Layout: routing, DRC, LVS, the supply grid, the macros and the placement pass; power is 87.26 mW on the workload and the static drop 1.64% (VDD) and 1.60% (VSS) against 3%.
- The project's scripts (clock trees at SS and FF, SLVT share, running-sum loop slack, floorplan and scan targets, scan flush on the final netlist, four-state reset) pass, and each was seen to fail on a damaged input.

Open:
- The outline is 1.48:1 where the targets ask about 1.6:1, because the upright 2048x39 macros fix the height at 54% utilization (specification, Floorplan). It stands as the pending row `outline_aspect`.
- The placed design holds 64,533 cells after the tree and repair where about 48,000 were planned, because the third hypothesis is built (run synth-cell-count).
- Hold at FF is met by only 2.9 ps, on a scan input (integration notes, Ports).
- Seven mutants survive that change no port value; no port-level test catches them (verification notes, Mutants that survive).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 983.04 MHz (1017.25 ps) at SS, 5% OCV, 30 ps setup uncertainty | +52.6 ps worst setup slack, routed and extracted | signoff-route-3 |
| hold, SS, TT and FF | no negative slack | +2.9 ps at FF, +10.2 ps at TT, +15.6 ps at SS | signoff-route-3 |
| AXI4-Lite clock | 491.52 MHz (2034.5 ps) | +163.0 ps worst setup slack of the aclk path group at SS (rst_n into an aclk flop), routed and extracted | signoff-route-3 |
| scan shift | 100 MHz | +7,264.8 ps setup at SS; hold as above | signoff-route-3 |
| running-sum loop slack | reported on the final database | +459.5 ps at SS, extracted | signoff-route-3 |
| search time, P = 4, both passes | under 33,000 cycles | 32,054 cycles | signoff-route-3 (bench workload) |
| clock insertion delay, both clocks, SS and FF | at most 350 ps | clk 298.4 ps at SS, 195.2 ps at FF; aclk 272.4 ps at SS, 164.3 ps at FF | signoff-route-3 |
| clock skew, both clocks, SS and FF | at most 80 ps | clk 58.0 ps at SS, 49.8 ps at FF; aclk 8.7 and 8.1 ps | signoff-route-3 |
| mean insertion, aclk against clk | within 80 ps | 10.9 ps at SS, 15.9 ps at FF | signoff-route-3 |
| DRC, LVS, routing | clean | pass, 0 router violations | signoff-route-3 |
| power, workload | reported | 87.26 mW at TT (56.53 mW in the macros) | signoff-route-3 |
| static IR drop | 3% per rail | 1.64% VDD, 1.60% VSS at the feed points of an assumed M8 grid | signoff-route-3 |
| starting utilization | 54% | 54.0% at the floorplan, 55.5% routed (fill and decap aside) | signoff-route-3 |
| outline | about 1.6:1, long side east-west | 251.748 x 170.64 um core, 1.48:1 | signoff-route-3 |
| SLVT share | at most 28% of cells | 0% | signoff-route-3 |
| cells | about 48,000 planned, at most 96,000 | 59,609 as the size check counts them (buffers and ties aside), 64,533 routed | signoff-route-3 |
| line and branch coverage | at least 90% | 99.5% and 98.8% | signoff-route-3 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, also from a clean checkout with `make signoff` | signoff-route-3, clean-1 |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command, version 1.6), `yosys` with `read_slang`, `openroad`, `verilator`, `iverilog`, `klayout` and `python3` with NumPy and pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`, where the tools are installed.

## Test command

```
make ci
```

This runs the model's unit tests, `signoff run signoff/hampi_cpd.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, and the project's floorplan, scan-target and four-state reset checks with their fault runs. It takes about 20 minutes. `make signoff` rebuilds everything to GDS and runs the whole sign-off, the project's own scripts (`make own-checks`) and their fault runs (`make own-faults`), and fails if any of the three fails. From an empty build folder it took 95 minutes on 15 cores (run clean-1), half of it detailed routing at four threads, which is pinned because routing repeats exactly only at a fixed thread count.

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
