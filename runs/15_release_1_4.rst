.. =============================================================================
.. 15_release_1_4.rst
.. Release 1.4: timing models that hold on every arc
.. =============================================================================

=============================================
Run 15: Release 1.4
=============================================

1 Timing models
===============

Since run 06 the views check had found six port arcs of each part's timing
models more than 1% (0.5 ps on small values) from the routed timing, all
optimistic: ring_in_frame setup on clk_test in shift and capture, and on the
derivative cnv_rx_valid hold on clk_cnv in capture in place of two of them.

1.1 Cause
---------

The failing arc of Release 1.1 with the largest difference, ring_in_frame
falling against clk_test in shift at SS, was reported by both timers on the
released layout with the model's own session settings. The model writer's
timer gives 10,013.207 ps of slack for the port at 0 ps of input delay, the
port reference (OpenSTA, as sign-off) 10,011.755 ps, which is the model's
-13.21 ps setup against -11.76 ps on the layout. The data paths agree up to
the AOI21 behind the port's hold buffer. The port reference reads::

       Cap     Slew    Delay     Time   Description
     1.469   18.283   61.617  117.210 v hold13693/Y (BUFx4_ASAP7_75t_R)
             18.284    0.111  117.320 v _51645_/A2 (AOI21x1_ASAP7_75t_R)
     0.997   34.195   21.159  138.480 ^ _51645_/Y (AOI21x1_ASAP7_75t_R)
             34.195    0.030  138.510 ^ _51646_/A (AND2x2_ASAP7_75t_R)
     0.611   12.990   34.230  172.740 ^ _51646_/Y (AND2x2_ASAP7_75t_R)
             12.991    0.045  172.785 ^ u_ring_node.stage_frame$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

and the model writer::

     1.469   18.280   61.583  117.201 v hold13693/Y (BUFx4_ASAP7_75t_R)
             18.280    0.111  117.312 v _51645_/A2 (AOI21x1_ASAP7_75t_R)
     0.997   28.938   21.159  138.470 ^ _51645_/Y (AOI21x1_ASAP7_75t_R)
             28.938    0.030  138.500 ^ _51646_/A (AND2x2_ASAP7_75t_R)
     0.611   12.855   32.875  171.375 ^ _51646_/Y (AND2x2_ASAP7_75t_R)
             12.856    0.045  171.420 ^ u_ring_node.stage_frame$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

The AOI21's delay is the same in both, 21.159 ps, but its output slew is
34.195 ps in the reference and 28.938 ps in the model, so the AND2 behind it
is 1.355 ps slower in the reference. The slews at the AOI21's pins, rising
and falling, are listed below.

=======================  =====  ========================  ========================
Pin                      Value  Reference (ps)            Model writer (ps)
=======================  =====  ========================  ========================
_51645_/A1               X      46.316, 46.283            46.347, 46.315
_51645_/A2               X      18.775, 18.284            18.766, 18.280
_51645_/B                0      62.931, 51.565            5.650, 5.652
_51645_/Y                X      34.195, 26.082            28.938, 25.041
rebuffer12130/Y (to B)   0      62.622, 51.194            0.000, 0.000
=======================  =====  ========================  ========================

Input B is held at 0 in shift through test_mode's case analysis (its driver
rebuffer12130 and the OA21 ahead of it have held inputs). The reference computes the held net's slew (62.6 ps
at its buffer) and takes the B arc into Y's slew, 34.195 ps rising, which is
exactly the B arc's output slew in its delay calculation. The model writer
gives the held net no slew (0 at its driver, wire only at the loads) and
leaves the B arc out of Y's slew, which is then the A1 arc's 28.9 ps. The
reference's slews are the same with and without the case analysis; the model
writer's are the reference's, within 0.07 ps, once the case analysis is
lifted. The held input never switches, so the reference is pessimistic, but
it is sign-off's timer, and flat timing of the block would read the same
setup; the models must not ask less. The other arcs follow the same gates:
on the grade the same AOI21 gives 2.08 ps, and on the derivative the
cnv_rx_valid hold arcs pass a gate with a held input in capture.

1.2 Three ways
--------------

1. Settings of the model writer. None of its timing variables bears on held
   nets, and holding test_mode by ``set_logic_one`` in place of
   ``set_case_analysis`` gives the same slews. Removing the arc by
   ``set_disable_timing`` takes it out of the slew in both timers.
