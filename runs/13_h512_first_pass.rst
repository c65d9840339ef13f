.. =============================================================================
.. 13_h512_first_pass.rst
.. First full pass of the 512-vector history derivative
.. =============================================================================

===================================================
Run 13: First Pass of the 512-Vector Derivative
===================================================

1 Sources
=========

The derivative chem_h512 (Llanes-CHEM Specification, section 13) is Release
1.1's RTL with the whole files of h512/rtl laid over it (``make h512-source``):
slot_sched, tap_engine, chem and core_regs changed, and hist_bank new, which
holds the two history halves behind their hist_ram wrappers and the 96-bit
half select. Its bench is Release 1.1's with the changes of h512/tb, written
from section 13 without reading the RTL's internals. With the released bench
the derivative failed every run, on the ID register (0x43480104 against
0x434800 in bits 31:8) and on random tap words whose bit 89, reserved in
Release 1.1, is delay bit 8 here, as the specification intends.

2 Synthesis and floorplan
=========================

Synthesis at 1.0 GHz with Release 1.1's settings took 6 s and gave 38,926
cells, with a worst estimate of -221.7 ps on an unbuffered fanout
(``u_link_fifo.lead_run`` to ``u_pilot_corr.ring_sum``) that placement
repairs. The first outline was sized from the netlist around the fixed notch::

    cell area              6054.8 um2
    scan flop growth        630.6 um2
    macro area             6387.6 um2
    core area needed      26683.2 um2 at 52%
    box                   173.394 x 173.610 um
    notch                  54.432 x 62.100 um

At global placement clk_core kept +6.0 ps at SS with ideal clocks, scan
flops, clock gates, the 5% derate and the uncertainty, with no failing
endpoint; the worst paths were engine 1's lane products into the lane sum.
Global routing overflowed by one track with 16.4% usage. The half selects were
placed in each shared channel beside the read data pins (mean places
(37.8, 97.4) and (142.6, 74.5) um), and the read path from the macros through
the select kept +531 to +590 ps. The select registers landed away from the
selects, with +288 ps to spare, so no placement change followed.

3 Routed layout and outline freeze
==================================

The first routed layout met sign-off's slack check (+31.0 ps setup, +12.8 ps
hold) and measured 51.5% over the L. The outline was frozen at a smaller box,
and the flow run again from synthesis. The table lists the three outlines.

==================  ===========  ===========  ===========  ===========
Box (um)            L util.      Setup (ps)   Hold (ps)    Used
==================  ===========  ===========  ===========  ===========
173.394 x 173.610   51.5%        +31.0        +12.8        first pass
172.530 x 172.530   52.1%        +26.2        +0.1         no
172.800 x 172.800   51.8%        +39.2        +10.6        frozen
==================  ===========  ===========  ===========  ===========

The 172.530 um box left only 0.1 ps of hold, so the frozen outline is 172.800
um, whose die is 174.960 x 174.960 um (30,611 um2).

4 Whole sign-off run
====================

``signoff run signoff/chem_h512.toml --record`` on the frozen layout, with the
derivative's bench, took 30 minutes on 8 threads::

    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 65 of the die's 324 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 105 (control): pilot_corr.sv:224: '!read_busy' stuck at 1
    SIGNOFF PASS chem_h512: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The figures, written to runs/signoff.csv, are listed below with the own
checks on the same layout.

====================================  ===============================
Figure                                chem_h512
====================================  ===============================
cells, synthesized and placed         38,917 and 45,046
spare cells                           420 in 30 groups (0.93%)
setup at SS, func, shift, capture     +39.2, +643.8, +39.2 ps
hold at FF, func, shift, capture      +12.8, +10.6, +12.8 ps
static IR drop                        1.69% (11.8 mV)
power at the workload (TT)            97.94 mW
coverage, lines and branches          99.5% and 98.8%
mutants, all and control              100% and 95%
SLVT share (own check)                8.07%
utilization over the L (own check)    51.8%
clk_core insertion, derated, skew     280.4 ps, 44.9 ps
clk_cnv insertion, derated, skew      169.7 ps, 8.3 ps
clk_test in shift, derated            323.3 ps
====================================  ===============================

The one survivor of the default draw is Release 1.1's equivalent control
mutant, which ``make mutant-proof`` proves. A draw with seed 7 caught 28 of 30
and all 20 control mutants; its survivors are Release 1.1's two known ones
(an idle calibration SRAM read, and the pending bank within 11 ns of a BANK
write). In that draw sign-off set aside mutant 16, the half select of engine
1 stuck at 0, as proved equivalent, although the bench's halves checks,
model case, resets and capture runs fail on a copy with the select stuck at
0. Its proof cuts out the memories, behind which the select acts.

5 Released layouts and CI
=========================

A clean clone of commit 11dd4fb passed ``make ci`` (27 steps, three makes
side by side) in 895 s on 10 cores, and one of commit 98ce459 in 857 s on the
whole machine. In the same clone the steps of ``make
signoff`` that build the released layouts gave them again::

    base-check: ... gives ca8b6cdeeae4b196, Release 1.0 ca8b6cdeeae4b196
    ECO DEF 3cb92b90b0c65b92
    grade DEF 0f7c20540bb1f425

A whole run of Release 1.1's configuration on the working build's released
layout passed 30 checks and failed ``rebuilt``: that build's views had been
written from an older extraction. Written again from the run's own
parasitics (``make views``), they equal the committed views (``--only
rebuilt``: 7 of 7), and a second whole run gave::

    SIGNOFF PASS chem: 31 passed; not applicable: antenna, levels, faults

The grade's whole run with its [power] entry passed too (run 12).

6 Undrawn DRC windows
=====================

Sign-off cuts the derivative's die into 18 x 18 windows. ``make
h512-drc-windows`` matched 62 of the whole run's 65 clips exactly; the other
three (windows 147, 152 and 176) differ from this script's clips by 18 shapes
each, so they are checked again with the 259 undrawn windows::

    262 windows ... in 1898 s (clips 265 s, 4 deck runs at a time); 174798
    markers kept, 2 of them judged
    judged  window 152  ACTIVE.LUP.1  at (76.9420, 77.3820; 88.5680, 87.8580)
    judged  window 299  ACTIVE.LUP.1  at (105.8320, 155.1420; 117.6740, 165.6180)

Each marker covers its whole clip. ACTIVE.LUP.1 wants a tap within 30 um of
every device, and neither 9.72 um clip holds one: the tap column next to
window 299 stands at x 105.678 um, just outside it. Over the whole DEF every
cell lies within 12.5 um of a tap in its row or the next, so the layout meets
the rule, and the check, which gives this rule no context beyond the clip,
fails on it. The miss is listed in signoff/pending.

7 Not run
=========

No views were built for the derivative, and no ECO or repair stage was
needed. ``make signoff`` was not run whole from a clean checkout.
