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

The routed L of Release 1.1 (run 08; 157.5 x 157.7 um die, north-east notch
of 54.4 x 62.1 um kept clear for the PHY), cells and clock nets shown: u_hist0
in the west column, u_hist1 in the south-east arm, the tap macros beside their
history macros' pin channels, the calibration SRAM on the west edge. The
cells that the Release 1.1 ECO added are marked, the underflow count's in
light green outlines near the core registers and the transmit logic, and the
33 spare groups in yellow.

## Targets and results

Figures come from Release 1.1 (runs 08 and 09 in runs/): `make signoff` from a
clean checkout of commit 2cc0ea2, its whole sign-off run recorded with the
timing models of commit 42bd6df, and the release run of sign-off on the same
build, with the own checks run on the same layout, except where a row names
another source.

| Target | Limit | Measured |
|---|---|---|
| Setup slack at SS, every mode | >= 0 | +23.4 ps |
| Hold slack at FF, every mode | >= 0 | +13.0 ps |
| Core cycles per vector (capacity run) | <= 8.0 | 8.000 |
| Calibration swap after the window closes | <= 16 cycles | 9 to 12 (bench, calibration run) |
| Insertion delay, pin to registers, OCC included | <= 350 ps | 257.0 ps clk_core, 146.6 ps clk_cnv, 288.0 ps clk_test in shift; 269.8, 153.9 and 302.4 ps with the 5% late derate (own check, SS) |
| Skew within clk_core and within clk_cnv | <= 80 ps | 38.5 ps clk_core, 10.6 ps clk_cnv (own check, SS) |
| SLVT share of cells | <= 25% | 6.19% (own check) |
| Utilization over the L | 52% | 52.0% of the 20,784 um2 L, spare cells included (own check) |
| Die area of the frozen outline | <= 24,840 um2 | 24,837 um2 (157.518 x 157.680 um) |
| Static IR drop per rail | <= 3% | 1.74% (12.2 mV) |
| Signal layers | M1 to M7 | M2 to M7 |
| Cells (synthesis, ceiling 96,000) | about 48,000 | 38,947 synthesized (1.1 RTL), 44,295 placed (43,698 of Release 1.0, 135 of the ECO, 462 spare) |
| Scan chains, longest against the mean | <= 1.1 | 1.087 (16 chains, 586 flip-flops at most; the 66 spare flip-flops are on none) |
| Coverage, lines and branches | >= 90% | 99.5% and 98.8% |
| Mutants caught, all and control | >= 85% and 70% | 100% and 95% (default draw; the control survivor proved equivalent, `make mutant-proof`); 86.7% and 100% with seed 7 |
| Power at the workload | | 70.7 mW (53.9 mW of it the SRAM figures) |

## Status

Release 1.1. The release run of sign-off (`signoff run signoff/chem.toml
--release`) on the layout that `make signoff` built from a clean checkout of
commit 2cc0ea2 gives `SIGNOFF PASS` (31 checks) in func, shift and capture at
SS, TT and FF, with the die-area goal of the frozen outline, the frozen table
against the rebuilt Release 1.0 layout, and the figures recorded in
runs/signoff.csv compared (runs/09). It ran in the checkout moved forward to
commit 8e486fd, which changed only the committed timing models (those of
2cc0ea2 were of an earlier ECO layout, so the whole run inside `make signoff`
failed its rebuilt check), the recorded figures, a bench test and documents;
the layout was not built again. The project's own views check still fails on
six timing-model arcs and sign-off's drc draws do not reach every window
(Open, below, and signoff/pending), so by the project's own bar the release
is not fully signed off. The other own checks pass on that layout, run again
after the clock check and the chain count of the utilization check were
taught to leave the tied spare flip-flops out (runs/08, section 4).

Release 1.0 is built by `make signoff` from a clean checkout of commit
0f58527 (runs/07). The same command at a Release 1.1 commit rebuilds that
layout first and holds its DEF to the released one (`make base-check`), then
applies the ECO.

Release 1.1 adds, as a functional ECO on the Release 1.0 layout, an 8-bit
count of transmit underflows (one for each run of the transmit port that
ends), read in DROPS [31:24] (doc/interface.rst, sections 4.2 and 6.2), and
33 groups of spare cells for later fixes in metal alone. No 1.0 cell moved;
597 cells were added and 47,180 of the 47,330 routed nets kept their wires
(runs/08). The RTL, bench and constraint changes are patches in eco/, applied
by `make eco-source` to a copy, since rtl/, tb/ and constraints/ rebuild the
base. The LEF now gives the clock pins USE CLOCK, and the constraints say what
the case analysis on scan_out does.

Closed:

- The specification, interface specification, design review (with the
  review of the underflow count, cases 21 to 27) and integration notes (doc/).
- The bit-exact reference model with its convergence sweep, the transmit
  cadence and the underflow count (model/), the full RTL with LANES = 4, and
  the self-checking testbench with twelve runs, listed as design.json lists
  them: workload, capacity, overflow, calibration, ring, resets (two seeds),
  resets_transfers (two seeds), model_case, capture and test_mode. The
  underflow count is checked at the ports in ten of them, through the wrap,
  and after each reset alone; on the 1.0 RTL ten runs fail.