2. The model written by OpenSTA (``write_timing_model``), the timer that the
   port reference runs. Its setup and hold constraints are scalars and its
   output delays have no clock slew axis, so the views check reads none of
   the 2,176 arcs (2,182 faults); its ring_in_frame setup in shift at SS is a
   single -43.77 ps against -24.56 ps on the layout. The tools' notes keep
   its log lines.
3. The model writer with the held nets' slews. Its session reads every pin's
   slews with the case analysis lifted and sets them where they differ once
   the case analysis is back, and on every load of such a driver, because a
   slew set on a driver reaches its loads without the wire's share. A first
   try without the loads passed Release 1.1 but left 17 func FF arcs of the
   grade 0.7 ps pessimistic (a clock leaf buffer's input at 25.8 ps in place
   of 35.4 ps). With the loads, 13,384 to 24,292 of about 180,000 pins get a
   slew, and every arc lies within the bound. This is kept.

1.3 Result
----------

The models of the three released layouts were written again from their
databases and sign-off's extraction (Release 1.3's release build), and the
derivative's from its new layout (section 2). The table gives, for each part,
the arcs over the bound and the most optimistic setup or hold arc, before and
after.

==========================  ============  =====================  ============  ================
Part, layout                Over, before  Most optimistic        Over, after   Most optimistic
                                          before                               after
==========================  ============  =====================  ============  ================
chem, Release 1.1           6             -1.46 ps               0             -0.14 ps
chem_1100, Release 1.2      6             -2.08 ps               0             -0.18 ps
chem_h512, Release 1.3      6             -0.91 ps               0             -0.15 ps
chem_h512, Release 1.4      (new layout)                         0             -0.14 ps
==========================  ============  =====================  ============  ================

A setting that freezes a slew could hide the slew axis of the tables, so the
rewritten shift model of Release 1.1 was also compared with the reference at
80 and 160 ps of data transition and at 80 ps of clock transition: every setup
and hold arc lies within 0.14 ps (the old model was 1.43 to 1.51 ps off on
ring_in_frame there). That comparison was a probe and is not part of the
check. The check now prints, for each mode and corner, the arc nearest its
bound. Each part's views fault run still finds all seven faults.

2 Clock path transition limit
=============================

The derivative's limit of 80 ps was sign-off's 60 ps at TT scaled to SS by
the tree buffers' transition ratio, 1.31 (BUFx16f) to 1.41 (BUFx4), and
rounded down. 60 ps times 1.31 is 78.6 ps, so a pin behind a BUFx16f could
read 80 ps at SS and about 61 ps at TT. The limit is now 78 ps, rounded down
from the lowest ratio (h512/constraints, Llanes-CHEM Specification, section
13.8). Synthesis reads the plain constraints and was not redone; the flow
redid every stage from the floorplan, and the layout moved: its DEF without
the header lines begins 7368085cae2f5afe in place of 90b3b06d59751cde. The
figures of both layouts are listed below (own checks and a whole sign-off run
with ``--record`` on the working build; the release run of section 6 gave the
same).

==========================================  ==============  ==============
Figure                                      80 ps           78 ps
                                            (run 14)        (run 15)
==========================================  ==============  ==============
setup slack at SS, every mode               +36.5 ps        +16.5 ps
hold slack at FF, every mode                +12.2 ps        +11.6 ps
worst clock path transition at SS           75.5 ps         75.6 ps
clk_core insertion, derated, and skew (SS)  287.5, 43.6 ps  294.9, 45.7 ps
clk_cnv insertion, derated (SS)             163.8 ps        174.4 ps
clk_test insertion in shift, derated (SS)   332.3 ps        343.6 ps
cells placed, without fill, decap, taps     45,245          45,017
SLVT share (own check)                      9.88%           6.99%
utilization over the L (own check)          51.9%           51.8%
wire length                                 271,310 um      266,795 um
power at the workload (TT)                  98.05 mW        97.92 mW
static IR drop                              1.69%           1.69%
==========================================  ==============  ==============

The worst setup path is now an accumulator carry in engine 0
(``u_engine0.acc1_q[0]`` to ``acc1_q[25]``) and the worst hold a scan link
inside the pilot correlator. clk_test's insertion in shift is 6.4 ps under its
target of 350 ps. The tighter limit changed the tree from the first leaf on,
so no single figure follows from the 2 ps: the limit is met with 2.4 ps to
spare at the tap macros' write clocks, and every mode and corner passes the
clock check.

