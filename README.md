# Llanes-CHEM

Llanes-CHEM is one MIMO channel convolver slice of an over-the-air test
emulator chip. It takes the four device-under-test ports from the converter
PHY, corrects each port's gain and phase against a 512-chip pilot, keeps a
2.08 us history of the corrected four-port vectors in two SRAM copies, and
convolves it with up to 14 cluster-taps into two probe outputs at one vector
per 8 core cycles. Configuration arrives over a byte-wide register ring. The
block is hardened flat in ASAP7 as the single level `chem`, at 1.0 GHz, with
seven SRAM macros, and is closed in functional, scan shift and at-speed
capture modes. A second grade, `chem_1100`, is the same block at 1.1 GHz in
the same outline and pins, with a layout of its own. A derivative,
`chem_h512`, keeps 512 vectors of history per engine (4.17 us) in four
history macros, nine macros in all, on a larger L around the same notch.

![Routed layout of chem](doc/chem_layout.png)

The routed L of Release 1.1 (run 08; 157.5 x 157.7 um die, north-east notch
of 54.4 x 62.1 um kept clear for the PHY), cells and clock nets shown: u_hist0
in the west column, u_hist1 in the south-east arm, the tap macros beside their
history macros' pin channels, the calibration SRAM on the west edge. The
cells that the Release 1.1 ECO added are marked, the underflow count's in
light green outlines near the core registers and the transmit logic, and the
33 spare groups in yellow.

## Targets and results

Figures of Release 1.4 come from `make signoff` in a clean checkout of commit
ad795ff, which rebuilds all four layouts exactly (run 16 in runs/; the
layouts are those of run 15), from the release runs of sign-off inside that
build, and from the own checks of the same build, except where a row names
another source. Release 1.1 (`chem`) is the
1.0 GHz part and the 1.1 GHz grade is `chem_1100` (runs 10 and 12); both are
unchanged and rebuilt exactly. The derivative `chem_h512` has a new layout in
Release 1.4, with its clock path transition limit at 78 ps.

| Target | Limit | chem (Release 1.1) | chem_1100 | chem_h512 (Release 1.4) |
|---|---|---|---|---|
| Core clock | 1.0 GHz, 1.1 GHz | 1.000 ns | 0.909 ns | 1.000 ns |
| Setup slack at SS, every mode | >= 0 | +23.4 ps | +23.5 ps | +16.5 ps |
| Hold slack at FF, every mode | >= 0 | +13.0 ps | +12.6 ps | +11.6 ps |
| Core cycles per vector (capacity run) | <= 8.0 | 8.000 | 8.000 | 8.000 |
| Calibration swap after the window closes | <= 16 cycles | 9 to 12 (bench, calibration run) | the same RTL and bench | at most 16 (its bench, calibration run) |
| Insertion delay, pin to registers, OCC included, with the 5% late derate (own check, SS) | <= 350 ps | 269.8 ps clk_core, 153.9 ps clk_cnv, 302.4 ps clk_test in shift | 268.3, 151.8 and 337.7 ps | 294.9, 174.4 and 343.6 ps |
| Skew within clk_core and within clk_cnv (own check, SS) | <= 80 ps | 38.5 ps, 10.6 ps | 38.5 ps, 6.6 ps | 45.7 ps, 5.4 ps |
| Fall of scan_en at every scan and test enable of clk_core and clk_cnv, latest arrival against the bound at that pin (own check, SS; specification, section 2.3) | the first capture pulse less setup | 966.3 ps against 2,917.7 ps (clk_core), 573.3 ps against 6,141.7 ps (clk_cnv) | 1,354.8 ps against 2,639.1 ps, 1,217.0 ps against 6,124.7 ps | 1,085.4 ps against 2,968.5 ps, 998.5 ps against 6,124.5 ps |
| Clock path transition, worst pin (own check, SS) | <= 78 ps in the derivative's constraints | 75.9 ps (measured, no limit of its own) | 99.5 ps at two feed buffers (measured, no limit of its own) | 75.6 ps |
| SLVT share of cells (own check) | <= 25% | 6.19% | 6.47% | 6.99% |
| Utilization over the L (own check) | 52% | 52.0% | 52.1% | 51.8% |
| Die area of the frozen outline | <= 24,840 um2; <= 30,615 um2 for chem_h512 | 24,837 um2 | 24,837 um2 | 30,611 um2 (174.96 um square box) |
| Static IR drop per rail | <= 3% | 1.74% (12.2 mV) | 1.90% (13.3 mV), run 12 | 1.69% (11.8 mV) |
| Port arcs of the timing models within 1% or 0.5 ps of the routed timing (own views check) | every arc | 2,176 of 2,176 | 2,176 of 2,176 | 2,176 of 2,176 |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| Cells (ceiling 96,000), synthesized and placed | about 48,000 | 38,947 and 44,295 | 39,367 and 45,202 | 38,917 and 45,017 |
| Spare cells | about 1% | 462 in 33 groups | 462 in 33 groups | 420 in 30 groups |
| Scan chains, longest against the mean | <= 1.1 | 1.087 (586) | 1.085 (585) | 1.085 (586) |
| Coverage, lines and branches | >= 90% | 99.5% and 98.8% | the same bench | 99.5% and 98.8% |
| Mutants caught, all and control | >= 85% and 70% | 100% and 95% (default draw); 93.3% and 100% with seed 7 (run 15) | the same RTL and bench | 100% and 95% (default draw); 96.7% and 100% with seed 7 (run 15) |
| Power at the workload (TT) | | 70.7 mW | 76.8 mW, the workload run at 0.909 ns (run 12) | 97.9 mW, its own 74.45 us workload run |

