# Hampi-CPD

Hampi-CPD is the cyclic-prefix timing and frequency acquisition engine of an LTE/NR handset modem. It searches a stored snapshot of two receive antennas, replayed at one sample per cycle, for OFDM symbol timing and the fractional carrier offset. It correlates each sample with the sample one useful symbol earlier, sums the products over the cyclic prefix, accumulates the magnitude into 3,840 lag bins over 0.5 ms periods, and takes the peak. A second replay sums the complex correlation at the peak lag, and its angle gives the offset. It is built as one flat ASAP7 macro clocked at 983.04 MHz, with an AXI4-Lite register port at 491.52 MHz.

![Routed layout](runs/route.png)

The picture is the routed design of run route-4: the five 128x64 register files in a column at the west edge, the two pairs of 2048x39 bin-sum banks at the east edge, the datapath between them, and the M7 supply pins running north-south.

## Release 1.2

Release 1.2 adds TOTAL_h, the sum of the 3,840 bin sums of each hypothesis at the end of pass 1, so that software can test for a cell with the peak-to-average ratio 3,840 x VALUE / TOTAL, which does not depend on the received level. It is a functional ECO on the routed database of release 1.1 (specification, Functional ECO). The release sources stay as frozen; the RTL, model, case generator and cases, bench and the new text of the specification and interface description are patches in `eco/total`, which `make eco-src` applies to a copy in `build/hampi_cpd_total/src`. `make eco-total` resynthesizes the copy with the unchanged synthesis script, copies the fan-in cones of the new and changed registers into the routed database of release 1.1, places the new cells with every start cell locked, routes the changed nets and the nets over new cells while every other net keeps its wires, mends the last slew, clock slew and hold misses on the routed database in two more routed passes, and swaps the new cells to RVT by the rules of release 1.1. `signoff/hampi_cpd_total.toml` judges the patched copy and the ECO, with a `[frozen]` table on release 1.1. The run records eco-total-1, eco-total-2 and eco-total-3 give the three routed ECOs and their findings.

Release 1.2 is the third routed ECO (run eco-total-3), built by the scripts of the release commit `d4c874e`. `signoff run signoff/hampi_cpd_total.toml --record` on it gave SIGNOFF PASS with the committed views of release 1.2 rebuilt (run signoff-total-3). A clean `make signoff` of `d4c874e`, from an empty build folder with an empty HOME, exited 0 after 195 minutes: it rebuilt the databases of 1.0.1, 1.1 and 1.2 byte for byte as those of runs route-4, vt-swap-1 and eco-total-3, built the nine committed views byte for byte, read them back, gave SIGNOFF PASS on 1.0.1 and on 1.2, and passed the project's scripts and every fault run, with `outline_aspect` reported open. `signoff run signoff/hampi_cpd_total.toml --release` on that build gave SIGNOFF PASS, 31 checks passed with lock, rebuilt and record, every figure of signoff-total-3 repeated (run release-1.2). `make eco-total` into an empty folder also repeated every ECO database of eco-total-3 byte for byte. `outline_aspect` stays open, so the release is not fully signed off. The figures below and in the targets table are from runs signoff-total-3 and eco-total-3, repeated by run release-1.2.

- Function: the patched bench passes all twelve runs on the patched RTL and on both netlists, coverage is 99.5% of lines and 99.4% of branches (the saturating arms excluded with their reasons), mutants 26 of 30 and 17 of 20, and the bench passes at `N_HYP` = 2 (`make bench-nhyp2-total`). A second mutant draw from the changed modules (`signoff/hampi_cpd_total_new_logic.toml`) catches 27 of 30 and 19 of 20 (verification notes, Release 1.2). The search time stays 32,054 cycles.
- Logic and layout: equivalence with the resynthesized netlist, structure, crossings, `[frozen]` (2,358 cells added, 347 removed, 145 start cells swapped in threshold, 0 moved, 5,669 nets rerouted; only the swept gates and the 186 new registers excepted), routing, DRC, LVS, placement, grid, IR and power pass.
- Timing: setup at SS +25.2 ps and hold at FF +14.1 ps (targets +20 and +10 ps), every input at least +23.6 ps of hold at FF, clock slew at most 48.7 ps at TT (limit 60), insertion at most 301.4 ps and skew at most 60.2 ps (clk at SS).
- Power: 85.98 mW at TT on the workload, of which 0.14 mW in the new cells; standard-cell leakage at SS is 26.0% of release 1.0.1's.
- Open: `outline_aspect`, as for release 1.1. The seven surviving mutants of the sign-off draw are those of release 1.0, and the one in the patched peak unit was analysed again (verification notes, Release 1.2). Two small repeated pieces of the ECO scripts are not merged (run record release-1.2, Open).