- The workload and the model case with LANES = 2 at the top level
  (`make lanes2-sim`, outside sign-off's bench).
- Constraints for func, shift and capture and the sign-off configuration of
  Release 1.1 (signoff/chem.toml, with a frozen table against the base), and
  that of the base (signoff/chem_base.toml).
- The flow to GDS on the designed L floorplan (flow/), and the Release 1.1
  ECO as a scripted stage on the rebuilt base (`make eco-function`,
  `make eco-repair`), with the ECO netlist proved equal to the 1.1 RTL
  (`make eco-equiv`, with a fault case).
- The hand-off views of Release 1.1 (`make views`); the LEF and the six timing
  models are committed in views/, and sign-off holds them equal to the built
  ones.
- The project's own checks on the final layout: SLVT share, utilization over
  the L, insertion with and without derate and skew at every corner and mode,
  scan flush through every chain, a four-state reset check, the link reset's
  order of stop and clear, and the OCC pulse count on the netlist
  (`make own-checks`; each is seen to fail with `make own-checks-faults`).

Open:

- The views check (`make views-check`) finds 6 of 2,176 port arcs of the
  timing models more than 1% from the routed timing: ring_in_frame setup on
  clk_test in shift and capture, falling -13.21 against -11.76 ps at SS and
  -31.78 against -30.91 ps at FF, rising -25.10 against -24.56 ps at SS. The
  model writer and OpenSTA merge the input slews of one gate behind the port
  buffer differently. It stands in signoff/pending; no third attempt was made,
  since the ECO added nothing on that path.
- Sign-off's drc draws 52 of the die's 256 windows a run, weighted by the
  layout they hold, so draws with further seeds do not reach every window:
  25 draws of the Release 1.0 layout reached 190 windows, and covering the
  rest would take about 280. It stands in signoff/pending as a fault of the
  command. The stand-in, the kit's deck on the whole die (`make drc-die`), did
  not finish within the session, so those windows remain unchecked.
- The SRAM models are abstract and typical-only, so timing, power and IR drop
  through the macros are estimates, and DRC and LVS take them as their LEF
  pins.
- Setup and hold margins are small: +23.4 ps and +13.0 ps. The clock pin slew
  at TT rose from 37.2 to 47.3 ps (limit 60) on the leaves that took the new
  flip-flops.
- With seed 7 the mutation check catches 86.7% of all mutants (26 of 30, the
  bar is 85%). Of its four survivors the test-mode reset mutant is now killed,
  two (a memory enable held on while idle) change no port, and one (the
  pending bank in a response within 11 ns of a BANK write) has no test, since
  no ring access can reach the core in that window in normal operation.
- The control mutant 104 of the default draw (the pilot address may change
  only while no request is out) is equivalent, which an own induction proves
  (`make mutant-proof`), not a sign-off check.
- The ECO moved 79 routed 1.0 nets beside new cells by a track or so; every
  other 1.0 wire is unchanged (runs/08).

## Building and testing

The project needs the sign-off command `signoff`, the team's synthesis,
layout, simulation and equivalence tools (tools/README.rst gives their
versions and which step each runs), and the open tools OpenROAD, Yosys,
Verilator, KLayout, Python 3 with NumPy and ImageMagick. The kit is ASAP7 in
the OpenROAD flow's platform folder (`FLOW_HOME`).

The test command of every landing is

    make ci

which runs the model tests, the OCC pulse count, the link reset's unit test,
the workload with LANES = 2, the mutant proof, sign-off's lock, design, bench,
coverage and mutants checks on the Release 1.1 sources, synthesis and the
base flow through global placement with its checks, equivalence of that
netlist, sign-off's early run on the placed base and the floorplan check's own
fault test, then the base to GDS, the Release 1.1 ECO on it, the ECO netlist's
equivalence and sign-off's early run on the ECO layout, and prints the steps
that passed. `make signoff` rebuilds everything from a clean checkout: the
Release 1.0 base with its own repair stage and the check that it equals the
released layout, the ECO and its repair stage, the views, the whole sign-off,
the views check and the own checks. `make drc-die` runs the kit's DRC deck on
the whole die, which stands in for the windows that sign-off's drc does not
draw (Open, below). `make help` lists the other targets.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | RTL of Release 1.0, one module per file; rtl/models/ the SRAM simulation models |
| tb/ | top-level testbench of Release 1.0 |
| model/ | reference model, its tests and the convergence sweep |
| tests/ | OCC, scan flush and reset benches, cases and deliberate faults |
| constraints/ | SDC of each mode and of the flow (Release 1.0; 1.1 patches them) |
| eco/ | Release 1.1 patches of the RTL, bench and constraints, and the logic patch of the ECO with its constraints |
| flow/ | floorplan, pins, macros, power grid, scan, clock tree, routing and ECO scripts |
| signoff/ | sign-off configuration, locked limits and the own check scripts |
| tools/ | the tool-specific make rules and synthesis script |
| doc/ | specification, interface, design review, integration notes, layout picture |
| views/ | committed LEF abstract and timing models of the signed-off layout (generated) |
| runs/ | run table and records |
