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

Figures of Release 1.2 come from `make signoff` in a clean checkout of commit
f2566c8, which builds both grades (run 11 in runs/), from the release runs of
sign-off on that build, and from the own checks of the same build, except
where a row names another source. Release 1.1 (`chem`) is the 1.0 GHz part
and is unchanged; the 1.1 GHz grade is `chem_1100` (run 10). The figures of
the derivative `chem_h512` come from its first full pass at commit 35d5716,
sign-off's whole run with `--record` and the own checks on that layout (run
13), and are not yet a release.

| Target | Limit | chem (Release 1.1) | chem_1100 | chem_h512 (run 13) |
|---|---|---|---|---|
| Core clock | 1.0 GHz, 1.1 GHz | 1.000 ns | 0.909 ns | 1.000 ns |
| Setup slack at SS, every mode | >= 0 | +23.4 ps | +23.5 ps | +39.2 ps |
| Hold slack at FF, every mode | >= 0 | +13.0 ps | +12.6 ps | +10.6 ps |
| Core cycles per vector (capacity run) | <= 8.0 | 8.000 | 8.000 | 8.000 |
| Calibration swap after the window closes | <= 16 cycles | 9 to 12 (bench, calibration run) | the same RTL and bench | at most 16 (its bench, calibration run) |
| Insertion delay, pin to registers, OCC included, with the 5% late derate (own check, SS) | <= 350 ps | 269.8 ps clk_core, 153.9 ps clk_cnv, 302.4 ps clk_test in shift | 268.3, 151.8 and 337.7 ps | 280.4, 169.7 and 323.3 ps |
| Skew within clk_core and within clk_cnv (own check, SS) | <= 80 ps | 38.5 ps, 10.6 ps | 38.5 ps, 6.6 ps | 44.9 ps, 8.3 ps |
| SLVT share of cells (own check) | <= 25% | 6.19% | 6.47% | 8.07% |
| Utilization over the L (own check) | 52% | 52.0% | 52.1% | 51.8% |
| Die area of the frozen outline | <= 24,840 um2 | 24,837 um2 | 24,837 um2 | 30,611 um2 (174.96 um square box; not yet locked) |
| Static IR drop per rail | <= 3% | 1.74% (12.2 mV) | 1.90% (13.3 mV), run 12 | 1.69% (11.8 mV) |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| Cells (ceiling 96,000), synthesized and placed | about 48,000 | 38,947 and 44,295 | 39,367 and 45,202 | 38,917 and 45,046 |
| Spare cells | about 1% | 462 in 33 groups | 462 in 33 groups | 420 in 30 groups |
| Scan chains, longest against the mean | <= 1.1 | 1.087 (586) | 1.085 (585) | 1.085 (586) |
| Coverage, lines and branches | >= 90% | 99.5% and 98.8% | the same bench | 99.5% and 98.8% |
| Mutants caught, all and control | >= 85% and 70% | 100% and 95% (default draw); 86.7% and 100% with seed 7 | the same RTL and bench | 100% and 95% (default draw); 93.3% and 100% with seed 7 |
| Power at the workload (TT) | | 70.7 mW | 76.8 mW, the workload run at 0.909 ns (run 12) | 97.9 mW |

## Status

Release 1.2. `make signoff` in a clean checkout of commit f2566c8 built both
grades in 113 minutes (run 11): the rebuilt Release 1.0 base equals the
released layout, the Release 1.1 ECO gives its released DEF again, and the 1.1
GHz grade is built from synthesis. Both whole sign-off runs inside it passed
(31 checks each, the recorded figures compared), and in the same build
`signoff run signoff/chem.toml --release` and `signoff run
signoff/chem_1100.toml --release` give `SIGNOFF PASS` in func, shift and
capture at SS, TT and FF, with `release` true. No later commit changed the
committed views, and of the recorded figures only the grade's power changed
(run 12). `make signoff` itself ended with a failure for two items: the views
check of each grade fails on its six ring_in_frame arcs (Open, below), and the
grade's views check fault run, which make ran beside the views check so that
both built the same files at once, lost one of them; run alone on the same
build it found every fault, and commit 010d3fd runs both in one make. By the
project's own bar the views check keeps both grades from being fully signed
off.

Since Release 1.2 the grade's power and drop take their activity from the
workload run with clk_core at the grade's 0.909 ns, which its sign-off
configuration names under [power] (run 12): 76.8 mW and 1.90%. Its other
bench runs stay at 1 ns as released, and its whole run with that entry gives
`SIGNOFF PASS` (31 checks, run 12).