## Status

Release 1.4. `make signoff` in a clean checkout of commit ad795ff built all
four layouts and ran every release run and own check in 168 minutes (run
16), and ended with exit status 0. The rebuilt Release 1.0 base equals the
released layout (ca8b6cdeeae4b196), the Release 1.1 ECO and the 1.1 GHz
grade give their released DEFs again (3cb92b90b0c65b92 and
0f7c20540bb1f425), and the derivative `chem_h512`, built from synthesis with
its clock path transition limit now at 78 ps, gives the DEF whose sha256
without its header lines begins 7368085cae2f5afe, equal to the working
build's. In that build `signoff run signoff/chem_h512.toml --release`,
`signoff/chem_1100.toml --release` and `signoff/chem.toml --release` each
give `SIGNOFF PASS` in func, shift and capture at SS, TT and FF, with
`release` true and the recorded figures compared (30, 31 and 31 checks). The
views checks pass on all three parts: the timing models are now written with
the slews that sign-off's timer gives the nets a mode holds constant, and
every one of each part's 2,176 port arcs lies within the check's bound. The
own checks passed on all three layouts and failed on their kept faults, and
the DRC window checks found no judged marker. The own checks now include the
capture enable window (specification, section 2.3): on every part, at every
corner, the fall of scan_en reaches each scan enable and clock gate test
enable of clk_core and clk_cnv, and each clock controller's gate enable and
clock select, before the first capture pulse, with 1,274.4 ps to spare at
the least (chem_1100, clk_core, SS); no layout changed for it. A clean clone
of commit ad795ff passed `make ci` (28 steps) in 20 minutes; later commits
only touch documents.

Release 1.4 changes, against Release 1.3:

- The timing models of all three parts are written again from their
  released databases, with the slews of held nets as sign-off computes them
  (tools/README.rst), and the 1 ps margin of the integration notes is gone.
- The derivative's clock path transition limit is 78 ps, derived from the
  lowest SS/TT ratio of the tree buffers (specification, section 13.8), and
  its layout was rebuilt with it: setup +16.5 ps (was +36.5 ps), hold +11.6
  ps, 75.6 ps worst clock path transition at SS.
