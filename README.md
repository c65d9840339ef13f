# Llanes-CHEM

Llanes-CHEM is one MIMO channel convolver slice of an over-the-air test
emulator chip. It takes the four device-under-test ports from the converter
PHY, corrects each port's gain and phase against a 512-chip pilot, keeps a
2.08 us history of the corrected four-port vectors in two SRAM copies, and
convolves it with up to 14 cluster-taps into two probe outputs at one vector
per 8 core cycles. Configuration arrives over a byte-wide register ring. The
block is hardened flat in ASAP7 as the single level `chem`, at 1.0 GHz, with
seven SRAM macros, and is closed in functional, scan shift and at-speed
capture modes.

![Routed layout of chem](doc/chem_layout.png)

The routed L (154.7 x 154.7 um box, north-east notch of 54.1 x 61.8 um kept
clear for the PHY): u_hist0 in the west column, u_hist1 in the south-east arm,
the tap macros beside their history macros' pin channels, the calibration SRAM
on the west edge.

## Targets and results

Figures come from the whole sign-off run on the layout built from commit
67756d0 (run 05 in runs/), with the own checks run on the same layout, except where a row names another source.

| Target | Limit | Measured |
|---|---|---|
| Setup slack at SS, every mode | >= 0 | +22.2 ps |
| Hold slack at FF, every mode | >= 0 | +12.8 ps |
| Core cycles per vector (capacity run) | <= 8.0 | 8.000 |
| Calibration swap after the window closes | <= 16 cycles | 9 to 12 (bench, calibration run) |
| Insertion delay, pin to registers, OCC included | <= 350 ps | 257 ps clk_core, 147 ps clk_cnv, 319 ps clk_test in shift (own check, SS) |
| Skew within clk_core and within clk_cnv | <= 80 ps | 40.0 ps clk_core, 7.3 ps clk_cnv (own check, SS) |
| SLVT share of cells | <= 25% | 5.71% (own check) |
| Utilization over the L | 52% | 51.0% of the 20,784 um2 L (own check) |
| Static IR drop per rail | <= 3% | 1.74% (12.2 mV) |
| Signal layers | M1 to M7 | M2 to M7 |
| Cells (synthesis, ceiling 96,000) | about 48,000 | 37,342 synthesized, 42,807 placed |
| Scan chains, longest against the mean | <= 1.1 | 1.089 (16 chains) |
| Coverage, lines and branches | >= 90% | 99.5% and 98.7% |
| Mutants caught, all and control | >= 85% and 70% | 100% and 95% |
| Power at the workload | | 71.1 mW (53.9 mW of it the SRAM figures) |

## Status

The design is signed off: the whole sign-off run on the layout of commit
67756d0 gives `SIGNOFF PASS` in func, shift and capture at SS, TT and FF,
and the project's own checks pass on that layout. RTL freeze is declared at
commit 67756d0 (runs/05), with the outline frozen at a 155.358 x 155.520 um
core box and a 54.378 x 62.100 um notch.

Closed:

- The specification, interface specification and design review
  (doc/specification.rst, doc/interface.rst, doc/design_review.rst).
- The bit-exact reference model with its convergence sweep (model/), the full
  RTL with LANES = 4 set from the trial synthesis (runs/01), and the
  self-checking testbench with eleven runs (tb/).
- Constraints for func, shift and capture (constraints/) and the sign-off
  configuration (signoff/chem.toml).
- The flow to GDS on the designed L floorplan, with scan, clock trees,
  routing on M2 to M7, supply pins on M8 and a scripted ECO stage (flow/).
- The project's own checks on the final layout: SLVT share, utilization over
  the L, insertion and skew at every corner and mode, scan flush through every
  chain, a four-state reset check and the OCC pulse count on the netlist
  (`make own-checks`; each is seen to fail with `make own-checks-faults`).

Open:

- The SRAM models are abstract and typical-only, so timing, power and IR drop
  through the macros are estimates, and DRC and LVS take them as their LEF
  pins. The DRC deck ran on 52 of the die's 256 windows (its default draw).
- Setup and hold margins are small: +22 ps and +13 ps.
- Only the default LANES value is simulated at the top level. LANES = 2 rests
  on the model's expected files and on synthesis.
- A change of the flow settings alone does not make `make finish` redo the
  layout; a clean build does.

## Building and testing

The project needs the sign-off command `signoff`, the team's synthesis,
layout, simulation and equivalence tools (tools/README.rst gives their
versions and which step each runs), and the open tools OpenROAD, Yosys,
Verilator, KLayout, Python 3 with NumPy and ImageMagick. The kit is ASAP7 in
the OpenROAD flow's platform folder (`FLOW_HOME`).

The test command of every landing is

    make ci

which runs the model tests, the OCC pulse count, sign-off's lock, design,
bench, coverage and mutants checks, synthesis, the flow through global
placement with its checks, equivalence of that netlist, sign-off's early run on
the placed layout and the floorplan check's own fault test. `make signoff`
rebuilds everything from a clean checkout to GDS, runs the ECO stage, the
whole sign-off and the own checks. `make help` lists the other targets.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file; rtl/models/ the SRAM simulation models |
| tb/ | top-level testbench |
| model/ | reference model, its tests and the convergence sweep |
| tests/ | OCC, scan flush and reset benches, cases and deliberate faults |
| constraints/ | SDC of each mode and of the flow |
| flow/ | floorplan, pins, macros, power grid, scan, clock tree, routing and ECO scripts |
| signoff/ | sign-off configuration, locked limits and the own check scripts |
| tools/ | the tool-specific make rules and synthesis script |
| doc/ | specification, interface, design review, layout picture |
| runs/ | run table and records |