Release 1.3 is under way with its first part: the 512-vector history
derivative `chem_h512` (specification, section 13) has been planned,
reviewed, written, verified and laid out to GDS on its designed floorplan,
and its whole sign-off run gives `SIGNOFF PASS` in func, shift and capture
at SS, TT and FF, with its own checks passing on the same layout (run 13).
Its RTL is frozen at commit 35d5716, together with its outline: a box of
172.800 x 172.800 um with the notch of 54.432 x 62.100 um at the north-east,
a die of 174.960 x 174.960 um (30,611 um2 as a bounding box, 27,230.8 um2 as
an L; L core area 26,479.6 um2), given for the locked limits. The derivative
has no views, ECO or release run yet. A clean clone of commit 11dd4fb passed
`make ci` (27 steps) in 15 minutes, and in it the steps of `make signoff`
gave the Release 1.0 base (ca8b6cdeeae4b196), the Release 1.1 ECO DEF
(3cb92b90b0c65b92) and the grade's DEF (0f7c20540bb1f425) again, and the
whole sign-off runs of `chem` and `chem_1100` on the released layouts give
`SIGNOFF PASS` with 31 checks each (runs 12 and 13).

The 1.1 GHz grade `chem_1100` (run 10) is Release 1.1's RTL and bench,
synthesized and laid out anew at 0.909 ns in the same outline, pins, pin order
and macro places, which sign-off holds to the Release 1.1 DEF. It met timing
at its first layout, with SLVT at 6.47% and no repair on the routed database.
Its views carry its name in views/, and the integration notes give its cost
(doc/integration.rst, section 13). Release 1.1 is unchanged and is built by
the same command from the rebuilt Release 1.0 base (`make base-check`).

Closed:

- The specification, interface specification, design review (with the
  review of the grade's timing plan, cases 30 to 41, and the RTL reading of
  cases 28 and 29) and integration notes (doc/), the 1.1 GHz timing plan
  among them (specification, section 11.8).
- The bit-exact reference model with its convergence sweep, the full RTL
  with LANES = 4, and the self-checking testbench with twelve runs, listed as
  design.json lists them. The bench is that of Release 1.1 and was not
  changed for the grade.
- Constraints for func, shift and capture that take the core period from one
  setting, the grade's own files at 909 ps, and the sign-off configurations
  of Release 1.1 (signoff/chem.toml), its base (signoff/chem_base.toml) and
  the grade (signoff/chem_1100.toml, with a frozen table against the
  Release 1.1 outline, pins, pin order and ports).
- The flow to GDS on the designed L floorplan (flow/); Release 1.1 as an ECO
  on the rebuilt Release 1.0 base, whose DEFs `make signoff` holds to the
  released ones (base ca8b6cdeeae4b196); and the grade from synthesis with
  the same scripts and its settings as variables (`make grade-TARGET`).
- Equivalence of the ECO netlist and of the grade's placed and routed
  netlists to the 1.1 RTL, with a fault case that the check refutes.
- The hand-off views of both grades (`make views`, `make grade-views`); the
  LEFs and the timing models are committed in views/, and sign-off holds
  them equal to the built ones.
- The own checks on both final layouts: SLVT share, utilization over the L,
  insertion with and without derate and skew at every corner and mode, scan
  flush through every chain, a four-state reset check, and the link reset's
  order of stop and clear and the OCC pulse count on the netlist, both at
  each grade's core period (`make own-checks`, `make grade-own-checks`; each
  fails on its kept fault).
- DRC on every window: sign-off's draws, and `make drc-windows` and
  `make grade-drc-windows` on the windows they did not reach (run 10).
- The derivative `chem_h512`: its plan and review (specification, section
  13; interface specification, section 9; design review cases 42 to 55), its
  changed and new modules in h512/rtl and its bench in h512/tb, both laid over
  a copy of Release 1.1's sources (`make h512-source`), the reference model
  with the history depth as its parameter and the derivative's case files,
  the LANES = 2 runs (`make h512-lanes2-sim`), the flow with its own macro
  script and settings (`make h512-TARGET`), its sign-off configuration
  (signoff/chem_h512.toml with its locked limits), equivalence of its placed
  and routed netlists to its RTL, and its first full pass (run 13).

Open:

- The views check (`make views-check`) finds 6 of 2,176 port arcs of each
  grade's timing models more than 1% from the routed timing, the ring_in_frame
  setup arcs on clk_test in shift and capture (signoff/pending). The model
  writer and OpenSTA merge the input slews of one gate behind the port buffer
  differently.
- Sign-off's drc draws 52 of the die's 256 windows a run and cannot be made
  to draw the rest; the windows it leaves are checked by the project's own
  clip runs of the kit's deck, which stand in for it (signoff/pending, a
  'tool:' row).
- The SRAM models are abstract and typical-only, so timing, power and IR drop
  through the macros are estimates, and DRC and LVS take them as their LEF
  pins.
- Setup and hold margins are small in both grades (about +23 ps and +13 ps).
  clk_test's insertion in shift is 337.7 ps with the derate in the grade, 12
  ps under its target.
- The released bench sets the converter clocks of its capacity and overflow
  runs for a 1 ns core. Run with clk_core at 0.909 ns, the capacity run reads
  8.801 core cycles per vector, since its converter offers one vector per 8.8
  core cycles, and the overflow run's first drop falls at vector 20 against
  its bound of 13 to 15 (run 12). The grade's sign-off therefore runs the
  bench at 1 ns and takes only the workload's activity at 0.909 ns, and the
  grade's capacity at its own period is shown by neither run.
- The synchronizers' MTBF is not computed for either grade, and the skew
  between the clock trees in shift has no target (design review cases 31
  and 34).
- With seed 7 the mutation check catches 86.7% of all mutants; one survivor
  has no test (a pending bank within 11 ns of a BANK write), and two change
  no port. The control mutant 104 of the default draw is equivalent, which
  an own induction proves (`make mutant-proof`).
- The derivative's layout was checked by sign-off's drc on 65 of its 324
  windows, and `make h512-drc-windows` ran the kit's deck on the other 262
  (with three whose clips differ from sign-off's). It fails on two
  ACTIVE.LUP.1 markers that each cover a whole clip without a tap; the rule
  needs 30 um of context that the clips lack, and every cell of the DEF lies
  within 12.5 um of a tap (signoff/pending, run 13). The derivative has no
  views, no [frozen] table and no release run, and its outline is not yet
  among the locked limits.
- `make signoff` has not been run whole from a clean checkout since the
  derivative joined it; its parts were run one by one (run 13).
- In a mutant draw with seed 7 on the derivative, sign-off set aside the half
  select of engine 1 stuck at 0 as proved equivalent, although the bench fails
  on it; its proof cuts out the memories behind which the select acts (run 13).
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
it, the ECO netlist's equivalence and sign-off's early run on the ECO layout,
then the grade's synthesis, its flow through global placement with its checks,
its placed netlist's equivalence and sign-off's early run on it, and the same
four steps for the derivative, and the derivative's LANES = 2 runs and
sign-off's function groups on it, and prints the steps that passed. The
simulation steps, the derivative's and the layout steps run side by side in
three makes. `make signoff` rebuilds everything from a clean
checkout: the Release 1.0 base with its own repair stage and the check that it
equals the released layout, the ECO and its repair stage, the views, the whole
sign-off, the views check, the own checks and the undrawn DRC windows, then
the same for the 1.1 GHz grade, and last the derivative from synthesis to its
whole sign-off run, own checks and routed equivalence. `make help` lists the
other targets.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | RTL of Release 1.0, one module per file; rtl/models/ the SRAM simulation models |
| tb/ | top-level testbench of Release 1.0 |
| model/ | reference model, its tests and the convergence sweep |
| tests/ | OCC, scan flush and reset benches, cases and deliberate faults |
| constraints/ | SDC of each mode and of the flow (Release 1.0; 1.1 patches them), and the 1.1 GHz grade's files |
| h512/ | the derivative's changed and new modules (rtl/), its bench (tb/) and its design description |
| eco/ | Release 1.1 patches of the RTL, bench and constraints, and the logic patch of the ECO with its constraints |
| flow/ | floorplan, pins, macros, power grid, scan, clock tree, routing and ECO scripts |
| signoff/ | sign-off configuration, locked limits and the own check scripts |
| tools/ | the tool-specific make rules and synthesis script |
| doc/ | specification, interface, design review, integration notes, layout picture |
| views/ | committed LEF abstract and timing models of the signed-off layout (generated) |
| runs/ | run table and records |
