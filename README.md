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

The routed L of run 06 (157.5 x 157.7 um die, north-east notch of 54.4 x 62.1 um kept
clear for the PHY): u_hist0 in the west column, u_hist1 in the south-east arm,
the tap macros beside their history macros' pin channels, the calibration SRAM
on the west edge.

## Targets and results

Figures come from Release 1.0 (run 07 in runs/): `make signoff` and the
release run of sign-off from a clean checkout of commit 0f58527, whose layout
equals that of run 06 (commit 287f226), with the own checks run on the same
layout, except where a row names another source.

| Target | Limit | Measured |
|---|---|---|
| Setup slack at SS, every mode | >= 0 | +23.5 ps |
| Hold slack at FF, every mode | >= 0 | +13.0 ps |
| Core cycles per vector (capacity run) | <= 8.0 | 8.000 |
| Calibration swap after the window closes | <= 16 cycles | 9 to 12 (bench, calibration run) |
| Insertion delay, pin to registers, OCC included | <= 350 ps | 257.0 ps clk_core, 139.8 ps clk_cnv, 287.9 ps clk_test in shift; 269.8, 146.7 and 302.3 ps with the 5% late derate (own check, SS) |
| Skew within clk_core and within clk_cnv | <= 80 ps | 38.5 ps clk_core, 3.7 ps clk_cnv (own check, SS) |
| SLVT share of cells | <= 25% | 6.27% (own check) |
| Utilization over the L | 52% | 51.6% of the 20,784 um2 L (own check) |
| Die area of the frozen outline | <= 24,840 um2 | 24,837 um2 (157.518 x 157.680 um) |
| Static IR drop per rail | <= 3% | 1.74% (12.2 mV) |
| Signal layers | M1 to M7 | M2 to M7 |
| Cells (synthesis, ceiling 96,000) | about 48,000 | 38,342 synthesized, 43,698 placed |
| Scan chains, longest against the mean | <= 1.1 | 1.086 (16 chains) |
| Coverage, lines and branches | >= 90% | 99.5% and 98.8% |
| Mutants caught, all and control | >= 85% and 70% | 100% and 95% (the control survivor proved equivalent, `make mutant-proof`) |
| Power at the workload | | 70.6 mW (53.9 mW of it the SRAM figures) |

## Status

Release 1.0. The release run of sign-off (`signoff run signoff/chem.toml
--release`) on the layout that `make signoff` built from a clean checkout of
commit 0f58527 gives `SIGNOFF PASS` (30 checks) in func, shift and capture at
SS, TT and FF, with the die-area goal of the frozen outline, and the figures
recorded in runs/signoff.csv compare equal. The project's own views check
still fails on four timing-model arcs (Open, below, and signoff/pending), so
by the project's own bar the release is not fully signed off. The other own
checks pass on that layout, and one fault case of the clock check was raised
after the run, since it no longer failed on the lower insertion (runs/07).

The RTL was changed after the freeze for the design review's cases 15 to 17
(resets asserted asynchronously into synchronous-reset registers, a converter
reset joining two pilot windows, and transmit samples without a steady rate),
and the layout was closed again (runs/06). Case 18 (a tap write to the active
bank after a ring reset alone) was already handled, and the testbench now
checks it.

Closed:

- The specification, interface specification, design review and integration
  notes (doc/).
- The bit-exact reference model with its convergence sweep and the transmit
  cadence (model/), the full RTL with LANES = 4, and the self-checking
  testbench with twelve runs (tb/), listed as design.json lists them:
  workload, capacity, overflow, calibration, ring, resets (two seeds),
  resets_transfers (two seeds), model_case, capture and test_mode.
- The workload and the model case with LANES = 2 at the top level
  (`make lanes2-sim`, outside sign-off's bench).
- Constraints for func, shift and capture (constraints/) and the sign-off
  configuration (signoff/chem.toml).
- The flow to GDS on the designed L floorplan, with scan, clock trees, port
  buffers at the pins, routing on M2 to M7, supply pins on M8 and a scripted
  ECO stage (flow/). Each stage is redone when the content of what it reads
  changes, so a build after a script change equals one from a clean checkout
  (runs/06, section 5).
- The hand-off views of Release 1.0 (`make views`): GDS, LEF abstract, timing models per mode
  at SS and FF, netlists, SPEF, standalone SDC per mode and the pin order. The
  LEF and the six timing models are committed in views/, and sign-off holds
  them equal to the built ones.
- The project's own checks on the final layout: SLVT share, utilization over
  the L, insertion with and without derate and skew at every corner and mode,
  scan flush through every chain, a four-state reset check, the link reset's
  order of stop and clear, and the OCC pulse count on the netlist
  (`make own-checks`; each is seen to fail with `make own-checks-faults`).

Open:

- The views check (`make views-check`) finds 4 of 2,176 port arcs of the
  timing models more than 1% from the routed timing: ring_in_frame setup
  (falling, clk_test) in shift and capture, -12.50 against -11.07 ps at SS and
  -31.52 against -30.66 ps at FF. The model writer and OpenSTA merge the input
  slews of one gate behind the port buffer differently. It stands in
  signoff/pending.
- The SRAM models are abstract and typical-only, so timing, power and IR drop
  through the macros are estimates, and DRC and LVS take them as their LEF
  pins. The DRC deck ran on 52 of the die's 256 windows (its default draw).
- Setup and hold margins are small: +23.5 ps and +13.0 ps.
- The control mutant 104 (the pilot address may change only while no request
  is out) survives every bench run; it is equivalent, which an own induction
  proves (`make mutant-proof`), not a sign-off check.
- Underflows of the transmit cadence are not counted in a register.

## Building and testing

The project needs the sign-off command `signoff`, the team's synthesis,
layout, simulation and equivalence tools (tools/README.rst gives their
versions and which step each runs), and the open tools OpenROAD, Yosys,
Verilator, KLayout, Python 3 with NumPy and ImageMagick. The kit is ASAP7 in
the OpenROAD flow's platform folder (`FLOW_HOME`).

The test command of every landing is

    make ci

which runs the model tests, the OCC pulse count, the link reset's unit test,
the workload with LANES = 2, sign-off's lock, design, bench, coverage and
mutants checks, synthesis, the flow through global placement with its checks,
equivalence of that netlist, sign-off's early run on the placed layout and the
floorplan check's own fault test, and prints the steps that passed. `make
signoff` rebuilds everything from a clean checkout to GDS, runs the ECO stage,
builds the views, runs the whole sign-off, the views check and the own checks.
`make help` lists the other targets.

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
| doc/ | specification, interface, design review, integration notes, layout picture |
| views/ | committed LEF abstract and timing models of the signed-off layout (generated) |
| runs/ | run table and records |