## Release 1.1

Release 1.1 is release 1.0.1 with its leakage recovered by a threshold swap on the routed database. `make vt-swap` swaps logic cells from LVT to their RVT twins, which have the same footprint, pins and metal, by slack at SS and FF in both modes on the extracted layout, and takes back every swap that breaks a floor of setup, hold, slew or capacitance (run vt-swap-1). No cell moved and no wire changed. The flow of release 1.0.1 still builds its database, which stays in `build/hampi_cpd` as the start, and the ECO writes its own into `build/hampi_cpd_vt`. Each has its own sign-off configuration: `signoff/hampi_cpd.toml` judges release 1.0.1, and `signoff/hampi_cpd_vt.toml` judges the ECO, with the same locked limits, a `[frozen]` table that names the start, goals on setup, hold and power, and the committed views as rebuilt rows. The hand-off views, their read-back and the project's scripts read the ECO's folder. Figures below are from run signoff-vt-1 on the ECO unless another run is named, built by the flow of the release commit `20516d0`.

- Standard-cell leakage at SS and 100 C fell to 24.7% of release 1.0.1's (161.1 against 651.8 uW), and at TT from 0.071 to 0.014 mW. Power on the workload at TT fell from 87.32 to 85.83 mW, of which 56.53 mW are the macros.
- 59,919 cells are RVT, 4,957 LVT and one SLVT. The clock tree, clock gates, port buffers and tie cells stay LVT, and 3,395 logic cells on the slowest paths stay LVT for setup.
- Setup at SS is +25.4 ps (was +56.4), hold at FF +10.7 ps (was +10.2), and every input keeps at least +23.8 ps of hold at FF. Insertion and skew moved by 0.2 ps at most.

`signoff run signoff/hampi_cpd_vt.toml` on the ECO gave SIGNOFF PASS, with the committed views rebuilt and the figures recorded in `runs/signoff.csv` (run signoff-vt-1). A clean `make signoff` of the release commit `20516d0` ended with SIGNOFF PASS on both configurations, the read-back and the project's scripts and fault runs passing and `outline_aspect` reported open, and `signoff run signoff/hampi_cpd_vt.toml --release` on that build gave SIGNOFF PASS (run release-1.1). A first clean run, of `9aff177`, failed `rebuilt` on four views whose arcs or derate lines came out in another order, which the release commit fixes. `outline_aspect` stays open, so the release is not fully signed off.

Closed:
- Function: the RTL is bit-exact against the reference model on every case, all twelve bench runs pass at `N_HYP` = 3 and at `N_HYP` = 2 (run bench-nhyp2), coverage is 99.5% of lines and 98.8% of branches, mutants 26 of 30 and 17 of 20, and gate-level simulation passes on the synthesized and the final netlists.
- Logic: structure, crossings, equivalence of the RTL and the final netlist, and the rtl check pass. The sign-off command's frozen check finds only the threshold swaps between release 1.0.1 and 1.1.
- Timing: setup, hold, pulse width, slew and capacitance are met at SS, TT and FF in both modes on extracted parasitics. Every input port keeps at least 23.8 ps of hold at FF in both modes, and `scan_en` is timed in shift mode.
- Layout: routing, DRC, LVS, the supply grid, the macros and the placement pass, and the outline is fixed at 256.068 x 174.96 um. The static drop is 1.64% (VDD) and 1.60% (VSS) against 3%.
- The project's scripts (clock trees at SS and FF, SLVT share, running-sum loop slack, floorplan and scan targets, scan flush on the final netlist, four-state reset, standard-cell leakage at SS against release 1.0.1) pass, and each was seen to fail on a damaged input.
- Hand-off views: GDS, LEF, Liberty of both modes and SPEF at SS and FF, netlist, and stand-alone constraints of both modes at SS and FF, read back by `make views-check`, with every port of each Liberty view within 0.002 ps of flat timing.