On the released layouts, read with their own constraints and the limit after
them (``make released-transition``), Release 1.1 keeps 75.9 ps at SS and
meets 78 ps, and the grade's two feed buffers keep 99.5 ps and exceed it, as
with 80 ps.

3 Hold buffer count
===================

The scan order table of run 14 gave 3,512 hold buffers in the block for both
orders. signoff/scan_links.py now counts them from the same DEF as its other
rows (cells named by the timing repair's hold buffers, placed). Both first-
pass and release DEFs hold exactly 3,512: the tree stage's repair inserted
2,645 and 2,622, and the global-route stage's 867 and 890, so the totals are
equal by chance, while the share on scan links fell from 1,987 to 1,837. The
cells placed rose by 199 mostly through clock leaf buffers (149 to 209) and
rebuffers (1,489 to 1,606). On the 78 ps layout the block holds 3,451 hold
buffers, 1,834 of them on scan links.

4 Test of the pending bank
==========================

With seed 7 the mutation check left mutant 7 of Release 1.1 alive, pending
bank bit 0 inverted at a swap request, because no run read BANK within the
slot in which an accepted swap takes effect. The interface specification
(section 6.2, BANK) states that the response of an accepted BANK write
already shows the swap pending, and a read while it is pending gives the
written bank in [5:4] with [8] set. The ring run of Release 1.1's bench
(eco/bench.patch) and of the derivative's now writes BANK and reads it 60 ns
later, eight times, with the vectors one core cycle later each time, so the
read meets each cycle of the slot. A read that shows the swap pending must
give the written bank as the pending bank, a later one must show the swap
done, the node view must agree, and a tap write to the written bank must be
refused. The case is reached with clk_core at 8 ns, where the ring run already checks
late answers; at 1 ns the swap is over before a read packet behind the write
reaches the core, and no capture-mode sequence is needed. Both benches pass
all runs with it::

    NOTE  62300.0 ns: BANK read right behind a BANK write: 2 of 8 before the swap, 2 in the cycle after it

The mutation draws before (commit ca51dbf) and after, with
``--only lock,design,bench,coverage,mutants``, are listed below.

=====================  ==================  ==================  =========================
Part, draw             All, before         All, after          Survivors after
=====================  ==================  ==================  =========================
chem, seed 7           27 of 30 (90.0%)    28 of 30 (93.3%)    3, 19 (no port changes)
chem_h512, seed 7      28 of 30 (93.3%)    29 of 30 (96.7%)    3 (no port changes)
chem, default          30 of 30            30 of 30            none
chem_h512, default     30 of 30            30 of 30            none
=====================  ==================  ==================  =========================

The control mutants are 20 of 20 with seed 7 and 19 of 20 in the default
draws, before and after, whose survivor is the pilot address mutant that
``make mutant-proof`` proves equivalent. Mutant 7 is now caught by the ring
run on both parts; a copy of each part's RTL with the mutant's change fails
that run with 20 errors, the first being::

    ERROR 52860.0 ns: BANK 00020301 with the swap to bank 1 pending: pending bank 0

The drawn mutants are the same before and after. Every other run prints the
same lines as before apart from the simulator's wall time, with
cycles_per_vector 8.000 and coverage of 99.48% of lines and 98.81% of
branches on both parts; the ring run sends 6,505 vectors and 442 ring packets
in place of 6,473 and 393 and ends at 85.5 us in place of 75.3 us, so its
watchdog is 100 us. Survivors 3 and 19 (the calibration SRAM enable and the
u_hist0 enable held at 1) make the SRAMs read while idle, which no output
takes, and stay listed.

Two of the eight reads come in the core cycle in which the swap takes effect,
and show the new bank active with the swap still pending and the old count,
for example 0x00020311 for a swap from bank 2 to bank 1 after two swaps. The
specification (section 5.6) said that the three fields change at one edge,
and the interface specification (section 8) that a read during a swap gives
the value before or after it. core_regs clears its pending state and counts
the swap one edge after the scheduler's swap_done, when the active bank has
already changed. The released RTL is kept, and both specifications now state
the lag; the check holds a read in that cycle to it (new bank in [1:0], [8]
set, old count) and fails any other mixed value.

5 Shared code
=============

tests/cases/drc_m2_spacing.py and drc_latchup_taps.py take their arguments
and window from tests/cases/drc_fault_window.py. Their GDS copies of window
112 of Release 1.1 and window 299 of the derivative are identical to those of
the scripts before, by layout comparison.

6 Release build
===============

``make signoff`` ran in a clean checkout of commit 09b205b, with the lock
copied in and the build folder empty, from 18:54 to 20:51 (117
minutes), and ended with exit status 0. The layouts came first and were
rebuilt exactly: the DEFs without their header lines give the sha256
prefixes below.

==============================  ==================  ==================
Layout                          DEF sha256 prefix   Against
==============================  ==================  ==================
Release 1.0 base                ca8b6cdeeae4b196    Release 1.0
Release 1.1 ECO (chem)          3cb92b90b0c65b92    Release 1.1
1.1 GHz grade (chem_1100)       0f7c20540bb1f425    Release 1.2
derivative (chem_h512)          7368085cae2f5afe    the working build
==============================  ==================  ==================

The views were built from each layout and sign-off's extraction of it, and
the committed LEFs and timing models equal them (sign-off's rebuilt check,
7 of 7 on each part). The whole runs then ran with the release bars, one
after another at eight cores, beside the own checks and the DRC window
checks::

    SIGNOFF PASS chem_h512: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS chem_1100: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS chem: 31 passed; not applicable: antenna, levels, faults

Each report gives ``release`` true, and each compared its recorded figures
(16 of 16 on each part, among them the derivative's die area goal). On each
part the default mutant draw caught 30 of 30 and 19 of 20 control mutants;
the benches covered 99.48% of lines and 98.81% of branches (Release 1.1 and
the grade) and 99.48% and 98.82% (the derivative). The views checks
passed on all three parts, each naming its arc nearest the bound::

    lib shift FF: nearest the bound setup scan_in[12] clk_test fall, 0.17 ps of 0.50 ps       (chem)
    lib func SS: nearest the bound early cnv_tx_iq[27] clk_cnv rise, 0.88 ps of 2.34 ps       (chem)
    lib func SS: nearest the bound early ring_out_data[0] clk_ring rise, 1.27 ps of 2.95 ps   (chem_1100)
    lib shift SS: nearest the bound setup scan_in[8] clk_test fall, 0.14 ps of 0.50 ps        (chem_h512)
    VIEWS CHECK PASS                                                                          (each part)
    views-check-faults: every fault was found                                                 (each part)

The own checks passed on all three layouts and failed on each of their kept
faults; the DRC window checks found no judged marker::

    66 windows of build/flow/results/asap7/chem/eco/6_final.gds in 230 s ...; 15630 markers kept, 0 of them judged
    259 windows of .../chem_h512/6_final.gds in 1609 s ...; 171120 markers kept, 0 of them judged
    204 windows of .../chem_1100/6_final.gds in 1465 s ...; 126071 markers kept, 0 of them judged
    drc-windows-fault: the check failed on M2.S.1 in window 112
    drc-windows-latchup-fault: the check failed on ACTIVE.LUP.1 in window 299

The own checks gave SLVT shares of 6.19%, 6.47% and 6.99%, utilization of
52.0%, 52.1% and 51.8%, the clock check passing in every mode at SS, TT and
FF, scan flush through 16 chains, reset X, link reset and OCC on each part.
The OCC pulse count, the mutant proof, the LANES = 2 runs, the base check's
and the ECO equivalence's fault cases, and the routed equivalence of the
grade and the derivative passed. A clean clone of commit 09b205b passed
``make ci`` (27 steps) in 16 minutes, run beside the release build at a lower
priority.

7 Not done or unchecked
=======================

- Sign-off's drc drew 52, 52 and 65 windows of the three layouts; the other
  windows were checked only by the project's window check.
- The grade exceeds the derivative's clock path transition limit at two feed
  buffers (99.5 ps at SS against 78 ps); no ECO was made, since its own
  constraints set no such limit.
- The held nets' slews are set in the model session from a run without case
  analysis. That the tables stay right at other slews was probed at 80 and
  160 ps of data transition and 80 ps of clock transition on Release 1.1's
  shift model at SS only; the views check reads the tables at zero slew.
- The pending bank case is reached only with clk_core at 8 ns in the bench,
  eight times the specified period, since at 1 ns a swap is over before a
  packet behind the write reaches the core.
- BANK's one-cycle lag after a swap is kept in the released RTL and written
  into both specifications; an RTL change would need a functional ECO.
- The latch-up fault case runs on the derivative only.