- The testbenches of Release 1.1 and the derivative read BANK right behind an
  accepted BANK write, which catches the pending bank mutant of the seed 7
  draw on both parts. The read showed that for one core cycle after a swap
  takes effect BANK gives the new bank with the swap still pending and the
  old count; both specifications now state that lag (specification, section
  5.6; interface specification, sections 6.2 and 8).
- The scan link report counts the block's hold buffers from the DEF (3,512
  on both Release 1.3 layouts, equal by chance), and the DRC fault cases share
  their argument and window code.

The derivative `chem_h512` (specification, section 13) keeps 512 vectors of
history per engine in four history macros, nine macros in all, on a larger L
around Release 1.1's notch, with Release 1.1's ports, pin order, clocks,
modes and port budgets. Its RTL is that frozen at commit 35d5716. Since its
first pass (run 13) its constraints add a clock path transition limit (78 ps
since Release 1.4), its flow puts a repeater on SRAM clock feeds over 90 um and orders the
scan chains in sectors from their ports (specification, sections 13.8 and
13.12), and its hand-off views are committed. Its outline is among the locked
limits (a die area of at most 30,615 um2), and its whole run checks it. The
integration notes give its outline, macros, pins, views, clocks, power and
software changes (doc/integration.rst, section 14).

Closed:

- The specification, interface specification, design review (cases 1 to 55)
  and integration notes (doc/), with the 1.1 GHz timing plan (specification,
  section 11.8) and the derivative's plan (section 13).
- The bit-exact reference model with its convergence sweep and the history
  depth as its parameter, the full RTL with LANES = 4, and the self-checking
  testbench with twelve runs, for Release 1.1 and, laid over it from h512/,
  for the derivative.
- Constraints for func, shift and capture that take the core period from one
  setting, the grade's own files at 909 ps, the derivative's files with its
  clock path transition limit, and the sign-off configurations of Release
  1.1, its base, the grade (with a frozen table against the Release 1.1
  outline, pins, pin order and ports) and the derivative.
- The flow to GDS on the designed L floorplans (flow/); Release 1.1 as an ECO
  on the rebuilt Release 1.0 base; the grade and the derivative from
  synthesis with the same scripts and their settings as variables
  (`make grade-TARGET`, `make h512-TARGET`).
- Equivalence of the ECO netlist, of the grade's and of the derivative's
  placed and routed netlists to their RTL, with a fault case that the check
  refutes.
- The hand-off views of all three layouts (`make views`, `make grade-views`,
  `make h512-views`); the LEFs and the timing models are committed in views/,
  and sign-off holds them equal to the built ones. Every port arc of the
  models agrees with the routed timing within the views check's bound, so
  the chip needs no margin on any of them.
- The own checks on the three final layouts: SLVT share, utilization over the
  L, insertion with and without derate, skew and clock path transition at
  every corner and mode, scan flush through every chain, a four-state reset
  check, and the link reset's order of stop and clear and the OCC pulse count
  on the netlist, each at its part's core period, and the fall of scan_en to
  every scan and test enable before the first capture pulse at every corner
  (each fails on its kept fault).
- DRC on every window: sign-off's draws, and the project's window check with
  the context each judged rule needs on the windows they did not reach, on
  all three layouts (`make drc-windows`, `make grade-drc-windows`,
  `make h512-drc-windows`, with an M2 spacing and a latch-up fault case).

Open:

- Sign-off's drc draws 52 of the 256 windows of Release 1.1 and the grade and
  65 of the derivative's 324 a run and cannot be made to draw the rest; the
  project's own window check stands in for the others (signoff/pending,
  'tool:' rows).
- The 1.1 GHz grade exceeds the derivative's clock path transition limit at
  two buffer inputs in front of tap write clocks (99.5 ps at SS against 78),
  whose feeds from the ring tree are long; its own constraints set no such
  limit, and its clock pins stay within it (specification, section 13.8).
- The SRAM models are abstract and typical-only, so timing, power and IR drop
  through the macros are estimates, and DRC and LVS take them as their LEF
  pins.