Open:
- `outline_aspect`: the core is 1.475:1 where about 1.6:1 (1.52 to 1.68) is asked. The upright 2048x39 macros, 166.6 um tall, fix the core at 170.64 um, and 1.6:1 would need a core 273 um wide at 50% utilization in place of 54%. The floorplan check reports it as an open miss, listed in `signoff/pending`.
- Cells: the size given with the targets, about 48,000 placed cells, was estimated for `N_HYP` = 2. We build `N_HYP` = 3, planned at about 62,000 placed cells (run synth-cell-count). Route-4 holds 61,629 placed cells and 64,877 routed.
- Seven mutants survive that change no port value, and no port-level test catches them (verification notes, Mutants that survive).
- Figures that rest on the SRAM macros use their typical views only, and DRC ran on 94 of 468 windows. The leakage at SS is static, with default state probabilities.

## Release 1.0.1

Release 1.0.1 is the database of release 1.0 with hand-off views that the top can sign off with. No stage before the views ran again. Its views are built by the flow of commit `c3e38dc`, and its figures are those of release 1.0 unless another run is named.

- The Liberty views now time every port within 0.002 ps of flat timing of the netlist and SPEF with the same constraints, in both modes at SS and FF. They read up to 37.9 ps better before, because the timing-model writer leaves the block's derates out of its check arcs (run views-2).
- Shift mode has Liberty views of its own, with `scan_en` timed to both clocks.
- The LEF covers the whole outline on M1 to M7, with openings at the pins and supply straps only, and the Liberty views give the outline as their area and VDD and VSS as supply pins.
- `make views-check` reads the views back against the specification, the netlist and flat timing, and fails on any disagreement. It was seen to fail on 17 damaged views and on a view with one arc 20 ps too good. `make signoff` builds the views and reads them back before the sign-off command runs.
- The LEF, the four Liberty views and the four constraint files are committed in `views/`. The sign-off command's `rebuilt` check compares them with the ones just built.
- The specification states the planned size at `N_HYP` = 3, about 62,000 placed cells (specification, Hypotheses).

`signoff run signoff/hampi_cpd.toml --release` on the build of that commit, with the committed views listed as rebuilt, gave SIGNOFF PASS with every figure of release 1.0 repeated (run release-1.0.1). `outline_aspect` stays open, so the release is not fully signed off.

## Release 1.0

Release 1.0 is the routed design of run route-4, built by the flow of commit `c98b3e9` on the RTL frozen since run signoff-route-3. Its figures come from run signoff-route-4 on that database, or from the run named beside them in the run records. The design passes the sign-off command (SIGNOFF PASS) and the project's own scripts, and it misses one target, the outline aspect, for the reason given below. It is therefore released with that miss open, not as fully signed off. A clean `make signoff` of the release commit `c153778`, views included, ended with SIGNOFF PASS, the own scripts, fault runs and views passing and `outline_aspect` reported open, and `signoff run --release` on the same build gave SIGNOFF PASS. The rebuilt database equals that of route-4 byte for byte, and every figure of that run came out the same (run release-1.0).

## Targets and results

The figures are those of release 1.2 (runs signoff-total-3 and eco-total-3, repeated by the clean build of run release-1.2), with release 1.1's beside them where the ECO changed them.

