.. =============================================================================
.. 16_capture_enable.rst
.. The fall of scan_en against the first capture pulse
.. =============================================================================

=============================================
Run 16: capture enable window
=============================================

1 The path
==========

In at-speed capture each clock controller takes the fall of scan_en into a
two-flop synchronizer on its PLL clock, and its first pulse comes three PLL
periods after the edge at which the first stage takes the fall (Llanes-CHEM
Specification, section 2.3). The same fall reaches every scan flip-flop's SE
pin and every clock gate's test enable through the AND2 ``scan_shift_gate``
and its buffer tree, and each controller's gate enable and clock select
directly. A pin still high at the first pulse makes its flip-flop shift in
place of capturing, or its gate pass a pulse.

No mode timed this path. func, shift and capture each hold scan_en by case
analysis, so sign-off times no path from it; the flow's constraints give
scan_en 5.0 ns of input delay on clk_test, and clk_test is physically
exclusive there with the other clocks, which cuts its paths into clk_core and
clk_cnv registers; the sign-off configurations' crossing entry for scan_en
named only the path through the synchronizer. The layouts of runs 08, 10 and
15 were therefore never checked against the window.

2 The check
===========

``make capture-enable-check`` (signoff/check_capture_enable.tcl, with the
layout and libraries read as the clock check reads them) runs in openroad on
the part's routed DEF and capture constraints, with sign-off's extraction at
SS, TT and FF. It lifts the case analysis from scan_en and holds the two
controllers' clock multiplexers on the PLL clock instead, at their select
pins, and fails if any register clock pin then has other clocks than the
capture constraints give it. Per domain, times counted from the fall at the
pin:

- the earliest edge that can take the fall has the source time a_trig -
  L_trig, where a_trig is the earliest arrival of the fall at
  ``trigger_meta``'s D pin (early derate; less the flop's hold time where that
  is positive, which it is not on these cells) and L_trig the latest clock
  arrival at its clock pin (late derate);
- each SE and test enable pin is a setup check three periods after that
  edge: its latest arrival (late derate) plus setup time and the setup
  uncertainty against the pulse's earliest arrival at its clock pin (early
  derate). The timer computes this with an input delay of L_trig - a_trig on
  the domain's clock and a multicycle of three from scan_en;
- the controller's gate enable is the same setup check at its gate; the
  clock select, which has no timing check of its own, must arrive before the
  first pulse's earliest arrival at the multiplexer's PLL input.