- Setup and hold margins are small (about +23 ps and +13 ps in Release 1.1
  and the grade, +16.5 ps and +11.6 ps in the derivative). clk_test's
  insertion in shift is 337.7 ps with the derate in the grade and 343.6 ps in
  the derivative, against 350 ps.
- The flow's constraints time scan_en only against clk_test, so placement and
  repair do not see the capture window of specification section 2.3; the own
  capture enable check holds it on the routed layouts, with the least slack
  on chem_1100's clk_core (+1,274.4 ps at SS, run 16).
- The released bench sets the converter clocks of its capacity and overflow
  runs for a 1 ns core, so the grade's capacity at 0.909 ns is shown by
  neither run; the grade's sign-off runs the bench at 1 ns and takes only the
  workload's activity at 0.909 ns (run 12).
- The synchronizers' MTBF is not computed, and the skew between the clock
  trees in shift has no target (design review cases 31 and 34).
- With seed 7 the mutation check catches 93.3% of all mutants on Release 1.1
  and 96.7% on the derivative; the survivors (the calibration SRAM enable,
  and on Release 1.1 u_hist0's enable, held at 1) change no port. On the
  derivative, sign-off set aside the half select of engine 1 stuck at 0 as
  proved equivalent although the bench fails on it (run 13).
- BANK reads, for one core cycle after a swap takes effect, the new bank
  with the swap still pending and the old count. The design meant the three
  fields to change at one edge; the released RTL keeps the lag, which the
  specifications now state and the bench holds to (run 15). The pending bank
  case is reached only with clk_core at 8 ns in the bench.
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

which runs the model tests, the OCC pulse count, the link reset's unit test at
both core periods, the workload with LANES = 2, the mutant proof, sign-off's
lock, design, bench, coverage and mutants checks on the Release 1.1 sources,
synthesis and the base flow through global placement with its checks,
equivalence of that netlist, sign-off's early run on the placed base and the
floorplan check's own fault test, then the base to GDS, the Release 1.1 ECO on
it, the ECO netlist's equivalence, sign-off's early run on the ECO layout and
the capture enable check with its fault run on it (at SS, with the flow's
extraction), then the grade's synthesis, its flow through global placement with its checks,
its placed netlist's equivalence and sign-off's early run on it, and the same
four steps for the derivative, and the derivative's LANES = 2 runs and
sign-off's function groups on it, and prints the steps that passed. The
simulation steps, the derivative's and the layout steps run side by side in
three makes. `make signoff` rebuilds everything from a clean checkout: first
the layouts (the Release 1.0 base with its own repair stage and the check
that it equals the released layout, the ECO and its repair stage, the 1.1
GHz grade and the derivative from synthesis) with their timing runs and
views, then the whole sign-off runs with `--release` one after another beside
the views checks, the own checks, the routed equivalence and the DRC window
checks. `make help` lists the other targets.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | RTL of Release 1.0, one module per file; rtl/models/ the SRAM simulation models |
| tb/ | top-level testbench of Release 1.0 |
| model/ | reference model, its tests and the convergence sweep |
| tests/ | OCC, scan flush and reset benches, cases and deliberate faults |
| constraints/ | SDC of each mode and of the flow (Release 1.0; 1.1 patches them), and the 1.1 GHz grade's files |
| h512/ | the derivative's changed and new modules (rtl/), its bench (tb/), its constraints (constraints/) and its design description |
| eco/ | Release 1.1 patches of the RTL, bench and constraints, and the logic patch of the ECO with its constraints |
| flow/ | floorplan, pins, macros, power grid, scan, clock tree, routing and ECO scripts |
| signoff/ | sign-off configuration, locked limits and the own check scripts |
| tools/ | the tool-specific make rules and synthesis script |
| doc/ | specification, interface, design review, integration notes, layout picture |
| views/ | committed LEF abstracts and timing models of the signed-off layouts (generated) |
| runs/ | run table and records |