| target | specification | measured | run |
|---|---|---|---|
| TOTAL_h on every case, against the model | bit-exact | all twelve bench runs of the patched bench pass on the patched RTL and on both netlists | signoff-total-3 |
| core clock | 983.04 MHz (1017.25 ps) at SS, 5% OCV, 30 ps setup uncertainty; at least +20 ps for release 1.2 | +25.2 ps worst setup slack, routed and extracted (+25.4 ps in release 1.1) | signoff-total-3 |
| hold, SS, TT and FF | no negative slack; at least +10 ps at FF for release 1.2 | +14.1 ps at FF, +23.6 ps at TT, +39.4 ps at SS (+10.7 ps at FF in release 1.1) | signoff-total-3 |
| hold at the input ports, FF, both modes | at least 10 ps | +23.6 ps (`axi_arvalid`) | signoff-total-3 (`make views-check`) |
| AXI4-Lite clock | 491.52 MHz (2034.5 ps) | setup met at SS in both modes; the worst setup path of the run starts at `rst_n` | signoff-total-3 |
| scan shift | 100 MHz, `scan_en` timed | +4.44 ns setup at SS (`scan_en`); hold as above | signoff-total-3 |
| running-sum loop slack | reported on the final database | +271.6 ps at SS, extracted | eco-total-3 |
| search time, P = 4, both passes | under 33,000 cycles, unchanged by release 1.2 | 32,054 cycles | signoff-total-3 (bench workload) |
| clock insertion delay, both clocks, SS and FF | at most 350 ps | clk 301.4 ps at SS, 197.0 ps at FF; aclk 281.5 ps at SS, 170.0 ps at FF | eco-total-3 |
| clock skew, both clocks, SS and FF | at most 80 ps | clk 60.2 ps at SS, 51.1 ps at FF; aclk 16.2 and 13.4 ps | eco-total-3 |
| clock gates that gained registers | sinks, insertion and skew before and after | results gate 132 to 225 sinks, each peak gate 31 to 62; see the run record | eco-total-3 |
| clock slew at the registers | at most 60 ps at TT | 48.7 ps (a total register of hypothesis 2) | signoff-total-3 |
| mean insertion, aclk against clk | within 80 ps | 7.8 ps at SS, 14.0 ps at FF | eco-total-3 |
| DRC, LVS, routing | clean | pass, 0 router violations in each routed pass | signoff-total-3 |
| power, workload | reported, not above release 1.0.1 (87.32 mW) | 85.98 mW at TT (85.83 mW in release 1.1), of which the new cells take 0.14 mW | signoff-total-3 |
| standard-cell leakage at SS, 100 C | at most half of release 1.0.1 | 169.3 uW against 651.8 uW (26.0%), static | eco-total-3 |
| static IR drop | 3% per rail | 1.64% VDD, 1.60% VSS at the feed points of an assumed M8 grid | signoff-total-3 |
| cells added and removed, nets rerouted | reported, no start cell moves | 2,358 added, 347 removed, 145 start cells swapped in threshold, 0 moved, 5,669 nets rerouted | signoff-total-3 |
| placement of the new cells | the longest new net and the span of each cone, with a picture | see the run record and `runs/eco-total-3-region.png` | eco-total-3 |
| starting utilization | 54% | 53.6% before taps at the floorplan, 56.2% placed (fill and decap aside) | route-4, eco-total-3 |
| die | fixed at RTL freeze, 44,790 to 44,810 um2 | 256.068 x 174.96 um, 44,801.7 um2 | signoff-total-3 |
| outline | about 1.6:1 (1.52 to 1.68), long side east-west | 251.748 x 170.64 um core, 1.475:1, open | signoff-total-3 |
| SLVT share | at most 28% of cells | 0% (one cell) | eco-total-3 |
| threshold mix | reported | 5,498 LVT, 61,389 RVT and 1 SLVT cells | eco-total-3 |
| cells | about 62,000 placed at `N_HYP` = 3 (about 48,000 at `N_HYP` = 2), at most 96,000 | 66,888 routed, 61,576 as the size check counts them (buffers and ties aside) | signoff-total-3 |
| timing views against flat timing | no port better, none more than 10 ps worse | within 0.002 ps on every port, both modes, SS and FF | eco-total-3 (`make views-check`) |
| line and branch coverage | at least 90% | 99.5% and 99.4% | signoff-total-3 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS on release 1.2 with the committed views rebuilt, and with `--release` on the clean build of `d4c874e` | signoff-total-3, release-1.2 |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command, version 1.6), `yosys` with `read_slang`, `openroad`, `verilator`, `iverilog`, `klayout`, `patch` and `python3` with NumPy and pytest. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`, where the tools are installed.

## Test command

```
make ci
```

This runs the model's unit tests, `signoff run signoff/hampi_cpd.toml --only lock,design,bench,coverage,mutants`, the same on the patched copy of release 1.2 (`make eco-src`, its model's tests, `signoff/hampi_cpd_total.toml` and the mutant draw from the changed modules, `signoff/hampi_cpd_total_new_logic.toml`), the flow through global placement with its checks, `signoff run --early` on the placed database, and the project's floorplan, scan-target and four-state reset checks with their fault runs. It takes about 20 minutes (18 minutes in a clean clone with an empty HOME).

`make signoff` rebuilds everything to GDS, runs the leakage ECO of release 1.1 (`make vt-swap`) and the functional ECO of release 1.2 on it (`make eco-total`), builds the hand-off views of release 1.2 and reads them back (`make views`, `make views-check`), and then runs the sign-off command on release 1.0.1 (`signoff/hampi_cpd.toml`, beside the rest) and on release 1.2 (`signoff/hampi_cpd_total.toml`), the project's own scripts on release 1.2 (`make own-checks`, `make eco-checks`) and their fault runs (`make own-faults`, `make eco-faults`). It prints each listed miss as open and fails if any of the eight steps fails. Release 1.1 is the ECO's start, which the `[frozen]` table of release 1.2 names; its own configuration, `signoff/hampi_cpd_vt.toml`, signed it off at its release commit and is not run again. From an empty build folder `make signoff` took 195 minutes on 15 cores, 69 of them in the ECO stages of release 1.2 (run release-1.2). Detailed routing runs at four threads, and the ECO's at eight, pinned because routing repeats exactly only at a fixed thread count. `make signoff-total` runs the sign-off command of release 1.2 and its ECO scripts alone. `make bench-nhyp2` runs the bench on the RTL built with `N_HYP` = 2, and `make bench-nhyp2-total` does the same on the patched copy (not in CI, about a minute each).

## How each release is built and signed off

| release | database | built by | signed off by |
|---|---|---|---|
| 1.0 | `build/hampi_cpd/final.odb` (route-4) | `make signoff` at `c153778` | `signoff run signoff/hampi_cpd.toml --release` (run release-1.0) |
| 1.0.1 | the same database, with the views of run views-2 | `make views views-check` at `c3e38dc` | `signoff run signoff/hampi_cpd.toml --release`, views rebuilt (run release-1.0.1) |
| 1.1 | `build/hampi_cpd_vt/final.odb`, the threshold swap of 1.0.1 | `make signoff` at `20516d0`, which also rebuilds 1.0.1 as the ECO's start | `signoff run signoff/hampi_cpd_vt.toml --release`, views rebuilt, and `signoff/hampi_cpd.toml` on the start (run release-1.1) |
| 1.2 | `build/hampi_cpd_total/final.odb`, the functional ECO on 1.1 (eco-total-3) | `make signoff` at `d4c874e`, which rebuilds 1.0.1 and 1.1 as the ECO's start and applies the patches of `eco/total` to a copy | `signoff run signoff/hampi_cpd_total.toml --release`, views rebuilt, and `signoff/hampi_cpd.toml` on 1.0.1 (run release-1.2) |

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
| `signoff/` | sign-off configurations of each release, locked limits and the pending list |
| `eco/total/` | release 1.2: patches to the release sources and the ECO scripts, `make eco-total` |
| `views/` | the released LEF, Liberty views and hand-off constraints, generated by `make views` |
| `runs/` | run table, run records and the layout picture |