The earliest arrival at the trigger is taken because it gives the earliest
first pulse; the latest would leave the window one trigger delay too wide. The
three periods are the cycle table of section 2.3, and the controller's bench
(``make occ-sim``, and ``make occ-netlist`` on each layout's netlist) asserts
that no pulse rises within three PLL periods of the fall. Every SE pin of a
scan flip-flop or clock gate must be reached from the fall through
``scan_shift_gate`` or the check fails; pins tied to a constant (the spare
flip-flops and the controllers' own gates) and the ring registers' pins,
which take clk_test in capture and are not at speed, are counted and not
timed.

3 Figures
=========

From the own checks of the release build of section 5, whose four DEFs equal
the released ones, with the extraction of each part's timing run; the working
build gave the same reports line for line. Each cell gives the latest
arrival, the bound at that pin and the least slack of any pin in the domain,
in ps.

=========  ========  ============================  ============================  ============================
Part       Clock     SS                            TT                            FF
=========  ========  ============================  ============================  ============================
chem       clk_core  966.3, 2,917.7, +1,950.0      664.9, 2,933.1, +2,266.6      492.5, 2,944.6, +2,450.8
chem       clk_cnv   573.3, 6,141.7, +5,543.0      404.1, 6,107.4, +5,688.1      305.3, 6,088.4, +5,770.3
chem_1100  clk_core  1,354.8, 2,639.1, +1,274.4    930.0, 2,652.6, +1,713.4      689.2, 2,662.8, +1,961.5
chem_1100  clk_cnv   1,217.0, 6,124.7, +4,907.7    834.4, 6,095.1, +5,260.7      617.4, 6,080.5, +5,463.1
chem_h512  clk_core  1,085.4, 2,968.5, +1,883.0    739.5, 2,961.8, +2,222.2      542.4, 2,959.0, +2,416.5
chem_h512  clk_cnv   998.5, 6,124.5, +5,126.0      680.0, 6,092.7, +5,412.7      499.6, 6,078.2, +5,578.6
=========  ========  ============================  ============================  ============================

The pins timed are 7,600 scan enables and 867 test enables on clk_core and
622 scan enables on clk_cnv (chem and chem_1100), and 7,614, 867 and 622 on
chem_h512; 404 scan enables are on clk_test, and 66 (60 on chem_h512) scan
enables and 2 test enables are tied. The gate enables and clock selects see
the fall within 281 ps at SS on every part, 2,382 ps or more before their
bounds.

Every part meets the window at every corner, so no layout was changed. The
least slack is chem_1100's clk_core at SS. Its latest pin,
``u_engine1.g_lane[1].u_lane.iq_low[15]`` SE, sits behind fourteen buffers
and inverters of the tree that the timing repair built for slew and fanout
(each 56 to 118 ps at SS), 1,270 ps after ``scan_shift_gate``; the flow's
constraints give it no timing target of its own.

4 Fault run
===========

``make capture-enable-check-fault`` runs the check at SS with the first pulse
moved to the edge that takes the fall (CHECK_CAPTURE_PERIODS=0), which no
layout can meet, and requires it to fail on both domains. On the three
parts it fails with, for chem::

    FAIL  clk_core: 8467 enable pins late, worst u_pilot_corr.ring_carry[0][0][19]$_DFFE_PP_/SE by 1050.0 ps
    FAIL  clk_core: gate enable u_occ_core.u_gate.size_x1.u_cell/ENA late by 360.3 ps
    FAIL  clk_core: clock select u_occ_core.u_mux.u_cell/A2 late by 279.8 ps
    FAIL  clk_cnv: 622 enable pins late, worst u_rst_cnv.stop_stage$_DFF_P_/SE by 560.5 ps
    FAIL  clk_cnv: gate enable u_occ_cnv.u_gate.size_x1.u_cell/ENA late by 285.4 ps
    FAIL  clk_cnv: clock select u_occ_cnv.u_mux.u_cell/A2 late by 193.9 ps

The check and its fault run are among the own checks of every part, so
``make signoff`` runs them, and CI runs both on the ECO layout at SS with the
flow's own extraction.

5 Release build
===============

``make signoff`` ran in a clean checkout of commit ad795ff, with the lock
copied in and the build folder empty, from 05:28 to 08:16 (168 minutes, the
first 20 beside a CI run at low priority), and ended with exit status 0. The
four DEFs without their header lines give the released sha256 prefixes,
ca8b6cdeeae4b196 (Release 1.0 base, by the base check), 3cb92b90b0c65b92
(chem), 0f7c20540bb1f425 (chem_1100) and 7368085cae2f5afe (chem_h512), so
every layout figure of run 15 stands. In that build:

- ``signoff run signoff/chem_h512.toml --release``, ``chem_1100.toml`` and
  ``chem.toml`` each gave ``SIGNOFF PASS`` (30, 31 and 31 checks), with
  ``release`` true, 16 of 16 recorded figures compared and 7 of 7 views
  rebuilt equal to the committed ones;
- the own checks passed on all three layouts, the capture enable check among
  them with the figures of section 3, and every own check's fault run failed
  as intended, the capture enable fault on both domains of each part;
- the DRC window checks found no judged marker in 66 windows of chem (15,630
  markers), 204 of chem_1100 (126,071) and 259 of chem_h512 (171,120), and
  both fault cases failed as intended.

A clean clone of the same commit passed ``make ci`` (28 steps, the capture
enable check and its fault run on the ECO layout among them) in 20 minutes.
